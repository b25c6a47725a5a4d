#!/usr/bin/env python3
"""Put the routed block's own clock pulse widths and periods into a written timing model.

The model writer sums each clock pin's pulse width from the registers' own widths and
the tree's delays, without the clock reconvergence credit that timing gives on the shared
part of the tree. This script post-processes the written Liberty: it replaces the
min_pulse_width tables of each clock pin with the widths that flow/timing_view.tcl
measured on the routed block, with that credit, at each input slew of the table's index.

With --periods it also replaces each clock pin's minimum_period with the least period
that the same session timed. The model writer times flip-flops that an ECO hung on
existing clock leaves apart from timing, and asked up to 92 ps more of release 1.1's
clock at TT than the paths need.
"""

import argparse
import re
import sys

from check_liberty import numbers, parse_liberty

LEVELS = {'rise_constraint': 'high', 'fall_constraint': 'low'}


def read_widths(path):
    """Return {port: {level: {slew: width}}} from the table of flow/timing_view.tcl."""
    widths = {}
    with open(path) as lines:
        if next(lines).split() != ['clock', 'port', 'level', 'slew', 'width']:
            raise ValueError(f'{path}: the header is not the pulse width table\'s')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or fields[2] not in ('high', 'low'):
                raise ValueError(f'{path} line {number}: cannot read {line.strip()!r}')
            _, port, level, slew, width = fields
            widths.setdefault(port, {}).setdefault(level, {})[float(slew)] = float(width)
    if not widths:
        raise ValueError(f'{path} holds no pulse widths')
    return widths


def group_span(text, start):
    """Return the end of the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError('a group does not end')


def pulse_timing(text, port):
    """Return the span of the min_pulse_width timing group of a pin."""
    match = re.search(r'\n\s*pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise ValueError(f'the model has no pin {port}')
    end = group_span(text, match.start())
    for timing in re.finditer(r'timing\(\)\s*\{', text[match.start():end]):
        start = match.start() + timing.start()
        stop = group_span(text, start)
        if re.search(r'timing_type\s*:\s*min_pulse_width\s*;', text[start:stop]):
            return start, stop
    raise ValueError(f'pin {port} has no min_pulse_width arc')


def read_periods(path):
    """Return {clock port: least period} from the table of flow/timing_view.tcl."""
    periods = {}
    with open(path) as lines:
        if next(lines).split() != ['clock', 'period']:
            raise ValueError(f'{path}: the header is not the period table\'s')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                raise ValueError(f'{path} line {number}: cannot read {line.strip()!r}')
            periods[fields[0]] = float(fields[1])
    if not periods:
        raise ValueError(f'{path} holds no periods')
    return periods


def period_timing(text, port):
    """Return the span of the minimum_period timing group of a pin."""
    match = re.search(r'\n\s*pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise ValueError(f'the model has no pin {port}')
    end = group_span(text, match.start())
    for timing in re.finditer(r'timing\(\)\s*\{', text[match.start():end]):
        start = match.start() + timing.start()
        stop = group_span(text, start)
        if re.search(r'timing_type\s*:\s*minimum_period\s*;', text[start:stop]):
            return start, stop
    raise ValueError(f'pin {port} has no minimum_period arc')


def template_index(library, name):
    for template in library.children('lu_table_template'):
        if template.args[0] == name:
            if template.attributes.get('variable_1') != 'related_pin_transition' or \
                    'variable_2' in template.attributes:
                raise ValueError(f'template {name} is not indexed by the clock slew alone')
            return [float(word) for word in template.complex['index_1'][0][0].split(',')]
    raise ValueError(f'template {name} is not defined')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model', help='Liberty as the model writer wrote it')
    parser.add_argument('widths', help='pulse widths measured on the routed block')
    parser.add_argument('--periods', help='least period of each clock, timed on the routed block')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    try:
        text = open(args.model).read()
        library = parse_liberty(text)
        widths = read_widths(args.widths)
        for port, levels in sorted(widths.items()):
            start, stop = pulse_timing(text, port)
            timing = text[start:stop]
            for table, level in LEVELS.items():
                found = re.search(table + r'\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}', timing)
                if not found:
                    raise ValueError(f'pin {port} has no {table} table of one row')
                index = template_index(library, found.group(1))
                measured = levels.get(level, {})
                missing = [slew for slew in index if slew not in measured]
                if missing:
                    raise ValueError(f'{port} {level} pulse width was not timed at slew {missing[0]:g} ps')
                old = [float(word) for word in found.group(2).split(',')]
                new = [measured[slew] for slew in index]
                credit = max(a - b for a, b in zip(old, new))
                print(f'liberty_pulse_width: {port} {level}: {old[0]:.2f} -> {new[0]:.2f} ps at zero slew, '
                      f'{old[-1]:.2f} -> {new[-1]:.2f} ps at {index[-1]:g} ps, largest credit {credit:.2f} ps')
                values = ','.join(f'{value:.2f}' for value in new)
                timing = timing[:found.start(2)] + values + timing[found.end(2):]
            text = text[:start] + timing + text[stop:]

        # Put in each clock's least period
        periods = read_periods(args.periods) if args.periods else {}
        for port, period in sorted(periods.items()):
            start, stop = period_timing(text, port)
            timing = text[start:stop]
            found = list(re.finditer(r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}', timing))
            if len(found) != 2:
                raise ValueError(f'pin {port} has no scalar rise and fall minimum_period')
            old = float(found[0].group(2))
            for match in reversed(found):
                timing = timing[:match.start(2)] + f'{period:.2f}' + timing[match.end(2):]
            text = text[:start] + timing + text[stop:]
            print(f'liberty_pulse_width: {port} minimum period {old:.2f} -> {period:.2f} ps')

        # Read the result back and compare each table with the widths it should hold
        library = parse_liberty(text)
        pins = {}
        for group in library.children('cell')[0].groups:
            for pin in [group] if group.kind == 'pin' else group.children('pin'):
                pins[pin.args[0]] = pin
        for port, levels in widths.items():
            pulses = [timing for timing in pins[port].children('timing')
                      if timing.attributes.get('timing_type') == 'min_pulse_width']
            if len(pulses) != 1:
                raise ValueError(f'pin {port} has {len(pulses)} min_pulse_width arcs after the edit')
            for table, level in LEVELS.items():
                group = pulses[0].children(table)[0]
                index = template_index(library, group.args[0])
                written = numbers(group.complex['values'][0][0])
                if any(abs(value - levels[level][slew]) > 0.006 for value, slew in zip(written, index)):
                    raise ValueError(f'the {table} table of {port} does not hold the timed widths')
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f'liberty_pulse_width: {error}')
        print('liberty_pulse_width: FAIL')
        return 1
    with open(args.output, 'w') as target:
        target.write(text)
    print(f'liberty_pulse_width: wrote {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
