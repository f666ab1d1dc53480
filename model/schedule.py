#!/usr/bin/env python3
"""Rotation array schedule generator"""

import argparse
import math
import sys

WIDTH = 18
GAIN = 19898
ZERO, REAL, COMPLEX = 0, 1, 2

# Array geometry
NEIGHBOURS = 3
STORE_REACH = 12
CHAIN_LIMIT = 4
DELTA_LIMIT = 3
II_LIMIT = 10
LATENCY_LIMIT = 350

# Cut capacity
CORE_HEIGHT_UM = 100.0
M4_PITCH_UM = 0.048
M6_PITCH_UM = 0.064
TRACK_SHARE = 0.6


class Op:
    def __init__(self, index, sweep, vectoring, x_source, y_source, leader, label):
        self.index = index
        self.sweep = sweep
        self.vectoring = vectoring
        self.sources = [x_source, y_source]
        self.leader = leader
        self.followers = []
        self.label = label


class GraphBuilder:
    """Records the operation list as a DAG of value sources."""

    def __init__(self):
        self.ops = []

    def zero(self):
        return ('zero',)

    def input(self, part):
        return ('input', part, False)

    def negate(self, source):
        if source[0] == 'zero':
            return source
        return source[:-1] + (not source[-1],)

    def _add(self, sweep, vectoring, x_source, y_source, leader, label):
        op = Op(len(self.ops), sweep, vectoring, x_source, y_source, leader, label)
        self.ops.append(op)
        if leader is not None:
            self.ops[leader].followers.append(op.index)
        return op.index

    def vector(self, sweep, x_source, y_source, label):
        index = self._add(sweep, True, x_source, y_source, None, label)
        return ('op', index, 0, False), index

    def rotate(self, sweep, x_source, y_source, leader, label):
        index = self._add(sweep, False, x_source, y_source, leader, label)
        return ('op', index, 0, False), ('op', index, 1, False)


def cordic(x0, y0, decisions, n):
    """One operation. decisions is None for vectoring, else the leader's list."""
    vectoring = decisions is None
    own = []
    q = (x0 < 0) if vectoring else decisions[0]
    own.append(q)
    if q:
        x0 = -x0
        y0 = -y0
    x = (x0 * GAIN) >> 15
    y = (y0 * GAIN) >> 15
    for i in range(n):
        d = (y >= 0) if vectoring else decisions[1 + i]
        own.append(d)
        if d:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        for value in (x, y):
            if not -(1 << (WIDTH - 1)) <= value < (1 << (WIDTH - 1)):
                raise OverflowError('value %d leaves %d bits' % (value, WIDTH))
    return x, y, own


class Evaluator:
    """Runs the operation list on numbers, in the order the sweeps give."""

    def __init__(self, parts, n):
        self.parts = parts
        self.n = n
        self.decisions = []

    def zero(self):
        return 0

    def input(self, part):
        return self.parts[part] >> 1

    def negate(self, value):
        return -value

    def vector(self, sweep, x, y, label):
        x_out, _, own = cordic(x, y, None, self.n)
        self.decisions.append(own)
        return x_out, len(self.decisions) - 1

    def rotate(self, sweep, x, y, leader, label):
        x_out, y_out, _ = cordic(x, y, self.decisions[leader], self.n)
        return x_out, y_out


