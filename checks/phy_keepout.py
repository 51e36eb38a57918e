#!/usr/bin/env python3
"""PHY keep-out and analog supply isolation of a placed or routed layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

PHY = "u_phy"
KEEPOUT_UM = 25.0
INSET_UM = 25.0
# The floorplan snaps the PHY to the routing tracks (0.42 um by 0.48 um).
ALLOWANCE_UM = 0.5
# Each PHY lane pin joins its own analog pad, the pad's bond pad and port, and nothing else.
LANES = {"clk_p": "pad_csi_clk_p", "clk_n": "pad_csi_clk_n", "d0_p": "pad_csi_d0_p", "d0_n": "pad_csi_d0_n",
         "d1_p": "pad_csi_d1_p", "d1_n": "pad_csi_d1_n"}
ANALOG_SUPPLIES = {"VDDA": ["pad_vdda_s0", "pad_vdda_s1"], "VSSA": ["pad_vssa_s0", "pad_vssa_s1"]}
ANALOG_PAD_PINS = {"pad", "padres"}
EXAMPLES = 4


def wrapper_of(instance):
    """The pad wrapper that an instance belongs to: pad_vdda_s0.io_cell and its bond pad
    IO_BOND_pad_vdda_s0.io_cell both give pad_vdda_s0."""
    name = instance[len("IO_BOND_"):] if instance.startswith("IO_BOND_") else instance
    for separator in "./":
        name = name.split(separator, 1)[0]
    return name


def box_text(design, rect):
    return "({:.2f} {:.2f}) - ({:.2f} {:.2f})".format(*(design.microns(value) for value in rect))


def listing(items):
    shown = ", ".join(items[:EXAMPLES])
    return shown + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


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


def pin_shadows(design, phy, keepout):
    """Each PHY pin shape stretched across the keep-out from the PHY edge it sits on, by net.
    A supply feed or lane wire may use the keep-out only inside its own pin's shadow."""
    body = phy.box
    pin_nets = design.pin_nets()
    shadows = {}
    for pin in design.library.macros[phy.master].pins:
        net = pin_nets.get((PHY, pin))
        if net is None:
            continue
        for _, rect in design.pin_shapes(PHY, pin):
            gaps = {"S": rect[1] - body[1], "N": body[3] - rect[3], "W": rect[0] - body[0], "E": body[2] - rect[2]}
            edge = min(gaps, key=gaps.get)
            shadow = {"S": (rect[0], keepout[1], rect[2], rect[3]),
                      "N": (rect[0], rect[1], rect[2], keepout[3]),
                      "W": (keepout[0], rect[1], rect[2], rect[3]),
                      "E": (rect[0], rect[1], keepout[2], rect[3])}[edge]
            shadows.setdefault(net, []).append(shadow)
    return shadows


def check_placement(design, phy, results):
    core = design.core()
    inset = design.microns(phy.box[1] - core[1])
    lanes = [component for component in design.components.values()
             if wrapper_of(component.name) in LANES.values() and not component.name.startswith("IO_BOND_")]
    found = sorted({wrapper_of(component.name) for component in lanes})
    if found != sorted(LANES.values()) or any(component.box is None for component in lanes):
        results.item("PHY placement", False, f"the lane pads found are {found}, not the six {sorted(LANES.values())}")
        return
    lane_middle = (min(c.box[0] for c in lanes) + max(c.box[2] for c in lanes)) / 2
    offset = design.microns((phy.box[0] + phy.box[2]) / 2 - lane_middle)
    good = abs(inset - INSET_UM) <= ALLOWANCE_UM and abs(offset) <= ALLOWANCE_UM
    results.item("PHY placement", good,
                 f"{PHY} at ({design.microns(phy.x):.2f}, {design.microns(phy.y):.2f}) {phy.orient}, "
                 f"{inset:.2f} um inside the core's south edge (target {INSET_UM}), "
                 f"centre {offset:+.2f} um from the middle of the lane pads (allowance {ALLOWANCE_UM} um each)")


def check_instances(design, keepout, results):
    inside = []
    unknown = []
    for component in design.components.values():
        if component.name == PHY:
            continue
        if component.box is None:
            unknown.append(f"{component.name} ({component.master})")
        elif layout.overlaps(component.box, keepout):
            inside.append(f"{component.name} ({component.master})")
    if unknown:
        results.item("instances in keep-out", False, f"{len(unknown)} instances have no LEF, such as {listing(unknown)}")
        return
    if inside:
        results.item("instances in keep-out", False, f"{len(inside)} instances overlap it: {listing(inside)}")
    else:
        results.item("instances in keep-out", True, f"none of {len(design.components) - 1} instances overlaps it")


