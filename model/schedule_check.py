#!/usr/bin/env python3
"""Rotation array self-check vectors"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import schedule  # noqa: E402

FULL = 32767


def parts_of(matrix):
    """Flattens a 4x4 list of (I, Q) pairs into the 32 parts, re before im."""
    parts = []
    for i in range(4):
        for k in range(4):
            re, im = matrix[i][k]
            parts += [int(re), int(im)]
    return parts


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def directed_matrices():
    cases = []

    # Full scale and extremes
    cases.append(('all +max+maxj', [[(FULL, FULL)] * 4 for _ in range(4)]))
    cases.append(('all -min-minj', [[(-32768, -32768)] * 4 for _ in range(4)]))
    cases.append(('all -min real', [[(-32768, 0)] * 4 for _ in range(4)]))
    cases.append(('zero', [[(0, 0)] * 4 for _ in range(4)]))
    cases.append(('diagonal', [[(FULL if i == k else 0, 0) for k in range(4)] for i in range(4)]))
    cases.append(('diagonal mixed', [[((FULL, 0), (0, -FULL), (-FULL, 0), (1000, -2000))[i] if i == k else (0, 0)
                                      for k in range(4)] for i in range(4)]))

    # Phases of exactly 0, 90, 180 and -90 degrees and the four diagonals
    axes = [(FULL, 0), (0, FULL), (-32768, 0), (0, -32768)]
    for shift in range(4):
        cases.append(('axes %d' % shift, [[axes[(i + k + shift) % 4] for k in range(4)] for i in range(4)]))
    corners = [(20000, 20000), (-20000, 20000), (-20000, -20000), (20000, -20000)]
    for shift in range(4):
        cases.append(('quadrants %d' % shift, [[corners[(i * 2 + k + shift) % 4] for k in range(4)]
                                               for i in range(4)]))
    cases.append(('all 180', [[(-32768, 0)] * 4 for _ in range(4)]))
    cases.append(('all -90', [[(0, -32768)] * 4 for _ in range(4)]))

    # Rank one, u v^H at full scale
    rng = np.random.default_rng(7)
    for index in range(4):
        u = rng.normal(size=4) + 1j * rng.normal(size=4)
        v = rng.normal(size=4) + 1j * rng.normal(size=4)
        outer = np.outer(u, v.conj())
        outer *= FULL / np.max(np.maximum(np.abs(outer.real), np.abs(outer.imag)))
        cases.append(('rank 1 %d' % index, [[(clip(outer[i, k].real), clip(outer[i, k].imag)) for k in range(4)]
                                             for i in range(4)]))
    ones = [[(FULL, FULL) if (i + k) % 2 == 0 else (-FULL, -FULL) for k in range(4)] for i in range(4)]
    cases.append(('rank 1 signs', ones))
    return cases


def random_matrices(count, seed):
    rng = np.random.default_rng(seed)
    cases = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            values = rng.integers(-32768, 32768, size=(4, 4, 2))
        elif kind == 1:
            gaussian = rng.normal(scale=8000, size=(4, 4, 2))
            values = np.clip(np.round(gaussian), -32768, 32767).astype(int)
        else:
            scale = 2 ** rng.integers(4, 15)
            values = rng.integers(-scale, scale, size=(4, 4, 2))
        cases.append(('random %d' % index, [[(values[i, k, 0], values[i, k, 1]) for k in range(4)]
                                              for i in range(4)]))
    return cases


def window_pattern(seed):
    """Issue windows for the array test: 1 issues the next matrix, 0 leaves the window empty and 2 resets the
    array in mid-traffic. The testbench goes on back to back after the pattern."""
    codes = [0]

    # Runs of matrices between gaps of one window to more than the valid history
    runs = [1, 2, 3, 5, 8, 1, 13, 2, 1, 4, 1, 6, 1, 3]
    gaps = [1, 2, 3, 4, 5, 7, 10, 11, 17, 33, 34, 35, 36, 40]
    for run, gap in zip(runs, gaps):
        codes += [1] * run + [0] * gap

    # Regular gaps, so that every slot's age meets both states
    codes += [1, 0] * 20 + [1, 1, 0] * 10 + [1, 0, 0] * 10 + [0, 1, 1, 1] * 8

    # Resets with matrices in flight, then a matrix at once or after a gap
    codes += [1] * 20 + [2] + [1] * 5
    codes += [1, 0, 0, 1, 0] * 6 + [2, 0, 1, 1]

    # Random windows
    rng = np.random.default_rng(seed)
    codes += [int(value) for value in rng.random(300) < 0.6]
    return codes


def main():
    parser = argparse.ArgumentParser(description='Rotation array self-check vectors')
    parser.add_argument('--n', type=int, default=9)
    parser.add_argument('--random', type=int, default=300)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', help='folder for matrices.hex and sigma.hex')
    parser.add_argument('--windows', action='store_true', help='also write windows.hex, a pattern of issue windows')
    args = parser.parse_args()

    ops, outputs = schedule.build_graph()
    cases = directed_matrices() + random_matrices(args.random, args.seed)
    print('checking %d matrices, %d operations, N = %d' % (len(cases), len(ops), args.n))

    failures = 0
    matrices = []
    sigmas = []
    for name, matrix in cases:
        parts = parts_of(matrix)
        try:
            graph = schedule.evaluate_graph(ops, outputs, parts, args.n)
            direct = schedule.evaluate_direct(parts, args.n)
        except OverflowError as error:
            print('FAIL %s: %s' % (name, error))
            failures += 1
            continue
        if graph != direct or any(value < 0 for value in graph):
            print('FAIL %s: graph %s direct %s' % (name, graph, direct))
            failures += 1
        exact = np.linalg.svd(np.array([[complex(*matrix[i][k]) for k in range(4)] for i in range(4)]),
                              compute_uv=False)
        if name.startswith(('all', 'rank', 'diagonal', 'axes', 'quadrants', 'zero')):
            print('  %-16s sigma %s  exact/2 %s' % (name, sorted(graph, reverse=True),
                                                    [int(s / 2) for s in exact]))

        # Pack element q in bits 32q+31:32q with I in the upper half
        word = 0
        for q in range(16):
            re = parts[2 * q] & 0xFFFF
            im = parts[2 * q + 1] & 0xFFFF
            word |= ((re << 16) | im) << (32 * q)
        matrices.append('%0128x' % word)
        packed = 0
        for j, value in enumerate(graph):
            packed |= (value & 0x3FFFF) << (18 * j)
        sigmas.append('%018x' % packed)

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, 'matrices.hex'), 'w') as handle:
            handle.write('\n'.join(matrices) + '\n')
        with open(os.path.join(args.out, 'sigma.hex'), 'w') as handle:
            handle.write('\n'.join(sigmas) + '\n')
        with open(os.path.join(args.out, 'vectors.count'), 'w') as handle:
            handle.write('%d\n' % len(matrices))
        if args.windows:
            codes = window_pattern(args.seed)
            with open(os.path.join(args.out, 'windows.hex'), 'w') as handle:
                handle.write('\n'.join('%x' % code for code in codes) + '\n')
            print('wrote %d windows (%d matrices, %d resets) to %s' % (
                len(codes), codes.count(1), codes.count(2), args.out))
        print('wrote %d vectors to %s' % (len(matrices), args.out))

    print('%d passed, %d failed' % (len(cases) - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
