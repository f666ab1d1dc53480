#!/usr/bin/env python3
"""Standard-cell power and area breakdown of a routed layout."""

import argparse
import collections
import csv
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^fakeram')
BUFFER = re.compile(r'^(BUF|INV|CKINV|HB)')
INDEX = re.compile(r'\[\d+\]')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z_]+$')
REPAIR_PREFIXES = ('rebuffer', 'split', 'wire', 'max_length', 'load_slew')

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--power', required=True, help='per-instance power table of sign-off (TSV)')
parser.add_argument('--activity', required=True, help='pin activity annotation (Tcl)')
parser.add_argument('--netlist', required=True, help='routed flat netlist (Verilog)')
parser.add_argument('--lef', required=True, action='append', help='cell LEF, once a file')
parser.add_argument('--cell-area', type=float, required=True,
                    help='cell_area_um2 of the sign-off report, to compare')
parser.add_argument('--groups', type=int, default=40, help='register groups listed')
args = parser.parse_args()


def fail(message):
    sys.exit(f'power_breakdown: {message}')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# Read cell sizes and pin directions
sizes = {}
directions = collections.defaultdict(dict)
for path in args.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
            elif words[0] == 'SIZE' and macro and pin is None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
if not sizes:
    fail('no MACRO with a SIZE in the LEF files')
print(f'read {len(sizes)} cell sizes from {len(args.lef)} LEF files', file=sys.stderr)

# Read the power of every instance
power = {}
with open(args.power) as table:
    reader = csv.DictReader(table, delimiter='\t')
    expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if reader.fieldnames != expected:
        fail(f'{args.power}: header {reader.fieldnames}, expected {expected}')
    for row in reader:
        try:
            values = [float(row[key]) for key in expected[2:]]
        except (TypeError, ValueError):
            fail(f'{args.power}: unreadable line {reader.line_num}')
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f'{args.power}: line {reader.line_num} does not add up')
        power[row['instance']] = (row['cell'], values[0], values[1], values[2])
if not power:
    fail(f'{args.power}: no instance')
print(f'read power of {len(power)} instances', file=sys.stderr)

# Read transitions per second of pins and ports
activity = {}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r'\\(.)')
tail = []
with open(args.activity) as annotation:
    for number, line in enumerate(annotation, 1):
        match = ACTIVITY_LINE.match(line.rstrip('\n'))
        if match and not tail:
            activity[TCL_ESCAPE.sub(r'\1', match.group(1))] = float(match.group(2))
        elif line.startswith('set "::so::activity'):
            fail(f'{args.activity}: unparsed line {number}')
        else:
            tail.append(line)
if not activity:
    fail(f'{args.activity}: no activity')

# Only the commands that apply the values may follow them
if tail and 'set_power_pin_activity' not in ''.join(tail):
    fail(f'{args.activity}: unexpected lines after the values')
if 'clk' not in activity:
    fail(f'{args.activity}: no activity for the clk port')
CLOCK_TRANSITIONS = activity['clk']
CYCLES = CLOCK_TRANSITIONS / 2.0
print(f'clk port: {CLOCK_TRANSITIONS:.6g} transitions/s', file=sys.stderr)
print(f'read activity of {len(activity)} pins and ports', file=sys.stderr)

