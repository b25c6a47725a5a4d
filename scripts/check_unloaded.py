#!/usr/bin/env python3
"""Find the cells of a routed netlist whose outputs drive no load."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# Liberty of the kit: the LVT and SLVT cells at TT and the register files. Pin
# directions are the same at every corner.
LIBRARY_GROUPS = ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE')
LIBRARY_FLAVOURS = ('LVT', 'SLVT')
MACRO_LIBRARIES = ('fakeregfile_64x64.lib', 'fakeregfile_128x64.lib')


class CheckError(Exception):
    pass


def kit_libraries():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise CheckError('FLOW_HOME is not set')
    lib_dir = os.path.join(flow_home, 'platforms', 'asap7', 'lib', 'NLDM')
    paths = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f'asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*')))
            if len(found) != 1:
                raise CheckError(f'expected one {group} {flavour} TT library in {lib_dir}, found {len(found)}')
            paths += found
    for name in MACRO_LIBRARIES:
        path = os.path.join(lib_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f'no register file library {path}')
        paths.append(path)
    return paths


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def liberty_pins(path):
    """Return {cell: {pin: (direction, width)}} of a Liberty file, buses with their width."""
    text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"{}\n]*?)"?\s*;')
    stack = []
    types = {}
    cells = {}
    for match in token.finditer(text):
        if match.group(1):
            stack.append({'kind': match.group(1), 'name': match.group(2).strip().strip('"'), 'attributes': {}})
            continue
        if match.group(3):
            if stack:
                stack[-1]['attributes'][match.group(3)] = match.group(4).strip()
            continue
        if not stack:
            raise CheckError(f'{path}: unbalanced braces')
        group = stack.pop()
        attributes = group['attributes']
        if group['kind'] == 'type':
            types[group['name']] = int(attributes.get('bit_width', '1'))
        elif group['kind'] in ('pin', 'bus') and stack and stack[-1]['kind'] == 'cell':
            direction = attributes.get('direction')
            if direction is None:
                raise CheckError(f'{path}: pin {group["name"]} of {stack[-1]["name"]} has no direction')
            width = 1
            if group['kind'] == 'bus':
                bus_type = attributes.get('bus_type')
                if bus_type not in types:
                    raise CheckError(f'{path}: bus {group["name"]} has an unknown type {bus_type}')
                width = types[bus_type]
            stack[-1].setdefault('pins', {})[group['name']] = (direction, width)
        elif group['kind'] == 'cell':
            cells[group['name']] = group.get('pins', {})
    if stack:
        raise CheckError(f'{path}: unbalanced braces')
    return cells


# Verilog tokens of the netlist writer: escaped names end at white space
VERILOG_TOKEN = re.compile(r'\s*(\\\S+|[A-Za-z_][\w$]*|\d+|\[|\]|:|\(|\)|\{|\}|,|;|\.)')


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                return
            line += text.count('\n', position, len(text) - len(rest))
            raise CheckError(f'{path} line {line}: cannot read {rest[:40]!r}')
        line += text.count('\n', position, match.start(1))
        yield match.group(1), line
        position = match.end()


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []


def read_netlist(path):
    """Read a flat structural netlist into its ports, wires and instances."""
    text = re.sub(r'//[^\n]*', '', read_text(path))
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    stream = tokens(text, path)
    netlist = Netlist()
    pending = None

    def take(expected=None):
        nonlocal pending
        if pending is not None:
            word, line = pending
            pending = None
        else:
            try:
                word, line = next(stream)
            except StopIteration:
                raise CheckError(f'{path}: ends inside a statement') from None
        if expected is not None and word != expected:
            raise CheckError(f'{path} line {line}: expected {expected!r}, found {word!r}')
        return word, line

    def push(item):
        nonlocal pending
        pending = item

    def name(word):
        return word[1:] if word.startswith('\\') else word

    def net_reference():
        word, line = take()
        if word == '{':
            parts = []
            while True:
                parts += net_reference()
                word, line = take()
                if word == '}':
                    return parts
                if word != ',':
                    raise CheckError(f'{path} line {line}: expected , or }} in a concatenation, found {word!r}')
        if word[0].isdigit() or word in '()[],;.{}':
            raise CheckError(f'{path} line {line}: constant or unknown connection {word!r}')
        net = name(word)
        following = take()
        if following[0] == '[':
            index, _ = take()
            take(']')
            return [f'{net}[{int(index)}]']
        push(following)
        return expand(net, line)

    def expand(net, line):
        if net not in netlist.widths:
            raise CheckError(f'{path} line {line}: net {net} is not declared')
        bounds = netlist.widths[net]
        if bounds is None:
            return [net]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f'{net}[{bit}]' for bit in range(high, low + step, step)]

    word, line = take('module')
    netlist.module = name(take()[0])
    take('(')
    while take()[0] != ')':
        pass
    take(';')
    while True:
        word, line = take()
        if word == 'endmodule':
            break
        if word in ('input', 'output', 'inout', 'wire'):
            bounds = None
            following = take()
            if following[0] == '[':
                high = int(take()[0])
                take(':')
                low = int(take()[0])
                take(']')
                bounds = (high, low)
            else:
                push(following)
            while True:
                declared = name(take()[0])
                netlist.widths[declared] = bounds
                if word != 'wire':
                    netlist.ports[declared] = word
                separator, line = take()
                if separator == ';':
                    break
                if separator != ',':
                    raise CheckError(f'{path} line {line}: expected , or ; in a declaration')
            continue
        if word in ('assign', 'module', 'supply0', 'supply1', 'tri', 'reg'):
            raise CheckError(f'{path} line {line}: {word} statements are not read')
        master = name(word)
        start = line
        instance = name(take()[0])
        take('(')
        connections = {}
        while True:
            word, line = take()
            if word == ')':
                break
            if word == ',':
                continue
            if word != '.':
                raise CheckError(f'{path} line {line}: {instance} connects by position, found {word!r}')
            pin = name(take()[0])
            take('(')
            following = take()
            if following[0] == ')':
                connections[pin] = []
                continue
            push(following)
            connections[pin] = net_reference()
            take(')')
        take(';')
        netlist.instances.append((master, instance, connections, start))
    if not netlist.instances:
        raise CheckError(f'{path}: module {netlist.module} has no instances')
    return netlist


def read_listing(path, label):
    """Return the entries of a listing: instance, cell and pin patterns and a reason."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'instance':
                continue
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise CheckError(f'{path} line {number}: expected instance, cell, pin and reason')
            entries.append({'instance': fields[0], 'cell': fields[1], 'pin': fields[2], 'reason': fields[3],
                            'where': f'{os.path.basename(path)}:{number}', 'label': label, 'used': 0})
    print(f'check_unloaded: {len(entries)} listed outputs in {path}')
    return entries


