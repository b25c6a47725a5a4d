#!/usr/bin/env python3
"""Spare cells of the placed or routed block against their pattern."""

import argparse
import os
import sys

from check_floorplan import Report, is_physical, overlap, trace_back
from flow_settings import ROW, cell_flavours, kit_lefs, number, platform_dir, read_settings
from layout_views import Def, Lef, cell_box

FLOP_PINS = ('CLK', 'SE', 'SI')


class Pattern:
    """Kinds, tie cell, reach and groups of the spare pattern file."""

    def __init__(self, path):
        self.kinds = {}
        self.tie = None
        self.reach = None
        self.groups = []
        self.spacing = None
        self.cover = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, start=1):
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'kind' and len(words) == 5 and words[3].isdigit():
                    self.kinds.setdefault(words[1], []).append((words[2], int(words[3]), words[4]))
                elif words[0] == 'tie' and len(words) == 3:
                    self.tie = (words[1], words[2])
                elif words[0] == 'reach' and len(words) == 2:
                    self.reach = float(words[1])
                elif words[0] == 'spacing' and len(words) == 2:
                    self.spacing = float(words[1])
                elif words[0] == 'cover' and len(words) == 5:
                    self.cover.append(tuple(float(word) for word in words[1:]))
                elif words[0] == 'group' and len(words) >= 5:
                    self.groups.append((words[1], words[2], words[3], words[4:]))
                else:
                    raise ValueError(f'{path}:{line_number}: cannot read "{line.strip()}"')
        if self.tie is None or self.reach is None or self.spacing is None or not self.cover or not self.groups:
            raise ValueError(f'{path} gives no tie cell, reach, spacing, covered area or group')
        for name, _, _, kinds in self.groups:
            missing = [kind for kind in kinds if kind not in self.kinds]
            if missing:
                raise ValueError(f'{path}: group {name} names no kind {missing[0]}')

    def cells(self, group):
        """The group's instance names and masters, tie cell first."""
        name, _, _, kinds = group
        cells = {f'spare_{name}_{self.tie[1]}': self.tie[0]}
        for kind in kinds:
            for master, count, tag in self.kinds[kind]:
                for index in range(count):
                    cells[f'spare_{name}_{tag}{index}'] = master
        return cells


RECORD_HEADER = ['cell', 'master', 'group', 'pin', 'net']


def read_record(path):
    """Connections of a metal-only change: (line, cell, master, group, pin, net) for each pin."""
    entries = []
    seen = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            fields = line.rstrip('\n').split('\t')
            if line_number == 1:
                if fields != RECORD_HEADER:
                    raise ValueError(f'{path}:1: expected the header {" ".join(RECORD_HEADER)}')
                continue
            if len(fields) != 5 or not all(fields[index] for index in (0, 1, 3, 4)) or \
                    any(field != ''.join(field.split()) for field in fields):
                raise ValueError(f'{path}:{line_number}: cannot read "{line.strip()}"')
            cell, master, group, pin, net = fields
            if (cell, pin) in seen:
                raise ValueError(f'{path}:{line_number}: {cell}/{pin} is given twice')
            seen.add((cell, pin))
            entries.append((line_number, cell, master, group, pin, net))
    if not any(group for _, _, _, group, _, _ in entries):
        raise ValueError(f'{path} names no spare cell')
    return entries


def read_rows(path):
    """The standard-cell rows of a DEF as (x0, y, x1) in um."""
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ('COMPONENTS', 'NETS'):
                break
    if units is None or not rows:
        raise ValueError(f'{path} has no UNITS or no ROW')
    return [(x0 / units, y / units, x1 / units) for x0, y, x1 in rows]


def coordinate(layout, value, axis):
    """A number of um, or the middle of a port's pin along the axis."""
    try:
        return float(value)
    except ValueError:
        pass
    boxes = layout.pins.get(value)
    if not boxes:
        raise ValueError(f'the pattern names port {value}, which the DEF has no pin for')
    _, (x0, y0, x1, y1) = boxes[0]
    return (x0 + x1) / 2 if axis == 'x' else (y0 + y1) / 2


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def connect_pins(layout, lef):
    """Net of every instance pin and driver of every net, for tracing."""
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
    return drivers


