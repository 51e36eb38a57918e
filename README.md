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

The picture is drawn by `flow/scripts/picture.py` from the finished GDS of run 041, release 1.2
(fill hidden), and copied to `doc/chip.png`; `doc/floorplan.png` shows the placed cells of
release 1.0's layout.

## Releases

**Release 1.2 (revision B)** is a new layout of release 1.1's function that draws less power:
7.60 mW at typical on the workload against 1.1's 9.75 mW, 22% less by the method of run 030
(`doc/plan.rst`, Release 1.2, and `runs/power_recovery.rst`). Release 1.2 is commit 5477507.
Its figures come from run 041, a
clean checkout of commit 7513e5c with an empty build folder, `make signoff RECORD=--record` and
`make handoff`. The release commit adds only the run's records, this README and the documents'
release lines to that tree (with two commits of `tools/` between them that fix the mutant
proofs, which the build does not read). What changed:

* The RTL, model and testbench of release 1.1 are merged into the sources and equal 1.1's
  patched copy (`runs/merge_1_1.rst`); the testbench and its cases equal the specification's lock.
* Six clock gates behind the existing wrapper, each enabled by its registers' own load
  condition, stop the clock of 408 registers that were clocked in cycles in which they cannot
  change (pixel FIFO entries, register bank configuration, served request and link counters,
  sequencer run configuration and pass thresholds).
* Reset and scan enable are distributed by trees that a script builds from the placement, with
  four buffer levels and at most eight loads a driver, which repair leaves alone but for sizing.
* The clock gates sit at the centroid of their registers, the tree's leaves are buf_2, and the
  PHY clock pin is held at release 1.1's offset to the PHY interface registers.
* Repair settings come from the kit and the period. Power recovery and a hold fix on extracted
  wires run as stages on the routed chip.

Run 041 gave `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`,
the verdict of 1.1, with the same three tool rows. Lock, frozen, rebuilt, levels, faults and
record were not applicable. The lock is not applicable only because the run's clean checkout has no
specification lock beside it; in the workspace `signoff lock` passes (38 of 38 files).

* Release 1.1 is commit 474bd48 (run 030 on the tree of 45f8ae1), and release 1.0 is commit
  bd16c29 (run 022 on the tree of 43b9860). The history carries no tags. Both are built from
  commit a653631 (below).
* **No release is signed off.** Run 030 gave `SIGNOFF OPEN munnar_chip_eco1 (not signed off): 27 passed; open: gatesim, power, ir`, and run 022 gave
  `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`. The open
  items of all three are the same fault of the command (below). The project's own checks stand
  in for them and pass.
* Everything else that the command checks passes for 1.2: function on the RTL, coverage,
  mutants, equivalence, crossings, setup and hold in both modes at every corner with extracted
  parasitics, slew, capacitance and fanout, placement, routing, antennas, the power grid, DRC
  and LVS.
* Both PHY checks hold on every release: the keep-out and supply isolation check, and the
  per-pin slack report at the PHY boundary at the slow and fast corners.
* Known limits: the PHY's views are written from its data sheet, so every figure that rests on
  them is an estimate; the hand-off SPEF files carry nominal RC, as the kit's extraction rules
  have one model; the power figure leaves out the PHY, whose views give no power, and counts the
  SRAMs' accesses low (below).

## Targets and results

Figures of 1.2 are from run 041 (commit 7513e5c), those of 1.1 from run 030 (commit 45f8ae1);
records in `runs/`, and 1.0's run 022 in `runs/revised_floorplan.rst`. Setup is at the slow
corner (1.08 V, 125 C), hold at the fast one, with extracted parasitics, 5% derates and the
specification's uncertainty. The sign-off command measured everything but the rows marked
"own", which come from the project's scripts that `make signoff` runs after it.