def run_sweeps(engine):
    """Applies the four sweeps. Returns the four diagonal values of sweep 4."""
    zero = engine.zero()
    matrix = [[[COMPLEX, engine.input(2 * (4 * i + k)), engine.input(2 * (4 * i + k) + 1)]
               for k in range(4)] for i in range(4)]

    for sweep in range(1, 5):
        # Take the conjugate transpose of R
        if sweep > 1:
            previous = matrix
            matrix = [[[ZERO, zero, zero] for k in range(4)] for i in range(4)]
            for i in range(4):
                for k in range(i + 1):
                    status, re, im = previous[k][i]
                    if status == COMPLEX:
                        im = engine.negate(im)
                    matrix[i][k] = [status, re, im]

        columns = [0, 1, 2, 3] if sweep == 4 else [0, 1, 2]
        for j in columns:
            # Make column j real
            for i in range(j, 4):
                if matrix[i][j][0] != COMPLEX:
                    continue
                x, leader = engine.vector(sweep, matrix[i][j][1], matrix[i][j][2],
                                          's%d c%d phase r%d' % (sweep, j, i))
                matrix[i][j] = [REAL, x, zero]
                for k in range(j + 1, 4):
                    if matrix[i][k][0] == ZERO:
                        continue
                    x, y = engine.rotate(sweep, matrix[i][k][1], matrix[i][k][2], leader,
                                         's%d c%d phase r%d k%d' % (sweep, j, i, k))
                    matrix[i][k] = [COMPLEX, x, y]

            # Zero column j below the diagonal
            for i in range(j + 1, 4):
                if matrix[i][j][0] == ZERO:
                    continue
                x, leader = engine.vector(sweep, matrix[j][j][1], matrix[i][j][1],
                                          's%d c%d givens r%d' % (sweep, j, i))
                matrix[j][j] = [REAL, x, zero]
                matrix[i][j] = [ZERO, zero, zero]
                for k in range(j + 1, 4):
                    top = matrix[j][k]
                    bottom = matrix[i][k]
                    if top[0] == ZERO and bottom[0] == ZERO:
                        continue
                    complex_pair = top[0] == COMPLEX or bottom[0] == COMPLEX
                    re_top, re_bottom = engine.rotate(sweep, top[1], bottom[1], leader,
                                                      's%d c%d givens r%d k%d re' % (sweep, j, i, k))
                    status = REAL
                    im_top, im_bottom = zero, zero
                    if complex_pair:
                        im_top, im_bottom = engine.rotate(sweep, top[2], bottom[2], leader,
                                                          's%d c%d givens r%d k%d im' % (sweep, j, i, k))
                        status = COMPLEX
                    matrix[j][k] = [status, re_top, im_top]
                    matrix[i][k] = [status, re_bottom, im_bottom]

    return [matrix[j][j] for j in range(4)]


def build_graph():
    builder = GraphBuilder()
    diagonal = run_sweeps(builder)
    outputs = []
    for status, re, im in diagonal:
        if status != REAL or re[0] != 'op' or not builder.ops[re[1]].vectoring or re[3]:
            raise ValueError('a final diagonal value is not the x result of a vectoring')
        outputs.append(re[1])
    return builder.ops, outputs


def evaluate_graph(ops, outputs, parts, n):
    """Evaluates the DAG in index order with the bit-exact operation."""
    results = {}
    decisions = {}

    def value(source):
        if source[0] == 'zero':
            return 0
        if source[0] == 'input':
            result = parts[source[1]] >> 1
        else:
            result = results[source[1]][source[2]]
        return -result if source[-1] else result

    for op in ops:
        x0 = value(op.sources[0])
        y0 = value(op.sources[1])
        leader = None if op.vectoring else decisions[op.leader]
        x, y, own = cordic(x0, y0, leader, n)
        results[op.index] = (x, y)
        decisions[op.index] = own
    return [results[index][0] for index in outputs]


def evaluate_direct(parts, n):
    return [re for status, re, im in run_sweeps(Evaluator(parts, n))]


class Schedule:
    pass


def sweep_ranges(ops, rotators, ii):
    """Rotator window and slot quota per sweep, laid out west to east."""
    counts = [sum(1 for op in ops if op.sweep == s) for s in range(1, 5)]
    total = sum(counts)
    scale = rotators * ii / total
    quotas = {}
    start = 0.0
    for s, count in enumerate(counts, 1):
        end = start + count * scale
        quota = [0] * rotators
        for r in range(rotators):
            overlap = min(end, (r + 1) * ii) - max(start, r * ii)
            if overlap > 1e-9:
                quota[r] = min(ii, math.ceil(overlap - 1e-9))
        quotas[s] = quota
        start = end
    return quotas


