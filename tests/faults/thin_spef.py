#!/usr/bin/env python3
# deliberate test bug: a copy of a SPEF that keeps its header, name map and ports, the nets
# whose names match a pattern, and every other net only one time in a given number. It
# writes a copy and leaves the SPEF as it is.
"""Drop most nets from a copy of a SPEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('output')
    parser.add_argument('--keep', default='res_', help='nets whose names contain this stay')
    parser.add_argument('--every', type=int, default=10, help='of the other nets, keep one in this many')
    args = parser.parse_args()

    # Read the name map, so that a net's mapped number gives its name
    names = {}
    kept = dropped = 0
    with open(args.spef) as source, open(args.output, 'w') as target:
        in_net = False
        keep = True
        for line in source:
            if line.startswith('*D_NET'):
                key = line.split()[1]
                name = names.get(key, key)
                in_net = True
                keep = args.keep in name or (kept + dropped) % args.every == 0
                if keep:
                    kept += 1
                else:
                    dropped += 1
            elif not in_net:
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
            if keep:
                target.write(line)
            if line.startswith('*END'):
                in_net = False
                keep = True
    if not kept or not dropped:
        sys.exit(f'thin_spef: kept {kept} and dropped {dropped} nets, nothing to thin')
    print(f'thin_spef: kept {kept} nets, dropped {dropped}, in {args.output}')


if __name__ == '__main__':
    main()