| target | specification | 1.1 (run 030) | 1.2 (run 041) | status |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow | +1.371 ns (func), +12.93 ns (shift at 50 ns) | +1.582 ns (func) | met |
| hold | at fast, 50 ps uncertainty | +0.055 ns (func and shift) | +0.091 ns | met |
| throughput | at least 1000 pixels per kcycle | 1000 (bench) | 1000 (bench) | met |
| result latency | at most 10,000 cycles | 4191 (bench) | 4191 (bench) | met |
| step ready | at most 12 cycles | 5 (bench workload) | 5 (bench workload) | met |
| PHY boundary, both corners | 6.5 ns at the PHY pins | 32 pins met; worst slow setup 1.343 ns (`en`), worst fast hold 0.126 ns (`settle[4]`) (own) | 32 pins met; worst slow setup 1.683 ns (`term_en[1]`), worst fast hold 0.164 ns (`term_en[0]`) (own) | met |
| PHY clock offset | 1.1's mean offset within 0.1 ns | 0.945 ns slow, 0.435 ns fast (own, reference) | 0.969 ns slow, 0.479 ns fast (own) | met |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks pass (own) | 9 of 9 checks pass (own) | met |
| port register skew | the larger of 3% and 0.5 ns | 0.086 ns (`clk`, slow) (own) | 0.120 ns (`clk`, slow) (own) | met |
| cells | about 22,500 planned, ceiling 45,000 | 22,629 in the synthesized patched copy | 22,648 | met |
| utilization | 52% of the free core, plus or minus 2 points | 51.5% (own) | 50.9% (own) | met |
| die outline | at most 7,507,600 um2 | 6,916,900 um2 (2630 um square) | the same outline | met |
| layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | at most 3% per rail | VDD 0.130%, VSS 0.130% (own) | VDD 1.40 mV (0.117%), VSS 1.01 mV (0.084%) (own) | met (own check) |
| DRC | kit's deck, no waiver | 0 counted; 359 Pad.fR markers inside the kit's pad cells, not counted | 0 counted; the same 359 Pad.fR markers, not counted | met |
| LVS | every pin on its net | 26 of 26 items pass | 26 of 26 items pass | met |
| gate-level runs | every run on the netlists | 11 of 11 synthesized, 12 of 12 routed (own) | 11 of 11 synthesized, 12 of 12 routed (own) | open in sign-off |
| scan | four chains of equal length | 1,115 flops in each chain, shift passes (own) | 1,115 in each chain, shift 20 of 20 (own) | met |
| coverage | 90% of lines and branches | 99.73% of lines, 99.24% of branches | 99.73% of lines, 99.24% of branches | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20, the same four survivors (one draw set aside by the command's rule and redrawn) | met |

Release 1.2's own targets (`doc/plan.rst`, Release 1.2), measured by the project's scripts on the
locked workload at typical:

| target | bound | 1.1 (run 032, rebuilt from a653631) | 1.2 (run 041) | status |
|---|---|---|---|---|
| power | at most 8.78 mW | 9.75 mW | 7.60 mW | met |
| reset tree | at most 4 buffer levels | 35 levels, 785 buffers (floor 599) | 4 levels, 627 buffers (floor 599) | met |
| scan enable tree | at most 4 buffer levels | 17 levels, 669 buffers and 211 inverters (floor 639) | 4 levels, 661 buffers, no inverter (floor 639) | met |
| non-clock buffers and delay cells | reported with floors | 3,883 and 1,261 inserted inverters; 914 hold cells (SRAM floor 134) | 3,588 and 1,156 inserted inverters; 860 hold cells (SRAM floor 137) | reported |
| clock tree cells | reported | 1,061 | 1,075 | reported |
| standard-cell area | reported | 508,188 um2 | 502,092 um2 | reported |
| wire length | reported | 1,515,920 um | 1,505,810 um | reported |
| setup at slow, func | at least +0.5 ns | +1.371 ns | +1.582 ns | met |
| hold at fast | at least +0.05 ns | +0.055 ns | +0.091 ns | met |
| PHY boundary | within 0.1 ns of 1.1 | 1.343 ns setup, 0.126 ns hold | 1.683 ns, 0.164 ns | met |

Power by group at typical, in mW (`make power-breakdown`):

| group | 1.1 (run 032) | 1.2 (run 041) |
|---|---:|---:|
| SRAM macros (report_power) | 0.389 | 0.389 |
| clock network | 2.491 | 1.879 |
| registers | 5.875 | 4.350 |
| combinational logic | 0.809 | 0.786 |
| pads | 0.185 | 0.200 |
| total | 9.749 | 7.603 |

report_power takes an SRAM access as the product of independent pin probabilities and so gives
the macros 0.389 mW, while their Liberty access energies times the workload's access counts give
4.816 mW for both releases. With that estimate in place the totals would read 14.18 and 12.03 mW,
15% apart. The target is set in run 030's method, which stays.

## Status

No release is signed off. The open items of release 1.2 stand in `signoff/pending` under
`munnar_chip`:

* gatesim, power and ir are faults of the sign-off command, not of the chip. Its gate-level
  netlist drives each inout pad's port from itself (`assign n = csi_d0_n[0]` together with
  `assign csi_d0_n[0] = n`), so in Verilator the lane ports keep their random start value and
  every run stops at the PHY model's lane check. They were tried again on the 1.2 layout and
  fail the same way. With those assignments removed from a copy, the workload passed on the
  final netlist (run 006). The project's own checks stand in: every testbench run on the
  synthesized and on the routed netlist (`make gate-sim`), and power and static drop from the
  routed workload's activity in OpenROAD (`make power-ir`), each shown to fail on bad inputs
  (`make test-standin`).

