"""Readers for the LEF and DEF views that the floorplan check needs."""

import re


class Lef:
    """Cell sizes, pin shapes and directions, and via shapes from LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.directions = {}
        self.vias = {}
        self.widths = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        block = name = macro = pin = layer = None
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            if block is None:
                if key in ('UNITS', 'PROPERTYDEFINITIONS'):
                    block = name = key
                elif key in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO') and len(words) >= 2:
                    block, name, layer = key, words[1], None
                    if key == 'MACRO':
                        macro, pin = name, None
                        self.pins[macro] = {}
                        self.directions[macro] = {}
                    elif key == 'VIA':
                        self.vias[name] = []
                continue
            if key == 'END' and len(words) >= 2 and words[1] == name:
                block = name = macro = pin = layer = None
                continue
            if block == 'LAYER':
                if key == 'WIDTH' and name not in self.widths:
                    self.widths[name] = float(words[1])
            elif block == 'VIA':
                if key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT' and layer:
                    self.vias[name].append((layer, tuple(float(w) for w in words[1:5])))
            elif block == 'MACRO':
                if key == 'SIZE':
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin, layer = words[1], None
                    self.pins[macro][pin] = []
                elif key == 'OBS':
                    pin, layer = None, None
                elif key == 'END' and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == 'DIRECTION' and pin:
                    self.directions[macro][pin] = words[1]
                elif key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT' and pin and layer:
                    self.pins[macro][pin].append((layer, tuple(float(w) for w in words[1:5])))


def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def tokens(statement):
    return re.findall(r'\(|\)|[^\s()]+', statement)


class Def:
    """The parts of a DEF file that the floorplan check reads."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.special = []
        self.nets = {}
        self.routing = []
        sections = {}
        declared = {}
        current = None
        ended = False
        for line in open(path):
            head = line.split()
            if not head:
                continue
            if current is None:
                if head[0] == 'END' and len(head) > 1 and head[1] == 'DESIGN':
                    ended = True
                elif head[0] == 'UNITS':
                    self.units = float(head[3])
                elif head[0] == 'DIEAREA':
                    numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif head[0] in ('COMPONENTS', 'PINS', 'BLOCKAGES', 'VIAS', 'SPECIALNETS', 'NETS'):
                    current = head[0]
                    sections[current] = []
                    declared[current] = int(head[1])
            elif head[0] == 'END' and len(head) > 1 and head[1] == current:
                current = None
            else:
                sections[current].append(line)
        if self.die is None or not ended:
            raise ValueError(f'{path} has no DIEAREA or no END DESIGN')
        for statement in statements(sections.get('COMPONENTS', [])):
            self._component(statement)
        for statement in statements(sections.get('PINS', [])):
            self._pin(statement)
        for statement in statements(sections.get('BLOCKAGES', [])):
            self._blockage(statement)
        for statement in statements(sections.get('VIAS', [])):
            self._via(statement)
        for statement in statements(sections.get('SPECIALNETS', [])):
            self._net(statement, special=True)
        for statement in statements(sections.get('NETS', [])):
            self._net(statement, special=False)
        found = {'COMPONENTS': len(self.components), 'PINS': len(self.pins), 'NETS': len(self.nets)}
        for section, count in found.items():
            if section in declared and declared[section] != count:
                raise ValueError(f'{path} declares {declared[section]} {section} and holds {count}')

    def um(self, value):
        return float(value) / self.units

    def _component(self, statement):
        words = tokens(statement)
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                place = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5], word)
        self.components[name.replace('\\', '')] = (master, place)

    def _pin(self, statement):
        words = tokens(statement)
        name = words[1].replace('\\', '')
        boxes = []
        shapes = []
        i = 0
        while i < len(words):
            if words[i] == 'PORT':
                shapes = []
            elif words[i] == 'LAYER':
                numbers = [self.um(w) for w in words[i + 2:i + 12] if re.fullmatch(r'-?\d+', w)][:4]
                shapes.append((words[i + 1], numbers))
            elif words[i] in ('PLACED', 'FIXED', 'COVER'):
                place = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5])
                boxes.extend((layer, transform(tuple(rect), place)) for layer, rect in shapes)
                shapes = []
            i += 1
        self.pins[name] = boxes

    def _blockage(self, statement):
        words = tokens(statement)
        numbers = [self.um(w) for w in words if re.fullmatch(r'-?\d+', w)]
        kind = 'LAYER' if 'LAYER' in words else 'PLACEMENT'
        layer = words[words.index('LAYER') + 1] if kind == 'LAYER' else None
        self.blockages.append({'kind': kind, 'layer': layer, 'soft': 'SOFT' in words,
                               'rect': tuple(numbers[-4:])})

    def _via(self, statement):
        words = tokens(statement)
        name = words[1]
        shapes = []
        if 'VIARULE' in words:
            def pair(key):
                i = words.index(key) + 1
                values = []
                while i < len(words) and re.fullmatch(r'-?\d+', words[i]):
                    values.append(self.um(words[i]))
                    i += 1
                return values
            cut = pair('CUTSIZE')[:2]
            spacing = pair('CUTSPACING')[:2]
            enclosure = pair('ENCLOSURE')[:4]
            layers = words[words.index('LAYERS') + 1:words.index('LAYERS') + 4]
            rows, cols = (int(w) for w in words[words.index('ROWCOL') + 1:words.index('ROWCOL') + 3])
            width = cols * cut[0] + (cols - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, (ex, ey) in ((layers[0], enclosure[0:2]), (layers[2], enclosure[2:4])):
                shapes.append((layer, (-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey)))
        else:
            for i, word in enumerate(words):
                if word == 'RECT':
                    numbers = [self.um(w) for w in words[i + 2:i + 9] if re.fullmatch(r'-?\d+', w)][:4]
                    shapes.append((words[i + 1], tuple(numbers)))
        self.vias[name] = shapes

    def _net(self, statement, special):
        words = tokens(statement)
        name = words[1].replace('\\', '')
        connections = []
        i = 2
        while i < len(words) and words[i] == '(':
            connections.append((words[i + 1].replace('\\', ''), words[i + 2]))
            i += 4
        if not special:
            self.nets[name] = connections
        # Walk the routing: LAYER [WIDTH] [+ SHAPE s] ( x y ) ( x y ) .. [VIA]
        layer = None
        width = None
        points = []
        while i < len(words):
            word = words[i]
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                self._flush(name, special, layer, width, points)
                layer = words[i + 1]
                width = None
                points = []
                i += 2
                if special and i < len(words) and re.fullmatch(r'\d+', words[i]):
                    width = self.um(words[i])
                    i += 1
                continue
            if word == 'RECT' and layer and points and words[i + 1] == '(':
                # A patch, given around the last point of the path
                x, y = points[-1]
                dx0, dy0, dx1, dy1 = (self.um(w) for w in words[i + 2:i + 6])
                self.routing.append({'net': name, 'special': special, 'layer': layer,
                                     'rect': (x + dx0, y + dy0, x + dx1, y + dy1)})
                i += 7
                continue
            if word == 'VIRTUAL' and layer and words[i + 1] == '(':
                # A jump to a new point with no wire between
                self._flush(name, special, layer, width, points)
                last = points[-1] if points else (0, 0)
                x, y = words[i + 2], words[i + 3]
                points = [(last[0] if x == '*' else self.um(x), last[1] if y == '*' else self.um(y))]
                i = words.index(')', i) + 1
                continue
            if word == '(' and layer:
                x, y = words[i + 1], words[i + 2]
                last = points[-1] if points else (0, 0)
                x = last[0] if x == '*' else self.um(x)
                y = last[1] if y == '*' else self.um(y)
                points.append((x, y))
                close = words.index(')', i)
                i = close + 1
                continue
            if layer and points and re.fullmatch(r'[A-Za-z_][\w\[\]$.]*', word) and word not in (
                    '+', 'SHAPE', 'STRIPE', 'FOLLOWPIN', 'RING', 'COREWIRE', 'BLOCKWIRE', 'IOWIRE',
                    'USE', 'POWER', 'GROUND', 'SIGNAL', 'CLOCK', 'SOURCE', 'WEIGHT', 'TAPER',
                    'TAPERRULE', 'STYLE', 'SPECIAL', 'RECT', 'VIRTUAL', 'MASK', 'PADRING',
                    'BLOCKRING', 'FILLWIRE', 'DRCFILL', 'STRAP', 'NONDEFAULTRULE', 'PROPERTY'):
                self.routing.append({'net': name, 'special': special, 'via': word, 'at': points[-1]})
            i += 1
        self._flush(name, special, layer, width, points)

    def _flush(self, name, special, layer, width, points):
        if not layer or len(points) < 2:
            return
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            self.routing.append({'net': name, 'special': special, 'layer': layer, 'width': width,
                                 'from': (x0, y0), 'to': (x1, y1)})


ORIENTS = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1),
           'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0)}


def transform(rect, place):
    """Place a rectangle given around a pin's origin, as DEF pins are."""
    x, y, orient = place
    a, b, c, d = ORIENTS[orient]
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in corners]
    xs = sorted(p[0] for p in moved)
    ys = sorted(p[1] for p in moved)
    return (xs[0], ys[0], xs[1], ys[1])


def cell_box(place, size):
    """The outline of a placed cell; DEF gives the lower left of the rotated outline."""
    x, y, orient = place[0], place[1], place[2]
    width, height = size
    if orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (x, y, x + width, y + height)
