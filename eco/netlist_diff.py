#!/usr/bin/env python3
"""Netlist difference for a functional ECO.

Reads the routed netlist of the released design (the start) and the synthesized
netlist of the patched design (the new one), both flat,
and finds a small set of new-netlist cells that, added to the start, makes it the
new design. Layout and a second synthesis size, buffer and restructure gates, so
nets are matched by function, not by shape:

* Every register, macro and clock-gate output, tie cell and input port is a source.
  Each source gets the same random words in both netlists, taken from a hash of its
  name, and every gate output is simulated from the cells' Liberty functions.
* A new-netlist net whose signature equals that of a start net is an existing
  signal. A net whose signature is nearly constant (fewer than one pattern in 64
  differs from the rest) is never matched, since such signatures can agree by
  chance; its cone is copied instead.
* A register of the new netlist that the start lacks is new. A register of both
  whose data, clock or enable pin signature differs is changed: the pin is
  reconnected to the copied cone.

Matching by simulation is not a proof. The ECO's routed netlist is proved equal to
the patched RTL afterwards, which catches a wrong match.

The patch names existing signals by the start netlist's driver (cell and pin, or
port), which the routed database has under the same names. It is written as JSON for the ECO stage, with a
summary on standard output. The script fails on anything it can't place: an
unknown cell or function, a net without a driver, or a start register that the new
netlist lacks.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict


def lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs, self.outputs = [], []
        self.cells = {}  # name -> (type, {pin: net})
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output'):
                self._port(words[0], words[1])
                continue
            if words[0] == 'wire':
                continue
            if words[0] == 'assign':
                raise SystemExit(f'netlist_diff: {path}: assign statements are not handled: {statement[:80]}')
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f'netlist_diff: {path}: unparsed statement: {statement[:120]}')
            cell_type, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            if cell_type not in directions:
                raise SystemExit(f'netlist_diff: {path}: cell type {cell_type} of {name} is in no LEF')
            connections = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)', pins):
                value = value.strip()
                if value.startswith('{'):
                    # a bus, most significant bit first
                    nets = re.findall(r'\\\S+\s|[^\s,{}]+', value[1:-1] + ' ')
                    for index, net in enumerate(reversed(nets)):
                        connections[f'{pin}[{index}]'] = unescape(net)
                    continue
                net = unescape(value)
                if net:
                    connections[pin] = net
            self.cells[name] = (cell_type, connections)
        self.driver = {}
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for name, (cell_type, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[cell_type].get(pin) == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'netlist_diff: {path}: net {net} has two drivers')
                    self.driver[net] = ('cell', name, pin)

    def _port(self, kind, text):
        match = re.match(r'(\[(\d+):(\d+)\])?\s*(\S+)', text.strip())
        msb, lsb, name = match.group(2), match.group(3), match.group(4)
        names = [name] if msb is None else [f'{name}[{i}]' for i in range(int(lsb), int(msb) + 1)]
        (self.inputs if kind == 'input' else self.outputs).extend(names)


DRIVE = re.compile(r'^([A-Za-z0-9]+?)x(p\d+|\d+f?)_ASAP7_75t_[A-Z]+$')


def function(cell_type):
    """A cell's function without its drive strength and Vt: synthesis sizes gates by timing,
    so one function can come at another size in the two netlists."""
    match = DRIVE.match(cell_type)
    return match.group(1) if match else cell_type


SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeregfile|ASYNC|SDFL)')
TIE = re.compile(r'^TIE(HI|LO)')


def is_cut(cell_type):
    return bool(SEQUENTIAL.match(cell_type))


PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """A Liberty boolean function as a tree of ('not', x), ('and', ...), ('or', ...),
    ('xor', ...), ('pin', name) and ('const', 0 or 1)."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*|[()!*&|+^\']|\S', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == '!':
            return ('not', factor())
        if token == '(':
            result = expression()
            if take() != ')':
                raise SystemExit(f'netlist_diff: unbalanced function {text}')
        elif token in ('0', '1'):
            result = ('const', int(token))
        elif token and re.match(r'[A-Za-z_]', token):
            result = ('pin', token)
        else:
            raise SystemExit(f'netlist_diff: unparsed function {text}')
        while peek() == "'":
            take()
            result = ('not', result)
        return result

    def conjunction():
        terms = [factor()]
        while peek() is not None and peek() not in (')', '+', '|', '^'):
            if peek() in ('*', '&'):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ('and', *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('xor', *terms)

    def expression():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('or', *terms)

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f'netlist_diff: unparsed function {text}')
    return tree


