#!/usr/bin/env python3
# deliberate test bug: every second LVT logic cell of the routed DEF becomes its SLVT twin,
# past the 25% share. It edits the DEF in place.
"""Turn LVT logic cells of a DEF into SLVT ones."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--every', type=int, default=2)
    args = parser.parse_args()
    text = open(args.def_file).read()
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    count = 0

    def swapped(match):
        nonlocal count
        if match.group(2).startswith(('FILLER', 'TAPCELL', 'DECAP')):
            return match.group(0)
        count += 1
        if count % args.every:
            return match.group(0)
        return f'{match.group(1)}{match.group(2)}_ASAP7_75t_SL '

    section = re.sub(r'(- \S+ )(\S+)_ASAP7_75t_L ', swapped, text[start:end])
    with open(args.def_file, 'w') as target:
        target.write(text[:start] + section + text[end:])
    print(f'slvt_swap: {count // args.every} of {count} LVT logic cells turned SLVT')
    return 0


if __name__ == '__main__':
    sys.exit(main())