# Read the netlist
masters = {}
connections = {}
driver = {}
loads = collections.defaultdict(list)
ports = set()
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)')
PIN_OPENING = re.compile(r'\.\w+\(')
CONSTANT = re.compile(r"^\d*'[bh][0-9a-fA-FxzXZ]+$")
START = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)$', re.DOTALL)
with open(args.netlist) as netlist:
    statement = ''
    for number, line in enumerate(netlist, 1):
        words = line.split()
        if not statement:
            if not words or words[0] in ('module', 'endmodule', 'wire') or line.startswith('//'):
                continue
            if words[0] in ('input', 'output', 'inout'):
                declaration = ' '.join(words[1:]).rstrip(';')
                bus = re.match(r'^\[(\d+):(\d+)\]\s*(.*)$', declaration)
                names = (bus.group(3) if bus else declaration).split(',')
                for name in names:
                    if not bus:
                        ports.add(clean(name))
                        continue
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    ports.update(f'{clean(name)}[{bit}]' for bit in range(low, high + 1))
                continue
            if words[0] == 'assign':
                fail(f'{args.netlist}: assign on line {number} is not handled')
            if not START.match(line):
                if line.startswith('    ') or line.strip().endswith(','):
                    continue
                fail(f'{args.netlist}: unparsed line {number}')
        statement += line
        if not line.rstrip().endswith(');'):
            continue
        match = START.match(statement)
        if not match:
            fail(f'{args.netlist}: unparsed statement ending on line {number}')
        master, instance = match.group(1), clean(match.group(2))
        if master not in directions:
            fail(f'{args.netlist}: cell {master} of {instance} is not in the LEF files')
        found = CONNECTION.findall(match.group(3))
        if len(found) != len(PIN_OPENING.findall(match.group(3))):
            fail(f'{args.netlist}: unparsed connection in the statement ending on line {number}')
        pins = []
        for pin, net in found:
            if not net.startswith('{'):
                if net.strip():
                    pins.append((pin, clean(net)))
                continue

            # Spread a concatenation over the bits of a bus pin, most significant first
            bits = [clean(bit) for bit in net.strip('{}').split(',')]
            for position, bit in enumerate(bits):
                if bit and not CONSTANT.match(bit):
                    pins.append((f'{pin}[{len(bits) - 1 - position}]', bit))
        masters[instance] = master
        connections[instance] = pins
        for pin, net in pins:
            direction = directions[master].get(pin)
            if direction is None:
                fail(f'{args.netlist}: pin {pin} of {instance} is not in the LEF of {master}')
            if direction == 'OUTPUT':
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
        statement = ''
if statement:
    fail(f'{args.netlist}: statement cut off at the end')
print(f'read {len(masters)} instances of the netlist', file=sys.stderr)

# Match the netlist with the power table
for instance, master in masters.items():
    if instance not in power:
        fail(f'{instance} of the netlist is missing from the power table')
    if power[instance][0] != master:
        fail(f'{instance} is {master} in the netlist and {power[instance][0]} in the power table')
for instance, (master, *_) in power.items():
    if instance not in masters and not PHYSICAL.match(master):
        fail(f'{instance} ({master}) of the power table is not in the netlist')
    if master not in sizes:
        fail(f'no LEF size for {master}')


def inputs(instance):
    master = masters[instance]
    return [(pin, net) for pin, net in connections[instance]
            if directions[master][pin] != 'OUTPUT']


def outputs(instance):
    master = masters[instance]
    return [(pin, net) for pin, net in connections[instance]
            if directions[master][pin] == 'OUTPUT']


def clock_pin(instance):
    master = masters[instance]
    if MACRO.match(master):
        return 'clk'
    if BUFFER.match(master):
        return 'A'
    return 'CLK'


def sequential(instance):
    master = masters[instance]
    return bool(REGISTER.match(master) or GATE.match(master) or MACRO.match(master))


# Name a unit from an instance name
def unit_of_name(name):
    folded = INDEX.sub('[]', name)
    if folded.startswith('u_rst_') or (folded.startswith('u_regs.') and '.u_sync' in folded):
        return 'synchronizers'
    rules = [
        ('u_buffer.g_bank[].g_lane[].u_sram', 'u_buffer SRAM wrappers'),
        ('u_buffer.u_column_order', 'u_buffer column ordering'),
        ('u_buffer.', 'u_buffer other'),
        ('u_array.g_rotator[].u_rotator.u_mode_line', 'u_array delay lines'),
        ('u_array.g_rotator[].u_chain_', 'u_array delay lines'),
        ('u_array.g_rotator[].u_code_line', 'u_array delay lines'),
        ('u_array.g_rotator[].u_decision_line', 'u_array delay lines'),
        ('u_array.g_rotator[].u_rotator', 'u_array rotator datapath'),
        ('u_array.g_store[]', 'u_array stores'),
        ('u_array.', 'u_array other'),
        ('u_report.u_metrics', 'u_report metrics'),
        ('u_report.u_average', 'u_report averages'),
        ('u_report.u_sort', 'u_report sort'),
        ('u_report.u_store', 'u_report result store'),
        ('u_report.u_sequencer', 'u_report sequencer'),
        ('u_report.u_descriptors', 'u_report queues'),
        ('u_report.u_tones', 'u_report queues'),
        ('u_report.', 'u_report other'),
        ('u_regs.u_core', 'u_regs core'),
        ('u_regs.u_port', 'u_regs port'),
        ('u_rx.', 'u_rx'),
    ]
    for prefix, unit in rules:
        if folded.startswith(prefix):
            return unit
    return 'top level'