def schedule(ops, outputs, rotators, ii, n):
    latency = n + 2
    quotas = sweep_ranges(ops, rotators, ii)

    # Priority is the longest path to the end of the DAG
    consumers = {op.index: [] for op in ops}
    for op in ops:
        for source in op.sources:
            if source[0] == 'op':
                consumers[source[1]].append(op.index)
    height = {}
    for op in reversed(ops):
        below = [height[c] for c in consumers[op.index]]
        height[op.index] = latency + (max(below) if below else 0)
    cluster_of = {}
    clusters = []
    for op in ops:
        if op.vectoring:
            members = [op.index] + op.followers
            for member in members:
                cluster_of[member] = len(clusters)
            clusters.append(members)
    priority = [max(height[m] for m in members) for members in clusters]

    slot_owner = [[None] * ii for _ in range(rotators)]
    used = [{s: 0 for s in range(1, 5)} for _ in range(rotators)]
    place = {}

    def operand_ready(source):
        if source[0] != 'op':
            return 0
        producer = place.get(source[1])
        if producer is None:
            return None
        return producer[1] + latency

    def reachable(source, rotator, time):
        kind = source[0]
        if kind == 'zero':
            return True
        if kind == 'input':
            return 0 <= time < ii
        producer_rotator, producer_time = place[source[1]]
        wait = time - producer_time - latency
        if wait < 0:
            return False
        distance = abs(rotator - producer_rotator)
        if distance <= NEIGHBOURS and wait <= CHAIN_LIMIT:
            return True
        return distance <= STORE_REACH and wait >= 1

    def fits(op, rotator, time):
        slot = time % ii
        if slot_owner[rotator][slot] is not None:
            return False
        if used[rotator][op.sweep] >= quotas[op.sweep][rotator]:
            return False
        return all(reachable(source, rotator, time) for source in op.sources)

    def producer_distance(op, rotator):
        total = 0
        for source in op.sources:
            if source[0] == 'op':
                total += abs(rotator - place[source[1]][0])
            elif source[0] == 'input':
                total += rotator
        return total

    def occupy(op, rotator, time):
        slot_owner[rotator][time % ii] = op.index
        used[rotator][op.sweep] += 1
        place[op.index] = (rotator, time)

    def release(op):
        rotator, time = place.pop(op.index)
        slot_owner[rotator][time % ii] = None
        used[rotator][op.sweep] -= 1

    def try_cluster(members, time):
        leader = ops[members[0]]
        candidates = [r for r in range(rotators) if quotas[leader.sweep][r] > 0]
        candidates.sort(key=lambda r: (producer_distance(leader, r), r))
        for rotator in candidates:
            if not fits(leader, rotator, time):
                continue
            occupy(leader, rotator, time)
            placed = [leader]
            ok = True
            for member in members[1:]:
                follower = ops[member]
                best = None
                for delta in range(DELTA_LIMIT + 1):
                    options = [r for r in range(max(0, rotator - NEIGHBOURS),
                                                min(rotators, rotator + NEIGHBOURS + 1))
                               if fits(follower, r, time + delta)]
                    if options:
                        options.sort(key=lambda r: (producer_distance(follower, r), abs(r - rotator), r))
                        best = (options[0], time + delta)
                        break
                if best is None:
                    ok = False
                    break
                occupy(follower, best[0], best[1])
                placed.append(follower)
            if ok:
                return True
            for op in placed:
                release(op)
        return False

    # List scheduling, one cycle at a time
    pending = set(range(len(clusters)))
    time = 1
    horizon = 4000
    while pending:
        if time > horizon:
            return None
        ready = []
        for c in pending:
            earliest = 0
            ok = True
            for position, member in enumerate(clusters[c]):
                for source in ops[member].sources:
                    ready_time = operand_ready(source)
                    if ready_time is None:
                        ok = False
                        break
                    if position > 0:
                        ready_time -= DELTA_LIMIT
                    earliest = max(earliest, ready_time)
                if not ok:
                    break
            if ok and earliest <= time:
                ready.append(c)
        ready.sort(key=lambda c: (-priority[c], c))
        for c in ready:
            if try_cluster(clusters[c], time):
                pending.discard(c)
        time += 1

    result = Schedule()
    result.rotators = rotators
    result.ii = ii
    result.n = n
    result.latency = latency
    result.place = place
    result.ops = ops
    result.outputs = outputs
    result.slot_owner = slot_owner
    return result


