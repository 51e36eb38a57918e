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

The picture is drawn by `flow/scripts/picture.py` from the finished GDS of run 053, release 1.3
(fill hidden), and copied to `doc/chip.png`. Release 1.4 changes only wires near the register
bank, shown in `runs/eco2_chip.png` (run 058). `doc/cells.png` shows the placed cells of the same
layout, drawn by `flow/scripts/cell_picture.py` (`make cell-picture`): logic in grey, the 19
spare clusters in red and the decaps in blue. `doc/floorplan.png` shows release 1.0's placement.
The head's layout of run 068 is in `runs/head_chip.png` and `runs/head_cells.png`, drawn the
same way.

## The head

The sources carry release 1.4's function and revision D's burst-end rule. A count that reaches
the register bank in the same cycle as a clear of the link counters is kept (release 1.4,
`doc/interface.rst`, Link counters). A burst end returns the packet unit to the header phase with
no header bytes gathered, a packet that it cuts is dropped, a cut RAW10 line of the selected
channel counts once in `crc_errors`, and a cut region line inside a measurement aborts it with
cause 8, `cut_line`, which drops nothing (`doc/interface.rst`, Burst end). On legal streams the
chip behaves as release 1.4. The rule adds no register, so the four chains stay at 1,115.

The testbench's run `burst_end` covers the rule in eight groups of cases, each followed by a
measurement that must match the model. On the RTL of commit 4c15397 every group but the guard
(junk that forms an uncorrectable header) fails at 10 and 8.696 ns in both simulators (`make
test-burst-end`, `runs/burst_end.rst`). On the head every run passes at 10, 9.091, 8.696 and
8.333 ns in both simulators (`make bench-periods`, 104 of 104) and on the routed netlist at every
period (`make gate-sim gate-periods`). The 40 mutants of the rule's lines are caught but one
listed as equivalent (`make burst-end-mutants`).

The 115 MHz grade has its sign-off level, `signoff/munnar_chip_115.toml`, which signs the same
build with the specification's limits for the grade, `constraints/func_115.sdc` read ahead of
`constraints/func.sdc`, and `design_115.json` (`clk_ref` at 8.696 ns, generated from
`design.json` by `make design-115`). CI runs `--early` on it. The head's layout is not yet closed
for the grade: run 062's finished chip timed at 8.696 ns misses by 0.050 ns at `proj_freq[1]`,
and `runs/grade_115_baseline.rst` gives the path groups, the PHY window, the cells the grade could
free and the moves that the closure needs.

`make signoff` at the head builds these sources through revision C's flow at 100 MHz, with two
changes that the burst-end netlist needed (`runs/head_revision_d.rst`): hold repair keeps
0.12 ns in hand instead of 0.15 ns, which brought the layout back under the utilization check,
and each `scan_out` pad is driven through a gate that `test_mode` opens, so the pads stand still
in operation, which brought power back under its bound. **That layout is not a release.** Run
068, a clean clone of commit 47a29a4 with an empty build folder, the specification's lock beside
it and `make signoff RECORD=--record`, gave `SIGNOFF OPEN munnar_chip (not signed off): 25
passed; open: mutants, gatesim, power, ir; not applicable: frozen, rebuilt, levels, faults,
record`. Its finished DEF equals that of commit 460b672 (run 069), the head's flow:

| figure | bound | 1.3 (run 053) | head (run 068) | status |
|---|---|---|---|---|
| setup at slow, `func` | at least +0.5 ns | +1.542 ns | +1.420 ns (a `PHM3` read); `proj_step` +1.438 ns | met |
| hold at fast | at least +0.05 ns | +0.104 ns | +0.085 ns (`PHM1` `A_DIN[14]`) | met |
| PHY boundary | within 0.1 ns of 1.595 and 0.151 ns | 1.595 ns, 0.151 ns | 1.648 ns, 0.121 ns, 32 pins met (own) | met |
| power, run 030's method | at most 7.90 mW | 7.650 mW (12.074 mW with the SRAM estimate) | 7.560 mW (11.988 mW with the SRAM estimate) (own) | met |
| utilization with the spares | 52% plus or minus 2 points | 53.7% | 53.3% (own) | met |
| spare mix, count and distance | as derived, every register within 300 um | 19 clusters of 121, 291 um | 18 clusters of 121, 293 um (own) | met |
| scan | four equal chains | 4 x 1,115, shift 20 of 20 | 4 x 1,115, shift 20 of 20 (own) | met |
| function | bench, coverage, mutants, equivalence | 15 of 15, 99.73% and 99.24%, 26 of 30 and 20 of 20, pass | 16 of 16, 99.73% and 99.24%, 25 of 30 and 20 of 20 with the five survivors proved equal (own), pass | mutants open (tool) |
| gate-level runs | every run on both netlists, at every period | 11 of 11, 12 of 12 (own) | 12 of 12 synthesized, 13 of 13 routed, 12 of 12 routed at 9.091, 8.696 and 8.333 ns (own) | open in sign-off |
| DRC, LVS, antennas | 0 counted, pass | pass | 0 counted, 26 of 26, pass | met |
| static drop | at most 3% per rail | 0.123%, 0.106% (own) | 0.122%, 0.087% (own) | met (own check) |

