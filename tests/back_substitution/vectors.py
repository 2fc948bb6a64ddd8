#!/usr/bin/env python3
"""Back-substitution test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import dpd_arith  # noqa: E402

TERMS = dpd_arith.TERMS
TARGET = dpd_arith.TARGET

# array, kind, rows or samples, diag load
SLOTS = [
    (0, 'samples', 64, 64),
    (0, 'elements', 40, 64),
    (1, 'samples', 128, 64),
    (1, 'small', 3, 1),
    (0, 'small', 2, 1),
    (1, 'elements', 100, 4096),
    (0, 'sparse', 30, 200),
    (1, 'samples', 512, 64),
    (0, 'large', 20, 131071),
    (1, 'sparse', 12, 1),
    (0, 'samples', 64, 64),
    (1, 'elements', 17, 50000),
    (0, 'small', 5, 1),
    (1, 'large', 60, 3),
    (0, 'tiny', 3, 1),
    (1, 'tiny', 4, 1),
    (0, 'tiny', 2, 2),
    (1, 'limit', 1, 1),
    (0, 'limit', -1, 1),
    (0, 'samples', 64, 64),
]


def samples(rng, count):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]


def element(rng, bits):
    limit = 1 << (bits - 1)
    return (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))


def rows_for(rng, kind, size):
    if kind == 'samples':
        return dpd_arith.basis_rows(samples(rng, size), samples(rng, size), samples(rng, size))
    if kind == 'elements':
        return [[element(rng, 16) for _ in range(TARGET + 1)] for _ in range(size)]
    if kind == 'large':
        return [[element(rng, 18) for _ in range(TARGET + 1)] for _ in range(size)]
    if kind == 'limit':
        target = (131071, -131072) if size > 0 else (-131072, 131071)
        return [[(1, 0)] * TARGET + [target], [(0, 1)] * TARGET + [(target[1], target[0])]]
    if kind == 'tiny':
        return [[element(rng, 2) for _ in range(TARGET)] + [element(rng, 18)] for _ in range(size)]
    if kind == 'small':
        return [[element(rng, rng.choice([2, 8, 16])) for _ in range(TARGET + 1)] for _ in range(size)]
    # Most terms barely excited, so that their coefficients reach the limit
    return [[element(rng, 16) if rng.random() < 0.2 else element(rng, 2) for _ in range(TARGET)]
            + [element(rng, 17)] for _ in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true',
                        help='flip one expected bit, to see the testbench fail')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    image = []
    info = []
    expect = []
    fills = {0: 0, 1: 0}
    limited = 0
    for number, (array, kind, size, diag) in enumerate(SLOTS):
        rows = rows_for(rng, kind, size)
        slot = dpd_arith.fold(rows, diag)
        coefficients = dpd_arith.back_substitute(slot)

        # Word i*32+j holds r(i,j) above the diagonal and the reciprocal on it
        for i in range(TERMS):
            for j in range(32):
                if i < j <= TARGET:
                    word = dpd_arith.element_word(slot['r'][(i, j)])
                elif i == j:
                    word = dpd_arith.reciprocal_word(slot['y'][i], slot['k'][i])
                else:
                    word = rng.getrandbits(36)
                image.append('%09x' % word)

        slot_number = fills[array] % 2
        fills[array] += 1
        sequence = rng.randint(0, 255)
        branch = rng.randint(0, 15)
        code = rng.randint(0, 3)
        start = rng.getrandbits(32)
        record = (sequence << 40) | (branch << 36) | (code << 34) | start
        info.append('%014x' % ((array << 52) | record))

        header = (0x81 << 56) | (sequence << 48) | (branch << 36) | (code << 34) \
            | (array << 33) | (slot_number << 32) | start
        expect.append('%016x' % header)
        for value_i, value_q in coefficients:
            expect.append('%016x' % (((value_i & 0xFFFFFFFF) << 32) | (value_q & 0xFFFFFFFF)))
            limited += sum(1 for value in (value_i, value_q) if value in (2**31 - 1, -2**31))
        print('slot %d: array %d slot %d, %d %s rows, diag %d' % (number, array, slot_number, len(rows), kind, diag))

    print('%d coefficient parts at the 32-bit limit' % limited)
    assert limited >= 4
    if args.corrupt:
        word = int(expect[17 * 5 + 9], 16) ^ (1 << 3)
        expect[17 * 5 + 9] = '%016x' % word
        print('corrupted one expected coefficient')

    with open(os.path.join(args.out, 'slots.hex'), 'w') as handle:
        handle.write('\n'.join(image) + '\n')
    with open(os.path.join(args.out, 'records.hex'), 'w') as handle:
        handle.write('\n'.join(info) + '\n')
    with open(os.path.join(args.out, 'expect.hex'), 'w') as handle:
        handle.write('\n'.join(expect) + '\n')
    with open(os.path.join(args.out, 'counts.hex'), 'w') as handle:
        handle.write('%08x\n' % len(SLOTS))


if __name__ == '__main__':
    main()
