#!/usr/bin/env python3
"""Check the block's abstract: chain pins paired across the block, every pin on an edge."""

import argparse
import re
import sys

GRID = 0.0005
CHAIN = re.compile(r'res_in_(valid|tag\[\d+\]|data\[\d+\])$')
SUPPLY_LAYERS = ('M8', 'M9')


def read_lef(path):
    """Return (width, height, {pin: {'use':, 'direction':, 'shapes': [(layer, rect)]}})."""
    size = None
    pins = {}
    pin = layer = None
    macros = 0
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key == 'MACRO':
            macros += 1
            section = 'macro'
        elif section == 'macro' and key == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif section == 'macro' and key == 'PIN':
            pin = words[1]
            pins[pin] = {'use': 'SIGNAL', 'direction': None, 'shapes': []}
            section = 'pin'
        elif section == 'pin':
            if key == 'DIRECTION':
                pins[pin]['direction'] = words[1]
            elif key == 'USE':
                pins[pin]['use'] = words[1]
            elif key == 'LAYER':
                layer = words[1]
            elif key == 'RECT' and len(words) == 6 and layer:
                pins[pin]['shapes'].append((layer, tuple(float(word) for word in words[1:5])))
            elif key == 'END' and words[1:2] == [pin]:
                section = 'macro'
            elif key not in ('PORT', 'END', 'SHAPE'):
                raise ValueError(f'{path} line {number}: cannot read {line.strip()!r} in pin {pin}')
        elif section == 'macro' and key == 'OBS':
            section = 'obs'
        elif section == 'obs' and key == 'END' and len(words) == 1:
            section = 'macro'
    if macros != 1 or size is None:
        raise ValueError(f'{path} holds {macros} macros, not one with a size')
    return size[0], size[1], pins


def netlist_ports(path):
    """Return the bit names of the top module's ports in a flat netlist."""
    ports = set()
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', open(path).read(), re.M):
        names = [name.strip() for name in match.group(5).split(',')]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = range(min(high, low), max(high, low) + 1)
            ports.update(f'{name}[{bit}]' for name in names for bit in bits)
        else:
            ports.update(names)
    if not ports:
        raise ValueError(f'{path} declares no ports')
    return ports


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) < GRID:
        edges.append('west')
    if abs(x1 - width) < GRID:
        edges.append('east')
    if abs(y0) < GRID:
        edges.append('south')
    if abs(y1 - height) < GRID:
        edges.append('north')
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef', help='abstract of the block')
    parser.add_argument('--netlist', required=True, help='netlist of the block, for its ports')
    args = parser.parse_args()
    misses = []

    def check(ok, text):
        print(f'check_lef_pins: {"ok  " if ok else "MISS"} {text}')
        if not ok:
            misses.append(text)

    try:
        width, height, pins = read_lef(args.lef)
        ports = netlist_ports(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f'check_lef_pins: cannot read the inputs: {error}')
        print('check_lef_pins: FAIL')
        return 1
    signals = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    supplies = {name: pin for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}
    print(f'check_lef_pins: {args.lef}: {width} x {height} um, {len(signals)} signal and '
          f'{len(supplies)} supply pins')

    # Every port has a pin, and no pin lacks a port
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    check(not missing and not extra, f'{len(ports)} ports in {args.netlist}, each with one pin' +
          (f'; missing {missing[:3]}' if missing else '') + (f'; no port for {extra[:3]}' if extra else ''))

    # Every signal pin lies inside the outline and touches one edge
    sides = {}
    stray = []
    for name, pin in sorted(signals.items()):
        if not pin['shapes']:
            stray.append(f'{name} has no shape')
            continue
        for layer, rect in pin['shapes']:
            edges = edge_of(rect, width, height)
            inside = rect[0] > -GRID and rect[1] > -GRID and rect[2] < width + GRID and rect[3] < height + GRID
            if len(edges) != 1 or not inside:
                stray.append(f'{name} on {layer} at {rect}')
            else:
                sides.setdefault(edges[0], set()).add(name)
    counts = ', '.join(f'{len(names)} {edge}' for edge, names in sorted(sides.items()))
    check(not stray, f'every signal pin inside the outline on exactly one edge ({counts})' +
          (f'; {len(stray)} not, such as {stray[0]}' if stray else ''))

    # Every west chain pin has its east partner at the same offset and layer
    west = sorted(name for name in ports if CHAIN.match(name))
    check(len(west) > 0, f'{len(west)} chain inputs among the ports')
    unmatched = []
    for name in west:
        partner = name.replace('res_in_', 'res_out_', 1)
        if name not in signals or partner not in signals:
            unmatched.append(f'{name} or {partner} has no pin')
            continue
        if partner not in ports:
            unmatched.append(f'{partner} is no port')
            continue
        own = sorted((layer, rect[1], rect[3]) for layer, rect in signals[name]['shapes'])
        other = sorted((layer, rect[1], rect[3]) for layer, rect in signals[partner]['shapes'])
        if name not in sides.get('west', ()) or partner not in sides.get('east', ()):
            unmatched.append(f'{name} is not on the west edge or {partner} not on the east edge')
        elif len(own) != len(other) or any(a[0] != b[0] or abs(a[1] - b[1]) > GRID or abs(a[2] - b[2]) > GRID
                                           for a, b in zip(own, other)):
            unmatched.append(f'{name} {own} against {partner} {other}')
    check(not unmatched, f'{len(west) - len(unmatched)} of {len(west)} west chain pins at their east '
          f'partner\'s offset and layer' + (f'; {len(unmatched)} not, such as {unmatched[0]}' if unmatched else ''))
    layers = sorted({layer for name in west if name in signals for layer, _ in signals[name]['shapes']})
    print(f'check_lef_pins: chain pins on {", ".join(layers)}')

    # Supply pins on the top two layers only
    wrong = [f'{name} on {layer}' for name, pin in supplies.items() for layer, _ in pin['shapes']
             if layer not in SUPPLY_LAYERS]
    check(supplies and not wrong, f'supply pins {", ".join(sorted(supplies))} on {" and ".join(SUPPLY_LAYERS)} '
          f'only' + (f'; {wrong[0]}' if wrong else ''))
    beyond = [(name, layer, rect) for name, pin in supplies.items() for layer, rect in pin['shapes']
              if rect[0] < -GRID or rect[1] < -GRID or rect[2] > width + GRID or rect[3] > height + GRID]
    if beyond:
        name, layer, rect = beyond[0]
        print(f'check_lef_pins: note {len(beyond)} supply shapes reach past the outline, such as {name} on '
              f'{layer} at {rect}')

    if misses:
        print(f'check_lef_pins: FAIL, {len(misses)} misses')
        return 1
    print('check_lef_pins: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
