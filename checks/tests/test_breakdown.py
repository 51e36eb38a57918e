#!/usr/bin/env python3
"""The power breakdown and the buffer census must fail on spoiled inputs."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

CHECKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
POWER_OPTIONS = {"--power-work", "--def", "--lef", "--lib", "--sdc", "--scope", "--clock", "--quiet-share", "--openroad",
                 "--spares", "--spare-map"}
CENSUS_OPTIONS = {"--def", "--netlist", "--lef", "--lib", "--fast-lib", "--sdc", "--power-work", "--spef", "--stage",
                  "--reset-sync", "--reset-port", "--scan-enable-port", "--test-mode-port", "--stack", "--hold-target",
                  "--openroad", "--spares", "--spare-map"}
# the name that a spare takes in the spoiled copies, as a design cell would have it
DESIGN_NAME = "u_core.extra_3"


def pick(arguments, options):
    """The option and value pairs that one check takes."""
    picked = []
    for option, value in zip(arguments[0::2], arguments[1::2]):
        if option in options:
            picked += [option, value]
    return picked


def replace(arguments, option, value):
    result = list(arguments)
    result[result.index(option) + 1] = value
    return result


def run(script, arguments, out):
    command = [sys.executable, os.path.join(CHECKS, script)] + arguments + ["--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures, result.stdout + result.stderr


def power_report_without(work, spoiled, edit):
    """A copy of the power run's folder whose report is edited, its large files linked."""
    os.makedirs(spoiled, exist_ok=True)
    for name in os.listdir(work):
        target = os.path.join(spoiled, name)
        if os.path.lexists(target):
            os.remove(target)
        if name in ("power.rpt", "power_ir.tsv"):
            shutil.copy(os.path.join(work, name), target)
        else:
            os.symlink(os.path.abspath(os.path.join(work, name)), target)
    path = os.path.join(spoiled, "power.rpt")
    text = open(path).read()
    open(path, "w").write(edit(text))
    return spoiled


def def_without_synchronizer(layout, spoiled, instance):
    """A copy of the DEF in which the reset synchronizer's cells carry another name."""
    os.makedirs(os.path.dirname(spoiled), exist_ok=True)
    pattern = re.escape(instance + ".")
    renamed = instance.rsplit(".", 1)[0] + ".u_spare_sync."
    with open(layout) as source, open(spoiled, "w") as target:
        for line in source:
            target.write(re.sub(pattern, renamed, line))
    return spoiled


def spare_cells(layout, pattern):
    """Spare cells of a DEF with their masters."""
    spares = {}
    inside = False
    with open(layout) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found and fnmatch.fnmatchcase(found.group(1), pattern):
                spares[found.group(1)] = found.group(2)
    return spares


def renamed(source, spoiled, old, new, netlist=False):
    """A copy of a DEF or netlist in which one cell carries another name."""
    os.makedirs(os.path.dirname(spoiled), exist_ok=True)
    pattern = re.compile(rf"(?<![\w.\\]){re.escape(old)}(?!\w)")
    replacement = f"\\{new} " if netlist else new
    with open(source) as text, open(spoiled, "w") as target:
        for line in text:
            target.write(pattern.sub(lambda _: replacement, line))
    return spoiled


def mapping_without(path, spoiled, cell):
    """A copy of a spare mapping file without the rows of one spare."""
    os.makedirs(os.path.dirname(spoiled), exist_ok=True)
    with open(path) as source, open(spoiled, "w") as target:
        target.writelines(line for line in source if line.split("\t")[0] != cell)
    return spoiled


def mapping_rows(path):
    """Spares of a mapping file with their masters, and the units of the registers it rehooks."""
    spares = {}
    units = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 5 or fields[0] == "instance":
            continue
        if fields[2] == "-":
            found = re.match(r"^u_core\.(u_\w+)\.", fields[0])
            units.add(found.group(1) if found else "top")
        else:
            spares[fields[0]] = fields[1]
    return spares, units


