#!/usr/bin/env python3
"""Testbench case generator for Paola-MCA."""

import argparse
import concurrent.futures
import importlib.util
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "python3 tests/gen_cases.py"

MAGIC = 0x9A01
ENTRY_FIELDS = 12
CASE_DEPTH = 32768

DEFAULT_CONFIG = (2, 0x0800, 0x0600)
FULL = 32767
MOST_NEGATIVE = -32768

# Segment flags, shared with the testbench
COMPLETE = 0x01
RESET_INSIDE = 0x02
RESET_AFTER = 0x04
HOLD_START = 0x08
STRAY = 0x10
BAD_FRAMING = 0x20
SHORT_RESET = 0x40


class Segment:
    def __init__(self, tones=None, config=DEFAULT_CONFIG, flags=COMPLETE,
                 beats=None, errors=0, group=0):
        self.tones = tones or []
        self.config = config
        self.flags = flags
        self.beats = beats
        self.errors = errors
        self.group = group


# Spec arithmetic, used to cross-check the model

ZERO = 0
REAL = 1
COMPLEX = 2
GAIN = 19898
DEPTH = 9
LIMIT = 1 << 17


def step(x, y, i, turn):
    if turn:
        x, y = x + (y >> i), y - (x >> i)
    else:
        x, y = x - (y >> i), y + (x >> i)
    if not (-LIMIT <= x < LIMIT and -LIMIT <= y < LIMIT):
        raise SystemExit(f"rotation leaves 18 bits: {x} {y}")
    return x, y


def vectoring(x0, y0):
    flip = x0 < 0
    x = ((-x0 if flip else x0) * GAIN) >> 15
    y = ((-y0 if flip else y0) * GAIN) >> 15
    decisions = []
    for i in range(DEPTH):
        turn = y >= 0
        decisions.append(turn)
        x, y = step(x, y, i, turn)
    return x, (flip, decisions)


def rotation(x0, y0, leader):
    flip, decisions = leader
    x = ((-x0 if flip else x0) * GAIN) >> 15
    y = ((-y0 if flip else y0) * GAIN) >> 15
    for i, turn in enumerate(decisions):
        x, y = step(x, y, i, turn)
    return x, y


def sweep(values, status, columns):
    for j in range(columns):
        # Phase step
        for i in range(j, 4):
            if status[i][j] != COMPLEX:
                continue
            x, leader = vectoring(*values[i][j])
            values[i][j] = (x, 0)
            status[i][j] = REAL
            for k in range(j + 1, 4):
                if status[i][k] != ZERO:
                    values[i][k] = rotation(*values[i][k], leader)
                    status[i][k] = COMPLEX
        if j == 3:
            break

        # Givens step
        for i in range(j + 1, 4):
            if status[i][j] == ZERO:
                continue
            x, leader = vectoring(values[j][j][0], values[i][j][0])
            values[j][j] = (x, 0)
            status[j][j] = REAL
            values[i][j] = (0, 0)
            status[i][j] = ZERO
            for k in range(j + 1, 4):
                if status[j][k] == ZERO and status[i][k] == ZERO:
                    continue
                top_re, bottom_re = rotation(values[j][k][0], values[i][k][0], leader)
                top_im = bottom_im = 0
                second = status[j][k] == COMPLEX or status[i][k] == COMPLEX
                if second:
                    top_im, bottom_im = rotation(values[j][k][1], values[i][k][1], leader)
                values[j][k] = (top_re, top_im)
                values[i][k] = (bottom_re, bottom_im)
                status[j][k] = status[i][k] = COMPLEX if second else REAL


