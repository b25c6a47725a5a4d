#!/usr/bin/env python3
"""Copy a hand-off view with a header that names the make target and scripts behind it.

The comment lines that the writing tool puts ahead of the first statement are replaced,
because they carry its version and would change the committed view with every tool build.
"""

import argparse
import os
import re
import sys

CORNERS = {
    'ss': 'SS (0.63 V, 100 C)',
    'tt': 'TT (0.7 V, 25 C)',
    'ff': 'FF (0.77 V, 0 C)',
}

# File name pattern: what it holds and the scripts that write it
SOURCES = (
    (r'.*\.lef$', ['Abstract of the routed block. flow/views.tcl writes it, and',
                   'scripts/abstract_lef.py takes M7 as drawn so that the reserved tracks stay open.']),
    (r'.*_(ss|tt|ff)\.lib$', ['Timing model of the routed block at {corner}, functional mode.',
                              'flow/timing_view.tcl writes it, and scripts/liberty_pulse_width.py',
                              'puts in the clock pulse widths timed on the routed block.']),
    (r'.*\.pins\.tsv$', ['Pin order of the routed block: port, edge, layer and offset in um.',
                         'flow/views.tcl writes it.']),
    (r'.*\.(func|shift)\.sdc$', ['Constraints of the {mode} mode as resolved on the routed block.',
                                 'flow/views.tcl writes them from flow/modes.tcl.']),
)
MODES = {'func': 'functional', 'shift': 'scan shift'}
PARTS = {'lp': 'Low-power revision of the 1.41 GHz part, closed at the period that constraints/grades.tcl gives it.',
         'lp_spare': 'Low-power revision of the 1.41 GHz part with spare cells, closed at the period that '
                     'constraints/grades.tcl gives it.',
         'lp_eco': 'Release 1.4\'s base layers with the error mask of CTRL bit 1 in new metal, at the period '
                   'that constraints/grades.tcl gives lp_spare.',
         'two_lane': 'Two-lane part (LANES = 2) of release 1.6 on its own 77.760 x 156.060 um outline, closed '
                     'at the period that constraints/grades.tcl gives it.'}


def header(name, grade=None):
    made = f'make {grade}-handoff' if grade else 'make handoff'
    committed = f'make {grade}-handoff-commit copies the file into handoff/{grade}/' if grade else \
        'make handoff-commit copies the file into handoff/'
    for pattern, lines in SOURCES:
        match = re.match(pattern, name)
        if match:
            tag = match.group(1) if match.groups() else None
            fields = {'corner': CORNERS.get(tag, ''), 'mode': MODES.get(tag, '')}
            speed = [PARTS.get(grade, f'Speed grade {grade}, closed at the period that constraints/grades.tcl gives it.')] \
                if grade else []
            return [f'Generated file, do not edit. Made by {made} from the routed block.'] + speed + \
                [line.format(**fields) for line in lines] + \
                [f'scripts/head_view.py adds this header, and {committed}.']
    raise ValueError(f'{name} is no hand-off view that the header knows')


def strip_leading_comments(text, liberty):
    """Remove the comments ahead of the first statement."""
    if liberty:
        while True:
            stripped = text.lstrip()
            if not stripped.startswith('/*'):
                return stripped
            end = stripped.find('*/')
            if end < 0:
                raise ValueError('a leading comment does not end')
            text = stripped[end + 2:]
    lines = text.splitlines(keepends=True)
    first = 0
    while first < len(lines) and lines[first].startswith('#'):
        first += 1
    return ''.join(lines[first:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--grade', help='speed grade of the view, for the header; none for the 1.41 GHz part')
    args = parser.parse_args()
    name = os.path.basename(args.source)
    try:
        lines = header(name, args.grade)
        liberty = name.endswith('.lib')
        text = strip_leading_comments(open(args.source).read(), liberty)
        if not text.strip():
            raise ValueError(f'{args.source} is empty')
    except (OSError, ValueError) as error:
        print(f'head_view: {error}')
        return 1
    if liberty:
        head = '/* ' + '\n   '.join(lines) + ' */\n'
    else:
        head = ''.join(f'# {line}\n' for line in lines)
    with open(args.target, 'w') as target:
        target.write(head + text)
    print(f'head_view: wrote {args.target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
