#!/usr/bin/env python3
"""Basis generator test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import dpd_arith  # noqa: E402

WORDS = 256
MAX_FOLDS = 16

# Ready patterns of the testbench's arrays
READY_ALWAYS = 0
READY_RANDOM = 1
READY_BURST = 2

# array, length code, sample kind, ready pattern
FOLDS = [
    (0, 3, 'random', READY_ALWAYS),
    (1, 3, 'random', READY_ALWAYS),
    (0, 0, 'full_scale', READY_RANDOM),
    (1, 0, 'extremes', READY_BURST),
    (0, 3, 'extremes', READY_RANDOM),
    (1, 0, 'full_scale', READY_BURST),
    (0, 1, 'random', READY_RANDOM),
    (1, 2, 'random', READY_BURST),
    (0, 0, 'random', READY_BURST),
    (1, 3, 'extremes', READY_RANDOM),
    (0, 0, 'extremes', READY_ALWAYS),
]


def sample(rng, kind):
    if kind == 'full_scale':
        return (-32768, -32768)
    if kind == 'extremes':
        choices = [-32768, 32767, -32767, -1, 0, 1]
        pick = lambda: rng.choice(choices) if rng.random() < 0.7 else rng.randint(-32768, 32767)
        return (pick(), pick())
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def pack(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true',
                        help='flip one expected bit, to see the testbench fail')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    ref_lines = []
    obs_lines = []
    info_lines = []
    expect = {0: [], 1: []}
    for number, (array, code, kind, ready) in enumerate(FOLDS):
        length = 64 << code
        own = [sample(rng, kind) for _ in range(length)]
        neighbor = [sample(rng, kind) for _ in range(length)]
        obs = [sample(rng, kind) for _ in range(length)]

        # Words past the capture hold leftovers that must never be used
        for word in range(WORDS):
            if 2 * word + 1 < length:
                low = (pack(neighbor[2 * word]) << 32) | pack(own[2 * word])
                high = (pack(neighbor[2 * word + 1]) << 32) | pack(own[2 * word + 1])
                ref_word = (high << 64) | low
                obs_word = (pack(obs[2 * word + 1]) << 32) | pack(obs[2 * word])
            else:
                ref_word = rng.getrandbits(128)
                obs_word = rng.getrandbits(64)
            ref_lines.append('%032x' % ref_word)
            obs_lines.append('%016x' % obs_word)

        sequence = rng.randint(0, 255)
        branch = rng.randint(0, 15)
        start = rng.getrandbits(32)
        record = (sequence << 40) | (branch << 36) | (code << 34) | start
        info = (array << 88) | (ready << 80) | (record << 32)
        info_lines.append('%024x' % info)

        rows = dpd_arith.basis_rows(own, neighbor, obs)
        for index, row in enumerate(rows):
            for element_number, element in enumerate(row):
                word = dpd_arith.element_word(element)
                row_last = element_number == 16
                fold_last = row_last and index == len(rows) - 1
                expect[array].append((fold_last << 39) | (row_last << 38) | word)
        print('fold %d: array %d, %d samples, %s, %d rows' % (number, array, length, kind, len(rows)))

    if args.corrupt:
        expect[1][len(expect[1]) // 2] ^= 1 << 20
        print('corrupted one expected element of array 1')

    with open(os.path.join(args.out, 'ref.hex'), 'w') as handle:
        handle.write('\n'.join(ref_lines) + '\n')
    with open(os.path.join(args.out, 'obs.hex'), 'w') as handle:
        handle.write('\n'.join(obs_lines) + '\n')
    with open(os.path.join(args.out, 'folds.hex'), 'w') as handle:
        handle.write('\n'.join(info_lines) + '\n')
    for array in (0, 1):
        with open(os.path.join(args.out, 'expect_%d.hex' % array), 'w') as handle:
            handle.write('\n'.join('%010x' % word for word in expect[array]) + '\n')
    with open(os.path.join(args.out, 'counts.hex'), 'w') as handle:
        handle.write('%08x\n%08x\n%08x\n' % (len(FOLDS), len(expect[0]), len(expect[1])))
    assert len(FOLDS) <= MAX_FOLDS


if __name__ == '__main__':
    main()
