#!/usr/bin/env python3
"""Floorplan and scan check of the placed block against the flow settings."""

import argparse
import fnmatch
import os
import re
import sys

from flow_settings import (ROW, cell_flavours, kit_lefs, number, platform_dir, read_settings, rects_area,
                           settings_layout, tcl_pairs)
from layout_views import Def, Lef, cell_box

GRID = 0.001
ASPECT = 0.01
UTILISATION_BAND = 0.0025
BUFFERS = r'(BUF|INV|CKINV|HB\d)'
INVERTERS = r'(INV|CKINV)'
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')


class Report:
    def __init__(self, name='check_floorplan', listed=None):
        self.name = name
        self.misses = 0
        self.listed = listed or {}
        self.held = []
        self.unneeded = []

    def check(self, ok, text, key=None):
        # A miss whose key signoff/pending lists is printed and held apart, and a listed
        # key whose check passes is a stale row, which fails the check
        if not ok and key in self.listed:
            print(f'{self.name}: MISS {text} (listed as pending, {key})')
            self.held.append(key)
            return ok
        print(f'{self.name}: {"ok  " if ok else "MISS"} {text}')
        if not ok:
            self.misses += 1
        elif key in self.listed:
            self.unneeded.append(key)
        return ok


def near_multiple(value, step):
    return abs(value / step - round(value / step)) * step < GRID / 2


def is_physical(master):
    return master.startswith(PHYSICAL)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def bands(settings, height):
    """The band rectangles and the units that belong in each, as the floorplan derives them."""
    layout = settings_layout(settings, height)
    units = tcl_pairs(settings['unit_patterns'])
    lanes = int(settings['lane_count'])
    patterns = [units['input'].split()] + [[f'g_lane[[]{lane}].*'] for lane in range(lanes)] + \
        [units['control'].split()]
    return layout, [(name, rects, unit) for (name, rects), unit in zip(layout['bands'], patterns)]


def pin_edge(lef, master, orient):
    """The side of a placed macro on which its signal pins lie."""
    width, _ = lef.sizes[master]
    xs = [(rect[0] + rect[2]) / 2 for pin, shapes in lef.pins[master].items()
          if lef.directions[master].get(pin) in ('INPUT', 'OUTPUT') for _, rect in shapes]
    if not xs:
        return None
    side = 'west' if sum(xs) / len(xs) < width / 2 else 'east'
    if orient in ('FN', 'S'):
        side = 'east' if side == 'west' else 'west'
    return side


def check_outline(report, settings, layout):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    print(f'check_floorplan: die {width:.3f} x {height:.3f} um')
    report.check(abs(width - number(settings, 'die_width')) < GRID and
                 abs(height - number(settings, 'die_height')) < GRID,
                 f'die matches the settings ({settings["die_width"]} x {settings["die_height"]})')
    report.check(near_multiple(width, 1.728), f'width {width:.3f} um is a multiple of 1.728 um')
    report.check(near_multiple(height, ROW), f'height {height:.3f} um is a multiple of {ROW} um')
    report.check(abs(height / width - 2) <= ASPECT, f'outline is 1 : {height / width:.4f}, within 0.5% of 1:2')
    return width, height


def start_area(lef, start):
    used = 0.0
    for master, place in start.components.values():
        if master not in lef.sizes:
            raise ValueError(f'no LEF size for {master}')
        if not is_physical(master):
            used += lef.sizes[master][0] * lef.sizes[master][1]
    return used


