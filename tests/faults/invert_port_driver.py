#!/usr/bin/env python3
# Port driven through an inverter

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='write a copy of a netlist whose cell driving a port is an inverter')
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--port', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r'\n(\s*)(BUF\w+?)(_ASAP7_75t_\w+)(\s+\\?\S+\s*\([^;]*\.Y\(' + re.escape(args.port) + r'\)[^;]*\);)')
    match = pattern.search(text)
    if not match:
        print(f'invert_port_driver: no buffer drives {args.port} in {args.netlist}')
        return 1
    cell = 'INVx2' + match.group(3)
    with open(args.out, 'w') as handle:
        handle.write(text[:match.start(2)] + cell + text[match.end(3):])
    print(f'invert_port_driver: the {match.group(2)} driving {args.port} is now an {cell} in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
