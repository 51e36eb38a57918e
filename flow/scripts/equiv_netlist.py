#!/usr/bin/env python3
"""Copy of a flat layout netlist for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--drop-cells", nargs="*", default=[], help="patterns of masters")
    parser.add_argument("--hold-low", nargs="*", default=[], help="INSTANCE/PIN, the instance by the start of its name")
    parser.add_argument("--tie-low", nargs="*", default=[],
                        help="INSTANCE/PIN of inputs taken off their nets and tied low, each instance whose name starts so")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # ports
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(args.drop_ports) - set(names)
    if missing:
        sys.exit(f"ports not in the netlist: {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in args.drop_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.drop_ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")

    # cells without a function
    for pattern in args.drop_cells:
        instance = re.compile(r"^\s*(" + pattern.replace("*", r"\w*") + r")\s+\S+\s*\(.*?\);\n", re.M | re.S)
        text = instance.sub("", text)

    # pins held low, their nets tied to 0
    held = []
    for target in args.hold_low:
        prefix, pin = target.rsplit("/", 1)
        instance = re.compile(r"^(\s*\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\.)" + re.escape(pin)
                              + r"\(\s*([^()]*?)\s*\)", re.M | re.S)
        found = instance.search(text)
        if not found or not found.group(2):
            sys.exit(f"no net on {target}")
        held.append(found.group(2))
        text = text[:found.start()] + found.group(1) + pin + "()" + text[found.end():]
    if held:
        at = text.rindex("endmodule")
        text = text[:at] + "".join(f" assign {net} = 1'b0;\n" for net in held) + text[at:]

    # inputs tied low in place of their nets
    for target in args.tie_low:
        prefix, pin = target.rsplit("/", 1)
        instance = re.compile(r"^(\s*\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\.)" + re.escape(pin)
                              + r"\(\s*[^()]*?\s*\)", re.M | re.S)
        text, count = instance.subn(lambda found: found.group(1) + pin + "(1'b0)", text)
        if count == 0:
            sys.exit(f"no instance for {target}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