def spec_sigmas(matrix):
    norms = [sum(abs(i) + abs(q) for (i, q) in (row[column] for row in matrix))
             for column in range(4)]
    order = sorted(range(4), key=lambda column: -norms[column])
    values = [[(row[column][0] >> 1, row[column][1] >> 1) for column in order] for row in matrix]
    status = [[COMPLEX] * 4 for _ in range(4)]
    for number in range(4):
        sweep(values, status, 4 if number == 3 else 3)
        if number < 3:
            values = [[(values[k][i][0], -values[k][i][1]) if k <= i else (0, 0)
                       for k in range(4)] for i in range(4)]
            status = [[status[k][i] if k <= i else ZERO for k in range(4)] for i in range(4)]
    return sorted((values[j][j][0] >> 1 for j in range(4)), reverse=True)


def log2_table():
    return [round(256 * math.log2(1 + f / 256)) for f in range(256)]


def capacity_table():
    return [round(256 * math.log2(1 + 2 ** ((16 * m - 2048) / 256)))
            for m in range(256)]


LOG2TAB = log2_table()
CAPTAB = capacity_table()


def lg(value):
    if value <= 1:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 8:
        fraction = (value >> (exponent - 8)) & 0xFF
    else:
        fraction = (value << (8 - exponent)) & 0xFF
    return 256 * exponent + LOG2TAB[fraction]


def layer_capacity(sigma, noise):
    level = 2 * lg(sigma) - noise
    if level < -2048:
        return 0
    if level >= 2048:
        return level
    return CAPTAB[(level + 2048) >> 4]


def average(total, count):
    reciprocal = -(-(1 << 24) // count)
    return (total * reciprocal) >> 24


def spec_records(sigma_list, subband_log2, rank_threshold, noise_log2,
                 segment_number):
    size_log2 = min(subband_log2 & 0xF, 8)
    threshold = rank_threshold & 0x3FFF
    noise = noise_log2 & 0x3FFF
    size = 1 << size_log2
    count = len(sigma_list)
    records = []
    for first in range(0, count, size):
        tones = sigma_list[first:first + size]
        n = len(tones)
        rank_sum = 0
        cond_sum = 0
        cap_sum = 0
        sigma_sums = [0, 0, 0, 0]
        for sigmas in tones:
            logs = [lg(s) for s in sigmas]
            cond_sum += ((logs[0] - logs[3]) * 1541) >> 8
            rank_sum += 16 * sum(1 for v in logs if 2 * v >= threshold)
            cap_sum += sum(layer_capacity(s, noise) for s in sigmas)
            for layer in range(4):
                sigma_sums[layer] += sigmas[layer]
        index = first >> size_log2
        is_last = 1 if first + size >= count else 0
        word0 = ((segment_number & 0xFF) << 56) | (index << 48) | (is_last << 47)
        word0 |= n << 38
        word0 |= average(rank_sum, n) << 31
        word0 |= average(cond_sum, n) << 16
        word0 |= average(cap_sum, n)
        word1 = 0
        for layer in range(4):
            word1 |= average(sigma_sums[layer], n) << (48 - 16 * layer)
        records.append((word0, word1))
    return records


def element_word(element):
    i, q = element
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def spec_beats(matrices):
    count = len(matrices)
    beats = []
    for pair in range(8):
        row = pair // 2
        column = 2 * (pair % 2)
        runs = (count + 1) // 2
        for beat in range(runs):
            data = 0
            for half in range(2):
                tone = 2 * beat + half
                if tone >= count:
                    continue
                low = element_word(matrices[tone][row][column])
                high = element_word(matrices[tone][row][column + 1])
                data |= ((high << 32) | low) << (64 * half)
            start = 1 if pair == 0 and beat == 0 else 0
            last = 1 if beat == runs - 1 else 0
            one = 1 if last and count % 2 == 1 else 0
            beats.append((data, start, last, one))
    return beats


def beats_agree(model_beats, own_beats, count):
    if len(model_beats) != len(own_beats):
        return False
    for model_beat, own_beat in zip(model_beats, own_beats):
        mask = (1 << 128) - 1
        if own_beat[3]:
            mask = (1 << 64) - 1
        if (model_beat[0] & mask) != (own_beat[0] & mask):
            return False
        if tuple(int(v) for v in model_beat[1:]) != own_beat[1:]:
            return False
    return True


# Matrix builders

def clip(value):
    return max(MOST_NEGATIVE, min(FULL, int(round(value))))


def rayleigh(rng, scale):
    return [[(clip(rng.gauss(0, scale)), clip(rng.gauss(0, scale)))
             for _ in range(4)] for _ in range(4)]


def constant(element):
    return [[element for _ in range(4)] for _ in range(4)]


def diagonal(values, phases=(0, 0, 0, 0)):
    matrix = constant((0, 0))
    for index, (value, phase) in enumerate(zip(values, phases)):
        angle = math.radians(phase)
        matrix[index][index] = (clip(value * FULL * math.cos(angle)),
                                clip(value * FULL * math.sin(angle)))
    return matrix


def quadrant_matrix(rng, quadrant, scale):
    sign_i = 1 if quadrant in (0, 3) else -1
    sign_q = 1 if quadrant in (0, 1) else -1
    return [[(sign_i * rng.randint(1, scale), sign_q * rng.randint(1, scale))
             for _ in range(4)] for _ in range(4)]


def exact_phase_matrix(rng, phases, amplitude):
    matrix = []
    for row in range(4):
        elements = []
        for column in range(4):
            phase = phases[(4 * row + column) % len(phases)]
            value = rng.randint(amplitude // 2, amplitude)
            unit = {0: (1, 0), 90: (0, 1), 180: (-1, 0), -90: (0, -1),
                    45: (1, 1), 135: (-1, 1), -135: (-1, -1), -45: (1, -1)}[phase]
            elements.append((unit[0] * value, unit[1] * value))
        matrix.append(elements)
    return matrix


def outer_rank(rng, rank, limit):
    matrix = constant((0, 0))
    for _ in range(rank):
        left = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)]
        right = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)]
        for row in range(4):
            for column in range(4):
                a, b = left[row]
                c, d = right[column]
                i, q = matrix[row][column]
                matrix[row][column] = (i + a * c - b * d, q + a * d + b * c)
    peak = max(max(abs(i), abs(q)) for row in matrix for (i, q) in row) or 1
    factor = limit // (peak * rank)
    return [[(i * factor, q * factor) for (i, q) in row] for row in matrix]


