#!/usr/bin/env python3
"""Givens array unit test against the reference model"""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import dpd_arith  # noqa: E402

SOURCES = [
    'tests/array/array_tb.v',
    'rtl/dpd_givens_array.v',
    'rtl/dpd_array_sequencer.v',
    'rtl/dpd_boundary_unit.v',
    'rtl/dpd_rotation_cell.v',
    'rtl/dpd_inv_sqrt_seed.v',
    'rtl/dpd_sram_128x64_2p.v',
    'models/fakeregfile_128x64.v',
]

# The cell library has no simulation model of the ICG cell, so the unit bench
# uses this behavioural gate in place of rtl/dpd_clock_gate.v.
CLOCK_GATE_STAND_IN = '''// Clock gate stand-in for the array unit bench, written by tests/array/test_array.py
module dpd_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);
    reg enable_latch;
    always @(*) begin
        if (!clock) begin
            enable_latch = enable | test_enable;
        end
    end
    assign gated_clock = clock & enable_latch;
endmodule
'''

ROW_INTERVAL_GOAL = {3: 290, 4: 220}
CHAIN_LIMIT = 24
READ_HOLD = 3000


class Results:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def check(self, name, ok, detail=''):
        if self.quiet:
            self.passed += int(ok)
            self.failed += int(not ok)
        elif ok:
            self.passed += 1
            print('PASS %s%s' % (name, (' (%s)' % detail) if detail else ''), flush=True)
        else:
            self.failed += 1
            print('FAIL %s%s' % (name, (' (%s)' % detail) if detail else ''), flush=True)


# Stimulus

def random_capture(rng, length, own_scale, neighbor_scale):
    def sample(scale):
        return (rng.randint(-scale, scale), rng.randint(-scale, scale))

    own = [sample(own_scale) for _ in range(length)]
    neighbor = [sample(neighbor_scale) for _ in range(length)]
    obs = []
    for n in range(length):
        gain = own[n]
        obs.append((max(min(gain[0] - (gain[1] >> 3) + rng.randint(-200, 200), 32767), -32768),
                    max(min(gain[1] + (gain[0] >> 4) + rng.randint(-200, 200), 32767), -32768)))
    return own, neighbor, obs


def full_scale_rows(rng, count):
    rows = []
    for number in range(count):
        if number % 4 == 3:
            rows.append([(0, 0)] * dpd_arith.ROWS_COLUMNS)
            continue
        bits = 17 if number % 2 == 0 else 12
        rows.append([(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1))
                     for _ in range(dpd_arith.ROWS_COLUMNS)])
    return rows


def plan_folds(rng):
    folds = []

    # Fold 0: basis rows with a gappy stream
    own, neighbor, obs = random_capture(rng, 14, 30000, 12000)
    folds.append({'rows': dpd_arith.basis_rows(own, neighbor, obs), 'diag_load': 64, 'gaps': 'random'})

    # Fold 1: back-to-back basis rows, used for the row interval
    own, neighbor, obs = random_capture(rng, 20, 32000, 20000)
    folds.append({'rows': dpd_arith.basis_rows(own, neighbor, obs), 'diag_load': 700, 'gaps': 'none'})

    # Fold 2: full-scale and zero rows for the limits
    folds.append({'rows': full_scale_rows(rng, 8), 'diag_load': 131071, 'gaps': 'random'})

    # Fold 3: small basis rows from the smallest diagonal start
    own, neighbor, obs = random_capture(rng, 12, 4000, 300)
    folds.append({'rows': dpd_arith.basis_rows(own, neighbor, obs), 'diag_load': 1, 'gaps': 'none'})

    for number, fold in enumerate(folds):
        fold['record'] = (number << 40) | (rng.randint(0, 15) << 36) | (rng.randint(0, 3) << 34) | rng.randint(0, (1 << 32) - 1)
    return folds


