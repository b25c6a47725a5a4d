#!/usr/bin/env python3
"""Build the block's abstract from a merged one, with one layer's obstructions as drawn."""

import argparse
import os
import sys

from flow_settings import number, platform_dir, read_settings
from layout_views import Lef

GRID = 0.001


def obstruction_layers(lines, path):
    """Return (start, end, {layer: [line]}) of the OBS section of a one-macro LEF."""
    starts = [i for i, line in enumerate(lines) if line.strip() == 'OBS']
    if len(starts) != 1:
        raise ValueError(f'{path} has {len(starts)} OBS sections, not one')
    layers = {}
    layer = None
    for end in range(starts[0] + 1, len(lines)):
        words = lines[end].split()
        if words == ['END']:
            return starts[0], end, layers
        if words[:1] == ['LAYER']:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ['RECT'] and layer and len(words) == 6 and words[5] == ';':
            layers[layer].append(lines[end])
        else:
            raise ValueError(f'{path} line {end + 1}: cannot read {lines[end].strip()!r}')
    raise ValueError(f'{path}: the OBS section does not end')


def pin_sections(lines):
    pins = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ['PIN']:
            name = words[1]
            pins[name] = []
        if name:
            pins[name].append(line)
            if words == ['END', name]:
                name = None
    return pins


def reserved_hits(rects, settings, width):
    """Return the rectangles that reach onto a reserved track, every third from the phase."""
    pitch = number(settings, 'm7_pitch')
    offset = number(settings, 'm7_offset')
    phase = int(settings['m7_reserved_phase'])
    half = width / 2
    hits = []
    for x0, y0, x1, y1 in rects:
        first = max(int((x0 - offset - half) // pitch), 0)
        for track in range(first, int((x1 - offset + half) // pitch) + 2):
            centre = offset + track * pitch
            if track % 3 == phase and x0 < centre + half - GRID / 2 and x1 > centre - half + GRID / 2:
                hits.append((x0, y0, x1, y1))
                break
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('merged', help='abstract with merged obstructions')
    parser.add_argument('exact', help='abstract with every shape as drawn')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--layer', default='M7')
    parser.add_argument('--settings', default='flow/settings.tcl')
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        merged = open(args.merged).read().splitlines(keepends=True)
        print(f'abstract_lef: reading {args.exact}')
        exact = open(args.exact).read().splitlines(keepends=True)
        start, end, merged_layers = obstruction_layers(merged, args.merged)
        _, _, exact_layers = obstruction_layers(exact, args.exact)
        if pin_sections(merged) != pin_sections(exact):
            raise ValueError('the two abstracts differ in their pins')
        drawn = exact_layers.get(args.layer, [])
        rects = [tuple(float(word) for word in line.split()[1:5]) for line in drawn]
        if args.layer == 'M7':
            technology = Lef([os.path.join(platform_dir(), 'lef', 'asap7_tech_1x_201209.lef')])
            hits = reserved_hits(rects, settings, technology.widths['M7'])
            if hits:
                raise ValueError(f'{len(hits)} {args.layer} obstructions lie on reserved tracks, '
                                 f'such as {hits[0]}')
    except (OSError, ValueError, KeyError) as error:
        print(f'abstract_lef: FAIL, {error}')
        return 1
    print(f'abstract_lef: {len(merged_layers.get(args.layer, []))} merged {args.layer} obstructions '
          f'replaced by {len(drawn)} drawn shapes, none on a reserved track')

    section = ['  OBS\n']
    for layer, lines in merged_layers.items():
        section.append(f'    LAYER {layer} ;\n')
        section.extend(drawn if layer == args.layer else lines)
    if args.layer not in merged_layers and drawn:
        section.append(f'    LAYER {args.layer} ;\n')
        section.extend(drawn)
    section.append('  END\n')
    with open(args.output, 'w') as output:
        output.writelines(merged[:start] + section + merged[end + 1:])
    print(f'abstract_lef: wrote {args.output}, {os.path.getsize(args.output)} bytes, '
          f'{len(pin_sections(merged))} pins')
    return 0


if __name__ == '__main__':
    sys.exit(main())
