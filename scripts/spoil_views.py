#!/usr/bin/env python3
"""Write a copy of a hand-off view with one known fault, for the checks to fail on."""

import argparse
import re
import sys


def spoil_liberty(text, pin, table, shift):
    """Add shift to every value of the pin's first late table of that name."""
    start = text.index(f'pin("{pin}")')
    timing = start
    while True:
        timing = text.index('timing()', timing + 1)
        end = text.index('timing()', timing + 1) if 'timing()' in text[timing + 1:] else len(text)
        if 'sdf_cond' not in text[timing:end]:
            break
    table_at = text.index(f'{table}(', timing)
    values_at = text.index('values(', table_at)
    close = text.index(');', values_at)
    values = re.sub(r'-?\d+(\.\d+)?', lambda match: f'{float(match.group(0)) + shift:.2f}',
                    text[values_at + len('values('):close])
    print(f'spoil_views: {table} of {pin} moved by {shift:+g} ps')
    return text[:values_at] + 'values(' + values + text[close:]


def spoil_lef(text, pin, move):
    """Move the pin's shapes along the west and east edges."""
    start = text.index(f'  PIN {pin}\n')
    end = text.index(f'  END {pin}\n', start)

    def moved(match):
        x0, y0, x1, y1 = (float(word) for word in match.group(1).split())
        return f'RECT  {x0:g} {y0 + move:.3f} {x1:g} {y1 + move:.3f} ;'

    section = re.sub(r'RECT\s+([-\d.\s]+?)\s*;', moved, text[start:end])
    print(f'spoil_views: {pin} moved by {move:+g} um')
    return text[:start] + section + text[end:]


def spoil_def(text, every):
    """Turn every nth LVT logic cell into its SLVT twin."""
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    count = 0

    def swapped(match):
        nonlocal count
        if match.group(2).startswith(('FILLER', 'TAPCELL', 'DECAP')):
            return match.group(0)
        count += 1
        if count % every:
            return match.group(0)
        return f'{match.group(1)}{match.group(2)}_ASAP7_75t_SL '

    section = re.sub(r'(- \S+ )(\S+)_ASAP7_75t_L ', swapped, text[start:end])
    print(f'spoil_views: {count // every} of {count} LVT logic cells turned SLVT')
    return text[:start] + section + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kind', choices=('liberty', 'lef', 'def'))
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--pin', default='res_out_data[5]')
    parser.add_argument('--table', default='cell_rise')
    parser.add_argument('--shift', type=float, default=20.0, help='ps added to a Liberty table')
    parser.add_argument('--move', type=float, default=0.192, help='um that a LEF pin moves')
    parser.add_argument('--every', type=int, default=3, help='one DEF cell in this many turns SLVT')
    args = parser.parse_args()
    text = open(args.source).read()
    if args.kind == 'liberty':
        text = spoil_liberty(text, args.pin, args.table, args.shift)
    elif args.kind == 'lef':
        text = spoil_lef(text, args.pin, args.move)
    else:
        text = spoil_def(text, args.every)
    with open(args.target, 'w') as target:
        target.write(text)
    print(f'spoil_views: wrote {args.target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
