#!/usr/bin/env python3
"""Merge the clock gate copies of the clock trunk step back into their original gates.

The clock trunk step (CLOCK_GATE_SPLIT=1) gives the registers of each further tap column a copy of
their integrated clock gate, named <original>_column<N>, connected to the clock, enable and test enable
nets of the original. Where a gate drives its registers without a tree (CLOCK_GATE_DIRECT=1), each further
cluster of them gets a copy named <original>_column<N>_part<K>, and a moved gate or copy takes its test
enable from the nearest scan enable leaf. In the logic the copy is the same gate as its original. This
script reads the routed flat netlist and writes one in which each copy is folded back into its original,
so that the equivalence checker finds one gate per RTL gate again:

  - every load of the copy's gated clock (GCLK) net is moved to the original's GCLK net,
  - the copy instance and the declaration of its GCLK net are removed.

The merge keeps the logic only when the copy's CLK, ENA and SE carry the same signals as the
original's, so each pair of pins is checked first. After the clock tree, the scan enable tree and the
timing repair, the two gates seldom share a net: they hang on different leaves of one buffer tree, and
the repair rebuffers, clones and remaps the enable logic of each gate on its own. So a pair of nets
passes when
  - it is one net, or
  - both nets come from one source net through buffers and inverters of the same parity, or
  - the logic cones of both nets, cut at the same leaf nets, have the same truth table over those
    leaves (exhaustive evaluation; cell functions from the Liberty files).
All three are proofs; a pair that none of them shows to be the same signal stops the script.

Exit status 1, with a message naming the instance, when: a copy's CLK, ENA or SE is not shown to be
the original's signal, an original is missing or is not an integrated clock gate of the same kind, a
statement or Liberty file can't be read, a cell on a GCLK net is not in the Liberty files, a GCLK net is
used in a form that can't be moved, or the written netlist fails the check made after the merge.

Usage: merge_gate_copies.py --liberty FILE [--liberty FILE ...] INPUT.v OUTPUT.v
"""

import argparse
import bisect
import collections
import gzip
import re
import sys

# Instance name of a copy: the original's name, the tap column of the copy's registers and, for a
# gate that drives its registers without a tree, the part of the column's registers that it drives
COPY_NAME = re.compile(r'^(?P<original>.+)_column(?P<column>[0-7])(?:_part(?P<part>[0-9]+))?$')

# Pins of the integrated clock gate
GATE_INPUTS = ('CLK', 'ENA', 'SE')
GATE_PINS = {'CLK', 'ENA', 'SE', 'GCLK'}

# Limits of the truth table proof: levels of cells with two or more inputs, and leaf nets
MAX_LEVELS = 8
MAX_LEAVES = 20


class MergeError(Exception):
    """A condition under which no merged netlist may be written."""


# ---------------------------------------------------------------------------------------------------
# Liberty: pin directions and the functions of combinational outputs

class Cell:
    __slots__ = ('name', 'directions', 'functions', 'sequential', 'gating')

    def __init__(self, name):
        self.name = name
        self.directions = {}   # pin or bus name -> input, output, inout, internal
        self.functions = {}    # output pin -> function tree
        self.sequential = False
        self.gating = None     # value of clock_gating_integrated_cell, for clock gates

    def combinational(self):
        return not self.sequential and bool(self.functions)

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == 'input')


LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
LIBERTY_FUNCTION = re.compile(r'(?<![\w])function\s*:\s*"([^"]*)"')
LIBERTY_STATE = re.compile(r'\b(?:ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(')
LIBERTY_GATING = re.compile(r'\bclock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;')