def repeated_rows(rng, scale):
    matrix = rayleigh(rng, scale)
    matrix[2] = list(matrix[0])
    matrix[3] = [(-i, -q) for (i, q) in matrix[1]]
    return matrix


def single_element(row, column, element):
    matrix = constant((0, 0))
    matrix[row][column] = element
    return matrix


def rayleigh_segment(rng, count, scale=None):
    if scale is None:
        scale = rng.choice([300, 1200, 4000, 7000, 9000])
    return [rayleigh(rng, scale) for _ in range(count)]


# Framing faults, built from a good segment's beats

def stray_beats(rng, count):
    beats = []
    for _ in range(count):
        last = rng.randint(0, 1)
        beats.append((rng.getrandbits(128), 0, last, 0))
    return beats


def run_bounds(count):
    runs = (count + 1) // 2
    return [(pair * runs, pair * runs + runs) for pair in range(8)]


# Test plans

def plan_workload():
    rng = random.Random(101)
    lengths = [256, 17, 1, 128, 256, 3, 64, 255, 1, 17, 256, 32, 200, 2, 256]
    return [Segment(rayleigh_segment(rng, length), group=1) for length in lengths]


def plan_short():
    rng = random.Random(202)
    segments = []
    for _ in range(200):
        segments.append(Segment(rayleigh_segment(rng, 1), group=1))
    for _ in range(40):
        segments.append(Segment(rayleigh_segment(rng, 2), group=2))
    for _ in range(12):
        segments.append(Segment(rayleigh_segment(rng, 16), group=3))
    for length in (1, 3, 255, 3, 1, 3):
        segments.append(Segment(rayleigh_segment(rng, length), group=4))
    return segments


