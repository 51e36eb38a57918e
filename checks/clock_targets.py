#!/usr/bin/env python3
"""Clock, utilization and pad targets that sign-off does not measure."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402
import timing_session  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHY = "u_phy"
# Insertion delay inside the PHY behind its clock pin, by corner (data-sheet estimates).
PHY_INSERTION_NS = {"slow": 0.9, "fast": 0.5}
# Registers on port paths lie within the larger of a share of the period and a fixed time of
# the registers' mean arrival; designs with macros get the wider pair.
PORT_SKEW = {"plain": (0.02, 0.300), "macros": (0.03, 0.500)}
UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.02
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
               "sg13g2_IOPadIOVss": "IOVSS"}
SIDES = ("south", "west", "north", "east")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# pads

def listed_pads(path):
    """Pads per side in order from the corner, from the pad list of the integration notes."""
    lines = open(path).read().splitlines()
    if "Pad list" not in lines or not any(".. list-table::" in line for line in lines):
        sys.exit(f"clock_targets: {path} has no pad list table")
    start = next(index for index in range(lines.index("Pad list"), len(lines)) if ".. list-table::" in lines[index])
    block = []
    for line in lines[start + 1:]:
        if line and not line[0].isspace():
            break
        block.append(line)
    table = "\n".join(block)
    sides = {}
    for side, entries in re.findall(r"\*\s+-\s+(south|west|north|east)\s*\n\s+-\s+(.*?)(?=\n\s+\*|\Z)", table, re.S):
        names = []
        for entry in " ".join(entries.split()).split(","):
            entry = entry.replace("`", "").strip()
            span = re.fullmatch(r"(\w+)\[(\d+)\] to \1\[(\d+)\]", entry)
            if span:
                first, last = int(span.group(2)), int(span.group(3))
                step = 1 if last >= first else -1
                names += [f"{span.group(1)}[{index}]" for index in range(first, last + step, step)]
            elif entry:
                names.append(entry)
        sides[side] = names
    if sorted(sides) != sorted(SIDES):
        sys.exit(f"clock_targets: the pad list in {path} names the sides {sorted(sides)}")
    return sides


def placed_pads(design):
    """Pad cells per side in order, named by their supply or by the net of their pad pin."""
    pin_nets = design.pin_nets()
    die = design.die
    sides = {side: [] for side in SIDES}
    for component in design.components.values():
        macro = design.library.macros.get(component.master)
        if macro is None or not macro.kind.startswith("PAD") or macro.kind == "PAD SPACER":
            continue
        if component.master in SUPPLY_PADS:
            label = SUPPLY_PADS[component.master]
        else:
            core_side = pin_nets.get((component.name, "padres"))
            if core_side and design.nets[core_side].use in ("POWER", "GROUND"):
                label = core_side
            else:
                label = pin_nets.get((component.name, "pad"), f"{component.name} (unconnected)")
        x = (component.box[0] + component.box[2]) / 2
        y = (component.box[1] + component.box[3]) / 2
        distances = {"south": y - die[1], "west": x - die[0], "north": die[3] - y, "east": die[2] - x}
        side = min(distances, key=distances.get)
        sides[side].append((x if side in ("south", "north") else y, label.replace("\\", "")))
    return {side: [label for _, label in sorted(found)] for side, found in sides.items()}


def check_pads(design, path, results):
    wanted = listed_pads(path)
    found = placed_pads(design)
    for side in SIDES:
        good = found[side] == wanted[side]
        text = f"{len(found[side])} pads in the listed order" if good else \
            f"placed {', '.join(found[side])}; listed {', '.join(wanted[side])}"
        results.item(f"pad order {side}", good, text)


# utilization

def check_utilization(design, results):
    # The halos and the keep-out are the placement blockages that the layout holds, and only
    # their parts inside the core count, as for the macros.
    core = design.core()
    scale = design.units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    cells = 0.0
    macros = 0
    rects = list(design.placement_blockages)
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if macro.kind.startswith("CORE"):
            if macro.kind in ("CORE SPACER", "CORE WELLTAP") or "decap" in macro.name.lower():
                continue
            cells += macro.width * macro.height
        elif macro.kind.startswith("BLOCK"):
            macros += 1
            rects.append(component.box)
    if not design.placement_blockages:
        results.item("utilization", False, "the layout holds no placement blockages for halos and keep-out")
        return macros
    blocked = layout.union_area(rects, core) / scale ** 2
    free = core_area - blocked
    utilization = cells / free
    good = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    results.item("utilization", good,
                 f"{100 * utilization:.1f}% (target {100 * UTILIZATION_TARGET:.0f}% within "
                 f"{100 * UTILIZATION_TOLERANCE:.0f} points): cells {cells:.0f} um2 over {free:.0f} um2, "
                 f"the core of {core_area:.0f} um2 less {blocked:.0f} um2 inside it for {macros} macros, "
                 f"their halos and the keep-out")
    return macros


# registers clocked apart

def listed_offsets(path, seen=None):
    """Names under [[timing.offset]] in a sign-off configuration and the files that it includes."""
    seen = set() if seen is None else seen
    if path in seen:
        return []
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"clock_targets: cannot read {path}: {error}")
    names = []
    for entry in configuration.get("timing", {}).get("offset", []):
        name = entry.get("name", [])
        names += [name] if isinstance(name, str) else name
    includes = configuration.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        names += listed_offsets(os.path.join(ROOT, include), seen)
    return names


def name_pattern(name):
    """A configuration name as a pattern, where * and ? are wildcards and brackets are bus bits."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in name) + r"\Z")