unit = {}
for instance in masters:
    master = masters[instance]
    if REGISTER.match(master) or MACRO.match(master):
        unit[instance] = unit_of_name(instance)

# Walk up the clock tree from every clock pin
clock_cells = set()
clocked_units = collections.defaultdict(collections.Counter)
leaf = {}
first_gate = {}
for instance in masters:
    master = masters[instance]
    if not (REGISTER.match(master) or MACRO.match(master)):
        continue
    net = dict(connections[instance]).get(clock_pin(instance))
    if net is None:
        fail(f'{instance} has no clock pin connected')
    if net in driver:
        leaf[instance] = driver[net][0]
    while net in driver:
        cell = driver[net][0]
        cell_master = masters[cell]
        if not (BUFFER.match(cell_master) or GATE.match(cell_master)):
            break
        clock_cells.add(cell)
        clocked_units[cell][unit[instance]] += 1
        if GATE.match(cell_master) and instance not in first_gate:
            first_gate[instance] = cell
        net = dict(connections[cell]).get(clock_pin(cell))
for cell in clock_cells:
    unit[cell] = clocked_units[cell].most_common(1)[0][0]
print(f'found {len(clock_cells)} clock tree cells and gates', file=sys.stderr)

# Give logic the unit of the register pin it feeds, nearest first
queue = collections.deque()
for instance in masters:
    if not sequential(instance):
        continue
    for pin, net in inputs(instance):
        if pin != clock_pin(instance):
            queue.append((net, unit[instance]))
while queue:
    net, owner = queue.popleft()
    if net not in driver:
        continue
    cell = driver[net][0]
    if cell in unit or sequential(cell):
        continue
    unit[cell] = owner
    for pin, source in inputs(cell):
        queue.append((source, owner))

# Give what is left the unit of the cell that drives it
changed = True
while changed:
    changed = False
    for instance in masters:
        if instance in unit:
            continue
        for pin, net in inputs(instance):
            if net in driver and driver[net][0] in unit:
                unit[instance] = unit[driver[net][0]]
                changed = True
                break
leftover = [instance for instance in masters if instance not in unit]
for instance in leftover:
    unit[instance] = 'top level'
print(f'{len(leftover)} cells reach no register and are left at top level', file=sys.stderr)


# Sort every cell into a kind
def kind_of(instance):
    master = masters[instance]
    if MACRO.match(master):
        return 'SRAM'
    if GATE.match(master):
        return 'clock gates'
    if instance in clock_cells:
        return 'clock tree buffers and inverters'
    if REGISTER.match(master):
        return 'registers'
    for prefix, kind in [('hold', 'hold buffers'), ('remap', 'remap logic'),
                         ('input', 'port buffers'), ('output', 'port buffers'),
                         ('scan_en_', 'scan enable tree')]:
        if instance.startswith(prefix):
            return kind
    if instance.startswith(REPAIR_PREFIXES):
        return 'timing-repair buffers'
    if instance.startswith('_'):
        return 'combinational logic'
    if masters[instance].startswith('TIE'):
        return 'tie cells'
    if instance.startswith('scan_out_'):
        return 'scan output inverters'
    return 'other inserted cells'


kind = {instance: kind_of(instance) for instance in masters}


def threshold(master):
    suffix = master.rsplit('_', 1)[-1]
    return {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}.get(suffix, suffix)


