#!/usr/bin/env python3
# deliberate test bug: the first vertical M7 signal wire of the routed DEF moves onto the
# nearest track that is kept free for the chip's buses. It edits the DEF in place.
"""Move one M7 signal wire onto a reserved track."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from flow_settings import number, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    args = parser.parse_args()
    settings = read_settings(args.settings)
    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+) ;', text).group(1))
    pitch = round(number(settings, 'm7_pitch') * units)
    offset = round(number(settings, 'm7_offset') * units)
    phase = int(settings['m7_reserved_phase'])
    nets = text.index('\nNETS ')
    wire = re.compile(r'NEW M7 \( (\d+) (\d+) \) \( \* (\d+) \)')
    match = wire.search(text, nets)
    if not match:
        print('m7_reserved_track: no vertical M7 signal wire')
        return 1
    track = round((int(match.group(1)) - offset) / pitch)
    track -= (track - phase) % 3
    x = offset + track * pitch
    moved = f'NEW M7 ( {x} {match.group(2)} ) ( * {match.group(3)} )'
    with open(args.def_file, 'w') as target:
        target.write(text[:match.start()] + moved + text[match.end():])
    print(f'm7_reserved_track: wire at x {match.group(1)} moved to the reserved track at x {x}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
