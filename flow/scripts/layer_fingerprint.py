#!/usr/bin/env python3
"""Fingerprints of a finished GDS, per layer and datatype, and of a DEF's cells, places and connections."""

import argparse
import hashlib
import multiprocessing
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# numpy's BLAS starts a thread per core at import, which this script never uses.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402
import klayout.db as db  # noqa: E402

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
GDS_COLUMNS = ["layer", "datatype", "name", "purpose", "shapes", "area_um2", "shape_hash", "texts", "text_hash"]
DEF_COLUMNS = ["item", "count", "hash", "detail"]
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
HASH_LENGTH = 32

# orientations in KLayout's numbering: r0 r90 r180 r270 m0 m45 m90 m135
MATRICES = np.zeros((8, 2, 2), np.int64)
for code in range(8):
    trans = db.Trans(code % 4, code >= 4, 0, 0)
    column_x, column_y = trans * db.Point(1, 0), trans * db.Point(0, 1)
    MATRICES[code] = [[column_x.x, column_y.x], [column_x.y, column_y.y]]
COMPOSE = np.zeros((8, 8), np.int64)
for outer in range(8):
    for inner in range(8):
        product = MATRICES[outer] @ MATRICES[inner]
        COMPOSE[outer, inner] = next(code for code in range(8) if (MATRICES[code] == product).all())

started = time.time()


def report(message):
    print(f"layer_fingerprint: {message} ({time.time() - started:.0f} s)", file=sys.stderr, flush=True)


def short_hash(*parts):
    digest = hashlib.sha256()
    for part in parts:
        digest.update(part)
    return digest.hexdigest()[:HASH_LENGTH]


def key_of(text):
    """Two int64 words of a digest, so that an outline or a string can sit in a numeric row."""
    return np.frombuffer(hashlib.blake2b(text.encode(), digest_size=16).digest(), "<i8")


def kit_layer_names(path):
    names = {}
    if not path or not os.path.exists(path):
        return names
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name") or ""
        if source and name:
            layer_name, _, purpose = name.partition(".")
            names.setdefault((int(source.group(1)), int(source.group(2))), (layer_name, purpose))
    return names


# flattening

def compose(parent_codes, parent_places, codes, places):
    """Every placement of a child under every placement of its parent."""
    flat_codes = COMPOSE[parent_codes[:, None], codes[None, :]]
    flat_places = np.einsum("nij,mj->nmi", MATRICES[parent_codes], places) + parent_places[:, None, :]
    return flat_codes.reshape(-1), flat_places.reshape(-1, 2)


def flat_placements(layout, top):
    """Orientation codes and origins of each cell wherever it sits under the top cell."""
    parts = defaultdict(list)
    parts[top.cell_index()].append((np.zeros(1, np.int64), np.zeros((1, 2), np.int64)))
    placements = {}
    for index in layout.each_cell_top_down():
        if index not in parts:
            continue
        codes = np.concatenate([part[0] for part in parts[index]])
        places = np.concatenate([part[1] for part in parts[index]])
        del parts[index]
        placements[index] = (codes, places)

        local = defaultdict(list)
        for instance in layout.cell(index).each_inst():
            if instance.is_complex():
                sys.exit(f"layer_fingerprint: {layout.cell(index).name} places {instance.cell.name} with a "
                         f"magnified or rotated transformation ({instance.cplx_trans}), which this script does not take")
            trans = instance.trans
            origin = np.array([[trans.disp.x, trans.disp.y]], np.int64)
            if instance.is_regular_array():
                steps_a, steps_b = np.meshgrid(np.arange(instance.na), np.arange(instance.nb), indexing="ij")
                steps_a, steps_b = steps_a.reshape(-1, 1), steps_b.reshape(-1, 1)
                origin = origin + steps_a * [instance.a.x, instance.a.y] + steps_b * [instance.b.x, instance.b.y]
            local[instance.cell_index].append((np.full(len(origin), trans.rot, np.int64), origin))
        for child, entries in local.items():
            child_codes = np.concatenate([entry[0] for entry in entries])
            child_places = np.concatenate([entry[1] for entry in entries])
            parts[child].append(compose(codes, places, child_codes, child_places))
    return placements