def pin_rate(instance, pin):
    key = f'{instance}.{pin}'
    if key not in activity:
        fail(f'no activity for pin {key}')
    return activity[key]


def output_rate(instance):
    for pin, net in outputs(instance):
        if pin in ('Q', 'QN'):
            return pin_rate(instance, pin)
    fail(f'register {instance} has no Q or QN connected')


# Separate the register clock pin from its data by a fit over each register cell
registers = [instance for instance in masters if kind[instance] == 'registers']
sums = collections.defaultdict(lambda: [0.0] * 5)
for instance in registers:
    clock = pin_rate(instance, 'CLK')
    data = output_rate(instance)
    internal = power[instance][1]
    total = sums[masters[instance]]
    total[0] += clock * clock
    total[1] += clock * data
    total[2] += data * data
    total[3] += clock * internal
    total[4] += data * internal
members = collections.Counter(masters[instance] for instance in registers)
pooled = [sum(column) for column in zip(*sums.values())]


def fit(cc, cd, dd, ci, di):
    determinant = cc * dd - cd * cd
    if determinant <= 1e-9 * cc * dd:
        return ci / cc, 0.0
    return (ci * dd - di * cd) / determinant, (di * cc - ci * cd) / determinant


# Take the fit of all registers for a cell with few instances or a negative term
clock_energy = {}
data_energy = {}
fitted_alone = {}
for master, terms in sums.items():
    clock, data = fit(*terms)
    fitted_alone[master] = members[master] >= 20 and clock > 0.0 and data >= 0.0
    if not fitted_alone[master]:
        clock, data = fit(*pooled)
    clock_energy[master] = clock
    data_energy[master] = data
clock_internal = {}
for instance in registers:
    estimate = clock_energy[masters[instance]] * pin_rate(instance, 'CLK')
    clock_internal[instance] = min(max(estimate, 0.0), power[instance][1])


def milliwatts(value):
    return f'{value * 1e3:.2f}'


def area_text(value):
    return f'{value:,.1f}'


def print_table(title, header, rows, widths=None):
    print(f'.. list-table:: {title}')
    print('   :header-rows: 1')
    if widths:
        print(f'   :widths: {" ".join(str(width) for width in widths)}')
    print()
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        print(f'   * - {cells[0]}')
        for cell in cells[1:]:
            print(f'     - {cell}')
    print()


class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, instance, internal=None):
        master, own_internal, switching, leakage = power[instance]
        self.count += 1
        self.area += sizes[master]
        self.internal += own_internal if internal is None else internal
        self.switching += switching
        self.leakage += leakage

    def total(self):
        return self.internal + self.switching + self.leakage

    def row(self, label):
        return [label, f'{self.count:,}', area_text(self.area), milliwatts(self.internal),
                milliwatts(self.switching), milliwatts(self.leakage), milliwatts(self.total())]


POWER_HEADER = ['Count', 'Area (um2)', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)',
                'Total (mW)']

# Check the totals against the power table and the sign-off area
cells = [instance for instance in masters if kind[instance] != 'SRAM']
whole = Tally()
for instance in cells:
    whole.add(instance)
table_total = sum(sum(values[1:]) for name, values in power.items()
                  if not MACRO.match(values[0]))
if abs(whole.total() - table_total) > 1e-9:
    fail(f'cells sum to {whole.total() * 1e3:.4f} mW, the power table to {table_total * 1e3:.4f}')
print(f'standard cells: {whole.count} instances, {whole.total() * 1e3:.2f} mW', file=sys.stderr)

physical = collections.defaultdict(Tally)
for instance, (master, *_) in power.items():
    if PHYSICAL.match(master):
        physical[re.sub(r'(x\w*)?_ASAP7.*', '', master)].add(instance)
macro_area = sum(sizes[masters[instance]] for instance in masters if kind[instance] == 'SRAM')
tap_area = physical['TAPCELL'].area
fill_area = physical['FILLER'].area
decap_area = physical['DECAP'].area
definitions = [
    ('Logic cells (no SRAM, fill, tap or decap)', whole.area),
    ('Logic cells and tap cells', whole.area + tap_area),
    ('Logic, tap and decap cells', whole.area + tap_area + decap_area),
    ('Every standard cell, fill included', whole.area + tap_area + decap_area + fill_area),
    ('Logic cells and SRAMs', whole.area + macro_area),
]
rows = []
for label, value in definitions:
    rows.append([label, area_text(value), f'{value - args.cell_area:+,.1f}'])