def resolve(sched):
    """Turns every operand into a physical source and sizes chains and stores."""
    ops = sched.ops
    ii = sched.ii
    latency = sched.latency
    rotators = sched.rotators
    chain_depth = [[0, 0] for _ in range(rotators)]
    decision_depth = [0] * rotators
    stores = []
    store_index = {}
    operand = {}

    def attach(source, rotator, time):
        kind = source[0]
        if kind == 'zero':
            return ('zero',)
        if kind == 'input':
            return ('input', source[1], source[2])
        producer_rotator, producer_time = sched.place[source[1]]
        port = source[2]
        ready = producer_time + latency
        wait = time - ready
        if abs(rotator - producer_rotator) <= NEIGHBOURS and wait <= CHAIN_LIMIT:
            chain_depth[producer_rotator][port] = max(chain_depth[producer_rotator][port], wait)
            return ('chain', producer_rotator, port, wait, source[3])
        key = None
        for (op_index, op_port, location), index in store_index.items():
            if op_index == source[1] and op_port == port and abs(location - rotator) <= NEIGHBOURS:
                key = index
        if key is None:
            key = len(stores)
            stores.append({'rotator': producer_rotator, 'port': port, 'slot': ready % ii,
                           'ready': ready, 'location': rotator, 'depth': 0,
                           'value': (source[1], port)})
            store_index[(source[1], port, rotator)] = key
        store = stores[key]
        tap = (time - ready - 1) // ii
        store['depth'] = max(store['depth'], tap + 1)
        return ('store', key, tap, source[3])

    for op in ops:
        rotator, time = sched.place[op.index]
        operand[op.index] = [attach(source, rotator, time) for source in op.sources]
        if not op.vectoring:
            leader_rotator, leader_time = sched.place[op.leader]
            delta = time - leader_time
            decision_depth[leader_rotator] = max(decision_depth[leader_rotator], delta)

    # The result register reads the four values when the last is ready
    output_time = max(sched.place[index][1] + latency for index in sched.outputs)
    output_location = rotators
    output_sources = []
    for index in sched.outputs:
        output_sources.append(attach(('op', index, 0, False), output_location, output_time))

    sched.operand = operand
    sched.chain_depth = chain_depth
    sched.decision_depth = decision_depth
    sched.stores = stores
    sched.output_time = output_time
    sched.output_sources = output_sources
    sched.array_latency = output_time + 1
    return sched


def valid_age(time, ii):
    """Where an operation's matrix validity sits one cycle before its select, so that a register can hold it
    when the select comes: 0 while the matrix issues, k at valid_history[k-1], which shifts in every issue slot."""
    return (time - 2 + ii) // ii


def check(sched):
    """Checks every dependency, slot and bound. Returns a list of faults."""
    faults = []
    ii = sched.ii
    latency = sched.latency
    seen = {}
    for op in sched.ops:
        rotator, time = sched.place[op.index]
        key = (rotator, time % ii)
        if key in seen:
            faults.append('slot %s taken by ops %d and %d' % (key, seen[key], op.index))
        seen[key] = op.index
        if time < 1:
            faults.append('op %d issues before the matrix is loaded' % op.index)
        if not op.vectoring:
            leader_rotator, leader_time = sched.place[op.leader]
            delta = time - leader_time
            if not 0 <= delta <= DELTA_LIMIT:
                faults.append('op %d starts %d cycles after its leader' % (op.index, delta))
            if abs(leader_rotator - rotator) > NEIGHBOURS:
                faults.append('op %d is too far from its leader' % op.index)
        for source, physical in zip(op.sources, sched.operand[op.index]):
            faults += check_source(sched, source, physical, rotator, time, 'op %d' % op.index)
    for j, index in enumerate(sched.outputs):
        faults += check_source(sched, ('op', index, 0, False), sched.output_sources[j],
                               sched.rotators, sched.output_time, 'sigma %d' % j)
    for r in range(sched.rotators):
        for port in (0, 1):
            if sched.chain_depth[r][port] > CHAIN_LIMIT:
                faults.append('chain %d.%d is deeper than %d' % (r, port, CHAIN_LIMIT))
    if sched.array_latency != sched.output_time + 1:
        faults.append('latency bookkeeping')
    return faults


