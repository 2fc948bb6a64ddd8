#!/usr/bin/env python3
"""Reference model self-test"""

import contextlib
import io
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import check_qr
import dpd_arith
import dpd_packets
import dpd_schedule
import make_cases

results = {'passed': 0, 'failed': 0}


def test(function):
    name = function.__name__
    print('running %s' % name, flush=True)
    try:
        function()
    except Exception as error:
        results['failed'] += 1
        print('  FAIL %s: %s: %s' % (name, type(error).__name__, error))
    else:
        results['passed'] += 1
        print('  pass')
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Packets

@test
def command_round_trip():
    commands = [
        (dpd_packets.nop(7), (0x00, 7, 0, 0)),
        (dpd_packets.write(0x0005, 131071, tag=0xA5), (0x01, 0xA5, 5, 131071)),
        (dpd_packets.read(0x0006, tag=0xFF), (0x02, 0xFF, 6, 0)),
        (dpd_packets.refresh(0x8001, tag=1), (0x03, 1, 0, 0x8001)),
        (dpd_packets.command(0x7F, 3, 0xFFFF, 0xFFFFFFFF), (0x7F, 3, 0xFFFF, 0xFFFFFFFF)),
    ]
    for beats, fields in commands:
        decoded = dpd_packets.decode_command(beats)
        got = (decoded['opcode'], decoded['tag'], decoded['address'], decoded['data'])
        expect(got == fields, 'decoded %r, sent %r' % (got, fields))
        expect(beats[0][1] == 1, 'command without tlast')

    # Check one word bit by bit
    word = dpd_packets.write(0x0004, 0x12345678, tag=0x9C)[0][0]
    expect(word == 0x019C000412345678, 'WRITE word 0x%016x' % word)


@test
def response_round_trip():
    values = [(-(1 << 31), (1 << 31) - 1)] + [(k * 4097 - 30000, -k * 65536) for k in range(15)]
    packets = [
        dpd_packets.reset_notice(),
        dpd_packets.coefficient_packet(255, 15, 3, 1, 1, 0xFFFFFFFF, values),
        dpd_packets.coefficient_packet(0, 0, 0, 0, 0, 0, [(0, 0)] * 16),
        dpd_packets.read_response(0x42, 0x0006, 0xDEAD0001),
        dpd_packets.capture_status(17, 3, 9, 2, 1, 1, 0x80000000, 0x7FFFFFFF),
        dpd_packets.error(0x11, 4, 0x01, 0x0005),
    ]
    for beats in packets:
        decoded = dpd_packets.decode_response(beats)
        again = dpd_packets.encode_response(decoded)
        expect(again == beats, '%s does not round-trip' % decoded['type'])

    expect(dpd_packets.reset_notice() == [(0x8000000044504431, 1)], 'RESET_NOTICE word')
    decoded = dpd_packets.decode_response(packets[1])
    expect(decoded['values'] == values, 'coefficient values')
    expect(packets[1][1][0] == 0x800000007FFFFFFF, 'coefficient 0 word 0x%016x' % packets[1][1][0])
    status = dpd_packets.decode_response(packets[4])
    expect((status['status'], status['mode'], status['obs_start']) == (3, 1, 0x7FFFFFFF),
           'CAPTURE_STATUS fields')

    # Reject malformed responses
    bad = [
        [(packets[1][0][0], 0)] + packets[1][1:-1],
        [(0x8000000044504431, 0)],
        [(0x8000000144504431, 1)],
        [(0x8400000000000001, 1)],
        [(0x9000000000000000, 1)],
    ]
    for beats in bad:
        try:
            dpd_packets.decode_response(beats)
        except ValueError:
            continue
        raise AssertionError('accepted a malformed packet %r' % beats[:1])


@test
def register_writes():
    expect(dpd_packets.write_outcome(0x0005, 1) == (0, 1), 'DIAG_LOAD 1')
    expect(dpd_packets.write_outcome(0x0005, 0)[0] == 4, 'DIAG_LOAD 0')
    expect(dpd_packets.write_outcome(0x0003, 8000) == (0, 8000), 'SETTLE 8000')
    expect(dpd_packets.write_outcome(0x0003, 8001)[0] == 4, 'SETTLE 8001')
    expect(dpd_packets.write_outcome(0x0000, 1)[0] == 3, 'write to ID')
    expect(dpd_packets.write_outcome(0x0006, 1)[0] == 3, 'write to STATUS')
    expect(dpd_packets.write_outcome(0x0007, 1)[0] == 3, 'write to 0x0007')
    expect(dpd_packets.read_outcome(0x0007) == 3, 'read of 0x0007')
    expect(dpd_packets.write_outcome(0x0002, 0xFFFFFFFE) == (0, 2), 'CAPTURE_LENGTH upper bits')


