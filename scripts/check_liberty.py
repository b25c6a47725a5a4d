#!/usr/bin/env python3
"""Compare each arc of the block's Liberty models with timing on the routed database."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)

# Arc kinds of the model: (timing type, early) -> {table: row kind of the port report}
ARCS = {
    ('setup_rising', False): {'rise_constraint': ('setup', 'rise'), 'fall_constraint': ('setup', 'fall')},
    ('hold_rising', False): {'rise_constraint': ('hold', 'rise'), 'fall_constraint': ('hold', 'fall')},
    ('rising_edge', False): {'cell_rise': ('delay_max', 'rise'), 'cell_fall': ('delay_max', 'fall')},
    ('rising_edge', True): {'cell_rise': ('delay_min', 'rise'), 'cell_fall': ('delay_min', 'fall')},
    ('max_clock_tree_path', False): {'cell_rise': ('tree_max', 'rise'), 'cell_fall': ('tree_max', 'fall')},
    ('min_clock_tree_path', False): {'cell_rise': ('tree_min', 'rise'), 'cell_fall': ('tree_min', 'fall')},
    ('min_pulse_width', False): {'rise_constraint': ('pulse_high', '-'), 'fall_constraint': ('pulse_low', '-')},
    ('minimum_period', False): {'rise_constraint': ('min_period', '-'), 'fall_constraint': ('min_period', '-')},
}
SLEWS = ('rise_transition', 'fall_transition')
TRANSITIONS = ('related_pin_transition', 'constrained_pin_transition', 'input_net_transition')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise ValueError(f'line {line}: cannot read {text[position:position + 40]!r}')
        line += text.count('\n', position, match.end())
        position = match.end()
        comment, string, _, mark, word = match.groups()
        if comment or _:
            continue
        if string is not None:
            yield line, 'string', string[1:-1]
        elif mark is not None:
            yield line, mark, mark
        elif word is not None:
            yield line, 'word', word


def parse_liberty(text):
    """Return the top group of a Liberty file, or raise ValueError on anything else."""
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError('the file ends inside a group')
        token = stream[index]
        if expected and token[1] != expected:
            raise ValueError(f'line {token[0]}: expected {expected!r}, found {token[2]!r}')
        index += 1
        return token

    def statement(parent):
        line, kind, name = take()
        if kind != 'word':
            raise ValueError(f'line {line}: a statement begins with {name!r}')
        mark = take()
        if mark[1] == ':':
            value = []
            while stream[index][1] not in (';', '}'):
                value.append(take()[2])
            if stream[index][1] == ';':
                take(';')
            if not value:
                raise ValueError(f'line {line}: {name} has no value')
            parent.attributes[name] = ' '.join(value)
            return
        if mark[1] != '(':
            raise ValueError(f'line {line}: {name} is followed by {mark[2]!r}')
        args = []
        while stream[index][1] != ')':
            token = take()
            if token[1] != ',':
                args.append(token[2])
        take(')')
        if index < len(stream) and stream[index][1] == '{':
            take('{')
            group = Group(name, args)
            while stream[index][1] != '}':
                statement(group)
            take('}')
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index][1] == ';':
                take(';')
            parent.complex.setdefault(name, []).append(args)

    root = Group('file', [])
    while index < len(stream):
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1 or root.attributes or root.complex:
        raise ValueError('the file is not one library')
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace('\\', ' ').replace(',', ' ').split()]


def lookup(table, templates, point):
    """Interpolate a table, as a timer does, at {variable: value}."""
    template = table.args[0] if table.args else 'scalar'
    values = [numbers(row) for row in table.complex['values'][0]]
    if template == 'scalar':
        if len(values) != 1 or len(values[0]) != 1:
            raise ValueError('a scalar table holds more than one value')
        return values[0][0]
    if template not in templates:
        raise ValueError(f'table template {template} is not defined')
    variables, indices = templates[template]
    indices = dict(indices)
    for number in (1, 2):
        own = table.complex.get(f'index_{number}')
        if own:
            indices[number] = numbers(own[0][0])
    axes = [(indices[number + 1], point[variable]) for number, variable in enumerate(variables)]
    if len(axes) == 1:
        if len(values) == 1:
            values = values[0]
        else:
            values = [row[0] for row in values]
        return interpolate(axes[0][0], values, axes[0][1])
    (first, x), (second, y) = axes
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        raise ValueError(f'a table of template {template} does not fit its indices')
    column = [interpolate(second, row, y) for row in values]
    return interpolate(first, column, x)


def interpolate(index, values, at):
    if len(index) != len(values):
        raise ValueError('a table row does not fit its index')
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    left = right - 1
    share = (at - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def model_arcs(path, loads):
    """Return {(kind, pin, clock, edge): value} of one Liberty model, and its slew table count."""
    library = parse_liberty(open(path).read())
    if library.attributes.get('time_unit', '').strip('"') != '1ps':
        raise ValueError(f'{path}: the time unit is not 1ps')
    if library.complex.get('capacitive_load_unit') != [['1', 'fF']]:
        raise ValueError(f'{path}: the load unit is not 1 fF')
    templates = {}
    for template in library.children('lu_table_template'):
        variables = [template.attributes[f'variable_{n}'] for n in (1, 2, 3) if f'variable_{n}' in template.attributes]
        indices = {n: numbers(template.complex[f'index_{n}'][0][0]) for n in (1, 2, 3)
                   if f'index_{n}' in template.complex}
        templates[template.args[0]] = (variables, indices)
    cells = library.children('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, not one')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            if group.children('timing'):
                raise ValueError(f'{path}: bus {group.args[0]} has timing of its own')
            pins.extend(group.children('pin'))
        elif group.kind != 'pg_pin':
            raise ValueError(f'{path}: unknown group {group.kind} in the cell')
    arcs = {}
    slews = 0
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get('capacitance', 0))
        point = {variable: 0.0 for variable in TRANSITIONS}
        point['total_output_net_capacitance'] = loads.get(name, 0.0) + capacitance
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            early = timing.attributes.get('sdf_cond') == "1'b1"
            if (kind, early) not in ARCS:
                raise ValueError(f'{path}: pin {name} has an arc of type {kind} that the check does not know')
            clock = timing.attributes.get('related_pin', name).strip('"')
            for table in timing.groups:
                if table.kind in SLEWS:
                    slews += 1
                    continue
                if table.kind not in ARCS[(kind, early)]:
                    raise ValueError(f'{path}: pin {name} has a {table.kind} table under {kind}')
                row, edge = ARCS[(kind, early)][table.kind]
                key = (row, name, clock, edge)
                value = lookup(table, templates, point)
                if key in arcs and row != 'min_period':
                    raise ValueError(f'{path}: pin {name} has two {row} arcs against {clock} ({edge})')
                arcs[key] = value
    return arcs, slews


def port_rows(path):
    rows = {}
    with open(path) as lines:
        if next(lines).split() != ['kind', 'pin', 'clock', 'edge', 'value']:
            raise ValueError(f'{path}: the header is not the port report\'s')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                raise ValueError(f'{path} line {number}: cannot read {line.strip()!r}')
            kind, pin, clock, edge, value = fields
            key = (kind, pin, clock, edge)
            if key in rows:
                raise ValueError(f'{path} line {number}: {key} comes twice')
            rows[key] = float(value)
    return rows


def output_loads(path):
    """Return the output loads of the view constraints, which must leave every input slew at 0."""
    text = open(path).read()
    for command in ('set_driving_cell', 'set_input_transition', 'set_drive '):
        if re.search(r'^\s*' + command, text, re.M):
            raise ValueError(f'{path} still has {command.strip()}, so input slews are not 0')
    loads = {}
    for value, names in re.findall(r'^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]', text, re.M):
        for name in names.split():
            loads[name] = float(value)
    if not loads:
        raise ValueError(f'{path} sets no output load')
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc', help='view constraints, as the models were written from')
    parser.add_argument('--corner', nargs=3, action='append', default=[], metavar=('NAME', 'LIBERTY', 'PORTS'),
                        help='a corner, its Liberty model and its port report')
    parser.add_argument('--expect', nargs='+', required=True, help='corners that must be present')
    parser.add_argument('--percent', type=float, default=3.0)
    parser.add_argument('--floor', type=float, default=10.0, help='tolerance in ps where 3%% is less')
    parser.add_argument('--show', type=int, default=10, help='mismatches printed per corner')
    args = parser.parse_args()

    failed = False
    try:
        loads = output_loads(args.sdc)
    except (OSError, ValueError) as error:
        print(f'check_liberty: cannot read {args.sdc}: {error}')
        print('check_liberty: FAIL')
        return 1
    print(f'check_liberty: {len(loads)} output loads from {args.sdc}, every input slew 0')
    given = [corner[0] for corner in args.corner]
    for name in args.expect:
        if name not in given:
            print(f'check_liberty: MISS corner {name} has no model')
            failed = True
    summary = []
    for name, liberty, ports in args.corner:
        try:
            arcs, slews = model_arcs(liberty, loads)
            rows = port_rows(ports)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            print(f'check_liberty: {name}: cannot read the inputs: {error}')
            failed = True
            continue
        print(f'check_liberty: {name}: {len(arcs)} arc values in {liberty}, {len(rows)} rows in {ports}, '
              f'{slews} slew tables not compared')
        misses = []
        worst = (0.0, None)
        largest = {}
        for key in sorted(set(arcs) | set(rows)):
            if key not in rows:
                misses.append(f'{key[0]} {key[1]} against {key[2]} ({key[3]}) is in the model only, '
                              f'{arcs[key]:.2f} ps')
                continue
            if key not in arcs:
                misses.append(f'{key[0]} {key[1]} against {key[2]} ({key[3]}) is missing from the model, '
                              f'{rows[key]:.2f} ps in timing')
                continue
            error = arcs[key] - rows[key]
            if abs(error) >= abs(largest.get(key[0], (0.0, None))[0]):
                largest[key[0]] = (error, key)
            allowed = max(args.floor, args.percent / 100 * abs(rows[key]))
            if abs(error) / allowed > worst[0]:
                worst = (abs(error) / allowed, key)
            if abs(error) > allowed:
                misses.append(f'{key[0]} {key[1]} against {key[2]} ({key[3]}): model {arcs[key]:.2f} ps, '
                              f'timing {rows[key]:.2f} ps, off by {error:+.2f} ps (allowed {allowed:.2f})')
        kinds = {}
        for key in arcs:
            kinds[key[0]] = kinds.get(key[0], 0) + 1
        for kind, count in sorted(kinds.items()):
            error, key = largest.get(kind, (0.0, None))
            where = f', largest difference {error:+.2f} ps at {key[1]} ({key[3]})' if key else ''
            print(f'check_liberty: {name}: {count} {kind} values{where}')
        if worst[1]:
            key = worst[1]
            print(f'check_liberty: {name}: closest to the limit: {key[0]} {key[1]} against {key[2]} ({key[3]}), '
                  f'model {arcs[key]:.2f} ps, timing {rows[key]:.2f} ps')
        for line in misses[:args.show]:
            print(f'check_liberty: {name}: MISS {line}')
        if len(misses) > args.show:
            print(f'check_liberty: {name}: {len(misses) - args.show} more misses')
        summary.append((name, len(arcs), len(misses)))
        failed = failed or bool(misses)
    for name, count, misses in summary:
        print(f'check_liberty: {name}: {count} arc values, {misses} misses')
    print(f'check_liberty: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
