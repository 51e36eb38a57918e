# Munnar-GFG

Munnar-GFG is a fringe-projection gap-and-flush gauge for automotive body-panel sensors, one
chip in IHP SG13G2 at 100 MHz. A camera sends twelve fringe frames over a two-lane MIPI CSI-2
link through a hard D-PHY receiver. The chip accumulates the four phase steps of three fringe
frequencies per pixel in SRAM, turns them into phase and modulation with an 18-stage CORDIC,
unwraps the phase from coarse to fine, and fits both panel edges in every row of a 128 x 32
pixel region. The host reads gap and flush per row, and their means, over an SPI register ring.
The die is 2.63 mm square with a 56-pad ring, nine SRAM macros and the PHY, which sits in the
south-west corner of the core under one of the two SRAM stacks.

![Finished chip](doc/chip.png)

The picture is drawn by `flow/scripts/picture.py` from the finished GDS of run 022 (fill hidden)
and copied to `doc/chip.png`; `doc/floorplan.png` shows the placed cells of the same layout.

## Release 1.0

Release 1.0 is commit bd16c29 (the history carries no tags). Its figures come from run 022, a
clean checkout of commit 43b9860 with an empty build folder, through `make signoff RECORD=--record`
and then `make handoff`. Commit bd16c29 adds to that tree only this README, the integration and
interface notes' commit line, and the run's records (`runs/`, with `runs/signoff.csv` as the
run wrote it), none of which the build reads. In a checkout outside the project's workspace
the command finds no specification lock to compare (`lock` not applicable); in the workspace
`signoff lock` passes.

* **Not signed off.** The sign-off command gave `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`. Its three open items, gatesim,
  power and ir, are a fault of the command (below); the project's own checks stand in for them
  and pass.
* Everything else that the command checks passes: function on the RTL, coverage, mutants,
  equivalence, crossings, setup and hold in both modes at every corner with extracted
  parasitics, slew, capacitance and fanout, placement, routing, antennas, the power grid, DRC
  and LVS.
* Both PHY checks hold: the keep-out and supply isolation check, and the per-pin slack report
  at the PHY boundary at the slow and fast corners.
* Known limits: the PHY's views are written from its data sheet, so every figure that rests on
  them is an estimate; the hand-off SPEF files carry nominal RC, as the kit's extraction rules
  have one model; the power figure leaves out the PHY, whose views give no power.

## Targets and results

Figures are from run 022 (commit 43b9860; records in `runs/`). Setup is at the slow
corner (1.08 V, 125 C), hold at the fast one, with extracted parasitics, 5% derates and the
specification's uncertainty. The sign-off command measured everything but the rows marked
"own", which come from the project's scripts that `make signoff` runs after it.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 100 MHz, setup at slow | setup slack +1.372 ns (func), +12.93 ns (shift at 50 ns) | met |
| hold | at fast, 50 ps uncertainty | +0.051 ns (func and shift) | met |
| throughput | at least 1000 pixels per kcycle | 1000 (bench) | met |
| result latency | at most 10,000 cycles | 4191 (bench) | met |
| step ready | at most 12 cycles | 5 (bench workload), every frame of every run within 12 | met |
| PHY boundary, both corners | 6.5 ns at the PHY pins | 32 pins met at slow and fast; worst slow setup 1.344 ns (`en`), worst fast hold 0.126 ns (`settle[4]`) (own) | met |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks pass (own) | met |
| port register skew | the larger of 3% and 0.5 ns | 0.085 ns (`clk`, slow) (own) | met |
| cells | about 22,500 planned, ceiling 45,000, CORDIC 12 to 18 | 22,548 at 18 iterations | met |
| utilization | 52% of the free core | 51.4% (own) | met |
| die outline at RTL freeze | at most 7,507,600 um2 | 6,916,900 um2 (2630 um square) | met |
| layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | at most 3% per rail | VDD 1.55 mV (0.129%), VSS 1.55 mV (0.129%) (own) | met (own check) |
| power | reported | 9.67 mW at typical, PHY excluded (own) | reported |
| DRC | kit's deck, no waiver | 0 counted; 359 recommended Pad.fR markers where the signal bond pads meet their cells, inside the kit's cells, not counted | met |
| LVS | every pin on its net | 26 of 26 items pass | met |
| gate-level runs | every run on the netlists | 9 of 9 runs on the synthesized netlist, 10 of 10 on the routed one (the workload twice) (own) | open in sign-off |
| scan | four chains of equal length | 1,113, 1,112, 1,112, 1,112 flops, shift passes (own) | met |
| coverage | 90% of lines and branches | 99.59% of lines, 99.03% of branches | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 in control logic | met |

## Status

The chip is not signed off. Run 022 gave `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`, and its open items stand in
`signoff/pending`:

* gatesim, power and ir are faults of the sign-off command, not of the chip. Its gate-level
  netlist drives each inout pad's port from itself (`assign n = csi_d0_n[0]` together with
  `assign csi_d0_n[0] = n`), so in Verilator the lane ports keep their random start value and
  every run stops at the PHY model's lane check. With those assignments removed from a copy,
  the workload passed on the final netlist (run 006). The project's own checks stand in: every
  testbench run on the synthesized and on the routed netlist (`make gate-sim`), and power and
  static drop from the routed workload's activity in OpenROAD (`make power-ir`), each shown to
  fail on bad inputs (`make test-standin`).

After the release, the four mutants that survive the command's draw (1, 9, 11 and 30) were
proved equal to the RTL by the project's equivalence checker (`make prove-mutants`, 90 checks,
all as expected, `runs/mutants.rst`). Mutant 1 is proved only for the sums that the
accumulator can form, and the proofs of 9 and 11 are split into unit steps whose joining is
argued in the record, not checked by a tool. The command still reports them as survivors.
The rtl equivalence check still rests some of its 15,843 compare points (bits of the fitter's two
height products and its window moment sum) on 20,000 random cycles, because the command's
solver cannot decide the middle bits of this arithmetic. The number moves from run to run with
the solver's conflict limit: 58 in runs 022 and 023, 110 in a clean-checkout rerun of commit
bd16c29. The project's equivalence checker
proves the same final netlist equal to the RTL, those 58 points included
(`runs/compare_points.rst`); the command's note remains.

The floorplan was revised after RTL freeze to reach the 52% target. The PHY moved under the
west SRAM stack, and the core was derived again from the frozen netlist's routed cell area
(1867.68 um against 2079 um, die 2630 um against 2841 um; `doc/plan.rst`, Floorplan, and
`runs/revised_floorplan.rst`). The RTL was frozen at commit 7644f05; one functional change
followed, in commit c50c0c2, for a failing testbench case (`runs/step_after_drain.rst`), and
later RTL commits changed only header comments. Flat timing across a hierarchy does not apply,
since the chip is one level. No committed view is built by the flow (the PHY's views are
written by hand from its data sheet, and the chip's views are built and never committed), so
the configuration has no `[[rebuilt]]` entry.

## Building and testing

The test command is `make ci` (it runs `tests/run_ci.sh`, which ends on a line
`ci: N passed, N failed`). `make route` builds the layout through detailed routing, `make gds`
the finished GDS, and `make signoff` builds everything that is out of date, runs the sign-off
command on it and then the project's own layout checks, the scan shift, and the gate-level
runs, power and drop that stand in for the command's (`RECORD=--record` writes
`runs/signoff.csv`). The whole of it takes about 45 minutes here. Run it from a clean checkout,
with `build` empty or a link to an empty folder, for a release. `make path-groups` reports the
worst paths of the floorplan's critical groups on the global routes.

`make handoff`, after `make signoff`, writes the hand-off set into `build/flow/13_handoff`:

| file | contents |
|---|---|
| `munnar_chip.gds` | finished layout with seal ring and fill |
| `munnar_chip.lef` | abstract of the chip |
| `munnar_chip.v` | netlist of the finished layout |
| `munnar_chip_func.sdc`, `munnar_chip_shift.sdc` | constraints of both modes |
| `munnar_chip_CORNER.spef`, `munnar_chip_CORNER.lib` | parasitics (nominal RC) and timing model at `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C` |
| `phy/` | the PHY's LEF, Liberty at three corners and simulation model, with a note that their data-sheet figures are estimates |
| `pads/` | pad list from the layout and its comparison with the integration notes |
| `timing/` | worst setup and hold paths and summary of both modes at the slow and fast corners, PHY boundary slack, clock tree report |
| `power/` | power and static drop per rail with the drop maps, the project's stand-in for the command's ir item |
| `MANIFEST.txt` | size, SHA-256 and commit of every file |

In run 022 the hand-off held 29 files.

The project needs, on the machine:

* `signoff`, the sign-off command, configured in `signoff/munnar_chip.toml` with the
  specification's limits in `signoff/munnar_chip.limits.toml`; only its `SIGNOFF PASS` counts as
  signed off,
* the synthesis, place-and-route, simulation and equivalence tools that `tools/` names, with their
  versions and the step each one runs in `tools/README.rst`,
* OpenROAD (pictures, power, drop, hand-off views) and KLayout (GDS, seal ring, fill), Verilator,
  Python 3 with numpy and pytest,
* the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow's IHP platform under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `munnar_chip` is the top |
| `tb/` | chip testbench, PHY simulation model and its stimulus package |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, four-state, scan shift and gate-level benches, CI script |
| `views/` | the PHY's LEF and Liberty, written from its data sheet (estimates) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one layout script per stage, settings, floorplan check, hand-off |
| `checks/` | PHY keep-out, PHY boundary slack, clock targets, power and static drop |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools, with `README.rst` |