# Arithmetic

@test
def seed_table_formula():
    table = dpd_arith.seed_table()
    expect(len(table) == 256 and not any(table[:64]), 'entries 0 to 63 must be zero')
    for a in range(64, 256):
        # Round 65536 * sqrt(512 / (2a + 1)) in integers: t is the nearest
        # integer when (2t - 1)^2 (2a + 1) <= 2^43 < (2t + 1)^2 (2a + 1).
        t = math.isqrt((1 << 43) // (2 * a + 1)) // 2
        while (2 * t + 1) ** 2 * (2 * a + 1) <= (1 << 43):
            t += 1
        while (2 * t - 1) ** 2 * (2 * a + 1) > (1 << 43):
            t -= 1
        expect(table[a] == t, 'T(%d) = %d, expected %d' % (a, table[a], t))
    expect((table[64], table[100], table[255]) == (130563, 104596, 65600), 'table end points')


@test
def vector_hand_worked():
    # d = 1, x = 0: S = 1 has 35 leading zeros, so k = 17 and m = 2^34.
    # a = 64 and T(64) = floor(130562.98 + 0.5) = 130563. h = 2^16.
    # t = 130563^2 >> 16 = 17046696969 >> 16 = 260111, u = (2^16 t) >> 18 = 65027.
    # y = (130563 * 131581) >> 17 = 131070.
    # c = rnd(131070, 1) = 65535, s = 0, d = rnd(2^16 * 131070, 33) = 1.
    expect(dpd_arith.vector(1, 0, 0) == (65535, 0, 0, 1, 131070, 17), 'd = 1, x = 0')

    # d = 3, x = (4, 0): S = 25 has 31 leading zeros, k = 15, m = 25 * 2^30.
    # a = 100, T(100) = floor(104596.43 + 0.5) = 104596, h = 25 * 2^12 = 102400.
    # t = 104596^2 >> 16 = 166936, u = (102400 * 166936) >> 18 = 65209.
    # y = (104596 * 131399) >> 17 = 104856.
    # c = rnd(314568, 3) = 39321 (0.6), sI = rnd(419424, 3) = 52428 (0.8),
    # d = rnd(102400 * 104856, 31) = rnd(10737254400, 31) = 5.
    expect(dpd_arith.vector(3, 4, 0) == (39321, 52428, 0, 5, 104856, 15), 'd = 3, x = (4, 0)')

    # d = 64, x = (0, -48): S = 6400 = 25 * 2^8, k = 11, m = 25 * 2^30 as above,
    # so y = 104856 again. c = rnd(6710784, 7) = 52428.
    # sQ = rnd(-5033088, 7) = -5033024 >> 7 = floor(-39320.5) = -39321.
    # d = rnd(10737254400, 27) = 80.
    expect(dpd_arith.vector(64, 0, -48) == (52428, 0, -39321, 80, 104856, 11), 'd = 64, x = (0, -48)')


@test
def rotation_hand_worked():
    # c = 1, s = 0 keeps both values
    expect(dpd_arith.rotate_r(65536, 0, 0, 5, -7, 100, 200) == (5, -7), 'rotate_r identity')
    expect(dpd_arith.rotate_x(65536, 0, 0, 5, -7, 100, 200) == (100, 200), 'rotate_x identity')

    # c = 0, s = j gives r' = conj(j) x = (xQ, -xI) and x' = -j r = (rQ, -rI)
    expect(dpd_arith.rotate_r(0, 0, 65536, 5, -7, 100, 200) == (200, -100), 'rotate_r by j')
    expect(dpd_arith.rotate_x(0, 0, 65536, 5, -7, 100, 200) == (-7, -5), 'rotate_x by j')

    # 0.6 and 0.8 from the hand-worked vectoring: r' = 0.6 * 3 + 0.8 * 4 = 5, x' = 0
    expect(dpd_arith.rotate_r(39321, 52428, 0, 3, 0, 4, 0) == (5, 0), 'rotate_r vectoring')
    expect(dpd_arith.rotate_x(39321, 52428, 0, 3, 0, 4, 0) == (0, 0), 'rotate_x vectoring')

    # Saturate at 18 bits
    expect(dpd_arith.rotate_r(65536, 65536, 0, 131071, 0, 131071, 0) == (131071, 0), 'saturation')


@test
def cell_words():
    expect(dpd_arith.element_address(3, 0, 16) == (0, 0), 'P = 3 r(0,16)')
    expect(dpd_arith.element_address(3, 15, 16) == (0, 15), 'P = 3 r(15,16)')
    expect(dpd_arith.element_address(3, 0, 13) == (0, 16), 'P = 3 r(0,13)')
    expect(dpd_arith.element_address(3, 12, 13) == (0, 28), 'P = 3 r(12,13)')
    expect(dpd_arith.element_address(4, 0, 1) == (3, 33), 'P = 4 r(0,1)')
    for cells in (3, 4):
        seen = set()
        for j in range(1, 17):
            for i in range(j):
                cell, word = dpd_arith.element_address(cells, i, j)
                expect(0 <= word < 64 and (cell, word) not in seen, 'word reused')
                seen.add((cell, word))
        expect(len(seen) == 136, 'P = %d maps %d elements' % (cells, len(seen)))


# Cases

@test
def cases_regenerate():
    output = subprocess.run([sys.executable, os.path.join(HERE, 'make_cases.py'), '--check'],
                            capture_output=True, text=True, timeout=300)
    print('  ' + output.stdout.strip().splitlines()[-1])
    expect(output.returncode == 0, 'make_cases.py --check failed:\n' + output.stdout + output.stderr)


@test
def cases_match_model():
    directory = make_cases.DEFAULT_OUTPUT
    cases = make_cases.load_list(directory)
    expect(len(cases) >= 8, 'only %d cases' % len(cases))
    for name, length, diag_load, _ in cases:
        own, neighbor, obs = make_cases.load_samples(directory, name)
        slot = dpd_arith.fold(dpd_arith.basis_rows(own, neighbor, obs), diag_load)
        values = dpd_arith.back_substitute(slot)
        expected = make_cases.load_expected(directory, name)
        expect(expected[:3] == (length, diag_load, values), '%s coefficients differ' % name)
        if length == 64:
            expect(expected[3] == slot, '%s slot differs' % name)
    size = sum(os.path.getsize(os.path.join(directory, f)) for f in os.listdir(directory))
    print('  %d cases, %d bytes' % (len(cases), size))
    expect(size < 1 << 20, 'cases exceed 1 MB')


@test
def qr_on_cases():
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        failures = check_qr.run(make_cases.DEFAULT_OUTPUT)
    print('  ' + buffer.getvalue().strip().splitlines()[-1])
    expect(failures == 0, 'check_qr failed:\n' + buffer.getvalue())


@test
def qr_rejects_bad_seed():
    # Scale the seed table by 1.01. One Newton step leaves about 1.5e-4, and
    # the shrinking diagonal compounds it over the rows.
    original = list(dpd_arith.SEED)
    dpd_arith.SEED[:] = [int(value * 1.01) for value in original]
    try:
        buffer = io.StringIO()
        with contextlib.redirect_stdout(buffer):
            failures = check_qr.run(make_cases.DEFAULT_OUTPUT)
    finally:
        dpd_arith.SEED[:] = original
    print('  perturbed table: ' + buffer.getvalue().strip().splitlines()[-1])
    expect(failures > 0, 'check_qr passed a perturbed seed table')


# Schedule

@test
def schedule_interval():
    for cells, low, high in ((3, 276, 300), (4, 204, 230)):
        start, done, chain = dpd_schedule.Array(cells).run(40)
        interval = (done[39] - done[19]) / 20.0
        print('  P = %d: row interval %.1f cycles' % (cells, interval))
        expect(low <= interval <= high, 'P = %d interval %.1f' % (cells, interval))
        expect(min(chain) <= 24, 'P = %d column step %d cycles' % (cells, min(chain)))


print('%d passed, %d failed' % (results['passed'], results['failed']))
sys.exit(1 if results['failed'] else 0)
