#!/usr/bin/env python3
# deliberate test bug: every cell of one spare group is taken out of a copy of a placed or
# routed DEF, with its pins taken off their nets and its tie net removed. It writes a copy
# and leaves the DEF as it is.
"""Remove one spare group from a copy of a DEF."""

import argparse
import re
import sys


def section(text, name):
    """Start and end of a DEF section's statements, after its header line."""
    match = re.search(rf'^{name} (\d+) ;\n', text, re.M)
    if not match:
        raise ValueError(f'no {name} section')
    end = text.index(f'\nEND {name}', match.end())
    return match, end + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('--group', default='l1r4')
    args = parser.parse_args()
    text = open(args.def_file).read()
    prefix = f'spare_{args.group}_'

    # Drop the group's components
    header, end = section(text, 'COMPONENTS')
    statements = re.split(r'(?m)^(?=    - )', text[header.end():end])
    kept = [s for s in statements if not s.startswith(f'    - {prefix}')]
    dropped = len(statements) - len(kept)
    if not dropped:
        print(f'drop_spare_group: {args.def_file} has no cell of group {args.group}')
        return 1
    count = int(header.group(1)) - dropped
    text = text[:header.start()] + f'COMPONENTS {count} ;\n' + ''.join(kept) + text[end:]

    # Take the group's pins off every net, and drop the nets left with none
    header, end = section(text, 'NETS')
    statements = re.split(r'(?m)^(?=    - )', text[header.end():end])
    pin = re.compile(r'\( ' + re.escape(prefix) + r'\S+ \S+ \) ?')
    kept = []
    pins = nets = 0
    for statement in statements:
        cleaned, removed = pin.subn('', statement)
        pins += removed
        connections = re.split(r' \+ |;', cleaned, maxsplit=1)[0]
        if removed and not re.search(r'\( \S+ \S+ \)', connections):
            nets += 1
            continue
        kept.append(cleaned)
    count = int(header.group(1)) - nets
    text = text[:header.start()] + f'NETS {count} ;\n' + ''.join(kept) + text[end:]

    with open(args.output, 'w') as target:
        target.write(text)
    print(f'drop_spare_group: group {args.group}: {dropped} cells, {pins} pins and {nets} nets removed, '
          f'in {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