def check_special_wiring(design, keepout, shadows, results):
    allowed = 0
    stray = []
    for net in design.nets.values():
        for layer, rect, kind in net.special_shapes:
            if not layout.overlaps(rect, keepout):
                continue
            part = layout.clip(rect, keepout)
            if any(layout.contains(shadow, part) for shadow in shadows.get(net.name, [])):
                allowed += 1
            else:
                stray.append(f"{net.name} {kind} on {layer} at {box_text(design, rect)}")
    if stray:
        results.item("supply and special wiring in keep-out", False,
                     f"{len(stray)} shapes are no short connection to a PHY pin of their net: {listing(stray)}")
    else:
        results.item("supply and special wiring in keep-out", True,
                     f"{allowed} shapes inside, each a connection to a PHY pin of its own net within that pin's width")


def check_signal_nets(design, keepout, results):
    pin_nets = design.pin_nets()
    phy_nets = {net for (component, _), net in pin_nets.items() if component == PHY}
    wired = 0
    foreign = {}
    for net in design.nets.values():
        for layer, rect, kind in net.shapes:
            if layout.overlaps(rect, keepout):
                wired += 1
                if net.name not in phy_nets:
                    foreign.setdefault(net.name, f"{net.name} {kind} on {layer} at {box_text(design, rect)}")
    for name, pin in design.pins.items():
        for layer, rect in pin["shapes"]:
            if layout.overlaps(rect, keepout) and pin["net"] not in phy_nets:
                foreign.setdefault(pin["net"], f"{pin['net']} port {name} on {layer}")
    for component in design.components.values():
        if component.name == PHY or component.box is None or not layout.overlaps(component.box, keepout):
            continue
        for pin in design.library.macros[component.master].pins:
            for layer, rect in design.pin_shapes(component.name, pin):
                net = pin_nets.get((component.name, pin))
                if net is not None and net not in phy_nets and layout.overlaps(rect, keepout):
                    foreign.setdefault(net, f"{net} pin {component.name}/{pin} on {layer}")
    wiring = sum(len(net.shapes) for net in design.nets.values())
    note = f"{wired} signal wire and via shapes inside" if wiring else "the layout has no signal wiring yet, so only pins were seen"
    if foreign:
        results.item("signal nets in keep-out", False,
                     f"{len(foreign)} nets without a PHY pin reach inside: {listing(list(foreign.values()))}")
    else:
        results.item("signal nets in keep-out", True, f"{note}, all on nets of PHY pins")


def check_lanes(design, results):
    pin_nets = design.pin_nets()
    wrong = []
    for pin, pad in LANES.items():
        name = pin_nets.get((PHY, pin))
        if name is None:
            wrong.append(f"{PHY}/{pin} is open")
            continue
        members = design.members(design.nets[name])
        own = [(c, p) for c, p in members if wrapper_of(c) == pad and p in ANALOG_PAD_PINS]
        others = [f"{c}/{p}" for c, p in members
                  if (c, p) != (PHY, pin) and (c, p) not in own and (c, p) != ("PIN", pad[len("pad_"):])]
        if not own:
            wrong.append(f"{PHY}/{pin} does not reach {pad}")
        if others:
            wrong.append(f"{PHY}/{pin} meets {', '.join(others)}")
    if wrong:
        results.item("lane connections", False, f"{len(wrong)} faults: {listing(wrong)}")
    else:
        results.item("lane connections", True,
                     f"each of the {len(LANES)} lane pins meets only its own pad, bond pad and port")


def check_supply_members(design, supply, results):
    net = design.nets.get(supply)
    if net is None:
        results.item(f"{supply} connections", False, f"the layout has no net {supply}")
        return
    pads = ANALOG_SUPPLIES[supply]
    pad_cells = [c for c in design.components.values() if wrapper_of(c.name) in pads]

    # A port of the supply may stand only on its own pads, where the flow puts the terminal
    # for the package.
    def foreign(component, pin):
        if component == "PIN":
            shapes = design.pins[pin]["shapes"]
            return not shapes or not all(any(c.box and layout.contains(c.box, rect) for c in pad_cells)
                                         for _, rect in shapes)
        return not (component == PHY and pin == supply) and \
            not (wrapper_of(component) in pads and pin in ANALOG_PAD_PINS)

    members = design.members(net)
    wrong = [f"{c}/{p}" for c, p in members if foreign(c, p)]
    reached = {PHY if c == PHY else wrapper_of(c) for c, p in members if c != "PIN" and not foreign(c, p)}

    # The pads' other pin, on the bond side or behind the protection resistor, joins nothing
    # outside the pads either.
    pin_nets = design.pin_nets()
    for component in pad_cells:
        for pin in ANALOG_PAD_PINS:
            other = pin_nets.get((component.name, pin))
            if other is None or other == supply:
                continue
            wrong += [f"{c}/{p} on {other}" for c, p in design.members(design.nets[other]) if foreign(c, p)]

    missing = sorted(set([PHY] + pads) - reached)
    text = f"{len(members)} pins on {supply}"
    if missing:
        text += f", missing {', '.join(missing)}"
    if wrong:
        text += f", foreign {listing(sorted(set(wrong)))}"
    else:
        text += f" ({', '.join(f'{c}/{p}' for c, p in members)})"
    results.item(f"{supply} connections", not missing and not wrong, text)