def write_stimulus(folds, rng, directory):
    lines = []
    for number, fold in enumerate(folds):
        rows = fold['rows']
        for row_number, row in enumerate(rows):
            for element_number, value in enumerate(row):
                delay = 0
                if fold['gaps'] == 'random':
                    delay = rng.choice([0, 0, 0, 1, 2, 3])
                    if element_number == 0 and rng.random() < 0.2:
                        delay = rng.randint(20, 200)
                first_of_fold = row_number == 0 and element_number == 0
                first_of_row = element_number == 0
                row_last = element_number == dpd_arith.ROWS_COLUMNS - 1
                fold_last = row_last and row_number == len(rows) - 1
                word = (delay << 48) | (number << 44) | (int(first_of_fold) << 39) | (int(first_of_row) << 38)
                word |= (int(fold_last) << 37) | (int(row_last) << 36) | dpd_arith.element_word(value)
                lines.append('%014x' % word)
    with open(os.path.join(directory, 'elements.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(directory, 'folds.hex'), 'w') as handle:
        for fold in folds:
            handle.write('%017x\n' % ((fold['diag_load'] << 48) | fold['record']))
    return len(lines)


# Simulation

def build(cells, directory):
    stand_in = os.path.join(directory, 'dpd_clock_gate.v')
    with open(stand_in, 'w') as handle:
        handle.write(CLOCK_GATE_STAND_IN)
    command = ['iverilog', '-g2012', '-o', os.path.join(directory, 'array_tb.vvp'), '-s', 'array_tb',
               '-P', 'array_tb.ROTATION_CELLS=%d' % cells]
    command += [os.path.join(ROOT, source) for source in SOURCES] + [stand_in]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
    return result.returncode == 0


def simulate(directory, elements, folds, seed, extra=(), name='simulation'):
    command = ['vvp', '-n', 'array_tb.vvp', '+elements=%d' % elements, '+folds=%d' % folds,
               '+read_gap=3', '+read_hold=%d' % READ_HOLD, '+seed=%d' % seed] + list(extra)
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=240)
    with open(os.path.join(directory, name + '.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout.splitlines()


def parse(lines):
    log = {'ROW': [], 'VEC': [], 'FULL': [], 'DIAG': [], 'READ': [], 'RECORD': [], 'RELEASE': [], 'FOLDEND': [],
           'NEXTFREE': []}
    scalars = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in log:
            log[fields[0]].append(fields[1:])
        elif fields[0] in ('IDLE_EDGES', 'DONE', 'TIMEOUT', 'END_STATE', 'RESET', 'RESET_END', 'ERROR'):
            scalars[fields[0]] = fields[1:]
    return log, scalars


# Comparison with the model

def parse_value(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        return None


def expected_slots(folds):
    return [dpd_arith.fold(fold['rows'], fold['diag_load']) for fold in folds]


def compare(folds, slots, log, results, label, first=0):
    for index, fold in enumerate(folds):
        if index < first:
            continue
        slot = slots[index]
        diagonal = {int(i): parse_value(value) for fold_number, i, value in log['DIAG'] if int(fold_number) == index}
        wrong = [i for i in range(16) if diagonal.get(i) != slot['d'][i]]
        results.check('%s fold %d diagonal d(0..15)' % (label, index), len(diagonal) == 16 and not wrong,
                      'mismatch at %s' % wrong[:4] if wrong else '16 values')

        reads = {}
        for fold_number, i, j, data, latency in log['READ']:
            if int(fold_number) == index:
                reads[(int(i), int(j))] = parse_value(data, 16)
        wrong_reciprocal = [i for i in range(16)
                            if reads.get((i, i)) != dpd_arith.reciprocal_word(slot['y'][i], slot['k'][i])]
        results.check('%s fold %d reciprocals y, k' % (label, index), not wrong_reciprocal,
                      'mismatch at %s' % wrong_reciprocal[:4] if wrong_reciprocal else '16 values')

        wrong_factor = [key for key in slot['r'] if reads.get(key) != dpd_arith.element_word(slot['r'][key])]
        results.check('%s fold %d factor r(i,j)' % (label, index), not wrong_factor,
                      'mismatch at %s of 136' % wrong_factor[:4] if wrong_factor else '136 values')

        records = [parse_value(value, 16) for fold_number, value in log['RECORD'] if int(fold_number) == index]
        results.check('%s fold %d record' % (label, index), records == [fold['record']],
                      '%s' % ([('%012x' % value) if value is not None else 'unknown' for value in records]))


def check_slots(cells, folds, log, results):
    label = 'p%d' % cells
    first_rows = {int(fold_number): int(cycle) for cycle, fold_number, row in log['ROW'] if int(row) == 0}
    fold_ends = {int(fold_number): int(cycle) for cycle, fold_number in log['FOLDEND']}
    releases = [(int(cycle), int(slot)) for cycle, slot in log['RELEASE']]
    fulls = [(int(cycle), int(slot)) for cycle, slot in log['FULL']]

    # A fold starts only after the fold two before it has been read and released
    late = []
    waited = []
    for number in range(2, len(folds)):
        release = releases[number - 2][0] if len(releases) > number - 2 else None
        if release is None or first_rows.get(number, -1) <= release:
            late.append(number)
        elif first_rows[number] - release < 8:
            waited.append(number)
    results.check('%s new fold waits for its slot release' % label, not late and len(waited) > 0,
                  'fold %s started on release' % waited if waited else 'no fold waited for a release')

    # next_slot_free as seen when each slot becomes readable
    wrong = []
    for cycle, fold_number, value in log['NEXTFREE']:
        cycle = int(cycle)
        started = [number for number, start in first_rows.items() if start < cycle]
        ended = [number for number, end in fold_ends.items() if end < cycle]
        open_folds = [number for number in started if number not in ended]
        next_fold = open_folds[0] + 1 if open_folds else len(ended)
        slot = next_fold % 2
        # A release logged at cycle c clears the flag at c+1, seen from c+2 on
        events = sorted([(c, True) for c, s in fulls if s == slot] + [(c + 2, False) for c, s in releases if s == slot])
        full = False
        for event_cycle, state in events:
            if event_cycle <= cycle:
                full = state
        if int(value) != int(not full):
            wrong.append(int(fold_number))
    results.check('%s next_slot_free' % label, log['NEXTFREE'] and not wrong,
                  'wrong at the read of fold %s' % wrong if wrong else '%d samples' % len(log['NEXTFREE']))


def figures(cells, folds, log, scalars, results):
    label = 'p%d' % cells

    # Row interval from the back-to-back fold, after its first rows
    starts = [int(cycle) for cycle, fold_number, row in log['ROW'] if int(fold_number) == 1]
    steady = starts[4:]
    deltas = [later - earlier for earlier, later in zip(steady, steady[1:])]
    interval = sum(deltas) / len(deltas) if deltas else 0.0
    print('FIGURE row_interval_%s %.1f' % (label, interval))
    print('FIGURE row_interval_range_%s %d %d' % (label, min(deltas) if deltas else 0, max(deltas) if deltas else 0))
    results.check('%s row interval within %d cycles' % (label, ROW_INTERVAL_GOAL[cells]),
                  0 < interval <= ROW_INTERVAL_GOAL[cells], '%.1f cycles' % interval)

    # Column-step chain from consecutive vectorings of one row set
    vectorings = [(int(cycle), int(row_set), int(step)) for cycle, row_set, step in log['VEC']]
    last_start = {}
    chains = []
    for cycle, row_set, step in vectorings:
        if step > 0 and row_set in last_start and last_start[row_set][1] == step - 1:
            chains.append(cycle - last_start[row_set][0])
        last_start[row_set] = (cycle, step)
    chain = min(chains) if chains else 0
    spacing = min(later[0] - earlier[0] for earlier, later in zip(vectorings, vectorings[1:]))
    print('FIGURE column_step_chain_%s %d' % (label, chain))
    print('FIGURE column_step_chain_mean_%s %.1f' % (label, sum(chains) / len(chains) if chains else 0.0))
    print('FIGURE vectoring_spacing_min_%s %d' % (label, spacing))
    results.check('%s column-step chain at most %d cycles' % (label, CHAIN_LIMIT), 0 < chain <= CHAIN_LIMIT,
                  '%d cycles' % chain)

    latencies = [int(fields[4]) for fields in log['READ']]
    if latencies:
        print('FIGURE bs_read_latency_%s %.1f %d' % (label, sum(latencies) / len(latencies), max(latencies)))
    total = sum(len(fold['rows']) for fold in folds)
    print('FIGURE simulated_cycles_%s %s for %d rows' % (label, scalars.get('DONE', ['?'])[0], total))

    idle = scalars.get('IDLE_EDGES')
    results.check('%s array clock stops when idle' % label, idle is not None and int(idle[0]) == 0,
                  'edges in 100 idle cycles: %s' % (idle[0] if idle else 'none'))
    end = scalars.get('END_STATE')
    results.check('%s idle state after the last release' % label, end == ['0', '1', '1', '1'],
                  'slot_full, next_slot_free, row_ready, bs_read_ready = %s' % end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', type=int, choices=(3, 4), required=True)
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'array'))
    arguments = parser.parse_args()

    results = Results()
    cells = arguments.cells
    label = 'p%d' % cells
    directory = os.path.join(arguments.build, label)
    os.makedirs(directory, exist_ok=True)

    for tool in ('iverilog', 'vvp'):
        if shutil.which(tool) is None:
            results.check('%s tool %s present' % (label, tool), False)
            print('%d passed, %d failed' % (results.passed, results.failed))
            return 1

    rng = random.Random(arguments.seed * 10 + cells)
    print('%s: planning folds from the reference model' % label, flush=True)
    folds = plan_folds(rng)
    elements = write_stimulus(folds, rng, directory)
    slots = expected_slots(folds)
    print('%s: %d folds, %d rows, %d elements' % (label, len(folds), sum(len(f['rows']) for f in folds), elements),
          flush=True)

    print('%s: compiling with iverilog' % label, flush=True)
    built = build(cells, directory)
    results.check('%s bench compiles' % label, built)
    if not built:
        print('%d passed, %d failed' % (results.passed, results.failed))
        return 1

    print('%s: simulating' % label, flush=True)
    begin = time.time()
    try:
        lines = simulate(directory, elements, len(folds), arguments.seed)
    except subprocess.TimeoutExpired:
        lines = ['TIMEOUT wall clock']
    log, scalars = parse(lines)
    finished = 'DONE' in scalars and 'TIMEOUT' not in scalars
    results.check('%s simulation finishes' % label, finished,
                  '%.1f s, %s cycles' % (time.time() - begin, scalars.get('DONE', scalars.get('TIMEOUT', ['?']))[0]))
    if finished:
        compare(folds, slots, log, results, label)
        check_slots(cells, folds, log, results)
        figures(cells, folds, log, scalars, results)

        # Corrupt one element of the model's input, so that the comparison must fail
        print('%s: checking that a wrong expectation is caught' % label, flush=True)
        corrupted = [dict(fold) for fold in folds]
        rows = [list(row) for row in corrupted[1]['rows']]
        rows[3][0] = (dpd_arith.sat(rows[3][0][0] + 3000, 18), dpd_arith.sat(rows[3][0][1] - 3000, 18))
        corrupted[1]['rows'] = rows
        shadow = Results(quiet=True)
        compare(corrupted, expected_slots(corrupted), log, shadow, label + ' corrupted')
        results.check('%s comparison fails on a corrupted expectation' % label, shadow.failed > 0,
                      '%d of %d corrupted checks failed' % (shadow.failed, shadow.failed + shadow.passed))

        reset_run(cells, directory, folds, slots, elements, arguments.seed, log, results)

    print('%d passed, %d failed' % (results.passed, results.failed))
    return 0 if results.failed == 0 else 1


def reset_run(cells, directory, folds, slots, elements, seed, log, results):
    label = 'p%d reset' % cells

    # Reset for one cycle while fold 1 runs and slot 0 is read, then restart with fold 2
    full = [int(cycle) for cycle, slot in log['FULL'] if slot == '0'][0]
    release = [int(cycle) for cycle, slot in log['RELEASE'] if slot == '0'][0]
    reset_at = (full + release) // 2
    restart_element = sum(len(fold['rows']) for fold in folds[:2]) * dpd_arith.ROWS_COLUMNS
    print('%s: simulating a one-cycle reset at cycle %d' % (label, reset_at), flush=True)
    extra = ['+reset_at=%d' % reset_at, '+reset_length=1', '+restart_element=%d' % restart_element,
             '+restart_fold=2']
    try:
        lines = simulate(directory, elements, len(folds), seed, extra, 'reset')
    except subprocess.TimeoutExpired:
        lines = ['TIMEOUT wall clock']
    reset_log, scalars = parse(lines)
    finished = 'DONE' in scalars and 'TIMEOUT' not in scalars and 'RESET_END' in scalars
    results.check('%s simulation finishes' % label, finished, 'reset at %s' % scalars.get('RESET', ['none'])[0])
    if not finished:
        return
    results.check('%s no transfer taken in reset' % label, 'ERROR' not in scalars)
    reset_end = int(scalars['RESET_END'][0])
    after = [int(cycle) for cycle, fold_number, row in reset_log['ROW'] if int(cycle) > reset_end]
    results.check('%s row accepted in the first cycle after reset' % label, after and after[0] == reset_end + 1,
                  'reset ended at %d, first row at %s' % (reset_end, after[0] if after else 'none'))
    compare(folds, slots, reset_log, results, label, first=2)
    idle = scalars.get('IDLE_EDGES')
    results.check('%s array clock stops when idle' % label, idle is not None and int(idle[0]) == 0)


if __name__ == '__main__':
    sys.exit(main())
