#!/usr/bin/env python3
# Paola-MCA reference model

import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

WIDTH = 18
PEAK_LIMIT = (1 << (WIDTH - 1)) - 1
GAIN = 19898
GAIN_SHIFT = 15
N_DEFAULT = 9

ZERO = 0
REAL = 1
COMPLEX = 2

DB_PER_OCTAVE_Q8 = 1541


# Constant tables shared with the RTL
def log2_table():
    return [round(256 * math.log2(1 + f / 256)) for f in range(256)]


def capacity_table():
    return [round(256 * math.log2(1 + 2 ** ((16 * m - 2048) / 256))) for m in range(256)]


def reciprocal_table():
    return {n: -(-(1 << 24) // n) for n in range(1, 257)}


LOG2TAB = log2_table()
CAPTAB = capacity_table()
RECIP = reciprocal_table()


# Operation list of the four sweeps
@dataclass
class Operation:
    number: int
    sweep: int
    column: int
    step: str
    vectoring: bool
    leader: int
    x_source: tuple
    y_source: tuple
    x_target: tuple
    y_target: tuple


def build_operations():
    status = [[COMPLEX] * 4 for _ in range(4)]
    value = {}
    for row in range(4):
        for col in range(4):
            for part in (0, 1):
                value[row, col, part] = (("input", 4 * row + col, part), False)
    operations = []

    def operand(row, col, part):
        if status[row][col] == ZERO:
            return None
        if part == 1 and status[row][col] == REAL:
            return None
        return value[row, col, part]

    def issue(sweep, column, step, leader, x_source, y_source, x_target, y_target):
        number = len(operations)
        vectoring = leader is None
        operations.append(Operation(number, sweep, column, step, vectoring,
                                    number if vectoring else leader,
                                    x_source, y_source, x_target, y_target))
        value[x_target] = (("op", number, "x"), False)
        if y_target is not None:
            value[y_target] = (("op", number, "y"), False)
        return number

    def phase_step(sweep, j):
        for i in range(j, 4):
            if status[i][j] != COMPLEX:
                continue
            leader = issue(sweep, j, "phase", None,
                           operand(i, j, 0), operand(i, j, 1), (i, j, 0), None)
            status[i][j] = REAL
            for k in range(j + 1, 4):
                if status[i][k] == ZERO:
                    continue
                issue(sweep, j, "phase", leader,
                      operand(i, k, 0), operand(i, k, 1), (i, k, 0), (i, k, 1))
                status[i][k] = COMPLEX

    def givens_step(sweep, j):
        for i in range(j + 1, 4):
            if status[i][j] == ZERO:
                continue
            assert status[j][j] == REAL and status[i][j] == REAL
            leader = issue(sweep, j, "givens", None,
                           operand(j, j, 0), operand(i, j, 0), (j, j, 0), None)
            status[i][j] = ZERO
            for k in range(j + 1, 4):
                pair = (status[j][k], status[i][k])
                nonzero = pair != (ZERO, ZERO)
                complex_pair = COMPLEX in pair
                if nonzero:
                    issue(sweep, j, "givens", leader,
                          operand(j, k, 0), operand(i, k, 0), (j, k, 0), (i, k, 0))
                if complex_pair:
                    issue(sweep, j, "givens", leader,
                          operand(j, k, 1), operand(i, k, 1), (j, k, 1), (i, k, 1))
                # Leave a pair of zero elements zero, because no operation ran on it
                if complex_pair:
                    status[j][k] = COMPLEX
                    status[i][k] = COMPLEX
                elif nonzero:
                    status[j][k] = REAL
                    status[i][k] = REAL

    for sweep in range(1, 5):
        if sweep > 1:
            # Start from the conjugate transpose of R
            old_status = [row[:] for row in status]
            old_value = dict(value)
            for i in range(4):
                for k in range(4):
                    status[i][k] = old_status[k][i] if i >= k else ZERO
                    reference, negate = old_value[k, i, 0]
                    value[i, k, 0] = (reference, negate)
                    reference, negate = old_value[k, i, 1]
                    value[i, k, 1] = (reference, not negate)
        for j in range(3):
            phase_step(sweep, j)
            givens_step(sweep, j)
        if sweep == 4:
            phase_step(sweep, 3)

    # Check that every diagonal result is the x output of a vectoring
    results = []
    for j in range(4):
        reference, negate = value[j, j, 0]
        assert status[j][j] == REAL and not negate
        assert reference[0] == "op" and reference[2] == "x"
        operation = operations[reference[1]]
        assert operation.vectoring and operation.x_target == (j, j, 0)
        results.append(reference)
    return operations, results


OPERATIONS, RESULTS = build_operations()


def operation_counts(operations=OPERATIONS):
    counts = {sweep: 0 for sweep in range(1, 5)}
    for operation in operations:
        counts[operation.sweep] += 1
    return counts


# Fixed-point four sweeps
def fetch(values, source, zero):
    if source is None:
        return zero
    reference, negate = source
    return -values[reference] if negate else values[reference]


def vector_select(condition, when_true, when_false):
    return np.where(condition, when_true, when_false)


def vector_magnitude(value):
    return int(np.abs(value).max())


def scalar_select(condition, when_true, when_false):
    return when_true if condition else when_false


def sweep_operations(values, depth, zero, select, magnitude):
    decisions = {}
    peak = 0

    for operation in OPERATIONS:
        x = fetch(values, operation.x_source, zero)
        y = fetch(values, operation.y_source, zero)
        peak = max(peak, magnitude(x), magnitude(y))

        # Quadrant and gain stage
        if operation.vectoring:
            turn = x < 0
            signs = []
        else:
            turn, signs = decisions[operation.leader]
        x = select(turn, -x, x)
        y = select(turn, -y, y)
        x = (x * GAIN) >> GAIN_SHIFT
        y = (y * GAIN) >> GAIN_SHIFT
        peak = max(peak, magnitude(x), magnitude(y))

        # Micro-rotations
        for i in range(depth):
            if operation.vectoring:
                clockwise = y >= 0
                signs.append(clockwise)
            else:
                clockwise = signs[i]
            x_shift = x >> i
            y_shift = y >> i
            x, y = (select(clockwise, x + y_shift, x - y_shift),
                    select(clockwise, y - x_shift, y + x_shift))
            peak = max(peak, magnitude(x), magnitude(y))

        if operation.vectoring:
            decisions[operation.number] = (turn, signs)
        values["op", operation.number, "x"] = x
        values["op", operation.number, "y"] = y

    return [values[reference] for reference in RESULTS], peak


# Column ordering by L1 norm, largest first; equal norms keep their order
def column_order(elements):
    elements = np.asarray(elements, dtype=np.int64)
    norms = np.abs(elements).sum(axis=(1, 3))
    return np.argsort(-norms, axis=1, kind="stable")


def order_columns(elements):
    elements = np.asarray(elements)
    order = column_order(elements)
    return np.take_along_axis(elements, order[:, None, :, None], axis=2)


def order_columns_scalar(h):
    norms = [sum(abs(int(h[row][col][part])) for row in range(4) for part in (0, 1)) for col in range(4)]
    order = sorted(range(4), key=lambda col: -norms[col])
    return [[h[row][col] for col in order] for row in range(4)]


def run_fixed(elements, depth):
    elements = order_columns(np.asarray(elements, dtype=np.int64))
    scaled = elements >> 1
    values = {}
    for q in range(16):
        for part in (0, 1):
            values["input", q, part] = scaled[:, q // 4, q % 4, part]
    zero = np.zeros(elements.shape[0], dtype=np.int64)
    diagonal, peak = sweep_operations(values, depth, zero, vector_select, vector_magnitude)
    return np.stack(diagonal, axis=1), peak


# Python integers are far faster than numpy for one matrix
def run_fixed_scalar(h, depth):
    h = order_columns_scalar(h)
    values = {}
    for q in range(16):
        for part in (0, 1):
            values["input", q, part] = int(h[q // 4][q % 4][part]) >> 1
    return sweep_operations(values, depth, 0, scalar_select, abs)


def fixed_outputs(elements, depth):
    diagonal, peak = run_fixed(elements, depth)
    if peak > PEAK_LIMIT:
        raise ValueError(f"18-bit range exceeded: {peak}")
    outputs = diagonal >> 1
    return -np.sort(-outputs, axis=1), outputs, peak


# Floating-point four sweeps with exact rotations
def run_float(elements):
    elements = order_columns(np.asarray(elements, dtype=np.int64)).astype(np.float64) / 4.0
    count = elements.shape[0]
    values = {}
    for q in range(16):
        for part in (0, 1):
            values["input", q, part] = elements[:, q // 4, q % 4, part]
    zero = np.zeros(count)
    angles = {}

    for operation in OPERATIONS:
        x = fetch(values, operation.x_source, zero)
        y = fetch(values, operation.y_source, zero)
        if operation.vectoring:
            radius = np.hypot(x, y)
            safe = np.where(radius > 0, radius, 1.0)
            cosine = np.where(radius > 0, x / safe, 1.0)
            sine = np.where(radius > 0, y / safe, 0.0)
            angles[operation.number] = (cosine, sine)
            x, y = radius, zero
        else:
            cosine, sine = angles[operation.leader]
            x, y = cosine * x + sine * y, cosine * y - sine * x
        values["op", operation.number, "x"] = x
        values["op", operation.number, "y"] = y

    return np.stack([values[reference] for reference in RESULTS], axis=1)


# Same sweeps on complex matrices, without structural zeros
def run_complex(elements):
    elements = order_columns(np.asarray(elements, dtype=np.int64)).astype(np.float64) / 4.0
    matrix = elements[..., 0] + 1j * elements[..., 1]
    for sweep in range(1, 5):
        if sweep > 1:
            matrix = np.tril(np.conj(np.transpose(matrix, (0, 2, 1))))
        for j in range(4 if sweep == 4 else 3):
            for i in range(j, 4):
                element = matrix[:, i, j]
                magnitude = np.abs(element)
                unit = np.where(magnitude > 0, np.conj(element) / np.where(magnitude > 0, magnitude, 1), 1)
                matrix[:, i, j:] *= unit[:, None]
                matrix[:, i, j] = magnitude
            if j == 3:
                break
            for i in range(j + 1, 4):
                a = matrix[:, j, j].real
                b = matrix[:, i, j].real
                radius = np.hypot(a, b)
                safe = np.where(radius > 0, radius, 1.0)
                cosine = np.where(radius > 0, a / safe, 1.0)[:, None]
                sine = np.where(radius > 0, b / safe, 0.0)[:, None]
                upper = matrix[:, j, j + 1:].copy()
                lower = matrix[:, i, j + 1:].copy()
                matrix[:, j, j + 1:] = cosine * upper + sine * lower
                matrix[:, i, j + 1:] = cosine * lower - sine * upper
                matrix[:, j, j] = radius
                matrix[:, i, j] = 0
    return np.stack([matrix[:, j, j].real for j in range(4)], axis=1)


def exact_outputs(elements):
    elements = np.asarray(elements, dtype=np.float64) / 4.0
    matrix = elements[..., 0] + 1j * elements[..., 1]
    return np.linalg.svd(matrix, compute_uv=False)


# Per-tone API
def matrix_array(h):
    elements = np.array(h, dtype=np.int64).reshape(1, 4, 4, 2)
    if elements.min() < -32768 or elements.max() > 32767:
        raise ValueError("element part outside int16")
    return elements


def sigmas_fixed(h, n=N_DEFAULT):
    matrix_array(h)
    diagonal, peak = run_fixed_scalar(h, n)
    if peak > PEAK_LIMIT:
        raise ValueError(f"18-bit range exceeded: {peak}")
    return sorted((value >> 1 for value in diagonal), reverse=True)


def sigmas_float4(h):
    return sorted((float(v) for v in run_float(matrix_array(h))[0]), reverse=True)


def sigmas_exact(h):
    return sorted((float(v) for v in exact_outputs(matrix_array(h))[0]), reverse=True)


# Metrics
def lg(v):
    if not 0 <= v <= 0xFFFF:
        raise ValueError(f"lg input outside 16 bits: {v}")
    if v <= 1:
        return 0
    e = v.bit_length() - 1
    if e >= 8:
        f = (v >> (e - 8)) & 0xFF
    else:
        f = (v << (8 - e)) & 0xFF
    return 256 * e + LOG2TAB[f]


def layer_capacity(level):
    if level < -2048:
        return 0
    if level >= 2048:
        return level
    return CAPTAB[(level + 2048) >> 4]


def tone_metrics(sig, rank_threshold, noise_log2):
    rank_threshold &= 0x3FFF
    noise_log2 &= 0x3FFF
    logs = [lg(v) for v in sorted(sig, reverse=True)]
    cond = ((logs[0] - logs[3]) * DB_PER_OCTAVE_Q8) >> 8
    rank = sum(1 for value in logs if 2 * value >= rank_threshold)
    cap = sum(layer_capacity(2 * value - noise_log2) for value in logs)
    return cond, rank, cap


def average(total, count):
    return (total * RECIP[count]) >> 24


# Record format
def pack_record(fields):
    word0 = ((fields["segment"] & 0xFF) << 56
             | (fields["subband"] & 0xFF) << 48
             | (fields["last"] & 1) << 47
             | (fields["tones"] & 0x1FF) << 38
             | (fields["rank"] & 0x7F) << 31
             | (fields["cond"] & 0x7FFF) << 16
             | (fields["cap"] & 0xFFFF))
    word1 = 0
    for index, value in enumerate(fields["sigma"]):
        word1 |= (value & 0xFFFF) << (48 - 16 * index)
    return word0, word1


def unpack_record(word0, word1):
    return {
        "segment": (word0 >> 56) & 0xFF,
        "subband": (word0 >> 48) & 0xFF,
        "last": (word0 >> 47) & 1,
        "tones": (word0 >> 38) & 0x1FF,
        "rank": (word0 >> 31) & 0x7F,
        "cond": (word0 >> 16) & 0x7FFF,
        "cap": word0 & 0xFFFF,
        "sigma": [(word1 >> (48 - 16 * index)) & 0xFFFF for index in range(4)],
    }


def segment_records(sig_list, subband_log2, rank_threshold, noise_log2, segment_number):
    tones = len(sig_list)
    if not 1 <= tones <= 256:
        raise ValueError(f"segment of {tones} tones")
    size = 1 << min(subband_log2 & 0xF, 8)
    count = -(-tones // size)
    records = []
    for subband in range(count):
        members = [sorted(sig, reverse=True) for sig in sig_list[subband * size:(subband + 1) * size]]
        metrics = [tone_metrics(sig, rank_threshold, noise_log2) for sig in members]
        n = len(members)
        fields = {
            "segment": segment_number & 0xFF,
            "subband": subband,
            "last": int(subband == count - 1),
            "tones": n,
            "rank": average(sum(16 * rank for _, rank, _ in metrics), n),
            "cond": average(sum(cond for cond, _, _ in metrics), n),
            "cap": average(sum(cap for _, _, cap in metrics), n),
            "sigma": [average(sum(sig[index] for sig in members), n) for index in range(4)],
        }
        records.append(pack_record(fields))
    return records


# Estimator beats
def element_word(pair):
    real, imag = pair
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def segment_beats(h_list):
    tones = len(h_list)
    if not 1 <= tones <= 256:
        raise ValueError(f"segment of {tones} tones")
    beats_per_run = -(-tones // 2)
    odd = tones % 2
    beats = []
    for p in range(8):
        row = p // 2
        col = 2 * (p % 2)
        for b in range(beats_per_run):
            data = 0
            for slot, tone in enumerate((2 * b, 2 * b + 1)):
                if tone >= tones:
                    continue
                h = h_list[tone]
                data |= element_word(h[row][col]) << (64 * slot)
                data |= element_word(h[row][col + 1]) << (64 * slot + 32)
            last = int(b == beats_per_run - 1)
            start = int(p == 0 and b == 0)
            beats.append((data, start, last, last & odd))
    return beats


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def beats_segment(beats):
    if not beats or beats[0][1] != 1 or any(start for _, start, _, _ in beats[1:]):
        raise ValueError("start flag misplaced")
    runs = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            runs.append(current)
            current = []
    if current or len(runs) != 8:
        raise ValueError("segment does not end with run 7")
    beats_per_run = len(runs[0])
    odd = runs[0][-1][3]
    for run in runs:
        if len(run) != beats_per_run or run[-1][3] != odd or any(one for _, _, _, one in run[:-1]):
            raise ValueError("run length or one-tone flag differs from run 0")
    tones = 2 * beats_per_run - odd
    h_list = [[[None] * 4 for _ in range(4)] for _ in range(tones)]
    for p, run in enumerate(runs):
        row = p // 2
        col = 2 * (p % 2)
        for b, (data, _, _, _) in enumerate(run):
            for slot, tone in enumerate((2 * b, 2 * b + 1)):
                if tone >= tones:
                    continue
                for offset in (0, 1):
                    word = (data >> (64 * slot + 32 * offset)) & 0xFFFFFFFF
                    h_list[tone][row][col + offset] = (signed16(word >> 16), signed16(word & 0xFFFF))
    return h_list


# Test matrices
def rayleigh(count, seed=1, rms=8192.0):
    rng = np.random.default_rng(seed)
    parts = np.rint(rng.standard_normal((count, 4, 4, 2)) * rms)
    return np.clip(parts, -32768, 32767).astype(np.int64)


def uniform_matrix(real, imag):
    return [[(real, imag)] * 4 for _ in range(4)]


def diagonal_matrix(scales):
    h = [[(0, 0)] * 4 for _ in range(4)]
    for index, scale in enumerate(scales):
        h[index][index] = (round(scale * 32767), 0)
    return h


def full_scale_matrices():
    signs = [1, -1, -1, 1]
    outer = [[(32767 * signs[r] * signs[c], -32768 if signs[r] * signs[c] < 0 else 32767)
              for c in range(4)] for r in range(4)]
    rng = np.random.default_rng(7)
    corners = rng.choice([-32768, 32767], size=(4, 4, 4, 2)).tolist()
    return [("all 32767+32767j", uniform_matrix(32767, 32767)),
            ("all -32768-32768j", uniform_matrix(-32768, -32768)),
            ("rank 1, signs +--+", outer)] + \
           [(f"random corners {index}", corners[index]) for index in range(4)]


def quadrant_matrix():
    elements = []
    for k in range(16):
        angle = k * math.pi / 8
        elements.append((round(30000 * math.cos(angle)), round(30000 * math.sin(angle))))
    order = [10, 12, 9, 4, 2, 13, 15, 11, 8, 0, 6, 5, 7, 14, 3, 1]
    return [[elements[order[4 * r + c]] for c in range(4)] for r in range(4)]


def directed_matrices():
    negative_lead = diagonal_matrix([0, 0.7, 0, 0])
    negative_lead[0][0] = (-32767, 3277)
    negative_lead[2][2] = (0, -16384)
    negative_lead[3][3] = (-9830, 0)
    return [("angles k*22.5 deg (0, -90, 180 included)", quadrant_matrix()),
            ("diag(-1+0.1j, 0.7, -0.5j, -0.3)", negative_lead),
            ("all -32768+0j (180 deg)", uniform_matrix(-32768, 0)),
            ("all 0-32768j (-90 deg)", uniform_matrix(0, -32768)),
            ("diag(0.8, 0.5, 0.3, 0.1)", diagonal_matrix([0.8, 0.5, 0.3, 0.1]))]


def permuted_diagonals():
    return [("diag(0.1, 0.8, 0.5, 0.3)", diagonal_matrix([0.1, 0.8, 0.5, 0.3])),
            ("diag(0.8, 0.1, 0.5, 0.3)", diagonal_matrix([0.8, 0.1, 0.5, 0.3]))]


# Accuracy study
def percentile(values, level):
    return float(np.percentile(values, level)) if values.size else float("nan")


def condition_db(first, last):
    with np.errstate(divide="ignore", invalid="ignore"):
        return 20 * np.log10(first / last)


def accuracy(count=10000, depths=range(6, 15)):
    elements = rayleigh(count)
    print(f"Rayleigh set: {count} matrices, each part RMS 8192 LSB, clipped to int16")

    # Four-sweep floor against the exact SVD
    unsorted = run_float(elements)
    ordered = -np.sort(-unsorted, axis=1)
    exact = exact_outputs(elements)
    print("\nFour-sweep floor (float four sweeps against exact SVD)")
    print(f"{'output':<9}{'sigma':>6}{'median %':>10}{'p90 %':>8}")
    for label, values in (("sorted", ordered), ("unsorted", unsorted)):
        relative = np.abs(values - exact) / exact
        for index in range(4):
            print(f"{label:<9}{index + 1:>6}{100 * percentile(relative[:, index], 50):>10.2f}"
                  f"{100 * percentile(relative[:, index], 90):>8.2f}")
        error = np.abs(condition_db(values[:, 0], values[:, 3]) - condition_db(exact[:, 0], exact[:, 3]))
        print(f"{label:<9}{'cond':>6}{percentile(error, 50):>9.2f}dB{percentile(error, 90):>6.2f}dB")
    swapped = np.mean(np.any(np.diff(unsorted, axis=1) > 0, axis=1))
    print(f"matrices whose unsorted diagonal is out of order: {100 * swapped:.1f}%")

    # Fixed point against float four sweeps
    mask = ordered[:, 3] >= ordered[:, 0] / 100
    reference_db = condition_db(ordered[:, 0], ordered[:, 3])
    print(f"\nFixed point against float four sweeps (cond over {int(mask.sum())} matrices with s4 >= s1/100)")
    print(f"{'N':>3}{'p99 |ds|/s1 % (s1 s2 s3 s4)':>34}{'p99 dcond dB':>14}{'max dcond dB':>14}"
          f"{'peak':>8}{'pass':>6}")
    chosen = None
    for depth in depths:
        fixed, _, peak = fixed_outputs(elements, depth)
        fixed = fixed.astype(np.float64)
        relative = np.abs(fixed - ordered) / ordered[:, :1]
        sigma_p99 = [percentile(relative[:, index], 99) for index in range(4)]
        cond_error = np.abs(condition_db(fixed[:, 0], fixed[:, 3]) - reference_db)[mask]
        cond_p99 = percentile(cond_error, 99)
        passed = max(sigma_p99) <= 0.01 and cond_p99 <= 0.5
        if passed and chosen is None:
            chosen = depth
        columns = " ".join(f"{100 * value:6.3f}" for value in sigma_p99)
        print(f"{depth:>3}{columns:>34}{cond_p99:>14.3f}{float(np.max(cond_error)):>14.2f}"
              f"{peak:>8}{'yes' if passed else 'no':>6}")
    print(f"least N that meets the target: {chosen}  (N_DEFAULT = {N_DEFAULT})")

    # Headroom
    print(f"\nHeadroom at N = {N_DEFAULT} (limit {PEAK_LIMIT})")
    largest = 0
    for label, h in full_scale_matrices():
        _, peak = run_fixed(matrix_array(h), N_DEFAULT)
        largest = max(largest, peak)
        print(f"  {label:<28} peak {peak:>6}  sigmas {sigmas_fixed(h)}")
    _, peak = run_fixed(elements, N_DEFAULT)
    largest = max(largest, peak)
    print(f"  {'Rayleigh set':<28} peak {peak:>6}")

    # Directed cases
    print(f"\nDirected cases at N = {N_DEFAULT} (fixed, float four sweeps, exact)")
    worst = 0.0
    for label, h in directed_matrices() + permuted_diagonals():
        fixed = sigmas_fixed(h)
        floating = sigmas_float4(h)
        error = max(abs(a - b) for a, b in zip(fixed, floating)) / floating[0]
        worst = max(worst, error)
        print(f"  {label}")
        print(f"    fixed  {fixed}  (unsorted {[int(v) for v in fixed_outputs(matrix_array(h), N_DEFAULT)[1][0]]})")
        print(f"    float4 {[round(v, 1) for v in floating]}  largest difference {100 * error:.2f}% of s1")
        print(f"    exact  {[round(v, 1) for v in sigmas_exact(h)]}")
    diagonal_error = 0.0
    for _, h in permuted_diagonals():
        exact = sigmas_exact(h)
        diagonal_error = max(diagonal_error, max(abs(f - e) for f, e in zip(sigmas_fixed(h), exact)) / exact[0])

    # Verdict
    results = [(f"least N that meets the target is N_DEFAULT ({chosen} against {N_DEFAULT})", chosen == N_DEFAULT),
               (f"no value beyond {PEAK_LIMIT} (largest {largest})", largest <= PEAK_LIMIT),
               (f"directed cases within 1% of s1 of float four sweeps (worst {100 * worst:.2f}%)", worst <= 0.01),
               (f"permuted diagonal matrices within 1% of s1 of the exact values ({100 * diagonal_error:.2f}%)",
                diagonal_error <= 0.01)]
    print()
    for text, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failed = sum(1 for _, passed in results if not passed)
    print("accuracy: PASS" if not failed else f"accuracy: FAIL ({failed} of {len(results)})")
    return 1 if failed else 0


# Self-test
class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def read_package(path):
    text = Path(path).read_text()
    tables = {}
    for name in ("LOG2TAB", "CAPTAB", "RECIP"):
        start = text.index(f" {name} [")
        body = text[text.index("'{", start) + 2:text.index("};", start)]
        tables[name] = [int(item.split("'d")[1]) for item in body.replace("\n", " ").split(",") if item.strip()]
    return tables


def selftest(package):
    steps = []

    def step(name):
        def register(function):
            steps.append((name, function))
            return function
        return register

    @step("tables")
    def _():
        for name, table, function in (("LOG2TAB", LOG2TAB, lambda f: 256 * math.log2(1 + f / 256)),
                                      ("CAPTAB", CAPTAB, lambda m: 256 * math.log2(1 + 2 ** ((16 * m - 2048) / 256)))):
            exact = [function(index) for index in range(256)]
            check(all(abs(value - math.floor(value) - 0.5) > 1e-6 for value in exact), f"{name} has a rounding tie")
            check(all(b >= a for a, b in zip(table, table[1:])), f"{name} not monotonic")
        check(LOG2TAB[0] == 0 and LOG2TAB[255] == 255, "LOG2TAB end points")
        check(max(CAPTAB) < 2048, "CAPTAB wider than 11 bits")
        check(RECIP[1] == 1 << 24 and RECIP[256] == 1 << 16 and RECIP[3] == 5592406, "RECIP values")
        tables = read_package(package)
        check(tables["LOG2TAB"] == LOG2TAB, f"LOG2TAB in {package} differs from the model")
        check(tables["CAPTAB"] == CAPTAB, f"CAPTAB in {package} differs from the model")
        check(tables["RECIP"] == [RECIP[n] for n in range(1, 257)], f"RECIP in {package} differs from the model")

    @step("lg and metrics")
    def _():
        check([lg(0), lg(1), lg(2), lg(3), lg(0xFFFF)] == [0, 0, 256, 256 + LOG2TAB[128], 4095], "lg values")
        check(tone_metrics([4096, 4096, 4096, 4096], 0, 0) == (0, 4, 4 * 2 * 12 * 256), "flat tone metrics")
        check(tone_metrics([256, 16, 2, 1], 0x800, 0x600)[0] == (8 * 256 * 1541) >> 8, "cond of 2^8")
        check(tone_metrics([256, 16, 15, 1], 0x800, 0x600)[1] == 2, "rank threshold at sigma 16")
        check(layer_capacity(-2049) == 0 and layer_capacity(2048) == 2048, "capacity end points")
        check(layer_capacity(0) == CAPTAB[128] == 256, "capacity at 0 dB")

    @step("operation list")
    def _():
        counts = operation_counts()
        check(counts[1] == 63, f"sweep 1 has {counts[1]} operations")
        for operation in OPERATIONS:
            if not operation.vectoring:
                leader = OPERATIONS[operation.leader]
                check(leader.vectoring and leader.number < operation.number, "rotation without earlier leader")

    @step("float sweeps against complex matrices")
    def _():
        elements = rayleigh(500, seed=3)
        difference = np.abs(run_float(elements) - run_complex(elements)).max()
        check(difference < 1e-6, f"operation list and complex sweeps differ by {difference}")

    @step("fixed against float four sweeps")
    def _():
        cases = [h for _, h in directed_matrices()] + rayleigh(20, seed=5).tolist()
        for h in cases:
            fixed = sigmas_fixed(h)
            floating = sigmas_float4(h)
            worst = max(abs(a - b) for a, b in zip(fixed, floating))
            check(worst <= 0.01 * floating[0] + 1, f"fixed {fixed} against float {floating}")

    @step("scalar against vector fixed point")
    def _():
        cases = [h for _, h in directed_matrices() + permuted_diagonals() + full_scale_matrices()]
        cases += rayleigh(100, seed=15).tolist()
        elements = np.array(cases, dtype=np.int64)
        for depth in (6, N_DEFAULT, 14):
            diagonal, peak = run_fixed(elements, depth)
            for index, h in enumerate(cases):
                values, _ = run_fixed_scalar(h, depth)
                check(values == [int(v) for v in diagonal[index]], f"case {index} at N = {depth}")

    @step("headroom")
    def _():
        for label, h in full_scale_matrices():
            _, peak = run_fixed(matrix_array(h), N_DEFAULT)
            check(peak <= PEAK_LIMIT, f"{label} reaches {peak}")

    @step("sorting")
    def _():
        elements = rayleigh(200, seed=9)
        ordered, unsorted, _ = fixed_outputs(elements, N_DEFAULT)
        swapped = np.any(np.diff(unsorted, axis=1) > 0, axis=1)
        check(swapped.any(), "no matrix with an unsorted diagonal out of order")
        check(np.all(np.diff(ordered, axis=1) <= 0), "sigmas not descending")
        check(np.array_equal(np.sort(ordered, axis=1), np.sort(unsorted, axis=1)), "sorting changed the values")
        sig = [int(v) for v in unsorted[np.argmax(swapped)]]
        check(segment_records([sig], 0, 0x800, 0x600, 0) == segment_records([sorted(sig, reverse=True)], 0, 0x800, 0x600, 0),
              "records depend on the order of the sigmas")

    @step("record packing")
    def _():
        rng = np.random.default_rng(11)
        for _ in range(200):
            fields = {"segment": int(rng.integers(256)), "subband": int(rng.integers(256)),
                      "last": int(rng.integers(2)), "tones": int(rng.integers(1, 257)),
                      "rank": int(rng.integers(65)), "cond": int(rng.integers(1 << 15)),
                      "cap": int(rng.integers(1 << 16)), "sigma": [int(v) for v in rng.integers(1 << 16, size=4)]}
            check(unpack_record(*pack_record(fields)) == fields, f"round trip of {fields}")

    @step("segment records")
    def _():
        tone = [9000, 3000, 700, 90]
        cond, rank, cap = tone_metrics(tone, 0x800, 0x600)
        records = segment_records([tone] * 7, 2, 0x800, 0x600, 258)
        check(len(records) == 2, "7 tones in subbands of 4 give 2 records")
        fields = [unpack_record(*record) for record in records]
        check([f["tones"] for f in fields] == [4, 3] and [f["last"] for f in fields] == [0, 1], "tone counts")
        check(all(f["segment"] == 2 and f["sigma"] == tone and f["cond"] == cond and f["cap"] == cap
                  and f["rank"] == 16 * rank for f in fields), "averages of equal tones")
        check(len(segment_records([tone] * 256, 12, 0, 0, 0)) == 1, "subband size above 8")

    @step("beats")
    def _():
        rng = np.random.default_rng(13)
        for tones in (1, 2, 3, 16, 255, 256):
            h_list = rng.integers(-32768, 32768, size=(tones, 4, 4, 2)).tolist()
            h_list = [[[tuple(pair) for pair in row] for row in h] for h in h_list]
            beats = segment_beats(h_list)
            check(len(beats) == 8 * (-(-tones // 2)), f"beat count at {tones} tones")
            check(sum(beat[2] for beat in beats) == 8, "eight last flags")
            check(sum(beat[3] for beat in beats) == 8 * (tones % 2), "one-tone flags")
            check(beats_segment(beats) == h_list, f"beat round trip at {tones} tones")

    failed = 0
    for name, function in steps:
        try:
            function()
            print(f"selftest: {name} ok")
        except (Failure, AssertionError, ValueError, OSError) as error:
            failed += 1
            print(f"selftest: {name} FAILED: {error}")
    print("selftest: PASS" if not failed else f"selftest: FAIL ({failed} steps)")
    return 1 if failed else 0


def print_operations():
    for operation in OPERATIONS:
        mode = "vector" if operation.vectoring else f"rotate<{operation.leader}"
        print(f"{operation.number:>4} sweep {operation.sweep} col {operation.column} {operation.step:<6} {mode:<11}"
              f" x {operation.x_source} y {operation.y_source} -> {operation.x_target} {operation.y_target}")
    counts = operation_counts()
    print("operations per sweep: " + ", ".join(f"{counts[s]}" for s in range(1, 5))
          + f"; total {len(OPERATIONS)}")


def main(arguments):
    command = arguments[0] if arguments else ""
    if command == "accuracy":
        return accuracy()
    if command == "selftest":
        package = Path(__file__).resolve().parent.parent / "rtl" / "paola_tables_pkg.sv"
        if "--tables" in arguments:
            package = Path(arguments[arguments.index("--tables") + 1])
        return selftest(package)
    if command == "operations":
        print_operations()
        return 0
    print("usage: paola_model.py accuracy | selftest [--tables FILE] | operations")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
