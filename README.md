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

## Releases

Release 1.1 adds the link CRC error counter `crc_errors` (ring bits 255:251), which counts RAW10
lines of the selected virtual channel whose payload CRC-16 mismatched, inside and outside a
measurement. Nothing else changes. It was an ECO on the routed database of release 1.0, and its
RTL, model and testbench change is now merged into the sources (`runs/merge_1_1.rst`). The head
builds revision B (release 1.2, power recovery, `doc/plan.rst`), which is in progress and not
yet released. Releases 1.0 and 1.1 are built from commit a653631 (below).

* Release 1.1 is commit 474bd48, which adds the records of run 030 and this note to commit
  45f8ae1, whose clean checkout made run 030. Release 1.0 is commit bd16c29 (the history carries no tags),
  whose figures come from run 022, a clean checkout of commit 43b9860. Each release commit adds
  to its run's tree only this README, the notes' commit line and the run's records, none of which
  the build reads.
* **Neither release is signed off.** Run 030 gave `SIGNOFF OPEN munnar_chip_eco1 (not signed off): 27 passed; open: gatesim, power, ir`, and run 022 gave
  `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`. The open
  items of both are the same fault of the command (below). The project's own checks stand in
  for them and pass.
* Everything else that the command checks passes for both: function on the RTL, coverage,
  mutants, equivalence, crossings, setup and hold in both modes at every corner with extracted
  parasitics, slew, capacitance and fanout, placement, routing, antennas, the power grid, DRC
  and LVS. For 1.1 also frozen (ports, pins, pin order, outline, placement and clock tree of the
  1.0 routed database, with the 11 new clock sinks and the 16 removed gates as named
  exceptions) and the ECO's goals, `cells_moved` 0 and `cells_added` at most 200.
* Both PHY checks hold on both releases: the keep-out and supply isolation check, and the
  per-pin slack report at the PHY boundary at the slow and fast corners.
* Known limits: the PHY's views are written from its data sheet, so every figure that rests on
  them is an estimate; the hand-off SPEF files carry nominal RC, as the kit's extraction rules
  have one model; the power figure leaves out the PHY, whose views give no power.

## Targets and results

Figures of 1.1 are from run 030 (commit 45f8ae1), those of 1.0 from run 022 (commit 43b9860);
records in `runs/`. Setup is at the slow corner (1.08 V, 125 C), hold at the fast one, with
extracted parasitics, 5% derates and the specification's uncertainty. The sign-off command
measured everything but the rows marked "own", which come from the project's scripts that
`make signoff` and `make eco-signoff` run after it.

| target | specification | 1.0 (run 022) | 1.1 (run 030) | status |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow | setup slack +1.372 ns (func), +12.93 ns (shift at 50 ns) | +1.371 ns (func), +12.93 ns (shift) | met |
| hold | at fast, 50 ps uncertainty | +0.051 ns (func and shift) | +0.055 ns (func and shift) | met |
| throughput | at least 1000 pixels per kcycle | 1000 (bench) | 1000 (bench) | met |
| result latency | at most 10,000 cycles | 4191 (bench) | 4191 (bench) | met |
| step ready | at most 12 cycles | 5 (bench workload), every frame of every run within 12 | 5 (bench workload), every frame of every run within 12 | met |
| PHY boundary, both corners | 6.5 ns at the PHY pins | 32 pins met; worst slow setup 1.344 ns (`en`), worst fast hold 0.126 ns (`settle[4]`) (own) | 32 pins met; worst slow setup 1.343 ns (`en`), worst fast hold 0.126 ns (`settle[4]`) (own) | met |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks pass (own) | 9 of 9 checks pass (own) | met |
| port register skew | the larger of 3% and 0.5 ns | 0.085 ns (`clk`, slow) (own) | 0.086 ns (`clk`, slow) (own) | met |
| cells | about 22,500 planned, ceiling 45,000, CORDIC 12 to 18 | 22,548 at 18 iterations | 22,629 in the synthesized patched copy | met |
| ECO size | `cells_moved` 0, `cells_added` at most 200 | n/a | 139 added, 16 removed, 0 resized, 0 moved, 310 nets rerouted | met |
| utilization | 52% of the free core | 51.4% (own) | 51.5% (own) | met |
| die outline at RTL freeze | at most 7,507,600 um2 | 6,916,900 um2 (2630 um square) | 6,916,900 um2 (the same outline) | met |
| layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | at most 3% per rail | VDD 1.55 mV (0.129%), VSS 1.55 mV (0.129%) (own) | VDD 1.56 mV (0.130%), VSS 1.56 mV (0.130%) (own) | met (own check) |
| power | reported | 9.67 mW at typical, PHY excluded (own) | 9.75 mW at typical, PHY excluded (own) | reported |
| DRC | kit's deck, no waiver | 0 counted; 359 recommended Pad.fR markers inside the kit's pad cells, not counted | 0 counted; the same 359 Pad.fR markers, not counted | met |
| LVS | every pin on its net | 26 of 26 items pass | 26 of 26 items pass | met |
| gate-level runs | every run on the netlists | 9 of 9 on the synthesized netlist, 10 of 10 on the routed one (own) | 11 of 11 on the synthesized patched copy, 12 of 12 on the ECO netlist (own) | open in sign-off |
| scan | four chains of equal length | 1,113, 1,112, 1,112, 1,112 flops, shift passes (own) | 1,115 flops in each chain, shift passes (own) | met (1.0: one apart) |
| coverage | 90% of lines and branches | 99.59% of lines, 99.03% of branches | 99.73% of lines, 99.24% of branches | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 in control logic | 26 of 30 (86.7%), 20 of 20 in control logic; 84 of the 94 counter mutants caught, 10 argued equivalent (own) | met |

