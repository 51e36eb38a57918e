#!/usr/bin/env python3
"""Non-clock buffers, delay cells and inverters of the finished chip by net class and cause, with floors."""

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
from power_breakdown import (Liberty, Netlist, Units, driven_units, filler, paragraph, plain, read_library,  # noqa: E402
                             spares_in_use, table)

NAME = "buffer_census"
CLASSES = ["reset from the synchronizer", "reset from the pad", "scan enable", "test mode", "clock gate enables",
           "SRAM inputs", "spine streams", "other"]
TREES = CLASSES[:4]
# Counted name of a cell that repair inserts: a prefix and the running number of the session.
REPAIR_NAME = re.compile(r"^([A-Za-z_]+?)(\d+)(?:_\d+)?$")
DESIGN_CAUSES = {"fanout": "fanout", "load_slew": "slew", "max_cap": "capacitance", "wire": "wire length",
                 "max_length": "wire length"}
# buffers of the designed reset, ring reset and scan enable trees
TREE_PREFIXES = ("reset_tree_", "ring_reset_tree_", "scan_enable_tree_")
CAUSES = ["synthesis", "designed tree", "placement: fanout (inferred)", "placement: slew or load (inferred)", "fanout", "slew",
          "capacitance", "wire length", "design repair, other", "setup", "hold", "antenna"]
SPARE_CAUSE = "ECO through a spare"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(f"{NAME}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="finished DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--lib", action="append", required=True, help="typical Liberty of cells, pads, SRAMs and PHY")
    parser.add_argument("--fast-lib", action="append", required=True, help="fast-corner Liberty of the same, for hold")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--power-work", help="work folder of the power run, whose typical.spef is read for hold")
    parser.add_argument("--spef", help="parasitics for the hold session in place of the power run's")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF[:LOG]",
                        help="a layout stage's DEF and log, in flow order")
    parser.add_argument("--reset-sync", default="u_core.u_reset_sync", help="instance of the reset synchronizer")
    parser.add_argument("--reset-port", default="rst_n")
    parser.add_argument("--scan-enable-port", default="scan_en")
    parser.add_argument("--test-mode-port", default="test_mode")
    parser.add_argument("--stack", action="append", default=[], metavar="TAG,TAG,...",
                        help="SRAMs of one stack (default the two stacks of the floorplan)")
    parser.add_argument("--hold-target", type=float, default=0.05, help="hold slack that an SRAM input must keep, ns")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells, which the census leaves out")
    parser.add_argument("--spare-map", help="an ECO's mapping file, whose spares in use the census counts")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 4", help="command that runs a Tcl script")
    parser.add_argument("--out", required=True, help="folder for the session, the report and its JSON")
    args = parser.parse_args()
    if not args.stack:
        args.stack = ["ACC0,ACC1,PHM0,PHM1", "ACC2,ACC3,PHM2,PHM3"]
    return args


def check_inputs(args):
    paths = [args.layout, args.netlist, args.sdc] + args.lef + args.lib + args.fast_lib
    if args.spef:
        paths.append(args.spef)
    elif args.power_work:
        paths.append(os.path.join(args.power_work, "typical.spef"))
    else:
        fail("give --power-work or --spef for the hold session")
    stages = []
    for entry in args.stage:
        name, _, files = entry.partition("=")
        path, _, log = files.partition(":")
        if not name or not path:
            fail(f"'{entry}' is not NAME=DEF[:LOG]")
        paths.append(path)
        if log:
            paths.append(log)
        stages.append((name, path, log))
    if not stages:
        fail("no layout stage given, so no cell can be traced to the step that inserted it")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    program = shlex.split(args.openroad)[0]
    if subprocess.run(["sh", "-c", f"command -v {shlex.quote(program)}"], capture_output=True).returncode != 0:
        fail(f"{program} not found")
    return stages


# names of cells at each stage