def check_utilisation(report, settings, lef, start, width, height, own_start=None):
    margin = number(settings, 'core_margin_x')
    core = (width - 2 * margin) * (height - 2 * number(settings, 'core_margin_y'))
    used = start_area(lef, start)
    target = number(settings, 'target_utilisation')
    util = used / core

    # A layout in an outline fixed by an earlier netlist (a speed grade) is judged on that
    # netlist's start, and its own start is told beside it
    if own_start is not None:
        own = start_area(lef, own_start)
        print(f"check_floorplan: note  the layout's own start fills {100 * own / core:.2f}% "
              f'({own:.1f} / {core:.1f} um2) of the outline fixed at RTL freeze')

    # Whole rows and the 1.728 um width steps move the core in steps of about 0.1 points
    # near the target, so the utilisation is held to a quarter of a point either side.
    report.check(abs(util - target) <= UTILISATION_BAND,
                 f'starting utilisation {100 * util:.2f}% ({used:.1f} / {core:.1f} um2) within '
                 f'{100 * UTILISATION_BAND:.2f} points of {100 * target:.0f}%',
                 key=f'{settings["grade"]}_starting_utilisation')


def check_bands(report, settings, lef, layout, start, height):
    """Judge each band's density at the start, from its units' cells after the scan swap and
    the macros that stand in it. The placed density is printed, not judged, because repair
    and the clock tree may fill a band further with cells of its neighbours' nets."""
    geometry, regions = bands(settings, height)
    limit = number(settings, 'band_density_limit')
    macros = (settings['input_macro'], settings['lane_macro'])
    cells = []
    for name, (master, place) in layout.components.items():
        if place is None or is_physical(master):
            continue
        cells.append((name, master, cell_box(place, lef.sizes[master])))
    unit_area = {}
    for name, (master, place) in start.components.items():
        if not is_physical(master) and master not in macros:
            unit_area[name] = lef.sizes[master][0] * lef.sizes[master][1]
    placed_macros = [cell_box(place, lef.sizes[master]) for master, place in start.components.values()
                     if master in macros and place]
    for band, rects, patterns in regions:
        area = rects_area(rects)
        used = 0.0
        own = inside = 0
        for name, master, box in cells:
            share = sum(overlap(box, rect) for rect in rects)
            used += share
            if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                own += 1
                inside += share > 0
        planned = sum(size for name, size in unit_area.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns))
        planned += sum(overlap(box, rect) for box in placed_macros for rect in rects)
        report.check(planned / area <= limit,
                     f'{band} density {100 * planned / area:.1f}% at the start (at most {100 * limit:.0f}%), '
                     f'{100 * used / area:.1f}% placed, {inside} of its {own} unit cells inside')
    return geometry