print_table(f'Cell area against cell_area_um2 = {args.cell_area:,.1f}',
            ['Cells counted', 'Area (um2)', 'Difference (um2)'], rows, [50, 20, 20])
match = [label for label, value in definitions if abs(value - args.cell_area) < 0.05]
if not match:
    fail(f'no area definition gives cell_area_um2 = {args.cell_area}')
print(f'cell_area_um2 matches: {match[0]}', file=sys.stderr)

# Table by unit
UNITS = ['u_buffer SRAM wrappers', 'u_buffer column ordering', 'u_buffer other',
         'u_array rotator datapath', 'u_array delay lines', 'u_array stores', 'u_array other',
         'u_report metrics', 'u_report averages', 'u_report sort', 'u_report result store',
         'u_report sequencer', 'u_report queues', 'u_report other', 'u_regs core', 'u_regs port',
         'u_rx', 'synchronizers', 'top level']
by_unit = collections.defaultdict(Tally)
unit_clock = collections.defaultdict(float)
for instance in cells:
    by_unit[unit[instance]].add(instance)
    if instance in clock_cells:
        unit_clock[unit[instance]] += sum(power[instance][1:])
missing = set(by_unit) - set(UNITS)
if missing:
    fail(f'units without a row: {sorted(missing)}')
rows = [by_unit[name].row(name) + [milliwatts(unit_clock[name])]
        for name in UNITS if by_unit[name].count]
rows.append(whole.row('Total') + [milliwatts(sum(unit_clock.values()))])
print_table('Standard cells by unit', ['Unit'] + POWER_HEADER + ['Of which clock tree and gates (mW)'],
            rows)

# Table by kind
KINDS = ['clock tree buffers and inverters', 'clock gates', 'registers, clock pin',
         'registers, data', 'combinational logic', 'hold buffers', 'timing-repair buffers',
         'remap logic', 'port buffers', 'scan enable tree', 'scan output inverters', 'tie cells',
         'other inserted cells']
by_kind = collections.defaultdict(Tally)
for instance in cells:
    if kind[instance] == 'registers':
        clock_part = by_kind['registers, clock pin']
        clock_part.internal += clock_internal[instance]
        by_kind['registers, data'].add(instance, power[instance][1] - clock_internal[instance])
    else:
        by_kind[kind[instance]].add(instance)
missing = set(by_kind) - set(KINDS)
if missing:
    fail(f'kinds without a row: {sorted(missing)}')
rows = []
for name in KINDS:
    tally = by_kind[name]
    if not tally.count and not tally.internal:
        continue
    row = tally.row(name)
    if name == 'registers, clock pin':
        row = [name, '', '', milliwatts(tally.internal), '', '', milliwatts(tally.total())]
    rows.append(row)
rows.append(whole.row('Total'))
print_table('Standard cells by kind', ['Kind'] + POWER_HEADER, rows)

# Compare the fit with registers whose outputs hardly change
quiet = collections.defaultdict(list)
for instance in registers:
    clock = pin_rate(instance, 'CLK')
    if clock > 0.1 * CLOCK_TRANSITIONS and output_rate(instance) < 0.002 * clock:
        quiet[masters[instance]].append(power[instance][1] / clock)
rows = []
for master in sorted(clock_energy):
    ratios = sorted(quiet[master])
    median = f'{ratios[len(ratios) // 2] * 1e15:.3f} ({len(ratios):,})' if ratios else 'none'
    rows.append([master, f'{members[master]:,}', 'own' if fitted_alone[master] else 'all registers',
                 f'{clock_energy[master] * 1e15:.3f}', f'{data_energy[master] * 1e15:.3f}', median])