def check_supply_geometry(design, supply, results):
    net = design.nets.get(supply)
    if net is None:
        results.item(f"{supply} isolation", False, f"the layout has no net {supply}")
        return
    own = [(layer, rect) for layer, rect, _ in net.special_shapes + net.shapes]
    if not own:
        results.item(f"{supply} isolation", False, f"{supply} has no wires, so its isolation cannot be judged")
        return
    reach = layout.bounding_box([(r[0], r[1]) for _, r in own] + [(r[2], r[3]) for _, r in own])

    others = []
    for other in design.nets.values():
        if other.name == supply:
            continue
        for layer, rect, kind in other.special_shapes + other.shapes:
            if layout.touches(rect, reach):
                others.append((other.name, f"{kind}", layer, rect))
    for name, pin in design.pins.items():
        if pin["net"] != supply:
            others.extend((pin["net"], f"port {name}", layer, rect) for layer, rect in pin["shapes"])
    pin_nets = design.pin_nets()
    for component in design.components.values():
        if component.box is None or not layout.touches(component.box, reach):
            continue
        for pin in design.library.macros[component.master].pins:
            name = pin_nets.get((component.name, pin), "")
            if name != supply:
                others.extend((name or "unconnected", f"pin {component.name}/{pin}", layer, rect)
                              for layer, rect in design.pin_shapes(component.name, pin))

    # Wires touch where they share an edge too; a pin counts only where it shares area, since
    # the supply wires start on the edge of their pads.
    contacts = []
    for layer, rect in own:
        for name, kind, other_layer, other_rect in others:
            if other_layer != layer:
                continue
            meets = layout.overlaps if kind.startswith("pin") else layout.touches
            if meets(rect, other_rect):
                contacts.append(f"{name} {kind} on {layer} at {box_text(design, layout.clip(rect, other_rect))}")
    contacts = list(dict.fromkeys(contacts))
    if contacts:
        results.item(f"{supply} isolation", False, f"{len(contacts)} contacts with other nets: {listing(contacts)}")
    else:
        results.item(f"{supply} isolation", True,
                     f"{len(own)} shapes of {supply} meet no shape of another net on their layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    args = parser.parse_args()
    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"phy_keepout: cannot read {path}")

    library = layout.Library()
    for path in args.lef:
        library.read(path)

    def areas(design):
        found = []
        phy = design.components.get(PHY)
        if phy is not None and phy.box is not None:
            found.append(layout.grow(phy.box, round(KEEPOUT_UM * design.units)))
        for supply in ANALOG_SUPPLIES:
            net = design.nets.get(supply)
            if net is not None:
                found.extend(rect for _, rect, _ in net.special_shapes)
        return found

    design = layout.Design(args.layout, library, keep_areas=areas)
    phy = design.components.get(PHY)
    print(f"layout {args.layout}: {len(design.components)} instances, {len(design.nets)} nets")
    if phy is None or phy.box is None or phy.status not in ("PLACED", "FIXED", "COVER"):
        sys.exit(f"phy_keepout: {PHY} is missing, unplaced or without its LEF")
    keepout = layout.grow(phy.box, round(KEEPOUT_UM * design.units))
    print(f"keep-out {box_text(design, keepout)} um, the PHY body and {KEEPOUT_UM} um around it")

    results = Results()
    check_placement(design, phy, results)
    check_instances(design, keepout, results)
    check_special_wiring(design, keepout, pin_shadows(design, phy, keepout), results)
    check_signal_nets(design, keepout, results)
    check_lanes(design, results)
    for supply in ANALOG_SUPPLIES:
        check_supply_members(design, supply, results)
    for supply in ANALOG_SUPPLIES:
        check_supply_geometry(design, supply, results)
    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