def parse_function(text, cell_name):
    """Parse a Liberty function into a tree: ('var', pin), ('const', 0|1), ('not', x), ('and'|'or'|'xor', [x])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def operand_start(token):
        return token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token))

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ('*', '&') or operand_start(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == '^':
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        token = take() if peek() is not None else None
        if token == '(':
            tree = parse_or()
            if take() != ')':
                raise MergeError('cell %s: unbalanced function "%s"' % (cell_name, text))
        elif token in ('0', '1'):
            tree = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            tree = ('var', token)
        else:
            raise MergeError('cell %s: cannot read function "%s"' % (cell_name, text))
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    tree = parse_or()
    if peek() is not None:
        raise MergeError('cell %s: cannot read function "%s"' % (cell_name, text))
    return tree


def function_inputs(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    if tree[0] == 'not':
        return function_inputs(tree[1])
    return set().union(*(function_inputs(term) for term in tree[1]))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    results = [evaluate(term, values, mask) for term in tree[1]]
    value = results[0]
    for result in results[1:]:
        if kind == 'and':
            value &= result
        elif kind == 'or':
            value |= result
        else:
            value ^= result
    return value


def read_liberty(paths):
    """Read the cells of the Liberty files; a cell defined twice must be defined alike."""
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as channel:
                text = channel.read()
        except (OSError, UnicodeDecodeError, EOFError) as error:
            raise MergeError('cannot read the Liberty file %s: %s' % (path, error))
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise MergeError('no cell found in the Liberty file %s' % path)
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(start.group(1))
            gating = LIBERTY_GATING.search(body)
            cell.gating = gating.group(1) if gating else None
            cell.sequential = bool(LIBERTY_STATE.search(body)) or cell.gating is not None
            pins = list(LIBERTY_PIN.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_body = body[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)]
                direction = LIBERTY_DIRECTION.search(pin_body)
                if direction is None:
                    continue
                cell.directions.setdefault(pin.group(1), direction.group(1))
                function = LIBERTY_FUNCTION.search(pin_body)
                if direction.group(1) == 'output' and function is not None:
                    cell.functions[pin.group(1)] = parse_function(function.group(1), cell.name)
            if cell.combinational():
                for output, tree in cell.functions.items():
                    unknown = function_inputs(tree) - set(cell.inputs())
                    if unknown:
                        raise MergeError('cell %s: function of %s uses %s, which are not input pins'
                                         % (cell.name, output, ', '.join(sorted(unknown))))
            known = cells.get(cell.name)
            if known is not None and (known.directions != cell.directions or known.functions != cell.functions
                                      or known.gating != cell.gating):
                raise MergeError('cell %s is defined differently in two Liberty files' % cell.name)
            cells[cell.name] = cell
    return cells


# ---------------------------------------------------------------------------------------------------
# Verilog: tokens, statements and instances of a flat structural netlist

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<punct>[()\[\]{},;.:=#])
''', re.VERBOSE | re.DOTALL)

_line_starts = {}


def line_of(text, position):
    """Line number of a position in the text, from a table of line starts made once per text."""
    cached = _line_starts.get(id(text))
    if cached is None or cached[0] is not text:
        cached = (text, [0] + [match.end() for match in re.finditer('\n', text)])
        _line_starts[id(text)] = cached
    return bisect.bisect_right(cached[1], position)


class Token:
    __slots__ = ('kind', 'text', 'start', 'end')

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def tokenize(text):
    """Split the netlist into tokens; any character outside the structural subset is an error."""
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise MergeError('line %d: cannot read the netlist at %r'
                             % (line_of(text, position), text[position:position + 40]))
        kind = match.lastgroup
        if kind not in ('space', 'line_comment', 'block_comment'):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def identifier(token):
    """Name of an identifier token; an escaped identifier names the same object as the plain one."""
    if token.kind == 'escaped':
        return token.text[1:]
    if token.kind == 'name':
        return token.text
    return None


def statements(tokens, text):
    """Group the tokens into statements that end with ';' (endmodule stands alone)."""
    current = []
    for token in tokens:
        if token.kind == 'name' and token.text == 'endmodule' and not current:
            yield [token]
            continue
        current.append(token)
        if token.kind == 'punct' and token.text == ';':
            yield current
            current = []
    if current:
        raise MergeError('line %d: statement without its closing ;' % line_of(text, current[0].start))


def net_key(expression):
    """Key of a connection that is a single net or bit, else None (constants, concatenations, nothing)."""
    if len(expression) == 1 and identifier(expression[0]) is not None:
        return ('net', identifier(expression[0]))
    if (len(expression) == 4 and identifier(expression[0]) is not None and expression[1].text == '['
            and expression[2].kind == 'number' and expression[3].text == ']'):
        return ('bit', identifier(expression[0]), expression[2].text)
    return None


def key_text(key):
    if key[0] == 'net':
        return key[1]
    if key[0] == 'bit':
        return '%s[%s]' % (key[1], key[2])
    return '%s.%s' % (key[1], key[2])


def names_in(expression):
    """Every identifier that an expression refers to."""
    return {identifier(token) for token in expression if identifier(token) is not None}


def constant_value(expression):
    """0 or 1 for a one-bit constant connection, else None."""
    if len(expression) == 1 and expression[0].kind == 'number':
        match = re.match(r"^(?:1)?'[bB]([01])$", expression[0].text)
        if match:
            return int(match.group(1))
    return None


class Instance:
    __slots__ = ('cell', 'name', 'pins', 'start', 'end', 'line')

    def __init__(self, cell, name, start, end, line):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin name -> the expression's tokens
        self.start = start
        self.end = end
        self.line = line


def parse_instance(statement, text):
    """Read 'CELL NAME ( .PIN(expr), ... );' and return an Instance."""
    line = line_of(text, statement[0].start)
    cell = identifier(statement[0])
    name = identifier(statement[1]) if len(statement) > 1 else None
    if cell is None or name is None or len(statement) < 4 or statement[2].text != '(':
        raise MergeError('line %d: cannot read the statement starting %r' % (line, statement[0].text))
    instance = Instance(cell, name, statement[0].start, statement[-1].end, line)
    position = 3
    try:
        if statement[position].text == ')':
            position += 1
        else:
            while True:
                if statement[position].text != '.' or identifier(statement[position + 1]) is None \
                        or statement[position + 2].text != '(':
                    raise MergeError('line %d: instance %s has a connection that is not by pin name'
                                     % (line, name))
                pin = identifier(statement[position + 1])
                depth = 1
                end = position + 3
                while depth:
                    if statement[end].text == '(':
                        depth += 1
                    elif statement[end].text == ')':
                        depth -= 1
                    end += 1
                if pin in instance.pins:
                    raise MergeError('line %d: pin %s of instance %s is connected twice' % (line, pin, name))
                instance.pins[pin] = statement[position + 3:end - 1]
                position = end
                if statement[position].text == ',':
                    position += 1
                    continue
                if statement[position].text == ')':
                    position += 1
                    break
                raise MergeError('line %d: cannot read the connections of instance %s' % (line, name))
    except IndexError:
        raise MergeError('line %d: instance %s ends before its connections do' % (line, name))
    if position != len(statement) - 1 or statement[position].text != ';':
        raise MergeError('line %d: cannot read the end of instance %s' % (line, name))
    return instance


class Netlist:
    """The one module of a flat structural netlist, with the positions of its statements."""

    def __init__(self, text, cells):
        self.text = text
        self.cells = cells
        self.module = None
        self.instances = {}      # instance name -> Instance
        self.declarations = {}   # net name -> list of (kind, statement tokens)
        self.ports = set()       # names on input, output or inout declarations
        self.assign_uses = {}    # net name -> lines of assign statements that use it
        self.connections = collections.defaultdict(list)  # net key -> list of (instance name, pin)
        self.bus_uses = set()    # names used in concatenations or part selects
        self._read()

    def _read(self):
        text = self.text
        ended = False
        for statement in statements(tokenize(text), text):
            head = statement[0]
            line = line_of(text, head.start)
            keyword = head.text if head.kind == 'name' else None
            if ended:
                raise MergeError('line %d: text after endmodule; a flat netlist has one module' % line)
            if keyword == 'module':
                if self.module is not None:
                    raise MergeError('line %d: second module; the netlist is not flat' % line)
                self.module = identifier(statement[1])
                continue
            if self.module is None:
                raise MergeError('line %d: statement before the module header' % line)
            if keyword == 'endmodule':
                ended = True
                continue
            if keyword in ('input', 'output', 'inout', 'wire'):
                self._read_declaration(statement, line)
                continue
            if keyword == 'assign':
                for name in names_in(statement[1:]):
                    self.assign_uses.setdefault(name, []).append(line)
                continue
            if keyword in ('parameter', 'localparam', 'reg', 'always', 'initial', 'generate', 'tri',
                           'supply0', 'supply1', 'defparam', 'function', 'task'):
                raise MergeError('line %d: %s statement in what should be a flat structural netlist'
                                 % (line, keyword))
            instance = parse_instance(statement, text)
            if instance.name in self.instances:
                raise MergeError('line %d: instance %s is defined twice' % (line, instance.name))
            self.instances[instance.name] = instance
            for pin, expression in instance.pins.items():
                key = net_key(expression)
                if key is not None:
                    self.connections[key].append((instance.name, pin))
                else:
                    self.bus_uses.update(names_in(expression))
        if self.module is None or not ended:
            raise MergeError('no complete module found in the netlist')

    def _read_declaration(self, statement, line):
        kind = statement[0].text
        position = 1
        if statement[position].text == '[':
            while statement[position].text != ']':
                position += 1
                if position >= len(statement):
                    raise MergeError('line %d: cannot read the range of a %s declaration' % (line, kind))
            position += 1
        names = []
        while position < len(statement) - 1:
            name = identifier(statement[position])
            if name is None:
                raise MergeError('line %d: cannot read the %s declaration' % (line, kind))
            names.append(name)
            position += 1
            if statement[position].text == ',':
                position += 1
            elif statement[position].text != ';':
                raise MergeError('line %d: cannot read the %s declaration' % (line, kind))
        for name in names:
            self.declarations.setdefault(name, []).append((kind, statement))
            if kind != 'wire':
                self.ports.add(name)

    # --- Logic of the nets ---

    def driver(self, key):
        """(instance, output pin) of the combinational cell that drives a net, or None for a net that
        a port, a register, a macro or a cell outside the Liberty files drives: such a net is a leaf
        of the logic cones, which is always safe."""
        outputs = []
        unknown = False
        for name, pin in self.connections.get(key, []):
            instance = self.instances[name]
            cell = self.cells.get(instance.cell)
            if cell is None:
                unknown = True
            elif cell.directions.get(pin) in ('output', 'inout'):
                outputs.append((instance, pin))
        if len(outputs) > 1:
            raise MergeError('net %s has %d drivers: %s' % (key_text(key), len(outputs),
                                                           ', '.join(i.name for i, _ in outputs)))
        if unknown or not outputs:
            return None
        instance, pin = outputs[0]
        cell = self.cells[instance.cell]
        if not cell.combinational() or pin not in cell.functions:
            return None
        return instance, pin

    def unary_source(self, key):
        """Follow a net back through one-input cells; return (source key, parity, stages), or None
        when a one-input cell on the way is neither a buffer nor an inverter."""
        parity = 0
        stages = 0
        seen = set()
        while True:
            if key in seen:
                raise MergeError('loop of buffers through net %s' % key_text(key))
            seen.add(key)
            found = self.driver(key)
            if found is None:
                return key, parity, stages
            instance, pin = found
            tree = self.cells[instance.cell].functions[pin]
            if tree[0] == 'var':
                pass
            elif tree[0] == 'not' and tree[1][0] == 'var':
                parity ^= 1
                tree = tree[1]
            else:
                return key, parity, stages
            next_key = net_key(instance.pins.get(tree[1], []))
            if next_key is None:
                return key, parity, stages
            stages += 1
            key = next_key

    def cone_leaves(self, roots, limit):
        """Nets to expand and leaf nets of the cones of the roots, cut after `limit` levels of cells
        with two or more inputs (one-input cells cost no level, as they add no leaf)."""
        level = {root: 0 for root in roots}
        queue = collections.deque(roots)
        expanded = set()
        leaves = set()
        while queue:
            key = queue.popleft()
            found = self.driver(key) if key[0] != 'pin' else None
            if found is None:
                leaves.add(key)
                continue
            instance, pin = found
            cell = self.cells[instance.cell]
            used = sorted(function_inputs(cell.functions[pin]))
            cost = 1 if len(used) > 1 else 0
            if level[key] + cost > limit:
                leaves.add(key)
                continue
            expanded.add(key)
            for input_pin in used:
                expression = instance.pins.get(input_pin, [])
                input_key = net_key(expression)
                if input_key is None:
                    if constant_value(expression) is None:
                        leaves.add(('pin', instance.name, input_pin))
                    continue
                new_level = level[key] + cost
                if input_key not in level or new_level < level[input_key]:
                    level[input_key] = new_level
                    queue.append(input_key)
        # A net reached first at a deep level and later at a shallow one may sit in both sets
        leaves -= expanded
        return expanded, leaves

    def truth_tables(self, roots, expanded, leaves):
        """Truth table of each root over the leaves, as bit vectors of 2**len(leaves) rows."""
        order = sorted(leaves, key=repr)
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(order):
            period = 1 << (index + 1)
            block = ((1 << (period // 2)) - 1) << (period // 2)
            values[leaf] = block * (mask // ((1 << period) - 1))
        active = set()

        def value(key):
            if key in values:
                return values[key]
            if key in active:
                raise MergeError('combinational loop through net %s' % key_text(key))
            if key not in expanded:
                raise MergeError('net %s is in no cone' % key_text(key))
            active.add(key)
            instance, pin = self.driver(key)
            cell = self.cells[instance.cell]
            tree = cell.functions[pin]
            inputs = {}
            for input_pin in function_inputs(tree):
                expression = instance.pins.get(input_pin, [])
                input_key = net_key(expression)
                if input_key is None:
                    constant = constant_value(expression)
                    inputs[input_pin] = (mask if constant else 0) if constant is not None \
                        else values[('pin', instance.name, input_pin)]
                else:
                    inputs[input_pin] = value(input_key)
            active.discard(key)
            values[key] = evaluate(tree, inputs, mask)
            return values[key]

        return [value(root) for root in roots]

    def same_signal(self, first, second):
        """Show that two nets carry the same logic value; return how, or None when it can't be shown."""
        if first == second:
            return 'same net'
        first_source = self.unary_source(first)
        second_source = self.unary_source(second)
        if first_source[:2] == second_source[:2]:
            return 'same source %s through %d and %d buffers' % (key_text(first_source[0]),
                                                                  first_source[2], second_source[2])
        for limit in range(1, MAX_LEVELS + 1):
            expanded, leaves = self.cone_leaves([first, second], limit)
            if len(leaves) > MAX_LEAVES:
                return None
            first_table, second_table = self.truth_tables([first, second], expanded, leaves)
            if first_table == second_table:
                return 'same function of %d leaf nets, %d cell levels' % (len(leaves), limit)
            # Stop when no leaf can be opened further
            if all(leaf[0] == 'pin' or self.driver(leaf) is None for leaf in leaves):
                return None
        return None

    def input_pin(self, instance_name, pin):
        """True when the pin is an input of its cell; fails for a cell outside the Liberty files."""
        instance = self.instances[instance_name]
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise MergeError('cell %s of instance %s is not in the Liberty files' % (instance.cell, instance_name))
        if pin not in cell.directions:
            raise MergeError('cell %s has no pin %s (instance %s)' % (instance.cell, pin, instance_name))
        return cell.directions[pin] == 'input'