def spares_counted(name, power, census, out, mapped, units):
    """Both checks on the layout with its spares in use: each spare in use counts with the logic
    of the unit that the mapping's registers lie in, and each buffer or inverter among them in
    the census."""
    errors = []
    status, _, output = run("power_breakdown.py", power, os.path.join(out, "power"))
    record = json.load(open(os.path.join(out, "power", "power_breakdown.json"))) if status == 0 else {}
    counted = record.get("spares_in_use", {})
    for cell in sorted(mapped):
        entry = counted.get(cell)
        if entry is None or entry["unit"] not in units or entry["group"] != "Combinational":
            errors.append(f"the breakdown counts {cell} as {entry}")
    status_census, _, output_census = run("buffer_census.py", census, os.path.join(out, "census"))
    rows = {}
    if status_census == 0:
        for line in open(os.path.join(out, "census", "buffer_census.tsv")):
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields
    repeaters = sorted(cell for cell, master in mapped.items() if re.match(r"sg13g2_(buf|inv|dlygate)", master))
    for cell in repeaters:
        if cell not in rows or rows[cell][4] != "ECO through a spare" or rows[cell][6] not in units:
            errors.append(f"the census counts {cell} as {rows.get(cell)}")
    if status or status_census or errors:
        print(f"FAIL {name}: exit {status} and {status_census}, {errors}")
        print((output + output_census)[-2000:])
        return False
    print(f"PASS {name}: {len(mapped)} spares in use counted in {', '.join(sorted(units))} by the breakdown, "
          f"{len(repeaters)} of them in the census ({', '.join(repeaters)})")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the spoiled inputs and runs")
    args, arguments = parser.parse_known_args()
    if len(arguments) % 2 or "--power-work" not in arguments or "--def" not in arguments:
        sys.exit("test_breakdown: give both checks' options, each with its value")
    power = pick(arguments, POWER_OPTIONS)
    census = pick(arguments, CENSUS_OPTIONS)
    work = power[power.index("--power-work") + 1]
    layout = census[census.index("--def") + 1]
    instance = census[census.index("--reset-sync") + 1] if "--reset-sync" in census else "u_core.u_reset_sync"
    pattern = census[census.index("--spares") + 1] if "--spares" in census else "spare_*"

    def scale_total(text):
        found = re.search(r"^(Total\s+\S+\s+\S+\s+\S+\s+)(\S+)", text, re.M)
        return text[:found.start(2)] + f"{1.1 * float(found.group(2)):.2e}" + text[found.end(2):]

    cases = [
        ("power_missing_group", "power_breakdown.py",
         replace(power, "--power-work", power_report_without(work, os.path.join(args.work, "no_clock_row"),
                                                             lambda text: re.sub(r"^Clock .*\n", "", text, flags=re.M))),
         "has no Clock row"),
        ("power_total_off", "power_breakdown.py",
         replace(power, "--power-work", power_report_without(work, os.path.join(args.work, "total_off"), scale_total)),
         "is not the power run's"),
        ("census_no_synchronizer", "buffer_census.py",
         replace(census, "--def", def_without_synchronizer(layout, os.path.join(args.work, "no_sync", "final.def"),
                                                           instance)),
         "has no reset synchronizer"),
    ]

    # On a layout with spare cells, a spare flop or buffer named as a design cell must show as a
    # register without a clock and as a buffer of no known cause.
    mapping = power[power.index("--spare-map") + 1] if "--spare-map" in power else None
    mapped, units = mapping_rows(mapping) if mapping else ({}, set())
    spares = {name: master for name, master in spare_cells(layout, pattern).items() if name not in mapped}
    flop = next((name for name, master in sorted(spares.items()) if master.startswith("sg13g2_sdf")), None)
    buffer = next((name for name, master in sorted(spares.items()) if master.startswith("sg13g2_buf")), None)
    if spares and not (flop and buffer):
        sys.exit(f"test_breakdown: the layout has {len(spares)} spare cells, but no spare flop and buffer to rename")
    if spares:
        netlist = census[census.index("--netlist") + 1]
        cases += [
            ("power_spare_flop_named", "power_breakdown.py",
             replace(power, "--def", renamed(layout, os.path.join(args.work, "spare_flop", "final.def"), flop,
                                             DESIGN_NAME)),
             "reached by no clock port"),
            ("census_spare_buffer_named", "buffer_census.py",
             replace(replace(census, "--def", renamed(layout, os.path.join(args.work, "spare_buffer", "final.def"), buffer,
                                                     DESIGN_NAME)),
                     "--netlist", renamed(netlist, os.path.join(args.work, "spare_buffer", "final.v"), buffer, DESIGN_NAME,
                                          netlist=True)),
             "named as synthesis names cells"),
        ]

    # With an ECO's mapping file, a spare in use that the mapping leaves out must fail both.
    if mapped:
        left_out = sorted(mapped)[0]
        short = mapping_without(mapping, os.path.join(args.work, "spare_left_out", "mapping.tsv"), left_out)
        cases += [
            ("power_spare_left_out", "power_breakdown.py", replace(power, "--spare-map", short),
             f"not in the mapping, such as {left_out}"),
            ("census_spare_left_out", "buffer_census.py", replace(census, "--spare-map", short),
             f"not in the mapping, such as {left_out}"),
        ]

    failed = 0
    if mapped and not spares_counted("spares_in_use_counted", power, census, os.path.join(args.work, "in_use"), mapped,
                                     units):
        failed += 1
    for name, script, changed, reason in cases:
        status, failures, output = run(script, changed, os.path.join(args.work, name))
        seen = next((failure for failure in failures if reason in failure), None)
        if status != 0 and seen:
            print(f"PASS {name}: {seen}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, failures {failures}, expected one with '{reason}'")
            print(output[-2000:])
    total = len(cases) + (1 if mapped else 0)
    print(f"test_breakdown: {total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
