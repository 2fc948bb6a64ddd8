#!/usr/bin/env python3
"""Mode-switch log check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import dpd_arith  # noqa: E402

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
LENGTHS = {0: 64, 1: 128, 2: 256, 3: 512}
MINIMUM_SWITCHES = 10
SEARCH = 4

FIELDS = re.compile(r'(\w+)=(\S*)')


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def signed14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


# Reproduce the bench's sample sequences
def sample(seed, stream, index):
    bits = mix64(((seed << 40) ^ (stream << 32) ^ (index & MASK32)) & MASK64)
    return signed14(bits), signed14(bits >> 32)


def samples(seed, stream, start, length):
    return [sample(seed, stream, start + n) for n in range(length)]


def expected(seed, branch, ref_start, obs_start, length, diag_load):
    own = samples(seed, branch, ref_start, length)
    neighbor = samples(seed, 16 + branch, ref_start, length)
    obs = samples(seed, 32, obs_start, length)
    return dpd_arith.coefficients(own, neighbor, obs, diag_load)


def parse(path):
    record = {'seed': None, 'config': {}, 'offsets': {}, 'status': {}, 'coefficients': [],
              'final': None, 'summary': None, 'phases': {}, 'end': None}
    for line in open(path, errors='replace'):
        line = line.strip()
        if line.startswith('SEED '):
            record['seed'] = int(line.split()[1])
            continue
        kind = line.split(' ', 1)[0]
        fields = dict(FIELDS.findall(line))
        if kind == 'CONFIG':
            record['config'][int(fields['epoch'])] = int(fields['diag_load'])
        elif kind == 'OFFSET':
            record['offsets'].setdefault(int(fields['epoch']), set()).add(int(fields['value']))
        elif kind == 'STATUS':
            key = (int(fields['epoch']), int(fields['sequence']))
            record['status'][key] = {name: int(value) for name, value in fields.items()}
        elif kind == 'COEFFICIENTS':
            packet = {name: int(value) for name, value in fields.items() if name != 'values'}
            numbers = [int(value) for value in fields['values'].split(',')]
            packet['values'] = list(zip(numbers[0::2], numbers[1::2]))
            record['coefficients'].append(packet)
        elif kind == 'FINAL':
            record['final'] = (int(fields['epoch']), int(fields['sequence']))
        elif kind == 'SUMMARY':
            record['summary'] = {name: int(value) for name, value in fields.items()}
        elif kind == 'PHASES':
            record['phases'][fields['probe']] = fields
        elif kind == 'BENCH':
            record['end'] = int(fields['errors'])
    return record


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print('PASS %s' % text)
        else:
            self.failed += 1
            print('FAIL %s' % text)
        sys.stdout.flush()


# Look for index shifts that explain a mismatch
def diagnose(seed, packet, status, diag_load, length):
    for ref_shift in range(-SEARCH, SEARCH + 1):
        for obs_shift in range(-SEARCH, SEARCH + 1):
            if ref_shift == 0 and obs_shift == 0:
                continue
            values = expected(seed, status['branch'], status['ref_start'] + ref_shift,
                              status['obs_start'] + obs_shift, length, diag_load)
            if values == packet['values']:
                return 'matches with the reference index moved by %d and the observation index by %d' % (
                    ref_shift, obs_shift)
    return 'no index shift within %d explains it' % SEARCH


def check_coefficients(record, tally):
    seed = record['seed']
    matched = set()
    last_epoch = max([epoch for epoch, _ in record['status']] or [0])
    for packet in record['coefficients']:
        key = (packet['epoch'], packet['sequence'])
        name = 'coefficients of capture %d in reset epoch %d (branch %d)' % (key[1], key[0], packet['branch'])
        status = record['status'].get(key)
        if status is None:
            tally.check(False, '%s: no CAPTURE_STATUS before them' % name)
            continue
        header_fields = ('branch', 'length', 'array', 'ref_start')
        differing = [field for field in header_fields if packet[field] != status[field]]
        if differing:
            tally.check(False, '%s: header differs from its status in %s' % (name, ', '.join(differing)))
            continue
        length = LENGTHS[status['length']]
        diag_load = record['config'][key[0]]
        values = expected(seed, status['branch'], status['ref_start'], status['obs_start'], length, diag_load)
        if values == packet['values']:
            tally.check(True, '%s match the reference model bit for bit' % name)
            matched.add(key)
        else:
            wrong = sum(1 for got, want in zip(packet['values'], values) if got != want)
            first = next(index for index, (got, want) in enumerate(zip(packet['values'], values)) if got != want)
            tally.check(False, '%s: %d of 16 differ, c(%d) is %s, expected %s, %s' % (
                name, wrong, first, packet['values'][first], values[first],
                diagnose(seed, packet, status, diag_load, length)))

    # Every good capture gives coefficients unless a later reset cut it
    for key, status in sorted(record['status'].items()):
        if status['code'] == 0 and key[0] == last_epoch and key not in {
                (packet['epoch'], packet['sequence']) for packet in record['coefficients']}:
            tally.check(False, 'capture %d in reset epoch %d has no coefficients' % (key[1], key[0]))

    # Each capture used an offset that the bench wrote
    offsets_ok = all((status['obs_start'] - status['ref_start']) & MASK32 in record['offsets'].get(epoch, set())
                     for (epoch, _), status in record['status'].items())
    tally.check(offsets_ok and bool(record['status']),
                'observation start indices follow OBS_OFFSET (%d captures)' % len(record['status']))

    final = record['final']
    tally.check(final is not None and final in matched,
                'final capture after the switches matches the reference model')


def check_bench(record, tally):
    summary = record['summary'] or {}
    tally.check(record['end'] is not None, 'bench ran to its end')
    tally.check(record['end'] == 0, 'bench reported no errors (%s)' % record['end'])
    tally.check(summary.get('switches_up', 0) >= MINIMUM_SWITCHES and
                summary.get('switches_down', 0) >= MINIMUM_SWITCHES,
                'mode switches: %d F1 to F2, %d F2 to F1' % (summary.get('switches_up', 0),
                                                            summary.get('switches_down', 0)))
    for probe, name in (('mux', 'ref_clk at the mux output'), ('port', 'ref_clk_out')):
        phases = record['phases'].get(probe)
        if phases is None:
            tally.check(False, 'no phase figures for %s' % name)
            continue
        count = int(phases['phases'])
        short = int(phases['short'])
        unknown = int(phases['unknown'])
        tally.check(count > 0 and short == 0 and unknown == 0,
                    '%s: %d phases, shortest high %s ps, shortest low %s ps, %d under 1017 ps, '
                    '%d unknown' % (name, count, phases['shortest_high_ps'], phases['shortest_low_ps'], short,
                                    unknown))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', help='simulation log of sim/mode_switch_tb.sv')
    args = parser.parse_args()

    if not os.path.isfile(args.log):
        print('FAIL log %s is missing' % args.log)
        return 1
    record = parse(args.log)
    tally = Tally()
    if record['seed'] is None:
        tally.check(False, 'log has no seed line')
        return 1
    check_bench(record, tally)
    check_coefficients(record, tally)
    print('check_mode_switch: %d passed, %d failed' % (tally.passed, tally.failed))
    return 0 if tally.failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