Release 1.4's patch, sign-off level, mapping file, fingerprints of revision C and ECO stage stay
in commit 4f8078f, from which releases 1.3 and 1.4 are built.

## Releases

**Release 1.4 (revision C1)** keeps a count that reaches the register bank in the same cycle as
a clear of the three link counters (`ecc_corrected`, `ignored_packets`, `crc_errors`), by
`cmd_clear` or by a transfer with `soft_reset` = 1: the counter reads 1 after that clear, where
up to release 1.3 the clear won and the count was lost (`doc/interface.rst`, Link counters). It is
a metal-only ECO on revision C's finished database (`doc/plan.rst`, Release 1.4, and
`runs/revision_c1.rst`). Release 1.4 is commit 4f8078f. Its figures come from run 058, a clean
checkout of commit ab359dd with an empty build folder, `make signoff RECORD=--record` and `make
handoff`, which build revision C, check it against run 053's fingerprints (0 differences), and then make
the ECO on it. The hand-off manifests of 1.4 and 1.3 and the mask list are in `runs/handoff/`.

* The RTL, model and testbench change was the patch `eco/eco2.patch`, which make applied to a
  copy, so that the release's `make signoff` still built and signed revision C. In `reg_bank` the
  clear loads bit 0 of each counter from its own pulse. The head's sources now carry it, and the
  files named in this paragraph are kept in commit 4f8078f.
* Eight spares of cluster 16 (`eco/eco2_spares.tsv`) make D = D_old OR (clear AND pulse) in
  front of bit 0 of each counter: three `a21oi_1` with an `inv_1` each, a `buf_1` for the clear
  and an `inv_1` for the ignored-packet pulse. No cell is added, removed, moved or resized.
* The ECO stage (`flow/scripts/eco2_stage.tcl`, `flow/scripts/eco2_wiring.py`) keeps every
  existing wire, cuts the wiring of the unhooked pins on Metal1 to Metal3 only, and routes the
  new branches on Metal2 and Metal3 with every other wire held, tapped onto the touched nets'
  Metal2 and Metal3 shapes. It starts only from a build that meets revision C's fingerprints
  (`eco/revision_c`) and after the cone check has shown that only the three bit-0 cones differ.
* Masks: against run 053's GDS, fill included, only Metal1, Via1, Metal2, Via2 and Metal3 change
  (`make eco2-masks` in commit 4f8078f). Every base layer, Via3, Metal4, Via4, Metal5 and the top metals with their
  vias are reused shape for shape.

Run 058 gave `SIGNOFF OPEN munnar_chip_eco2 (not signed off): 26 passed; open: gatesim, power,
ir; not applicable: lock, rebuilt, levels, faults, record` for the ECO, the three tool rows of 1.3
only, and 1.3's verdict for revision C (25 passed). The lock was not applicable only because the
clean checkout has no specification lock beside it; on the working tree it passed (run 057). The ECO's
frozen check passes with 20 nets rerouted, setup is +1.542 ns and hold +0.104 ns as in 1.3, and
power is 7.650 mW by run 030's method.

**Release 1.3 (revision C)** is release 1.2's function, RTL, floorplan and power on a full-layer
revision that carries spare cells and decoupling, so that a later fix of a few tens of gates and
a few registers can be made in the metal and via layers alone (`doc/plan.rst`, Release 1.3, and
`runs/revision_c.rst`). Release 1.3 is commit 0f77c35. Its figures come from run 053, a clean
checkout of commit b943e3f with an empty build folder, `make signoff RECORD=--record` and `make handoff`. The release commit adds
only the run's records, this README and the documents' release lines to that tree. What changed:

