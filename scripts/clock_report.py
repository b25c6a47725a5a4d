#!/usr/bin/env python3
"""Insertion delay and skew of the decoder clock at the slow and fast corners."""

import argparse
import sys

INSERTION_LIMIT = 380.0
SKEW_LIMIT = 60.0
CORNERS = ('ss', 'ff')
CLOCK = 'clk'


def read_arrivals(path):
    """Return {corner: {clock: [(kind, pin, early, late)]}} and the sinks with no clock."""
    arrivals = {}
    unclocked = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['corner', 'clock', 'kind', 'pin', 'early', 'late']:
            raise ValueError(f'{path} has no arrival header')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise ValueError(f'{path}:{number}: cannot read "{line.strip()}"')
            corner, clock, kind, pin, early, late = fields
            if clock == '-':
                unclocked.append((corner, pin))
                continue
            arrivals.setdefault(corner, {}).setdefault(clock, []).append((kind, pin, float(early), float(late)))
    return arrivals, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('arrivals', help='table written by flow/clock_arrivals.tcl')
    args = parser.parse_args()
    print(f'clock_report: reading {args.arrivals}')
    try:
        arrivals, unclocked = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f'clock_report: cannot read the arrivals: {error}')
        print('clock_report: FAIL')
        return 1

    misses = 0
    if unclocked:
        corner, pin = unclocked[0]
        print(f'clock_report: MISS {len(unclocked)} sinks have no clock, such as {pin} at {corner}')
        misses += 1

    # Insertion is the latest arrival at a sink and skew the spread of the late arrivals,
    # each at one corner, over every flop and macro clock pin of the decoder clock
    for corner in CORNERS:
        sinks = arrivals.get(corner, {}).get(CLOCK, [])
        macros = [sink for sink in sinks if sink[0] == 'macro']
        if not sinks or not macros:
            print(f'clock_report: MISS no {CLOCK} flops or macro pins at {corner}')
            misses += 1
            continue
        latest = max(sinks, key=lambda sink: sink[3])
        earliest = min(sinks, key=lambda sink: sink[3])
        insertion = latest[3]
        skew = latest[3] - earliest[3]
        early_skew = max(sink[2] for sink in sinks) - min(sink[2] for sink in sinks)
        macro_low = min(sink[3] for sink in macros)
        macro_high = max(sink[3] for sink in macros)
        print(f'clock_report: {corner} {CLOCK}: {len(sinks)} sinks ({len(macros)} macro pins), late arrival '
              f'{earliest[3]:.1f} to {latest[3]:.1f} ps, macro pins {macro_low:.1f} to {macro_high:.1f} ps, '
              f'early skew {early_skew:.1f} ps')
        print(f'clock_report:   latest {latest[1]}, earliest {earliest[1]}')
        for name, value, limit in (('insertion delay', insertion, INSERTION_LIMIT), ('skew', skew, SKEW_LIMIT)):
            verdict = 'ok  ' if value <= limit else 'MISS'
            misses += verdict == 'MISS'
            print(f'clock_report: {verdict} {corner} {name} {value:.1f} ps (at most {limit:.0f})')
    for clock, sinks in sorted(arrivals.get(CORNERS[0], {}).items()):
        if clock != CLOCK:
            lates = [sink[3] for sink in sinks]
            print(f'clock_report: {CORNERS[0]} {clock}: {len(sinks)} sinks, late arrival '
                  f'{min(lates):.1f} to {max(lates):.1f} ps (not judged)')

    if misses:
        print(f'clock_report: FAIL, {misses} misses')
        return 1
    print('clock_report: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
