#!/usr/bin/env python3
"""Current through each M9 supply pin, from a sign-off drop run's current file."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('current', nargs='+', help='ir/NET.current.csv of a sign-off run, beside its NET.tcl')
    args = parser.parse_args()
    status = 0
    for path in args.current:
        script = path.replace('.current.csv', '.tcl')
        pins = [(int(x0) / 1000, int(x1) / 1000) for x0, x1 in
                re.findall(r'\[list "M9" \[list "(\d+)" "\d+" "(\d+)" "\d+"\]\]', open(script).read())]
        if not pins:
            print(f'pin_current: no M9 source in {script}')
            status = 1
            continue

        # Sum the current of every via between M8 and M9 under each pin
        amps = {pin: 0.0 for pin in pins}
        rows = 0
        for row in csv.reader(open(path)):
            if len(row) != 7 or row[0] == 'Node0 Layer':
                continue
            rows += 1
            if {row[0], row[3]} == {'M8', 'M9'}:
                x = float(row[4] if row[3] == 'M9' else row[1])
                for pin in pins:
                    if pin[0] <= x <= pin[1]:
                        amps[pin] += float(row[6])
        total = sum(amps.values())
        if not rows or total <= 0:
            print(f'pin_current: no current through the M9 pins in {path}')
            status = 1
            continue
        net = path.split('/')[-1].split('.')[0]
        each = '  '.join(f'x {(x0 + x1) / 2:.3f} {1e3 * value:.2f}' for (x0, x1), value in sorted(amps.items()))
        print(f'pin_current: {net} {1e3 * total:.2f} mA over {len(pins)} pins, mean {1e3 * total / len(pins):.2f} mA, '
              f'largest {1e3 * max(amps.values()):.2f} mA (mA by pin centre: {each})')
    return status


if __name__ == '__main__':
    sys.exit(main())