def canonical_polygon(polygon):
    """First vertex and a key of the outline relative to it, both independent of where the outline starts."""
    contours = []
    for hole in [-1] + list(range(polygon.holes())):
        points = [(point.x, point.y) for point in (polygon.each_point_hull() if hole < 0 else polygon.each_point_hole(hole))]
        twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
        if (twice_area > 0) == (hole < 0):
            points.reverse()
        start = points.index(min(points))
        contours.append((points[start:] + points[:start], abs(twice_area)))
    hull, twice_area = contours[0]
    origin = hull[0]
    holes = sorted(points for points, _ in contours[1:])
    text = ";".join(" ".join(f"{x - origin[0]},{y - origin[1]}" for x, y in points) for points in [hull] + holes)
    twice_area -= sum(area for _, area in contours[1:])
    return key_of(text), origin, twice_area


class CellShapes:
    """A cell's own shapes on one layer: boxes as rows, other polygons per orientation on demand."""

    def __init__(self):
        self.boxes = []
        self.polygons = []
        self.texts = []
        self.oriented = {}

    def add(self, shape):
        if shape.is_text():
            text = shape.text
            self.texts.append((*key_of(text.string), text.x, text.y))
        elif shape.is_box():
            box = shape.box
            self.boxes.append((box.left, box.bottom, box.right, box.top))
        elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
            polygon = shape.polygon
            if polygon.is_box():
                box = polygon.bbox()
                self.boxes.append((box.left, box.bottom, box.right, box.top))
            else:
                self.polygons.append(polygon)
        else:
            raise ValueError(f"a shape of a kind that GDS does not hold: {shape}")

    def freeze(self):
        self.boxes = np.array(self.boxes, np.int64).reshape(-1, 4)
        self.texts = np.array(self.texts, np.int64).reshape(-1, 4)

    def polygons_in(self, code):
        """Keys, first vertices and doubled areas of the polygons turned by one orientation code."""
        if code not in self.oriented:
            trans = db.Trans(code % 4, code >= 4, 0, 0)
            rows, origins, areas = [], [], 0
            for polygon in self.polygons:
                key, origin, twice_area = canonical_polygon(polygon.transformed(trans))
                rows.append(key)
                origins.append(origin)
                areas += twice_area
            self.oriented[code] = (np.array(rows, np.int64).reshape(-1, 2), np.array(origins, np.int64).reshape(-1, 2), areas)
        return self.oriented[code]


def turned_boxes(boxes, code):
    matrix = MATRICES[code]
    first = boxes[:, :2] @ matrix.T
    second = boxes[:, 2:] @ matrix.T
    return np.hstack([np.minimum(first, second), np.maximum(first, second)])


def sorted_rows(parts, width):
    rows = np.concatenate(parts) if parts else np.zeros((0, width), np.int64)
    order = np.lexsort(rows.T[::-1])
    return np.ascontiguousarray(rows[order], "<i8")


# Filled in before the workers fork, so that they share it without pickling.
LAYOUT_SHAPES = {}
PLACEMENTS = {}


