#!/usr/bin/env python3
"""Judge the routed block's flow checks, less the misses that signoff/pending lists."""

import argparse
import fnmatch
import os
import re
import sys

# Check, its key in signoff/pending, and what it counts
CHECKS = [
    ('unconstrained_func', 'flow_unconstrained', 'unconstrained endpoints in the functional mode'),
    ('unconstrained_shift', 'flow_unconstrained', 'unconstrained endpoints in the shift mode'),
    ('unmatched_constraints', 'flow_unmatched', 'constraints that match nothing'),
    ('illegal_macros', 'flow_macros', 'illegal macros'),
    ('unconnected_supplies', 'flow_supplies', 'unconnected supplies'),
    ('unrouted_nets', 'flow_unrouted', 'unrouted nets'),
    ('router_violations', 'flow_drc', 'router DRC violations'),
    ('setup_slack', 'flow_setup', 'worst setup slack (ps)'),
    ('hold_slack', 'flow_hold', 'worst hold slack (ps)'),
]
UNMATCHED = re.compile(r'\[WARNING STA-(0363|0364|0365|0366|0367|0368|0471)\]|not found\.')


def read_summary(path):
    figures = {}
    for line in open(path):
        words = line.split(maxsplit=2)
        if len(words) < 2:
            raise ValueError(f'{path}: cannot read "{line.strip()}"')
        figures[words[0]] = (float(words[1]), words[2].strip() if len(words) > 2 else '')
    return figures


def unmatched_constraints(log):
    """Warnings of constraints that match nothing, given while the constraints were read."""
    reading = False
    seen = False
    found = []
    for line in open(log):
        if line.startswith('checks: reading the constraints'):
            reading = seen = True
        elif line.startswith('checks: constraints read'):
            reading = False
        elif reading and UNMATCHED.search(line):
            found.append(line.strip())
    if not seen:
        raise ValueError(f'{log} does not show the constraints being read')
    return found


def router_violations(report):
    text = open(report).read()
    return len(re.findall(r'^violation type:', text, re.M)), re.search(r'^violation type: (.*)$', text, re.M)


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    for line in open(path):
        words = line.split(maxsplit=1)
        if words and not words[0].startswith('#'):
            pending[words[0]] = words[1].strip() if len(words) > 1 else ''
    return pending


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('summary', help='flow_checks.txt of the checks stage')
    parser.add_argument('--log', required=True, help='log of the checks stage')
    parser.add_argument('--drc', required=True, help="the detailed router's violation report")
    parser.add_argument('--pending', default='signoff/pending')
    args = parser.parse_args()
    try:
        print(f'flow_checks: reading {args.summary}, {args.log} and {args.drc}')
        figures = read_summary(args.summary)
        unmatched = unmatched_constraints(args.log)
        figures['unmatched_constraints'] = (len(unmatched), unmatched[0] if unmatched else '')
        count, first = router_violations(args.drc)
        figures['router_violations'] = (count, first.group(1) if first else '')
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f'flow_checks: cannot read the inputs: {error}')
        print('flow_checks: FAIL')
        return 1

    failed = 0
    for name, key, text in CHECKS:
        if name not in figures:
            print(f'flow_checks: MISS {text}: no figure in {args.summary}')
            failed += 1
            continue
        value, detail = figures[name]
        good = value >= 0 if name.endswith('_slack') else value == 0
        listed = next((reason for pattern, reason in pending.items() if fnmatch.fnmatchcase(key, pattern)), None)
        shown = f'{value:g}' + (f' ({detail})' if detail else '')
        if good:
            print(f'flow_checks: ok   {text}: {shown}')
        elif listed is not None:
            print(f'flow_checks: open {text}: {shown}; pending as {key}: {listed}')
        else:
            print(f'flow_checks: MISS {text}: {shown}')
            failed += 1
    if failed:
        print(f'flow_checks: FAIL, {failed} misses not listed in {args.pending}')
        return 1
    print('flow_checks: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
