#!/usr/bin/env python3
"""SLVT cells by unit."""

import argparse
import re
import sys
from pathlib import Path

SLVT = re.compile(r'_ASAP7_75t_SL$')

# Masters of these LEF classes are not standard cells, as in the flow's own share
NOT_COUNTED = {'CORE SPACER', 'CORE WELLTAP'}

LANE = re.compile(r'(g_lane\[\d+\]\.u_lane)\.(.*)$')
LANE_UNITS = [
    (re.compile(r'g_slice\[\d+\]\.u_slice\.u_psum\.'), 'g_slice[*].u_slice.u_psum'),
    (re.compile(r'g_slice\[\d+\]\.u_slice\.'), 'g_slice[*].u_slice (f/g row)'),
    (re.compile(r'(u_\w+)\.'), None),
]
TOP_UNITS = re.compile(r'(u_llr_in|u_config|u_result|u_apb)\.')
RESET_SYNC = re.compile(r'u_\w*rst\w*_sync\.')

# Cells that the flow adds carry no unit prefix, even inside a lane
TOP_CELLS = [
    (re.compile(r'clkbuf_'), 'clock tree'),
    (re.compile(r'(input|output)\d+$'), 'port buffers'),
    (re.compile(r'hold\d+$'), 'hold buffers'),
    (re.compile(r'(rebuffer|split|load_slew|max_cap|max_length|wire|remap)\d+$'), 'repair cells'),
    (re.compile(r'scan_en_buffer_'), 'scan enable buffers'),
    (re.compile(r'_\d+_$'), 'top logic from synthesis'),
]


def read_lef_classes(paths):
    """Return {macro: class} from LEF files."""
    classes = {}
    for path in paths:
        print(f'slvt by unit: reading {path}')
        if not path.is_file():
            raise SystemExit(f'slvt by unit: {path} is missing')
        macro = None
        for line in path.open():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
                classes[macro] = None
            elif words[:1] == ['CLASS'] and macro and classes[macro] is None:
                classes[macro] = ' '.join(words[1:]).rstrip(' ;')
            elif len(words) == 2 and words[0] == 'END' and words[1] == macro:
                macro = None
    missing = [name for name, kind in classes.items() if kind is None]
    if missing:
        raise SystemExit(f'slvt by unit: no CLASS for {len(missing)} LEF macros, {missing[0]} first')
    return classes


def read_components(path):
    """Return [(instance, master)] from the COMPONENTS section of a DEF."""
    print(f'slvt by unit: reading {path}')
    if not path.is_file():
        raise SystemExit(f'slvt by unit: {path} is missing')
    declared = None
    statement = []
    components = []
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if declared is None:
                if words[:1] == ['COMPONENTS']:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
                        raise SystemExit(f'slvt by unit: {path}:{number} is not a COMPONENTS line')
                    declared = int(words[1])
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                break
            statement += words
            if not statement or statement[-1] != ';':
                continue
            if len(statement) < 4 or statement[0] != '-':
                raise SystemExit(f'slvt by unit: {path}:{number} has a component that does not parse')
            components.append((statement[1].replace('\\', ''), statement[2]))
            statement = []
        else:
            raise SystemExit(f'slvt by unit: {path} has no whole COMPONENTS section')
    if statement:
        raise SystemExit(f'slvt by unit: {path} ends its COMPONENTS inside a statement')
    if len(components) != declared:
        raise SystemExit(f'slvt by unit: {path} declares {declared} components and lists {len(components)}')
    print(f'slvt by unit: {len(components)} components')
    return components


def unit_of(instance):
    """Return (group, unit) for an instance name."""
    lane = LANE.match(instance)
    if lane:
        group, rest = lane.groups()
        for pattern, name in LANE_UNITS:
            match = pattern.match(rest)
            if match:
                return group, name or match.group(1)
        return group, 'logic without a unit name'
    match = TOP_UNITS.match(instance)
    if match:
        return match.group(1), match.group(1)
    if RESET_SYNC.match(instance):
        return 'top', 'reset synchronizers'
    for pattern, name in TOP_CELLS:
        if pattern.match(instance):
            return 'top', name
    return 'top', 'other'


def count(components, classes):
    """Count the standard cells and SLVT cells of each unit and the SLVT masters."""
    units = {}
    masters = {}
    others = {}
    for instance, master in components:
        if master not in classes:
            raise SystemExit(f'slvt by unit: {instance} is a {master}, which no LEF defines')
        kind = classes[master]
        if kind.startswith('BLOCK') or kind in NOT_COUNTED:
            continue
        group, name = unit_of(instance)
        entry = units.setdefault((group, name), [0, 0])
        entry[0] += 1
        if SLVT.search(master):
            entry[1] += 1
            masters[master] = masters.get(master, 0) + 1
        if name == 'other':
            others[instance] = master
    return units, masters, others