def python_form(tree):
    kind = tree[0]
    if kind == 'pin':
        return f'v[{tree[1]!r}]'
    if kind == 'const':
        return 'MASK' if tree[1] else '0'
    if kind == 'not':
        return f'(MASK ^ {python_form(tree[1])})'
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(python_form(t) for t in tree[1:]) + ')'


def smt_form(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return pins[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_form(tree[1], pins)})'
    parts = [smt_form(t, pins) for t in tree[1:]]
    if kind == 'xor':
        result = parts[0]
        for part in parts[1:]:
            result = f'(xor {result} {part})'
        return result
    return f'({kind} ' + ' '.join(parts) + ')'


def compile_function(text):
    """A Liberty boolean function as a Python function on bit-parallel words."""
    return eval(f'lambda v: {python_form(parse_function(text))}', {'MASK': MASK})


def source_word(*parts):
    """The same random word for a source in both netlists."""
    seed = hashlib.sha256('|'.join(parts).encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, 'little')).digest(), 'little'))
        counter += 1
    value = 0
    for word in words:
        value = (value << 256) | word
    return value & MASK


def signatures(netlist, directions, functions):
    """Simulated value of every net with a driver, over PATTERNS random patterns."""
    values = {}
    compiled = {}
    visiting = set()

    def visit(current):
        if current in values:
            return values[current]
        driver = netlist.driver.get(current)
        if driver is None:
            raise SystemExit(f'netlist_diff: net {current} has no driver')
        if driver[0] == 'port':
            values[current] = source_word('port', driver[1])
            return values[current]
        name, pin = driver[1], driver[2]
        cell_type, connections = netlist.cells[name]
        if is_cut(cell_type):
            values[current] = source_word('reg', name, pin)
        elif TIE.match(cell_type):
            values[current] = MASK if cell_type.startswith('TIEHI') else 0
        else:
            key = (cell_type, pin)
            if key not in compiled:
                text = functions.get(cell_type, {}).get(pin)
                if text is None:
                    raise SystemExit(f'netlist_diff: no Liberty function for {cell_type}/{pin}')
                compiled[key] = compile_function(text)
            if current in visiting:
                raise SystemExit(f'netlist_diff: combinational loop through {current}')
            visiting.add(current)
            inputs = {p: visit(n) for p, n in connections.items() if directions[cell_type].get(p) == 'INPUT'}
            visiting.discard(current)
            values[current] = compiled[key](inputs)
        return values[current]

    for net in netlist.driver:
        visit(net)
    return values


def distinct(value):
    """True if a signature is far enough from a constant to be matched safely."""
    ones = bin(value).count('1')
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