def check_source(sched, source, physical, rotator, time, name):
    faults = []
    latency = sched.latency
    ii = sched.ii
    kind = physical[0]
    if source[0] != kind and not (source[0] == 'op' and kind in ('chain', 'store')):
        return ['%s: source kind %s resolved as %s' % (name, source[0], kind)]
    if kind == 'input':
        if not 0 <= time < ii:
            faults.append('%s reads the buffer output at %d' % (name, time))
        if physical[1:] != source[1:]:
            faults.append('%s: input part differs' % name)
        return faults
    if kind == 'zero':
        return faults
    producer_rotator, producer_time = sched.place[source[1]]
    ready = producer_time + latency
    if physical[-1] != source[3]:
        faults.append('%s: negation differs' % name)
    if kind == 'chain':
        _, chain_rotator, port, tap, _ = physical
        if chain_rotator != producer_rotator or port != source[2]:
            faults.append('%s: wrong chain' % name)
        if ready + tap != time:
            faults.append('%s: chain tap %d does not hold the value at %d' % (name, tap, time))
        if abs(chain_rotator - rotator) > NEIGHBOURS:
            faults.append('%s: chain %d out of reach' % (name, chain_rotator))
        if tap > sched.chain_depth[chain_rotator][port]:
            faults.append('%s: chain too short' % name)
    else:
        _, store_number, tap, _ = physical
        store = sched.stores[store_number]
        if store['value'] != (source[1], source[2]) or store['rotator'] != producer_rotator:
            faults.append('%s: wrong store' % name)
        # The store shifts at the end of every cycle of its slot, from tap 0 of the chain
        write = ready
        if write % ii != store['slot']:
            faults.append('%s: store write slot' % name)
        shifts = len([c for c in range(write, time) if c % ii == store['slot']])
        if shifts - 1 != tap or time <= write:
            faults.append('%s: store tap %d is wrong (%d shifts)' % (name, tap, shifts))
        if tap >= store['depth']:
            faults.append('%s: store too short' % name)
        if abs(store['location'] - rotator) > NEIGHBOURS:
            faults.append('%s: store out of reach' % name)
        if abs(store['location'] - producer_rotator) > STORE_REACH:
            faults.append('%s: store written from too far' % name)
    return faults


def cut_counts(sched):
    """Wires crossing each cut between neighbouring rotators."""
    rotators = sched.rotators
    spans = {}

    def add(bus, width, source_position, sink_position):
        low, high, _ = spans.get(bus, (source_position, source_position, width))
        spans[bus] = (min(low, sink_position), max(high, sink_position), width)

    for op in sched.ops:
        rotator, _ = sched.place[op.index]
        for physical in sched.operand[op.index]:
            if physical[0] == 'input':
                add(('input', physical[1]), WIDTH, -1, rotator)
            elif physical[0] == 'chain':
                add(('chain',) + physical[1:4], WIDTH, physical[1], rotator)
            elif physical[0] == 'store':
                store = sched.stores[physical[1]]
                add(('store', physical[1], physical[2]), WIDTH, store['location'], rotator)
        if not op.vectoring:
            leader_rotator, leader_time = sched.place[op.leader]
            delta = sched.place[op.index][1] - leader_time
            add(('decision', leader_rotator, delta), sched.n + 1, leader_rotator, rotator)
    for number, store in enumerate(sched.stores):
        add(('chain', store['rotator'], store['port'], 0), WIDTH, store['rotator'], store['location'])
    for physical in sched.output_sources:
        if physical[0] == 'chain':
            add(('chain',) + physical[1:4], WIDTH, physical[1], rotators)
        else:
            store = sched.stores[physical[1]]
            add(('store', physical[1], physical[2]), WIDTH, store['location'], rotators)

    counts = [0] * (rotators + 1)
    for low, high, width in spans.values():
        # Cut c lies west of rotator c, cut ROTATORS east of the last one
        for cut in range(rotators + 1):
            if low < cut <= high:
                counts[cut] += width
    return counts


def track_capacity():
    tracks = CORE_HEIGHT_UM / M4_PITCH_UM + CORE_HEIGHT_UM / M6_PITCH_UM
    return int(tracks * TRACK_SHARE)


def storage_bits(sched):
    chain = sum(WIDTH * (x + y) for x, y in sched.chain_depth)
    store = sum(WIDTH * store['depth'] for store in sched.stores)
    decision = sum((sched.n + 1) * depth for depth in sched.decision_depth)
    return chain, store, decision