What else stays open:

* The ten CRC counter mutants that the list marks as equivalent were proved equal on 1.1's RTL
  (`make prove-counter-mutants`, 54 checks as expected, 89 s). On the gated RTL of 1.2 the six
  of `held_crc_errors` are proved again, while the four of `crc_line` end with the checker's "no
  answer" at the 600 s budget, since the packet unit now holds a gated FIFO. They stay argued in
  the list. The proofs take over half an hour and are not in CI.
* The four mutants that survive the command's draw (now numbered 1, 9, 12 and 30) are proved
  equal on 1.2's RTL by the project's equivalence checker (`make prove-mutants`, 90 checks as
  expected, 6 minutes), with the limits that `runs/mutants.rst` states: mutant 1 only for the sums
  that the accumulator can form, and 9 and 11 (now 12) split into unit steps joined by argument.
  The command still reports them as survivors.
* A seventh clock gate, on the pending request registers (0.17 mW), was left out, because with
  it the command's draw gave 25 of 30: its proof of another mutant ran past its time limit. The
  release needs no part of that saving.
* The ring's reset, straight from the `rst_n` pad to 292 pins, is still buffered by repair (79
  buffers, up to 13 levels). Only the synchronized reset and the scan enable have designed trees.
* The PHY clock offset moved by +0.024 ns at slow and +0.044 ns at fast, within the 0.1 ns that
  the PHY boundary may lose. The fast corner cannot be tuned apart from the slow one with the
  two moves the flow has (a tap one level up, a delay cell).
* The counter's combinational CRC pulse, the ECO's 139 cells and the rtl check's random compare
  points are as described for release 1.1 in commit a653631's README; the points come from the
  command's solver, 57 to 110 per run.

The floorplan was revised after RTL freeze to reach the 52% target (`doc/plan.rst`, Floorplan,
and `runs/revised_floorplan.rst`). Flat timing across a hierarchy does not apply, since the chip
is one level. No committed view is built by the flow, so the configuration has no `[[rebuilt]]`
entry.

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

Release 1.2 is built by `make signoff` and `make handoff` on a clean checkout of commit 5477507,
or from any later checkout by `make release-build RELEASE_COMMIT=5477507 RELEASE_GOALS="signoff
handoff"`. Releases 1.0 and 1.1 are built from commit a653631, in a git work tree of their own
under `build/release/a653631` with its own build folder:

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
