#!/usr/bin/env python3
"""Power of the finished chip at typical by group and unit, ungated registers and SRAM access energy."""

import argparse
import fnmatch
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import layout_reader as layout  # noqa: E402

NAME = "power_breakdown"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
GROUPS_BY_UNIT = ("Macro", "Clock", "Sequential", "Combinational", "Pad")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
# Names that synthesis and the layout give: units are the core's children u_core.u_NAME.
UNIT_NAME = re.compile(r"^u_core\.(u_\w+)[./]")
PHY = "u_phy"


def fail(message, name=NAME):
    print(f"FAIL {message}")
    sys.exit(f"{name}: {message}")


def plain(name):
    """An instance or pin name without the escapes of DEF and SAIF."""
    return name.replace("\\", "")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"\[]+(?:\[[^\]]*\])?|[(){};:,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            # A simple attribute is one word or string. Some kit files leave out its semicolon.
            stack[-1].attrs[word] = unquote(tokens[index + 2])
            index += 3
            continue
        if following == "(":
            end = tokens.index(")", index + 2)
            args = [unquote(token) for token in tokens[index + 2:end] if token != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs[word] = args
                index = end + 1
            continue
        raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.groups


def expand_bits(name):
    """Pin names that a Liberty pin group covers: A_DIN[63:0] is 64 pins."""
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if found is None:
        return [name]
    high, low = int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f"{found.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def scalar(group, kind):
    tables = group.children(kind)
    if not tables:
        return 0.0
    values = tables[0].attrs.get("values")
    if isinstance(values, list):
        numbers = [float(value) for item in values for value in item.split(",") if value.strip()]
    else:
        numbers = [float(values)] if values else []
    if len(numbers) != 1:
        raise ValueError(f"an internal power table of {len(numbers)} values where one scalar is expected")
    return numbers[0]


class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.leakage = 0.0
        # pin -> [(when, rise energy, fall energy)] of scalar internal power without a related pin
        self.pin_energy = defaultdict(list)

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def kind(self):
        """buffer, inverter or '' for a cell of one input and one output."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.sequential or self.clock_gate:
            return ""
        single = self.inputs()[0]
        function = re.sub(r"[\s()]", "", self.pins[self.outputs()[0]].get("function", ""))
        if function == single:
            return "buffer"
        if function in (f"!{single}", f"{single}'"):
            return "inverter"
        return ""


class Liberty:
    """The cells of a set of Liberty files, with the units and limits that the checks need."""

    def __init__(self, paths):
        self.cells = {}
        self.max_fanout = {}
        self.energy_unit = {}
        self.leakage_unit = {}
        for path in paths:
            for library in parse_liberty(path):
                if library.kind == "library":
                    self._library(library, path)

    def _library(self, library, path):
        capacitance = library.attrs.get("capacitive_load_unit", ["1", "pf"])
        farad = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
        volt = float(re.match(NUMBER, library.attrs.get("voltage_unit", "1V")).group(0))
        leakage = library.attrs.get("leakage_power_unit", "1nW")
        number = re.match(NUMBER, leakage).group(0)
        prefix = leakage[len(number):].strip().lower()
        watt = float(number) * {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}[prefix]
        if "default_max_fanout" in library.attrs:
            self.max_fanout[path] = float(library.attrs["default_max_fanout"])
        for group in library.children("cell"):
            cell = LibCell(group.args[0])
            cell.area = float(group.attrs.get("area", 0.0))
            cell.leakage = float(group.attrs.get("cell_leakage_power", 0.0)) * watt
            cell.memory = bool(group.children("memory"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
            cell.sequential = any(group.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"))
            pins = []
            for bus in group.children("bus") + group.children("bundle"):
                direction = bus.attrs.get("direction", "")
                for pin in bus.children("pin"):
                    pins.append((pin, direction))
            pins += [(pin, "") for pin in group.children("pin")]
            for pin, direction in pins:
                for name in expand_bits(pin.args[0]):
                    info = cell.pins.setdefault(name, {"direction": direction, "clock": False})
                    if "direction" in pin.attrs:
                        info["direction"] = pin.attrs["direction"]
                    if pin.attrs.get("clock") == "true":
                        info["clock"] = True
                    if "function" in pin.attrs:
                        info["function"] = pin.attrs["function"]
                    for power in pin.children("internal_power") if cell.memory else []:
                        if "related_pin" in power.attrs:
                            continue
                        joule = farad * volt ** 2
                        cell.pin_energy[name].append((power.attrs.get("when", ""), scalar(power, "rise_power") * joule,
                                                      scalar(power, "fall_power") * joule))
            self.cells[cell.name] = cell

    def fanout_limit(self):
        limits = set(self.max_fanout.values())
        if len(limits) != 1:
            return None
        return limits.pop()


def when_probability(expression, duty):
    """Probability of a when condition with every pin independent, as a power report takes it."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()^*+']", expression)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - atom()
        if token == "(":
            value = either()
            position += 1
            return value
        if token not in duty:
            raise KeyError(token)
        return duty[token]

    def both():
        nonlocal position
        value = atom()
        while position < len(tokens) and tokens[position] in ("&", "*"):
            position += 1
            value *= atom()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            other = both()
            value = 1.0 - (1.0 - value) * (1.0 - other)
        return value

    return either() if tokens else 1.0


# SAIF with one entry per pin, as the power run writes it

