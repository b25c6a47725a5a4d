#!/usr/bin/env python3
# deliberate test bug: the input of one inverter or buffer of a routed netlist is taken off
# its net, so that the inverter or buffer driving that net is left with no load. It writes
# a copy and leaves the netlist as it is.
"""Disconnect the only load of one net in a copy of a netlist."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r'^ (\w+) (\\\S+ |\S+) \((.*?)\);\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
SINGLE = re.compile(r'(INV|BUF)\w*_ASAP7_75t_\w+$')


def net_words(text):
    return [word for word in re.split(r'[\s,{}]+', text) if word]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find every pin on every net
    statements = list(STATEMENT.finditer(text))
    pins = collections.defaultdict(list)
    for statement in statements:
        for connection in CONNECTION.finditer(statement.group(3)):
            for net in net_words(connection.group(2)):
                pins[net].append((statement.group(1), connection.group(1)))
    print(f'unload_net: {len(statements)} instances, {len(pins)} nets in {args.netlist}')

    # Take the first buffer or inverter whose input net has one other pin, the output of
    # another buffer or inverter, so that the driver is left with nothing at all
    for statement in statements:
        if not SINGLE.match(statement.group(1)):
            continue
        connections = dict((match.group(1), match.group(2)) for match in CONNECTION.finditer(statement.group(3)))
        net = connections.get('A', '').strip()
        if not net or len(pins[net]) != 2:
            continue
        others = [pin for pin in pins[net] if pin != (statement.group(1), 'A')]
        if len(others) != 1 or others[0][1] != 'Y' or not SINGLE.match(others[0][0]):
            continue
        body, count = re.subn(r'\.A\(' + re.escape(connections['A']) + r'\),\s*', '', statement.group(3), count=1)
        if count != 1:
            continue
        start, end = statement.span(3)
        with open(args.output, 'w') as handle:
            handle.write(text[:start] + body + text[end:])
        print(f'unload_net: pin A of {statement.group(2).strip()} taken off {net} in {args.output}')
        return 0
    print('unload_net: no buffer or inverter input fits')
    return 1


if __name__ == '__main__':
    sys.exit(main())
