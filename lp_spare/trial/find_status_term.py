#!/usr/bin/env python3
# Nets of the trial's status term

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'eco'))
from netlist_diff import Netlist, compile_function, is_cut, lef_directions, liberty_functions  # noqa: E402

TARGET = 'u_config.response_data[4]'
TARGET_PIN = 'D'
DEPTH = 12

# Each signal that the term reads: the registers it depends on, by name pattern, and its
# value as a function of their stored values. A candidate net must depend on those
# registers alone and equal the function over every combination of them.
ADDRESS = r'u_config\.access_address\[(\d+)\]\$'
POINTERS = r'u_result\.(write|read)_pointer\[(\d+)\]\$'


def address_is(low, high, number):
    """The address bits low..high equal number."""
    def target(value, mask):
        result = mask
        for bit in range(low, high + 1):
            word = value(f'access_address[{bit}]')
            result &= word if (number >> (bit - low)) & 1 else mask ^ word
        return result
    return target


def pointers_equal(value, mask):
    result = mask
    for bit in range(3):
        result &= mask ^ (value(f'write_pointer[{bit}]') ^ value(f'read_pointer[{bit}]'))
    return result


SIGNALS = {
    'pending': (r'u_config\.(access_pending)\$', lambda value, mask: value('access_pending')),
    'not_pending': (r'u_config\.(access_pending)\$', lambda value, mask: mask ^ value('access_pending')),
    'write': (r'u_config\.(access_write)\$', lambda value, mask: value('access_write')),
    'not_write': (r'u_config\.(access_write)\$', lambda value, mask: mask ^ value('access_write')),
    'held': (re.escape(TARGET) + r'\$', lambda value, mask: mask ^ value(TARGET.split('.', 1)[1])),
    'select': (ADDRESS, address_is(0, 9, 1)),
    'address_low': (ADDRESS, address_is(0, 1, 1)),
    'address_high': (ADDRESS, address_is(2, 9, 0)),
    'empty': (POINTERS, pointers_equal),
}

# The gates of each form, as function, output and inputs. STATUS and the FIFO's empty flag
# first give select_empty_n, from the decoded select or from the two halves of the address.
SELECT_GATES = [
    ('NAND2', 'select_empty_n', 'select', 'empty'),
]
DECODED_SELECT_GATES = [
    ('NAND2', 'low_empty_n', 'address_low', 'empty'),
    ('INV', 'high_n', 'address_high'),
    ('OR2', 'select_empty_n', 'low_empty_n', 'high_n'),
]

# Side form: the data pin's driver computes !((pending | held) & late), with held the
# register's own inverted output. Its two side inputs take pending & !term and
# held & !pending, which makes the data pin data | pending & term and leaves the late
# input and the wire to the register as they are.
SIDE_GATES = [
    ('NOR2', 'status_term', 'select_empty_n', 'write'),
    ('NOR2', 'pending_side', 'not_pending', 'status_term'),
    ('AND2', 'held_side', 'held', 'not_pending'),
]

# Data-pin form: an OR of the old data and the term in front of the register
DATA_PIN_GATES = [
    ('NAND2', 'reading_n', 'pending', 'not_write'),
    ('NOR2', 'status_term', 'select_empty_n', 'reading_n'),
    ('OR2', 'data_new', 'data', 'status_term'),
]


def side_pins(netlist, directions, functions, driver, pending, held):
    """The driver's pins for pending, held and the late input, if it computes !((pending | held) & late)."""
    name = driver[1]
    cell_type, connections = netlist.cells[name]
    pins = sorted(p for p in connections if directions[cell_type].get(p) == 'INPUT')
    text = functions.get(cell_type, {}).get(driver[2])
    if len(pins) != 3 or text is None:
        return None
    words = {pin: 0 for pin in pins}
    for pattern in range(8):
        for index, pin in enumerate(pins):
            if pattern >> index & 1:
                words[pin] |= 1 << pattern
    value = compile_function(text)(words) & 0xff
    for late in pins:
        first, second = [p for p in pins if p != late]
        if value != 0xff ^ ((words[first] | words[second]) & words[late]):
            continue
        for side_pending, side_held in ((first, second), (second, first)):
            if connections[side_pending] in pending and connections[side_held] in held:
                return name, side_pending, side_held, late
    return None


