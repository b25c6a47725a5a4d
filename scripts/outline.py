#!/usr/bin/env python3
"""Outline, columns and strips from the synthesized netlist."""

import argparse
import fnmatch
import math
import re
import sys

from flow_settings import kit_lefs, lef_sizes, number, read_settings, tcl_pairs

SITE = 0.054
ROW = 0.270
WIDTH_STEP = 1.728


def netlist_cells(path):
    """Yield (cell, instance) for every cell instance of a flat netlist."""
    pattern = re.compile(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\(')
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            yield match.group(1), match.group(2).lstrip('\\')


def bands(rows, outer, inner, plan):
    """Return [(name, x0, x1, y0, y1, content)] for a core of this many rows."""
    margin = plan['margin_x']
    height = rows * ROW
    control_bottom = height - plan['control_rows'] * ROW
    strip_top = plan['input_rows'] * ROW
    edges = [margin]
    for sites in (outer, inner, inner, outer):
        edges.append(edges[-1] + sites * SITE)
    lane = plan['lane_cells'] + plan['lane_macros']
    return [
        ('input strip', edges[1], edges[3], 0.0, strip_top, plan['input_cells'] + plan['input_macros']),
        ('lane 0 column', edges[0], edges[1], 0.0, control_bottom, lane),
        ('lane 1 column', edges[1], edges[2], strip_top, control_bottom, lane),
        ('lane 2 column', edges[2], edges[3], strip_top, control_bottom, lane),
        ('lane 3 column', edges[3], edges[4], 0.0, control_bottom, lane),
        ('control strip', edges[0], edges[4], control_bottom, height, plan['control_cells']),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--settings', default='flow/settings.tcl')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(kit_lefs(settings))
    target = number(settings, 'target_utilisation')
    margin_x = number(settings, 'core_margin_x')
    plain = settings['plain_flop']
    scan = settings['scan_flop']
    macros = (settings['input_macro'], settings['lane_macro'])
    units = {band: patterns.split() for band, patterns in tcl_pairs(settings['unit_patterns']).items()}

    # Sum the areas by unit, with every plain flop counted as its scan twin
    print('outline: reading', args.netlist)
    area = {name: 0.0 for name in list(units) + ['top']}
    macro_area = {name: 0.0 for name in area}
    counts = {}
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
        counts[cell] = counts.get(cell, 0) + 1
    cells = sum(n for cell, n in counts.items() if cell not in macros)
    flops = counts.get(plain, 0)
    swap = flops * (sizes[scan][0] - sizes[plain][0]) * ROW
    cell_area = sum(area.values())
    all_macros = sum(macro_area.values())
    total = cell_area + all_macros
    lanes = len([m for m in ('lane 0', 'lane 1', 'lane 2', 'lane 3')])
    print(f'outline: {cells} cells, {flops} of them {plain}; the scan swap adds {swap:.1f} um2')
    for name in area:
        print(f'outline:   {name:8s} cells {area[name]:9.1f} um2  macros {macro_area[name]:8.1f} um2')
    print(f'outline: cells {cell_area:.1f} + macros {all_macros:.1f} = {total:.1f} um2')

    # Width: a 1:2 rectangle of the core area, to the nearest multiple of 1.728 um
    core_needed = total / target
    ideal = math.sqrt(core_needed / 2)
    nearest = round(ideal / WIDTH_STEP)
    print(f'outline: core at {100 * target:.0f}% = {core_needed:.1f} um2; a 1:2 rectangle of it is '
          f'{ideal:.3f} um wide, nearest multiple {nearest} x {WIDTH_STEP} = {nearest * WIDTH_STEP:.3f} um')

    # Strips: the input strip as tall as its macros on the 2.16 um grid, the control
    # strip from its area at the target density
    input_height = math.ceil(sizes[settings['input_macro']][1] / 2.16) * 2.16
    control = area['control'] + area['top']
    plan = {
        'margin_x': margin_x, 'input_rows': round(input_height / ROW),
        'input_cells': area['input'], 'input_macros': macro_area['input'],
        'lane_cells': area['lanes'] / lanes, 'lane_macros': macro_area['lanes'] / lanes,
        'control_cells': control,
    }

    # The requirement fixes 1:2 and the target utilisation, so the width nearest the target
    # at 1:2 is taken, and the columns are split to keep the fullest band as low as it goes
    def best_split(rows, core_sites):
        found = None
        for inner in range(core_sites // 4, core_sites // 2):
            outer = (core_sites - 2 * inner) // 2
            if 2 * (outer + inner) != core_sites:
                continue
            worst = max(c / ((x1 - x0) * (y1 - y0)) for _, x0, x1, y0, y1, c in
                        bands(rows, outer, inner, plan))
            if found is None or worst < found[2]:
                found = (outer, inner, worst)
        return found

    candidates = []
    for steps in (nearest - 1, nearest, nearest + 1, nearest + 2):
        width = steps * WIDTH_STEP
        core_sites = round((width - 2 * margin_x) / SITE)
        core_width = core_sites * SITE
        plan['control_rows'] = math.ceil(control / (target * core_width * ROW))
        rows = round(2 * width / ROW)
        util = total / (core_width * rows * ROW)
        outer, inner, worst = best_split(rows, core_sites)
        print(f'outline:   W {width:8.3f} ({steps} x {WIDTH_STEP})  {rows} rows  H {rows * ROW:8.3f}  '
              f'1 : {rows * ROW / width:.3f}  utilisation {100 * util:.2f}%  '
              f'fullest band {100 * worst:.2f}% (outer {outer}, inner {inner} sites)')
        candidates.append((abs(util - target), width, rows, outer, inner, worst, core_width,
                           plan['control_rows']))
    _, width, rows, outer, inner, worst, core_width, plan['control_rows'] = min(candidates)
    if worst > target:
        print(f'outline: at this outline the fullest band is {100 * worst:.2f}%, above the '
              f'{100 * target:.0f}% that the bands are planned for')
    height = rows * ROW
    core = core_width * height
    print(f'outline: input strip {plan["input_rows"]} rows ({input_height:.2f} um), control strip '
          f'{plan["control_rows"]} rows for {control:.1f} um2 (top-level cells counted there)')
    print(f'outline: chosen W {width:.3f} um and {rows} rows: outer columns {outer} sites, '
          f'inner columns {inner} sites')
    print(f'outline: die {width:.3f} x {height:.3f} um (1 : {height / width:.3f}), core {core:.1f} um2, '
          f'starting utilisation {total:.1f} / {core:.1f} = {100 * total / core:.2f}%')
    for name, x0, x1, y0, y1, content in bands(rows, outer, inner, plan):
        print(f'outline:   {name:14s} x {x0:8.3f} to {x1:8.3f}  y {y0:8.2f} to {y1:8.2f}  '
              f'{content:8.1f} um2  {100 * content / ((x1 - x0) * (y1 - y0)):.2f}%')
    print('outline: settings')
    print(f'set die_width {width:.3f}')
    print(f'set die_height {height:.3f}')
    print(f'set outer_column_sites {outer}')
    print(f'set inner_column_sites {inner}')
    print(f'set input_strip_rows {plan["input_rows"]}')
    print(f'set control_strip_rows {plan["control_rows"]}')
    print(f'set m9_pitch {width / 8:.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
