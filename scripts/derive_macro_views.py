#!/usr/bin/env python3
"""Slow and fast register-file views derived from the kit's typical view.

The kit gives each register file one view, at 0.7 V and 25 C. This script measures, from
the kit's own SS/TT and FF/TT Liberty of a flip-flop (DFFHQNx1) and a buffer (BUFx4),
how much slower or faster the kit's cells are at the other corners, and writes a view for
each corner with the register file's clock-to-output, output transition, setup and
minimum period scaled by those ratios. A hold constraint is never made smaller than the
typical view's. The operating conditions in the header are set to the corner's.

  derive_macro_views.py --kit DIR --typical TYP.lib --corner ss --out OUT.lib
  derive_macro_views.py --kit DIR --ratios           # print the ratios only

Written views say that they are generated and by which script.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = {
    # corner: (file tag, voltage, temperature, operating condition name)
    'ss': ('SS', 0.63, 100.0, 'ss_0p63v_100c'),
    'ff': ('FF', 0.77, 0.0, 'ff_0p77v_0c'),
}
FLOP = 'DFFHQNx1_ASAP7_75t_L'
BUFFER = 'BUFx4_ASAP7_75t_L'


def kit_file(kit, group, tag):
    names = {'SEQ': f'asap7sc7p5t_SEQ_LVT_{tag}_nldm_220123.lib',
             'INVBUF': f'asap7sc7p5t_INVBUF_LVT_{tag}_nldm_220122.lib.gz'}
    path = Path(kit) / names[group]
    if not path.exists():
        raise SystemExit(f'derive_macro_views: {path} is missing')
    if path.suffix == '.gz':
        import gzip
        return gzip.open(path, 'rt').read()
    return path.read_text()


def group_body(text, head):
    """Return the text of the first group whose header matches the regular expression head."""
    match = re.search(head, text)
    if not match:
        raise SystemExit(f'derive_macro_views: no group matching {head!r}')
    start = text.index('{', match.end() - 1)
    depth = 0
    for end in range(start, len(text)):
        if text[end] == '{':
            depth += 1
        elif text[end] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:end]
    raise SystemExit(f'derive_macro_views: unbalanced group {head!r}')


def timing_groups(pin_text):
    """Yield the body of each timing() group of a pin."""
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_text):
        yield group_body(pin_text[match.start():], r'\btiming\s*\(\s*\)\s*\{')


def tables(timing_text, kind):
    """Return the values of each table of the given kind (cell_rise, rise_constraint, ...)."""
    found = []
    for match in re.finditer(rf'\b{kind}\s*\([^)]*\)\s*\{{', timing_text):
        body = group_body(timing_text[match.start():], rf'\b{kind}\s*\([^)]*\)\s*\{{')
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
        if not values:
            raise SystemExit(f'derive_macro_views: a {kind} table without values')
        numbers = [float(x) for x in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', values.group(1))]
        found.append(numbers)
    return found


def arc_values(lib_text, cell, pin, timing_type, kinds):
    cell_text = group_body(lib_text, rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{')
    pin_text = group_body(cell_text, rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{')
    values = []
    for timing in timing_groups(pin_text):
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', timing)
        if kind and kind.group(1) == timing_type:
            for table_kind in kinds:
                for table in tables(timing, table_kind):
                    values.extend(table)
    if not values:
        raise SystemExit(f'derive_macro_views: no {timing_type} arc on {cell}/{pin}')
    return values


def ratio(slow, typical, what):
    """Ratio of the means over the whole table: element ratios of near-zero constraints would
    be meaningless, and the tables share their indices across corners."""
    if len(slow) != len(typical):
        raise SystemExit(f'derive_macro_views: {what} tables differ in size between corners')
    mean_typical = statistics.fmean(typical)
    if abs(mean_typical) < 1e-6:
        raise SystemExit(f'derive_macro_views: {what} has a zero mean at the typical corner')
    return statistics.fmean(slow) / mean_typical


def measure(kit, corner):
    tag = CORNERS[corner][0]
    seq = {c: kit_file(kit, 'SEQ', c) for c in ('TT', tag)}
    buf = {c: kit_file(kit, 'INVBUF', c) for c in ('TT', tag)}

    def both(lib, cell, pin, timing_type, kinds):
        return [arc_values(lib[c], cell, pin, timing_type, kinds) for c in (tag, 'TT')]

    ratios = {
        'clock_to_output': ratio(*both(seq, FLOP, 'QN', 'rising_edge', ('cell_rise', 'cell_fall')),
                                 f'{FLOP} CLK to QN'),
        'output_transition': ratio(*both(seq, FLOP, 'QN', 'rising_edge', ('rise_transition', 'fall_transition')),
                                   f'{FLOP} QN transition'),
        'setup': ratio(*both(seq, FLOP, 'D', 'setup_rising', ('rise_constraint', 'fall_constraint')),
                       f'{FLOP} D setup'),
        'hold': ratio(*both(seq, FLOP, 'D', 'hold_rising', ('rise_constraint', 'fall_constraint')),
                      f'{FLOP} D hold'),
        'delay': ratio(*both(buf, BUFFER, 'Y', 'combinational', ('cell_rise', 'cell_fall')),
                       f'{BUFFER} A to Y'),
        'transition': ratio(*both(buf, BUFFER, 'Y', 'combinational', ('rise_transition', 'fall_transition')),
                            f'{BUFFER} Y transition'),
    }
    return ratios


def scale_values(body, factor, floor=None):
    """Scale every number in the values(...) of a table body; floor gives the per-element minimum."""
    def scale_list(match):
        text = match.group(0)
        numbers = re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', match.group(1))
        floors = floor if floor is not None else [None] * len(numbers)
        new = []
        for value, low in zip(numbers, floors):
            scaled = float(value) * factor
            if low is not None:
                scaled = max(scaled, low)
            new.append(f'{scaled:.4f}')
        it = iter(new)
        return re.sub(r'-?\d+\.?\d*(?:[eE]-?\d+)?', lambda _: next(it), text)
    return re.sub(r'values\s*\((.*?)\)\s*;?', scale_list, body, flags=re.S)


def derive(typical_text, corner, ratios, source_name):
    tag, volts, temp, condition = CORNERS[corner]
    out = []
    # Walk the typical view timing group by timing group, scaling each table by its kind
    position = 0
    count = {'clock_to_output': 0, 'transition': 0, 'setup': 0, 'hold': 0}
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', typical_text):
        if match.start() < position:
            continue
        body = group_body(typical_text[match.start():], r'\btiming\s*\(\s*\)\s*\{')
        end = typical_text.index(body, match.start()) + len(body)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', body)
        kind = kind.group(1) if kind else 'combinational'
        new = body
        if kind in ('rising_edge', 'falling_edge', 'combinational'):
            new = re.sub(r'(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{)(.*?)(\})',
                         lambda m: m.group(1) + scale_values(m.group(2), ratios['clock_to_output']) + m.group(3),
                         new, flags=re.S)
            new = re.sub(r'(\b(?:rise|fall)_transition\s*\([^)]*\)\s*\{)(.*?)(\})',
                         lambda m: m.group(1) + scale_values(m.group(2), ratios['output_transition']) + m.group(3),
                         new, flags=re.S)
            count['clock_to_output'] += 1
        elif kind.startswith('setup') or kind.startswith('recovery'):
            new = re.sub(r'(\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{)(.*?)(\})',
                         lambda m: m.group(1) + scale_values(m.group(2), ratios['setup']) + m.group(3),
                         new, flags=re.S)
            count['setup'] += 1
        elif kind.startswith('hold') or kind.startswith('removal'):
            factor = max(1.0, ratios['hold'])

            def hold_table(m):
                original = [float(x) for x in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?',
                                                         re.search(r'values\s*\((.*?)\)', m.group(2), re.S).group(1))]
                return m.group(1) + scale_values(m.group(2), factor, floor=original) + m.group(3)
            new = re.sub(r'(\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{)(.*?)(\})', hold_table, new, flags=re.S)
            count['hold'] += 1
        out.append(typical_text[position:match.start()])
        out.append(typical_text[match.start():typical_text.index(body, match.start())])
        out.append(new)
        position = end
    out.append(typical_text[position:])
    text = ''.join(out)

    # Minimum period scales with the clock-to-output; the input slew limit with transitions
    text = re.sub(r'(min_period\s*:\s*)([\d.]+)',
                  lambda m: f'{m.group(1)}{float(m.group(2)) * ratios["clock_to_output"]:.4f}', text)
    # Header: the corner's conditions
    text = re.sub(r'nom_temperature\s*:\s*[\d.]+', f'nom_temperature : {temp:.3f}', text, count=1)
    text = re.sub(r'nom_voltage\s*:\s*[\d.]+', f'nom_voltage : {volts}', text, count=1)
    text = re.sub(r'operating_conditions\s*\(\s*[\w.]+\s*\)\s*\{(.*?)\}',
                  lambda m: (f'operating_conditions({condition}) {{\n        process : 1;\n'
                             f'        temperature : {temp:.3f};\n        voltage : {volts};\n'
                             f'        tree_type : balanced_tree;\n    }}'), text, count=1, flags=re.S)
    text = re.sub(r'default_operating_conditions\s*:\s*[\w.]+\s*;',
                  f'default_operating_conditions : {condition};', text, count=1)
    header = (f'/* Generated by scripts/derive_macro_views.py (make macro-views) from {source_name}.\n'
              f'   {tag} view: the kit view at 0.7 V, 25 C scaled by the kit cells\' {tag}/TT ratios:\n'
              + ''.join(f'     {name:18s} {value:.4f}\n' for name, value in ratios.items())
              + '   clock-to-output and minimum period by clock_to_output, output transition by\n'
              '   output_transition, setup by setup; hold by max(1, hold) and never below the\n'
              '   typical view. Do not edit. */\n')
    if min(count['clock_to_output'], count['setup']) == 0:
        raise SystemExit(f'derive_macro_views: found no clock-to-output or setup arcs in {source_name}')
    return header + text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--kit', required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument('--typical', help="the register file's typical view (power tables already stripped)")
    parser.add_argument('--corner', choices=sorted(CORNERS))
    parser.add_argument('--out')
    parser.add_argument('--ratios', action='store_true', help='print the ratios of both corners and stop')
    args = parser.parse_args()

    if args.ratios:
        for corner in sorted(CORNERS):
            ratios = measure(args.kit, corner)
            print(f'{corner}: ' + '  '.join(f'{k} {v:.4f}' for k, v in ratios.items()))
        return 0
    if not (args.typical and args.corner and args.out):
        parser.error('--typical, --corner and --out are needed')
    ratios = measure(args.kit, args.corner)
    text, count = derive(Path(args.typical).read_text(), args.corner, ratios, Path(args.typical).name)
    if text.count('{') != text.count('}'):
        raise SystemExit('derive_macro_views: unbalanced braces in the derived view')
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f'derive_macro_views: wrote {args.out} ({args.corner}: ' +
          ', '.join(f'{k} {v:.3f}' for k, v in ratios.items()) +
          f'; {count["clock_to_output"]} output, {count["setup"]} setup, {count["hold"]} hold arcs)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
