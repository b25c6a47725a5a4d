#!/usr/bin/env python3
"""No M7 shape on a reserved track and no shape outside the die in the routed block."""

import argparse
import os
import sys

from check_floorplan import Report, check_inside_die, check_m7
from flow_settings import cell_flavours, kit_lefs, platform_dir, read_settings
from layout_views import Def, Lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('routed', help='routed DEF')
    parser.add_argument('--settings', default='flow/settings.tcl')
    args = parser.parse_args()
    report = Report('check_m7')
    try:
        settings = read_settings(args.settings)
        print(f'check_m7: reading {args.routed}')
        layout = Def(args.routed)
        masters = [master for master, _ in layout.components.values()]
        lef = Lef([os.path.join(platform_dir(), 'lef', 'asap7_tech_1x_201209.lef')] +
                  kit_lefs(settings, cell_flavours(masters)))
        signal = sum(1 for item in layout.routing if not item['special'])
        print(f'check_m7: {len(layout.nets)} nets, {signal} signal wires and vias')
        if not signal:
            raise ValueError(f'{args.routed} holds no signal routing')
        check_m7(report, settings, lef, layout, layout.die[2] - layout.die[0])
        check_inside_die(report, lef, layout)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'check_m7: cannot read the inputs: {error!r}')
        print('check_m7: FAIL')
        return 1
    if report.misses:
        print(f'check_m7: FAIL, {report.misses} misses')
        return 1
    print('check_m7: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