def plan_mix():
    rng = random.Random(303)
    segments = []
    for _ in range(3):
        segments.append(Segment(rayleigh_segment(rng, 256), group=1))
        segments.append(Segment(rayleigh_segment(rng, 17), group=1))
    for _ in range(3):
        segments.append(Segment(rayleigh_segment(rng, 256), group=2))
        segments.append(Segment(rayleigh_segment(rng, 1), group=2))
    return segments


def plan_quadrants():
    rng = random.Random(404)
    per_tone = (0, 0x0800, 0x0600)
    pairs = (1, 0x0800, 0x0600)

    sorted_pair = [diagonal((0.1, 0.8, 0.5, 0.3)), diagonal((0.8, 0.1, 0.5, 0.3))]
    permutations = [diagonal((0.3, 0.5, 0.1, 0.8)),
                    diagonal((0.5, 0.3, 0.8, 0.1), (180, -90, 90, 45)),
                    diagonal((0.1, 0.8, 0.5, 0.3), (-90, 180, -135, 0)),
                    diagonal((1.0, 0.25, 0.75, 0.5), (180, 180, 180, 180))]

    phases = []
    for phase in (0, 90, 180, -90, 45, 135, -135, -45):
        phases.append(exact_phase_matrix(rng, [phase], 20000))
    phases.append(exact_phase_matrix(rng, [180, -90], 30000))
    phases.append(exact_phase_matrix(rng, [0, 90, 180, -90, 45, 135, -135, -45], 12000))
    phases.append(constant((-20000, 0)))
    phases.append(constant((0, -20000)))
    phases.append(constant((MOST_NEGATIVE, 0)))
    phases.append(constant((0, MOST_NEGATIVE)))
    for quadrant in range(4):
        phases.append(quadrant_matrix(rng, quadrant, FULL))
        phases.append(quadrant_matrix(rng, quadrant, 3000))

    full_scale = [constant((FULL, FULL)),
                  constant((MOST_NEGATIVE, MOST_NEGATIVE)),
                  constant((FULL, 0)),
                  constant((0, FULL)),
                  constant((FULL, MOST_NEGATIVE)),
                  [[(FULL * sr * sc, FULL * sr * sc) for sc in (1, -1, 1, -1)]
                   for sr in (1, 1, -1, -1)],
                  [[(FULL, FULL) if (r + c) % 2 == 0 else (-FULL, -FULL)
                    for c in range(4)] for r in range(4)]]

    deficient = [constant((0, 0)),
                 single_element(0, 0, (FULL, 0)),
                 single_element(3, 3, (0, MOST_NEGATIVE)),
                 single_element(2, 1, (-12345, 6789)),
                 outer_rank(rng, 1, FULL),
                 outer_rank(rng, 2, FULL),
                 outer_rank(rng, 3, FULL),
                 repeated_rows(rng, 6000),
                 [[(0, 0)] + [(clip(rng.gauss(0, 6000)), clip(rng.gauss(0, 6000)))
                              for _ in range(4)] for _ in range(4)]]

    return [Segment(sorted_pair),
            Segment(permutations, pairs),
            Segment(phases, per_tone),
            Segment(full_scale, per_tone),
            Segment(deficient, per_tone),
            Segment([rayleigh(rng, 9000) for _ in range(7)], per_tone)]


def plan_core_reset():
    rng = random.Random(505)
    first = (3, 0x0700, 0x0500)
    later = (1, 0x0900, 0x0700)
    one_tone = (0, 0x0800, 0x0600)
    segments = [Segment(rayleigh_segment(rng, 40), first),
                Segment(rayleigh_segment(rng, 64), first),
                Segment(rayleigh_segment(rng, 200), first, flags=RESET_INSIDE),
                Segment(rayleigh_segment(rng, 256)),
                Segment(rayleigh_segment(rng, 17), flags=COMPLETE | RESET_AFTER),
                Segment(flags=STRAY, beats=stray_beats(rng, 6)),
                Segment(rayleigh_segment(rng, 33), later),
                Segment(rayleigh_segment(rng, 100), later)]

    # Three one-tone subbands, the last cut by a short core reset
    segments += [Segment(rayleigh_segment(rng, 3), one_tone, flags=COMPLETE | SHORT_RESET)
                 for _ in range(4)]
    return segments


