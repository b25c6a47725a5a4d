#!/usr/bin/env python3
"""Outline, columns and strips from the synthesized netlist."""

import argparse
import fnmatch
import math
import re
import sys

from flow_settings import (ROW, SITE, band_rects, cell_flavours, kit_lefs, lef_sizes, number, read_settings,
                           rects_area, settings_layout, tcl_pairs)

WIDTH_STEP = 1.728

# Units by the first level of the instance path
MODULES = {'u_llr_in': 'scd_llr_in', 'g_lane[*]': 'scd_lane (all lanes)', 'u_config': 'scd_config',
           'u_result': 'scd_result', 'u_apb': 'scd_apb'}


def netlist_cells(path):
    """Yield (cell, instance) for every cell instance of a flat netlist."""
    pattern = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\(')
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            yield match.group(1), match.group(2).lstrip('\\')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--update', action='store_true', help='write the outline into the settings file')
    parser.add_argument('--spares', help='a spare pattern whose cells count with the netlist\'s')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(kit_lefs(settings, cell_flavours(cell for cell, _ in netlist_cells(args.netlist))))
    target = number(settings, 'target_utilisation')
    margin_x = number(settings, 'core_margin_x')
    margin_y = number(settings, 'core_margin_y')
    margin_rows = round(margin_y / ROW)
    plain = settings['plain_flop']
    scan = settings['scan_flop']
    macros = (settings['input_macro'], settings['lane_macro'])
    units = {band: patterns.split() for band, patterns in tcl_pairs(settings['unit_patterns']).items()}

    # Sum the areas by unit, with every plain flop counted as its scan twin
    print('outline: reading', args.netlist)
    area = {name: 0.0 for name in list(units) + ['top']}
    macro_area = {name: 0.0 for name in area}
    counts = {}
    module_cells = {}
    for cell, instance in netlist_cells(args.netlist):
        if cell not in sizes:
            sys.exit(f'outline: no LEF size for {cell} ({instance})')
        width, height = sizes[scan if cell == plain else cell]
        unit = next((name for name, patterns in units.items()
                     if any(fnmatch.fnmatchcase(instance, p) for p in patterns)), 'top')
        if cell in macros:
            macro_area[unit] += width * height
        else:
            area[unit] += width * height
            module = re.sub(r'\[\d+\]', '[*]', instance.split('.')[0])
            module_cells[module if module in MODULES else 'top'] = \
                module_cells.get(module if module in MODULES else 'top', 0) + 1
        counts[cell] = counts.get(cell, 0) + 1
    cells = sum(n for cell, n in counts.items() if cell not in macros)
    flops = counts.get(plain, 0)
    swap = flops * (sizes[scan][0] - sizes[plain][0]) * ROW
    cell_area = sum(area.values())
    all_macros = sum(macro_area.values())
    total = cell_area + all_macros
    lanes = len({re.match(r'g_lane\[(\d+)\]', name).group(1) for cell, name in netlist_cells(args.netlist)
                 if cell == settings['lane_macro']})
    if lanes != int(settings['lane_count']):
        sys.exit(f'outline: the netlist has {lanes} lanes and {settings["settings_file"]} lays out '
                 f'{settings["lane_count"]}')
    print(f'outline: {cells} cells, {flops} of them {plain}; the scan swap adds {swap:.1f} um2')
    print('outline: cells by unit: ' + ', '.join(f'{MODULES.get(module, "top level")} {count}'
                                                 for module, count in sorted(module_cells.items())))

    # Add the spare groups, each to the unit of the band that holds its place
    spare_area = {name: 0.0 for name in area}
    if args.spares:
        spare_area, spare_cells = pattern_area(args.spares, sizes, settings, lanes)
        cells += spare_cells
        print(f'outline: {spare_cells} spare cells of {args.spares}, {sum(spare_area.values()):.1f} um2')
    for name in area:
        area[name] += spare_area[name]
        print(f'outline:   {name:8s} cells {area[name]:9.1f} um2  macros {macro_area[name]:8.1f} um2'
              f'{f"  (spares {spare_area[name]:.1f})" if args.spares else ""}')
    cell_area = sum(area.values())
    total = cell_area + all_macros
    print(f'outline: cells {cell_area:.1f} + macros {all_macros:.1f} = {total:.1f} um2')

    # Width: a 1:2 rectangle of the core area, to the nearest multiple of 1.728 um
    core_needed = total / target
    ideal = math.sqrt(core_needed / 2)
    nearest = round(ideal / WIDTH_STEP)
    print(f'outline: core at {100 * target:.0f}% = {core_needed:.1f} um2; a 1:2 rectangle of it is '
          f'{ideal:.3f} um wide, nearest multiple {nearest} x {WIDTH_STEP} = {nearest * WIDTH_STEP:.3f} um')

    # Strips: the input macros stand on the first line of the macro grid inside the core,
    # and the input strip ends on the grid above them. The control strip is at least as
    # tall as its area at the target density needs, and taller where that evens out the
    # bands.
    grid_y = number(settings, 'macro_grid_y')
    input_bottom = math.ceil(margin_y / grid_y - 1e-6) * grid_y
    input_height = math.ceil((input_bottom + sizes[settings['input_macro']][1]) / grid_y - 1e-6) * grid_y
    strip_rows = round((input_height - margin_y) / ROW)
    control = area['control'] + area['top']
    lane = area['lanes'] / lanes + macro_area['lanes'] / lanes
    contents = [area['input'] + macro_area['input']] + [lane] * lanes + [control]

    # Split the core so that the fullest band is as low as it goes, then the next. The outer
    # columns are L-shaped: narrower beside the input strip, so that the strip can be wider
    # than the two inner columns, and wider above it. Two lanes have the outer columns alone,
    # each half the core wide. The lane bands' heights are fixed by the strips, so each
    # band's density is worked out directly here.
    def best_split(rows, core_sites, control_rows):
        core_width = core_sites * SITE
        strip = strip_rows * ROW
        middle = (rows - strip_rows - control_rows) * ROW
        control_density = control / (core_width * control_rows * ROW)
        found = None
        inner_widths = range(core_sites // 8, core_sites // 2) if lanes == 4 else [0]
        for inner in inner_widths:
            outer = core_sites // 2 - inner if lanes == 4 else core_sites // 2
            inner_density = lane / (inner * SITE * middle) if inner else 0.0
            for foot in range(outer // 4, outer):
                outer_density = lane / ((foot * strip + outer * middle) * SITE)
                input_density = contents[0] / ((core_width - 2 * foot * SITE) * strip)
                ranked = sorted((control_density, inner_density, outer_density, input_density), reverse=True)
                if found is None or ranked < found[0]:
                    found = (ranked, (foot, outer, inner))
        return found[0], found[1]

    # Try the widths around the ideal one, each with the heights within 1% of 1:2 (1.99 to
    # 2.01 times the width, whole rows), and keep the outline whose rows start nearest the
    # target utilisation, on either side of it. A row is left empty along the south and
    # north edges, so that the edge rails and their vias stay inside the die; the starting
    # utilisation counts the rows between them. The bands are split as evenly as the columns
    # allow. A band may start a little above the whole block where the data flow puts more
    # logic there, up to band_density_limit.
    band_limit = number(settings, 'band_density_limit')
    candidates = []
    for steps in (nearest - 1, nearest, nearest + 1, nearest + 2):
        width = steps * WIDTH_STEP
        core_sites = round((width - 2 * margin_x) / SITE)
        core_width = core_sites * SITE
        least_control = math.ceil(control / (band_limit * core_width * ROW))
        for rows in range(math.ceil(1.99 * width / ROW), math.floor(2.01 * width / ROW) + 1):
            core_rows = rows - 2 * margin_rows
            util = total / (core_width * core_rows * ROW)
            worst, columns, control_rows = min(best_split(core_rows, core_sites, control_rows) + (control_rows,)
                                               for control_rows in range(least_control, least_control + 12))
            worst = worst[0]
            print(f'outline:   W {width:8.3f} ({steps} x {WIDTH_STEP})  {rows} rows  H {rows * ROW:8.3f}  '
                  f'1 : {rows * ROW / width:.3f}  utilisation {100 * util:.2f}%  fullest band {100 * worst:.2f}% '
                  f'(outer {columns[1]} sites, {columns[0]} beside the strip, inner {columns[2]}, '
                  f'control {control_rows} rows)')
            candidates.append((worst > band_limit, round(abs(util - target), 6), abs(rows * ROW / width - 2), width,
                               rows, columns, control_rows, core_width, worst))

    # Take the outline whose bands all fit and whose rows start nearest the target, and the
    # one nearest 1:2 after that
    over, _, _, width, rows, columns, control_rows, core_width, worst = min(candidates)
    height = rows * ROW
    core = core_width * (rows - 2 * margin_rows) * ROW
    layout = band_rects(margin_x, height, columns, strip_rows, control_rows, margin_y, lanes)
    print(f'outline: input strip {strip_rows} rows ({input_height:.2f} um), control strip '
          f'{control_rows} rows for {control:.1f} um2 (top-level cells counted there)')
    print(f'outline: chosen W {width:.3f} um and {rows} rows: outer columns {columns[1]} sites, '
          f'{columns[0]} beside the input strip, inner columns {columns[2]} sites')
    print(f'outline: die {width:.3f} x {height:.3f} um = {width * height:.1f} um2 (1 : {height / width:.3f}), '
          f'{rows - 2 * margin_rows} rows, core {core:.1f} um2, '
          f'starting utilisation {total:.1f} / {core:.1f} = {100 * total / core:.2f}% '
          f'({100 * total / (core_width * height):.2f}% over the full height)')
    for content, (name, rects) in zip(contents, layout['bands']):
        shape = '  '.join(f'x {x0:7.3f} to {x1:7.3f} y {y0:7.2f} to {y1:7.2f}' for x0, y0, x1, y1 in rects)
        print(f'outline:   {name:14s} {content:8.1f} um2 in {rects_area(rects):8.1f} um2  '
              f'{100 * content / rects_area(rects):.2f}%  {shape}')
    values = {
        'die_width': f'{width:.3f}', 'die_height': f'{height:.3f}',
        'outer_column_sites': columns[1], 'outer_foot_sites': columns[0], 'inner_column_sites': columns[2],
        'input_strip_rows': strip_rows, 'control_strip_rows': control_rows, 'm9_pitch': f'{width / 8:.3f}',
    }
    print('outline: settings')
    for name, value in values.items():
        print(f'set {name} {value}')
    if args.update:
        update_settings(settings['settings_file'], values)
        print(f'outline: wrote the settings into {settings["settings_file"]}')
    if over:
        print(f'outline: FAIL, the fullest band is {100 * worst:.2f}%, above {100 * band_limit:.0f}%')
        return 1
    return 0


def pattern_area(path, sizes, settings, lanes):
    """Spare cell area of a pattern by unit, from the band that holds each group's place."""
    kinds = {}
    tie = None
    groups = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'kind':
            kinds.setdefault(words[1], []).append((words[2], int(words[3])))
        elif words[0] == 'tie':
            tie = words[1]
        elif words[0] == 'group':
            groups.append((words[2], words[3], words[4:]))
    if tie is None or not groups:
        sys.exit(f'outline: {path} gives no tie cell or group')
    layout = settings_layout(settings, number(settings, 'die_height'))
    names = ['input'] + ['lanes'] * lanes + ['control']
    area = {name: 0.0 for name in ('input', 'lanes', 'control', 'top')}
    count = 0
    for x, y, group_kinds in groups:
        cells = [(tie, 1)] + [cell for kind in group_kinds for cell in kinds[kind]]
        group_area = sum(sizes[master][0] * sizes[master][1] * n for master, n in cells)
        count += sum(n for _, n in cells)
        unit = 'control'
        if x.replace('.', '').isdigit() and y.replace('.', '').isdigit():
            point = (float(x), float(y))
            for name, (_, rects) in zip(names, layout['bands']):
                if any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in rects):
                    unit = name
                    break
        area[unit] += group_area
    return area, count


def update_settings(path, values):
    """Replace the value of each named plain `set` line of a Tcl settings file."""
    text = open(path).read()
    for name, value in values.items():
        text, count = re.subn(rf'^set {name} .*$', f'set {name} {value}', text, flags=re.M)
        if count != 1:
            raise SystemExit(f'outline: {path} has {count} lines that set {name}, one expected')
    open(path, 'w').write(text)


if __name__ == '__main__':
    sys.exit(main())