print_table('Register internal energy fitted per cell',
            ['Cell', 'Count', 'Fit over', 'Per clock transition (fJ)',
             'Per output transition (fJ)', 'Quiet registers, median per clock transition (fJ)'],
            rows)

by_threshold = collections.defaultdict(Tally)
for instance in cells:
    by_threshold[threshold(masters[instance])].add(instance)
rows = []
for name in sorted(by_threshold):
    tally = by_threshold[name]
    share = tally.leakage / whole.leakage * 100.0
    rows.append([name, f'{tally.count:,}', area_text(tally.area), milliwatts(tally.leakage),
                 f'{share:.1f}'])
rows.append(['Total', f'{whole.count:,}', area_text(whole.area), milliwatts(whole.leakage), '100.0'])
print_table('Leakage by threshold voltage',
            ['Threshold', 'Count', 'Area (um2)', 'Leakage (mW)', 'Share (%)'], rows)


# Find the register pins a hold buffer feeds
def endpoints(start):
    found = set()
    captures = set()
    seen = {start}
    queue = collections.deque([start])
    while queue:
        cell = queue.popleft()
        for pin, net in outputs(cell):
            if net in ports:
                found.add('output port')
            for load, load_pin in loads[net]:
                if kind[load] == 'registers':
                    found.add(load_pin)
                    captures.add(load)
                elif kind[load] == 'SRAM':
                    found.add('SRAM')
                elif GATE.match(masters[load]):
                    found.add('clock gate')
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
    return found, captures


def launcher(instance):
    net = dict(connections[instance]).get('SI')
    while net in driver:
        cell = driver[net][0]
        if kind[cell] == 'registers':
            return cell
        if not BUFFER.match(masters[cell]):
            return None
        net = inputs(cell)[0][1]
    return 'port' if net in ports else None


holds = [instance for instance in cells if kind[instance] == 'hold buffers']
hold_class = collections.defaultdict(Tally)
chains = collections.defaultdict(list)
for instance in holds:
    found, captures = endpoints(instance)
    if found == {'SI'}:
        label = 'scan input (SI) only'
    elif found == {'D'}:
        label = 'functional D only'
    elif found == {'D', 'SI'}:
        label = 'both D and SI'
    elif found == {'SRAM'}:
        label = 'SRAM inputs only'
    elif found:
        label = 'mixed (' + ', '.join(sorted(found)) + ')'
    else:
        label = 'nothing reached'
    hold_class[label].add(instance)
    if found == {'SI'}:
        for capture in captures:
            chains[capture].append(instance)
every_hold = Tally()
for instance in holds:
    every_hold.add(instance)
rows = [hold_class[name].row(name) for name in sorted(hold_class, key=lambda name: -hold_class[name].count)]
rows.append(every_hold.row('Total'))
print_table('Hold buffers by the register pin they reach', ['Endpoint'] + POWER_HEADER, rows)

# Compare the clock leaves of every scan shift pair
pair_total = collections.Counter()
pair_held = collections.Counter()
pair_buffers = collections.defaultdict(Tally)
for capture in registers:
    launch = launcher(capture)
    if 'SI' not in directions[masters[capture]]:
        label = 'no scan input'
    elif launch == 'port':
        label = 'chain start (scan_in port)'
    elif launch is None:
        label = 'launch register not found'
    elif leaf.get(launch) == leaf.get(capture):
        label = 'same clock leaf buffer'
    else:
        label = 'different clock leaf buffers'
    pair_total[label] += 1
    if capture in chains:
        pair_held[label] += 1
        for instance in chains[capture]:
            pair_buffers[label].add(instance)
rows = []
for name in sorted(pair_total, key=lambda name: -pair_total[name]):
    tally = pair_buffers[name]
    rows.append([name, f'{pair_total[name]:,}', f'{pair_held[name]:,}', f'{tally.count:,}',
                 area_text(tally.area), milliwatts(tally.total())])
rows.append(['Total', f'{sum(pair_total.values()):,}', f'{sum(pair_held.values()):,}',
             f'{sum(tally.count for tally in pair_buffers.values()):,}',
             area_text(sum(tally.area for tally in pair_buffers.values())),
             milliwatts(sum(tally.total() for tally in pair_buffers.values()))])