* 19 spare clusters of 121 cells each (2,299 cells, 28,717 um2, 8.1% of the design's 28,333
  placed cells) are placed after scan stitching by `flow/scripts/spare_cells.tcl`, so that every
  register of the core lies within 300 um of a cluster's centre. The mix is taken from the cells
  that the ECO of release 1.1 needed near the register bank's counter: inverters, buffers, NAND2,
  NOR2, AOI and OAI, XOR, XNOR and a multiplexer (76 logic cells for the fix's 61 gates, with
  its compound gates rebuilt from simpler ones), ten scan flip-flops, four delay
  cells, four antenna diodes and 27 tie cells. Every input is tied low, at most eight to a tie
  cell, and every output is open. The spare flip-flops stay off the chains.
* Every script that selects cells by master and pin skips `spare_*`: the tree builder and its
  check, the stitcher, the floorplan and scan checks, the CI flow's checks, the scan shift's
  chain description, power recovery, the hold stage, the power breakdown and the buffer census.
  Each is seen to fail once with a spare left in (`make test-spares`, in CI, and
  `make test-breakdown-spares`).
* Decaps fill the free rows before detailed routing, where the static drop is largest first,
  with none in the PHY keep-out and a reserve kept free beside the SRAM pin edges and the
  endpoints short of hold. The finished chip holds 33,014 decaps of 1,099 pF by the cells'
  estimated capacitance, against a derived target of 1.45 nF that the free rows cannot hold. The
  hold stage puts each delay cell on the free site nearest its pin and clears the decaps there.
* The ring's reset from the `rst_n` pad is the third designed tree: 292 sinks listed by pin, 49
  buffers on two levels, in place of 1.2's 79 repair buffers in up to 13 levels.
* The PHY clock pin is aimed 0.06 ns later than release 1.1's mean offset, and the wires from the
  PHY interface registers to the PHY's inputs are kept from repair, which holds the boundary's
  setup within 0.1 ns of 1.2's.
* Every power figure gives two totals, run 030's method and the same with the SRAMs'
  access-count estimate in place of report_power's figure.

Run 053 gave `SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir`,
the verdict of 1.2, with the same three tool rows. Lock, frozen, rebuilt, levels, faults and
record were not applicable, the lock only because the clean checkout has no specification lock
beside it. Setup is +1.542 ns and hold +0.104 ns (1.2: +1.582 and +0.091 ns), DRC and LVS pass
with the spares and decaps in, and power is 7.650 mW by run 030's method (12.074 mW with the
access-count estimate), under the bound of 7.90 mW.

**Release 1.2 (revision B)** is commit 5477507 (run 041 on the tree of 7513e5c). It draws 7.60 mW
at typical on the workload against 1.1's 9.75 mW, 22% less by the method of run 030, from six
clock gates behind the existing wrapper, designed reset and scan enable trees, clock gates at
their registers' centroid, buf_2 leaves, power recovery and a hold fix on extracted wires
(`doc/plan.rst`, Release 1.2, and `runs/power_recovery.rst`). Run 041 gave the verdict of 1.3
above, with setup +1.582 ns and hold +0.091 ns.

* Release 1.1 is commit 474bd48 (run 030 on the tree of 45f8ae1), and release 1.0 is commit
  bd16c29 (run 022 on the tree of 43b9860). The history carries no tags. Both are built from
  commit a653631 (below). Runs 047 to 049 rebuilt releases 1.0, 1.1 and 1.2 from their commits
  with the commands below, and each gave its release run's verdict and figures
  (`runs/release_rebuilds.rst`).
* **No release is signed off.** Run 030 gave `SIGNOFF OPEN munnar_chip_eco1 (not signed off): 27
  passed; open: gatesim, power, ir`, and run 022 gave `SIGNOFF OPEN munnar_chip (not signed off):
  25 passed; open: gatesim, power, ir`. The open items of all four are the same fault of the
  command (below). The project's own checks stand in for them and pass.
* Everything else that the command checks passes for 1.3: function on the RTL, coverage,
  mutants, equivalence, crossings, setup and hold in both modes at every corner with extracted
  parasitics, slew, capacitance and fanout, placement, routing, antennas, the power grid, DRC
  and LVS.
* Both PHY checks hold on every release: the keep-out and supply isolation check, and the
  per-pin slack report at the PHY boundary at the slow and fast corners.
* Known limits: the PHY's views are written from its data sheet, so every figure that rests on
  them is an estimate; the hand-off SPEF files carry nominal RC, as the kit's extraction rules
  have one model; the power figure leaves out the PHY, whose views give no power, and counts the
  SRAMs' accesses low (below); the decaps' capacitance is estimated from the kit's device models.

