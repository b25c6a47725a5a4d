"""Flow settings and kit views for the floorplan scripts."""

import os
import re


def read_settings(path):
    """Return the plain `set name value` lines of a Tcl settings file as strings."""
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


def kit_lefs(settings):
    lef_dir = os.path.join(platform_dir(), 'lef')
    return [os.path.join(lef_dir, 'asap7sc7p5t_28_L_1x_220121a.lef'),
            os.path.join(lef_dir, settings['input_macro'] + '.lef'),
            os.path.join(lef_dir, settings['lane_macro'] + '.lef')]