def group_order(group):
    """Input first, then the lanes, the control units and the top level."""
    lane = re.match(r'g_lane\[(\d+)\]', group)
    if lane:
        return (1, int(lane.group(1)), group)
    order = {'u_llr_in': 0, 'u_config': 2, 'u_result': 3, 'u_apb': 4, 'top': 5}
    return (order.get(group, 5), 0, group)


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def report(units, masters, others, out, source):
    """Print the tables and write them as TSV."""
    groups = {}
    for (group, name), (cells, slvt) in units.items():
        entry = groups.setdefault(group, [0, 0])
        entry[0] += cells
        entry[1] += slvt
    total_cells = sum(cells for cells, _ in groups.values())
    total_slvt = sum(slvt for _, slvt in groups.values())

    # Sum each lane unit over the lanes for the printed table
    lane_units = {}
    for (group, name), (cells, slvt) in units.items():
        if group.startswith('g_lane['):
            entry = lane_units.setdefault(name, [0, 0])
            entry[0] += cells
            entry[1] += slvt

    lines = [f'SLVT cells by unit: {source}', '', f'{"unit":<48} {"cells":>7} {"SLVT":>6} {"SLVT%":>6}']
    for group in sorted(groups, key=group_order):
        cells, slvt = groups[group]
        lines.append(f'{group:<48} {cells:>7} {slvt:>6} {share(slvt, cells):>6.1f}')
    lines.append(f'{"all standard cells":<48} {total_cells:>7} {total_slvt:>6} {share(total_slvt, total_cells):>6.1f}')
    lines += ['', 'Units of the four lanes together:']
    for name, (cells, slvt) in sorted(lane_units.items(), key=lambda item: -item[1][0]):
        lines.append(f'  {"g_lane[*].u_lane." + name:<46} {cells:>7} {slvt:>6} {share(slvt, cells):>6.1f}')
    lines += ['', 'Cells of the top level:']
    for (group, name), (cells, slvt) in sorted(units.items(), key=lambda item: -item[1][0]):
        if group == 'top':
            lines.append(f'  {name:<46} {cells:>7} {slvt:>6} {share(slvt, cells):>6.1f}')
    lines += ['', f'SLVT cells by master, ten most used of {len(masters)}:']
    for master, number in sorted(masters.items(), key=lambda item: (-item[1], item[0]))[:10]:
        lines.append(f'  {master:<28} {number:>6} {share(number, total_slvt):>6.1f}%')
    if others:
        lines += ['', f'Top-level cells of no known kind: {len(others)}, for example '
                  + ', '.join(sorted(others)[:5])]
    print('\n'.join(lines))
    Path(f'{out}.txt').write_text('\n'.join(lines) + '\n')

    # Write every unit of every lane, and every SLVT master
    with open(f'{out}_units.tsv', 'w') as table:
        table.write(f'# {source}\n')
        table.write('group\tunit\tcells\tslvt\tslvt_share\n')
        for (group, name), (cells, slvt) in sorted(units.items(), key=lambda item: (group_order(item[0][0]),
                                                                                     item[0][1])):
            table.write(f'{group}\t{name}\t{cells}\t{slvt}\t{share(slvt, cells):.2f}\n')
        table.write(f'all\tall standard cells\t{total_cells}\t{total_slvt}\t{share(total_slvt, total_cells):.2f}\n')
    with open(f'{out}_masters.tsv', 'w') as table:
        table.write(f'# {source}\n')
        table.write('master\tslvt\tshare_of_slvt\n')
        for master, number in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            table.write(f'{master}\t{number}\t{share(number, total_slvt):.2f}\n')
    print(f'slvt by unit: wrote {out}.txt, {out}_units.tsv and {out}_masters.tsv')
    return total_cells, total_slvt


def check_share_report(path, total_cells, total_slvt):
    """Hold the totals to the flow's own count after the same stage."""
    print(f'slvt by unit: comparing with {path}')
    if not path.is_file():
        raise SystemExit(f'slvt by unit: {path} is missing')
    match = re.search(r'(\d+) SLVT of (\d+) standard cells', path.read_text())
    if not match:
        raise SystemExit(f'slvt by unit: {path} holds no SLVT count')
    slvt, cells = int(match.group(1)), int(match.group(2))
    if (slvt, cells) != (total_slvt, total_cells):
        raise SystemExit(f'slvt by unit: the DEF gives {total_slvt} SLVT of {total_cells} cells, '
                         f'{path} gives {slvt} of {cells}')
    print(f'slvt by unit: totals agree with {path}, {slvt} SLVT of {cells} standard cells')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', type=Path, help='routed DEF')
    parser.add_argument('--lef', type=Path, action='append', required=True, help='LEF of the cells and macros')
    parser.add_argument('--share-report', type=Path, help="the flow's SLVT count after the DEF's stage")
    parser.add_argument('--out', required=True, help='prefix of the outputs')
    args = parser.parse_args()
    classes = read_lef_classes(args.lef)
    components = read_components(args.def_file)
    units, masters, others = count(components, classes)
    total_cells, total_slvt = report(units, masters, others, args.out, args.def_file)
    if args.share_report:
        check_share_report(args.share_report, total_cells, total_slvt)
    return 0


if __name__ == '__main__':
    sys.exit(main())