def check_macros(report, settings, lef, layout, geometry):
    halo = number(settings, 'macro_halo')
    margin = number(settings, 'core_margin_x')
    macros = {name: (master, place) for name, (master, place) in layout.components.items()
              if master in (settings['input_macro'], settings['lane_macro'])}
    expected = 3 + 4 * int(settings['lane_count'])
    report.check(len(macros) == expected, f'{len(macros)} macros, {expected} expected')
    std_cells = [(name, cell_box(place, lef.sizes[master])) for name, (master, place) in layout.components.items()
                 if place and master not in (settings['input_macro'], settings['lane_macro'])]
    hard = [b['rect'] for b in layout.blockages if b['kind'] == 'PLACEMENT' and not b['soft']]
    soft = [b['rect'] for b in layout.blockages if b['kind'] == 'PLACEMENT' and b['soft']]
    edges = geometry['edges']
    foot_west, foot_east = geometry['foot']
    third = (foot_east - foot_west) / 3
    for name, (master, place) in sorted(macros.items()):
        box = cell_box(place, lef.sizes[master])
        x, y, orient = place[0], place[1], place[2]
        grid_x = number(settings, 'macro_grid_x')
        grid_y = number(settings, 'macro_grid_y')
        report.check(place[3] in ('FIXED', 'FIRM') and near_multiple(x, grid_x) and near_multiple(y, grid_y),
                     f'{name} fixed at ({x:.3f}, {y:.3f}) on the {grid_x} x {grid_y} um grid')

        # Pin edge towards the logic of its own column or third
        lane = re.match(r'g_lane\[(\d)\]', name)
        if lane:
            index = int(lane.group(1))
            region = (edges[index], edges[index + 1])
        else:
            slice_index = min(2, max(0, int(((box[0] + box[2]) / 2 - foot_west) // third)))
            region = (foot_west + slice_index * third, foot_west + (slice_index + 1) * third)
        side = pin_edge(lef, master, orient)
        west_room = box[0] - region[0]
        east_room = region[1] - box[2]
        facing = (side == 'west' and west_room > east_room) or (side == 'east' and east_room > west_room)
        room_side = west_room if side == 'west' else east_room
        report.check(facing, f'{name} {orient} pins face {side}, towards {room_side:.1f} um of its logic '
                     f'({max(west_room, east_room):.1f} um on the wider side)')

        # Keep-out: a hard blockage over the halo, no cell in it, and room for hold buffers
        grown = (max(box[0] - halo, margin), max(box[1] - halo, 0.0), box[2] + halo, box[3] + halo)
        covered = any(b[0] <= grown[0] + GRID and b[1] <= grown[1] + GRID and
                      b[2] >= min(grown[2], layout.die[2] - margin) - GRID and
                      b[3] >= min(grown[3], layout.die[3]) - GRID for b in hard)
        intruders = [n for n, cell in std_cells if overlap(cell, grown) > 1e-6]
        room = [b for b in soft if overlap(b, (box[0] - halo - 0.1, box[1], box[2] + halo + 0.1, box[3])) > 0]
        report.check(covered and not intruders and room,
                     f'{name} keep-out of {halo} um ' +
                     (f'holds {len(intruders)} cells, such as {intruders[0]}' if intruders else 'is clear') +
                     ('' if covered else ', no blockage covers it') +
                     ('' if room else ', no hold room at its pins'))


def check_pins(report, settings, layout, width, height):
    chain_layers = settings['chain_layers'].split()
    edge_layer = settings['edge_pin_layer']
    sides = {}
    for name, boxes in layout.pins.items():
        if name in ('VDD', 'VSS'):
            layers = sorted({layer for layer, _ in boxes})
            report.check(boxes and set(layers) <= {'M8', 'M9'},
                         f'{name} pins on {" and ".join(layers) or "no layer"}, the top straps')
            continue
        if len(boxes) != 1:
            report.check(False, f'{name} has {len(boxes)} pin shapes, one expected')
            continue
        layer, (x0, y0, x1, y1) = boxes[0]
        side = ('south' if y0 <= GRID else 'north' if y1 >= height - GRID else
                'west' if x0 <= GRID else 'east' if x1 >= width - GRID else 'inside')
        sides[name] = (side, layer, (y0 + y1) / 2, (x0 + x1) / 2)
    wrong = []
    for name, (side, layer, y, x) in sides.items():
        if name.startswith('llr_'):
            expected = ('south', [edge_layer])
        elif name.startswith('res_in_'):
            expected = ('west', chain_layers)
        elif name.startswith('res_out_'):
            expected = ('east', chain_layers)
        else:
            expected = ('north', [edge_layer])
        if side != expected[0] or layer not in expected[1]:
            wrong.append(f'{name} {side} {layer}')
    report.check(not wrong, f'{len(sides)} signal pins on their edges and layers' +
                 (f'; {len(wrong)} not, such as {wrong[0]}' if wrong else ''))
    unmatched = []
    pairs = 0
    for name, (side, layer, y, _) in sides.items():
        if name.startswith('res_in_'):
            partner = sides.get(name.replace('res_in_', 'res_out_'))
            pairs += 1
            if not partner or partner[1] != layer or abs(partner[2] - y) > GRID / 2:
                unmatched.append(name)
    report.check(pairs == 144 and not unmatched, f'{pairs} west chain pins, each at its east partner\'s '
                 f'offset and layer' + (f'; {len(unmatched)} not, such as {unmatched[0]}' if unmatched else ''))
    clock = sides.get('clk')
    report.check(clock is not None and abs(clock[3] - width / 2) <= 0.048,
                 f'clk at x {clock[3] if clock else float("nan"):.3f} um, the middle of the north edge')


def shape_boxes(lef, layout):
    """Yield (net, layer, box) for every wire, via and pin shape of a DEF."""
    for item in layout.routing:
        if 'via' in item:
            geometry = layout.vias.get(item['via']) or lef.vias.get(item['via'])
            if geometry is None:
                raise ValueError(f'via {item["via"]} of net {item["net"]} is in neither the DEF nor the LEF')
            x, y = item['at']
            for layer, rect in geometry:
                yield item['net'], layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
        elif 'rect' in item:
            yield item['net'], item['layer'], item['rect']
        else:
            # Special wires end at their points, signal wires half a width beyond them
            width = item['width'] if item['width'] else lef.widths[item['layer']]
            reach = 0.0 if item['special'] else width / 2
            (xa, ya), (xb, yb) = item['from'], item['to']
            across_x = width / 2 if xa == xb else reach
            across_y = width / 2 if ya == yb else reach
            yield item['net'], item['layer'], (min(xa, xb) - across_x, min(ya, yb) - across_y,
                                               max(xa, xb) + across_x, max(ya, yb) + across_y)
    for name, boxes in layout.pins.items():
        for layer, rect in boxes:
            yield name, layer, rect


def check_inside_die(report, lef, layout):
    x0, y0, x1, y1 = layout.die
    count = {'supply': 0, 'signal': 0}
    outside = []
    for net, layer, (a, b, c, d) in shape_boxes(lef, layout):
        count['supply' if net in ('VDD', 'VSS') else 'signal'] += 1
        if a < x0 - GRID / 2 or b < y0 - GRID / 2 or c > x1 + GRID / 2 or d > y1 + GRID / 2:
            outside.append(f'{net} {layer} ({a:.3f} {b:.3f}) ({c:.3f} {d:.3f})')
    report.check(not outside, f'{count["supply"]} supply and {count["signal"]} signal shapes, none outside '
                 f'the die' + (f'; {len(outside)} are, such as {outside[0]}' if outside else ''))


def check_m7(report, settings, lef, layout, width):
    pitch = number(settings, 'm7_pitch')
    offset = number(settings, 'm7_offset')
    phase = int(settings['m7_reserved_phase'])
    half = lef.widths['M7'] / 2
    shapes = []
    for item in layout.routing:
        if 'via' in item:
            via = item['via']
            geometry = layout.vias.get(via) or lef.vias.get(via)
            if geometry is None:
                raise ValueError(f'via {via} of net {item["net"]} is in neither the DEF nor the LEF')
            x, y = item['at']
            for layer, rect in geometry:
                if layer == 'M7':
                    shapes.append((item['net'], (x + rect[0], x + rect[2])))
        elif item['layer'] == 'M7' and 'rect' in item:
            shapes.append((item['net'], (item['rect'][0], item['rect'][2])))
        elif item['layer'] == 'M7':
            wire = item['width'] if item['width'] else lef.widths['M7']
            (xa, _), (xb, _) = item['from'], item['to']
            shapes.append((item['net'], (min(xa, xb) - wire / 2, max(xa, xb) + wire / 2)))
    for name, boxes in layout.pins.items():
        for layer, rect in boxes:
            if layer == 'M7':
                shapes.append((name, (rect[0], rect[2])))
    hits = []
    for net, (x0, x1) in shapes:
        first = int((x0 - offset - half) // pitch)
        for track in range(max(first, 0), int((x1 - offset + half) // pitch) + 2):
            centre = offset + track * pitch
            if track % 3 == phase and x0 < centre + half - GRID / 2 and x1 > centre - half + GRID / 2:
                hits.append(f'{net} at x {centre:.3f}')
                break
    supply = sum(1 for net, _ in shapes if net in ('VDD', 'VSS'))
    report.check(not hits, f'{len(shapes)} M7 shapes ({supply} supply), none on a reserved track' +
                 (f'; {len(hits)} are, such as {hits[0]}' if hits else ''))
    blocked = [b for b in layout.blockages if b['layer'] == 'M7']
    expected = len([t for t in range(int((width - offset) / pitch) + 1) if t % 3 == phase])
    report.check(len(blocked) == expected, f'{len(blocked)} of {expected} reserved M7 tracks blocked')


def check_layers(report, settings, layout):
    report.check(settings['max_routing_layer'] == 'M7', f'routing layers up to {settings["max_routing_layer"]}')
    above = [item['net'] for item in layout.routing
             if not item['special'] and item.get('layer') in ('M8', 'M9', 'Pad')]
    vias_above = [item['net'] for item in layout.routing
                  if not item['special'] and 'via' in item and re.match(r'(VIA78|VIA89|VIA9)', item['via'])]
    pins_above = [name for name, boxes in layout.pins.items()
                  if name not in ('VDD', 'VSS') for layer, _ in boxes if layer in ('M8', 'M9', 'Pad')]
    report.check(not above and not vias_above and not pins_above,
                 'no signal wire, via or pin above M7' +
                 (f'; {len(above) + len(vias_above) + len(pins_above)} are' if above or vias_above or pins_above else ''))


def trace_clock(layout, lef, drivers, net):
    """Follow a clock net back through buffers and clock gates to its port."""
    for _ in range(32):
        for comp, pin in layout.nets.get(net, []):
            if comp == 'PIN':
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        comp, pin = driver
        master = layout.components[comp][0]
        source = 'CLK' if master.startswith('ICG') else 'A' if re.match(BUFFERS, master) else None
        if source is None:
            return None
        net = layout.pin_nets.get((comp, source))
    return None


def check_chains(report, settings, lef, layout, chain_file, start=None, added=None):
    if not os.path.exists(chain_file):
        report.check(False, f'chain order {chain_file} is missing')
        return
    layout.pin_nets = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for comp, pin in connections:
            if comp == 'PIN':
                continue
            layout.pin_nets[(comp, pin)] = net
            master = layout.components.get(comp, (None,))[0]
            if master and lef.directions.get(master, {}).get(pin) == 'OUTPUT':
                drivers[net] = (comp, pin)
    port_nets = {pin: net for net, connections in layout.nets.items()
                 for comp, pin in connections if comp == 'PIN'}
    chains = {}
    rows = 0
    with open(chain_file) as handle:
        header = handle.readline().split()
        if header != ['chain', 'position', 'clock', 'instance']:
            report.check(False, f'{chain_file} has no chain header')
            return
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                report.check(False, f'{chain_file}: cannot read "{line.strip()}"')
                return
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
            rows += 1
    clk_chains = int(settings['clk_chains'])
    report.check(sorted(chains) == list(range(clk_chains + 1)), f'{len(chains)} chains, {clk_chains + 1} expected')
    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith('SDFH')}
    listed = [entry[2] for members in chains.values() for entry in members]
    report.check(set(listed) == scan_flops and len(listed) == len(scan_flops),
                 f'{len(listed)} chain places for {len(scan_flops)} scan flops, each once')
    if added is None:
        lengths = [len(chains.get(i, [])) for i in range(clk_chains)]
        report.check(lengths and max(lengths) - min(lengths) <= 1,
                     f'clk chains of {min(lengths)} to {max(lengths)} flops, within one')
    else:
        check_added_flops(report, chains, clk_chains, scan_flops, start, added)
    broken = []
    mixed = []
    for index, members in sorted(chains.items()):
        members.sort()
        want = 'apb_clk' if index == clk_chains else 'clk'
        source = ('PIN', f'scan_in[{index}]')
        for _, clock, name in members:
            if clock != want or trace_clock(layout, lef, drivers, layout.pin_nets.get((name, 'CLK'))) != want:
                mixed.append(f'{name} in chain {index}')
            found, inversions = trace_back(layout, drivers, layout.pin_nets.get((name, 'SI')))
            if found != source or inversions % 2:
                broken.append(f'chain {index} at {name}')
            source = (name, 'QN')
        port = f'scan_out[{index}]'
        found, inversions = trace_back(layout, drivers, port_nets.get(port), skip=port)
        if found != source or inversions % 2:
            broken.append(f'chain {index} does not reach scan_out[{index}]')
        if members and captures_across(layout, lef, drivers, members[-1][2], want):
            broken.append(f'chain {index} ends on {members[-1][2]}, which samples the other clock')
    report.check(not mixed, 'no chain mixes clocks' + (f'; {len(mixed)} flops do, such as {mixed[0]}' if mixed else ''))
    report.check(not broken, 'every chain runs from scan_in through QN to SI to scan_out' +
                 (f'; {len(broken)} breaks, such as {broken[0]}' if broken else ''))
    loose = []
    for name in scan_flops:
        found, inversions = trace_back(layout, drivers, layout.pin_nets.get((name, 'SE')))
        if found != ('PIN', 'scan_en') or inversions % 2:
            loose.append(name)
    report.check(not loose, 'every scan enable is driven from scan_en through buffers' +
                 (f'; {len(loose)} are not, such as {loose[0]}' if loose else ''))


def read_added_flops(path):
    """The scan flops of an ECO's cell listing (cell and master a line, with a header)."""
    flops = set()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ['cell', 'master']:
            raise ValueError(f'{path} has no cell listing header')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                raise ValueError(f'{path}:{number}: cannot read "{line.strip()}"')
            if fields[1].startswith('SDFH'):
                flops.add(fields[0])
    return flops


def check_added_flops(report, chains, clk_chains, scan_flops, start, added):
    """Chain balance after an ECO: the start chains within one, plus the listed new flops."""
    start_flops = {name for name, (master, _) in start.components.items() if master.startswith('SDFH')}
    new = scan_flops - start_flops
    unlisted = sorted(new - added)
    stray = sorted(added - new)
    report.check(not unlisted and not stray,
                 f'{len(new)} scan flops beyond the start, {len(added)} listed as added' +
                 (f'; {len(unlisted)} not listed, such as {unlisted[0]}' if unlisted else '') +
                 (f'; {len(stray)} listed but not new, such as {stray[0]}' if stray else ''))

    # Take the listed flops out of each chain, so that the stitching's own balance is judged
    lengths = []
    grown = []
    for index in range(clk_chains):
        members = [entry[2] for entry in chains.get(index, [])]
        extra = sum(name in added for name in members)
        lengths.append(len(members) - extra)
        if extra:
            grown.append(f'chain {index} +{extra}')
    longest = max(len(chains.get(i, [])) for i in range(clk_chains))
    report.check(lengths and max(lengths) - min(lengths) <= 1,
                 f'clk chains of {min(lengths)} to {max(lengths)} start flops, within one, '
                 f'and {sum(name in added for name in scan_flops)} added flops '
                 f'({", ".join(grown) or "none in a clk chain"}), so the longest has {longest}')


def trace_back(layout, drivers, net, skip=None):
    """Follow a net back through buffers and inverters: the driving pin and the inversions."""
    inversions = 0
    for _ in range(32):
        for comp, pin in layout.nets.get(net, []):
            if comp == 'PIN' and pin != skip:
                return ('PIN', pin), inversions
        driver = drivers.get(net)
        if driver is None:
            return None, inversions
        master = layout.components[driver[0]][0]
        if not re.match(BUFFERS, master):
            return driver, inversions
        inversions += bool(re.match(INVERTERS, master))
        net = layout.pin_nets.get((driver[0], 'A'))
    return None, inversions


def captures_across(layout, lef, drivers, name, own):
    """True where a flop samples a register of the other clock within a few gates."""
    frontier = [layout.pin_nets.get((name, 'D'))]
    seen = set()
    for _ in range(6):
        following = []
        for net in frontier:
            if net is None or net in seen or net not in drivers:
                continue
            seen.add(net)
            comp, _ = drivers[net]
            master = layout.components[comp][0]
            clock_pin = 'CLK' if 'CLK' in lef.directions.get(master, {}) else 'rclk' \
                if 'rclk' in lef.directions.get(master, {}) else None
            if clock_pin:
                if trace_clock(layout, lef, drivers, layout.pin_nets.get((comp, clock_pin))) != own:
                    return True
                continue
            for pin, direction in lef.directions.get(master, {}).items():
                if direction == 'INPUT':
                    following.append(layout.pin_nets.get((comp, pin)))
        frontier = following
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('placed', help='placed DEF')
    parser.add_argument('--start', required=True, help='DEF of the floorplan with the scan flops')
    parser.add_argument('--chains', required=True, help='chain order written by the stitching')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--added-flops', help='cell listing of an ECO, whose new scan flops the chains '
                        'carry beyond their start balance')
    parser.add_argument('--pending', help='signoff/pending, whose project rows may hold a miss of this check')
    parser.add_argument('--outline-start', help='DEF of the start whose netlist fixed the outline at RTL freeze, '
                        'for a layout that keeps that outline with a netlist of its own')
    args = parser.parse_args()
    listed = read_pending(args.pending) if args.pending else {}
    report = Report(listed=listed)
    try:
        settings = read_settings(args.settings)
        print(f'check_floorplan: reading {args.placed}')
        layout = Def(args.placed)
        print(f'check_floorplan: {len(layout.components)} components, {len(layout.pins)} pins, '
              f'{len(layout.nets)} nets')
        print(f'check_floorplan: reading {args.start}')
        start = Def(args.start)
        outline_start = None
        if args.outline_start:
            print(f'check_floorplan: reading {args.outline_start}')
            outline_start = Def(args.outline_start)

        # Read the cell views of every threshold-voltage flavour that either DEF places
        masters = [master for master, _ in list(layout.components.values()) + list(start.components.values())]
        if outline_start:
            masters += [master for master, _ in outline_start.components.values()]
        lef = Lef([os.path.join(platform_dir(), 'lef', 'asap7_tech_1x_201209.lef')] +
                  kit_lefs(settings, cell_flavours(masters)))

        width, height = check_outline(report, settings, layout)
        if outline_start:
            check_utilisation(report, settings, lef, outline_start, width, height, own_start=start)
        else:
            check_utilisation(report, settings, lef, start, width, height)
        geometry = check_bands(report, settings, lef, layout, start, height)
        check_macros(report, settings, lef, layout, geometry)
        check_pins(report, settings, layout, width, height)
        check_m7(report, settings, lef, layout, width)
        check_layers(report, settings, layout)
        check_inside_die(report, lef, layout)
        added = read_added_flops(args.added_flops) if args.added_flops else None
        check_chains(report, settings, lef, layout, args.chains, start, added)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'check_floorplan: cannot read the inputs: {error!r}')
        print('check_floorplan: FAIL')
        return 1
    for key in report.unneeded:
        print(f'check_floorplan: MISS {args.pending} lists {key}, but its check passes; remove the row')
        report.misses += 1
    if report.misses:
        print(f'check_floorplan: FAIL, {report.misses} misses')
        return 1
    if report.held:
        print(f'check_floorplan: PASS with {len(report.held)} misses that signoff/pending lists: '
              f'{", ".join(report.held)}')
        return 0
    print('check_floorplan: PASS')
    return 0


def read_pending(path):
    """Rows of signoff/pending whose key has no colon, which are the project's own."""
    listed = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if words and not words[0].startswith('#') and ':' not in words[0]:
            listed[words[0]] = words[1].strip() if len(words) > 1 else ''
    return listed


if __name__ == '__main__':
    sys.exit(main())
