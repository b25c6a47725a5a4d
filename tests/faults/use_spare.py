#!/usr/bin/env python3
# deliberate test bug: one free spare gate of a copy of a DEF is taken into use without a
# record. One input leaves its group's tie net for another net, and the output goes onto a
# new net. It writes a copy and leaves the DEF and the connection record as they are.
"""Use one free spare gate in a copy of a DEF, outside the change's record."""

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


def connections_end(statement):
    """Offset just past the last ( cell pin ) of a net statement."""
    match = re.match(r'    - \S+((?:\s+\( \S+ \S+ \))*)', statement)
    return match.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('--cell', default='spare_ct5_1_nand2_0', help='a free spare gate')
    parser.add_argument('--pin', default='A', help='input taken off the tie net')
    parser.add_argument('--net', default='rst_n', help='net that the input moves to')
    parser.add_argument('--output-pin', default='Y')
    args = parser.parse_args()
    group = re.fullmatch(r'spare_(.+)_[a-z0-9]+_\d+', args.cell)
    if not group:
        print(f'use_spare: {args.cell} is not named as a spare gate')
        return 1
    tie_net = f'spare_{group.group(1)}_tie'
    new_net = f'{args.cell}_used'
    text = open(args.def_file).read()
    header, end = section(text, 'NETS')
    statements = re.split(r'(?m)^(?=    - )', text[header.end():end])
    names = [re.match(r'    - (\S+)', statement).group(1) if statement.startswith('    - ') else None
             for statement in statements]

    # Check that the gate is free and both nets exist
    input_pin = f'( {args.cell} {args.pin} )'
    output_pin = f'( {args.cell} {args.output_pin} )'
    for name in (tie_net, args.net):
        if name not in names:
            print(f'use_spare: {args.def_file} has no net {name}')
            return 1
    tie = names.index(tie_net)
    target = names.index(args.net)
    if input_pin not in statements[tie][:connections_end(statements[tie])]:
        print(f'use_spare: {args.cell}/{args.pin} is not on {tie_net}')
        return 1
    if any(output_pin in statement for statement in statements):
        print(f'use_spare: {args.cell}/{args.output_pin} is already on a net')
        return 1
    if new_net in names:
        print(f'use_spare: {args.def_file} already has a net {new_net}')
        return 1

    # Move the input from the tie net onto the other net
    statement = statements[tie]
    cut = connections_end(statement)
    head = re.sub(r'\s+' + re.escape(input_pin), '', statement[:cut], count=1)
    statements[tie] = head + statement[cut:]
    statement = statements[target]
    cut = connections_end(statement)
    statements[target] = statement[:cut] + ' ' + input_pin + statement[cut:]

    # Put the output on a net of its own, unrouted, at the end of the section
    statements.append(f'    - {new_net} {output_pin} + USE SIGNAL ;\n')
    count = int(header.group(1)) + 1
    text = text[:header.start()] + f'NETS {count} ;\n' + ''.join(statements) + text[end:]
    with open(args.output, 'w') as copy:
        copy.write(text)
    print(f'use_spare: {args.cell}/{args.pin} moved from {tie_net} to {args.net}, '
          f'{args.cell}/{args.output_pin} on new net {new_net}, in {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