# ---------------------------------------------------------------------------------------------------
# The merge

def clock_gate(netlist, instance):
    cell = netlist.cells.get(instance.cell)
    return cell is not None and cell.gating is not None


def plan_merges(netlist):
    """Find the copies and check each against its original; return the merges to make."""
    merges = []
    for name in sorted(netlist.instances):
        copy = netlist.instances[name]
        match = COPY_NAME.match(name)
        if not match or not copy.cell.startswith('ICG'):
            continue
        if not clock_gate(netlist, copy):
            raise MergeError('clock gate copy %s (line %d): cell %s is not an integrated clock gate in the '
                             'Liberty files' % (name, copy.line, copy.cell))
        original_name = match.group('original')
        original = netlist.instances.get(original_name)
        if original is None:
            raise MergeError('clock gate copy %s (line %d): its original %s is missing'
                             % (name, copy.line, original_name))
        if not clock_gate(netlist, original):
            raise MergeError('clock gate copy %s (line %d): its original %s is a %s, not an integrated clock gate'
                             % (name, copy.line, original_name, original.cell))
        if netlist.cells[copy.cell].gating != netlist.cells[original.cell].gating:
            raise MergeError('clock gate copy %s is a %s gate and its original %s a %s gate'
                             % (name, netlist.cells[copy.cell].gating, original_name,
                                netlist.cells[original.cell].gating))
        for gate in (copy, original):
            if set(gate.pins) != GATE_PINS:
                raise MergeError('clock gate %s (line %d) connects pins %s, expected %s'
                                 % (gate.name, gate.line, ', '.join(sorted(gate.pins)),
                                    ', '.join(sorted(GATE_PINS))))
        matched = {}
        for pin in GATE_INPUTS:
            copy_key = net_key(copy.pins[pin])
            original_key = net_key(original.pins[pin])
            if copy_key is None or original_key is None:
                raise MergeError('clock gate copy %s: pin %s is not connected to a single net '
                                 '(copy "%s", original "%s")'
                                 % (name, pin, ' '.join(t.text for t in copy.pins[pin]),
                                    ' '.join(t.text for t in original.pins[pin])))
            how = netlist.same_signal(copy_key, original_key)
            if how is None:
                raise MergeError('clock gate copy %s: pin %s differs from its original %s: the copy has net '
                                 '%s, the original has net %s, and no proof shows them to be the same signal'
                                 % (name, pin, original_name, key_text(copy_key), key_text(original_key)))
            matched[pin] = how

        # The copy's GCLK net: driven by the copy alone and used only as whole-net pin connections
        copy_gclk = net_key(copy.pins['GCLK'])
        original_gclk = net_key(original.pins['GCLK'])
        if copy_gclk is None or original_gclk is None:
            raise MergeError('clock gate copy %s: GCLK of the copy or of %s is not a single net'
                             % (name, original_name))
        if copy_gclk[0] != 'net':
            raise MergeError('clock gate copy %s: GCLK net %s is a bit of a bus' % (name, key_text(copy_gclk)))
        gclk_name = copy_gclk[1]
        if copy_gclk == original_gclk:
            raise MergeError('clock gate copy %s drives the GCLK net of its original' % name)
        if gclk_name in netlist.ports:
            raise MergeError('clock gate copy %s: GCLK net %s is a port' % (name, gclk_name))
        if gclk_name in netlist.assign_uses:
            raise MergeError('clock gate copy %s: GCLK net %s is used in an assign statement at line %s'
                             % (name, gclk_name, ', '.join(map(str, netlist.assign_uses[gclk_name]))))
        if gclk_name in netlist.bus_uses:
            raise MergeError('clock gate copy %s: GCLK net %s is used in a concatenation' % (name, gclk_name))
        declarations = netlist.declarations.get(gclk_name, [])
        if len(declarations) != 1:
            raise MergeError('clock gate copy %s: GCLK net %s is declared %d times'
                             % (name, gclk_name, len(declarations)))
        declaration = declarations[0][1]
        if len(declaration) != 3:
            raise MergeError('clock gate copy %s: GCLK net %s shares its declaration with other nets'
                             % (name, gclk_name))
        loads = []
        for instance_name, pin in netlist.connections.get(copy_gclk, []):
            if instance_name == name and pin == 'GCLK':
                continue
            if not netlist.input_pin(instance_name, pin):
                raise MergeError('clock gate copy %s: GCLK net %s has a second driver, %s pin %s'
                                 % (name, gclk_name, instance_name, pin))
            loads.append((instance_name, pin))
        merges.append({'copy': name, 'original': original_name, 'gclk': gclk_name,
                       'original_gclk': original.pins['GCLK'], 'declaration': declaration,
                       'loads': loads, 'matched': matched})
    return merges