def least_ii(ops, outputs, rotators, n, limit=24):
    first = math.ceil(len(ops) / rotators)
    for ii in range(first, limit + 1):
        sched = schedule(ops, outputs, rotators, ii, n)
        if sched is None:
            continue
        resolve(sched)
        if check(sched):
            continue
        return sched
    return None


def emit_table(name, width, rows):
    lines = ["  localparam logic [0:ROTATORS-1][0:II-1][%d:0] %s = '{" % (width - 1, name)]
    for r, row in enumerate(rows):
        end = ',' if r + 1 < len(rows) else ''
        lines.append("    '{%s}%s" % (', '.join(str(v) for v in row), end))
    lines.append('  };')
    return lines


def emit_rows(name, width, rows, size):
    lines = ["  localparam logic [0:ROTATORS-1][0:%s-1][%d:0] %s = '{" % (size, width - 1, name)]
    for r, row in enumerate(rows):
        end = ',' if r + 1 < len(rows) else ''
        lines.append("    '{%s}%s" % (', '.join(str(v) for v in row), end))
    lines.append('  };')
    return lines


def emit_list(name, width, values, size):
    return ["  localparam logic [0:%s-1][%d:0] %s = '{%s};" % (size, width - 1, name, ', '.join(str(v) for v in values))]