def read_pin_activity(path):
    """(T0, T1, TC) of every (instance, pin), and the duration in seconds."""
    activity = {}
    stack = []
    duration = None
    scale = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            found = re.match(r"^\(TIMESCALE (\d+) (\w+)\)$", line)
            if found:
                units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
                scale = int(found.group(1)) * units[found.group(2)]
                continue
            found = re.match(r"^\(DURATION (\d+)\)$", line)
            if found:
                duration = int(found.group(1))
                continue
            if line.startswith("(INSTANCE "):
                stack.append(plain(line[10:]))
                continue
            if line == "(NET":
                stack.append(None)
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            found = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", line)
            if found and stack and stack[-1] is None:
                owner = stack[-2] if len(stack) >= 2 else ""
                activity[(owner, plain(found.group(1)))] = (int(found.group(2)), int(found.group(3)), int(found.group(5)))
    if duration is None or scale is None:
        raise ValueError(f"{path} has no TIMESCALE and DURATION")
    return activity, duration, duration * scale


# Connectivity of the layout

def read_library(lefs):
    library = layout.Library()
    for lef in lefs:
        library.read(lef)
    return library


class Netlist:
    """Cells, their masters and the nets between them, from a DEF and the LEFs."""

    def __init__(self, path, library, liberty):
        self.design = layout.Design(path, library, read_wiring=False)
        self.library = library
        self.liberty = liberty
        self.master = {}
        self.location = {}
        for component in self.design.components.values():
            name = plain(component.name)
            self.master[name] = component.master
            if component.box:
                self.location[name] = ((component.box[0] + component.box[2]) / 2 / self.design.units,
                                       (component.box[1] + component.box[3]) / 2 / self.design.units)
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net in self.design.nets.values():
            if net.use in ("POWER", "GROUND"):
                continue
            name = plain(net.name)
            for member, pin in dict.fromkeys(net.pins):
                if member == "*":
                    continue
                if member == "PIN":
                    self.port_net[plain(pin)] = name
                    continue
                member = plain(member)
                direction = self.direction(member, pin)
                self.pin_net[(member, pin)] = name
                if direction == "output":
                    self.driver[name] = (member, pin)
                elif direction in ("input", "inout"):
                    self.loads[name].append((member, pin))

    def lib_cell(self, cell):
        return self.liberty.cells.get(self.master.get(cell, ""))

    def lef_class(self, cell):
        macro = self.library.macros.get(self.master.get(cell, ""))
        return macro.kind if macro else ""

    def direction(self, cell, pin):
        lib_cell = self.lib_cell(cell)
        if lib_cell and pin in lib_cell.pins and lib_cell.pins[pin]["direction"]:
            return lib_cell.pins[pin]["direction"]
        macro = self.library.macros.get(self.master.get(cell, ""))
        if macro and pin in macro.pins:
            return {"OUTPUT": "output", "INPUT": "input", "INOUT": "inout"}.get(macro.pins[pin]["direction"], "")
        return ""

    def repeater(self, cell):
        """buffer, inverter or '' from the cell's Liberty function."""
        lib_cell = self.lib_cell(cell)
        return lib_cell.kind() if lib_cell else ""

    def output_nets(self, cell):
        lib_cell = self.lib_cell(cell)
        pins = lib_cell.outputs() if lib_cell else []
        return [self.pin_net[(cell, pin)] for pin in pins if (cell, pin) in self.pin_net]

    def input_net(self, cell, pin):
        return self.pin_net.get((cell, pin))

    def area(self, cell):
        macro = self.library.macros.get(self.master.get(cell, ""))
        return macro.width * macro.height if macro else 0.0


def filler(kind, lib_cell):
    """Fillers, decaps, taps and antenna diodes: core cells without an output."""
    return kind.startswith("CORE") and (kind != "CORE" or lib_cell is None or not lib_cell.outputs())


def named_unit(cell):
    """Unit of a cell from its name, or None for a name that the layout made up."""
    found = UNIT_NAME.match(cell)
    if found:
        return found.group(1)
    if cell.startswith("u_core."):
        return "u_core"
    if cell == PHY or cell.startswith(PHY + "."):
        return "PHY"
    if cell.startswith("pad_") or "." in cell:
        return "pads"
    return None


class Units:
    """Units of every cell. A cell that the layout inserted (a flat name) belongs to the unit of
    the first named cell up its input, through other inserted cells; on a clock tree it belongs
    to the unit of its sinks. Cells of a known unit (the spares in use) can be given."""

    def __init__(self, netlist, clock_cells, known=None):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.memo = dict(known or {})

    def __call__(self, cell):
        if cell in self.memo:
            return self.memo[cell]
        kind = self.netlist.lef_class(cell)
        lib_cell = self.netlist.lib_cell(cell)
        if kind.startswith("PAD") or kind == "COVER":
            unit = "pads"
        elif filler(kind, lib_cell):
            unit = "fillers, decaps and diodes"
        else:
            unit = named_unit(cell)
        if unit is None:
            if cell in self.clock_cells:
                unit = self._by_sinks(cell)
            else:
                unit = self._by_driver(cell)
        self.memo[cell] = unit
        return unit

    def _by_driver(self, cell):
        seen = set()
        while cell not in seen:
            seen.add(cell)
            lib_cell = self.netlist.lib_cell(cell)
            inputs = [pin for pin in (lib_cell.inputs() if lib_cell else []) if (cell, pin) in self.netlist.pin_net]
            if not inputs:
                return "top"
            net = self.netlist.pin_net[(cell, inputs[0])]
            driver = self.netlist.driver.get(net)
            if driver is None:
                return "top"
            cell = driver[0]
            unit = self.memo.get(cell) or named_unit(cell)
            if unit == "pads":
                return "top"
            if unit:
                return unit
        return "top"

    def _by_sinks(self, cell):
        units = set()
        stack = [cell]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.netlist.output_nets(current):
                for load, _ in self.netlist.loads.get(net, []):
                    unit = named_unit(load)
                    if load in self.clock_cells and unit is None:
                        stack.append(load)
                    elif unit:
                        units.add(unit)
        return units.pop() if len(units) == 1 else "clock trunk"


# Spares in use by an ECO