def layer_row(layer_key):
    """One layer's flat shapes, sorted, with count, area and hashes."""
    box_parts, polygon_parts, text_parts = [], [], []
    twice_area = 0
    for cell_index, shapes in LAYOUT_SHAPES[layer_key].items():
        if cell_index not in PLACEMENTS:
            continue
        codes, places = PLACEMENTS[cell_index]
        for code in np.unique(codes):
            where = places[codes == code]
            if len(shapes.boxes):
                local = turned_boxes(shapes.boxes, code)
                box_parts.append((local[None, :, :] + np.tile(where, 2)[:, None, :]).reshape(-1, 4))
                twice_area += 2 * len(where) * int(((local[:, 2] - local[:, 0]) * (local[:, 3] - local[:, 1])).sum())
            if shapes.polygons:
                keys, origins, areas = shapes.polygons_in(int(code))
                flat_origins = (origins[None, :, :] + where[:, None, :]).reshape(-1, 2)
                polygon_parts.append(np.hstack([np.tile(keys, (len(where), 1)), flat_origins]))
                twice_area += len(where) * areas
            if len(shapes.texts):
                points = shapes.texts[:, 2:] @ MATRICES[code].T
                flat_points = (points[None, :, :] + where[:, None, :]).reshape(-1, 2)
                text_parts.append(np.hstack([np.tile(shapes.texts[:, :2], (len(where), 1)), flat_points]))

    boxes = sorted_rows(box_parts, 4)
    polygons = sorted_rows(polygon_parts, 4)
    texts = sorted_rows(text_parts, 4)
    shape_hash = short_hash(b"boxes %d\n" % len(boxes), boxes.data, b"polygons %d\n" % len(polygons), polygons.data)
    text_hash = short_hash(b"texts %d\n" % len(texts), texts.data)
    return {"shapes": len(boxes) + len(polygons), "twice_area": twice_area, "shape_hash": shape_hash,
            "texts": len(texts), "text_hash": text_hash}


def gds_fingerprint(path, top_name=None, layer_names=KIT_LAYERS, threads=1):
    """Meta data and one row per layer and datatype of a GDS, flattened to its top cell."""
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"layer_fingerprint: {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"layer_fingerprint: {path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    report(f"read {path}: {layout.cells()} cells")

    PLACEMENTS.clear()
    PLACEMENTS.update(flat_placements(layout, top))
    report(f"{sum(len(codes) for codes, _ in PLACEMENTS.values())} placements of {len(PLACEMENTS)} cells")

    LAYOUT_SHAPES.clear()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        per_cell = {}
        for cell_index in PLACEMENTS:
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            shapes = CellShapes()
            for shape in cell_shapes.each():
                shapes.add(shape)
            shapes.freeze()
            per_cell[cell_index] = shapes
        if per_cell:
            LAYOUT_SHAPES[(info.layer, info.datatype)] = per_cell
    layer_keys = sorted(LAYOUT_SHAPES)
    report(f"{len(layer_keys)} layers with shapes")

    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            figures = pool.map(layer_row, layer_keys, chunksize=1)
    else:
        figures = [layer_row(key) for key in layer_keys]
    report("hashed every layer")

    names = kit_layer_names(layer_names)
    rows = []
    for (layer, datatype), figure in zip(layer_keys, figures):
        name, purpose = names.get((layer, datatype), (f"{layer}/{datatype}", "-"))
        area = figure["twice_area"] * layout.dbu ** 2 / 2
        rows.append({"layer": layer, "datatype": datatype, "name": name, "purpose": purpose,
                     "shapes": figure["shapes"], "area_um2": f"{area:.6f}", "shape_hash": figure["shape_hash"],
                     "texts": figure["texts"], "text_hash": figure["text_hash"]})
    meta = {"top": top.name, "dbu_um": f"{layout.dbu:g}"}
    return meta, rows


# DEF

def def_statements(path):
    """Statements of a DEF as token lists without their semicolon, each with the section it sits in."""
    section, tokens = None, []
    with open(path) as handle:
        for line in handle:
            for token in line.split():
                ended = token.endswith(";")
                if token != ";":
                    tokens.append(token.rstrip(";"))
                # END lines take no semicolon
                if len(tokens) == 2 and tokens[0] == "END":
                    if tokens[1] == section:
                        section = None
                    tokens = []
                    continue
                if not ended or not tokens:
                    continue
                if section is None and tokens[0] in SECTIONS:
                    section = tokens[0]
                else:
                    yield section, tokens
                tokens = []


def component_place(tokens):
    name, master = tokens[1], tokens[2]
    status, place = "UNPLACED", ""
    for at, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "UNPLACED") and tokens[at - 1] == "+":
            status = token
            if token != "UNPLACED":
                place = f"{tokens[at + 2]} {tokens[at + 3]} {tokens[at + 5]}"
    return f"{name} {master} {status} {place}".strip()