def def_cells(path):
    """Instance names of a DEF's components."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return names
            found = re.match(r"\s*-\s+(\S+)\s+\S+", line)
            if found:
                names.add(plain(found.group(1)))
    if not names:
        fail(f"{path} has no COMPONENTS")
    return names


def netlist_cells(path):
    """Instance names of a flat Verilog netlist."""
    names = set()
    text = open(path).read()
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            names.add(plain(found.group(2)).strip())
    if not names:
        fail(f"no cells in {path}")
    return names


def stage_steps(log):
    """What a stage's log says its repairs inserted: design repair and setup counts, and
    whether timing-driven placement repaired there."""
    steps = {"design": 0, "setup": 0, "placement": False}
    if not log:
        return steps
    text = open(log).read()
    steps["design"] = sum(int(value) for value in re.findall(r"RSZ-0038\] Inserted (\d+) buffers", text))
    steps["setup"] = sum(int(value) for value in re.findall(r"RSZ-0040\] Inserted (\d+) buffers", text))
    steps["placement"] = "Timing-driven: repair_design" in text
    return steps


# the census

class Census:
    def __init__(self, netlist, args, used=()):
        self.netlist = netlist
        self.units = None
        self.args = args
        self.clock_cells = set()
        self.repeaters = {}
        self.used = set(used)
        self.spares = {cell for cell in netlist.master if fnmatch.fnmatchcase(cell, args.spares) and cell not in self.used}
        for cell in netlist.master:
            kind = netlist.repeater(cell) if netlist.lef_class(cell) == "CORE" and cell not in self.spares else ""
            if kind:
                delay = "dly" in netlist.master[cell]
                self.repeaters[cell] = "delay cell" if delay else kind
        self._ends = {}

    def clock_network(self, ports):
        """Cells that carry a clock: from each clock port through pads, repeaters, clock gates
        and other logic, up to the registers and macros."""
        stack = []
        for port in ports:
            net = self.netlist.port_net.get(port)
            if net is None:
                fail(f"the clock port {port} has no net in the layout")
            stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                lib_cell = self.netlist.lib_cell(load)
                kind = self.netlist.lef_class(load)
                if kind.startswith("BLOCK") or lib_cell is None and not kind.startswith("PAD"):
                    continue
                if lib_cell and lib_cell.sequential and not (lib_cell.clock_gate and lib_cell.pins[pin]["clock"]):
                    continue
                if not kind.startswith("PAD"):
                    self.clock_cells.add(load)
                stack.extend(self.netlist.output_nets(load))

    def root(self, cell):
        """The driver above a repeater through other repeaters: (cell, pin), or None."""
        seen = set()
        while cell in self.repeaters and cell not in seen:
            seen.add(cell)
            lib_cell = self.netlist.lib_cell(cell)
            net = self.netlist.pin_net.get((cell, lib_cell.inputs()[0]))
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            cell = driver[0]
            if cell not in self.repeaters:
                return driver
        return None

    def tree(self, nets):
        """Repeaters below some nets, with their level, and the end pins."""
        members = {}
        ends = set()
        stack = [(net, 0) for net in nets]
        while stack:
            net, level = stack.pop()
            for load, pin in self.netlist.loads.get(net, []):
                if load in self.repeaters and load not in self.clock_cells:
                    if load in members:
                        continue
                    members[load] = level + 1
                    stack.extend((out, level + 1) for out in self.netlist.output_nets(load))
                else:
                    ends.add((load, pin))
        return members, ends

    def ends(self, cell):
        """What the repeater's output reaches through repeaters: SRAM inputs, clock gate
        enables, and the units of the other ends."""
        if cell in self._ends:
            return self._ends[cell]
        found = {"sram": False, "gate": False, "units": set()}
        self._ends[cell] = found
        for net in self.netlist.output_nets(cell):
            for load, pin in self.netlist.loads.get(net, []):
                if load in self.repeaters and load not in self.clock_cells:
                    below = self.ends(load)
                    found["sram"] |= below["sram"]
                    found["gate"] |= below["gate"]
                    found["units"] |= below["units"]
                    continue
                lib_cell = self.netlist.lib_cell(load)
                if lib_cell and lib_cell.memory and self.netlist.lef_class(load).startswith("BLOCK"):
                    found["sram"] = True
                elif lib_cell and lib_cell.clock_gate and not lib_cell.pins[pin]["clock"] and pin in ("GATE", "E"):
                    found["gate"] = True
                found["units"].add(self.units(load))
        return found


def unconnected(netlist, cell):
    """A repeater that passes nothing on: its input undriven or on a tie cell, or its output
    without a load."""
    ports = set(netlist.port_net.values())
    lib_cell = netlist.lib_cell(cell)
    net = netlist.pin_net.get((cell, lib_cell.inputs()[0]))
    driver = netlist.driver.get(net)
    if net is None or driver is None and net not in ports:
        return True
    source = netlist.lib_cell(driver[0]) if driver else None
    if source and not source.inputs():
        return True
    return not any(netlist.loads.get(out) or out in ports for out in netlist.output_nets(cell))


def fanout_floor(sinks, limit):
    """Fewest buffers that give every driver at most 'limit' loads: a full tree of that
    fanout, level by level up to a root that drives the top level itself."""
    count = 0
    level = sinks
    levels = 0
    while level > limit:
        level = math.ceil(level / limit)
        count += level
        levels += 1
    return count, levels


def pad_outputs(netlist, port):
    net = netlist.port_net.get(port)
    if net is None:
        fail(f"the layout has no port {port}")
    nets = []
    for load, _ in netlist.loads.get(net, []):
        if netlist.lef_class(load).startswith("PAD"):
            nets += netlist.output_nets(load)
    if not nets:
        fail(f"no pad drives the core from the port {port}")
    return nets


def spine(netlist, stacks):
    """x range of the spine between the two SRAM stacks, from the placed macros."""
    boxes = []
    for stack in stacks:
        xs = []
        for tag in stack.split(","):
            found = [cell for cell in netlist.master if re.search(rf"(^|\.){re.escape(tag)}\.mem$", cell)
                     and netlist.lef_class(cell).startswith("BLOCK")]
            if len(found) != 1:
                fail(f"expected one SRAM {tag} in the layout, found {len(found)}")
            component = netlist.design.components.get(found[0]) or next(
                c for c in netlist.design.components.values() if plain(c.name) == found[0])
            xs.append((component.box[0] / netlist.design.units, component.box[2] / netlist.design.units))
        boxes.append((min(x for x, _ in xs), max(x for _, x in xs)))
    if len(boxes) != 2:
        fail("the spine needs exactly two stacks")
    west, east = sorted(boxes)
    if west[1] >= east[0]:
        fail("the two stacks overlap in x, so there is no spine between them")
    return west[1], east[0]


def utilization(netlist):
    """Cell area over the free core, as the project's clock targets check measures it."""
    design = netlist.design
    core = design.core()
    scale = design.units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    cells = 0.0
    rects = list(design.placement_blockages)
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if macro.kind.startswith("CORE"):
            if macro.kind in ("CORE SPACER", "CORE WELLTAP") or "decap" in macro.name.lower():
                continue
            cells += macro.width * macro.height
        elif macro.kind.startswith("BLOCK"):
            rects.append(component.box)
    if not design.placement_blockages:
        fail("the layout holds no placement blockages for halos and keep-out")
    free = core_area - layout.union_area(rects, core) / scale ** 2
    return cells, free


