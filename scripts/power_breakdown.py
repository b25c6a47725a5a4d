#!/usr/bin/env python3
"""Power of a sign-off run by class, unit and register group."""

import argparse
import gzip
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'tests' / 'netlist'))

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CLASSES = [
    'register files',
    'flip-flop clock pins',
    'flip-flop data',
    'clock tree',
    'clock gates',
    'data logic',
    'data buffers and inverters',
    'leakage of standard cells',
]

# The sum of the classes may differ from the table and the figure by rounding alone
SUM_TOLERANCE_MW = 0.001
FIGURE_TOLERANCE_MW = 0.01

# The probe's toggle count must agree with sign-off's activity, or the two runs differ
TOGGLE_TOLERANCE = 0.01


class BreakdownError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f'no {what}: {path} is missing')
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*&|^\[\]\']+|[(){}:;,]')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    # Some kit files end a simple attribute at the line's end without a semicolon
    text = re.sub(r'^(\s*\w+\s*:[^;\n{}]*?)[ \t]*$', r'\1;', text, flags=re.M)
    return LIBERTY_TOKEN.findall(text)


def parse_group(tokens, start, source):
    try:
        kind = tokens[start]
        if tokens[start + 1] != '(':
            raise BreakdownError(f'{source}: expected ( after {kind}')
        position = start + 2
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(tokens[position].strip('"'))
            position += 1
        if tokens[position + 1] != '{':
            raise BreakdownError(f'{source}: expected {{ after {kind} ({", ".join(args)})')
        group = Group(kind, args)
        position += 2
        while tokens[position] != '}':
            name, following = tokens[position], tokens[position + 1]
            if following == ':':
                end = position + 2
                while tokens[end] != ';':
                    end += 1
                group.attrs[name] = ' '.join(token.strip('"') for token in tokens[position + 2:end])
                position = end + 1
            elif following == '(':
                end = position + 2
                while tokens[end] != ')':
                    end += 1
                if tokens[end + 1] == '{':
                    child, position = parse_group(tokens, position, source)
                    group.groups.append(child)
                else:
                    group.attrs[name] = [token.strip('"') for token in tokens[position + 2:end] if token != ',']
                    position = end + 1
                    if tokens[position] == ';':
                        position += 1
            else:
                raise BreakdownError(f'{source}: cannot read "{name} {following}" in {kind}')
        return group, position + 1
    except IndexError:
        raise BreakdownError(f'{source}: a group ends early') from None


