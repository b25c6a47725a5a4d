#!/usr/bin/env python3
# Nets of the error mask change

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'eco'))
from netlist_diff import Netlist, compile_function, is_cut, lef_directions, liberty_functions  # noqa: E402

READ_REGISTER = 'u_config.response_data[1]'
STICKY_REGISTER = 'u_config.stat_err'
PORT = 'stat_err'
DEPTH = 12

ADDRESS = r'u_config\.access_address\[(\d+)\]\$'


def stored(name):
    """The stored value of one register."""
    return lambda value, mask: value(name)


def inverted(name):
    return lambda value, mask: mask ^ value(name)


def not_ctrl(value, mask):
    """Not the CTRL address, 0x000."""
    result = mask
    for bit in range(10):
        result &= mask ^ value(f'access_address[{bit}]')
    return mask ^ result


# Each signal that the change reads: the registers it depends on, by name pattern, and its
# value as a function of their stored values. The base has no net of the CTRL select or
# write enable alone, so the gates build them.
SIGNALS = {
    'pending': (r'u_config\.(access_pending)\$', stored('access_pending')),
    'not_pending': (r'u_config\.(access_pending)\$', inverted('access_pending')),
    'write': (r'u_config\.(access_write)\$', stored('access_write')),
    'not_write': (r'u_config\.(access_write)\$', inverted('access_write')),
    'not_select': (ADDRESS, not_ctrl),
    'data_n': (r'u_config\.(access_data\[1\])\$', inverted('access_data[1]')),
    'rst': (r'(u_rst_sync\.reset_out\[0\])\$', stored('u_rst_sync.reset_out[0]')),
    'held': (re.escape(READ_REGISTER) + r'\$', inverted(READ_REGISTER.split('.', 1)[1])),
    'sticky': (re.escape(STICKY_REGISTER) + r'\$', stored(STICKY_REGISTER.split('.', 1)[1])),
}

# The gates, as function, output, inputs and where each stands: beside the driver of a signal
# (near:SIGNAL), beside a spare flip-flop (flop:NAME) or beside the pin that it drives (sink).
# An input is a signal, another gate's output or the QN of a spare flip-flop. Pins take the
# inputs in the order of their sorted names.
GATES = [
    # The CTRL select is late and its driver weak, so one buffer beside that driver takes it
    # for every gate, and a strong OR2 there carries the write enable to the flip-flop
    ('BUF', 'select_copy_n', ['not_select'], 'near:not_select'),
    # D = ~rst & (write_enable ? data : mask)
    ('NAND2', 'write_pending_n', ['pending', 'write'], 'near:not_select'),
    ('OR2', 'write_enable_n', ['select_copy_n', 'write_pending_n'], 'near:not_select'),
    ('INV', 'write_enable', ['write_enable_n'], 'flop:mask'),
    ('AO22', 'mask_next_n', ['write_enable', 'data_n', 'write_enable_n', 'mask_n'], 'flop:mask'),
    ('NOR2', 'mask_next', ['rst', 'mask_next_n'], 'flop:mask'),
    # read-back: the data pin's driver takes pending & ~term and held & ~pending, with
    # term = select & mask & ~write
    ('NOR2', 'mask_selected', ['select_copy_n', 'mask_n'], 'sink'),
    ('AOI21', 'pending_side', ['not_write', 'mask_selected', 'not_pending'], 'sink'),
    ('AND2', 'held_side', ['held', 'not_pending'], 'sink'),
    # the error output register loads ~(next sticky error & ~next mask); the reset is in the
    # sticky error's next value
    ('NAND2', 'error_next_n', ['sticky_next', 'mask_next_n'], 'flop:error'),
]

# The spare flip-flops, as name, data, the signal of QN, where each stands (beside the pins
# that move, or beside the pin that its QN drives) and the RTL register that it holds
FLOPS = [
    ('mask', 'mask_next', 'mask_n', 'pins', 'u_config.err_mask'),
    ('error', 'error_next_n', 'error_out', 'sink', 'u_config.error_output_n'),
]


def register_name(name):
    """A register's RTL name from its cell name (u_config.access_address[3]$_SDFFE_PP0P_)."""
    return re.sub(r'\$.*$', '', name)


def fail(message):
    raise SystemExit(f'find: FAIL {message}')