def register_name(name):
    """A register's RTL name from its cell name (u_config.access_address[3]$_SDFFE_PP0P_)."""
    return re.sub(r'\$.*$', '', name).split('.', 1)[-1]


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description='find the nets of the trial status term in the base netlist')
    parser.add_argument('netlist', help='routed netlist of the base layout')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--at-data-pin', action='store_true',
                        help='put the term in front of the register in place of the side inputs of its driver')
    parser.add_argument('--decode-select', action='store_true',
                        help='decode STATUS from the address halves even where a net of its own exists')
    parser.add_argument('-o', '--output', required=True, help='plan for the layout stage')
    args = parser.parse_args()

    # Read the netlist and the cell functions
    directions = lef_directions(args.lef)
    netlist = Netlist(args.netlist, directions)
    functions = liberty_functions(args.lib)
    print(f'find: {len(netlist.cells)} cells in {args.netlist}')

    loads = {}
    for name, (cell_type, connections) in netlist.cells.items():
        for pin, net in connections.items():
            if directions[cell_type].get(pin) == 'INPUT':
                loads.setdefault(net, []).append(name)

    # Find the register whose data pin changes
    registers = [name for name, (cell_type, _) in netlist.cells.items()
                 if is_cut(cell_type) and name.startswith(TARGET + '$')]
    if len(registers) != 1:
        raise SystemExit(f'find: FAIL {len(registers)} registers named {TARGET}')
    target = registers[0]
    data = netlist.cells[target][1].get(TARGET_PIN)
    if data is None or data not in netlist.driver:
        raise SystemExit(f'find: FAIL {target}/{TARGET_PIN} has no driven net')
    print(f'find: {target}/{TARGET_PIN} is on {data}')

    compiled = {}

    def evaluate(net, sources, values, mask):
        """Value of a net over the patterns, or None if its cone reaches beyond the sources."""
        if net in values:
            return values[net]
        if net in sources:
            return sources[net]
        driver = netlist.driver.get(net)
        result = None
        if driver is not None and driver[0] == 'cell':
            name, pin = driver[1], driver[2]
            cell_type, connections = netlist.cells[name]
            if cell_type.startswith('TIEHI'):
                result = mask
            elif cell_type.startswith('TIELO'):
                result = 0
            elif not is_cut(cell_type):
                key = (cell_type, pin)
                if key not in compiled:
                    text = functions.get(cell_type, {}).get(pin)
                    if text is None:
                        raise SystemExit(f'find: FAIL no Liberty function for {cell_type}/{pin}')
                    compiled[key] = compile_function(text)
                inputs = {}
                for input_pin, input_net in connections.items():
                    if directions[cell_type].get(input_pin) != 'INPUT':
                        continue
                    inputs[input_pin] = evaluate(input_net, sources, values, mask)
                    if inputs[input_pin] is None:
                        break
                else:
                    result = compiled[key](inputs) & mask
        values[net] = result
        return result

    def find(role):
        pattern, function = SIGNALS[role]
        regs = sorted(name for name, (cell_type, _) in netlist.cells.items()
                      if is_cut(cell_type) and re.match(pattern, name))
        if not regs or len(regs) > 14:
            raise SystemExit(f'find: FAIL {len(regs)} registers for {role}')

        # Every combination of the registers' stored values, one pattern each
        count = 1 << len(regs)
        mask = (1 << count) - 1
        stored = {}
        sources = {}
        for index, name in enumerate(regs):
            word = 0
            for pattern_index in range(count):
                if pattern_index >> index & 1:
                    word |= 1 << pattern_index
            stored[register_name(name)] = word
            for pin, net in netlist.cells[name][1].items():
                if directions[netlist.cells[name][0]].get(pin) == 'OUTPUT':
                    sources[net] = word if pin == 'Q' else mask ^ word
        goal = function(lambda name: stored[name], mask)

        # Nets within a few gates of the registers that equal the function
        values = {}
        found = []
        frontier = list(sources)
        seen = set(frontier)
        for _ in range(DEPTH + 1):
            following = []
            for net in frontier:
                if evaluate(net, sources, values, mask) == goal:
                    found.append(net)
                for name in loads.get(net, []):
                    cell_type, connections = netlist.cells[name]
                    if is_cut(cell_type):
                        continue
                    for pin, output in connections.items():
                        if directions[cell_type].get(pin) == 'OUTPUT' and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return found

    # Find each signal that the gates read
    roles = {}

    def take(role):
        roles[role] = find(role)
        print(f'find: {role}: {len(roles[role])} nets, such as {", ".join(roles[role][:3]) or "none"}')

    for role in ['empty', 'pending', 'not_pending', 'write', 'not_write', 'held']:
        take(role)
    if not args.decode_select:
        take('select')
    gates = SELECT_GATES
    if not roles.get('select'):
        reason = '--decode-select is given' if args.decode_select else 'no net decodes STATUS alone'
        print(f'find: {reason}, so the term decodes it from the address halves')
        roles.pop('select', None)
        gates = DECODED_SELECT_GATES
        take('address_low')
        take('address_high')

    # Take the side form where the data pin's driver allows it
    side = None
    if not args.at_data_pin:
        side = side_pins(netlist, directions, functions, netlist.driver[data], roles['pending'], roles['held'])
    if side:
        driver, pending_pin, held_pin, late_pin = side
        print(f'find: {driver} computes !(({pending_pin} | {held_pin}) & {late_pin}), so its side inputs take the term')
        gates = gates + SIDE_GATES
        reconnects = [(driver, pending_pin, 'pending_side'), (driver, held_pin, 'held_side')]
        used = {'empty', 'not_pending', 'write', 'held', 'select', 'address_low', 'address_high'}
    else:
        reason = '--at-data-pin is given' if args.at_data_pin else 'the driver of the data pin has no side inputs'
        print(f'find: {reason}, so the term goes in front of the register')
        gates = gates + DATA_PIN_GATES
        reconnects = [(target, TARGET_PIN, 'data_new')]
        roles['data'] = [data]
        used = {'empty', 'pending', 'not_write', 'select', 'address_low', 'address_high', 'data'}
    roles = {role: nets for role, nets in roles.items() if role in used}
    missing = [role for role, nets in roles.items() if not nets]
    if missing:
        raise SystemExit(f'find: FAIL no net for {", ".join(missing)}')

    # Write the plan: the register that changes, the candidate nets of each signal with their drivers, the gates and
    # the pins of existing cells that move onto gate outputs
    with open(args.output, 'w') as handle:
        handle.write(f'register\t{target}\t{TARGET_PIN}\n')
        for role, nets in roles.items():
            for net in nets:
                driver = netlist.driver[net]
                place = driver[1] if driver[0] == 'cell' else ''
                handle.write(f'signal\t{role}\t{net}\t{place}\n')
        for function, output, *inputs in gates:
            handle.write(f'gate\t{function}\t{output}\t{" ".join(inputs)}\n')
        for cell, pin, signal in reconnects:
            handle.write(f'reconnect\t{cell}\t{pin}\t{signal}\n')
    print(f'find: {len(gates)} gates, {len(reconnects)} pins to move and '
          f'{sum(len(nets) for nets in roles.values())} candidate nets in {args.output}')


if __name__ == '__main__':
    main()