def emit_package(sched, command):
    rotators = sched.rotators
    ii = sched.ii
    n = sched.n
    chain_taps = max(max(depths) for depths in sched.chain_depth) + 1
    store_taps = max([store['depth'] for store in sched.stores] + [1])
    decision_taps = max(sched.decision_depth) + 1
    stores = max(1, len(sched.stores))
    input_base = 1
    chain_base = input_base + 32
    store_base = chain_base + rotators * 2 * chain_taps
    sources = store_base + stores * store_taps

    def index(physical):
        kind = physical[0]
        if kind == 'zero':
            return 0
        if kind == 'input':
            return input_base + physical[1]
        if kind == 'chain':
            return chain_base + (physical[1] * 2 + physical[2]) * chain_taps + physical[3]
        return store_base + physical[1] * store_taps + physical[2]

    mode = [[0] * ii for _ in range(rotators)]
    x_source = [[0] * ii for _ in range(rotators)]
    y_source = [[0] * ii for _ in range(rotators)]
    x_negate = [[0] * ii for _ in range(rotators)]
    y_negate = [[0] * ii for _ in range(rotators)]
    leader = [[0] * ii for _ in range(rotators)]
    delta = [[0] * ii for _ in range(rotators)]
    age = [[0] * ii for _ in range(rotators)]
    for op in sched.ops:
        rotator, time = sched.place[op.index]
        slot = time % ii
        mode[rotator][slot] = 1 if op.vectoring else 2
        age[rotator][slot] = valid_age(time, ii)
        x_physical, y_physical = sched.operand[op.index]
        x_source[rotator][slot] = index(x_physical)
        y_source[rotator][slot] = index(y_physical)
        x_negate[rotator][slot] = int(x_physical[0] != 'zero' and x_physical[-1])
        y_negate[rotator][slot] = int(y_physical[0] != 'zero' and y_physical[-1])
        if not op.vectoring:
            leader_rotator, leader_time = sched.place[op.leader]
            leader[rotator][slot] = leader_rotator
            delta[rotator][slot] = time - leader_time

    # Distinct leader taps that each rotator follows
    follow_sources = [[] for _ in range(rotators)]
    follow_index = [[0] * ii for _ in range(rotators)]
    for r in range(rotators):
        for slot in range(ii):
            if mode[r][slot] == 2:
                key = (leader[r][slot], delta[r][slot])
                if key not in follow_sources[r]:
                    follow_sources[r].append(key)
                follow_index[r][slot] = follow_sources[r].index(key)
    follow_taps = max(1, max(len(sources) for sources in follow_sources))
    follow_count = [len(sources) for sources in follow_sources]
    follow_leader = [[key[0] for key in sources] + [0] * (follow_taps - len(sources)) for sources in follow_sources]
    follow_delta = [[key[1] for key in sources] + [0] * (follow_taps - len(sources)) for sources in follow_sources]

    chain_x = [depths[0] for depths in sched.chain_depth]
    chain_y = [depths[1] for depths in sched.chain_depth]
    store_rotator = [store['rotator'] for store in sched.stores] or [0]
    store_port = [store['port'] for store in sched.stores] or [0]
    store_slot = [store['slot'] for store in sched.stores] or [0]
    store_depth = [store['depth'] for store in sched.stores] or [0]
    output_source = [index(physical) for physical in sched.output_sources]
    valid_tap = (sched.output_time - 1) // ii

    lines = [
        '// Rotation array schedule',
        '// Generated by model/schedule.py; do not edit. Command:',
        '// %s' % command,
        '',
        'package paola_schedule_pkg;',
        '',
        '  // Sizes',
        '  localparam int ROTATORS = %d;' % rotators,
        '  localparam int II = %d;' % ii,
        '  localparam int N = %d;' % n,
        '  localparam int OPERATION_LATENCY = %d;' % sched.latency,
        '  localparam int ARRAY_LATENCY = %d;' % sched.array_latency,
        '  localparam int OPERATIONS = %d;' % len(sched.ops),
        '',
        '  // Source numbering',
        '  localparam int CHAIN_TAPS = %d;' % chain_taps,
        '  localparam int STORES = %d;' % stores,
        '  localparam int STORE_TAPS = %d;' % store_taps,
        '  localparam int DECISION_TAPS = %d;' % decision_taps,
        '  localparam int SOURCE_INPUT = %d;' % input_base,
        '  localparam int SOURCE_CHAIN = %d;' % chain_base,
        '  localparam int SOURCE_STORE = %d;' % store_base,
        '  localparam int SOURCES = %d;' % sources,
        '',
        '  // Slot modes',
        '  localparam int MODE_IDLE = 0;',
        '  localparam int MODE_VECTOR = 1;',
        '  localparam int MODE_ROTATE = 2;',
        '',
        '  // Slot tables',
    ]
    lines += emit_table('MODE', 2, mode)
    lines += emit_table('X_SOURCE', 16, x_source)
    lines += emit_table('Y_SOURCE', 16, y_source)
    lines += emit_table('X_NEGATE', 1, x_negate)
    lines += emit_table('Y_NEGATE', 1, y_negate)
    lines += emit_table('FOLLOW_INDEX', 8, follow_index)
    lines += ['', '  // Leader taps per rotator']
    lines += ['  localparam int FOLLOW_TAPS = %d;' % follow_taps]
    lines += emit_list('FOLLOW_COUNT', 8, follow_count, 'ROTATORS')
    lines += emit_rows('FOLLOW_LEADER', 8, follow_leader, 'FOLLOW_TAPS')
    lines += emit_rows('FOLLOW_DELTA', 8, follow_delta, 'FOLLOW_TAPS')
    lines += ['', '  // Chains and decision lines']
    lines += emit_list('CHAIN_X_DEPTH', 8, chain_x, 'ROTATORS')
    lines += emit_list('CHAIN_Y_DEPTH', 8, chain_y, 'ROTATORS')
    lines += emit_list('DECISION_DEPTH', 8, sched.decision_depth, 'ROTATORS')
    lines += ['', '  // Stores']
    lines += emit_list('STORE_ROTATOR', 8, store_rotator, 'STORES')
    lines += emit_list('STORE_PORT', 1, store_port, 'STORES')
    lines += emit_list('STORE_SLOT', 8, store_slot, 'STORES')
    lines += emit_list('STORE_DEPTH', 8, store_depth, 'STORES')
    lines += ['', '  // Matrix of each slot, read in the cycle before its select: 0 the one that issues, k valid_history[k-1]']
    lines += emit_table('VALID_AGE', 8, age)
    lines += ['', '  // Result']
    lines += emit_list('OUTPUT_SOURCE', 16, output_source, '4')
    lines += [
        '  localparam int OUTPUT_SLOT = %d;' % (sched.output_time % ii),
        '  localparam int VALID_DEPTH = %d;' % (valid_tap + 1),
        '',
        'endpackage',
        '',
    ]
    return '\n'.join(lines)