def plan_cfg_reset():
    rng = random.Random(606)
    steady = (4, 0x0A00, 0x0400)
    after = (0, 0x0600, 0x0900)
    lengths = [64, 100, 256, 17, 128, 64]
    segments = [Segment(rayleigh_segment(rng, length), steady) for length in lengths]
    segments.append(Segment(rayleigh_segment(rng, 50), after, flags=COMPLETE | HOLD_START))
    segments.append(Segment(rayleigh_segment(rng, 31), after))
    return segments


CONFIG_TEST_SETTINGS = [
    (0, 0x0A00, 0x0400),
    (5, 0x0600, 0x0800),
    (1, 0x0300, 0x0100),
    (3, 0x1000, 0x1800),
    (12, 0x0C00, 0x0200),
    (7, 0x0100, 0x2000),
    (8, 0x0800, 0x0600),
]


def plan_config():
    rng = random.Random(707)
    c1, c2, _, _, c5, _, c7 = CONFIG_TEST_SETTINGS
    return [Segment(rayleigh_segment(rng, 48)),
            Segment(rayleigh_segment(rng, 200)),
            Segment(rayleigh_segment(rng, 150), c1, flags=COMPLETE | HOLD_START),
            Segment(rayleigh_segment(rng, 64), c1, flags=COMPLETE | HOLD_START),
            Segment(rayleigh_segment(rng, 100), c2, flags=COMPLETE | HOLD_START),
            Segment(rayleigh_segment(rng, 80), c5, flags=COMPLETE | HOLD_START),
            Segment(rayleigh_segment(rng, 256), c7),
            Segment(rayleigh_segment(rng, 9), c7)]


def plan_stalls():
    rng = random.Random(808)
    per_tone = (0, 0x0800, 0x0600)
    segments = [Segment(rayleigh_segment(rng, length), group=1)
                for length in (128, 33, 128, 5)]
    segments += [Segment(rayleigh_segment(rng, 256), per_tone, group=2)
                 for _ in range(5)]
    segments.append(Segment(rayleigh_segment(rng, 3), per_tone, group=3))
    return segments


def plan_framing():
    rng = random.Random(909)
    segments = []

    def good(count):
        segments.append(Segment(rayleigh_segment(rng, count)))

    def bad(beats, errors):
        segments.append(Segment(flags=BAD_FRAMING, beats=beats, errors=errors))

    def base(count):
        return spec_beats(rayleigh_segment(rng, count))

    # Dropped quietly after reset
    segments.append(Segment(flags=STRAY, beats=stray_beats(rng, 3)))
    good(5)

    # Beats with no segment open
    segments.append(Segment(flags=STRAY, beats=stray_beats(rng, 5), errors=1))
    good(4)
    segments.append(Segment(flags=STRAY, beats=stray_beats(rng, 1), errors=1))
    good(1)

    # Run 3 ends one beat early
    beats = base(10)
    first, end = run_bounds(10)[3]
    data, start, _, one = beats[end - 2]
    beats[end - 2] = (data, start, 1, one)
    bad(beats, 1)
    good(6)

    # Run 5 loses its last flag
    beats = base(9)
    first, end = run_bounds(9)[5]
    data, start, _, _ = beats[end - 1]
    beats[end - 1] = (data, start, 0, 0)
    bad(beats, 1)
    good(3)

    # Run 7 ends late, cut short by the next start
    beats = base(8)
    first, end = run_bounds(8)[7]
    data, start, _, one = beats[end - 1]
    beats[end - 1] = (data, start, 0, one)
    bad(beats, 1)
    good(2)

    # Start flag in mid-segment
    beats = base(12)
    first, end = run_bounds(12)[4]
    bad(beats[:first + 2], 1)
    good(12)

    # Start flag in the middle of run 0
    beats = base(7)
    bad(beats[:2], 1)
    good(7)

    # One-tone flag differs from run 0 on an odd segment
    beats = base(5)
    first, end = run_bounds(5)[6]
    data, start, last, _ = beats[end - 1]
    beats[end - 1] = (data, start, last, 0)
    bad(beats, 1)
    good(5)

    # One-tone flag on an even segment
    beats = base(6)
    first, end = run_bounds(6)[2]
    data, start, last, _ = beats[end - 1]
    beats[end - 1] = (data, start, last, 1)
    bad(beats, 1)
    good(6)

    # One-tone flag without a last flag
    beats = base(11)
    first, end = run_bounds(11)[1]
    data, start, last, _ = beats[first + 1]
    beats[first + 1] = (data, start, last, 1)
    bad(beats, 1)
    good(11)

    # Long segment after the faults
    good(64)
    return segments