def read_spare_map(path):
    """Spares in use from an ECO's mapping file, {instance: (master, cluster, {pin: net})}, and
    the register pins it rehooks, [(instance, master, pin, net)]."""
    spares = {}
    registers = []
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["instance", "master", "cluster", "pin", "net"]:
        raise ValueError(f"{path} has no header line instance, master, cluster, pin, net")
    for row in rows[1:]:
        if len(row) != 5:
            raise ValueError(f"a line of {len(row)} fields in {path}: {' '.join(row)}")
        name, master, cluster, pin, net = row
        if cluster == "-":
            registers.append((name, master, pin, net))
        else:
            spares.setdefault(name, (master, cluster, {}))[2][pin] = net
    return spares, registers


def spares_in_use(netlist, path, pattern):
    """The mapped spares, checked against the layout, and the spares outside the mapping that
    drive a load, tie cells left out."""
    try:
        mapped, _ = read_spare_map(path)
    except (OSError, ValueError) as error:
        fail(f"cannot read the spare mapping: {error}")
    for cell, (master, _, _) in sorted(mapped.items()):
        if netlist.master.get(cell) != master or not fnmatch.fnmatchcase(cell, pattern):
            fail(f"the mapping's spare {cell} is no {master} spare of the layout")
    loaded = sorted(cell for cell in netlist.master if fnmatch.fnmatchcase(cell, pattern) and cell not in mapped
                    and netlist.lib_cell(cell) and netlist.lib_cell(cell).inputs()
                    and any(netlist.loads.get(net) for net in netlist.output_nets(cell)))
    return set(mapped), loaded


def driven_units(netlist, used):
    """Unit of each spare in use: that of the named cells its output reaches, through other
    spares in use, or top where they lie in several units."""
    homes = {}
    for spare in used:
        units = set()
        stack = [spare]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in netlist.output_nets(cell):
                for load, _ in netlist.loads.get(net, []):
                    if load in used:
                        stack.append(load)
                    elif named_unit(load):
                        units.add(named_unit(load))
        homes[spare] = units.pop() if len(units) == 1 else "top"
    return homes


# Clock network

class ClockTree:
    """The clock network from the clock ports down to its sinks."""

    def __init__(self, netlist, ports, clock_cells):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.roots = {}
        for port in ports:
            net = netlist.port_net.get(port)
            if net is None:
                fail(f"the clock port {port} has no net in the layout")
            self.roots[port] = net

    def cells_below(self, cell):
        """The cell and every clock cell that its outputs reach."""
        found = {cell}
        stack = [cell]
        while stack:
            current = stack.pop()
            for net in self.netlist.output_nets(current):
                for load, _ in self.netlist.loads.get(net, []):
                    if load in self.clock_cells and load not in found:
                        found.add(load)
                        stack.append(load)
        return found

    def sink_paths(self):
        """For every clock pin of a register, macro or other sink: the clock ports it is
        reached from and whether every such path passes a clock gate."""
        reached = defaultdict(lambda: {"roots": set(), "gated": True})
        below = defaultdict(set)
        for port, net in self.roots.items():
            stack = [(net, False, ())]
            seen = set()
            while stack:
                net, gated, path = stack.pop()
                if (net, gated) in seen:
                    continue
                seen.add((net, gated))
                for load, pin in self.netlist.loads.get(net, []):
                    lib_cell = self.netlist.lib_cell(load)
                    if load in self.clock_cells or self.netlist.lef_class(load).startswith("PAD"):
                        passes = gated or bool(lib_cell and lib_cell.clock_gate)
                        for out in self.netlist.output_nets(load):
                            stack.append((out, passes, path + (load,)))
                        continue
                    entry = reached[(load, pin)]
                    entry["roots"].add(port)
                    entry["gated"] = entry["gated"] and gated
                    for cell in path:
                        below[cell].add((load, pin))
        return reached, below


# Reports

def read_group_report(path, source):
    """Rows of a power report by group, in watts, with the precision of each printed total."""
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    text = open(path).read()
    rows = {}
    for group in GROUPS + ("Total",):
        found = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", text, re.M)
        if found is None:
            fail(f"the {source} has no {group} row in {path}")
        values = [float(value) for value in found.groups()]
        digits = re.match(r"[-+]?\d+(?:\.(\d*))?[eE]", found.group(4))
        exponent = int(found.group(4).lower().split("e")[1])
        places = len(digits.group(1) or "") if digits else 6
        rows[group] = {"internal": values[0], "switching": values[1], "leakage": values[2], "total": values[3],
                       "rounding": 0.5 * 10 ** (exponent - places)}
    return rows


def parasitics_of(work):
    table = os.path.join(work, "power_ir.tsv")
    if not os.path.isfile(table):
        fail(f"no power_ir.tsv in {work}, so the power run did not finish there")
    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    if not rows or rows[-1] != ["done"]:
        fail(f"the power run in {work} did not finish")
    for row in rows:
        if row[0] == "parasitics":
            found = re.match(r"read from (.+)$", row[1])
            if found:
                return found.group(1)
            return os.path.join(work, "typical.spef")
    fail(f"{table} names no parasitics")


def table(headers, rows, aligns=None):
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---:" if a == "r" else "---" for a in aligns) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(value) for value in row) + " |")
    return "\n".join(lines)


def paragraph(out, text):
    out.extend(textwrap.wrap(" ".join(text.split()), 100))
    out.append("")


