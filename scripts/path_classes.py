#!/usr/bin/env python3
"""Endpoint slack by path class."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ['startpoint', 'endpoint', 'start_cell', 'end_cell', 'group', 'clock', 'slack', 'arrival', 'required',
           'launch', 'capture', 'start_arrival', 'cell', 'wire', 'regfile', 'stages', 'largest_cell',
           'largest_delay', 'distance']
SLVT_COLUMNS = ['slvt_cells', 'slvt_instances']
NUMBERS = ['slack', 'cell', 'wire', 'regfile', 'largest_delay', 'distance']

CLASSES = [
    ('config', 'configuration reads and APB response'),
    ('result', 'result chain, ports and lane result assembly'),
    ('llr', 'LLR input, buffer and loader'),
    ('psum', 'partial-sum loop'),
    ('fg_row', 'lane memory read to the f/g row'),
    ('node32', '32-node stage'),
    ('decoder', 'constituent decoders'),
    ('regfile_pins', 'register file input pins'),
    ('other', 'other'),
]

LANE = r'g_lane\[\d+\]\.u_lane\.'
SLICE = LANE + r'g_slice\[\d+\]\.u_slice\.'


def unit(name):
    """Name the unit of a pin, with lane and slice numbers taken out."""
    name = name.replace('\\', '')
    name = re.sub(r'g_lane\[\d+\]', 'g_lane[*]', name)
    name = re.sub(r'g_slice\[\d+\]', 'g_slice[*]', name)
    name = re.sub(r'g_buffer\[\d+\]', 'g_buffer[*]', name)
    if '/' not in name:
        return re.sub(r'\[\d+\]$', '', name) + ' (port)'
    instance = name.split('/')[0]
    parts = instance.split('.')
    if parts[0] == 'g_lane[*]':
        depth = 4 if len(parts) > 2 and parts[2] == 'g_slice[*]' else 3
        register = re.sub(r'\[\d+\]\$.*|\$.*', '', parts[min(depth, len(parts) - 1)])
        return '.'.join(parts[:depth] + [register])
    if len(parts) == 1:
        return 'top'
    return parts[0] + '.' + re.sub(r'\[\d+\]\$.*|\$.*', '', parts[1])


def classify(row):
    """Pick the class of a path from its start and end names."""
    start = row['startpoint'].replace('\\', '')
    end = row['endpoint'].replace('\\', '')
    end_macro = row['end_cell'].startswith('fakeregfile')
    start_lane_macro = row['start_cell'] == 'fakeregfile_64x64'
    if re.match(r'(u_config|u_apb)\.|apb_', start) or re.match(r'(u_config|u_apb)\.|apb_', end):
        return 'config'
    if re.match(r'res_(in|out)_|u_result\.|stat_', start) or re.match(r'res_(in|out)_|u_result\.|stat_', end) \
            or re.match(LANE + r'u_result\.', end):
        return 'result'
    if re.match(r'llr_|u_llr_in\.', start) or re.match(r'llr_|u_llr_in\.', end):
        return 'llr'
    if re.match(SLICE + r'(u_psum\.|beta)', end):
        return 'psum'
    if start_lane_macro or re.match(SLICE + r'(operands|result)', end):
        return 'fg_row'
    if re.match(LANE + r'u_node32\.', end):
        return 'node32'
    if re.match(LANE + r'u_decoder\.', end):
        return 'decoder'
    if end_macro:
        return 'regfile_pins'
    return 'other'


def read_table(path):
    """Read one endpoint table of flow/path_classes.tcl."""
    print(f'path classes: reading {path}')
    if not path.is_file():
        raise SystemExit(f'path classes: {path} is missing')
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith('# grade ') or lines[1].split('\t') not in (COLUMNS,
                                                                                            COLUMNS + SLVT_COLUMNS):
        raise SystemExit(f'path classes: {path} lacks its title or header')
    title = lines[0][2:]

    # Tables written before the SLVT columns have no SLVT figures, which stay unknown
    columns = lines[1].split('\t')
    has_slvt = columns != COLUMNS
    if not has_slvt:
        print(f'path classes: {path} has no SLVT columns, so its SLVT figures are not known')
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split('\t')
        if len(fields) != len(columns):
            raise SystemExit(f'path classes: {path}:{number} has {len(fields)} fields, not {len(columns)}')
        row = dict(zip(columns, fields))
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            if has_slvt:
                row['slvt_cells'] = int(row['slvt_cells'])
        except ValueError:
            raise SystemExit(f'path classes: {path}:{number} has a field that is not a number')
        if has_slvt:
            instances = [] if row['slvt_instances'] == '-' else row['slvt_instances'].split(',')
            if len(instances) != row['slvt_cells']:
                raise SystemExit(f'path classes: {path}:{number} names {len(instances)} SLVT cells, '
                                 f'not {row["slvt_cells"]}')
            row['slvt_set'] = instances
        else:
            row['slvt_cells'] = None
            row['slvt_instances'] = '-'
            row['slvt_set'] = None
        row['class'] = classify(row)
        rows.append(row)
    print(f'path classes: {len(rows)} endpoints, {title}')
    return title, rows


def summarize(rows):
    """Count, fail and find the worst path of each class."""
    summary = []
    for name, label in CLASSES:
        members = [row for row in rows if row['class'] == name]
        failing = [row for row in members if row['slack'] < 0]
        worst = min(members, key=lambda row: row['slack']) if members else None
        entry = {'class': name, 'label': label, 'endpoints': len(members), 'failing': len(failing),
                 'tns': sum(row['slack'] for row in failing), 'worst': worst, 'slvt_known': False}

        # Count the SLVT cells on the worst paths, once a path and once a cell
        if members and members[0]['slvt_set'] is not None:
            entry['slvt_known'] = True
            entry['slvt_cells'] = sum(row['slvt_cells'] for row in members)
            entry['slvt_unique'] = len({cell for row in members for cell in row['slvt_set']})
            entry['slvt_endpoints'] = sum(1 for row in members if row['slvt_cells'] > 0)
        if worst:
            data = worst['cell'] + worst['wire'] + worst['regfile']
            for key in ('cell', 'wire', 'regfile'):
                entry[key + '_share'] = 100.0 * worst[key] / data if data > 0 else 0.0
            entry['data'] = data
        summary.append(entry)
    return summary


def other_units(rows):
    """Name the end units of the class other, with their counts."""
    counts = {}
    for row in rows:
        if row['class'] == 'other':
            name = unit(row['endpoint'])
            counts[name] = counts.get(name, 0) + 1
    return sorted(counts.items(), key=lambda item: -item[1])


def slvt_fields(entry):
    """SLVT figures of a class, or dashes where the table has none."""
    if not entry['slvt_known']:
        return ['-', '-', '-', '-']
    worst = entry['worst']['slvt_cells'] if entry['worst'] else '-'
    return [str(entry[key]) for key in ('slvt_cells', 'slvt_unique', 'slvt_endpoints')] + [str(worst)]


def write_outputs(out, check, title, rows, summary):
    """Write the class table as TSV and text, and the classified endpoints."""
    with open(f'{out}_{check}.tsv', 'w') as table:
        table.write(f'# {title}\n')
        table.write('class\tendpoints\tfailing\ttns\tworst_slack\tworst_start\tworst_end\tdata_delay\t'
                    'cell_share\twire_share\tregfile_share\tlargest_cell\tlargest_delay\tdistance\t'
                    'slvt_cells\tslvt_unique\tslvt_endpoints\tworst_slvt_cells\n')
        for entry in summary:
            worst = entry['worst']
            slvt = '\t'.join(slvt_fields(entry))
            if not worst:
                table.write(f'{entry["class"]}\t0\t0\t0.00\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t{slvt}\n')
                continue
            table.write(f'{entry["class"]}\t{entry["endpoints"]}\t{entry["failing"]}\t{entry["tns"]:.2f}\t'
                        f'{worst["slack"]:.2f}\t{worst["startpoint"]}\t{worst["endpoint"]}\t{entry["data"]:.2f}\t'
                        f'{entry["cell_share"]:.1f}\t{entry["wire_share"]:.1f}\t{entry["regfile_share"]:.1f}\t'
                        f'{worst["largest_cell"]}\t{worst["largest_delay"]:.2f}\t{worst["distance"]:.1f}\t{slvt}\n')
    with open(f'{out}_{check}_endpoints.tsv', 'w') as table:
        table.write(f'# {title}\n')
        table.write('\t'.join(['class'] + COLUMNS + SLVT_COLUMNS) + '\n')
        for row in sorted(rows, key=lambda row: row['slack']):
            fields = [row['class']] + [str(row[key]) for key in COLUMNS]
            fields += ['-' if row['slvt_cells'] is None else str(row['slvt_cells']), row['slvt_instances']]
            table.write('\t'.join(fields) + '\n')
    lines = [f'Endpoint slack by path class, {check}: {title}', '',
             f'{"class":<13} {"ends":>6} {"fail":>6} {"TNS ps":>10} {"worst ps":>9} {"data ps":>8} '
             f'{"cell%":>6} {"wire%":>6} {"rf%":>6} {"SLVT":>6} {"unique":>6} {"ends":>6} {"worst":>5}']
    for entry in summary:
        slvt = ' '.join(f'{field:>{width}}' for field, width in zip(slvt_fields(entry), (6, 6, 6, 5)))
        if not entry['worst']:
            lines.append(f'{entry["class"]:<13} {0:>6} {0:>6} {0:>10.1f} {"-":>9}')
            continue
        lines.append(f'{entry["class"]:<13} {entry["endpoints"]:>6} {entry["failing"]:>6} {entry["tns"]:>10.1f} '
                     f'{entry["worst"]["slack"]:>9.2f} {entry["data"]:>8.1f} {entry["cell_share"]:>6.1f} '
                     f'{entry["wire_share"]:>6.1f} {entry["regfile_share"]:>6.1f} {slvt}')
    lines += ['', 'SLVT: cells on the worst paths of the class, counted once a path (SLVT) and once a cell',
              '(unique), endpoints whose worst path holds one or more (ends), and on the worst path (worst).']
    if summary and summary[0]['slvt_known']:
        unique = len({cell for row in rows for cell in row['slvt_set']})
        lines.append(f'SLVT cells on one or more worst paths: {unique}')
    lines += ['', 'Worst path of each class (largest stage, start-to-end distance):']
    for entry in summary:
        worst = entry['worst']
        if worst:
            lines.append(f'  {entry["class"]}: {worst["startpoint"]} -> {worst["endpoint"]}, '
                         f'{worst["largest_cell"]} {worst["largest_delay"]:.1f} ps, {worst["distance"]:.1f} um')
    lines += ['', 'End units in the class other:']
    lines += [f'  {name}: {count}' for name, count in other_units(rows)]
    Path(f'{out}_{check}.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'path classes: wrote {out}_{check}.tsv, {out}_{check}.txt and {out}_{check}_endpoints.tsv')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--setup', type=Path, required=True, help='endpoint table of the slow corner')
    parser.add_argument('--hold', type=Path, required=True, help='endpoint table of the fast corner')
    parser.add_argument('--out', required=True, help='prefix of the outputs')
    args = parser.parse_args()
    for check, path in (('setup', args.setup), ('hold', args.hold)):
        title, rows = read_table(path)
        if not rows:
            raise SystemExit(f'path classes: {path} has no endpoints')
        write_outputs(args.out, check, title, rows, summarize(rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