def line_span(text, start, end):
    """Widen a statement's span to whole lines when nothing else shares them."""
    line_start = text.rfind('\n', 0, start) + 1
    if text[line_start:start].strip() == '':
        start = line_start
    line_end = text.find('\n', end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip() == '':
        end = line_end
    return start, end


def write_merged(netlist, merges):
    """Return the netlist text with the loads moved and the copies and their GCLK nets removed."""
    text = netlist.text
    edits = []  # (start, end, replacement)
    for merge in merges:
        copy = netlist.instances[merge['copy']]
        edits.append(line_span(text, copy.start, copy.end) + ('',))
        declaration = merge['declaration']
        edits.append(line_span(text, declaration[0].start, declaration[-1].end) + ('',))
        target = merge['original_gclk'][0].text
        # An escaped identifier ends at white space
        replacement = target + ' ' if target.startswith('\\') else target
        for instance_name, pin in merge['loads']:
            expression = netlist.instances[instance_name].pins[pin]
            edits.append((expression[0].start, expression[-1].end, replacement))
    edits.sort()
    for (_, end, _), (start, _, _) in zip(edits, edits[1:]):
        if start < end:
            raise MergeError('two edits overlap at line %d' % line_of(text, start))
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return ''.join(pieces)


def check_merged(before, after, merges):
    """Read the written netlist back and check that it holds exactly the intended change."""
    problems = []
    expected_instances = len(before.instances) - len(merges)
    if len(after.instances) != expected_instances:
        problems.append('%d instances, expected %d' % (len(after.instances), expected_instances))
    moved_to = collections.Counter()
    for merge in merges:
        if merge['copy'] in after.instances:
            problems.append('copy %s is still there' % merge['copy'])
        if ('net', merge['gclk']) in after.connections or merge['gclk'] in after.declarations:
            problems.append('net %s is still there' % merge['gclk'])
        moved_to[net_key(merge['original_gclk'])] += len(merge['loads'])
    for key, moved in moved_to.items():
        count_before = len(before.connections.get(key, []))
        count_after = len(after.connections.get(key, []))
        if count_after != count_before + moved:
            problems.append('net %s has %d pins, expected %d + %d' % (key_text(key), count_after, count_before, moved))
    for merge in merges:
        for instance_name, pin in merge['loads']:
            if net_key(after.instances[instance_name].pins[pin]) != net_key(merge['original_gclk']):
                problems.append('%s pin %s is not on %s' % (instance_name, pin, key_text(net_key(merge['original_gclk']))))
    left = [name for name, instance in after.instances.items()
            if COPY_NAME.match(name) and instance.cell.startswith('ICG')]
    if left:
        problems.append('clock gate copies left: %s' % ', '.join(left[:5]))
    if problems:
        raise MergeError('the merged netlist fails its check: ' + '; '.join(problems[:10]))


def main(argv):
    parser = argparse.ArgumentParser(description='Merge the clock gate copies of the clock trunk step '
                                                 'back into their original gates.')
    parser.add_argument('--liberty', action='append', required=True,
                        help='Liberty file with the cells of the netlist (repeat for each file)')
    parser.add_argument('input', help='routed flat netlist')
    parser.add_argument('output', help='merged netlist to write')
    try:
        arguments = parser.parse_args(argv[1:])
    except SystemExit as error:
        # A wrong command line fails like any other problem; --help is no failure
        return 1 if error.code else 0
    try:
        cells = read_liberty(arguments.liberty)
        try:
            with open(arguments.input) as channel:
                text = channel.read()
        except (OSError, UnicodeDecodeError) as error:
            raise MergeError('cannot read %s: %s' % (arguments.input, error))
        netlist = Netlist(text, cells)
        merges = plan_merges(netlist)
        merged_text = write_merged(netlist, merges)
        check_merged(netlist, Netlist(merged_text, cells), merges)
        try:
            with open(arguments.output, 'w') as channel:
                channel.write(merged_text)
        except OSError as error:
            raise MergeError('cannot write %s: %s' % (arguments.output, error))
    except MergeError as error:
        print('merge_gate_copies: FAIL: %s' % error, file=sys.stderr)
        return 1
    proofs = collections.Counter()
    for merge in merges:
        print('merged %s into %s: %d loads moved; %s' % (
            merge['copy'], merge['original'], len(merge['loads']),
            '; '.join('%s %s' % (pin, merge['matched'][pin]) for pin in GATE_INPUTS)))
        for pin in GATE_INPUTS:
            proofs[(pin, merge['matched'][pin].split(' ')[1])] += 1
    print('merge_gate_copies: pins shown equal: %s' % ', '.join(
        '%s by %s %d' % (pin, {'net': 'one net', 'source': 'buffer tree', 'function': 'truth table'}[kind], count)
        for (pin, kind), count in sorted(proofs.items())))
    print('merge_gate_copies: merged %d clock gate copies, moved %d loads; wrote %s'
          % (len(merges), sum(len(merge['loads']) for merge in merges), arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