def is_listed(patterns, instance, pin):
    return any(pattern.match(instance) or pattern.match(f"{instance}/{pin}") for pattern in patterns.values())


def check_offset_names(design, patterns, results):
    """Every listed name must find an instance of the layout."""
    instances = [name.replace("\\", "") for name in design.components]
    for name in patterns:
        instance = name_pattern(name.rsplit("/", 1)[0])
        found = sum(1 for candidate in instances if instance.match(candidate))
        results.item(f"offset list {name}", found > 0,
                     f"{found} instances of the layout" if found else "matches no instance of the layout")


# clocks

def check_clocks(args, phy_libs, spefs, macros, patterns, srams, results):
    share, floor = PORT_SKEW["macros" if macros else "plain"]
    print(f"port skew limit: the larger of {100 * share:.0f}% of the period and {floor:.3f} ns, "
          f"as the layout {'has' if macros else 'has no'} macros")
    for corner in timing_session.CORNERS:
        rows = timing_session.run_corner(args, "clock_targets", "clock_targets.tcl", corner, phy_libs[corner],
                                         spefs.get(corner), {"CHECK_PHY": PHY})
        built = any(row[:2] == ["clock_tree", "1"] for row in rows)
        if not built:
            networks = [row for row in rows if row[0] == "clock_network"]
            print(f"{corner}: no clock tree is built; " + "; ".join(
                f"clock {row[1]} passes {row[2]} buffers, and its net {row[4]} drives {row[3]} pins" for row in networks))
            for name in ("port register skew", "clock insertion", "PHY clock pin"):
                results.item(f"{name} {corner}", False, "cannot be measured before the clock tree")
            continue

        periods = {row[1]: float(row[2]) for row in rows if row[0] == "period"}
        arrivals = {}
        ports = {}
        apart = {}
        for row in rows:
            if row[0] == "register":
                clock, register, pin, arrival = row[1:5]
                arrivals.setdefault(clock, {})[register] = float(arrival)
                if len(row) > 5:
                    listed = is_listed(patterns, register, pin)
                    (apart if listed else ports).setdefault(clock, {})[register] = " ".join(row[5:])
        means = {clock: sum(values.values()) / len(values) for clock, values in arrivals.items()}

        # Registers that the configuration lists as clocked apart for pin timing leave the port
        # skew, as in the sign-off command's clocks check, and their offsets are reported.
        for clock, values in sorted(arrivals.items()):
            limit = max(share * periods[clock], floor)
            deviations = {register: values[register] - means[clock] for register in ports.get(clock, {})}
            if not deviations:
                results.item(f"port register skew {clock} {corner}", False, "no register on a port or PHY path")
                continue
            worst = max(deviations, key=lambda register: abs(deviations[register]))
            left_out = len(apart.get(clock, {}))
            results.item(f"port register skew {clock} {corner}", abs(deviations[worst]) <= limit,
                         f"{len(deviations)} registers, the farthest {deviations[worst]:+.3f} ns from the mean "
                         f"{means[clock]:.3f} ns ({worst}, {ports[clock][worst]}), limit {limit:.3f} ns"
                         + (f"; {left_out} listed under [[timing.offset]] left out" if left_out else ""))
            for register, port in sorted(apart.get(clock, {}).items()):
                results.item(f"listed offset {clock} {corner}", True,
                             f"{register} ({port}) {values[register] - means[clock]:+.3f} ns from the mean "
                             f"(reported; listed under [[timing.offset]])")
            results.item(f"clock insertion {clock} {corner}", True,
                         f"mean {means[clock]:.3f} ns, max {max(values.values()):.3f} ns, min {min(values.values()):.3f} ns "
                         f"over {len(values)} registers (reported; the specification sets no bound)")

        # Each SRAM's clock pin against the mean of its clock's registers. The tree reaches the
        # SRAMs early on purpose, so the offset is reported and not bounded.
        macro_rows = {row[2]: row for row in rows if row[0] == "macro_clock"}
        for sram in srams:
            row = macro_rows.get(sram)
            if row is None:
                results.item(f"SRAM clock {sram} {corner}", False, "no clock arrives at its clock pin")
                continue
            _, clock, _, pin, arrival = row
            if clock not in means:
                results.item(f"SRAM clock {sram} {corner}", False, f"clock {clock} reaches no register to compare with")
                continue
            offset = float(arrival) - means[clock]
            note = "; listed under [[timing.offset]]" if is_listed(patterns, sram, pin) else ""
            results.item(f"SRAM clock {sram} {corner}", True,
                         f"{pin} at {float(arrival):.3f} ns, {offset:+.3f} ns from the mean {means[clock]:.3f} ns of "
                         f"{clock}'s registers (reported{note})")

        # The tree may feed the PHY's pin early by up to the PHY's own insertion, which
        # the timing budgets allow, and by no more than the port skew beyond that.
        phy_rows = [row for row in rows if row[0] == "phy_clock"]
        if not phy_rows:
            results.item(f"PHY clock pin {corner}", False, f"no clock reaches the clock pin of {PHY}")
        for _, clock, pin, arrival in phy_rows:
            limit = max(share * periods[clock], floor)
            offset = float(arrival) - means[clock]
            low, high = -PHY_INSERTION_NS[corner] - limit, limit
            results.item(f"PHY clock pin {corner}", low <= offset <= high,
                         f"{pin} at {float(arrival):.3f} ns, {offset:+.3f} ns from the registers' mean, "
                         f"window {low:+.3f} to {high:+.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timing_session.add_arguments(parser)
    parser.add_argument("--pads", required=True, help="the integration notes with the pad list")
    parser.add_argument("--config", required=True,
                        help="the level's sign-off configuration, whose [[timing.offset]] lists registers clocked apart")
    args = parser.parse_args()
    phy_libs, spefs = timing_session.check_inputs(args, "clock_targets")
    if not os.path.isfile(args.pads):
        sys.exit(f"clock_targets: cannot read {args.pads}")
    patterns = {name: name_pattern(name) for name in listed_offsets(args.config)}

    library = layout.Library()
    for path in args.lef:
        library.read(path)
    design = layout.Design(args.layout, library, read_wiring=False)
    missing = sorted({c.master for c in design.components.values() if c.master not in library.macros})
    if missing:
        sys.exit(f"clock_targets: no LEF for {', '.join(missing)}")
    print(f"layout {args.layout}: {len(design.components)} instances")

    srams = sorted(name.replace("\\", "") for name, component in design.components.items()
                   if component.master in timing_session.SRAMS)
    print(f"[[timing.offset]] of {args.config}: {', '.join(patterns) if patterns else 'none'}")

    results = Results()
    macros = check_utilization(design, results)
    check_pads(design, args.pads, results)
    check_offset_names(design, patterns, results)
    check_clocks(args, phy_libs, spefs, macros, patterns, srams, results)
    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