def check_groups(report, pattern, layout):
    """Kinds and counts of every group, and no spare beyond the pattern."""
    expected = {}
    for group in pattern.groups:
        cells = pattern.cells(group)
        expected.update(cells)
        present = [name for name in cells if name in layout.components]
        wrong = [name for name in present if layout.components[name][0] != cells[name]]
        kinds = ' '.join(group[3])
        report.check(len(present) == len(cells) and not wrong,
                     f'group {group[0]}: {len(present)} of its {len(cells)} cells ({kinds} and tie)' +
                     (f', {len(wrong)} of another master, such as {wrong[0]} '
                      f'({layout.components[wrong[0]][0]})' if wrong else ''))
    stray = sorted(name for name in layout.components if name.startswith('spare_') and name not in expected)
    report.check(not stray, 'no spare instance outside the pattern' +
                 (f'; {len(stray)} beyond it, such as {stray[0]}' if stray else ''))
    return {name: master for name, master in expected.items()
            if name in layout.components and layout.components[name][0] == master}


def macro_keepouts(layout, lef, macros, halo):
    """Every macro's outline grown by its keep-out."""
    keepouts = []
    for master, place in layout.components.values():
        if place and master in macros:
            box = cell_box(place, lef.sizes[master])
            keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    return keepouts


def check_places(report, pattern, layout, lef, present, keepouts, halo):
    """Reach, fixed status and keep-outs of every placed spare; the groups' placed centres."""
    centres = {}
    unfixed = []
    inside = []
    for group in pattern.groups:
        name = group[0]
        place = (coordinate(layout, group[1], 'x'), coordinate(layout, group[2], 'y'))
        cells = [cell for cell in pattern.cells(group) if cell in present]
        if not cells:
            continue
        boxes = {}
        for cell in cells:
            master, placement = layout.components[cell]
            if placement is None:
                unfixed.append(f'{cell} unplaced')
                continue
            if placement[3] != 'FIXED':
                unfixed.append(f'{cell} {placement[3]}')
            boxes[cell] = cell_box(placement, lef.sizes[master])
            if any(overlap(boxes[cell], keepout) > 1e-6 for keepout in keepouts):
                inside.append(cell)
        if not boxes:
            continue
        far = max(boxes, key=lambda cell: manhattan(centre(boxes[cell]), place))
        distance = manhattan(centre(boxes[far]), place)
        report.check(distance <= pattern.reach + 1e-6,
                     f'group {name} within {pattern.reach} um of ({place[0]:.2f}, {place[1]:.2f}), '
                     f'farthest {far} at {distance:.2f} um')
        outline = (min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
                   max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values()))
        centres[name] = (centre(outline), place)
    placed = sum(len([cell for cell in pattern.cells(group) if cell in present]) for group in pattern.groups)
    report.check(not unfixed, f'every spare cell FIXED ({placed} cells)' +
                 (f'; {len(unfixed)} not, such as {unfixed[0]}' if unfixed else ''))
    report.check(keepouts and not inside,
                 f'no spare on a macro or its {halo} um keep-out ({len(keepouts)} macros)' +
                 (f'; {len(inside)} on one, such as {inside[0]}' if inside else ''))
    return centres