def matches(entry, master, instance, pin, kind):
    # A pattern on instance names can allow only spare outputs. A dead cell must be named.
    if kind == 'dead' and any(symbol in entry['instance'] for symbol in '*?['):
        return False
    return (fnmatch.fnmatchcase(instance, entry['instance']) and fnmatch.fnmatchcase(master, entry['cell'])
            and fnmatch.fnmatchcase(pin, entry['pin']))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='routed Verilog netlist')
    parser.add_argument('--allowed', required=True, help='cells that may drive nothing, with a reason each')
    parser.add_argument('--eco', help='start cells that an ECO left unloaded, each entry matching exactly once')
    parser.add_argument('--spares', help='spare cells of the layout, each entry matching exactly once')
    parser.add_argument('--lib', action='append', default=[], help='Liberty in place of the kit set')
    parser.add_argument('--cone', help='write the dead cells and the cells that drive only them here')
    args = parser.parse_args()

    try:
        libraries = args.lib or kit_libraries()
        cells = {}
        for path in libraries:
            cells.update(liberty_pins(path))
        print(f'check_unloaded: {len(cells)} cells from {len(libraries)} Liberty files')

        allowed = read_listing(args.allowed, 'allowed')
        eco = read_listing(args.eco, 'eco') if args.eco else []
        eco += read_listing(args.spares, 'spare') if args.spares else []

        print(f'check_unloaded: reading {args.netlist}')
        netlist = read_netlist(args.netlist)
        print(f'check_unloaded: module {netlist.module}, {len(netlist.ports)} ports, '
              f'{len(netlist.instances)} instances')
    except (OSError, CheckError, UnicodeDecodeError) as error:
        print(f'check_unloaded: ERROR {error}')
        print('check_unloaded: MISS, the check could not run')
        return 1

    # Count the loads of every net: input pins of cells and output ports
    loads = {}
    drivers = {}
    load_cells = {}
    inputs_of = {}
    errors = []
    port_nets = set()
    for port, direction in netlist.ports.items():
        if direction in ('output', 'inout'):
            for bit in expand_port(netlist, port):
                loads[bit] = loads.get(bit, 0) + 1
                port_nets.add(bit)
    outputs = []
    for master, instance, connections, line in netlist.instances:
        pins = cells.get(master)
        if pins is None:
            errors.append(f'{instance} line {line}: no Liberty for cell {master}')
            continue
        for pin, nets in connections.items():
            if pin not in pins:
                errors.append(f'{instance} line {line}: {master} has no pin {pin}')
                continue
            direction, width = pins[pin]
            if nets and len(nets) != width:
                errors.append(f'{instance} line {line}: {width}-bit pin {pin} takes {len(nets)} nets')
                continue
            if direction in ('input', 'inout'):
                for net in nets:
                    loads[net] = loads.get(net, 0) + 1
                    load_cells.setdefault(net, set()).add(instance)
                    inputs_of.setdefault(instance, []).append(net)
            if direction in ('output', 'inout'):
                for net in nets:
                    drivers.setdefault(net, []).append(instance)
        for pin, (direction, width) in sorted(pins.items()):
            if direction in ('output', 'inout'):
                outputs.append((master, instance, pin, width, connections.get(pin, [])))
    if errors:
        for error in errors[:20]:
            print(f'check_unloaded: ERROR {error}')
        print(f'check_unloaded: MISS, {len(errors)} instances or pins not found in the Liberty')
        return 1
    print(f'check_unloaded: {len(outputs)} output pins driving {len(drivers)} nets')

    # Find each output pin, or bit of a bus pin, with nothing on its net. A cell is spare
    # when another of its outputs drives a load, and dead when none does.
    findings = []
    loaded_cells = set()
    for master, instance, pin, width, nets in outputs:
        if any(loads.get(net, 0) for net in nets):
            loaded_cells.add(instance)
    for master, instance, pin, width, nets in outputs:
        kind = 'spare' if instance in loaded_cells else 'dead'
        if not nets:
            findings.append((master, instance, pin, kind, 'unconnected'))
            continue
        idle = [net for net in nets if loads.get(net, 0) == 0]
        if idle:
            what = 'drives ' + (idle[0] if len(idle) == 1 else f'{len(idle)} of {width} nets without a load')
            findings.append((master, instance, pin, kind, what))

    # Sort each finding by the listings, the ECO's first
    failed = 0
    counts = {'allowed': 0, 'eco': 0, 'spare': 0}
    for master, instance, pin, kind, what in findings:
        entry = next((entry for entry in eco + allowed if matches(entry, master, instance, pin, kind)), None)
        if entry is None:
            failed += 1
            verdict = 'MISS'
            reason = 'not listed'
        else:
            entry['used'] += 1
            counts[entry['label']] += 1
            verdict = entry['label']
            reason = f'{entry["reason"]} ({entry["where"]})'
        print(f'unloaded: {verdict:7} {kind:5} {instance} {master} {pin}: {what}; {reason}')

    # Every ECO or spare entry must name exactly one finding, so that the listing stays exact
    stale = [entry for entry in eco if entry['used'] != 1]
    for entry in stale:
        print(f'check_unloaded: ERROR {entry["where"]} {entry["instance"]} {entry["pin"]} '
              f'matches {entry["used"]} findings, not 1')
    unused = [entry for entry in allowed if entry['used'] == 0]
    for entry in unused:
        print(f'check_unloaded: note {entry["where"]} {entry["instance"]} {entry["pin"]} matches nothing here')

    # Follow the dead cells back through cells that drive only them. These are not judged,
    # since their pins have loads, but they switch for nothing all the same.
    outputs_of = {}
    for master, instance, pin, width, nets in outputs:
        outputs_of.setdefault(instance, []).extend(nets)
    dead = {finding[1] for finding in findings if finding[3] == 'dead'}
    behind = set()
    work = list(dead)
    while work:
        for net in inputs_of.get(work.pop(), []):
            for driver in drivers.get(net, []):
                if driver in dead or driver in behind:
                    continue
                if all(driven not in port_nets and load_cells.get(driven, set()) <= dead | behind
                       for driven in outputs_of.get(driver, [])):
                    behind.add(driver)
                    work.append(driver)
    print(f'check_unloaded: note {len(behind)} further cells drive only dead cells')
    if args.cone:
        masters = {instance: master for master, instance, connections, line in netlist.instances}
        with open(args.cone, 'w') as table:
            table.write('instance\tcell\tstate\n')
            for instance in sorted(dead):
                table.write(f'{instance}\t{masters[instance]}\tdead\n')
            for instance in sorted(behind):
                table.write(f'{instance}\t{masters[instance]}\tbehind\n')
        print(f'check_unloaded: dead cells and the cells behind them in {args.cone}')

    instances = len({finding[1] for finding in findings})
    summary = (f'{len(findings)} unloaded outputs on {instances} instances: {counts["allowed"]} allowed, '
               f'{counts["eco"]} left by the ECO, {counts["spare"]} spares, {failed} not listed')
    if failed or stale:
        print(f'check_unloaded: MISS, {summary}' + (f', {len(stale)} ECO or spare entries not matched once' if stale else ''))
        return 1
    print(f'check_unloaded: PASS, {summary}')
    return 0


def expand_port(netlist, port):
    bounds = netlist.widths[port]
    if bounds is None:
        return [port]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f'{port}[{bit}]' for bit in range(high, low + step, step)]


if __name__ == '__main__':
    sys.exit(main())
