#!/usr/bin/env python3
"""Distance from each clock gate to the registers that it clocks, in a placed DEF."""

import argparse
import os
import statistics
import sys

from flow_settings import cell_flavours, kit_lefs, platform_dir, read_settings
from layout_views import Def, Lef, cell_box


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def summary(rows, label):
    distances = [row[4] for row in rows]
    farthest = max(rows, key=lambda row: row[4])
    print(f'gate_distance: {len(rows)} {label}, {sum(row[1] for row in rows)} sink pins')
    print(f'gate_distance:   median {statistics.median(distances):.2f} um, mean {statistics.mean(distances):.2f} um, '
          f'largest {farthest[4]:.2f} um ({farthest[0]}, {farthest[1]} sinks)')
    print(f'gate_distance:   {sum(d <= 5 for d in distances)} within 5 um, '
          f'{sum(d > 20 for d in distances)} beyond 20 um')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('placed', help='placed DEF, before the clock tree')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--gate', default='ICG', help='master name prefix of the clock gates')
    parser.add_argument('--out', help='TSV of every gate')
    parser.add_argument('--new-since', metavar='DEF',
                        help='an earlier DEF, whose gates are left out of a second summary of the new ones')
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        print(f'gate_distance: reading {args.placed}')
        layout = Def(args.placed)
        masters = [master for master, _ in layout.components.values()]
        lef = Lef([os.path.join(platform_dir(), 'lef', 'asap7_tech_1x_201209.lef')] +
                  kit_lefs(settings, cell_flavours(masters)))

        # Find each gate's output net
        gated = {}
        for net, connections in layout.nets.items():
            for comp, pin in connections:
                if pin == 'GCLK' and layout.components.get(comp, ('',))[0].startswith(args.gate):
                    gated[comp] = net
        gates = sorted(name for name, (master, _) in layout.components.items() if master.startswith(args.gate))
        if not gates:
            raise ValueError(f'no {args.gate} cell in {args.placed}')

        # Measure from the gate's centre to the mean centre of its sink pins, as the placement step
        # does, so a register file counts once for each of its two clock pins
        rows = []
        for gate in gates:
            master, place = layout.components[gate]
            net = gated.get(gate)
            if place is None or net is None:
                raise ValueError(f'{gate} is unplaced or clocks nothing')
            sinks = [(comp, pin) for comp, pin in layout.nets[net] if comp not in (gate, 'PIN')]
            others = [f'{comp}/{pin}' for comp, pin in sinks
                      if lef.directions[layout.components[comp][0]].get(pin) != 'INPUT' or
                      'clk' not in pin.lower()]
            if not sinks or others:
                raise ValueError(f'{gate} drives {others[0] if others else "nothing"} on {net}, '
                                 'so the DEF is not one from before the clock tree')
            points = [centre(cell_box(layout.components[comp][1], lef.sizes[layout.components[comp][0]]))
                      for comp, _ in sinks]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            here = centre(cell_box(place, lef.sizes[master]))
            distance = abs(here[0] - target[0]) + abs(here[1] - target[1])
            rows.append((gate, len(sinks), here, target, distance))

        # Gates that the earlier layout already had
        earlier = set()
        if args.new_since:
            print(f'gate_distance: reading {args.new_since}')
            earlier = {name for name, (master, _) in Def(args.new_since).components.items()
                       if master.startswith(args.gate)}
            if not earlier:
                raise ValueError(f'no {args.gate} cell in {args.new_since}')
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'gate_distance: cannot read the inputs: {type(error).__name__}: {error}')
        print('gate_distance: FAIL')
        return 1

    # Summarise all gates, and the new ones apart
    summary(rows, 'clock gates')
    if args.new_since:
        new = [row for row in rows if row[0] not in earlier]
        if new:
            summary(new, f'gates not in {args.new_since}')
        else:
            print(f'gate_distance: no gate beyond those of {args.new_since}')
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write('gate\tsinks\tgate_x\tgate_y\tsink_x\tsink_y\tdistance_um\n')
            for gate, count, here, target, distance in sorted(rows, key=lambda row: -row[4]):
                handle.write(f'{gate}\t{count}\t{here[0]:.3f}\t{here[1]:.3f}\t{target[0]:.3f}\t{target[1]:.3f}\t'
                             f'{distance:.2f}\n')
        print(f'gate_distance: every gate in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