def check_spacing(report, centres, rows, keepouts, limit, step, cover):
    """Nearest neighbour of every group, and the farthest covered site from any group."""
    if len(centres) < 2:
        report.check(False, f'{len(centres)} groups placed, so the spacing cannot be measured')
        return
    print('check_spares: group   placed centre      shift  nearest  distance')
    for name, (here, place) in centres.items():
        neighbour = min((other for other in centres if other != name),
                        key=lambda other: manhattan(here, centres[other][0]))
        print(f'check_spares: {name:6s} ({here[0]:6.2f}, {here[1]:6.2f}) {manhattan(here, place):6.2f}  '
              f'{neighbour:7s} {manhattan(here, centres[neighbour][0]):7.2f}')

    # Sample every row at its middle, every step um along it, inside the covered areas and
    # away from the macros
    placed = [here for here, _ in centres.values()]
    names = list(centres)
    worst = (-1.0, None, None)
    samples = 0
    for x0, y, x1 in rows:
        middle = y + ROW / 2
        across = [abs(middle - here[1]) for here in placed]
        x = x0 + step / 2
        while x < x1:
            if any(c[0] <= x <= c[2] and c[1] <= middle <= c[3] for c in cover) and \
                    not any(k[0] <= x <= k[2] and k[1] <= middle <= k[3] for k in keepouts):
                samples += 1
                distance, index = min((a + abs(x - p[0]), i) for i, (a, p) in enumerate(zip(across, placed)))
                if distance > worst[0]:
                    worst = (distance, (x, middle), names[index])
            x += step
    if worst[1] is None:
        report.check(False, 'no core site to measure the spacing on')
        return
    (x, y), group = worst[1], worst[2]
    report.check(worst[0] <= limit,
                 f'every covered site within {limit} um of a group: farthest {worst[0]:.2f} um, at '
                 f'({x:.2f}, {y:.2f}) with {group} nearest ({samples} sites sampled every {step} um)')


def check_ties(report, pattern, layout, lef, present, used):
    """Every spare input on its own group's tie net, driven by its own tie cell, but for
    the pins that the change's record takes off it."""
    for group in pattern.groups:
        name = group[0]
        cells = [cell for cell in pattern.cells(group) if cell in present]
        tie_cell = f'spare_{name}_{pattern.tie[1]}'
        tie_net = f'spare_{name}_tie'
        connections = layout.nets.get(tie_net)
        if connections is None:
            report.check(False, f'group {name}: no tie net {tie_net}')
            continue
        drivers = [(comp, pin) for comp, pin in connections if comp != 'PIN' and
                   lef.directions.get(layout.components.get(comp, ('',))[0], {}).get(pin) == 'OUTPUT']
        loose = []
        taken = 0
        for cell in cells:
            if cell == tie_cell:
                continue
            master = layout.components[cell][0]
            flop = master.startswith('SDF')
            for pin, direction in lef.directions[master].items():
                if direction != 'INPUT' or (flop and pin in FLOP_PINS):
                    continue
                if pin in used.get(cell, {}):
                    taken += 1
                    continue
                net = layout.pin_nets.get((cell, pin))
                if net != tie_net:
                    loose.append(f'{cell}/{pin} on {net or "no net"}')
        foreign = [f'{comp}/{pin}' for comp, pin in connections if comp == 'PIN' or comp not in cells]
        tie_row = layout.components[tie_cell][1][1] if tie_cell in present and layout.components[tie_cell][1] else None
        rows = {layout.components[cell][1][1] for cell in cells if cell != tie_cell and layout.components[cell][1]}
        report.check(drivers == [(tie_cell, 'L')] and not loose and not foreign and tie_row in rows,
                     f'group {name}: {len(connections) - 1} inputs tied to {tie_net}, driven by {tie_cell} '
                     f'in the group\'s row' + (f', {taken} taken off by the record' if taken else '') +
                     (f'; driven by {", ".join(c + "/" + p for c, p in drivers) or "nothing"}'
                      if drivers != [(tie_cell, 'L')] else '') +
                     (f'; {len(loose)} inputs not tied, such as {loose[0]}' if loose else '') +
                     (f'; {len(foreign)} pins of other cells, such as {foreign[0]}' if foreign else '') +
                     ('' if tie_row in rows else '; the tie cell stands apart'))


