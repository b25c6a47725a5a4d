#!/usr/bin/env python3
# Flop fed from its own output

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='write a copy of a netlist in which one flop\'s D takes its own QN')
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--flop', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(r'(\n\s*\w+\s+\\?' + re.escape(args.flop) + r'\s*\()(.*?)(\);)', text, re.S)
    if not match:
        print(f'loop_flop: no cell {args.flop} in {args.netlist}')
        return 1
    pins = match.group(2)
    output = re.search(r'\.QN\(([^()]*)\)', pins)
    data = re.search(r'\.D\(([^()]*)\)', pins)
    if not output or not data:
        print(f'loop_flop: {args.flop} has no D or QN connection')
        return 1
    pins = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    with open(args.out, 'w') as handle:
        handle.write(text[:match.start(2)] + pins + text[match.end(2):])
    print(f'loop_flop: {args.flop}/D moved from {data.group(1).strip()} to {output.group(1).strip()} in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