## Targets and results

Figures of 1.4 are from run 058 (commit ab359dd), those of 1.3 from run 053 (commit b943e3f);
records in `runs/`. Setup is at the slow corner (1.08 V, 125 C), hold at the fast one, with
extracted parasitics, 5% derates and the specification's uncertainty. The sign-off command
measured everything but the rows marked "own", which come from the project's scripts that
`make signoff` runs after it.

| target | specification | 1.3 (run 053) | 1.4 (run 058) | status |
|---|---|---|---|---|
| core clock | 100 MHz, setup at slow | +1.542 ns (func) | +1.542 ns; the new paths +3.730 ns at least | met |
| hold | at fast, 50 ps uncertainty | +0.104 ns | +0.104 ns; the new paths +0.427 ns at least | met |
| throughput | at least 1000 pixels per kcycle | 1000 (bench) | 1000 (bench) | met |
| result latency | at most 10,000 cycles | 4191 (bench) | 4191 (bench) | met |
| step ready | at most 12 cycles | 5 (bench workload) | 5 (bench workload) | met |
| PHY boundary, both corners | 6.5 ns at the PHY pins | 32 pins met; worst slow setup 1.595 ns (`lane_en[0]`), worst fast hold 0.151 ns (`lane_en[1]`) (own) | the same, 32 pins met (own) | met |
| PHY clock offset | 1.1's mean offset within 0.1 ns | 0.872 ns slow, 0.377 ns fast (own) | 0.872 ns slow, 0.377 ns fast (own) | met |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks pass (own) | 9 of 9 checks pass (own) | met |
| port register skew | the larger of 3% and 0.5 ns | 0.090 ns (`clk`, slow) (own) | 0.090 ns (`clk`, slow) (own) | met |
| cells | about 22,500 planned, ceiling 45,000 | 22,648, and 2,299 spares apart | the same cells; 8 spares in use, 2,291 left | met |
| utilization | 52% of the free core, plus or minus 2 points | 53.7% with the spares, 50.8% without (own) | 53.7% with the spares (own) | met |
| die outline | at most 7,507,600 um2 | 6,916,900 um2 (2630 um square) | the same outline | met |
| layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5; the ECO's wires on Metal2 and Metal3 | met |
| static IR drop | at most 3% per rail | VDD 1.48 mV (0.123%), VSS 1.27 mV (0.106%) (own) | the same (own) | met (own check) |
| DRC | kit's deck with density, no waiver | 0 counted; 359 Pad.fR markers inside the kit's pad cells, not counted | 0 counted; the same 359 markers, not counted | met |
| LVS | every pin on its net | 26 of 26 items pass | 26 of 26 items pass | met |
| antennas | no violation | pass | pass | met |
| gate-level runs | every run on the netlists | 11 of 11 synthesized, 12 of 12 routed (own) | 11 of 11 on the synthesized patched copy, 12 of 12 on the ECO's netlist, patched testbench (own) | open in sign-off |
| scan | four chains of equal length | 1,115 in each chain, spares off them, shift 20 of 20 (own) | the same chains, shift 20 of 20 on the ECO's netlist (own) | met |
| coverage | 90% of lines and branches | 99.73% of lines, 99.24% of branches | 99.73% of lines, 99.24% of branches (patched copy) | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20; 33 of 33 mutants of the patch's lines caught | met |

Release 1.4's own targets (`doc/plan.rst`, Release 1.4), against run 053. The make targets named
here are those of commit 4f8078f:

| target | bound | 1.4 (run 058) | status |
|---|---|---|---|
| new rule | patched testbench passes on the patched RTL and the ECO netlist | 15 of 15 bench runs (the command), 11 of 11 and 12 of 12 at gate level; 1.3's RTL fails 12 probes | met |
| equivalence and rtl | pass | equiv 6 of 6 with the synthesized patched copy, rtl 7 of 7 with the patched RTL | met |
| only the three bit-0 cones differ | cone check | 3 of 15,936 points differ, all else proved (`make eco2-cones`) | met |
| cells | none added, removed, moved or resized | 0, 0, 0, 0; 20 nets rerouted; frozen 15 of 15 | met |
| revision C's fingerprints | the build under the ECO equals run 053's | 0 differences, GDS layers and DEF (`make eco2-fingerprints`) | met |
| masks | only Metal1 to Metal3, Via1 and Via2 change | Metal1, Via1, Metal2, Via2, Metal3 changed; every other layer equal, fill included (`make eco2-masks`) | met |
| spares | 6 to 10, from the clusters in reach | 8 of cluster 16, 117 um from the counters; 86 left there | met |
| power, run 030's method | at most 7.90 mW, both totals | 7.650 mW; 12.074 mW with the SRAMs' access-count estimate | met |
| verdict | 1.3's or better | 26 passed and frozen among them; open only gatesim, power, ir (1.3: 25 passed) | met |