def side_pins(netlist, directions, functions, driver, pending, held):
    """The driver's pins for pending and held if it computes ~(G & (pending | held)), with G any
    function of its other inputs: both low give 1, and either high gives what both high give."""
    name, output = driver[1], driver[2]
    cell_type, connections = netlist.cells[name]
    pins = sorted(p for p in connections if directions[cell_type].get(p) == 'INPUT')
    text = functions.get(cell_type, {}).get(output)
    if text is None or len(pins) > 8:
        return None
    count = 1 << len(pins)
    words = {pin: 0 for pin in pins}
    for pattern in range(count):
        for index, pin in enumerate(pins):
            if pattern >> index & 1:
                words[pin] |= 1 << pattern
    value = compile_function(text)(words) & ((1 << count) - 1)

    def cofactor(assign):
        result = []
        for pattern in range(count):
            if all((pattern >> pins.index(pin) & 1) == bit for pin, bit in assign.items()):
                result.append(value >> pattern & 1)
        return result

    for side_pending in pins:
        for side_held in pins:
            if side_pending == side_held:
                continue
            if connections[side_pending] not in pending or connections[side_held] not in held:
                continue
            low = cofactor({side_pending: 0, side_held: 0})
            both = cofactor({side_pending: 1, side_held: 1})
            if all(low) and cofactor({side_pending: 1, side_held: 0}) == both == \
                    cofactor({side_pending: 0, side_held: 1}) and not all(both):
                return name, side_pending, side_held
    return None


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description='find the nets of the error mask change in the base netlist')
    parser.add_argument('netlist', help='routed netlist of the base layout')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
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

    def register(rtl_name):
        found = [name for name, (cell_type, _) in netlist.cells.items()
                 if is_cut(cell_type) and name.startswith(rtl_name + '$')]
        if len(found) != 1:
            fail(f'{len(found)} registers named {rtl_name}')
        return found[0]

    compiled = {}
    outputs = set(netlist.outputs)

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
                        fail(f'no Liberty function for {cell_type}/{pin}')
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
        registers = sorted(name for name, (cell_type, _) in netlist.cells.items()
                           if is_cut(cell_type) and re.match(pattern, name))
        if not registers or len(registers) > 14:
            fail(f'{len(registers)} registers for {role}')

        # Every combination of the registers' stored values, one pattern each
        count = 1 << len(registers)
        mask = (1 << count) - 1
        words = {}
        sources = {}
        for index, name in enumerate(registers):
            word = 0
            for pattern_index in range(count):
                if pattern_index >> index & 1:
                    word |= 1 << pattern_index
            words[register_name(name)] = word
            words[register_name(name).split('.', 1)[1]] = word
            for pin, net in netlist.cells[name][1].items():
                if directions[netlist.cells[name][0]].get(pin) == 'OUTPUT':
                    sources[net] = mask ^ word if pin == 'QN' else word
        goal = function(lambda name: words[name], mask)

        # Nets within a few gates of the registers that equal the function
        values = {}
        found = []
        frontier = list(sources)
        seen = set(frontier)
        for _ in range(DEPTH + 1):
            following = []
            for net in frontier:
                if net not in outputs and evaluate(net, sources, values, mask) == goal:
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
        if not found:
            fail(f'no net for {role}')
        print(f'find: {role}: {len(found)} nets, such as {", ".join(found[:3])}')
        return found

    roles = {role: find(role) for role in SIGNALS}

    # The read-back goes in at the side inputs of the driver of the read register's data pin
    read_register = register(READ_REGISTER)
    data_net = netlist.cells[read_register][1].get('D')
    if data_net is None or netlist.driver.get(data_net, ('',))[0] != 'cell':
        fail(f'{read_register}/D has no driving cell')
    side = side_pins(netlist, directions, functions, netlist.driver[data_net], roles['pending'], roles['held'])
    if side is None:
        fail(f'the driver of {read_register}/D, {netlist.driver[data_net][1]}, has no pending and held side inputs')
    driver, pending_pin, held_pin = side
    print(f'find: {driver} computes ~(G & ({pending_pin} | {held_pin})), so its side inputs take the read-back')

    # The port's driver must buffer the sticky error, so that the mask goes in at its input
    port_driver = netlist.driver.get(PORT)
    if port_driver is None or port_driver[0] != 'cell':
        fail(f'port {PORT} has no driving cell')
    port_cell = port_driver[1]
    cell_type, connections = netlist.cells[port_cell]
    inputs = [pin for pin in connections if directions[cell_type].get(pin) == 'INPUT']
    text = functions.get(cell_type, {}).get(port_driver[2])
    if len(inputs) != 1 or text is None or text.strip('() ') != inputs[0]:
        fail(f'port {PORT} is driven by {port_cell} ({cell_type}), not by a buffer')
    if connections[inputs[0]] not in roles['sticky']:
        fail(f'the input of {port_cell} is not the sticky error')
    print(f'find: {port_cell} ({cell_type}) drives {PORT} from {connections[inputs[0]]}')

    # The sticky error's next value is the data of its register, whose reset is folded in
    sticky_register = register(STICKY_REGISTER)
    sticky_next = netlist.cells[sticky_register][1].get('D')
    if sticky_next is None or netlist.driver.get(sticky_next, ('',))[0] != 'cell':
        fail(f'{sticky_register}/D has no driving cell')
    roles['sticky_next'] = [sticky_next]
    print(f'find: sticky_next: {sticky_next}, the data of {sticky_register}')

    # Write the plan: the candidate nets of each signal with their drivers, the gates, the pins
    # of existing cells that move onto gate outputs and the flip-flop's data pin
    with open(args.output, 'w') as handle:
        for role, nets in roles.items():
            for net in nets:
                driver_of = netlist.driver[net]
                handle.write(f'signal\t{role}\t{net}\t{driver_of[1] if driver_of[0] == "cell" else ""}\n')
        for function, output, gate_inputs, place in GATES:
            handle.write(f'gate\t{function}\t{output}\t{" ".join(gate_inputs)}\t{place}\n')
        handle.write(f'reconnect\t{driver}\t{pending_pin}\tpending_side\n')
        handle.write(f'reconnect\t{driver}\t{held_pin}\theld_side\n')
        handle.write(f'reconnect\t{port_cell}\t{inputs[0]}\terror_out\n')
        for flop in FLOPS:
            handle.write('flop\t' + '\t'.join(flop) + '\n')
        handle.write(f'endpoint\t{read_register}\tD\n')
        handle.write(f'endpoint\t{PORT}\t\n')
    print(f'find: {len(GATES)} gates, 3 pins to move, {len(FLOPS)} flip-flops and '
          f'{sum(len(nets) for nets in roles.values())} candidate nets in {args.output}')


if __name__ == '__main__':
    main()