class Cell:
    def __init__(self, group, energy_scale):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = []
        self.flop = bool(group.children('ff'))
        self.latch = bool(group.children('latch'))
        self.gate = 'clock_gating_integrated_cell' in group.attrs
        self.gate_output = None
        self.clock_power = {}
        for pin in group.children('pin'):
            name = pin.args[0]
            direction = pin.attrs.get('direction')
            if direction == 'input':
                self.inputs.append(name)
            elif direction == 'output':
                self.outputs.append(name)
            if 'function' in pin.attrs:
                self.functions[name] = pin.attrs['function'].replace(' ', '')
            if pin.attrs.get('clock') == 'true':
                self.clock_pins.append(name)
            if pin.attrs.get('clock_gate_out_pin') == 'true':
                self.gate_output = name
            if direction == 'input' and pin.attrs.get('clock') == 'true':
                self.clock_power[name] = [read_input_power(power, energy_scale, self.name)
                                          for power in pin.children('internal_power')]

    @property
    def buffer_or_inverter(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.functions.get(self.outputs[0], '')
        return function in (self.inputs[0], '!' + self.inputs[0], f'(!{self.inputs[0]})', f'({self.inputs[0]})')


def read_input_power(power, energy_scale, cell):
    """Return (when, {rise|fall: (slews, energies)}) of one internal_power group of an input pin."""
    tables = {}
    for edge in ('rise_power', 'fall_power'):
        found = power.children(edge)
        if len(found) != 1:
            raise BreakdownError(f'Liberty cell {cell}: a clock pin power group has {len(found)} {edge} tables')
        table = found[0]
        values = [float(value) for text in table.attrs.get('values', []) for value in text.split(',')]
        slews = [float(value) for text in table.attrs.get('index_1', []) for value in text.split(',')]
        if table.args[0] == 'scalar' and len(values) == 1:
            slews = [0.0]
        if len(values) != len(slews) or not values:
            raise BreakdownError(f'Liberty cell {cell}: a clock pin {edge} table is not one-dimensional in the slew')
        tables[edge] = (slews, [value * energy_scale for value in values])
    return power.attrs.get('when', '').strip(), tables


def read_liberty(paths, wanted):
    """Return {cell: Cell} for the wanted cells, the first library that defines one taking it."""
    cells = {}
    for path in paths:
        path = need(path, 'Liberty file')
        opener = gzip.open if path.suffix == '.gz' else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        if not starts:
            raise BreakdownError(f'{path} defines no cell')
        header = liberty_tokens(text[:starts[0][0]])
        energy_scale = library_energy_scale(header, path)
        count = 0
        for index, (begin, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            group, _ = parse_group(liberty_tokens(text[begin:end]), 0, f'{path} cell {name}')
            cells[name] = Cell(group, energy_scale)
            count += 1
        print(f'power breakdown: {path.name}: {count} of its {len(starts)} cells used')
    return cells


def library_energy_scale(tokens, path):
    """Energy of one table unit in joules: the capacitance unit times the voltage unit squared."""
    text = ' '.join(tokens)
    capacitance = re.search(r'capacitive_load_unit \( ([\d.]+) , (\w+) \)', text)
    voltage = re.search(r'voltage_unit : "?([\d.]+)(m?V)"?', text)
    if not capacitance or not voltage:
        raise BreakdownError(f'{path}: no capacitance or voltage unit in the library header')
    farads = {'ff': 1e-15, 'pf': 1e-12}.get(capacitance.group(2).lower())
    if farads is None:
        raise BreakdownError(f'{path}: capacitance unit {capacitance.group(2)} is not known here')
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == 'mV' else 1.0)
    return float(capacitance.group(1)) * farads * volts * volts


def interpolate(points, values, slew):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if slew <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (slew - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


# Boolean duty of a when condition, as the timer takes it: inputs independent

def condition_duty(expression, duty_of):
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*&+|^\']', expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ('+', '|', '^'):
            operator = take()
            other = both()
            value = value + other - 2 * value * other if operator == '^' else value + other - value * other
        return value

    def both():
        value = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value *= unary()
        return value

    def unary():
        token = take()
        if token == '!':
            value = 1.0 - unary()
        elif token == '(':
            value = either()
            if take() != ')':
                raise BreakdownError(f'condition "{expression}" has an unclosed parenthesis')
        else:
            value = duty_of(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    result = either()
    if position != len(tokens):
        raise BreakdownError(f'condition "{expression}" does not parse')
    return result


# Netlist

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$', re.S)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'tri'}


def plain(name):
    return name.strip().lstrip('\\')


def read_connections(body, where):
    """Return {pin: net} of an instance; a concatenation gives PIN[index] for each bit."""
    connections = {}
    position = 0
    while True:
        match = re.compile(r'\s*,?\s*\.(\w+)\s*\(\s*').match(body, position)
        if not match:
            break
        pin = match.group(1)
        position = match.end()
        nets = []
        if body.startswith('{', position):
            position += 1
        while True:
            word = re.compile(r'\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|1\'b[01])\s*,?').match(body, position)
            if not word:
                break
            nets.append(plain(word.group(1)))
            position = word.end()
        end = re.compile(r'\s*\}?\s*\)').match(body, position)
        if not end:
            raise BreakdownError(f'{where}: cannot read the connection of pin {pin}')
        position = end.end()
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                connections[f'{pin}[{index}]'] = net
    if body[position:].strip():
        raise BreakdownError(f'{where}: cannot read "{body[position:position + 60].strip()}"')
    return connections


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} and the module's ports."""
    path = need(path, 'netlist')
    text = path.read_text()
    modules = re.findall(r'^\s*module\s+(\w+)', text, flags=re.M)
    if len(modules) != 1:
        raise BreakdownError(f'{path} holds {len(modules)} modules, a flat netlist holds one')
    instances = {}
    ports = set()
    statement = []
    for number, line in enumerate(text.splitlines(), start=1):
        statement.append(line)
        if not line.rstrip().endswith(';') and line.strip() != 'endmodule':
            continue
        whole = '\n'.join(statement).strip()
        statement = []
        first = whole.split(None, 1)[0] if whole else ''
        if not whole or first in KEYWORDS or whole.startswith('//'):
            if first in ('input', 'output', 'inout'):
                for name in re.split(r'[,\s]+', re.sub(r'\[\d+:\d+\]', ' ', whole[len(first):]).rstrip(';')):
                    if name:
                        ports.add(name)
            continue
        match = INSTANCE.match(whole)
        if not match:
            raise BreakdownError(f'{path}:{number}: cannot read the statement "{whole[:80]}"')
        cell, name, body = match.groups()
        connections = read_connections(body, f'{path}:{number}')
        instances[plain(name)] = (cell, connections)
    if statement and ''.join(statement).strip():
        raise BreakdownError(f'{path} ends inside a statement')
    print(f'power breakdown: {path}: {len(instances)} instances, {len(ports)} ports')
    return instances, ports


# Sign-off's run folder

def read_table(path):
    path = need(path, 'power table')
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip('\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f'{path} has no column {", ".join(missing)}')
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise BreakdownError(f'{path}:{number}: {len(fields)} fields, the header has {len(header)}')
            try:
                name, cell = fields[index[0]], fields[index[1]]
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
            except ValueError:
                raise BreakdownError(f'{path}:{number}: cannot read "{line.strip()}"') from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f'{path}:{number}: {name} has a total that is not the sum of its parts')
            if name in rows:
                raise BreakdownError(f'{path}:{number}: {name} is listed twice')
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise BreakdownError(f'{path} lists no instance')
    print(f'power breakdown: {path}: {len(rows)} instances')
    return rows


def read_libraries(path):
    path = need(path, "power check's script")
    match = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', path.read_text())
    if not match:
        raise BreakdownError(f'{path} names no Liberty files')
    return re.findall(r'"([^"]*)"', match.group(1))


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Return {pin or port: (transitions per second, duty)}."""
    path = need(path, 'activity file')
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set '):
                continue
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                raise BreakdownError(f'{path}:{number}: cannot read "{line.strip()[:80]}"')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f'{path} holds no activity')
    print(f'power breakdown: {path}: activity of {len(activity)} pins and ports')
    return activity


def read_workload(folder):
    """Return the workload's plusargs, its clocks {port: (period ns, cycles)} and its length in ns."""
    command = need(folder / 'activity' / 'run.log.cmd', "workload's command").read_text().split('&&')[-1]
    plusargs = [word for word in shlex.split(command) if word.startswith('+')
                and not word.startswith(('+verilator+', '+so_'))]
    if not any(word.startswith('+test=') for word in plusargs):
        raise BreakdownError(f"the workload's command names no test: {command.strip()}")
    log = need(folder / 'activity' / 'run.log', "workload's log").read_text()
    clocks = {name: (float(period), int(cycles))
              for name, period, cycles in re.findall(r'^SIGNOFF clock (\S+) ([\d.]+) (\d+)$', log, flags=re.M)}
    if not clocks:
        raise BreakdownError(f"{folder / 'activity' / 'run.log'} names no clock")
    if 'BENCH PASS' not in log.splitlines():
        raise BreakdownError(f"{folder / 'activity' / 'run.log'}: the workload did not pass")
    return plusargs, clocks


def read_configuration(path):
    """Return the [power] macro_mw of a configuration and its included files, and its design description."""
    seen = []

    def load(name):
        name = need(ROOT / name, 'sign-off configuration')
        seen.append(name)
        with name.open('rb') as handle:
            data = tomllib.load(handle)
        figures = dict(data.get('power', {}).get('macro_mw', {}))
        includes = data.get('include', [])
        for included in [includes] if isinstance(includes, str) else includes:
            figures.update(load(included))
        return figures

    figures = load(path)
    if not figures:
        raise BreakdownError(f'{path} and its includes give no [power] macro_mw')
    with (ROOT / path).open('rb') as handle:
        design = tomllib.load(handle).get('design', 'design.json')
    print(f'power breakdown: macro figures from {", ".join(str(name.relative_to(ROOT)) for name in seen)}: '
          + ', '.join(f'{name} {value} mW' for name, value in figures.items()))
    return figures, design


# Clock nets

def trace_clocks(instances, cells, roots):
    """Follow each clock port through buffers, inverters and clock gates to the clock pins.

    Return {instance: root} for the tree's buffers and inverters, for the gates whose clock
    pin it reaches, and for the flip-flops and macros whose clock pin it reaches, and the
    data pins that it reaches."""
    loads = {}
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            if library is None or pin in library.inputs:
                loads.setdefault(net, []).append((name, pin))
    tree, gates, sinks, strays = {}, {}, {}, []
    for root in roots:
        pending = [root]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell, connections = instances[name]
                library = cells.get(cell)
                if library is None:
                    sinks[name] = root
                elif library.gate and pin in library.clock_pins:
                    gates[name] = root
                    pending.append(connections[library.gate_output])
                elif library.buffer_or_inverter:
                    tree[name] = root
                    if library.outputs[0] in connections:
                        pending.append(connections[library.outputs[0]])
                elif pin in library.clock_pins:
                    sinks[name] = root
                else:
                    strays.append((name, pin, root))
    return tree, gates, sinks, strays


# Flip-flop clock pin power

def clock_pin_terms(name, library, activity):
    """The clock pin's internal power groups of one flip-flop, each with its weight.

    The timer prices each internal_power group of the clock pin as the mean of its rise and
    fall energy at the pin's slew, times the duty of the group's when condition (D, SE, SI and
    QN taken as independent), times the pin's transitions per second. Groups of both supply
    pins count. The weight is the duty times the transitions from the workload's activity."""
    terms = []
    for pin, groups in library.clock_power.items():
        density, _ = activity.get(f'{name}.{pin}', (None, None))
        if density is None:
            raise BreakdownError(f'no activity for the clock pin {name}.{pin}')

        def duty_of(signal):
            entry = activity.get(f'{name}.{signal}')
            if entry is None:
                raise BreakdownError(f'no activity for {name}.{signal}, which a clock pin power condition reads')
            return entry[1]

        for when, tables in groups:
            duty = condition_duty(when, duty_of) if when else 1.0
            terms.append((tables, duty * density))
    return terms


def clock_pin_power(terms, slew):
    """Power in mW of a clock pin at one slew in ps."""
    total = 0.0
    for tables, weight in terms:
        if weight:
            energy = sum(interpolate(*tables[edge], slew) for edge in ('rise_power', 'fall_power')) / 2
            total += energy * weight
    return total * 1e3


def quiet_flops(flops, instances, cells, activity):
    """Flip-flops whose only toggling pin is the clock: their internal power is the clock pin's."""
    quiet = []
    for name in flops:
        cell, connections = instances[name]
        library = cells[cell]
        pins = [pin for pin in library.inputs + library.outputs if pin not in library.clock_pins]
        if all(activity.get(f'{name}.{pin}', (1.0, 0))[0] == 0.0 for pin in pins):
            quiet.append(name)
    return quiet


def fit_slew(quiet, terms, rows):
    """The single clock pin slew (ps) at which the tables best give the quiet flops' power."""
    best = None
    for slew in range(2, 161, 2):
        error = sum((clock_pin_power(terms[name], slew) - rows[name][1]) ** 2 for name in quiet)
        if best is None or error < best[1]:
            best = (float(slew), error)
    return best[0]


# Units and register groups

LANE = re.compile(r'g_lane\[(\d+)\]\.u_lane\.(.*)$')
SLICE = re.compile(r'g_slice\[\d+\]\.u_slice\.(u_\w+)\.')
SCOPE = re.compile(r'(u_\w+)\.')
TOP_UNITS = ('u_llr_in', 'u_config', 'u_apb', 'u_result')
FLOP_SUFFIX = re.compile(r'\$_\w+_$')
INDEX = re.compile(r'(\[\d+\])+$')


def unit_of_name(name):
    """Return (unit, sub-unit) from an instance's path, or None for a cell without one."""
    lane = LANE.match(name)
    if lane:
        rest = lane.group(2)
        if rest.startswith('g_slice['):
            inner = SLICE.match(rest)
            sub = f'g_slice[*].u_slice.{inner.group(1)}' if inner else 'g_slice[*].u_slice'
        else:
            scope = SCOPE.match(rest)
            sub = scope.group(1) if scope else 'lane logic'
        return f'lane {lane.group(1)}', sub
    for unit in TOP_UNITS:
        if name.startswith(unit + '.'):
            return unit, unit
    if re.match(r'u_\w*rst\w*_sync\.', name):
        return 'top level', 'reset synchronisers'
    return None


def assign_units(instances, cells, clock_cells):
    """Unit of every instance; cells that the flow added go with the unit of the cells they drive."""
    units = {}
    drivers = {}
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        if library is None:
            continue
        for pin in library.outputs:
            if pin in connections:
                drivers.setdefault(name, []).append(connections[pin])
    loads = {}
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            if library is None or pin in library.inputs:
                loads.setdefault(net, []).append(name)
    by_load = 0
    for name in instances:
        if name in clock_cells:
            units[name] = ('clock tree', 'clock tree')
            continue
        found = unit_of_name(name)
        if found:
            units[name] = found
            continue
        reached = set()
        pending, visited = list(drivers.get(name, [])), set()
        while pending and len(visited) < 200:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for load in loads.get(net, []):
                named = unit_of_name(load)
                if named:
                    reached.add(named)
                elif load not in clock_cells:
                    pending.extend(drivers.get(load, []))
        if len(reached) == 1:
            units[name] = reached.pop()
            by_load += 1
        else:
            units[name] = ('top level', 'ports and shared repair cells')
    return units, by_load


def register_copy(name):
    return INDEX.sub('', FLOP_SUFFIX.sub('', name))


def register_group(name):
    base = FLOP_SUFFIX.sub('', name)
    base = re.sub(r'\b(g_\w+)\[\d+\]', r'\1[*]', base)
    return INDEX.sub('', base)


# Load rates

PROBE_HEADER = '''// Cycles in which each register copy's outputs change, and in which any copy of a group changes
module power_load_probe (
{ports}
);
  longint unsigned cycles[{clock_count}];
{declarations}
{blocks}
  final begin
{finals}
  end
endmodule

bind {top} power_load_probe u_power_load_probe (
{connections}
);
'''


def net_reference(net):
    return net if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) else f'\\{net} '


def write_probe(path, top, groups, clock_ports):
    """Write a probe bound into the netlist's top, with one vector of flop outputs a register copy.

    Each group is (clock, [nets of each copy]). The probe samples on the clock's falling edge,
    when the zero-delay outputs have settled, and counts for every copy the cycles in which it
    changes and its output toggles, and for every group the cycles in which any copy changes."""
    ports, declarations, connections, finals = [], [], [], []
    blocks = {clock: [] for clock in clock_ports}
    for slot, clock in enumerate(clock_ports):
        ports.append(f'  input logic clock_{slot}')
        connections.append(f'  .clock_{slot}({clock})')
        finals.append(f'    $display("LOAD clock {clock} cycles %0d", cycles[{slot}]);')
    copy = 0
    for index, (clock, copies) in enumerate(groups):
        slot = clock_ports.index(clock)
        declarations.append(f'  longint unsigned any_{index} = 0;')
        body = ['    begin', '      bit changed;', '      changed = 0;']
        first = copy
        for nets in copies:
            width = len(nets)
            ports.append(f'  input logic [{width - 1}:0] copy_{copy}')
            connections.append(f'  .copy_{copy}({{{", ".join(net_reference(net) for net in nets)}}})')
            declarations.append(f'  logic [{width - 1}:0] last_{copy};\n'
                                f'  longint unsigned changed_{copy} = 0, toggles_{copy} = 0;')
            body += [f'      if (cycles[{slot}] > 0 && copy_{copy} !== last_{copy}) begin',
                     f'        changed_{copy} += 1;',
                     '        changed = 1;',
                     '      end',
                     f'      if (cycles[{slot}] > 0) toggles_{copy} += $countones(copy_{copy} ^ last_{copy});',
                     f'      last_{copy} = copy_{copy};']
            copy += 1
        body += [f'      if (changed) any_{index} += 1;', '    end']
        blocks[clock].append('\n'.join(body))
        finals.append(f'    $display("LOAD group {index} any %0d", any_{index});')
        for number in range(first, copy):
            finals.append(f'    $display("LOAD copy {number} changed %0d toggles %0d", changed_{number}, '
                          f'toggles_{number});')
    block_text = []
    for slot, clock in enumerate(clock_ports):
        block_text.append(f'  initial cycles[{slot}] = 0;\n'
                          f'  always @(negedge clock_{slot}) begin\n' + '\n'.join(blocks[clock])
                          + f'\n    cycles[{slot}] += 1;\n  end')
    path.write_text(PROBE_HEADER.format(ports=',\n'.join(ports), clock_count=len(clock_ports),
                                        declarations='\n'.join(declarations), blocks='\n'.join(block_text),
                                        finals='\n'.join(finals), top=top, connections=',\n'.join(connections)))
    return copy


def run_probe(args, folder, netlist, groups, clock_ports, design):
    """Simulate the workload on the final netlist with the probe and return its counts."""
    import kit_models

    work = args.out / 'load_sim'
    work.mkdir(parents=True, exist_ok=True)
    probe = work / 'load_probe.sv'
    copies = write_probe(probe, design['top'], groups, clock_ports)
    cells = work / 'cells.v'
    known = kit_models.write_models(str(cells), kit_models.netlist_suffixes([str(netlist)]))
    missing = kit_models.netlist_cells(str(netlist)) - known
    if missing:
        raise BreakdownError('no simulation model for ' + ', '.join(sorted(missing)))
    models = [need(ROOT / 'rtl' / 'models' / f'{name}.v', 'register file model') for name in design['macros']]
    bench = [need(ROOT / name, 'bench file') for name in design['bench']['files']]
    file_list = work / 'bench.f'
    file_list.write_text('\n'.join(str(path) for path in [cells, *models, netlist, *bench, probe]) + '\n')
    plusargs, _ = read_workload(folder)
    command = shlex.split(args.sim) + [str(file_list)] + plusargs
    log = work / 'sim.log'
    (work / 'sim.log.cmd').write_text(f'cd {ROOT} && {shlex.join(command)}\n')
    print(f'power breakdown: simulating {" ".join(plusargs)} on {netlist} with the load probe, log in {log}')
    start = time.time()
    with log.open('w') as handle:
        code = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    print(f'power breakdown: simulation ended with code {code} after {time.time() - start:.0f} s')
    if code != 0 or 'BENCH PASS' not in lines:
        raise BreakdownError(f'the load simulation failed (code {code}), see {log}')
    cycles = {match.group(1): int(match.group(2)) for match in
              (re.match(r'^LOAD clock (\S+) cycles (\d+)$', line) for line in lines) if match}
    unions = {int(match.group(1)): int(match.group(2)) for match in
              (re.match(r'^LOAD group (\d+) any (\d+)$', line) for line in lines) if match}
    counts = {int(match.group(1)): (int(match.group(2)), int(match.group(3))) for match in
              (re.match(r'^LOAD copy (\d+) changed (\d+) toggles (\d+)$', line) for line in lines) if match}
    if set(cycles) != set(clock_ports) or len(unions) != len(groups) or len(counts) != copies:
        raise BreakdownError(f'the load simulation printed {len(unions)} of {len(groups)} groups and {len(counts)} '
                             f'of {copies} copies, see {log}')
    return cycles, unions, counts


# Tables

def write_table(path, header, rows):
    with path.open('w') as handle:
        handle.write('\t'.join(header) + '\n')
        for row in rows:
            handle.write('\t'.join(str(value) for value in row) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', type=Path, help="sign-off's output folder of a power check")
    parser.add_argument('--config', help="the run's sign-off configuration, by default signoff/NAME.toml after "
                        "the report's name")
    parser.add_argument('--netlist', type=Path, help="final netlist, by default the run's layout/final.v")
    parser.add_argument('--sim', required=True, help='simulator command, to which the file list and plusargs are added')
    parser.add_argument('--out', type=Path, required=True, help='output folder')
    args = parser.parse_args()
    try:
        return breakdown(args)
    except BreakdownError as error:
        print(f'power breakdown: FAIL {error}')
        return 1


def breakdown(args):
    folder = args.run
    args.out.mkdir(parents=True, exist_ok=True)
    print(f'power breakdown: reading {folder}')
    report = json.loads(need(folder / 'report.json', 'sign-off report').read_text())
    figures = report.get('figures', {})
    needed = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
              'leakage_power_mw', 'workload_ns']
    missing = [name for name in needed if name not in figures]
    if missing:
        raise BreakdownError(f'{folder / "report.json"} has no figure {", ".join(missing)}')
    rows = read_table(folder / 'power' / 'instances.tsv')
    activity = read_activity(folder / 'activity' / 'activity.tcl')
    _, clocks = read_workload(folder)
    config = args.config or f'signoff/{report.get("name")}.toml'
    macro_mw, design_path = read_configuration(config)
    design = json.loads(need(ROOT / design_path, 'design description').read_text())
    netlist = args.netlist or folder / 'layout' / 'final.v'
    instances, ports = read_netlist(netlist)
    used = {row[0] for row in rows.values()} | {cell for cell, _ in instances.values()}
    cells = read_liberty(read_libraries(folder / 'power' / 'power.tcl'), used)

    # Match the table with the netlist
    for name, (cell, _) in instances.items():
        if name not in rows:
            raise BreakdownError(f'the netlist instance {name} is not in the power table')
        if rows[name][0] != cell:
            raise BreakdownError(f'{name} is a {cell} in the netlist and a {rows[name][0]} in the power table')
    physical = {name for name in rows if name not in instances}
    for name in physical:
        cell = cells.get(rows[name][0])
        if any(rows[name][1:]) if cell is None else (cell.outputs or rows[name][1] or rows[name][2]):
            raise BreakdownError(f'{name} ({rows[name][0]}) is in the power table and not in the netlist, '
                                 'but has outputs or power of its own')
    macros = {name for name, (cell, _) in instances.items() if cell in macro_mw}
    unknown = {cell for name, (cell, _) in instances.items() if cell not in cells and name not in macros}
    if unknown:
        raise BreakdownError(f'no Liberty for {", ".join(sorted(unknown))}')

    # Trace the clock nets
    roots = [port for port in clocks if port in ports]
    if len(roots) != len(clocks):
        raise BreakdownError(f'the workload clocks {", ".join(clocks)} are not all ports of the netlist')
    tree, gates, sinks, strays = trace_clocks(instances, cells, roots)
    print(f'power breakdown: clock nets from {", ".join(roots)}: {len(tree)} buffers and inverters, '
          f'{len(gates)} clock gates, {len(sinks)} register and macro clock pins')
    if strays:
        name, pin, root = strays[0]
        print(f'power breakdown: note: {len(strays)} data pins lie on clock nets, such as {name}.{pin} on {root}')
    flops = [name for name, (cell, _) in instances.items() if cell in cells and (cells[cell].flop or cells[cell].latch)]
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        raise BreakdownError(f'{len(unclocked)} flip-flops are not reached from a clock port, such as {unclocked[0]}')
    all_gates = {name for name, (cell, _) in instances.items() if cell in cells and cells[cell].gate}

    # Split each flip-flop into its clock pin and its data. The clock pin is priced from the
    # Liberty tables at one slew, fitted to the flip-flops whose table internal power is the
    # clock pin's alone, and the rest of the flip-flop's internal and switching power is data.
    quiet = quiet_flops(flops, instances, cells, activity)
    if len(quiet) < 10:
        raise BreakdownError(f'only {len(quiet)} flip-flops toggle nothing but the clock, too few to fit the slew')
    terms = {name: clock_pin_terms(name, cells[instances[name][0]], activity) for name in flops}
    slew = fit_slew(quiet, terms, rows)
    fitted = sum(clock_pin_power(terms[name], slew) for name in quiet)
    measured = sum(rows[name][1] for name in quiet)
    clock_pins = {name: clock_pin_power(terms[name], slew) for name in flops}
    for name in quiet:
        clock_pins[name] = rows[name][1]
    low = sum(clock_pin_power(terms[name], max(slew / 2, 1.0)) for name in flops)
    high = sum(clock_pin_power(terms[name], slew * 2) for name in flops)
    excess = [name for name in flops if clock_pins[name] > rows[name][1] + rows[name][2] + 1e-7]
    clipped = sum(clock_pins[name] - rows[name][1] - rows[name][2] for name in excess)
    print(f'power breakdown: clock pin slew fitted to {len(quiet)} flip-flops that toggle only the clock: '
          f'{slew:.0f} ps, {fitted:.4f} mW against their table internal power of {measured:.4f} mW')

    # Sort every instance into its class
    classes = {name: [0, 0.0] for name in CLASSES}
    kind = {}
    for name, (cell, internal, switching, leakage) in rows.items():
        dynamic = internal + switching
        if name in macros:
            entry = classes['register files']
            entry[0] += 1
            entry[1] += dynamic + leakage + macro_mw[cell]
            kind[name] = 'register file'
            continue
        if name in physical:
            kind[name] = 'physical'
        elif name in clock_pins:
            share = min(clock_pins[name], dynamic)
            classes['flip-flop clock pins'][0] += 1
            classes['flip-flop clock pins'][1] += share
            classes['flip-flop data'][0] += 1
            classes['flip-flop data'][1] += dynamic - share
            kind[name] = 'flip-flop'
        elif name in all_gates:
            classes['clock gates'][0] += 1
            classes['clock gates'][1] += dynamic
            kind[name] = 'clock gate'
        elif name in tree:
            classes['clock tree'][0] += 1
            classes['clock tree'][1] += dynamic
            kind[name] = 'clock tree'
        elif cells[cell].buffer_or_inverter:
            classes['data buffers and inverters'][0] += 1
            classes['data buffers and inverters'][1] += dynamic
            kind[name] = 'data buffer'
        else:
            classes['data logic'][0] += 1
            classes['data logic'][1] += dynamic
            kind[name] = 'data logic'
        classes['leakage of standard cells'][0] += name not in physical
        classes['leakage of standard cells'][1] += leakage
    if excess:
        print(f'power breakdown: note: {len(excess)} flip-flops have a clock pin figure above their dynamic power, '
              f'such as {excess[0]}; their clock pin share is cut to it, by {clipped:.4f} mW in all')

    # Check the sums against the table and the report
    table_mw = sum(internal + switching + leakage for _, internal, switching, leakage in rows.values())
    macro_figure = sum(macro_mw[instances[name][0]] for name in macros)
    class_mw = sum(entry[1] for entry in classes.values())
    if abs(class_mw - (table_mw + macro_figure)) > SUM_TOLERANCE_MW:
        raise BreakdownError(f'the classes add up to {class_mw:.4f} mW, the table and the macro figures to '
                             f'{table_mw + macro_figure:.4f} mW')
    if abs(class_mw - figures['power_mw']) > FIGURE_TOLERANCE_MW:
        raise BreakdownError(f'the classes add up to {class_mw:.4f} mW, the report gives power_mw '
                             f'{figures["power_mw"]:.4f}')

    # Units
    units, by_load = assign_units(instances, cells, set(tree))
    for name in physical:
        units[name] = ('top level', 'physical cells')
    unit_power = {}
    for name, (cell, internal, switching, leakage) in rows.items():
        total = internal + switching + leakage + (macro_mw[cell] if name in macros else 0.0)
        entry = unit_power.setdefault(units[name], [0, 0, 0.0])
        entry[0] += 1
        entry[1] += name in clock_pins
        entry[2] += total

    # Register groups and their load rates
    groups = {}
    for name in flops:
        cell, connections = instances[name]
        outputs = [connections[pin] for pin in cells[cell].outputs if pin in connections]
        entry = groups.setdefault(register_group(name), {'flops': [], 'copies': {}, 'clocks': set()})
        entry['flops'].append(name)
        entry['copies'].setdefault(register_copy(name), []).extend(outputs[:1])
        entry['clocks'].add(sinks[name])
    mixed = [group for group, entry in groups.items() if len(entry['clocks']) != 1]
    if mixed:
        raise BreakdownError(f'register group {mixed[0]} has flip-flops on {len(mixed)} clocks')
    probed = [group for group in sorted(groups) if any(groups[group]['copies'].values())]
    probe_groups = [(next(iter(groups[group]['clocks'])), [nets for nets in groups[group]['copies'].values() if nets])
                    for group in probed]
    cycles, unions, counts = run_probe(args, folder, netlist, probe_groups, roots, design)
    workload_s = figures['workload_ns'] * 1e-9
    expected_toggles = 0.0
    probe_toggles = 0
    copy = 0
    for index, group in enumerate(probed):
        entry = groups[group]
        clock, copies = probe_groups[index]
        entry['cycles'] = cycles[clock] - 1
        entry['any'] = unions[index]
        weighted = 0
        entry['toggles'] = 0
        for nets in copies:
            changed, toggles = counts[copy]
            weighted += changed * len(nets)
            entry['toggles'] += toggles
            copy += 1
        entry['per_copy'] = weighted / sum(len(nets) for nets in copies)
        entry['copy_count'] = len(copies)
        activity_toggles = sum(activity.get(f'{flop}.{cells[instances[flop][0]].outputs[0]}', (0.0, 0))[0]
                               for flop in entry['flops']) * workload_s
        entry['activity_toggles'] = activity_toggles
        expected_toggles += activity_toggles
        probe_toggles += entry['toggles']
    if abs(probe_toggles - expected_toggles) > TOGGLE_TOLERANCE * expected_toggles:
        raise BreakdownError(f'the load simulation toggles the flip-flop outputs {probe_toggles} times, '
                             f"sign-off's activity {expected_toggles:.0f} times")
    for clock in roots:
        if clock in clocks and abs(cycles[clock] - clocks[clock][1]) > 2:
            raise BreakdownError(f'the load simulation ran {cycles[clock]} {clock} cycles, sign-off {clocks[clock][1]}')

    for group, entry in groups.items():
        entry['mw'] = sum(rows[name][1] + rows[name][2] + rows[name][3] for name in entry['flops'])
        entry['clock_mw'] = sum(clock_pins[name] for name in entry['flops'])

    # Print and write
    out = args.out
    lines = [f'Power breakdown of {folder}', '',
             f'power_mw {figures["power_mw"]:.3f} on {figures["workload_ns"]:.0f} ns of the workload; '
             f'table {table_mw:.3f} mW plus {macro_figure:.3f} mW of [power] macro_mw', '',
             'Power by class', '', f'{"class":<30} {"cells":>7} {"mW":>8} {"share":>6}']
    for name in CLASSES:
        number, power = classes[name]
        lines.append(f'{name:<30} {number:>7} {power:>8.3f} {100 * power / class_mw:>5.1f}%')
    lines.append(f'{"all":<30} {len(rows) - len(physical):>7} {class_mw:>8.3f} {100.0:>5.1f}%')
    macro_rows = [rows[name] for name in macros]
    lines += ['',
              f'The register files count {macro_figure:.3f} mW of [power] macro_mw, '
              f'{sum(row[3] for row in macro_rows):.3f} mW of view leakage, '
              f'{sum(row[2] for row in macro_rows):.3f} mW of pin switching and '
              f'{sum(row[1] for row in macro_rows):.3f} mW of view internal power.',
              'Leakage of every standard cell is in its own class, so the other classes hold internal and '
              'switching power alone.',
              f'A flip-flop\'s clock pin share is its clock pin\'s internal energy from the Liberty tables, '
              f'at a slew of {slew:.0f} ps, times the pin\'s transitions in the workload\'s activity.',
              f'The slew is fitted to the {len(quiet)} flip-flops that toggle only their clock, whose table '
              f'internal power is the clock pin\'s alone ({measured:.3f} mW, model {fitted:.3f} mW).',
              f'At half and twice that slew the clock pins would take {low:.3f} and {high:.3f} mW.',
              f'The rest of a flip-flop\'s internal and switching power (its output net included) is its data share.',
              f'The clock tree is every buffer and inverter on the nets from {", ".join(roots)} through buffers, '
              f'inverters and clock gates to the clock pins ({len(tree)} cells).']
    if physical:
        physical_mw = sum(rows[name][3] for name in physical)
        lines.append(f'The table also lists {len(physical)} fill and tap cells, which are not counted above '
                     f'and add {physical_mw:.3f} mW of leakage.')

    # Cross-check with sign-off's own groups
    if excess:
        lines.append(f'{len(excess)} flip-flops price their clock pin, at the fitted slew, above their whole dynamic '
                     f'power. Their clock pin share is cut to that power ({clipped:.4f} mW in all) and their data '
                     'share is 0.')
    lines += ['', "Against sign-off's figures", '', f'{"figure":<26} {"report":>8} {"here":>8}  from']
    clock_here = sum(sum(rows[name][1:]) for name in rows if kind.get(name) in ('clock tree', 'clock gate'))
    sequential_here = sum(sum(rows[name][1:]) for name in rows if kind.get(name) == 'flip-flop')
    macro_here = classes['register files'][1]
    combinational_here = class_mw - clock_here - sequential_here - macro_here
    leakage_here = sum(row[3] for row in rows.values())
    comparisons = [
        ('clock_power_mw', clock_here, 'clock tree and clock gates, leakage included'),
        ('sequential_power_mw', sequential_here, 'flip-flops, leakage included'),
        ('combinational_power_mw', combinational_here, 'data logic and data buffers, leakage included'),
        ('macro_power_mw', macro_here, 'register files'),
        ('leakage_power_mw', leakage_here, 'every row of the table'),
        ('power_mw', class_mw, 'all classes'),
    ]
    for figure, here, source in comparisons:
        lines.append(f'{figure:<26} {figures[figure]:>8.3f} {here:>8.3f}  {source}')

    lane_names = [f'lane {index}' for index in range(4)]
    lines += ['', 'Power by unit', '', f'{"unit":<34} {"cells":>7} {"flops":>6} {"mW":>8}']
    top = {}
    for (unit, sub), (number, flop_count, power) in unit_power.items():
        entry = top.setdefault(unit, [0, 0, 0.0])
        entry[0] += number
        entry[1] += flop_count
        entry[2] += power
    order = lane_names + list(TOP_UNITS) + ['top level', 'clock tree']
    for unit in sorted(top, key=lambda unit: order.index(unit) if unit in order else len(order)):
        number, flop_count, power = top[unit]
        lines.append(f'{unit:<34} {number:>7} {flop_count:>6} {power:>8.3f}')
        if unit == 'top level':
            for (name, sub), (count, flop_number, sub_power) in sorted(unit_power.items()):
                if name == unit:
                    lines.append(f'  {sub:<32} {count:>7} {flop_number:>6} {sub_power:>8.3f}')
    lines.append(f'Cells that the flow added go with the unit of the cells that they drive ({by_load} cells); '
                 'the rest stay at the top level.')
    subs = sorted({sub for unit, sub in unit_power if unit.startswith('lane ')})
    lines += ['', 'Lanes by sub-unit (mW, flops in the last column)', '',
              f'{"sub-unit":<30}' + ''.join(f' {name:>8}' for name in lane_names) + f' {"flops":>6}']
    for sub in sorted(subs, key=lambda sub: -sum(unit_power.get((lane, sub), [0, 0, 0.0])[2] for lane in lane_names)):
        values = [unit_power.get((lane, sub), [0, 0, 0.0]) for lane in lane_names]
        lines.append(f'{sub:<30}' + ''.join(f' {value[2]:>8.3f}' for value in values)
                     + f' {sum(value[1] for value in values):>6}')

    ranked = sorted(groups.items(), key=lambda item: -item[1]['mw'])
    lines += ['', 'Register groups by power, top 30 of ' + str(len(groups)), '',
              f'{"register group":<58} {"clock":<7} {"flops":>5} {"copies":>6} {"mW":>6} {"uW/flop":>7} '
              f'{"clk pin mW":>10} {"load, any copy":>14} {"load, per copy":>14}']
    for group, entry in ranked[:30]:
        if entry.get('cycles'):
            rates = f'{100 * entry["any"] / entry["cycles"]:>13.1f}% {100 * entry["per_copy"] / entry["cycles"]:>13.1f}%'
        else:
            rates = f'{"-":>14} {"-":>14}'
        lines.append(f'{group:<58} {next(iter(entry["clocks"])):<7} {len(entry["flops"]):>5} '
                     f'{len(entry["copies"]):>6} {entry["mw"]:>6.3f} {1000 * entry["mw"] / len(entry["flops"]):>7.2f} '
                     f'{entry["clock_mw"]:>10.3f} {rates}')
    lines += ['',
              "A group's load rate is the share of its clock's cycles in which any of its flip-flops' outputs "
              'changes (any copy), counted by a probe in a simulation of the same workload on the same netlist. '
              'A copy is the register of one lane, slice or entry, and the per copy rate is the mean of the copies\' '
              'own rates, weighted by their flops. That is the share that a clock gate of each copy would see. A load that '
              'writes the value already held is not counted, so the rate is a lower bound on the share of cycles '
              'in which the register needs its clock. Groups on another clock than clk are counted in that '
              "clock's cycles.",
              'The clock pin column is already part of the group\'s power.',
              f'The probe saw {probe_toggles} output toggles of the flip-flops; sign-off\'s activity gives '
              f'{expected_toggles:.0f}. Its run counted ' + ', '.join(f'{cycles[clock]} {clock}' for clock in roots)
              + ' cycles.']

    text = '\n'.join(lines) + '\n'
    print(text, end='')
    (out / 'breakdown.txt').write_text(text)
    write_table(out / 'classes.tsv', ['class', 'cells', 'mw'],
                [(name, classes[name][0], f'{classes[name][1]:.6f}') for name in CLASSES])
    write_table(out / 'units.tsv', ['unit', 'sub_unit', 'cells', 'flops', 'mw'],
                [(unit, sub, number, flop_count, f'{power:.6f}')
                 for (unit, sub), (number, flop_count, power) in sorted(unit_power.items())])
    write_table(out / 'registers.tsv', ['group', 'clock', 'flops', 'copies', 'mw', 'uw_per_flop', 'clock_pin_mw',
                                        'cycles', 'cycles_any_copy', 'load_rate_any_copy', 'load_rate_per_copy',
                                        'toggles', 'activity_toggles'],
                [(group, next(iter(entry['clocks'])), len(entry['flops']), len(entry['copies']), f'{entry["mw"]:.6f}',
                  f'{1000 * entry["mw"] / len(entry["flops"]):.4f}', f'{entry["clock_mw"]:.6f}',
                  entry.get('cycles', ''), entry.get('any', ''),
                  f'{entry["any"] / entry["cycles"]:.5f}' if entry.get('cycles') else '',
                  f'{entry["per_copy"] / entry["cycles"]:.5f}' if entry.get('cycles') else '',
                  entry.get('toggles', ''), f'{entry.get("activity_toggles", 0):.0f}')
                 for group, entry in ranked])
    print(f'power breakdown: wrote {out}/breakdown.txt, classes.tsv, units.tsv and registers.tsv')
    print('power breakdown: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