SUBBAND_SETTINGS = [
    (0, 5, 0x0800, 0x0600),
    (1, 7, 0x0000, 0x0000),
    (2, 11, 0x3FFF, 0x3FFF),
    (3, 17, 0x1A00, 0x0A00),
    (4, 33, 0x0C80, 0x1200),
    (5, 65, 0x0400, 0x2000),
    (6, 129, 0x2200, 0x1C00),
    (7, 255, 0x0800, 0x0600),
    (8, 256, 0x1000, 0x0E00),
    (9, 200, 0x0600, 0x0300),
    (10, 100, 0x0800, 0x2600),
    (11, 37, 0x1800, 0x0100),
    (12, 3, 0x0800, 0x0600),
    (13, 256, 0x0A00, 0x0C00),
    (14, 1, 0x0800, 0x0600),
    (15, 129, 0x3000, 0x3000),
]


def plan_subbands():
    rng = random.Random(1111)
    return [Segment(rayleigh_segment(rng, count), (k, rank, noise))
            for (k, count, rank, noise) in SUBBAND_SETTINGS]


def plan_regs():
    rng = random.Random(1010)
    return [Segment(rayleigh_segment(rng, 13))]


PLANS = {
    "workload": plan_workload,
    "short": plan_short,
    "mix": plan_mix,
    "quadrants": plan_quadrants,
    "core_reset": plan_core_reset,
    "cfg_reset": plan_cfg_reset,
    "config": plan_config,
    "stalls": plan_stalls,
    "framing": plan_framing,
    "regs": plan_regs,
    "subbands": plan_subbands,
}


# Case file writer

def load_model(path):
    spec = importlib.util.spec_from_file_location("paola_model", path)
    if spec is None:
        raise SystemExit(f"cannot load the model from {path}")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("sigmas_fixed", "segment_records", "segment_beats"):
        if not hasattr(module, name):
            raise SystemExit(f"the model at {path} has no {name}")
    return module


def pack(fields):
    value = 0
    for index, field in enumerate(fields):
        if not 0 <= field < (1 << 16):
            raise SystemExit(f"field {index} out of range: {field}")
        value |= field << (16 * index)
    return value