Release 1.3's own targets (`doc/plan.rst`, Release 1.3), measured by the project's scripts on
the finished layout:

| target | bound | 1.2 (run 041) | 1.3 (run 053) | status |
|---|---|---|---|---|
| spare mix | 121 cells a cluster, as derived | none | all 19 clusters as derived, every input tied, every output open, 513 tie nets of at most 8 loads (`make check-spares`) | met |
| spare distance | every register within 300 um of a cluster | none | farthest register 291 um from its cluster's centre | met |
| spares within reach of a unit's worst register | the 1.1 counter's 61 gates and 10 registers | none | 94 spares of every function in reach of `u_regs`, `u_rx` and the ring | met |
| a fix through a spare | +0.5 ns left on the worst path at slow | n/a | +0.872 ns at 250 um (`make spare-hop`); see Status for a weaker path | met |
| decap | 1.45 nF, or all the free rows beside the reserve | none | 1,099 pF (estimate), 33,014 cells, all the free rows beside the reserve | met (second bound) |
| ring reset tree | at most 4 buffer levels | 13 levels, 79 repair buffers | 2 levels, 49 buffers | met |
| power, run 030's method | at most 7.90 mW | 7.600 mW | 7.650 mW | met |
| power with the SRAMs' access-count estimate | reported | 12.03 mW | 12.074 mW | reported |
| non-clock buffers and delay cells | reported | 3,588 and 1,156 inserted inverters; 860 hold cells (SRAM floor 137) | 3,600 and 1,046 inserted inverters; 929 hold cells (SRAM floor 131) | reported |
| clock tree cells | reported | 1,075 | 1,061 | reported |
| standard-cell area | reported with and without spares | 502,092 um2 | 529,874 um2 with spares, 501,157 um2 without | reported |
| wire length | reported | 1,505,810 um | 1,531,600 um | reported |
| setup at slow, func | at least +0.5 ns | +1.582 ns | +1.542 ns | met |
| hold at fast | at least +0.05 ns | +0.091 ns | +0.104 ns | met |
| hold delay cells | each within a few um of its pin's nearest free site | n/a | none needed in run 053; 7 forced in run 046, each within 0.2 um | met |
| PHY boundary | within 0.1 ns of 1.2 | 1.683 ns setup, 0.164 ns hold | 1.595 ns, 0.151 ns | met |

Power by group at typical, in mW (`make power-breakdown`). Decaps, fillers and diodes have no
output, and report_power counts their leakage in the clock network:

| group | 1.2 (run 041) | 1.3 (run 053) |
|---|---:|---:|
| SRAM macros (report_power) | 0.389 | 0.389 |
| clock network | 1.879 | 1.923 |
| of which decaps, fillers and diodes | 0.000 | 0.024 |
| registers | 4.350 | 4.352 |
| combinational logic | 0.786 | 0.782 |
| pads | 0.200 | 0.200 |
| spare cells | none | 0.000 |
| total, run 030's method | 7.603 | 7.647 |
| total with the SRAMs' access-count estimate (4.816 mW) | 12.030 | 12.074 |

The rise of 0.044 mW over 1.2 is the decaps' leakage (0.024 mW) and the clock tree's buffers
(0.020 mW), with the other groups within 0.004 mW of 1.2's. report_power takes an SRAM access as the product of independent pin
probabilities and so gives the macros 0.389 mW, while their Liberty access energies times the
workload's access counts give 4.816 mW. The bound is set in run 030's method, which stays.

## Status

No release is signed off, and neither is the head's layout. The open items of the head stand in
`signoff/pending` under `munnar_chip`, with the figures of run 068. Those of releases 1.3 and 1.4,
the same three, are in the `signoff/pending` of commit 4f8078f under `munnar_chip` and
`munnar_chip_eco2`:

* gatesim, power and ir are faults of the sign-off command, not of the chip. Its gate-level
  netlist drives each inout pad's port from itself (`assign n = csi_d0_n[0]` together with
  `assign csi_d0_n[0] = n`), so in Verilator the lane ports keep their random start value and
  every run stops at the PHY model's lane check. They were tried again on the 1.3 layout and
  fail the same way. With those assignments removed from a copy, the workload passed on the
  final netlist (run 006). The project's own checks stand in: every testbench run on the
  synthesized and on the routed netlist (`make gate-sim`), and power and static drop from the
  routed workload's activity in OpenROAD (`make power-ir`), each shown to fail on bad inputs
  (`make test-standin`).

