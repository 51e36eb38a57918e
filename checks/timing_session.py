"""Timing sessions of the layout checks."""

import os
import shlex
import subprocess
import sys

SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CORNERS = {
    "slow": {"cells": "sg13g2_stdcell_slow_1p08V_125C", "io": "sg13g2_io_slow_1p08V_3p0V_125C",
             "sram": "slow_1p08V_125C"},
    # The kit characterizes its SRAMs at -55 C for the fast corner.
    "fast": {"cells": "sg13g2_stdcell_fast_1p32V_m40C", "io": "sg13g2_io_fast_1p32V_3p6V_m40C",
             "sram": "fast_1p32V_m55C"},
}
HERE = os.path.dirname(os.path.abspath(__file__))


def add_arguments(parser):
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--phy-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="the PHY's Liberty at the slow and at the fast corner")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a routed layout; without it they are estimated")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/setRC.tcl"),
                        help="wire values for estimates from placement")
    parser.add_argument("--timer", default="openroad -no_init -exit",
                        help="command that runs an OpenROAD Tcl script, which is added last")
    parser.add_argument("--work", default="build/checks_layout", help="folder for the sessions' results")


def by_corner(pairs, name):
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"{name}: '{pair}' names no corner of {sorted(CORNERS)}")
        found[corner] = path
    return found


def corner_libs(corner, phy_lib):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    views = CORNERS[corner]
    return ([os.path.join(kit, "sg13g2_stdcell", "lib", views["cells"] + ".lib"),
             os.path.join(kit, "sg13g2_io", "lib", views["io"] + ".lib")]
            + [os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_{views['sram']}.lib") for sram in SRAMS]
            + [phy_lib])


def check_inputs(args, name):
    """Every input of every corner, or the run stops before a session starts."""
    phy_libs = by_corner(args.phy_lib, name)
    spefs = by_corner(args.spef, name)
    missing = [corner for corner in CORNERS if corner not in phy_libs]
    if missing:
        sys.exit(f"{name}: no PHY Liberty for the {' and '.join(missing)} corner")
    paths = [args.layout, args.sdc] + args.lef + list(spefs.values())
    if not spefs:
        paths.append(args.rc)
    for corner in CORNERS:
        paths += corner_libs(corner, phy_libs[corner])
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"{name}: cannot read {path}")
    return phy_libs, spefs


def run_corner(args, name, script, corner, phy_lib, spef, extra=None):
    """Runs one timing script at one corner and returns the rows of its result file."""
    os.makedirs(args.work, exist_ok=True)
    out = os.path.join(args.work, f"{name}_{corner}.tsv")
    log = os.path.join(args.work, f"{name}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=args.layout, CHECK_SDC=args.sdc,
               CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=" ".join(corner_libs(corner, phy_lib)),
               CHECK_SPEF=spef or "", CHECK_RC=args.rc, CHECK_OUT=out, **(extra or {}))
    command = shlex.split(args.timer) + [os.path.join(HERE, script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    rows = []
    if os.path.exists(out):
        with open(out) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    if result.returncode != 0 or not rows or rows[-1] != ["done"]:
        sys.exit(f"{name}: the {corner} session did not finish (exit {result.returncode}), see {log}")
    return rows