def build_case(name, segments, model, rng):
    beats = []
    records = []
    table = []
    epoch = 0
    number = 0
    for index, segment in enumerate(segments):
        first_beat = len(beats)
        first_record = len(records)
        count = len(segment.tones)
        if segment.beats is not None:
            segment_beats = list(segment.beats)
        else:
            own = spec_beats(segment.tones)
            segment_beats = [tuple(int(v) for v in beat)
                             for beat in model.segment_beats(segment.tones)]
            if not beats_agree(segment_beats, own, count):
                raise SystemExit(f"{name}: segment {index}: the model's beats differ "
                                 "from the interface's beat layout")
            if count % 2 == 1:
                segment_beats = [(data | (rng.getrandbits(64) << 64) if one else data,
                                  start, last, one)
                                 for (data, start, last, one) in segment_beats]
        beats.extend(segment_beats)

        if segment.flags & COMPLETE:
            sigmas = [tuple(int(v) for v in model.sigmas_fixed(h)) for h in segment.tones]
            for tone, (values, matrix) in enumerate(zip(sigmas, segment.tones)):
                own = tuple(spec_sigmas(matrix))
                if values != own:
                    raise SystemExit(f"{name}: segment {index} tone {tone}: model sigmas "
                                     f"{values}, four sweeps of the specification {own}")
            k, rank, noise = segment.config
            model_records = [(int(a), int(b)) for (a, b) in
                             model.segment_records(sigmas, k, rank, noise, number % 256)]
            own_records = spec_records(sigmas, k, rank, noise, number % 256)
            if model_records != own_records:
                for position, (got, want) in enumerate(zip(model_records, own_records)):
                    if got != want:
                        raise SystemExit(
                            f"{name}: segment {index} record {position}: model "
                            f"{got[0]:016x} {got[1]:016x}, interface arithmetic "
                            f"{want[0]:016x} {want[1]:016x}")
                raise SystemExit(f"{name}: segment {index}: the model gives "
                                 f"{len(model_records)} records, the interface "
                                 f"{len(own_records)}")
            records.extend(model_records)
            number += 1

        k, rank, noise = segment.config
        table.append(pack([first_beat, len(segment_beats), first_record,
                           len(records) - first_record, count, k, rank, noise,
                           segment.flags, epoch, segment.errors, segment.group]))
        if segment.flags & (RESET_INSIDE | RESET_AFTER | SHORT_RESET):
            epoch += 1
            number = 0

    segment_base = 1
    record_base = segment_base + len(table)
    beat_base = record_base + len(records)
    total = beat_base + len(beats)
    if total > CASE_DEPTH:
        raise SystemExit(f"{name}: {total} entries, more than {CASE_DEPTH}")
    header = pack([MAGIC, len(table), len(records), len(beats),
                   segment_base, record_base, beat_base, 0, 0, 0, 0, 0])
    entries = [header] + table
    entries += [(word0 << 64) | word1 for (word0, word1) in records]
    entries += [(one << 130) | (last << 129) | (start << 128) | data
                for (data, start, last, one) in beats]
    return entries, len(table), len(records), len(beats)


def write_case(path, entries):
    width = ENTRY_FIELDS * 4
    lines = [f"// Generated by '{COMMAND}' from the reference model; do not edit"]
    lines += [f"{entry:0{width}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def generate(name, model_path, out):
    model = load_model(model_path)
    segments = PLANS[name]()
    rng = random.Random(f"ignored bits {name}")
    entries, segment_count, record_count, beat_count = build_case(name, segments, model, rng)
    path = Path(out) / f"{name}.hex"
    write_case(path, entries)
    return f"{name}: {segment_count} segments, {record_count} records, {beat_count} beats -> {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(ROOT / "model" / "paola_model.py"),
                        help="reference model file")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"),
                        help="folder for the case files")
    parser.add_argument("--jobs", type=int, default=4, help="parallel processes")
    parser.add_argument("tests", nargs="*", help="tests to generate (default: all)")
    arguments = parser.parse_args()

    names = arguments.tests or list(PLANS)
    for name in names:
        if name not in PLANS:
            raise SystemExit(f"unknown test {name}")
    load_model(arguments.model)
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    # Generate each test in its own process
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {pool.submit(generate, name, arguments.model, arguments.out): name
                for name in names}
        for job in concurrent.futures.as_completed(jobs):
            print(job.result(), flush=True)


if __name__ == "__main__":
    main()