What else stays open:

* The specification's lock holds the limits of both grades and the test cases, and no
  testbench. Its check passed in run 068, a clean clone with the lock beside it. The head's `tb/`,
  with the burst-end runs, is to be locked next.
* The command's mutants check is open as a tool row: on the burst-end RTL its draw keeps survivor
  29, whose proof runs past the command's limit, and it counts 25 of 30 against 26. `make
  prove-mutants` proves all five survivors (1, 9, 12, 29, 30) equal to the RTL, 0 of 95 checks
  otherwise than expected, and runs in CI (`runs/mutants.rst`).
* One mutant of the burst-end rule, `abort_flush.running`, is listed as equivalent by argument
  (the phase is already back at the header when the cut abort is high) and was not proved.
* The head's layout is not closed for the 115 MHz grade. Run 062's chip timed at 8.696 ns misses
  by 0.050 ns at `proj_freq[1]`, and the row solver keeps +0.170 ns
  (`runs/grade_115_baseline.rst`). At 100 MHz the ring's own bound into the register bank equals
  the 20 ns bound from `spi_sck` to `clk_ref`, so `func.sdc` writes it only for the 115 MHz grade:
  synthesis mapped the ring about 2,655 um2 larger with the redundant line.
* The resets run now drains the rest of the interrupted frame before the PHY is enabled again,
  so that it passes at every period. This changes its stimulus at 10 ns as well
  (`runs/merge_1_4.rst`). The PHY enabled in the middle of a burst is now the burst-end run's
  case, which queues the burst's tail only once the PHY reads enabled (`runs/burst_end.rst`).
* The burst-end netlist's first layout (run 063) came to 54.3% with the spares and drew 8.010 mW,
  both over their bounds. The hold margin of 0.12 ns and the `scan_out` gates bring run 068 to
  53.3% and 7.560 mW. The margin was judged on this netlist only (`runs/head_revision_d.rst`).
* Release 1.4's new paths lost more setup than the plan's estimate of 0.8 ns: the CRC counter's
  bit 0 went from +4.856 to +3.730 ns, since its pulse comes from a `buf_1` 0.8 mm away and took
  a 182 um branch. Every margin holds by far, but a fix far from its cluster should budget a
  `_1` driver's hop as R34 found.
* Release 1.4's patched testbench was compared with no locked copy, since the lock of that day
  held release 1.3's testbench.
* The ECO's own router session reports six minimum-area markers at pad pins on the south edge,
  far outside its window, on wiring it holds as revision C has it. The command's DRC of the
  finished GDS counts none there.
* The counter mutant proofs ran again on release 1.4's patched copy (run 058's session, 1,900 s,
  in commit 4f8078f): the six of `held_crc_errors` are proved equal, and the four of `crc_line` end
  without an answer (448 to 479 s each), as on 1.3's RTL.
* The spare distance of 300 um holds for the worst path, but not for every path near it. On the
  fitter's `product_high[29]` (+1.679 ns), whose driver is a `nor2b_1`, a fix through a spare
  266 um away leaves +0.395 ns, and +0.653 ns only when the return goes through the cluster's
  spare `buf_2` (runs 045 and 053). The derivation took `nand2_1` drivers at a 0.1 ns edge. A
  distance that holds there is about 200 um, which needs 38 clusters and about 57% utilization
  (run 045). The plan therefore asks a fix far from its cluster to buffer its return.
* The decap target of 1.45 nF is not reached: the free rows beside the reserve take 1,099 pF.
  With the idle logic's 0.22 nF that is a droop of about 76 mV (6.3%) a cycle against the 60 mV (5%) of the plan.
* Utilization with the spares is 53.7%, inside the check's 54% by 0.3 points.
* The ten CRC counter mutants that the list marks as equivalent were proved equal on 1.1's RTL
  (`make prove-counter-mutants`, 54 checks as expected, 89 s). On the gated RTL of 1.2 the six
  of `held_crc_errors` are proved again, while the four of `crc_line` end with the checker's "no
  answer" at the 600 s budget, since the packet unit now holds a gated FIFO. They stay argued in
  the list. The proofs take over half an hour and are not in CI.
* The four mutants that survive the command's draw (numbered 1, 9, 12 and 30) are proved equal by
  the project's equivalence checker (`make prove-mutants`, 95 checks as expected), with the
  limits that `runs/mutants.rst` states: mutant 1 only for the sums that the accumulator can
  form, and 9 and 11 (now 12) split into unit steps joined by argument. The command still reports
  them as survivors. Mutant 29 (`profile_fit.sv` line 533), which survived a draw with a seventh
  clock gate, passes the locked testbench and is proved equal to the RTL from reset, with a
  variant that must differ seen to fail (`runs/mutants.rst`). The command sets it aside in the
  draw of 1.2 and 1.3.
* A seventh clock gate, on the pending request registers (0.17 mW), stays out of the design.
* The PHY clock pin sits 0.073 ns (slow) and 0.058 ns (fast) later than release 1.1's mean
  offset by the offset check's estimate, within its 0.1 ns, by design (above). The fast corner
  cannot be tuned apart from the slow one with the two moves the flow has.
* The counter's combinational CRC pulse, the ECO's 139 cells and the rtl check's random compare
  points are as described for release 1.1 in commit a653631's README; the points come from the
  command's solver.

The floorplan was revised after RTL freeze to reach the 52% target (`doc/plan.rst`, Floorplan,
and `runs/revised_floorplan.rst`). Flat timing across a hierarchy does not apply, since the chip
is one level. No committed view is built by the flow, so the configuration has no `[[rebuilt]]`
entry.

## Building and testing

The test command is `make ci` (it runs `tests/run_ci.sh`, which ends on a line
`ci: N passed, N failed`). It runs the model's tests, the sign-off command's function checks,
the testbench in the team's simulator, every testbench run at the four `clk_ref` periods in both
simulators with release 1.4's testbench seen failing at 8.696 ns (`make bench-periods`, `make
test-bench-periods`), the four-state check, the flow through scan stitching with its checks and
equivalence, the command's early checks, the PHY keep-out, the tree check and its self-test, the
spare test on the placed chip (`make test-spares`), the self-test of the 115 MHz spare hop
report (`make test-spare-hop-endpoints`), the CRC error counter's mutants (`make
counter-mutants`), the clear path's mutants of release 1.4 against release 1.3's RTL (`make
clear-mutants`) and the mask comparison's self-test. `make route` builds the head's layout
through detailed routing and `make gds` its finished GDS.

`make signoff` builds everything that is out of date and signs the one layout at both grades.
It runs the sign-off command on `signoff/munnar_chip.toml` into `build/signoff/full` and on
`signoff/munnar_chip_115.toml` into `build/signoff/full_115`. The project's own checks then run
for each grade with that grade's constraints and that run's extracted wires: the PHY boundary,
the clock targets with each SRAM's `A_CLK` offset, and the PHY clock offset (`make
signoff-checks-100 signoff-checks-115`, reports in `build/flow/checks_final` and
`build/flow/checks_final_115`), with the PHY keep-out once. A fix timed through a spare must keep
+0.5 ns at 100 MHz (`make spare-hop-100`). At 115 MHz the hop is reported, with its cost and the
count of endpoints that keep that cost plus 0.15 ns (`make spare-hop-115`). The gate-level runs
cover both netlists at 10 and at 8.696 ns (`make gate-sim gate-periods`). Power and drop are taken
at each grade from the routed workload run at its period on its constraints (`make power-ir
power-ir-115`), and `make power-breakdown power-breakdown-115` give both totals. The scan shift,
the tree check, the spare check, the buffer census, the picture of the placed cells (`make
cell-picture`) and the spare check, hop and breakdown on a copy with the spares of
`flow/tests/spare_mapping.tsv` hooked up (`make signoff-spare-mapping`) run as before. Each step is
a target of its own, and make runs them all with `-k`, so one failure hides none and the goal
fails at the end. `RECORD=--record` writes both runs to `runs/signoff.csv`. Run it
from a clean checkout, with `build` empty or a link to an empty folder, for a release. `make
path-groups` reports the worst paths of the floorplan's critical groups on the global routes,
and `make path-groups-final` the same groups on the finished chip with the sign-off command's
extracted wires. For a later metal-only fix, `make fingerprints` writes the layer fingerprints of
a build, `make check-fingerprints` compares a build with committed ones and `make mask-compare`
lists the masks that differ between two builds.

Every release is built from its commit, in a git work tree of its own under `build/release/`
with its own build folder. Releases 1.0 and 1.1 are both built from commit a653631, one after
the other in the same work tree, and releases 1.3 and 1.4 both from commit 4f8078f, whose `make
signoff` builds revision C and then the fix on it:

| release | command |
|---|---|
| 1.0 (commit bd16c29) | `make release-build RELEASE_GOALS="signoff SIGNOFF_ECOS= handoff"` |
| 1.1 (commit 474bd48) | `make release-build RELEASE_GOALS="eco-signoff eco-handoff"` |
| 1.2 (commit 5477507) | `make release-build RELEASE_COMMIT=5477507 RELEASE_GOALS="signoff handoff"` |
| 1.3 (commit 0f77c35) | `make release-build RELEASE_COMMIT=0f77c35 RELEASE_GOALS="signoff handoff"` |
| 1.3 and 1.4 (commit 4f8078f) | `make release-build RELEASE_COMMIT=4f8078f RELEASE_GOALS="signoff handoff"` |

In the work tree under `build/` the command finds no specification lock and reports that check
as not applicable.

`make handoff`, after `make signoff`, writes the hand-off set of the head's layout into
`build/flow/15_handoff`, for both grades of the one layout. A release's set comes from its own
commit: that of 4f8078f writes revision C's set into `build/flow/15_handoff` and release 1.4's into
`build/eco2/flow/17_handoff`, which also holds `masks/` (the mask comparison's report, the
fingerprints of the handed-off GDS and DEF, and revision C's that they were compared with):

| file | contents |
|---|---|
| `munnar_chip.gds` | finished layout with seal ring and fill |
| `munnar_chip.lef` | abstract of the chip |
| `munnar_chip.v` | netlist of the finished layout |
| `munnar_chip_func_100.sdc`, `munnar_chip_func_115.sdc`, `munnar_chip_shift.sdc` | constraints of func at each grade and of shift (up to release 1.4, `munnar_chip_func.sdc` for the one grade) |
| `munnar_chip_CORNER.spef`, `munnar_chip_CORNER.lib` | parasitics (nominal RC) and timing model at `slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m40C`, the same at both grades |
| `phy/` | the PHY's LEF, Liberty at three corners and simulation model, with a note that their data-sheet figures are estimates |
| `pads/` | pad list from the layout and its comparison with the integration notes |
| `timing/` | worst setup and hold paths and summary of `func_100`, `func_115` and `shift` at the slow and fast corners, and for each grade the PHY boundary slack and the clock report (`phy_slack_100.rpt`, `clock_targets_115.rpt` and so on) |
| `power/` | power and static drop per rail with the drop maps for each grade (`power_ir_100.rpt`, `VDD_115.voltage.csv` and so on), the project's stand-in for the command's ir item |
| `MANIFEST.txt` | size, SHA-256 and commit of every file |

In run 022 the hand-off held 29 files and its manifest, and release 1.1's the same 30 files in
run 030. Run 053 wrote the same 30 files as release 1.2's run 049, the manifest among them, and
its pad check passed 4 of 4. With both grades the head's set holds 37 files and the manifest,
made on run 068's finished chip.

The project needs, on the machine:

* `signoff`, the sign-off command, configured in `signoff/munnar_chip.toml` with the
  specification's limits in `signoff/munnar_chip.limits.toml`, and for the 115 MHz grade in
  `signoff/munnar_chip_115.toml` with `signoff/munnar_chip_115.limits.toml`; both levels sign the
  build that `signoff/munnar_chip.build.toml` names, and only `SIGNOFF PASS` counts as signed off,
* the synthesis, place-and-route, simulation and equivalence tools that `tools/` names, with their
  versions and the step each one runs in `tools/README.rst`,
* OpenROAD (pictures, power, drop, hand-off views) and KLayout (GDS, seal ring, fill, the
  picture of the placed cells), Verilator, ngspice (`make decap-estimate`), Python 3 with numpy
  and pytest,
* the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow's IHP platform under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `munnar_chip` is the top |
| `tb/` | chip testbench, PHY simulation model and its stimulus package |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, four-state, scan shift and gate-level benches, CI script |
| `views/` | the PHY's LEF and Liberty, written from its data sheet (estimates) |
| `constraints/` | SDC of the `func` and `shift` modes; `func_115.sdc` sets the 115 MHz grade's figures ahead of `func.sdc` |
| `flow/` | one layout script per stage, settings, spare cells and decaps, floorplan, tree and spare checks, hand-off, release builds |
| `checks/` | PHY keep-out, PHY boundary slack, clock targets, PHY clock offset, power and static drop, power breakdown and buffer census |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools, with `README.rst` |