def net_connections(tokens):
    """The net's name and its (component pin) pairs, which stand before its first option."""
    pins = []
    at = 2
    while at < len(tokens) and tokens[at] != "+":
        if tokens[at] == "(":
            pins.append(f"{tokens[at + 1]}/{tokens[at + 2]}")
            at += 4
        else:
            at += 1
    return tokens[1], sorted(pins)


def def_fingerprint(path):
    die, placement_rows = "", []
    components, pins, nets, special_nets = [], [], [], []
    connections = special_connections = 0
    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "DIEAREA":
                die = " ".join(token for token in tokens[1:] if token not in "()")
            elif tokens[0] == "ROW":
                placement_rows.append(" ".join(tokens[1:]))
            continue
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            components.append(component_place(tokens))
        elif section == "PINS":
            pins.append(" ".join(tokens[1:]))
        elif section == "NETS":
            name, connected = net_connections(tokens)
            nets.append(f"{name} {' '.join(connected)}")
            connections += len(connected)
        elif section == "SPECIALNETS":
            name, connected = net_connections(tokens)
            special_nets.append(f"{name} {' '.join(connected)}")
            special_connections += len(connected)

    core = ""
    if placement_rows:
        lefts = [int(row.split()[2]) for row in placement_rows]
        bottoms = [int(row.split()[3]) for row in placement_rows]
        core = f"{len(placement_rows)} rows, left edge {min(lefts)}, bottoms {min(bottoms)} to {max(bottoms)}"

    def row(item, entries, detail=""):
        text = "\n".join(sorted(entries)).encode()
        return {"item": item, "count": len(entries), "hash": short_hash(text), "detail": detail}

    statuses = defaultdict(int)
    for component in components:
        statuses[component.split()[2].lower()] += 1
    status_counts = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))

    return {}, [row("die", [die], die), row("rows", placement_rows, core), row("components", components, status_counts),
                row("pins", pins), row("nets", nets, f"{connections} connections"),
                row("special_nets", special_nets, f"{special_connections} connections")]


# tables

def write_table(path, generated, meta, columns, rows):
    with open(path, "w") as handle:
        handle.write(f"# {generated}\n")
        for key, value in meta.items():
            handle.write(f"# {key}: {value}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")


def read_table(path):
    meta, rows, columns = {}, [], None
    with open(path) as handle:
        for number, line in enumerate(handle):
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, colon, value = line[1:].strip().partition(": ")
                if number > 0 and colon:
                    meta[key] = value
                continue
            if columns is None:
                columns = line.split("\t")
                continue
            row = dict(zip(columns, line.split("\t")))
            for column in ("layer", "datatype", "shapes", "texts", "count"):
                if column in row:
                    row[column] = int(row[column])
            rows.append(row)
    return meta, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["gds", "def"])
    parser.add_argument("input")
    parser.add_argument("--top", help="top cell of a GDS (default: its only top cell)")
    parser.add_argument("--layer-names", default=KIT_LAYERS, help="KLayout layer properties with the kit's layer names")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--source", help="what the input is, for the table's first line (default: its path)")
    parser.add_argument("--command", help="the command that made the table, for its first line (default: this one)")
    parser.add_argument("--out", help="table to write (default: standard output)")
    args = parser.parse_args()

    if args.kind == "gds":
        meta, rows = gds_fingerprint(args.input, args.top, args.layer_names, args.threads)
        columns = GDS_COLUMNS
    else:
        meta, rows = def_fingerprint(args.input)
        columns = DEF_COLUMNS
    if args.command:
        command = f"{args.command} (flow/scripts/layer_fingerprint.py {args.kind})"
    else:
        command = shlex.join(["python3", *sys.argv])
    source = f" from {args.source}" if args.source else ""
    generated = f"Generated by {command}{source}. Do not edit."
    write_table(args.out or "/dev/stdout", generated, meta, columns, rows)
    report(f"{len(rows)} rows")


if __name__ == "__main__":
    main()
