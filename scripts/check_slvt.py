#!/usr/bin/env python3
"""Hold the share of SLVT cells among the standard cells of the routed block to its limit."""

import argparse
import glob
import os
import re
import sys

from flow_settings import platform_dir

# Threshold flavour of an ASAP7 cell by the end of its name
FLAVOURS = (('_ASAP7_75t_SL', 'SLVT'), ('_ASAP7_75t_SRAM', 'SRAM'), ('_ASAP7_75t_L', 'LVT'), ('_ASAP7_75t_R', 'RVT'))
PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP')


def lef_classes(paths):
    """Return {master: class} from LEF files, such as 'CORE' or 'CORE WELLTAP' or 'BLOCK'."""
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['CLASS'] and macro:
                classes[macro] = ' '.join(words[1:])
            elif words[:2] == ['END', macro]:
                macro = None
    return classes


def components(path):
    """Return {master: count} from the COMPONENTS section of a DEF."""
    masters = {}
    declared = None
    found = 0
    text = []
    with open(path) as lines:
        for line in lines:
            if declared is None:
                match = re.match(r'\s*COMPONENTS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.strip().startswith('END COMPONENTS'):
                break
            text.append(line)
    if declared is None:
        raise ValueError(f'{path} has no COMPONENTS section')
    for statement in ''.join(text).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise ValueError(f'{path}: cannot read component {statement.strip()[:60]!r}')
        masters[words[2]] = masters.get(words[2], 0) + 1
        found += 1
    if found != declared:
        raise ValueError(f'{path} declares {declared} components and lists {found}')
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('routed', help='routed DEF')
    parser.add_argument('--limit', type=float, default=25.0, help='most SLVT cells allowed, in percent')
    args = parser.parse_args()
    try:
        lef_dir = os.path.join(platform_dir(), 'lef')
        paths = sorted(glob.glob(os.path.join(lef_dir, 'asap7sc7p5t_*.lef')) +
                       glob.glob(os.path.join(lef_dir, 'fake*.lef')))
        classes = lef_classes(paths)
        print(f'check_slvt: {len(classes)} cells and macros in {len(paths)} LEF files of the kit')
        print(f'check_slvt: reading {args.routed}')
        masters = components(args.routed)
    except (OSError, ValueError, IndexError) as error:
        print(f'check_slvt: cannot read the inputs: {error}')
        print('check_slvt: FAIL')
        return 1

    counts = {'fill and tap': 0, 'macro': 0}
    unknown = []
    for master, count in masters.items():
        kind = classes.get(master)
        if kind is None:
            unknown.append(master)
        elif kind in PHYSICAL_CLASSES:
            counts['fill and tap'] += count
        elif kind.startswith('BLOCK'):
            counts['macro'] += count
        elif kind.startswith('CORE'):
            flavour = next((name for suffix, name in FLAVOURS if master.endswith(suffix)), None)
            if flavour is None:
                unknown.append(master)
            else:
                counts[flavour] = counts.get(flavour, 0) + count
        else:
            unknown.append(master)
    if unknown:
        print(f'check_slvt: cannot class {len(unknown)} masters, such as {unknown[0]}')
        print('check_slvt: FAIL')
        return 1

    standard = sum(count for name, count in counts.items() if name not in ('fill and tap', 'macro'))
    print('check_slvt: ' + ', '.join(f'{count} {name}' for name, count in sorted(counts.items())))
    if not standard:
        print('check_slvt: no standard cells')
        print('check_slvt: FAIL')
        return 1
    share = 100.0 * counts.get('SLVT', 0) / standard
    passed = share <= args.limit
    print(f'check_slvt: {"ok  " if passed else "MISS"} {counts.get("SLVT", 0)} SLVT of {standard} standard cells, '
          f'{share:.2f}% against at most {args.limit:g}%')
    print(f'check_slvt: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