## Status

Neither release is signed off. Their open items stood in `signoff/pending` of commit a653631,
under `munnar_chip` for 1.0 and `munnar_chip_eco1` for 1.1. The head's list keeps the
`munnar_chip` rows, with run 022's figures, until revision B's release run replaces them:

* gatesim, power and ir are faults of the sign-off command, not of the chip. Its gate-level
  netlist drives each inout pad's port from itself (`assign n = csi_d0_n[0]` together with
  `assign csi_d0_n[0] = n`), so in Verilator the lane ports keep their random start value and
  every run stops at the PHY model's lane check. With those assignments removed from a copy,
  the workload passed on the final netlist (run 006). The project's own checks stand in: every
  testbench run on the synthesized and on the routed netlist (`make gate-sim`), and power and
  static drop from the routed workload's activity in OpenROAD (`make power-ir`), each shown to
  fail on bad inputs (`make test-standin`). For 1.1 the same checks ran on the ECO's netlists
  with the patched copy's testbench (`make eco-checks` of commit a653631).

What stays open in release 1.1, besides those three items:

* The cones are copied whole from the patched netlist, CRC compare and ring load logic
  included, so the ECO adds 139 cells against the plan's estimate of 70 to 90. That is within
  its goal of 200.
* The CRC mismatch pulse is not registered, so that the 11 new registers keep the four chains
  equal. A line compared in the copy cycle of a clearing transfer is therefore cleared with the
  counter, where the two header counters count a header checked in that cycle after the clear.
  The interface gives the edge of each count.
* 10 of the 94 mutants of the new RTL lines change no output (resets and the soft clear of
  `crc_line` and `held_crc_errors`), which the mutant list marks as equivalent. That is
  argued in the list, not proved by a tool. On the head the same list runs on the merged RTL
  (`make counter-mutants`, in CI).
* The check that the ECO's equivalence job fails on a wrong netlist (`make test-eco-equivalence`
  of commit a653631)
  ends with the checker's "no answer" (exit 2), not "not equal", because the spoilt counter
  reaches a port only through the snapshot and the ring. It is not in CI (4.5 minutes).
* The self-tests of the 1.0 layout checks (`make test-checks`, `make test-check-floorplan`) were
  not run on the ECO's database. `flow/handoff.mk` was changed after release 1.0 to quote the
  ECO's own ir row; its output for 1.0 is unchanged.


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
`ci: N passed, N failed`). It runs the model's tests, the sign-off command's function checks,
the testbench in the team's simulator, the four-state check, the flow through scan stitching with
its checks and equivalence, the command's early checks, the PHY keep-out and the CRC error
counter's mutants (`make counter-mutants`). `make route` builds the head's layout through
detailed routing and `make gds` its finished GDS.

`make signoff` builds everything that is out of date, runs the sign-off command and then the
project's own layout checks, the scan shift, and the gate-level runs, power and drop that stand
in for the command's. `RECORD=--record` writes `runs/signoff.csv`. Run it from a clean checkout,
with `build` empty or a link to an empty folder, for a release. `make path-groups` reports the
worst paths of the floorplan's critical groups on the global routes.

Releases 1.0 and 1.1 are built from commit a653631, in a git work tree of their own under
`build/release/a653631` with its own build folder:

| release | command |
|---|---|
| 1.0 (commit bd16c29) | `make release-build RELEASE_GOALS="signoff SIGNOFF_ECOS= handoff"` |
| 1.1 (commit 474bd48) | `make release-build RELEASE_GOALS="eco-signoff eco-handoff"` |

The specification's lock now holds release 1.1's testbench, so a rebuild of release 1.0 placed
beside the lock fails its lock check. In the work tree under `build/` the command finds no lock
and reports that check as not applicable.

`make handoff`, after `make signoff`, writes the hand-off set into `build/flow/15_handoff`:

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

In run 022 the hand-off held 29 files and its manifest, and release 1.1's the same 30 files in
run 030.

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
| `flow/` | one layout script per stage, settings, floorplan check, hand-off, release builds |
| `checks/` | PHY keep-out, PHY boundary slack, clock targets, power and static drop |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools, with `README.rst` |
