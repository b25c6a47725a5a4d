"""Flow settings and kit views for the floorplan scripts."""

import os
import re


def read_settings(path, grade=None):
    """Return the plain `set name value` lines of a Tcl settings file as strings.

    A grade of constraints/grades.tcl with a key `settings NAME` (SCD_GRADE in the
    environment, as for the flow) has its own settings in settings_NAME.tcl beside
    the file, whose values replace those of the file, as flow/settings.tcl does.
    """
    settings = read_set_lines(path)
    grade = grade or os.environ.get('SCD_GRADE') or 'base'
    part = grade_settings(grade)
    if part:
        part_path = os.path.join(os.path.dirname(path), f'settings_{part}.tcl')
        if not os.path.exists(part_path):
            raise SystemExit(f'settings: grade {grade} names {part_path}, which is missing')
        settings.update(read_set_lines(part_path))
        settings['settings_file'] = part_path
    else:
        settings['settings_file'] = path
    settings['grade'] = grade
    return settings


def grade_settings(grade):
    """The name of a grade's own settings in constraints/grades.tcl, or None."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'constraints', 'grades.tcl')
    for line in open(path):
        words = line.split()
        if words and words[0] == grade and '{' in line:
            match = re.search(r'\bsettings\s+(\w+)', line)
            return match.group(1) if match else None
    if grade != 'base':
        raise SystemExit(f'settings: constraints/grades.tcl has no grade {grade}')
    return None


def read_set_lines(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r'^set\s+(\w+)\s+', re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == '{':
            depth = 0
            for end in range(start, len(text)):
                if text[end] == '{':
                    depth += 1
                elif text[end] == '}':
                    depth -= 1
                    if depth == 0:
                        break
            settings[name] = text[start + 1:end]
            position = end + 1
        else:
            line_end = text.find('\n', start)
            settings[name] = text[start:line_end].strip()
            position = line_end
    return settings


def tcl_pairs(text):
    """Split a flat Tcl list of words and braced groups into a dict of pairs."""
    words = re.findall(r'\{([^{}]*)\}|(\S+)', text)
    flat = [braced if braced or not plain else plain for braced, plain in words]
    return dict(zip(flat[0::2], flat[1::2]))


def number(settings, name):
    return float(settings[name])


def platform_dir():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise SystemExit('FLOW_HOME is not set, so the kit cannot be found')
    return os.path.join(flow_home, 'platforms', 'asap7')


def lef_sizes(paths):
    """Return {macro name: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif len(words) >= 4 and words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Threshold-voltage flavours of the kit's cells, by the end of the cell name
VT_TAGS = ('L', 'SL', 'R')


def cell_flavours(masters):
    """The flavour tags that these cell names use, LVT first."""
    used = set()
    for master in masters:
        match = re.search(r'_ASAP7_75t_([A-Z]+)$', master)
        if match and match.group(1) in VT_TAGS:
            used.add(match.group(1))
    return [tag for tag in VT_TAGS if tag in used]


def kit_lefs(settings, flavours=('L',)):
    """The cell LEF of each flavour tag, then the register files' LEFs."""
    lef_dir = os.path.join(platform_dir(), 'lef')
    return [os.path.join(lef_dir, f'asap7sc7p5t_28_{tag}_1x_220121a.lef') for tag in flavours] + \
        [os.path.join(lef_dir, settings['input_macro'] + '.lef'), os.path.join(lef_dir, settings['lane_macro'] + '.lef')]


SITE = 0.054
ROW = 0.270


def band_rects(margin, height, columns, strip_rows, control_rows, margin_y=0.0, lanes=4):
    """Column edges and the rectangles of each band.

    columns is (outer_foot, outer, inner) in sites. The outer lane columns are
    L-shaped: outer_foot sites wide beside the input strip and outer sites above it.
    Four lanes have two inner columns between them; two lanes have only the outer ones.
    The rows start margin_y above the south edge and end margin_y below the north one.
    """
    foot, outer, inner = columns
    bottom = margin_y
    top = height - margin_y
    strip = bottom + strip_rows * ROW
    control = top - control_rows * ROW
    widths = (outer, inner, inner, outer) if lanes == 4 else (outer, outer)
    edges = [margin]
    for sites in widths:
        edges.append(edges[-1] + sites * SITE)
    foot_west = margin + foot * SITE
    foot_east = edges[-1] - foot * SITE
    lane_bands = [('lane 0 column', [(edges[0], bottom, foot_west, strip), (edges[0], strip, edges[1], control)])]
    for lane in range(1, lanes - 1):
        lane_bands.append((f'lane {lane} column', [(edges[lane], strip, edges[lane + 1], control)]))
    lane_bands.append((f'lane {lanes - 1} column',
                       [(foot_east, bottom, edges[-1], strip), (edges[-2], strip, edges[-1], control)]))
    return {
        'edges': edges, 'foot': (foot_west, foot_east), 'strip': strip, 'control': control,
        'bands': [('input strip', [(foot_west, bottom, foot_east, strip)])] + lane_bands +
                 [('control strip', [(edges[0], control, edges[-1], top)])],
    }


def rects_area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def settings_layout(settings, height):
    """band_rects with the floorplan's own settings."""
    columns = tuple(int(settings[name]) for name in
                    ('outer_foot_sites', 'outer_column_sites', 'inner_column_sites'))
    return band_rects(number(settings, 'core_margin_x'), height, columns,
                      int(settings['input_strip_rows']), int(settings['control_strip_rows']),
                      number(settings, 'core_margin_y'), int(settings['lane_count']))
