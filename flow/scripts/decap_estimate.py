# Supply capacitance of the kit's decap cells from its device models

import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")

parser = argparse.ArgumentParser()
parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
parser.add_argument("--work", required=True)
parser.add_argument("--vdd", type=float, default=1.2)
parser.add_argument("--corner", default="mos_tt")
parser.add_argument("--temperature", type=float, default=25.0)
parser.add_argument("--frequencies", default="1e6,1e8")
parser.add_argument("--free-area", type=float, default=0.0,
                    help="free core area in um2 to fill with the larger cell")
args = parser.parse_args()

netlist = os.path.join(args.kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
cell_lef = os.path.join(args.kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
models = os.path.join(args.kit, "libs.tech/ngspice")

# cell netlists and sizes
text = open(netlist).read()
subcircuits = {}
for cell in CELLS:
    match = re.search(rf"^\.subckt {cell} .*?^\.ends", text, re.M | re.S | re.I)
    if match is None:
        sys.exit(f"decap_estimate: {netlist} has no subcircuit {cell}")
    subcircuits[cell] = match.group(0)

lef = open(cell_lef).read()
areas = {}
for cell in CELLS:
    match = re.search(rf"^MACRO {cell}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S)
    if match is None:
        sys.exit(f"decap_estimate: {cell_lef} has no size for {cell}")
    areas[cell] = float(match.group(1)) * float(match.group(2))

# deck
os.makedirs(args.work, exist_ok=True)
shutil.copy(os.path.join(models, ".spiceinit"), args.work)
frequencies = [float(value) for value in args.frequencies.split(",")]
deck = os.path.join(args.work, "decap.sp")
with open(deck, "w") as out:
    out.write("decap cells between VDD and VSS, small-signal current at the supply voltage\n")
    out.write(f".lib cornerMOSlv.lib {args.corner}\n")
    out.write(f".temp {args.temperature}\n")
    for cell in CELLS:
        out.write(subcircuits[cell] + "\n")
    for index, cell in enumerate(CELLS):
        out.write(f"v{index} vdd{index} 0 dc {args.vdd} ac 1\n")
        out.write(f"x{index} vdd{index} 0 {cell}\n")
    out.write(".control\n")
    for frequency in frequencies:
        out.write(f"ac lin 1 {frequency:g} {frequency:g}\n")
        for index, cell in enumerate(CELLS):
            out.write(f"let c{index} = abs(imag(i(v{index}))) / (2 * pi * frequency)\n")
            out.write(f"let g{index} = abs(real(i(v{index})))\n")
            out.write(f"echo result {cell} {frequency:g} $&c{index} $&g{index}\n")
    out.write("op\n")
    for index, cell in enumerate(CELLS):
        out.write(f"echo leakage {cell} $&i(v{index})\n")
    out.write(".endc\n.end\n")

# The kit's .spiceinit finds the model files through PDK_ROOT and PDK.
environment = dict(os.environ, PDK_ROOT=os.path.dirname(args.kit), PDK=os.path.basename(args.kit))
run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=args.work, env=environment,
                     capture_output=True, text=True)
with open(os.path.join(args.work, "ngspice.log"), "w") as log:
    log.write(run.stdout + run.stderr)
if run.returncode != 0:
    sys.exit(f"decap_estimate: ngspice exited {run.returncode}, see {args.work}/ngspice.log")

results = {}
leakage = {}
for line in run.stdout.splitlines():
    fields = line.split()
    if fields[:1] == ["result"]:
        results[(fields[1], float(fields[2]))] = (float(fields[3]), float(fields[4]))
    elif fields[:1] == ["leakage"]:
        leakage[fields[1]] = abs(float(fields[2]))
if len(results) != len(CELLS) * len(frequencies) or len(leakage) != len(CELLS):
    sys.exit(f"decap_estimate: ngspice printed no result, see {args.work}/ngspice.log")

# report
print(f"decap estimate: {args.corner}, {args.temperature:g} C, {args.vdd:g} V, kit models through ngspice")
for cell in CELLS:
    for frequency in frequencies:
        capacitance, conductance = results[(cell, frequency)]
        print(f"{cell}  {frequency:8.0e} Hz  {capacitance * 1e15:6.2f} fF  "
              f"{capacitance * 1e15 / areas[cell]:5.2f} fF/um2  area {areas[cell]:.2f} um2  "
              f"leakage {leakage[cell] * 1e12:.1f} pA")

if args.free_area > 0:
    cell = CELLS[-1]
    capacitance = results[(cell, frequencies[0])][0]
    count = int(args.free_area // areas[cell])
    print(f"{args.free_area:.0f} um2 of free sites: {count} {cell}, {count * capacitance * 1e9:.2f} nF, "
          f"leakage {count * leakage[cell] * args.vdd * 1e6:.2f} uW")