def summary(sched):
    chain, store, decision = storage_bits(sched)
    cuts = cut_counts(sched)
    return {
        'rotators': sched.rotators,
        'ops': len(sched.ops),
        'ii': sched.ii,
        'latency': sched.array_latency,
        'chain_bits': chain,
        'store_bits': store,
        'decision_bits': decision,
        'stores': len(sched.stores),
        'chain_max': max(max(d) for d in sched.chain_depth),
        'cut_max': max(cuts),
        'cuts': cuts,
    }


def print_schedule(sched, out):
    ii = sched.ii
    out.write('rotator/slot table (op index, V vectoring, R rotation)\n')
    for r in range(sched.rotators):
        cells = []
        for slot in range(ii):
            owner = sched.slot_owner[r][slot]
            if owner is None:
                cells.append('   .  ')
            else:
                op = sched.ops[owner]
                cells.append('%s%3d s%d' % ('V' if op.vectoring else 'R', owner, op.sweep))
        out.write('%3d  %s\n' % (r, ' '.join(cells)))


def main():
    parser = argparse.ArgumentParser(description='Rotation array schedule generator')
    parser.add_argument('--rotators', type=int, default=20)
    parser.add_argument('--n', type=int, default=9)
    parser.add_argument('--emit', help='write the SystemVerilog package here')
    parser.add_argument('--report', action='store_true', help='table over 14 to 28 rotators')
    parser.add_argument('--table', action='store_true', help='print the slot table')
    args = parser.parse_args()

    ops, outputs = build_graph()
    counts = [sum(1 for op in ops if op.sweep == s) for s in range(1, 5)]
    print('operations %d (sweeps %s), L = %d' % (len(ops), ' '.join(map(str, counts)), args.n + 2))

    if args.report:
        capacity = track_capacity()
        print('cut capacity %d wires (%.0f%% of M4 and M6 tracks over %.0f um)'
              % (capacity, TRACK_SHARE * 100, CORE_HEIGHT_UM))
        print('%4s %4s %3s %8s %6s %6s %6s %6s %6s %7s %6s' % (
            'ROT', 'OPS', 'II', 'LATENCY', 'CHAIN', 'STORE', 'DECIS', 'STORES', 'DEPTH', 'CUTMAX', 'FITS'))
        for rotators in range(14, 29):
            sched = least_ii(ops, outputs, rotators, args.n)
            if sched is None:
                print('%4d  no schedule' % rotators)
                continue
            s = summary(sched)
            fits = s['ii'] <= II_LIMIT and s['latency'] <= LATENCY_LIMIT and s['cut_max'] <= capacity
            print('%4d %4d %3d %8d %6d %6d %6d %6d %6d %7d %6s' % (
                rotators, s['ops'], s['ii'], s['latency'], s['chain_bits'], s['store_bits'],
                s['decision_bits'], s['stores'], s['chain_max'], s['cut_max'], 'yes' if fits else 'no'))
            sys.stdout.flush()

    if args.emit or args.table:
        sched = least_ii(ops, outputs, args.rotators, args.n)
        if sched is None:
            sys.exit('no schedule for %d rotators' % args.rotators)
        faults = check(sched)
        if faults:
            sys.exit('\n'.join(faults))
        s = summary(sched)
        print('rotators %d  II %d  ARRAY_LATENCY %d  chain bits %d  store bits %d  decision bits %d'
              % (s['rotators'], s['ii'], s['latency'], s['chain_bits'], s['store_bits'], s['decision_bits']))
        print('chain depths x %s' % ' '.join(str(d[0]) for d in sched.chain_depth))
        print('chain depths y %s' % ' '.join(str(d[1]) for d in sched.chain_depth))
        print('decision depths %s' % ' '.join(map(str, sched.decision_depth)))
        print('cut wires %s (capacity %d)' % (' '.join(map(str, s['cuts'])), track_capacity()))
        if args.table:
            print_schedule(sched, sys.stdout)
        if args.emit:
            command = 'python3 model/schedule.py --rotators %d --n %d --emit %s' % (
                args.rotators, args.n, args.emit)
            with open(args.emit, 'w') as handle:
                handle.write(emit_package(sched, command))
            print('wrote %s' % args.emit)


if __name__ == '__main__':
    main()