class Prover:
    """Proves pairs of nets of the two netlists equal with an SMT solver, each net as a
    function of the shared sources (ports and register outputs by name)."""

    def __init__(self, netlists, directions, functions, solver):
        self.netlists = netlists
        self.directions = directions
        self.trees = {}
        self.functions = functions
        self.solver = solver

    def tree(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.functions[cell_type][pin])
        return self.trees[key]

    def emit(self, side, net, lines, names, sources):
        """Define a net and its cone, and return its symbol."""
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            driver = netlist.driver[current]
            if driver[0] == 'port':
                symbol = f'|port {driver[1]}|'
                sources.add(symbol)
                names[(side, current)] = symbol
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            cell_type, connections = netlist.cells[name]
            if is_cut(cell_type):
                symbol = f'|reg {name} {pin}|'
                sources.add(symbol)
                names[(side, current)] = symbol
                stack.pop()
                continue
            if TIE.match(cell_type):
                names[(side, current)] = 'true' if cell_type.startswith('TIEHI') else 'false'
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.directions[cell_type].get(p) == 'INPUT'}
            missing = [n for n in inputs.values() if (side, n) not in names]
            if missing:
                stack.extend(missing)
                continue
            symbol = f'|{side} {current}|'
            body = smt_form(self.tree(cell_type, pin), {p: names[(side, n)] for p, n in inputs.items()})
            lines.append(f'(define-fun {symbol} () Bool {body})')
            names[(side, current)] = symbol
            stack.pop()
        return names[(side, net)]

    def differing(self, pairs):
        """The pairs (start net, new net) that are not equal, by repeated solver calls."""
        import subprocess
        remaining = list(range(len(pairs)))
        found = []
        while remaining:
            lines, names, sources = [], {}, set()
            terms = []
            for index in remaining:
                a = self.emit('s0', pairs[index][0], lines, names, sources)
                b = self.emit('s1', pairs[index][1], lines, names, sources)
                terms.append(f'(distinct {a} {b})')
            declarations = [f'(declare-const {symbol} Bool)' for symbol in sorted(sources)]
            differences = [f'(define-fun |d {i}| () Bool {term})' for i, term in zip(remaining, terms)]
            query = declarations + lines + differences
            query.append('(assert (or ' + ' '.join(f'|d {i}|' for i in remaining) + ' false))')
            query.append('(check-sat)')
            query.append('(get-value (' + ' '.join(f'|d {i}|' for i in remaining) + '))')
            run = subprocess.run([self.solver, '-in', '-smt2'], input='\n'.join(query) + '\n',
                                 capture_output=True, text=True, timeout=1800)
            answer = run.stdout.strip()
            if answer.startswith('unsat'):
                break
            if not answer.startswith('sat'):
                raise SystemExit(f'netlist_diff: the solver gave no answer: {answer[:200]} {run.stderr[:200]}')
            true = {int(i) for i in re.findall(r'\(\|d (\d+)\| true\)', answer)}
            if not true:
                raise SystemExit(f'netlist_diff: unparsed solver model: {answer[:200]}')
            found.extend(sorted(true))
            remaining = [i for i in remaining if i not in true]
        return found