def check_record(report, pattern, layout, lef, record):
    """Every pin of the record on the net that it gives, and each spare of it in its own
    group. Returns the recorded pins of the spares, and every recorded pin."""
    spares = {}
    for group in pattern.groups:
        for cell, master in pattern.cells(group).items():
            spares[cell] = (group[0], master)
    used = {}
    lines = {}
    for line_number, cell, master, group, pin, net in record:
        lines.setdefault(cell, []).append((line_number, master, group, pin, net))
    for cell, entries in lines.items():
        found = []
        component = layout.components.get(cell)
        for line_number, master, group, pin, net in entries:
            if group and spares.get(cell, (None,))[0] != group:
                found.append(f'line {line_number} gives group {group}, which has no spare {cell}')
            elif group and spares[cell][1] != master:
                found.append(f'line {line_number} gives {master}, the pattern {spares[cell][1]}')
            elif not group and cell in spares:
                found.append(f'line {line_number} gives no group for a spare of {spares[cell][0]}')
            if component is None:
                found.append(f'line {line_number}: no such cell in the DEF')
                continue
            if component[0] != master:
                found.append(f'line {line_number}: {component[0]} in the DEF, not {master}')
            elif pin not in lef.directions[master]:
                found.append(f'line {line_number}: {master} has no pin {pin}')
            else:
                actual = layout.pin_nets.get((cell, pin))
                if actual != net:
                    found.append(f'line {line_number}: {pin} on {actual or "no net"} in the DEF, not {net}')
            if group:
                used.setdefault(cell, {})[pin] = net
        kind = f'spare of {entries[0][2]}' if entries[0][2] else 'existing cell'
        pins = ' '.join(f'{pin}={net}' for _, _, _, pin, net in entries)
        report.check(not found, f'recorded {cell} ({kind}): {pins}' + (f'; {"; ".join(found)}' if found else ''))
    return used, {(cell, pin) for _, cell, _, _, pin, _ in record}


def check_unrecorded(report, pattern, layout, lef, present, used, recorded):
    """Every spare that the record does not take as placed: inputs on the group's tie net,
    gate outputs on no net, and a flop's QN on its chain alone."""
    gates = flops = connected = 0
    for group in pattern.groups:
        tie_net = f'spare_{group[0]}_tie'
        for cell in pattern.cells(group):
            master = present.get(cell)
            if master is None or master == pattern.tie[0]:
                continue
            flop = master.startswith('SDF')
            flops += flop
            gates += not flop
            listed = used.get(cell, {})
            found = []
            for pin, direction in sorted(lef.directions[master].items()):
                net = layout.pin_nets.get((cell, pin))
                if direction == 'INPUT' and pin not in listed and not (flop and pin in FLOP_PINS):
                    if net != tie_net:
                        found.append(f'{pin} on {net or "no net"}')
                elif direction == 'OUTPUT' and flop:
                    # The chain's next stage is the one load of QN, beside the pins that the
                    # record puts on it when the flop itself is recorded
                    loads = [load for load in layout.nets.get(net, []) if load != (cell, pin) and
                             not (listed and load in recorded)]
                    if len(loads) != 1:
                        found.append(f'{pin} drives {len(loads)} pins of {net or "no net"} besides the record, '
                                     f'where its chain takes one')
                elif direction == 'OUTPUT' and pin not in listed and net is not None:
                    found.append(f'{pin} on {net}')
            if found:
                connected += not listed
                what = 'beyond the record' if listed else 'but not in the record'
                report.check(False, f'{cell} connected {what}: {", ".join(found)}')
    report.check(not connected, f'{gates} spare gates and {flops} flops: {len(used)} taken as the record gives, '
                 f'{connected} connected outside it')