print_table('Scan shift pairs by clock leaf',
            ['Shift pair', 'Pairs', 'With SI hold buffers', 'Hold buffers', 'Area (um2)',
             'Total (mW)'], rows)

# Table by register group
groups = collections.defaultdict(list)
for instance in registers:
    groups[REGISTER_SUFFIX.sub('', INDEX.sub('[]', instance))].append(instance)
summary = []
for name, members in groups.items():
    tally = Tally()
    for instance in members:
        tally.add(instance)
    gated = [instance for instance in members if instance in first_gate]
    clocked = [pin_rate(first_gate[instance], 'GCLK') / CLOCK_TRANSITIONS
               if instance in first_gate else pin_rate(instance, 'CLK') / CLOCK_TRANSITIONS
               for instance in members]
    changes = [output_rate(instance) / CYCLES for instance in members]
    summary.append((tally.total(), name, tally, len(gated), clocked, changes))
summary.sort(key=lambda entry: -entry[0])
rows = []
rest = Tally()
rest_groups = 0
for total, name, tally, gated, clocked, changes in summary:
    if len(rows) >= args.groups:
        rest_groups += 1
        rest.count += tally.count
        rest.area += tally.area
        rest.internal += tally.internal
        rest.switching += tally.switching
        rest.leakage += tally.leakage
        continue
    if gated == 0:
        gate_text = 'no'
    else:
        gate_text = 'yes' if gated == tally.count else f'{gated} of {tally.count}'
    clocked_text = f'{sum(clocked) / len(clocked):.3f}'
    rows.append([f'``{name}``', f'{tally.count:,}', gate_text, clocked_text,
                 f'{sum(changes) / len(changes):.3f}', f'{max(changes):.3f}',
                 milliwatts(tally.internal), milliwatts(tally.switching), milliwatts(tally.total())])
if rest_groups:
    rows.append([f'{rest_groups} other groups', f'{rest.count:,}', '', '', '', '',
                 milliwatts(rest.internal), milliwatts(rest.switching), milliwatts(rest.total())])
every_register = Tally()
for instance in registers:
    every_register.add(instance)
rows.append(['Total', f'{every_register.count:,}', '', '', '', '',
             milliwatts(every_register.internal), milliwatts(every_register.switching),
             milliwatts(every_register.total())])
print_table(f'Register groups by power ({len(summary)} groups)',
            ['Group', 'Flops', 'Gated', 'Clocked', 'Change mean', 'Change max',
             'Internal (mW)', 'Switching (mW)', 'Total (mW)'], rows)

# Sum the groups clocked in most cycles whose outputs seldom change
rows = []
for limit in (0.01, 0.05, 0.1):
    flops = 0
    clock_part = 0.0
    group_count = 0
    for total, name, tally, gated, clocked, changes in summary:
        if sum(clocked) / len(clocked) > 0.5 and sum(changes) / len(changes) < limit:
            group_count += 1
            flops += tally.count
            clock_part += sum(clock_internal[instance] for instance in groups[name])
    rows.append([f'{limit:.2f}', f'{group_count:,}', f'{flops:,}', milliwatts(clock_part)])
print_table('Groups clocked in more than half the cycles, by mean output change',
            ['Change below', 'Groups', 'Flops', 'Clock pin internal (mW)'], rows)

# Largest cell kinds by power and by area
by_cell = collections.defaultdict(Tally)
for instance in cells:
    by_cell[(masters[instance], kind[instance])].add(instance)
for order, title in [(lambda tally: tally.total(), 'power'), (lambda tally: tally.area, 'area')]:
    ranked = sorted(by_cell.items(), key=lambda item: -order(item[1]))[:20]
    rows = [[master, name, f'{tally.count:,}', area_text(tally.area), milliwatts(tally.total())]
            for (master, name), tally in ranked]
    print_table(f'The 20 largest cells by {title}',
                ['Cell', 'Kind', 'Count', 'Area (um2)', 'Total (mW)'], rows)
print('done', file=sys.stderr)
