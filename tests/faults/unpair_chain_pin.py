#!/usr/bin/env python3
# deliberate test bug: one east chain pin of the placed DEF moves one track up the edge,
# inside the die, so that it no longer faces its west partner. It edits the DEF in place.
"""Move one pin of a DEF along its edge."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--pin', default='res_out_data[7]')
    parser.add_argument('--move', type=int, default=192, help='database units up the edge')
    args = parser.parse_args()
    text = open(args.def_file).read()
    start = text.index(f'\n    - {args.pin} + NET ')
    end = text.index(';', start)
    placed = re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)', text[start:end])
    if not placed:
        print(f'unpair_chain_pin: {args.pin} has no placement')
        return 1
    y = int(placed.group(3)) + args.move
    moved = f'+ {placed.group(1)} ( {placed.group(2)} {y} )'
    section = text[start:end].replace(placed.group(0), moved)
    with open(args.def_file, 'w') as target:
        target.write(text[:start] + section + text[end:])
    print(f'unpair_chain_pin: {args.pin} moved from y {placed.group(3)} to {y}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