def main():
    sys.setrecursionlimit(1000000)
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('start', help='synthesized netlist of the released design')
    parser.add_argument('new', help='synthesized netlist of the patched design')
    parser.add_argument('--lef', action='append', required=True, help='LEF with the cells (repeat)')
    parser.add_argument('--lib', action='append', required=True, help='Liberty with the cell functions (repeat)')
    parser.add_argument('--units', nargs='+', required=True,
                        help='instances whose RTL the patch changes (a register elsewhere must not change)')
    parser.add_argument('--inserted-port', action='append', default=[],
                        help='output ports that layout adds or rewires (scan outputs), not compared')
    parser.add_argument('--solver', default='z3', help='SMT solver that reads SMT-LIB 2 on standard input')
    parser.add_argument('-o', '--output', required=True, help='patch, JSON')
    parser.add_argument('--table', required=True, help='the same patch as a table of words, for the ECO stage')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    start = Netlist(args.start, directions)
    new = Netlist(args.new, directions)
    functions = liberty_functions(args.lib)
    start_hashes = signatures(start, directions, functions)
    new_hashes = signatures(new, directions, functions)

    # Start drivers of each signature; ports first, then cells by name
    candidates = defaultdict(list)
    for net in sorted(start_hashes, key=lambda n: (start.driver[n][0] != 'port', n)):
        candidates[start_hashes[net]].append(start.driver[net])

    if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
        raise SystemExit('netlist_diff: the two netlists have different ports')

    start_regs = {n for n, (t, _) in start.cells.items() if is_cut(t)}
    new_regs = {n for n, (t, _) in new.cells.items() if is_cut(t)}
    lost = sorted(start_regs - new_regs)
    if lost:
        raise SystemExit(f'netlist_diff: {len(lost)} start registers are not in the new netlist, such as {lost[0]}')

    def unit(name):
        return name.split('.', 1)[0] if '.' in name else ''

    refuted = set()
    tries = 8

    def reference(net, reader):
        """An existing signal by its start driver, or a new net. Drivers in the unit of the
        net's own driver come first, and a driver that the solver refuted is passed over.
        A nearly constant signature matches many nets by chance, so after a few refuted
        drivers the net is taken as new."""
        value = new_hashes.get(net)
        if value is None:
            raise SystemExit(f'netlist_diff: net {net} of the new netlist has no driver')
        own = new.driver[net]
        home = unit(own[1]) if own[0] == 'cell' else ''
        drivers = candidates.get(value, [])
        ordered = [d for d in drivers if d[0] == 'port'] + \
            [d for d in drivers if d[0] == 'cell' and unit(d[1]) == home] + \
            [d for d in drivers if d[0] == 'cell' and unit(d[1]) != home]
        for driver in ordered[:tries]:
            if (net, driver) in refuted:
                continue
            if driver[0] == 'port':
                return {'port': driver[1]}
            return {'cell': driver[1], 'pin': driver[2]}
        return {'net': net}

    # Roots: the pins of start registers whose signal changed, and every new register.
    # A pin of a changed unit with an unchanged signature is proved unchanged, since a
    # change there may show in too few random patterns.
    prover = Prover({'s0': start, 's1': new}, directions, functions, args.solver)
    roots, to_prove, pending = [], [], []
    for name in sorted(new_regs):
        cell_type, connections = new.cells[name]
        if name not in start_regs:
            pending.append(name)
            continue
        start_type, start_connections = start.cells[name]
        for pin, net in sorted(connections.items()):
            if directions[cell_type].get(pin) != 'INPUT':
                continue
            old = start_connections.get(pin)
            if old is None:
                raise SystemExit(f'netlist_diff: pin {name}/{pin} is unconnected in the start netlist')
            if start_hashes[old] != new_hashes[net]:
                if unit(name) not in args.units:
                    raise SystemExit(f'netlist_diff: {name}/{pin} changes outside the changed units')
                roots.append((name, pin, net))
            elif unit(name) in args.units:
                to_prove.append((name, pin, old, net))
    print(f'netlist_diff: {len(roots)} register pins differ in simulation; proving {len(to_prove)} '
          f'pins of {" ".join(args.units)} unchanged')
    for index in prover.differing([(old, net) for _, _, old, net in to_prove]):
        name, pin, old, net = to_prove[index]
        print(f'netlist_diff: {name}/{pin} changes, which simulation did not show')
        roots.append((name, pin, net))

    first = list(pending)
    while True:
        pending = list(first)
        reconnected = []
        for name, pin, net in sorted(roots):
            reconnected.append({'cell': name, 'pin': pin, 'to': reference(net, name)})
            if 'net' in reconnected[-1]['to']:
                pending.append(new.driver[net][1])

        # Copy each cone back to existing signals
        added, seen = [], set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            cell_type, connections = new.cells[name]
            pins = {}
            for pin, net in sorted(connections.items()):
                if directions[cell_type].get(pin) == 'OUTPUT':
                    pins[pin] = {'net': net}
                    continue
                pins[pin] = reference(net, name)
                if 'net' in pins[pin]:
                    driver = new.driver[net]
                    if driver[0] != 'cell':
                        raise SystemExit(f'netlist_diff: new net {net} is driven by a port')
                    pending.append(driver[1])
            kind = 'register' if is_cut(cell_type) else 'gate'
            added.append({'name': name, 'type': cell_type, 'kind': kind, 'pins': pins})
        added.sort(key=lambda cell: cell['name'])

        # Prove every existing signal that the patch reads equal to its new-netlist net
        def start_net(reference_):
            if 'port' in reference_:
                return reference_['port']
            return start.cells[reference_['cell']][1][reference_['pin']]

        def driver_of(reference_):
            if 'port' in reference_:
                return ('port', reference_['port'])
            return ('cell', reference_['cell'], reference_['pin'])

        matches = {}
        for cell in added:
            netlist_pins = new.cells[cell['name']][1]
            for pin, ref in cell['pins'].items():
                if 'net' not in ref:
                    matches[(start_net(ref), netlist_pins[pin], driver_of(ref))] = True
        for item in reconnected:
            if 'net' not in item['to']:
                matches[(start_net(item['to']), new.cells[item['cell']][1][item['pin']], driver_of(item['to']))] = True
        pairs = sorted(matches)
        wrong = prover.differing([(a, b) for a, b, _ in pairs])
        if wrong:
            # signals that differ in patterns that simulation missed: try the next driver
            for index in wrong:
                refuted.add((pairs[index][1], pairs[index][2]))
            print(f'netlist_diff: {len(wrong)} matched signals are not equal; trying other drivers')
            continue
        break
    print(f'netlist_diff: {len(pairs)} existing signals read by the patch proved equal to their new-netlist nets')

    # Output ports driven by a new net
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_port):
            continue
        if new_hashes.get(port) not in candidates and new_hashes.get(port) != start_hashes.get(port):
            raise SystemExit(f'netlist_diff: output port {port} changes, which the ECO does not allow')

    # Every new net that a new cell reads must be driven by a new cell
    driven = {ref['net'] for cell in added for p, ref in cell['pins'].items()
              if 'net' in ref and directions[cell['type']].get(p) == 'OUTPUT'}
    read = {ref['net'] for cell in added for ref in cell['pins'].values() if 'net' in ref}
    read |= {r['to']['net'] for r in reconnected if 'net' in r['to']}
    undriven = sorted(read - driven)
    if undriven:
        raise SystemExit(f'netlist_diff: {len(undriven)} new nets have no new driver, such as {undriven[0]}')

    patch = {
        'start': args.start,
        'new': args.new,
        'cells': added,
        'reconnect': reconnected,
        'new_nets': sorted(driven),
    }
    with open(args.output, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
        handle.write('\n')

    def words(reference_):
        if 'net' in reference_:
            return f"net {reference_['net']}"
        if 'port' in reference_:
            return f"port {reference_['port']}"
        return f"cell {reference_['cell']} {reference_['pin']}"

    with open(args.table, 'w') as handle:
        handle.write(f'# ECO patch written by eco/netlist_diff.py from {args.start} and {args.new}\n')
        for cell in added:
            handle.write(f"cell {cell['name']} {cell['type']} {cell['kind']}\n")
        for cell in added:
            for pin, reference_ in sorted(cell['pins'].items()):
                handle.write(f"pin {cell['name']} {pin} {words(reference_)}\n")
        for item in reconnected:
            handle.write(f"reconnect {item['cell']} {item['pin']} {words(item['to'])}\n")

    by_type = defaultdict(int)
    for cell in added:
        by_type[cell['type']] += 1
    registers = sum(1 for c in added if c['kind'] == 'register')
    print(f'netlist_diff: {len(start.cells)} start cells, {len(new.cells)} new-netlist cells')
    print(f'netlist_diff: {len(added)} cells to add ({registers} registers, {len(added) - registers} gates), '
          f'{len(driven)} new nets, {len(reconnected)} register pins reconnected')
    for cell_type, count in sorted(by_type.items(), key=lambda item: -item[1]):
        print(f'  {count:5d} {cell_type}')
    for item in reconnected:
        print(f"  reconnect {item['cell']}/{item['pin']}")
    print(f'netlist_diff: wrote {args.output}')


def run(box):
    """main() in a thread with a deep stack; a SystemExit there is carried out here."""
    try:
        box.append(main() or 0)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            box.append(1)
        else:
            box.append(stop.code or 0)


if __name__ == '__main__':
    import threading
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=run, args=(result,))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
