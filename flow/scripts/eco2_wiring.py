#!/usr/bin/env python3
"""Wiring edits of the metal-only ECO on a DEF: stub cuts and branch splices."""

import argparse
import collections
import re
import sys

VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}
CUT_LAYERS = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
         "TopMetal1": 1640, "TopMetal2": 2000}
# via landing pads, half sizes, large enough to catch every wire that touches the via
PAD = 190


def plain(name):
    return name.replace("\\", "")


def via_cut_layer(via):
    for prefix in sorted(VIA_LAYERS, key=len, reverse=True):
        if via.startswith(prefix + "_") or via == prefix or via.startswith(prefix):
            return prefix
    raise ValueError(f"unknown via {via}")


class Element:
    """One piece of a net's regular wiring: a segment, a via or a patch."""

    def __init__(self, kind, layer, points, via=None, rect=None, text=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.text = text

    def layers(self):
        if self.kind == "via":
            cut = via_cut_layer(self.via)
            return [VIA_LAYERS[cut][0], cut, VIA_LAYERS[cut][1]]
        return [self.layer]

    def boxes(self):
        """Rectangles on each metal layer, for connectivity only."""
        if self.kind == "via":
            x, y = self.points[0]
            bottom, _, top = self.layers()
            return [(bottom, (x - PAD, y - PAD, x + PAD, y + PAD)),
                    (top, (x - PAD, y - PAD, x + PAD, y + PAD))]
        if self.kind == "rect":
            x, y = self.points[0]
            dx1, dy1, dx2, dy2 = self.rect
            return [(self.layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
        half = WIDTH.get(self.layer, 200) // 2
        (x1, y1), (x2, y2) = self.points
        return [(self.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def parse_path(text):
    """Elements of one DEF path: 'Layer ( x y ) ( x y ) ... [VIA] [RECT ( ... )]'."""
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    layer = tokens[0]
    elements = []
    last = None
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token.startswith("("):
            match = POINT.match(token)
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                elements.append(Element("segment", layer, [last, (x, y)]))
            last = (x, y)
        elif token == "RECT":
            numbers = [int(v) for v in tokens[i + 1].strip("()").split()]
            elements.append(Element("rect", layer, [last], rect=numbers))
            i += 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise ValueError(f"unsupported wiring '{token}' in: {text}")
        else:
            elements.append(Element("via", layer, [last], via=token))
            cut = via_cut_layer(token)
            bottom, top = VIA_LAYERS[cut]
            layer = top if layer == bottom else bottom
        i += 1
    if not elements and last is not None:
        raise ValueError(f"path without a shape: {text}")
    return elements


def element_text(element):
    if element.kind == "segment":
        (x1, y1), (x2, y2) = element.points
        return f"{element.layer} ( {x1} {y1} ) ( {x2} {y2} )"
    x, y = element.points[0]
    if element.kind == "via":
        return f"{element.layer} ( {x} {y} ) {element.via}"
    return f"{element.layer} ( {x} {y} ) RECT ( {' '.join(str(v) for v in element.rect)} )"


class DefNets:
    """The NETS section of a DEF, each net's statement kept as text."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        start = next(i for i, line in enumerate(self.lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(self.lines) if line.startswith("END NETS"))
        self.head = self.lines[:start + 1]
        self.tail = self.lines[end:]
        self.nets = collections.OrderedDict()
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "\n".join(statement)
                name = plain(text.split()[1])
                self.nets[name] = text
                statement = []
        if statement:
            raise ValueError(f"{path}: unterminated net statement")

    def routing(self, name):
        """(header text, [path texts], trailer) of a net; paths without '+ ROUTED'/'NEW'."""
        text = self.nets[name]
        body = text.rstrip()[:-1].rstrip()
        match = re.search(r"\+ ROUTED ", body)
        if not match:
            return body, [], ""
        header = body[:match.start()].rstrip()
        rest = body[match.start() + len("+ ROUTED "):]
        # other properties after the wiring
        trailer = ""
        prop = re.search(r"\n\s*\+ (?!ROUTED)", rest)
        if prop:
            trailer = rest[prop.start():]
            rest = rest[:prop.start()]
        paths = [p.strip() for p in re.split(r"\n\s*NEW ", rest)]
        return header, paths, trailer

    def set_routing(self, name, header, paths, trailer):
        if paths:
            lines = [header, "      + ROUTED " + paths[0]] + ["      NEW " + p for p in paths[1:]]
            text = "\n".join(lines) + trailer + " ;"
        else:
            text = header + trailer + " ;"
        self.nets[name] = text

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.head) + "\n")
            for text in self.nets.values():
                handle.write(text + "\n")
            handle.write("\n".join(self.tail))


def read_pins(path):
    cuts = collections.defaultdict(list)
    keeps = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            kind, net, inst, pin, layer, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
            target = cuts if kind == "cut" else keeps
            target[net].append((f"{inst}/{pin}", layer, (int(x1), int(y1), int(x2), int(y2))))
    return cuts, keeps


def attached(element, pins):
    """Pins that an element lands on (Metal1 pin shapes)."""
    found = set()
    for layer, box in element.boxes():
        for name, pin_layer, pin_box in pins:
            if layer != pin_layer:
                continue
            if element.kind == "via":
                x, y = element.points[0]
                if pin_box[0] <= x <= pin_box[2] and pin_box[1] <= y <= pin_box[3]:
                    found.add(name)
            elif overlaps(box, pin_box):
                found.add(name)
    return found


def sides(element, other):
    """Where another element touches this one: its ends, its middle, or a via's two layers."""
    touching = set()
    if element.kind == "via":
        bottom, _, top = element.layers()
        for layer, _ in other.boxes():
            if layer == bottom:
                touching.add("bottom")
            if layer == top:
                touching.add("top")
        return touching
    if element.kind == "rect":
        return {"a"}
    ends = {"a": element.points[0], "b": element.points[1]}
    for layer, box in other.boxes():
        if layer != element.layer:
            continue
        for side, (x, y) in ends.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                touching.add(side)
    return touching or {"middle"}


def hanging(element, live):
    """True if every live neighbour touches the element on one side only."""
    if not live:
        return True
    touches = [sides(element, other) for other in live]
    for side in ("a", "b", "bottom", "top"):
        if all(side in touch for touch in touches):
            return True
    return False


def cut(args):
    nets = DefNets(args.def_in)
    cuts, keeps = read_pins(args.pins)
    report = []
    status = 0
    for net, cut_pins in sorted(cuts.items()):
        header, paths, trailer = nets.routing(net)
        elements = []
        for index, path in enumerate(paths):
            for element in parse_path(path):
                element.path = index
                elements.append(element)
        neighbours = collections.defaultdict(set)
        boxes = [element.boxes() for element in elements]
        for i in range(len(elements)):
            for j in range(i + 1, len(elements)):
                if any(la == lb and overlaps(ba, bb) for la, ba in boxes[i] for lb, bb in boxes[j]):
                    neighbours[i].add(j)
                    neighbours[j].add(i)
        kept_pins = {i for i, e in enumerate(elements) if attached(e, keeps[net])}
        start = [i for i, e in enumerate(elements) if attached(e, cut_pins)]
        if not start:
            report.append(f"FAIL {net}: no wiring lands on {sorted({p[0] for p in cut_pins})}")
            status = 1
            continue

        # Take off the pins' elements, then every element left hanging by one neighbour at most,
        # patches counted with their host, until a kept pin, a junction or a held layer.
        removed = set()
        queue = list(start)
        while queue:
            i = queue.pop()
            if i in removed or i in kept_pins:
                continue
            if not set(elements[i].layers()) <= CUT_LAYERS:
                continue
            live = [j for j in neighbours[i] if j not in removed and elements[j].kind != "rect"]
            if i not in start and not hanging(elements[i], [elements[j] for j in live]):
                continue
            # A wire under a held via stays, or the via's landing alone would break the
            # minimum area rule.
            if any(not set(elements[j].layers()) <= CUT_LAYERS for j in live):
                continue
            removed.add(i)
            for j in neighbours[i]:
                if elements[j].kind == "rect" and j not in kept_pins:
                    others = [k for k in neighbours[j] if k not in removed and elements[k].kind != "rect"]
                    if not others:
                        removed.add(j)
            queue.extend(j for j in neighbours[i] if j not in removed)

        # a pin still reached means the cut failed
        still = [i for i in start if i not in removed]
        if still:
            report.append(f"FAIL {net}: {len(still)} elements on the cut pins could not be taken off")
            status = 1
        layers = collections.Counter(layer for i in removed for layer in elements[i].layers()[:1] + [elements[i].via or elements[i].layer])
        new_paths = []
        for index, path in enumerate(paths):
            members = [i for i, e in enumerate(elements) if e.path == index]
            if not any(i in removed for i in members):
                new_paths.append(path)
                continue
            new_paths.extend(element_text(elements[i]) for i in members if i not in removed)
        nets.set_routing(net, header, new_paths, trailer)
        pins = ", ".join(sorted({p[0] for p in cut_pins}))
        report.append(f"cut {net}: {len(removed)} of {len(elements)} wiring elements off ({pins}): "
                      + " ".join(f"{elements[i].via or elements[i].layer}" for i in sorted(removed)))
    nets.write(args.def_out)
    print("\n".join(report))
    return status


def splice(args):
    nets = DefNets(args.def_in)
    branches = DefNets(args.branches)
    mapping = {}
    with open(args.names) as handle:
        for line in handle:
            branch, net = line.split()
            mapping[branch] = net
    report = []
    status = 0
    for branch, net in mapping.items():
        if branch not in branches.nets:
            report.append(f"FAIL {branch}: not in the routed branches")
            status = 1
            continue
        _, branch_paths, _ = branches.routing(branch)
        if not branch_paths:
            report.append(f"FAIL {branch}: not routed")
            status = 1
            continue
        layers = collections.Counter()
        for path in branch_paths:
            for element in parse_path(path):
                for layer in element.layers():
                    layers[layer] += 1
        held = sorted(set(layers) - CUT_LAYERS)
        if held:
            report.append(f"FAIL {branch}: uses {', '.join(held)}")
            status = 1
        header, paths, trailer = nets.routing(net)
        nets.set_routing(net, header, paths + branch_paths, trailer)
        length = 0
        for path in branch_paths:
            for element in parse_path(path):
                if element.kind == "segment":
                    (x1, y1), (x2, y2) = element.points
                    length += abs(x1 - x2) + abs(y1 - y2)
        report.append(f"splice {branch} -> {net}: {len(branch_paths)} paths, {length / 1000:.1f} um, "
                      + " ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    nets.write(args.def_out)
    print("\n".join(report))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("cut", help="take the wiring off unhooked pins")
    one.add_argument("--def", dest="def_in", required=True)
    one.add_argument("--pins", required=True)
    one.add_argument("--out", dest="def_out", required=True)
    two = commands.add_parser("splice", help="add routed branches to their nets")
    two.add_argument("--def", dest="def_in", required=True)
    two.add_argument("--branches", required=True, help="DEF of the branch routing session")
    two.add_argument("--names", required=True, help="branch net and target net, a pair a line")
    two.add_argument("--out", dest="def_out", required=True)
    args = parser.parse_args()
    return cut(args) if args.command == "cut" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