def check_flops(report, layout, drivers, present, chain_file, clock, scan_enable):
    """Every spare flop in one chain, on the free decoder clock and on scan_en."""
    listed = {}
    with open(chain_file) as handle:
        header = handle.readline().split()
        if header != ['chain', 'position', 'clock', 'instance']:
            raise ValueError(f'{chain_file} has no chain header')
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                raise ValueError(f'{chain_file}:{line_number}: cannot read "{line.strip()}"')
            listed.setdefault(fields[3], []).append((fields[0], fields[2]))
    flops = sorted(cell for cell, master in present.items() if master.startswith('SDF'))
    for flop in flops:
        chains = listed.get(flop, [])
        clock_source, clock_inversions = trace_back(layout, drivers, layout.pin_nets.get((flop, 'CLK')))
        enable_source, enable_inversions = trace_back(layout, drivers, layout.pin_nets.get((flop, 'SE')))
        in_driver = drivers.get(layout.pin_nets.get((flop, 'SI')))
        out_net = layout.pin_nets.get((flop, 'QN'))
        clock_ok = clock_source == ('PIN', clock) and clock_inversions % 2 == 0
        enable_ok = enable_source == ('PIN', scan_enable) and enable_inversions % 2 == 0
        stitched = in_driver is not None and out_net is not None and len(layout.nets[out_net]) > 1
        report.check(len(chains) == 1 and chains[0][1] == clock and clock_ok and enable_ok and stitched,
                     f'{flop} in ' + (f'chain {chains[0][0]}' if len(chains) == 1 else f'{len(chains)} chains') +
                     f', CLK from {clock_source[1] if clock_source else "nothing"}' +
                     ('' if clock_ok else f' (not the free {clock})') +
                     f', SE from {enable_source[1] if enable_source else "nothing"}' +
                     ('' if enable_ok else f' (not {scan_enable})') +
                     ('' if stitched else ', SI or QN not stitched'))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='placed or routed DEF')
    parser.add_argument('--pattern', default='flow/spares.txt')
    parser.add_argument('--chains', required=True, help='chain order written by the stitching')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--max-distance', type=float,
                        help='largest distance in um from a covered site to the nearest group; the pattern\'s spacing')
    parser.add_argument('--grid', type=float, default=0.108, help='sampling step along a row in um')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--used', help='connection record of a metal-only change, whose spares may be connected '
                        'as it lists')
    args = parser.parse_args()
    report = Report('check_spares')
    try:
        settings = read_settings(args.settings)
        halo = number(settings, 'macro_halo')
        pattern = Pattern(args.pattern)
        print(f'check_spares: {args.pattern} gives {len(pattern.groups)} groups of kinds '
              f'{" ".join(sorted(pattern.kinds))}, reach {pattern.reach} um')
        print(f'check_spares: reading {args.layout}')
        layout = Def(args.layout)
        rows = read_rows(args.layout)
        print(f'check_spares: {len(layout.components)} components, {len(layout.nets)} nets, {len(rows)} rows')
        masters = [master for master, _ in layout.components.values()]
        lef = Lef([os.path.join(platform_dir(), 'lef', 'asap7_tech_1x_201209.lef')] +
                  kit_lefs(settings, cell_flavours(masters)))
        unknown = sorted({master for master in masters if master not in lef.sizes})
        if unknown:
            raise ValueError(f'no LEF view of {unknown[0]}')
        drivers = connect_pins(layout, lef)

        # Kinds, places and spacing
        present = check_groups(report, pattern, layout)
        macros = (settings['input_macro'], settings['lane_macro'])
        keepouts = macro_keepouts(layout, lef, macros, halo)
        centres = check_places(report, pattern, layout, lef, present, keepouts, halo)
        limit = args.max_distance if args.max_distance is not None else pattern.spacing
        check_spacing(report, centres, rows, keepouts, limit, args.grid, pattern.cover)

        # Spares that a change has taken
        used, recorded = {}, set()
        if args.used:
            record = read_record(args.used)
            print(f'check_spares: {args.used} gives {len(record)} connections')
            used, recorded = check_record(report, pattern, layout, lef, record)

        # Ties, connections and flops
        check_ties(report, pattern, layout, lef, present, used)
        check_unrecorded(report, pattern, layout, lef, present, used, recorded)
        flops = check_flops(report, layout, drivers, present, args.chains, args.clock, args.scan_enable)

        # Count the spares against the standard cells
        standard = sum(lef.sizes[master][0] * lef.sizes[master][1] for master in masters
                       if not is_physical(master) and master not in macros)
        spare = sum(lef.sizes[master][0] * lef.sizes[master][1] for master in present.values())
        ties = sum(1 for master in present.values() if master == pattern.tie[0])
        print(f'check_spares: {len(present)} spare cells ({len(present) - len(flops) - ties} gates, '
              f'{len(flops)} flops, {ties} ties) in {len(centres)} groups, {spare:.2f} um2, '
              f'{100 * spare / standard:.3f}% of {standard:.1f} um2 of standard cells')
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'check_spares: cannot read the inputs: {type(error).__name__}: {error}')
        print('check_spares: FAIL')
        return 1
    if report.misses:
        print(f'check_spares: FAIL, {report.misses} misses')
        return 1
    print('check_spares: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
