"""LEF and DEF reading for the layout checks, in database units of the DEF."""

import re

# A rectangle is a tuple (x0, y0, x1, y1) with x0 <= x1 and y0 <= y1.

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def overlaps(a, b):
    """True where two rectangles share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    """True where two rectangles share area, an edge or a corner."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def union_area(rects, window):
    """Area of the union of rectangles (x0, y0, x1, y1), clipped to a window."""
    clipped = [r for r in (clip(rect, window) for rect in rects) if r and r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is not None and high <= top:
                continue
            covered += high - (low if top is None else max(low, top))
            top = high
        area += (right - left) * covered
    return area


def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def orient_point(x, y, width, height, orient):
    """Place a point of a cell of the given size, as DEF places the cell in that orientation."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(f"unknown orientation {orient}")


def orient_rect(rect, width, height, orient):
    x0, y0 = orient_point(rect[0], rect[1], width, height, orient)
    x1, y1 = orient_point(rect[2], rect[3], width, height, orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def placed_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        # pin name -> {"use": ..., "direction": ..., "shapes": [(layer, rect in microns)]}
        self.pins = {}


class Library:
    """Layers, vias and macros of a set of LEF files, in microns."""

    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        with open(path) as handle:
            tokens = LEF_TOKEN.findall(re.sub(r"#[^\n]*", "", handle.read()))
        position = 0
        while position < len(tokens):
            word = tokens[position].upper()
            if word == "LAYER":
                position = self._layer(tokens, position + 1)
            elif word == "VIA":
                position = self._via(tokens, position + 1)
            elif word == "MACRO":
                position = self._macro(tokens, position + 1)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = skip_block(tokens, position + 1, word)
            elif word == "BEGINEXT":
                position = tokens.index("ENDEXT", position) + 1
            elif word == "SITE":
                position = self._site(tokens, position + 1)
            elif word in ("VIARULE", "NONDEFAULTRULE", "ARRAY"):
                position = skip_block(tokens, position + 2, tokens[position + 1])
            elif word == "END" and position + 1 < len(tokens) and tokens[position + 1].upper() == "LIBRARY":
                break
            else:
                position = statement_end(tokens, position) + 1

    def _layer(self, tokens, position):
        name = tokens[position]
        layer = {"type": "", "width": 0.0}
        position += 1
        while not is_end(tokens, position, name):
            end = statement_end(tokens, position)
            words = tokens[position:end]
            if words and words[0].upper() == "TYPE":
                layer["type"] = words[1].upper()
            elif len(words) == 2 and words[0].upper() == "WIDTH" and not layer["width"]:
                layer["width"] = float(words[1])
            position = end + 1
        self.layers[name] = layer
        return position + 2

    def _site(self, tokens, position):
        name = tokens[position]
        site = {"class": "", "size": (0.0, 0.0)}
        position += 1
        while not is_end(tokens, position, name):
            end = statement_end(tokens, position)
            words = tokens[position:end]
            if words and words[0].upper() == "CLASS":
                site["class"] = words[1].upper()
            elif words and words[0].upper() == "SIZE":
                site["size"] = (float(words[1]), float(words[3]))
            position = end + 1
        self.sites[name] = site
        return position + 2

    def _via(self, tokens, position):
        name = tokens[position]
        shapes = []
        rule = {}
        layer = None
        position += 1
        while tokens[position].upper() in ("DEFAULT", "GENERATED"):
            position += 1
        while not is_end(tokens, position, name):
            end = statement_end(tokens, position)
            words = tokens[position:end]
            key = words[0].upper() if words else ""
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                shapes.append((layer, rect_of(numbers[-4:])))
            elif key == "POLYGON":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                shapes.append((layer, bounding_box(list(zip(numbers[0::2], numbers[1::2])))))
            elif key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = words[1:]
            position = end + 1
        if rule:
            shapes = generated_via(rule, 1.0)
        self.vias[name] = shapes
        return position + 2

    def _macro(self, tokens, position):
        name = tokens[position]
        macro = Macro(name)
        position += 1
        while not is_end(tokens, position, name):
            word = tokens[position].upper()
            if word == "PIN":
                position = self._pin(tokens, position + 1, macro)
                continue
            if word == "OBS":
                position = skip_bare_block(tokens, position + 1)
                continue
            end = statement_end(tokens, position)
            words = tokens[position:end]
            if word == "CLASS":
                macro.kind = " ".join(words[1:]).upper()
            elif word == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif word == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            position = end + 1
        self.macros[name] = macro
        return position + 2

    def _pin(self, tokens, position, macro):
        name = tokens[position]
        pin = {"use": "SIGNAL", "direction": "", "shapes": []}
        position += 1
        while not is_end(tokens, position, name):
            word = tokens[position].upper()
            if word == "PORT":
                position = self._port(tokens, position + 1, pin)
                continue
            end = statement_end(tokens, position)
            words = tokens[position:end]
            if word == "USE":
                pin["use"] = words[1].upper()
            elif word == "DIRECTION":
                pin["direction"] = words[1].upper()
            position = end + 1
        macro.pins[name] = pin
        return position + 2

    def _port(self, tokens, position, pin):
        layer = None
        while tokens[position].upper() != "END":
            end = statement_end(tokens, position)
            words = tokens[position:end]
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                pin["shapes"].append((layer, rect_of(numbers[-4:])))
            elif key == "POLYGON":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                pin["shapes"].append((layer, bounding_box(list(zip(numbers[0::2], numbers[1::2])))))
            elif key == "VIA":
                numbers = [float(word) for word in words[1:] if is_number(word)]
                for via_layer, rect in self.vias.get(words[-1], []):
                    pin["shapes"].append((via_layer, shift(rect, numbers[0], numbers[1])))
            position = end + 1
        return position + 1


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def rect_of(numbers):
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def statement_end(tokens, position):
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    return position


def is_end(tokens, position, name):
    return tokens[position].upper() == "END" and position + 1 < len(tokens) and tokens[position + 1] == name


def skip_block(tokens, position, name):
    while not is_end(tokens, position, name):
        position += 1
    return position + 2


def skip_bare_block(tokens, position):
    while tokens[position].upper() != "END":
        position = statement_end(tokens, position) + 1
    return position + 1


def generated_via(rule, scale):
    """Metal and cut extents of a via given by a via rule's parameters, scaled to the caller's unit."""
    cut_width, cut_height = (float(value) * scale for value in rule["CUTSIZE"][:2])
    bottom, cut, top = rule["LAYERS"][:3]
    space_x, space_y = (float(value) * scale for value in rule["CUTSPACING"][:2])
    bottom_x, bottom_y, top_x, top_y = (float(value) * scale for value in rule["ENCLOSURE"][:4])
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = (float(value) * scale for value in rule.get("ORIGIN", ["0", "0"])[:2])
    offset = [float(value) * scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    cuts = (origin_x - half_width, origin_y - half_height, origin_x + half_width, origin_y + half_height)
    return [
        (bottom, shift((cuts[0] - bottom_x, cuts[1] - bottom_y, cuts[2] + bottom_x, cuts[3] + bottom_y),
                       offset[0], offset[1])),
        (cut, cuts),
        (top, shift((cuts[0] - top_x, cuts[1] - top_y, cuts[2] + top_x, cuts[3] + top_y), offset[2], offset[3])),
    ]


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Net:
    def __init__(self, name):
        self.name = name
        self.use = ""
        self.special = False
        self.pins = []      # (component name or "PIN", pin name); "*" stands for every component
        self.rule = None
        # (layer, rect, kind) with kind "wire" or "via"; special wiring in special_shapes
        self.shapes = []
        self.special_shapes = []


class Design:
    """The parts of a DEF that the checks need. Wiring of ordinary nets is kept only where it
    meets one of the areas that 'keep_areas' returns once the special nets are read."""

    def __init__(self, path, library, keep_areas=None, read_wiring=True):
        self.library = library
        self.units = 1000
        self.die = None
        self.rows = []
        self.row_names = []
        self.placement_blockages = []
        self.components = {}
        self.pins = {}        # block pin name -> {"net":..., "shapes": [(layer, rect)]}
        self.nets = {}
        self.vias = {}
        self.rules = {}
        self.read_wiring = read_wiring
        self.keep_areas = keep_areas
        self.areas = None
        self.area_box = None
        self.special_read = False
        self._read(path)

    # sections

    def _read(self, path):
        tokens = def_tokens(path)
        section = None
        for word in tokens:
            if section is None:
                if word == "END":
                    statement = [word, next(tokens)]
                else:
                    statement = [word] + take_statement(tokens)
                head = statement[0]
                if head == "UNITS":
                    self.units = int(float(statement[3]))
                elif head == "DIEAREA":
                    self.die = bounding_box(points_of(statement[1:]))
                elif head == "ROW":
                    self._row(statement)
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                    section = head
                elif head in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS",
                              "PINPROPERTIES", "STYLES", "SLOTS"):
                    skip_section(tokens, head)
                elif head == "END" and statement[1] == "DESIGN":
                    break
                continue
            if word == "END":
                next(tokens)
                section = None
                continue
            statement = [word] + take_statement(tokens)
            if section == "SPECIALNETS":
                self.special_read = True
                self._net(statement, True)
            elif section == "NETS":
                if self.areas is None:
                    # Without the special nets read first, every wire is kept.
                    self.areas = self.keep_areas(self) if self.keep_areas and self.special_read else []
                    if self.areas:
                        self.area_box = bounding_box([(a[0], a[1]) for a in self.areas] + [(a[2], a[3]) for a in self.areas])
                self._net(statement, False)
            elif section == "COMPONENTS":
                self._component(statement)
            elif section == "PINS":
                self._pin(statement)
            elif section == "VIAS":
                self._via(statement)
            elif section == "NONDEFAULTRULES":
                self._rule(statement)
            elif section == "BLOCKAGES":
                self._blockage(statement)

    def _blockage(self, statement):
        # Only full placement blockages keep cells out. Each holds one RECT here, as the flow writes them.
        if statement[:2] != ["-", "PLACEMENT"] or "PARTIAL" in statement or "SOFT" in statement:
            return
        if "RECT" not in statement or "POLYGON" in statement:
            raise ValueError(f"placement blockage without one RECT: {' '.join(statement)}")
        self.placement_blockages.append(bounding_box(points_of(statement[statement.index("RECT") + 1:])))

    def _row(self, statement):
        site = self.library.sites.get(statement[2])
        if site is None:
            raise KeyError(f"site {statement[2]} of row {statement[1]} is in no LEF")
        if site["class"] != "CORE":
            return
        width, height = (round(value * self.units) for value in site["size"])
        x, y = int(statement[3]), int(statement[4])
        count_x = count_y = 1
        step_x = step_y = 0
        if len(statement) > 9 and statement[6] == "DO":
            count_x, count_y = int(statement[7]), int(statement[9])
        if len(statement) > 12 and statement[10] == "STEP":
            step_x, step_y = int(statement[11]), int(statement[12])
        self.rows.append((x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height))
        self.row_names.append(statement[1])

    def _component(self, statement):
        name, master = statement[1], statement[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                status = word
                x, y = int(statement[index + 2]), int(statement[index + 3])
                orient = statement[index + 5]
        component = Component(name, master, status, x, y, orient)
        macro = self.library.macros.get(master)
        if macro is not None:
            width, height = placed_size(round(macro.width * self.units), round(macro.height * self.units), orient)
            component.box = (x, y, x + width, y + height)
        self.components[name] = component

    def _pin(self, statement):
        name = statement[1]
        pin = {"net": "", "shapes": [], "use": "SIGNAL"}
        pending = []
        index = 2
        while index < len(statement):
            word = statement[index]
            following = statement[index + 1] if index + 1 < len(statement) else ""
            if word == "+" and following == "NET":
                pin["net"] = statement[index + 2]
            elif word == "+" and following == "USE":
                pin["use"] = statement[index + 2]
            elif word == "+" and following == "LAYER":
                layer = statement[index + 2]
                points = points_of(statement[index + 3:])
                pending.append((layer, bounding_box(points[:2])))
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                x, y = int(statement[index + 3]), int(statement[index + 4])
                orient = statement[index + 6]
                for layer, rect in pending:
                    placed = orient_rect((rect[0], rect[1], rect[2], rect[3]), 0, 0, orient)
                    pin["shapes"].append((layer, shift(placed, x, y)))
                pending = []
            index += 1
        self.pins[name] = pin
        net = self.nets.setdefault(pin["net"], Net(pin["net"]))
        net.pins.append(("PIN", name))

    def _via(self, statement):
        name = statement[1]
        rule = {}
        shapes = []
        index = 2
        while index < len(statement):
            if statement[index] == "+":
                key = statement[index + 1]
                values = []
                index += 2
                while index < len(statement) and statement[index] != "+":
                    values.append(statement[index])
                    index += 1
                if key == "RECT":
                    shapes.append((values[0], bounding_box(points_of(values[1:]))))
                elif key == "POLYGON":
                    shapes.append((values[0], bounding_box(points_of(values[1:]))))
                else:
                    rule[key] = values
                continue
            index += 1
        if "CUTSIZE" in rule:
            shapes = generated_via(rule, 1)
        self.vias[name] = [(layer, tuple(int(round(value)) for value in rect)) for layer, rect in shapes]

    def _rule(self, statement):
        widths = {}
        for index, word in enumerate(statement):
            if word == "LAYER" and index + 3 < len(statement) and statement[index + 2] == "WIDTH":
                widths[statement[index + 1]] = int(statement[index + 3])
        self.rules[statement[1]] = widths

    def via_shapes(self, name):
        if name not in self.vias:
            lef = self.library.vias.get(name)
            if lef is None:
                raise KeyError(f"via {name} is defined in neither the DEF nor the LEF")
            self.vias[name] = [(layer, tuple(int(round(value * self.units)) for value in rect)) for layer, rect in lef]
        return self.vias[name]

    # nets

    def _net(self, statement, special):
        name = statement[1]
        net = self.nets.setdefault(name, Net(name))
        net.special = net.special or special
        index = 2
        length = len(statement)
        while index < length and statement[index] == "(":
            close = statement.index(")", index)
            net.pins.append((statement[index + 1], statement[index + 2]))
            index = close + 1
        while index < length:
            if statement[index] != "+":
                index += 1
                continue
            key = statement[index + 1]
            if key == "USE":
                net.use = statement[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                net.rule = statement[index + 2]
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index = self._wiring(statement, index + 2 + (key == "SHIELD"), net, special)
            elif key == "RECT" and special:
                layer = statement[index + 2]
                rect = bounding_box(points_of(statement[index + 3:index + 11]))
                self._add(net, layer, rect, "wire", special)
                index += 3
            elif key == "POLYGON" and special:
                layer = statement[index + 2]
                end = index + 3
                while end < length and statement[end] != "+":
                    end += 1
                self._add(net, layer, bounding_box(points_of(statement[index + 3:end])), "wire", special)
                index = end
            else:
                index += 2

    def _add(self, net, layer, rect, kind, special):
        if special:
            net.special_shapes.append((layer, rect, kind))
            return
        if not self.read_wiring:
            return
        if self.areas and not (touches(rect, self.area_box) and any(touches(rect, area) for area in self.areas)):
            return
        net.shapes.append((layer, rect, kind))

    def _wiring(self, statement, index, net, special):
        """One ROUTED (or FIXED, COVER) clause with its NEW parts; returns the index after it."""
        length = len(statement)
        layer = None
        width = 0
        point = None
        extension = None
        while index < length:
            word = statement[index]
            if word == "+":
                following = statement[index + 1] if index + 1 < length else ""
                if following in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                return index
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                layer = statement[index]
                index += 1
                point = None
                if special:
                    width = int(statement[index])
                    index += 1
                else:
                    width = self.wire_width(net, layer)
                continue
            if word in ("TAPER",):
                width = self.wire_width(Net(""), layer)
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "VIRTUAL":
                x, y, _ = read_point(statement, index + 2, point)
                point = (x, y)
                extension = None
                index = statement.index(")", index) + 1
                continue
            if word == "RECT":
                values = [int(value) for value in statement[index + 2:index + 6]]
                base = point or (0, 0)
                rect = rect_of([base[0] + values[0], base[1] + values[1], base[0] + values[2], base[1] + values[3]])
                self._add(net, layer, rect, "wire", special)
                index += 7
                continue
            if word == "(":
                x, y, given = read_point(statement, index + 1, point)
                default = 0 if special else width // 2
                end_extension = default if given is None else given
                if point is not None and (x, y) != point:
                    start_extension = default if extension is None else extension
                    self._add(net, layer, segment(point, (x, y), width, start_extension, end_extension), "wire",
                              special)
                point = (x, y)
                extension = given
                index = statement.index(")", index) + 1
                continue
            # a via at the current point, with an optional orientation and array
            name = word
            index += 1
            orient = "N"
            if index < length and statement[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = statement[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < length and statement[index] == "DO":
                columns, rows = int(statement[index + 1]), int(statement[index + 3])
                step_x, step_y = int(statement[index + 5]), int(statement[index + 6])
                index += 7
            shapes = self.via_shapes(name)
            for via_layer, rect in shapes:
                if orient != "N":
                    rect = orient_rect(rect, 0, 0, orient)
                rect = shift(rect, point[0], point[1])
                rect = (rect[0], rect[1], rect[2] + step_x * (columns - 1), rect[3] + step_y * (rows - 1))
                self._add(net, via_layer, rect, "via", special)
            metals = [via_layer for via_layer, _ in shapes if self.library.layers.get(via_layer, {}).get("type") == "ROUTING"]
            if metals:
                layer = metals[-1] if layer == metals[0] else metals[0]
                if not special:
                    width = self.wire_width(net, layer)
        return index

    def wire_width(self, net, layer):
        if net.rule and layer in self.rules.get(net.rule, {}):
            return self.rules[net.rule][layer]
        return round(self.library.layers.get(layer, {}).get("width", 0.0) * self.units)

    # queries

    def core(self):
        """The core as the bounding box of the rows, as OpenROAD takes it from a DEF. Rows cut
        around blockages keep the number of their place in the core (ROW_12, ROW_12_1), which
        gives the south edge also where every row along it has been cut away."""
        if not self.rows:
            raise ValueError("the DEF has no rows, so its core is unknown")
        box = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
               max(r[2] for r in self.rows), max(r[3] for r in self.rows))
        bottoms = set()
        for name, row in zip(self.row_names, self.rows):
            found = re.fullmatch(r"ROW_(\d+)(?:_\d+)?", name)
            if found is None:
                return box
            bottoms.add(row[1] - int(found.group(1)) * (row[3] - row[1]))
        if len(bottoms) == 1:
            return (box[0], min(box[1], bottoms.pop()), box[2], box[3])
        return box

    def members(self, net):
        """(component, pin) pairs of a net, with the wildcard '*' resolved by the LEF."""
        found = []
        for component, pin in net.pins:
            if component == "*":
                for other in self.components.values():
                    macro = self.library.macros.get(other.master)
                    if macro is not None and pin in macro.pins:
                        found.append((other.name, pin))
            else:
                found.append((component, pin))
        return list(dict.fromkeys(found))

    def pin_nets(self):
        """Net name of each (component, pin), built once."""
        if getattr(self, "_pin_nets", None) is None:
            self._pin_nets = {}
            for net in self.nets.values():
                for member in self.members(net):
                    self._pin_nets[member] = net.name
        return self._pin_nets

    def pin_shapes(self, component_name, pin_name):
        """Placed shapes of one pin of a component."""
        component = self.components[component_name]
        macro = self.library.macros[component.master]
        scale = self.units
        width, height = round(macro.width * scale), round(macro.height * scale)
        shapes = []
        for layer, rect in macro.pins[pin_name]["shapes"]:
            local = tuple(round((value + macro.origin[index % 2]) * scale) for index, value in enumerate(rect))
            placed = orient_rect(local, width, height, component.orient)
            shapes.append((layer, shift(placed, component.x, component.y)))
        return shapes

    def microns(self, value):
        return value / self.units


def segment(start, end, width, start_extension, end_extension):
    half = width // 2
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        low, high = (x0, x1) if x0 <= x1 else (x1, x0)
        low_extension, high_extension = (start_extension, end_extension) if x0 <= x1 else (end_extension, start_extension)
        return (low - low_extension, y0 - half, high + high_extension, y0 + half)
    if x0 == x1:
        low, high = (y0, y1) if y0 <= y1 else (y1, y0)
        low_extension, high_extension = (start_extension, end_extension) if y0 <= y1 else (end_extension, start_extension)
        return (x0 - half, low - low_extension, x0 + half, high + high_extension)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def read_point(statement, index, previous):
    """A point '( x y [ext] )' starting after its '('; '*' repeats the previous coordinate."""
    x_word, y_word = statement[index], statement[index + 1]
    x = previous[0] if x_word == "*" else int(x_word)
    y = previous[1] if y_word == "*" else int(y_word)
    given = None
    if statement[index + 2] != ")":
        given = int(statement[index + 2])
    return x, y, given


def points_of(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 3
            while words[index] != ")":
                index += 1
        index += 1
    return points


def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            if "#" in line:
                line = line.split("#", 1)[0]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


def take_statement(tokens):
    words = []
    for word in tokens:
        if word == ";":
            return words
        words.append(word)
    return words


def skip_section(tokens, name):
    previous = None
    for word in tokens:
        if previous == "END" and word == name:
            return
        previous = word
