#!/usr/bin/env python3
# deliberate test bug: one register of the decoder clock gets its clock later than the
# tree gives it, past the skew limit. It edits the arrival table in place.
"""Delay the late clock arrival of one sink in a clock arrival table."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('arrivals')
    parser.add_argument('--corner', default='ss')
    parser.add_argument('--pin', default='u_result.res_out_valid$_DFF_P_/CLK')
    parser.add_argument('--delay', type=float, default=80.0, help='ps added to the late arrival')
    args = parser.parse_args()
    lines = open(args.arrivals).read().split('\n')
    found = 0
    for number, line in enumerate(lines):
        fields = line.split('\t')
        if len(fields) == 6 and fields[0] == args.corner and fields[3] == args.pin:
            fields[5] = f'{float(fields[5]) + args.delay:.3f}'
            lines[number] = '\t'.join(fields)
            found += 1
    if found != 1:
        print(f'late_clock_sink: {args.pin} found {found} times at {args.corner}, not once')
        return 1
    with open(args.arrivals, 'w') as target:
        target.write('\n'.join(lines))
    print(f'late_clock_sink: {args.pin} at {args.corner} now arrives {args.delay:g} ps later')
    return 0


if __name__ == '__main__':
    sys.exit(main())