def mw(value):
    return f"{round(1000 * value, 3) + 0.0:.3f}"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power-work", required=True, help="work folder of a finished power_ir run")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the power run read")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--lib", action="append", required=True, help="typical Liberty of cells, pads, SRAMs and PHY")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--scope", default="munnar_tb/dut", help="the chip's instance in the activity")
    parser.add_argument("--clock", default="clk", help="the clock whose period counts SRAM cycles")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells, which no group counts")
    parser.add_argument("--spare-map", help="an ECO's mapping file, whose spares in use count with the unit they drive")
    parser.add_argument("--quiet-share", type=float, default=0.01,
                        help="a register is quiet when its output changes on fewer than this share of its clock edges")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 4", help="command that runs a Tcl script")
    parser.add_argument("--out", required=True, help="folder for the session, the report and its JSON")
    return parser.parse_args()


def check_inputs(args):
    paths = [args.layout, args.sdc] + args.lef + args.lib
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if not os.path.isdir(args.power_work):
        fail(f"no power work folder {args.power_work}")
    program = shlex.split(args.openroad)[0]
    if subprocess.run(["sh", "-c", f"command -v {shlex.quote(program)}"], capture_output=True).returncode != 0:
        fail(f"{program} not found")


def run_session(args, spef, activity):
    os.makedirs(args.out, exist_ok=True)
    for name in ("session.tsv", "cells.tsv", "power.rpt", "annotation.rpt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    log = os.path.join(args.out, "session.log")
    env = dict(os.environ, BREAKDOWN_OUT=os.path.abspath(args.out), BREAKDOWN_DEF=args.layout,
               BREAKDOWN_SDC=args.sdc, BREAKDOWN_LEFS=" ".join(args.lef), BREAKDOWN_LIBS=" ".join(args.lib),
               BREAKDOWN_SPEF=spef, BREAKDOWN_ACTIVITY=activity, BREAKDOWN_SCOPE=args.scope)
    command = shlex.split(args.openroad) + [os.path.join(HERE, "power_breakdown.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    results = os.path.join(args.out, "session.tsv")
    rows = [line.rstrip("\n").split("\t") for line in open(results)] if os.path.exists(results) else []
    if status != 0 or not rows or rows[-1] != ["done"]:
        print("\n".join(open(log).read().splitlines()[-15:]))
        fail(f"the session did not finish (exit {status}), see {log}")
    return rows


def read_cells(path):
    cells = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"an unreadable line in {path}: {line.strip()}")
        name, master, clock, *powers = fields
        try:
            values = [float(value) for value in powers]
        except ValueError:
            fail(f"an unreadable power in {path}: {line.strip()}")
        if any(math.isnan(value) for value in values):
            fail(f"a power that is not a number for {name} in {path}")
        cells[plain(name)] = {"master": master, "clock": clock == "1", "internal": values[0],
                              "switching": values[1], "leakage": values[2], "total": values[3]}
    if not cells:
        fail(f"no cells in {path}")
    return cells


def report_group(cell, info, netlist):
    """The group that report_power puts a cell in."""
    kind = netlist.lef_class(cell)
    if kind.startswith("BLOCK"):
        return "Macro"
    if kind.startswith("PAD"):
        return "Pad"
    if info["clock"]:
        return "Clock"
    lib_cell = netlist.lib_cell(cell)
    if lib_cell and lib_cell.sequential:
        return "Sequential"
    return "Combinational"


def detail_group(cell, group, netlist):
    """Rows of the breakdown within report_power's groups."""
    lib_cell = netlist.lib_cell(cell)
    if group == "Macro":
        return "SRAM macros" if lib_cell and lib_cell.memory else "PHY and other blocks"
    if group == "Clock":
        if lib_cell is None or not lib_cell.outputs():
            return "fillers, decaps, diodes and bond pads (no output)"
        if lib_cell and lib_cell.clock_gate:
            return "clock gates"
        if netlist.repeater(cell):
            return "clock buffers and inverters"
        return "other clock cells (clock mux)"
    if group == "Sequential":
        return "flip-flops" if lib_cell and not lib_cell.clock_gate else "other sequential cells"
    if group == "Pad":
        return "pads"
    if filler(netlist.lef_class(cell), lib_cell):
        return "fillers, decaps and diodes"
    kind = netlist.repeater(cell)
    if kind == "buffer":
        return "buffers and delay cells"
    if kind == "inverter":
        return "inverters"
    if lib_cell and not lib_cell.inputs() and lib_cell.outputs():
        return "tie cells"
    return "logic gates"


GROUP_TITLES = [
    ("Macro", "macros", ["SRAM macros", "PHY and other blocks"]),
    ("Clock", "clock network", ["clock buffers and inverters", "clock gates", "other clock cells (clock mux)",
                                "fillers, decaps, diodes and bond pads (no output)"]),
    ("Sequential", "registers", ["flip-flops", "other sequential cells"]),
    ("Combinational", "combinational logic", ["logic gates", "buffers and delay cells", "inverters", "tie cells",
                                                 "fillers, decaps and diodes"]),
    ("Pad", "pads", ["pads"]),
]


def sram_estimate(netlist, cells, liberty, activity, duration_s, period_s):
    """Per SRAM: report_power's figure, the same Liberty read with independent pin
    probabilities, and the estimate from access cycles."""
    rows = []
    for cell, info in sorted(cells.items()):
        lib_cell = netlist.lib_cell(cell)
        if not (lib_cell and lib_cell.memory and netlist.lef_class(cell).startswith("BLOCK")):
            continue
        pins = {}
        for pin in lib_cell.pins:
            if (cell, pin) in activity:
                t0, t1, tc = activity[(cell, pin)]
                pins[pin] = (t1 / (t0 + t1) if t0 + t1 else 0.0, tc)
        clock_pins = [pin for pin, data in lib_cell.pins.items() if data["clock"] and pin in pins
                      and lib_cell.pin_energy.get(pin) and pins[pin][1] > 0]
        if len(clock_pins) != 1:
            fail(f"{cell}: expected one toggling clock pin with access energies, found {clock_pins}")
        clock = clock_pins[0]
        prefix = clock[:-3] if clock.endswith("CLK") else ""
        enable, write, read = (f"{prefix}{name}" for name in ("MEN", "WEN", "REN"))
        for pin in (enable, write, read):
            if pin not in pins:
                fail(f"{cell}: no activity of {pin}")
        duty = {pin: value[0] for pin, value in pins.items()}

        # as report_power reads the Liberty
        modelled = 0.0
        for pin, energies in lib_cell.pin_energy.items():
            if pin not in pins:
                continue
            density = pins[pin][1] / duration_s
            for when, rise, fall in energies:
                try:
                    chance = when_probability(when, duty)
                except KeyError as missing:
                    fail(f"{cell}: the condition '{when}' of {pin} names {missing}, which has no activity")
                modelled += (rise + fall) / 2 * density * chance

        # Access cycles. The enables are registered and change with the clock, so the time an
        # enable is high over the period counts the cycles it is high. The wrappers drive the
        # macro enable as read or write, which gives the cycles with both from the three.
        cycles = {pin: activity[(cell, pin)][1] * duration_s / activity_duration(activity, cell, pin) / period_s
                  for pin in (enable, write, read)}
        both = cycles[read] + cycles[write] - cycles[enable]
        if both < -0.5 or both > min(cycles[read], cycles[write]) + 0.5 \
                or cycles[enable] + 0.5 < max(cycles[read], cycles[write]):
            fail(f"{cell}: {enable}, {write} and {read} are high for {cycles[enable]:.0f}, {cycles[write]:.0f} and "
                 f"{cycles[read]:.0f} cycles, which is not an enable of read or write")
        both = max(both, 0.0)
        counts = {"write": cycles[write] - both, "read": cycles[read] - both, "both": both}
        energy = {}
        for when, rise, fall in lib_cell.pin_energy[clock]:
            state = {pin: None for pin in (enable, write, read)}
            for negated, pin in re.findall(r"(!?)\s*(\w+)", when):
                if pin in state:
                    state[pin] = not negated
            if state[enable]:
                key = {(True, False): "write", (False, True): "read", (True, True): "both"}.get((state[write], state[read]))
                if key:
                    energy[key] = rise + fall
        if set(energy) != {"write", "read", "both"}:
            missing = sorted({"write", "read", "both"} - set(energy))
            fail(f"{cell}: the Liberty of {lib_cell.name} gives no access energy for {missing}")
        access = sum(counts[key] * energy[key] for key in counts) / duration_s

        # Pin toggles take the Liberty's energies as report_power does; leakage is the cell's.
        toggles = 0.0
        for pin, energies in lib_cell.pin_energy.items():
            if pin == clock or pin not in pins:
                continue
            density = pins[pin][1] / duration_s
            for when, rise, fall in energies:
                toggles += (rise + fall) / 2 * density * when_probability(when, duty)
        rows.append({"instance": cell, "master": lib_cell.name, "report_power": info["total"],
                     "modelled": modelled + lib_cell.leakage,
                     "cycles_enabled": cycles[enable], "enable_rises": pins[enable][1] / 2, "reads": counts["read"],
                     "writes": counts["write"], "read_writes": counts["both"], "energy_read_pj": energy["read"] * 1e12,
                     "energy_write_pj": energy["write"] * 1e12, "access": access, "toggles": toggles,
                     "leakage": lib_cell.leakage, "estimate": access + toggles + lib_cell.leakage})
    return rows


def activity_duration(activity, cell, pin):
    t0, t1, _ = activity[(cell, pin)]
    return t0 + t1


def main():
    args = parse_arguments()
    check_inputs(args)

    # the power run of record
    reference = read_group_report(os.path.join(args.power_work, "power.rpt"), "power run's report")
    spef = parasitics_of(args.power_work)
    pin_activity = os.path.join(args.power_work, "pin_activity.saif")
    for path in (spef, pin_activity):
        if not os.path.isfile(path):
            fail(f"cannot read {path} of the power run")

    try:
        liberty = Liberty(args.lib)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the Liberty: {error}")

    rows = run_session(args, spef, pin_activity)
    session = read_group_report(os.path.join(args.out, "power.rpt"), "session's report")
    cells = read_cells(os.path.join(args.out, "cells.tsv"))
    clocks = {row[1]: {"period_ns": float(row[2]), "sources": row[3:]} for row in rows if row[0] == "clock"}
    if args.clock not in clocks:
        fail(f"the constraints define no clock {args.clock}")
    failures = []

    # the totals of record
    total = sum(info["total"] for info in cells.values())
    if abs(session["Total"]["total"] - reference["Total"]["total"]) > reference["Total"]["rounding"] + 1e-12:
        failures.append(f"the session's total {mw(session['Total']['total'])} mW is not the power run's "
                        f"{mw(reference['Total']['total'])} mW")
    if abs(total - session["Total"]["total"]) > max(1e-4 * session["Total"]["total"], session["Total"]["rounding"]):
        failures.append(f"the cells add up to {mw(total)} mW, not to report_power's {mw(session['Total']['total'])} mW")

    try:
        activity, _, duration_s = read_pin_activity(pin_activity)
    except (ValueError, KeyError) as error:
        fail(f"cannot read the activity: {error}")
    library = read_library(args.lef)
    netlist = Netlist(args.layout, library, liberty)
    missing = sorted(set(cells) - set(netlist.master))
    if missing:
        fail(f"{len(missing)} cells of the session are not in {args.layout}, such as {missing[0]}")

    # Groups, as report_power makes them, then its rows within them. Spare cells wait for a fix
    # and are counted apart, but for the comparison with report_power's groups. Spares in use
    # count as the design's cells.
    used = set()
    if args.spare_map:
        used, loaded = spares_in_use(netlist, args.spare_map, args.spares)
        if loaded:
            failures.append(f"{len(loaded)} spares drive a load but are not in the mapping, such as {loaded[0]}")
    by_group = defaultdict(lambda: defaultdict(float))
    by_detail = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    group_of = {}
    spares = {cell for cell in cells if fnmatch.fnmatchcase(cell, args.spares) and cell not in used}
    spare_power = defaultdict(lambda: defaultdict(float))
    for cell, info in cells.items():
        group = report_group(cell, info, netlist)
        detail = detail_group(cell, group, netlist)
        group_of[cell] = (group, detail)
        if cell in spares:
            for part in ("internal", "switching", "leakage", "total"):
                spare_power[group][part] += info[part]
            continue
        counts[detail] += 1
        for part in ("internal", "switching", "leakage", "total"):
            by_group[group][part] += info[part]
            by_detail[detail][part] += info[part]
    spare_sum = {part: sum(values[part] for values in spare_power.values())
                 for part in ("internal", "switching", "leakage", "total")}
    spare_area = sum(netlist.area(cell) for cell in spares)
    for group in GROUPS:
        seen = by_group[group]["total"] + spare_power[group]["total"]
        wanted = session[group]["total"]
        if abs(seen - wanted) > max(1e-4 * session["Total"]["total"], 2 * session[group]["rounding"]):
            failures.append(f"the {group} group adds up to {mw(seen)} mW here and to {mw(wanted)} mW in report_power")
        if abs(seen - reference[group]["total"]) > reference[group]["rounding"] + 1e-4 * session["Total"]["total"]:
            failures.append(f"the {group} group adds up to {mw(seen)} mW, the power run's report gives "
                            f"{mw(reference[group]['total'])} mW")

    # units
    clock_cells = {cell for cell, info in cells.items() if group_of[cell][0] == "Clock"}
    homes = driven_units(netlist, used)
    units = Units(netlist, clock_cells, homes)
    by_unit = defaultdict(lambda: defaultdict(float))
    for cell, info in cells.items():
        if cell in spares:
            continue
        unit = units(cell)
        by_unit[unit][group_of[cell][0]] += info["total"]
        by_unit[unit]["total"] += info["total"]
        by_unit[unit]["cells"] += 1

    # registers and their clock paths
    ports = sorted({plain(source) for clock in clocks.values() for source in clock["sources"]})
    tree = ClockTree(netlist, ports, clock_cells)
    reached, below = tree.sink_paths()
    share = defaultdict(float)
    for cell, sinks in below.items():
        if cell in cells and sinks:
            for sink in sinks:
                share[sink] += cells[cell]["total"] / len(sinks)
    registers = defaultdict(lambda: defaultdict(float))
    unclocked = []
    for cell, info in cells.items():
        lib_cell = netlist.lib_cell(cell)
        if cell in spares or not (lib_cell and lib_cell.sequential and not lib_cell.clock_gate
                                  and group_of[cell][0] == "Sequential"):
            continue
        clock_pins = [pin for pin, data in lib_cell.pins.items() if data["clock"]]
        entries = [reached[(cell, pin)] for pin in clock_pins if (cell, pin) in reached]
        if not entries:
            unclocked.append(cell)
            continue
        gated = all(entry["gated"] for entry in entries)
        unit = units(cell)
        row = registers[unit]
        row["registers"] += 1
        edges = sum(activity.get((cell, pin), (0, 0, 0))[2] for pin in clock_pins) / 2
        changes = sum(activity.get((cell, pin), (0, 0, 0))[2] for pin in lib_cell.outputs())
        if gated:
            row["gated"] += 1
            continue
        roots = "+".join(sorted(set().union(*(entry["roots"] for entry in entries))))
        row["ungated"] += 1
        row["power"] += info["total"]
        row["tree"] += sum(share[(cell, pin)] for pin in clock_pins)
        row["edges"] += edges
        row["changes"] += changes
        row[f"root {roots}"] += 1
        if edges > 0 and changes < args.quiet_share * edges:
            row["quiet"] += 1
            row["quiet_power"] += info["total"]
            row["quiet_tree"] += sum(share[(cell, pin)] for pin in clock_pins)
    if unclocked:
        failures.append(f"{len(unclocked)} registers are reached by no clock port, such as {unclocked[0]}")

    # clock gates
    gates = []
    for cell in sorted(cells):
        lib_cell = netlist.lib_cell(cell)
        if not (lib_cell and lib_cell.clock_gate):
            continue
        clock_in = [pin for pin, data in lib_cell.pins.items() if data["clock"]]
        sinks = [sink for sink in below.get(cell, ()) if netlist.lib_cell(sink[0]) and netlist.lib_cell(sink[0]).sequential]
        subtree = tree.cells_below(cell)
        clock_edges = sum(activity.get((cell, pin), (0, 0, 0))[2] for pin in clock_in)
        gated_edges = sum(activity.get((cell, pin), (0, 0, 0))[2] for pin in lib_cell.outputs())
        gates.append({"gate": cell, "unit": units(cell), "registers": len(sinks),
                      "register_power": sum(cells[sink[0]]["total"] for sink in sinks),
                      "tree_power": sum(cells[member]["total"] for member in subtree if member in cells),
                      "open_share": gated_edges / clock_edges if clock_edges else 0.0})

    # SRAMs
    period_s = clocks[args.clock]["period_ns"] * 1e-9
    srams = sram_estimate(netlist, cells, liberty, activity, duration_s, period_s)
    if not srams:
        failures.append("no SRAM macro with access energies in the layout")

    # report
    out = []
    total_mw = session["Total"]["total"]
    out.append(f"Power at the typical corner of {args.layout}")
    out.append(f"activity and parasitics of the power run in {args.power_work} ({spef}), "
               f"{duration_s * 1e3:.4f} ms of the workload, {args.clock} at {clocks[args.clock]['period_ns']:g} ns")
    out.append("")
    out.append("Power by group")
    out.append("")
    group_rows = []
    for group, title, details in GROUP_TITLES:
        values = by_group[group]
        group_rows.append([title, sum(counts[d] for d in details), mw(values["internal"]), mw(values["switching"]),
                           mw(values["leakage"]), mw(values["total"]), f"{100 * values['total'] / total_mw:.1f}"])
        for detail in details:
            if counts[detail]:
                values = by_detail[detail]
                group_rows.append([f"  {detail}", counts[detail], mw(values["internal"]), mw(values["switching"]),
                                   mw(values["leakage"]), mw(values["total"]), f"{100 * values['total'] / total_mw:.1f}"])
    group_rows.append(["spare cells (outside the groups)", len(spares), mw(spare_sum["internal"]),
                       mw(spare_sum["switching"]), mw(spare_sum["leakage"]), mw(spare_sum["total"]),
                       f"{100 * spare_sum['total'] / total_mw:.1f}"])
    group_rows.append(["total (sum of cells)", len(cells),
                       mw(sum(v["internal"] for v in by_group.values()) + spare_sum["internal"]),
                       mw(sum(v["switching"] for v in by_group.values()) + spare_sum["switching"]),
                       mw(sum(v["leakage"] for v in by_group.values()) + spare_sum["leakage"]), mw(total), "100.0"])
    group_rows.append(["report_power total", "", mw(session["Total"]["internal"]), mw(session["Total"]["switching"]),
                       mw(session["Total"]["leakage"]), mw(session["Total"]["total"]), ""])
    group_rows.append(["power run's report", "", "", "", "", mw(reference["Total"]["total"]), ""])
    sram_report = sum(row["report_power"] for row in srams)
    sram_access = sum(row["estimate"] for row in srams)
    total_access_mw = total_mw - sram_report + sram_access
    group_rows.append(["with the SRAMs' access-count estimate", "", "", "", "", mw(total_access_mw), ""])
    out.append(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], group_rows))
    out.append("")
    out.append(f"Totals: {mw(total_mw)} mW by report_power (the method of run 030), {mw(total_access_mw)} mW with "
               f"the SRAMs' access-count estimate ({mw(sram_access)} mW) in place of report_power's "
               f"{mw(sram_report)} mW.")
    out.append("")
    paragraph(out, """The groups are those of report_power. Macros and pads go by their LEF class. Any other
        cell whose every output is a clock pin belongs to the clock network: the tree's buffers and
        inverters, the clock gates and the ring's clock mux, with the switching of the clock nets they
        drive. So does a cell without an output (fillers, decaps, diodes and bond pads), whose leakage
        report_power puts there. Registers are the flip-flops with their internal power, that of the clock pin included,
        and the switching of their outputs. The pads carry the switching of their core-side nets, so the
        clk_ref pad carries the clock root's net. Everything else is combinational logic.""")
    out.append(f"Spare cells: {len(spares)} ({spare_area:.0f} um2), {mw(spare_sum['total'])} mW, named {args.spares} and "
               "counted in no group, unit or register row but the total.")
    if args.spare_map:
        in_use = defaultdict(list)
        for cell in sorted(used):
            in_use[homes[cell]].append(cell)
        out.extend(textwrap.wrap(
            f"Spares in use as {args.spare_map} gives: {len(used)}, "
            f"{mw(sum(cells[cell]['total'] for cell in used if cell in cells))} mW, counted with the logic of the unit "
            "they drive (" + "; ".join(f"{unit} {len(names)}: {', '.join(names)}" for unit, names in sorted(in_use.items()))
            + ").", 100))
    out.append("")

    out.append("Power by unit")
    out.append("")
    unit_rows = []
    for unit in sorted(by_unit, key=lambda name: -by_unit[name]["total"]):
        values = by_unit[unit]
        unit_rows.append([unit, int(values["cells"])] + [mw(values[group]) for group in GROUPS_BY_UNIT]
                         + [mw(values["total"]), f"{100 * values['total'] / total_mw:.1f}"])
    out.append(table(["unit", "cells", "macros", "clock", "registers", "combinational", "pads", "total mW", "%"], unit_rows))
    out.append("")
    paragraph(out, """A unit is the name prefix u_core.u_NAME. u_core holds the core's own cells, pads the pad
        ring and PHY the PHY. A cell that the layout inserted under a flat name belongs to the unit of the
        first named cell up its input, or to top where that is a pad. A clock tree cell belongs to the unit
        of its sinks, or to the clock trunk where they lie in several units. The reset tree is thus
        counted in u_reset_sync.""")

    out.append("Registers clocked without a clock gate")
    out.append("")
    register_rows = []
    sums = defaultdict(float)
    for unit in sorted(registers, key=lambda name: -registers[name]["power"]):
        row = registers[unit]
        for key in ("registers", "gated", "ungated", "power", "tree", "quiet", "quiet_power", "quiet_tree", "edges",
                    "changes"):
            sums[key] += row[key]
        changing = f"{100 * row['changes'] / row['edges']:.2f}" if row["edges"] else "-"
        register_rows.append([unit, int(row["registers"]), int(row["gated"]), int(row["ungated"]), mw(row["power"]),
                              mw(row["tree"]), changing, int(row["quiet"]), mw(row["quiet_power"] + row["quiet_tree"])])
    register_rows.append(["all", int(sums["registers"]), int(sums["gated"]), int(sums["ungated"]), mw(sums["power"]),
                          mw(sums["tree"]), f"{100 * sums['changes'] / sums['edges']:.2f}" if sums["edges"] else "-",
                          int(sums["quiet"]), mw(sums["quiet_power"] + sums["quiet_tree"])])
    out.append(table(["unit", "registers", "gated", "ungated", "ungated mW", "their clock tree mW",
                      "edges that change Q %", f"quiet (<{100 * args.quiet_share:g} %)", "quiet with tree mW"],
                     register_rows))
    out.append("")
    roots = defaultdict(int)
    for row in registers.values():
        for key, value in row.items():
            if key.startswith("root "):
                roots[key[5:]] += int(value)
    paragraph(out, f"""A register is ungated when its clock path from the clock port passes no clock gate
        (sg13g2_lgcp or sg13g2_slgcp). The clock tree column shares each clock cell's power equally among
        the sinks below it. The share of edges that change Q compares the output's toggles with the clock
        pin's rising edges in the activity, and a quiet register changes on fewer than
        {100 * args.quiet_share:g} % of them, so it is clocked in nearly every cycle for nothing. Ungated
        registers by clock port: {", ".join(f"{root} {count}" for root, count in sorted(roots.items()))}
        (the ring's registers reach both ports through its clock mux, and in func mode run on spi_sck).""")

    out.append("Clock gates")
    out.append("")
    out.append(table(["gate", "unit", "registers", "registers mW", "gate and tree below mW", "open %"],
                     [[gate["gate"], gate["unit"], gate["registers"], mw(gate["register_power"]), mw(gate["tree_power"]),
                       f"{100 * gate['open_share']:.1f}"] for gate in gates]))
    out.append("")
    paragraph(out, "Open is the share of the gate's input clock edges that reach its output in the activity.")

    out.append("SRAM macros")
    out.append("")
    sram_rows = []
    sram_sums = defaultdict(float)
    for row in srams:
        for key in ("report_power", "modelled", "cycles_enabled", "enable_rises", "reads", "writes", "read_writes",
                    "access", "toggles", "leakage", "estimate"):
            sram_sums[key] += row[key]
        sram_rows.append([row["instance"], mw(row["report_power"]), mw(row["modelled"]), f"{row['cycles_enabled']:.0f}",
                          f"{row['enable_rises']:.0f}", f"{row['reads']:.0f}", f"{row['writes']:.0f}",
                          f"{row['read_writes']:.0f}",
                          mw(row["access"]), mw(row["toggles"]), mw(row["estimate"])])
    sram_rows.append(["all", mw(sram_sums["report_power"]), mw(sram_sums["modelled"]), f"{sram_sums['cycles_enabled']:.0f}",
                      f"{sram_sums['enable_rises']:.0f}", f"{sram_sums['reads']:.0f}", f"{sram_sums['writes']:.0f}",
                      f"{sram_sums['read_writes']:.0f}", mw(sram_sums["access"]), mw(sram_sums["toggles"]),
                      mw(sram_sums["estimate"])])
    out.append(table(["macro", "report_power mW", "same, independent pins mW", "enabled cycles", "enable rises", "reads",
                      "writes", "read and write", "access mW", "pin toggles mW", "estimate mW"], sram_rows))
    out.append("")
    energies = sorted({(row["master"], row["energy_read_pj"], row["energy_write_pj"]) for row in srams})
    out.append("Access energies of the typical Liberty at the clock pin: " + "; ".join(
        f"{master} read {read:.2f} pJ, write {write:.2f} pJ" for master, read, write in energies) + ".")
    paragraph(out, """Enabled cycles are the time for which the macro enable is high (T1 of the activity) over
        the clock period. The enables change only at clock edges, so they are high for whole cycles.
        Counting the enable's rising edges (TC / 2) would count bursts instead, because a run of
        back-to-back accesses rises once, as CAL's enable shows. Reads and writes follow from T1 of the
        read and write enables, whose union is the macro enable in every wrapper, and each access costs
        the clock pin's energy of the Liberty for its kind. The estimate adds the inputs' per-toggle
        energies and the leakage. report_power reads the same energies but takes the probability of each
        condition (for example A_MEN & A_WEN & !A_REN) as the product of independent pin probabilities,
        which the third column repeats. Enable, write and read are strongly correlated, so the product
        understates the access cycles and the Macro group is low by the difference. The estimate is given
        beside report_power's total and is not added to it.""")
    paragraph(out, f"""The SRAM estimate is {mw(sram_sums['estimate'])} mW against report_power's
        {mw(sram_sums['report_power'])} mW. With the estimate in place of report_power's SRAM figure the
        chip would draw {mw(total_mw - sram_sums['report_power'] + sram_sums['estimate'])} mW.""")

    for failure in failures:
        out.append(f"FAIL {failure}")
    verdict = "FAILED" if failures else "PASS"
    out.append(f"{NAME}: {verdict}")
    text = "\n".join(out) + "\n"
    with open(os.path.join(args.out, "power_breakdown.rpt"), "w") as handle:
        handle.write(text)
    record = {
        "layout": args.layout, "power_work": args.power_work, "duration_s": duration_s,
        "report_power": {group: session[group] for group in GROUPS + ("Total",)},
        "groups": {group: dict(by_group[group]) for group in GROUPS},
        "details": {detail: dict(values, cells=counts[detail]) for detail, values in by_detail.items()},
        "units": {unit: dict(values) for unit, values in by_unit.items()},
        "ungated_registers": {unit: dict(values) for unit, values in registers.items()},
        "clock_gates": gates, "srams": srams, "failures": failures,
        "spares": {"cells": len(spares), "area": spare_area, "power": spare_sum},
        "totals": {"report_power_mw": total_mw, "access_count_mw": total_access_mw},
    }
    if args.spare_map:
        record["spares_in_use"] = {cell: {"unit": homes[cell], "group": group_of[cell][0], "detail": group_of[cell][1],
                                          "total": cells[cell]["total"]} for cell in sorted(used) if cell in cells}
    with open(os.path.join(args.out, "power_breakdown.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(text, end="")
    if failures:
        sys.exit(f"{NAME}: FAILED, see {args.out}")


if __name__ == "__main__":
    main()
