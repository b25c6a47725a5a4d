#!/usr/bin/env python3
# deliberate test bug: one spare cell of a copy of a DEF is released from FIXED to PLACED
# and moved east, out of its group's reach. It writes a copy and leaves the DEF as it is.
"""Release and move one spare cell in a copy of a DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('--cell', default='spare_l2r3_nand2_0')
    parser.add_argument('--move', type=float, default=10.0, help='um east')
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+) ;', text).group(1))
    place = re.compile(r'(?m)^(    - ' + re.escape(args.cell) + r' \S+ \+ )FIXED \( (-?\d+) (-?\d+) \)')
    match = place.search(text)
    if not match:
        print(f'move_spare_cell: {args.def_file} has no fixed cell {args.cell}')
        return 1
    x = int(match.group(2)) + round(args.move * units)
    moved = f'{match.group(1)}PLACED ( {x} {match.group(3)} )'
    with open(args.output, 'w') as target:
        target.write(text[:match.start()] + moved + text[match.end():])
    print(f'move_spare_cell: {args.cell} placed, not fixed, at x {x} instead of {match.group(2)}, in {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