def run_hold_session(args, srams, spef):
    os.makedirs(args.out, exist_ok=True)
    for name in ("session.tsv", "hold_paths.json"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    log = os.path.join(args.out, "session.log")
    env = dict(os.environ, CENSUS_OUT=os.path.abspath(args.out), CENSUS_DEF=args.layout, CENSUS_SDC=args.sdc,
               CENSUS_LEFS=" ".join(args.lef), CENSUS_LIBS=" ".join(args.fast_lib), CENSUS_SPEF=spef,
               CENSUS_SRAMS=" ".join(srams))
    command = shlex.split(args.openroad) + [os.path.join(HERE, "buffer_census.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    results = os.path.join(args.out, "session.tsv")
    rows = [line.rstrip("\n").split("\t") for line in open(results)] if os.path.exists(results) else []
    if status != 0 or not rows or rows[-1] != ["done"]:
        print("\n".join(open(log).read().splitlines()[-15:]))
        fail(f"the hold session did not finish (exit {status}), see {log}")
    try:
        checks = json.load(open(os.path.join(args.out, "hold_paths.json")))["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the hold paths: {error}")
    pins = int(next(row[1] for row in rows if row[0] == "sram_pins"))
    return checks, pins


def hold_floor(checks, census, target):
    """SRAM input pins that need delay at the fast corner: the worst hold path's slack less
    what its hold cells add must stay at the target. One chain of the largest delay seen
    serves the pins on one net after the last logic gate."""
    needs = []
    largest = 0.0
    with_cells = 0
    short_of_zero = 0
    on_paths = set()
    for check in checks:
        points = check.get("source_path", [])
        if check.get("path_type") != "min" or not points or "slack" not in check:
            fail(f"an unreadable hold path to {check.get('endpoint')}")
        added = 0.0
        last_net = points[0].get("net")
        for first, second in zip(points, points[1:]):
            cell = plain(first["instance"])
            if first["instance"] != second["instance"]:
                continue
            delay = second["arrival"] - first["arrival"]
            if census.repeaters.get(cell) and (cell.startswith("hold") or census.repeaters[cell] == "delay cell"):
                added += delay
                largest = max(largest, delay)
                on_paths.add(cell)
            elif cell not in census.repeaters:
                last_net = second.get("net")
        if added > 0:
            with_cells += 1
        without = (check["slack"] - added) * 1e9
        if without < 0:
            short_of_zero += 1
        if without < target:
            needs.append((plain(check["endpoint"]), last_net, target - without))
    if largest <= 0:
        return {"paths": len(checks), "with_cells": with_cells, "pins": len(needs), "nets": 0, "floor": None,
                "largest_ns": 0.0, "cells_on_paths": [], "short_of_zero": short_of_zero}
    per_net = defaultdict(float)
    for _, net, deficit in needs:
        per_net[net] = max(per_net[net], deficit)
    floor = sum(math.ceil(deficit / (largest * 1e9)) for deficit in per_net.values())
    return {"paths": len(checks), "with_cells": with_cells, "pins": len(needs), "nets": len(per_net), "floor": floor,
            "largest_ns": largest * 1e9, "cells_on_paths": sorted(on_paths), "short_of_zero": short_of_zero}


def main():
    args = parse_arguments()
    stages = check_inputs(args)
    spef = args.spef or os.path.join(args.power_work, "typical.spef")
    try:
        liberty = Liberty(args.lib)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the Liberty: {error}")
    limit = liberty.fanout_limit()
    if limit is None:
        fail(f"the Liberty files give no single default_max_fanout ({liberty.max_fanout})")
    limit = int(limit)
    netlist = Netlist(args.layout, read_library(args.lef), liberty)
    failures = []

    # the routed netlist must hold the layout's cells
    routed = netlist_cells(args.netlist)
    placed = {cell for cell in netlist.master if not filler(netlist.lef_class(cell), netlist.lib_cell(cell))
              and not netlist.lef_class(cell).startswith(("PAD SPACER", "COVER"))}
    missing = sorted(placed - routed)
    if len(missing) > 0.001 * len(placed):
        fail(f"{len(missing)} cells of {args.layout} are not in {args.netlist}, such as {missing[0]}")

    # clock network and the roots of the designed trees
    sdc = open(args.sdc).read()
    ports = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]", sdc)
    if not ports:
        fail(f"{args.sdc} creates no clock on a port")
    used = set()
    causes = CAUSES
    if args.spare_map:
        used, loaded = spares_in_use(netlist, args.spare_map, args.spares)
        if loaded:
            failures.append(f"{len(loaded)} spares drive a load but are not in the mapping, such as {loaded[0]}")
        causes = CAUSES + [SPARE_CAUSE]
    census = Census(netlist, args, used)
    census.clock_network(ports)
    clock_cells = census.clock_cells
    units = Units(netlist, clock_cells, driven_units(netlist, used))
    census.units = units

    sync_cells = [cell for cell in netlist.master if cell.startswith(args.reset_sync + ".")]
    if not sync_cells:
        fail(f"the layout has no reset synchronizer {args.reset_sync}")
    sync_roots = []
    for cell in sync_cells:
        for net in netlist.output_nets(cell):
            _, ends = census.tree([net])
            if any(pin == "RESET_B" and not end.startswith(args.reset_sync + ".") for end, pin in ends):
                sync_roots.append(net)
    if not sync_roots:
        fail(f"no output of the reset synchronizer {args.reset_sync} reaches a register's RESET_B")
    roots = {"reset from the synchronizer": sync_roots,
             "reset from the pad": pad_outputs(netlist, args.reset_port),
             "scan enable": pad_outputs(netlist, args.scan_enable_port),
             "test mode": pad_outputs(netlist, args.test_mode_port)}
    trees = {}
    member_class = {}
    for name in TREES:
        members, ends = census.tree(roots[name])
        trees[name] = {"members": members, "ends": ends}
        for cell in members:
            member_class.setdefault(cell, name)

    # Stages and causes. Synthesis names a cell after its unit (u_core.u_NAME...), the ECO's
    # cones keep such names, and the layout's steps give flat names.
    synthesized = {cell for cell in netlist.master if "." in cell and not REPAIR_NAME.match(cell)}
    first_stage = {}
    steps = {}
    for name, path, log in stages:
        steps[name] = stage_steps(log)
        for cell in def_cells(path):
            first_stage.setdefault(cell, name)
    counted = defaultdict(list)
    for cell in census.repeaters:
        found = REPAIR_NAME.match(cell)
        if cell in clock_cells or cell in synthesized or not found or found.group(1) == "hold":
            continue
        counted[first_stage.get(cell, "final")].append((int(found.group(2)), cell))
    design_repair = set()
    for stage, entries in counted.items():
        if steps.get(stage, {}).get("design") and not steps[stage]["placement"]:
            design_repair.update(cell for _, cell in sorted(entries)[:steps[stage]["design"]])
            if not steps[stage]["setup"]:
                design_repair.update(cell for _, cell in entries)

    # A cell that synthesis named is in the first stage's layout already. A later one under such
    # a name (a spare that lost its name, say) has no known cause.
    def cause(cell, sinks):
        if cell in census.used:
            return SPARE_CAUSE
        if cell in synthesized:
            stage = first_stage.get(cell, "final")
            if stage != stages[0][0]:
                return f"{stage}: named as synthesis names cells"
            return "synthesis"
        found = REPAIR_NAME.match(cell)
        prefix = found.group(1) if found else ""
        stage = first_stage.get(cell, "final")
        if prefix in ("hold", "hold_eco"):
            return "hold"
        if prefix in TREE_PREFIXES:
            return "designed tree"
        if prefix == "ANTENNA":
            return "antenna"
        if steps.get(stage, {}).get("placement"):
            return "placement: fanout (inferred)" if sinks > limit else "placement: slew or load (inferred)"
        if cell in design_repair:
            return DESIGN_CAUSES.get(prefix, "design repair, other")
        if steps.get(stage, {}).get("setup"):
            return "setup"
        return f"{stage}: {prefix or 'named'}"

    # every non-clock repeater
    west, east = spine(netlist, args.stack)
    rows = []
    sink_count = {}
    for name in TREES:
        for cell in trees[name]["members"]:
            sink_count[cell] = len(trees[name]["ends"])
    for cell, kind in sorted(census.repeaters.items()):
        if cell in clock_cells:
            continue
        klass = member_class.get(cell)
        if klass is None:
            ends = census.ends(cell)
            driver = census.root(cell)
            if ends["gate"]:
                klass = "clock gate enables"
            elif ends["sram"]:
                klass = "SRAM inputs"
            else:
                x = netlist.location.get(cell, (None, None))[0]
                home = units(driver[0]) if driver else "top"
                klass = "spine streams" if x is not None and west <= x <= east and ends["units"] - {home} else "other"
        if cell not in sink_count:
            driver = census.root(cell)
            if driver:
                members, ends = census.tree([netlist.pin_net.get(driver)])
                for member in members:
                    sink_count[member] = len(ends)
        rows.append({"cell": cell, "master": netlist.master[cell], "kind": kind, "class": klass,
                     "cause": cause(cell, sink_count.get(cell, 0)), "area": netlist.area(cell),
                     "stage": "synthesis" if cell in synthesized else first_stage.get(cell, "final"),
                     "unit": units(cell)})
    unexplained = sorted({row["cause"] for row in rows if row["cause"] not in causes})
    for entry in unexplained:
        failures.append(f"cells of an unknown cause: {entry}")

    # floors
    floors = {}
    for name in TREES:
        members = trees[name]["members"]
        sinks = len(trees[name]["ends"])
        floor, levels = fanout_floor(sinks, limit)
        floors[name] = {"sinks": sinks, "floor": floor, "levels": levels,
                        "buffers": sum(1 for cell in members if census.repeaters[cell] != "inverter"),
                        "inverters": sum(1 for cell in members if census.repeaters[cell] == "inverter"),
                        "depth": max(members.values(), default=0)}
    srams = sorted(cell for cell in netlist.master if netlist.lef_class(cell).startswith("BLOCK")
                   and netlist.lib_cell(cell) and netlist.lib_cell(cell).memory)
    checks, pins = run_hold_session(args, srams, spef)
    hold = hold_floor(checks, census, args.hold_target)
    hold["sram_pins"] = pins
    hold["hold_cells"] = sum(1 for row in rows if row["class"] == "SRAM inputs" and row["cause"] == "hold")
    classes = {row["cell"]: row["class"] for row in rows}
    hold["on_paths"] = len(hold["cells_on_paths"])
    hold["on_paths_elsewhere"] = sum(1 for cell in hold["cells_on_paths"] if classes.get(cell) != "SRAM inputs")
    if hold["floor"] is None:
        failures.append("no hold cell on any hold path into an SRAM, so the delay of one is unknown")

    # area and utilization
    cells_area, free = utilization(netlist)
    spare_area = sum(netlist.area(cell) for cell in census.spares)
    spare_repeaters = sum(1 for cell in census.spares if netlist.repeater(cell))
    idle = sorted(cell for cell in census.repeaters if cell not in clock_cells and unconnected(netlist, cell))

    # report
    out = []
    out.append(f"Buffers, delay cells and inverters of {args.layout}")
    out.append("")
    out.append(f"Spare cells: {len(census.spares)} ({spare_repeaters} of them buffers, delay cells and inverters), "
               f"{spare_area:.0f} um2, named {args.spares} and left out of the census.")
    used_repeaters = sorted(cell for cell in census.used if cell in census.repeaters)
    if args.spare_map:
        out.extend(textwrap.wrap(
            f"Spares in use as {args.spare_map} gives: {len(census.used)}, counted with the design's cells, "
            f"{len(used_repeaters)} of them buffers, delay cells and inverters ({', '.join(used_repeaters) or 'none'}), "
            f"of cause {SPARE_CAUSE}.", 100))
    out.append("")
    if idle:
        out.append(f"Repeaters that pass nothing on (input undriven or on a tie cell, or output without a load): "
                   f"{len(idle)}, such as {', '.join(idle[:5])}.")
        out.append("")
    counts = defaultdict(lambda: defaultdict(int))
    areas = defaultdict(float)
    for row in rows:
        kind = "logic inverter" if row["kind"] == "inverter" and row["cause"] == "synthesis" else row["kind"]
        counts[row["class"]][kind] += 1
        if kind != "logic inverter":
            areas[row["class"]] += row["area"]
    clock_count = sum(1 for cell in clock_cells if cell in census.repeaters)
    clock_area = sum(netlist.area(cell) for cell in clock_cells if cell in census.repeaters)
    class_rows = []
    for klass in CLASSES:
        values = counts[klass]
        class_rows.append([klass, values["buffer"], values["delay cell"], values["buffer"] + values["delay cell"],
                           values["inverter"], f"{areas[klass]:.0f}", values["logic inverter"]])
    buffers = sum(counts[k]["buffer"] + counts[k]["delay cell"] for k in CLASSES)
    class_rows.append(["all non-clock", sum(counts[k]["buffer"] for k in CLASSES),
                       sum(counts[k]["delay cell"] for k in CLASSES), buffers, sum(counts[k]["inverter"] for k in CLASSES), f"{sum(areas.values()):.0f}",
                       sum(counts[k]["logic inverter"] for k in CLASSES)])
    class_rows.append(["clock tree (not counted above)", "", "", clock_count, "", f"{clock_area:.0f}", ""])
    out.append("By net class")
    out.append("")
    out.append(table(["class", "buffers", "delay cells", "buffers and delay cells", "inserted inverters", "area um2",
                      "synthesis inverters"], class_rows))
    out.append("")
    paragraph(out, f"""Buffers are the cells whose Liberty function copies their one input (sg13g2_buf_*), and
        delay cells are such cells with dly in the name (sg13g2_dlygate4sd*). Inverters that the layout
        inserted are counted with them, while those of synthesis are logic and stay out of the area. The
        clock tree runs from the clock ports through pads, repeaters, clock gates and the ring's clock mux
        to the registers, and is not counted. A tree class holds every repeater below its source: the
        reset synchronizer's outputs, the rst_n pad (which resets the synchronizer's stages and the ring),
        and the scan_en and test_mode pads (test mode opens the clock gates through SCE). Any other
        repeater whose output reaches a clock gate's enable or an SRAM input through repeaters alone is in
        that class. A spine stream repeater sits in the spine between the SRAM stacks (x from {west:.1f}
        to {east:.1f} um) on a net that leaves its driver's unit. The rest are other.""")

    out.append("By cause")
    out.append("")
    cause_counts = defaultdict(lambda: defaultdict(int))
    for row in rows:
        if row["kind"] != "inverter":
            cause_counts[row["cause"]][row["class"]] += 1
    cause_rows = []
    for entry in causes + unexplained:
        values = cause_counts[entry]
        if sum(values.values()) or entry in causes:
            cause_rows.append([entry] + [values[klass] for klass in CLASSES] + [sum(values.values())])
    cause_rows.append(["all"] + [sum(cause_counts[c][k] for c in cause_counts) for k in CLASSES] + [buffers])
    short = ["reset sync", "reset pad", "scan en", "test mode", "gate en", "SRAM in", "spine", "other"]
    out.append(table(["cause (buffers and delay cells)"] + short + ["all"], cause_rows))
    out.append("")
    inverter_causes = defaultdict(int)
    for row in rows:
        if row["kind"] == "inverter":
            inverter_causes[row["cause"]] += 1
    out.append("Inverters by cause: " + ", ".join(f"{entry} {count}" for entry, count in
                                                  sorted(inverter_causes.items(), key=lambda item: -item[1])) + ".")
    out.append("")
    paragraph(out, f"""A cell's cause comes from the stage DEF in which it first appears and the name that the
        step gave it. Synthesis names cells after their unit (u_core.u_NAME), and the ECO's cones keep
        such names, while the layout's steps give flat names. Timing-driven global placement repairs slew,
        load and fanout in one pass and names every cell rebuffer (GPL-0107 in its log), so its cells are
        split by inference: on a net of more than {limit} end pins the cause is taken as fanout, otherwise
        as slew or load. Hold repair names its cells hold, and design repair names them after the limit it
        repairs (fanout, load_slew, max_cap, wire). Setup repair in the same stage can reuse these names,
        so the stage's new cells are ordered by the running number in their names, and the first as many
        as the log's RSZ-0038 lines report count as design repair, the rest as setup. That split is
        inferred as well. Antenna repair inserts diodes only, which are not buffers.""")

    out.append("Floors")
    out.append("")
    floor_rows = []
    for name in TREES:
        values = floors[name]
        floor_rows.append([name, values["sinks"], values["floor"], values["levels"], values["buffers"],
                           values["buffers"] - values["floor"], values["inverters"], values["depth"]])
    out.append(table(["tree", "end pins", f"floor at fanout {limit}", "floor levels", "buffers found", "above the floor",
                      "inverters found", "deepest level found"], floor_rows))
    out.append("")
    paragraph(out, f"""The kit's default_max_fanout of {limit} holds for every driver, the tree's root included.
        A tree over N end pins therefore needs at least ceil(N/{limit}) buffers in the level above the
        pins, ceil(N/{limit ** 2}) in the level above that, and so on until the root can drive the top
        level itself. For example, 4,170 end pins need 522 + 66 + 9 + 2 = 599 buffers in four levels at a
        fanout of 8.""")
    out.append(table(["SRAM hold", "value"], [
        ["timed SRAM input pins", hold["sram_pins"]],
        ["pins with a hold path", hold["paths"]],
        ["of which with hold cells on their worst path", hold["with_cells"]],
        ["pins under 0 ns without their hold cells", hold["short_of_zero"]],
        [f"pins under {args.hold_target:g} ns without their hold cells", hold["pins"]],
        ["nets after the last logic gate that feed them", hold["nets"]],
        ["largest delay of one hold cell seen, ns", f"{hold['largest_ns']:.3f}"],
        ["floor of hold cells", hold["floor"]],
        ["hold cells found in the SRAM input class", hold["hold_cells"]],
        ["hold cells on the worst hold paths into SRAMs", hold["on_paths"]],
        ["of which ahead of a logic gate, so in another class", hold["on_paths_elsewhere"]],
    ]))
    out.append("")
    paragraph(out, f"""The SRAM floor is found at the fast corner with the power run's typical parasitics, from
        the worst hold path into each SRAM input. Its slack less the delay of the hold cells on it (cells
        named hold, and delay cells) is the slack that the pin would have without them, and a pin left
        under {args.hold_target:g} ns needs delay. One chain of the largest hold cell seen, as long as the
        worst of its pins needs, can serve every pin on one net after the last logic gate. Delay placed
        further up the cone could serve more pins, so this is the floor for hold cells placed as repair
        places them, not a proof.""")

    out.append("Area and utilization")
    out.append("")
    def area_row(label, area):
        return [label, f"{area:.0f}", f"{100 * area / free:.2f}"]

    area_rows = [area_row("standard cells (as the clock targets check counts them)", cells_area),
                 area_row("of which unused spare cells" if args.spare_map else "of which spare cells", spare_area)]
    for klass in CLASSES:
        area_rows.append(area_row(f"without {klass}", cells_area - areas[klass]))
    area_rows.append(area_row("without every one of them", cells_area - sum(areas.values())))
    cut = 0.0
    for name in TREES:
        members = [cell for cell in trees[name]["members"] if census.repeaters[cell] != "inverter"]
        extra = max(0, len(members) - floors[name]["floor"])
        mean = sum(netlist.area(cell) for cell in members) / len(members) if members else 0.0
        inverters = [cell for cell in trees[name]["members"] if census.repeaters[cell] == "inverter"]
        cut += extra * mean + sum(netlist.area(cell) for cell in inverters)
    hold_cells = [row for row in rows if row["class"] == "SRAM inputs" and row["cause"] == "hold"]
    if hold_cells and hold["floor"] is not None:
        mean = sum(row["area"] for row in hold_cells) / len(hold_cells)
        cut += max(0, len(hold_cells) - hold["floor"]) * mean
    area_rows.append(area_row("designed trees and SRAM hold cells cut to their floors", cells_area - cut))
    out.append(table(["cells", "area um2", "utilization %"], area_rows))
    out.append("")
    paragraph(out, f"""Utilization is the standard-cell area over the free core, as the clock targets check
        measures it: fillers, taps and decaps are left out, and the free core is the core less the macros,
        their halos and the PHY keep-out ({free:.0f} um2). Each row removes the repeaters of a class as
        counted above. Cutting a tree to its floor removes its buffers above the floor at their mean area,
        and its inverters.""")

    for failure in failures:
        out.append(f"FAIL {failure}")
    out.append(f"{NAME}: {'FAILED' if failures else 'PASS'}")
    text = "\n".join(out) + "\n"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "buffer_census.rpt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "buffer_census.tsv"), "w") as handle:
        handle.write("cell\tmaster\tkind\tclass\tcause\tstage\tunit\tarea_um2\n")
        for row in rows:
            handle.write("\t".join(str(row[key]) for key in ("cell", "master", "kind", "class", "cause", "stage", "unit"))
                         + f"\t{row['area']:.4f}\n")
    record = {"layout": args.layout, "fanout_limit": limit, "classes": {k: dict(counts[k], area=areas[k]) for k in CLASSES},
              "causes": {c: dict(v) for c, v in cause_counts.items()}, "floors": floors, "hold": hold,
              "clock_tree": {"repeaters": clock_count, "area": clock_area},
              "cell_area": cells_area, "free_area": free, "failures": failures,
              "spares": {"cells": len(census.spares), "repeaters": spare_repeaters, "area": spare_area},
              "idle_repeaters": idle}
    if args.spare_map:
        record["spares_in_use"] = {"cells": sorted(census.used), "repeaters": used_repeaters}
    with open(os.path.join(args.out, "buffer_census.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(text, end="")
    if failures:
        sys.exit(f"{NAME}: FAILED, see {args.out}")


if __name__ == "__main__":
    main()
