# Munnar-GFG

Munnar-GFG is a fringe-projection gap-and-flush gauge for automotive body-panel sensors, one
chip in IHP SG13G2. A camera sends twelve fringe frames over a two-lane MIPI CSI-2 link through a
hard D-PHY receiver. The chip accumulates the four phase steps of three fringe frequencies per
pixel in SRAM, turns them into phase and modulation with an 18-stage CORDIC, unwraps the phase
from coarse to fine, and fits both panel edges in every row of a 128 x 32 pixel region. The host
reads gap and flush per row, and their means, over an SPI register ring. The die is 2.63 mm
square with a 56-pad ring, nine SRAM macros and the PHY, which sits in the south-west corner of
the core under one of the two SRAM stacks.

Release 1.7 (revision D) carries release 1.6's function and layout with one fix in the power
grid: the grid puts no TopVia2 array onto the pads' own pin shapes, where release 1.6's arrays
overlapped the pads' own cuts and broke the kit's rules TV2.a and TV2.b, which the sign-off command
does not read inside a pad. The change takes 22 arrays out and touches the TopVia2 mask alone.
Release 1.6 drops a start during an abort's return (the interface, Start, abort and overlap). The
layout is built for 115 MHz (`clk_ref` at 8.696 ns). One die serves both grades, and the `clk_ref`
frequency chooses the grade. The same layout is signed at 100 MHz by `signoff/munnar_chip.toml` and
at 115 MHz by `signoff/munnar_chip_115.toml`. The sync outputs' pulses are counted in `clk_ref`
cycles, so their widths follow the grade (the interface, Projector and camera). Release 1.7 is
commit e9d4e88, and run 082 is its release run: both levels from a clean checkout with an empty
build folder and the specification lock beside it. Earlier releases, the head's runs up to run 069
and their notes are in [doc/history.rst](doc/history.rst).

<img src="runs/release_1_7_chip_small.png" alt="Finished layout of release 1.7, run 082" width="320">

The picture shows release 1.7's finished layout from run 082 (fill hidden), and
`runs/release_1_7_chip.png` is the full-size picture. Run 082's picture of the placed cells, with
the spare clusters in red and the decaps in blue, is byte-equal to release 1.6's,
`runs/release_1_6_cells.png`.

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast one, with extracted parasitics,
5% derates and the specification's uncertainty. Release 1.7's figures are from run 082 (commit
e9d4e88), where both levels signed one layout, and release 1.6's at 115 MHz from run 079 (commit
0f31c29), but for the pad ring rows, which are from run 080 on release 1.6's layout rebuilt.
Targets are the specification's limits and those of the plan for release 1.5, which releases 1.6
and 1.7 keep. [doc/history.rst](doc/history.rst) gives release 1.6's figures at 100 MHz and those
of the earlier releases.

| figure | target | 1.6 at 115 MHz | 1.7 at 100 MHz | 1.7 at 115 MHz |
|---|---|---|---|---|
| verdict | only the command's tool rows open | `SIGNOFF OPEN`, 26 passed, open gatesim, power and ir (run 079) | `SIGNOFF OPEN`, 26 passed, open gatesim, power and ir (run 082) | the same (run 082) |
| setup at slow, `func` | +0.5 ns at 100 MHz, +0.15 ns at 115 MHz | +0.230 ns at the PHY's `settle[5]`, +0.245 ns off the PHY (`ACC2` `A_DIN[31]`) | +1.534 ns at the PHY's `settle[5]`, +1.549 ns off the PHY | +0.230 ns at the PHY's `settle[5]`, +0.245 ns off the PHY (`ACC2` `A_DIN[31]`) |
| hold at fast | +0.05 ns, and +0.10 ns at the PHY controls at 115 MHz | +0.103 ns, +0.153 ns at the PHY controls (`settle[1]`) | +0.103 ns (`CAL` `A_DIN[13]`) | +0.103 ns, +0.153 ns at the PHY controls (`settle[1]`) |
| PHY boundary setup and hold | every PHY pin met at both corners | 0.214 ns, 0.143 ns by the project's check, 32 pins met | 1.518 ns, 0.143 ns by the project's check, 32 pins met | 0.214 ns, 0.143 ns by the project's check, 32 pins met |
| power, run 030's method | at most 7.90 mW at 100 MHz, reported at 115 MHz | 8.806 mW, 13.567 mW with the estimate, from the workload at 8.696 ns | 7.900 mW (7.8999 mW unrounded, at the bound), 12.327 mW with the estimate | 8.806 mW, 13.567 mW with the estimate, from the workload at 8.696 ns |
| static drop per rail | at most 3% | VDD 0.122%, VSS 0.118% | VDD 0.109%, VSS 0.103% | VDD 0.123%, VSS 0.118% |
| utilization with the spares | 52% of the free core, plus or minus 2 points | 53.4%, 526,316 um2 | 53.4%, 526,316 um2 | the same layout |
| spare clusters, farthest register | 121 cells a cluster, every register within 300 um | 18 clusters of 121 cells, 291 um | 18 clusters of 121 cells, 291 um | the same layout |
| spare hop | +0.5 ns left at 100 MHz, reported at 115 MHz | costs 0.465 ns; 9,410 of 9,629 endpoints keep 0.615 ns | +1.256 ns at 213 um (+1.349 ns with a buffered return) | costs 0.465 ns; 9,410 of 9,629 endpoints keep 0.615 ns |
| decap | reported | 1,113 pF estimated | 1,113 pF estimated | the same layout |
| signal trees | at most four buffer levels | reset 4, ring reset 2, scan enable 4 levels | reset 4, ring reset 2, scan enable 4 levels | the same layout |
| scan chains | four of equal length | 4 x 1,117, ordered by the clock tree | 4 x 1,117, ordered by the clock tree | the same layout |
| scan shift | every chain at 20 MHz | 20 of 20 | 20 of 20 | the same layout |
| gate-level runs | every run on both netlists at the level's period | 12 of 12 synthesized, 13 of 13 routed at 8.696 ns, and 12 of 12 routed at 9.091 and 8.333 ns | 12 of 12 synthesized, 13 of 13 routed at 10 ns | 12 of 12 synthesized, 13 of 13 routed at 8.696 ns, and 12 of 12 routed at 9.091 and 8.333 ns |
| DRC, LVS, antennas | 0 counted with density, pass, pass | 0, 26 of 26, pass | 0, 26 of 26, pass | the same layout |
| pad ring DRC, the kit's main deck and extra rules (`make pad-ring-drc`) | 0 counted, as DRC | TV2.a 2,728, TV2.b 6,800 and Pad.d1R 45 counted (run 080, the same layout rebuilt) | Pad.d1R 45 counted, missed (recommended rule, below); Pad.kR of the bond pad cell and 359 Pad.fR at the bond pad seams listed, not counted (run 082) | the same layout |
| via cuts against the cells' own (`make cut-clash`) | none overlapping or closer than the cut space | 1,736 TopVia2 cuts overlapping, 3,512 pairs under 1.06 um (run 080) | none on any cut layer (run 082) | the same layout |
| coverage | 90% of lines and branches | 99.73%, 99.24% | 99.73%, 99.24% | the same |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | the same |
| highest clock, core and PHY window | reported from the sign-off slacks | core 116.3 MHz at +0.15 ns (118.3 MHz at 0); PHY window 116.1 MHz with the pin as aimed, 116.8 MHz aimed to balance |  | core 116.3 MHz at +0.15 ns (118.3 MHz at 0); PHY window 116.1 MHz with the pin as aimed, 116.8 MHz aimed to balance |
| starts in an abort's return | dropped with `start_dropped`, no `cam_trig` before the return step | dropped: `abort_return` and `frame_errors` pass on the RTL in both simulators, and `frame_errors` on both netlists at 8.696, 9.091 and 8.333 ns | dropped: `abort_return` and `frame_errors` pass on the RTL in both simulators, and `frame_errors` on both netlists | the same at 8.696, 9.091 and 8.333 ns |
| burst-end runs | pass at every period, RTL and gate level | pass at 8.696 ns and at 9.091 and 8.333 ns | pass at 10 ns, RTL and both netlists | pass at 8.696 ns and at 9.091 and 8.333 ns |
| throughput | at least 1000 pixels per kcycle | 1000 | 1000 | 1000 |
| result latency | at most 10,000 cycles | 4,191 cycles, 36.4 us | 4,191 cycles, 41.9 us | 4,191 cycles, 36.4 us |
| step ready | at most 12 cycles | 5 | 5 | 5 |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks | 9 of 9 checks | the same layout |
| port register skew | the larger of 3% of the period and 0.5 ns | 0.103 ns over the 43 registers at `clk` ports (slow), 0.107 ns by the command | 0.103 ns over the 43 registers at `clk` ports (slow), 0.107 ns by the command | the same layout |
| cells | at most 45,000 | 22,924 and 2,178 spares | 22,924 and 2,178 spares | the same layout |
| die outline | at most 7,507,600 um2 | 6,916,900 um2 | 6,916,900 um2 | the same layout |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | the same layout |

Figures from the PHY rest on views written from its data sheet and are estimates.

## Status

No release is signed off: only `SIGNOFF PASS` would be. Release 1.7 (commit e9d4e88, run 082)
gives `SIGNOFF OPEN` at both levels, with only the command's tool rows open. Closed for 1.7:

* The power grid puts no TopVia2 array onto the pads' own pin shapes. Release 1.6's grid had 22
  such arrays, on the outer pin strip of the VDD, VSS and analog pads and on the core-side
  TopMetal2 pin of the VDD pads. Their cuts overlapped the pads' own and broke TV2.a and TV2.b
  (2,728 and 6,800 markers of the kit's decks on release 1.6's pad ring, run 080), which the
  command, reading no cut inside a pad, passed. Against release 1.6's GDS only the TopVia2 mask
  changes (`make mask-compare` and `make mask-xor`, run 081).
* `make pad-ring-drc` runs the kit's main deck and its extra rules on the pad ring in windows, and
  `make cut-clash` compares the cuts of the layout's vias with those inside the pads, SRAMs and the
  PHY view. Both are steps of `make signoff`, and `make test-pad-ring-drc` (in CI) sees both fail
  on a supply pad with a TopVia2 cut over its own.

Open:

* The pad ring DRC fails on 45 markers of Pad.d1R, a recommended rule of the kit's extra rules:
  the bond pads' openings lie within 11.2 um of the Activ of the I/O cells, against which the
  signal bond pads stand and from which the supply bond pads stand 4.5 um clear. Meeting it needs
  every bond pad's opening about 9.3 um clear of its cell's edge, and so a bridge at every signal
  pad, which release 1.7 does not change (runs/pad_ring_drc.rst). The miss stands in
  `signoff/pending` as `pad_ring_drc`, and `make signoff` ends on that step's failure; every other
  step passes (run 082). The same check lists, without counting
  them, the Pad.kR markers that the flow platform's bond pad cell gives alone (TopVia2 under its
  own opening) and the 359 Pad.fR markers where a bond pad meets its I/O cell, which the command
  notes and does not count either.
* The pad ring DRC judges the frame in windows cut out of the GDS, and markers centred on the core
  side of its line are left to the command. The windows' margin keeps the cuts' own markers out
  of the parts that count; a rule whose reach exceeded 50 um could still be cut short.
* The command's tool rows in `signoff/pending`. For gatesim, power and ir its gate-level netlist
  drives each inout pad's port from itself (seen again in run 082), and `make gate-sim`, `make
  gate-periods`, `make power-ir` and `make power-ir-115` stand in.
* The testbench's run `abort_return` is not in the command's list of runs, which holds at most
  twelve. `frame_errors` runs the same cases at its end, so the command's bench, coverage,
  mutants and gate-level runs include them.
* Power at 100 MHz is at its bound with nothing to spare: 7.8999 mW against 7.90 mW (run 082),
  0.070 mW above release 1.5's layout (run 075) on the same workload. The next layout change that
  adds switching cells can cross it.
* The PHY clock pin's aim leaves setup 0.080 ns and hold 0.053 ns over their targets at 115 MHz
  (the command's figures), so an earlier aim of about 0.01 ns would balance them.
* `ACC3` is clocked 0.10 ns early, under its window of 0.20 to 0.40 ns, and the signal trees keep
  about 50 buffers above their fanout floors (run 075; not counted again since).
* Earlier items: R34's weakness, the decap target, 1.4's router markers, the crc_line mutant
  proofs, `abort_flush.running` listed as equivalent by argument, and the testbench weaknesses of
  `runs/merge_1_4.rst` (the 20 ns race, back_to_back's drop rule).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs
`tests/run_ci.sh`, which ends on a line `ci: N passed, N failed`. The script runs the model's tests,
the sign-off command's function checks, the testbench at the four `clk_ref` periods in both
simulators, the four-state check, the flow through scan stitching with its checks and equivalence,
the command's early checks of both levels, and the layout and mutant tests, among them the pad
ring DRC and cut comparison seen failing on a supply pad with a TopVia2 cut over its own
(`make test-pad-ring-drc`).

`make signoff` builds everything that is out of date up to the finished GDS, runs the sign-off
command on `signoff/munnar_chip.toml` (100 MHz, into `build/signoff/full`) and on
`signoff/munnar_chip_115.toml` (115 MHz, into `build/signoff/full_115`), and then the project's own
checks at each grade (PHY keep-out and boundary, clock targets with each SRAM's offset, scan shift,
signal trees, spares, the spare hop at 100 MHz and its report at 115 MHz, gate-level runs, power
and drop), and on the finished GDS the kit's main deck and extra rules on the pad ring in windows
(`make pad-ring-drc`) and the cuts of the layout's vias against those inside the pads, SRAMs and
the PHY view (`make cut-clash`), which the command cannot see. Each step is a target of its own,
and make runs them all with `-k`.
`RECORD=--record` writes both levels to `runs/signoff.csv`. For a release, run it from a clean checkout with
`build` empty or a link to an empty folder. `make handoff` then writes the hand-off set of both grades into
`build/flow/15_handoff`, as the integration notes list it; `runs/handoff/release_1.7_MANIFEST.txt` is
run 082's manifest. `make release-build` builds an earlier
release from its commit in a work tree under `build/release/`, with the command that
[doc/history.rst](doc/history.rst) gives for each release.

The project needs, on the machine:

* `signoff`, the sign-off command, configured in `signoff/munnar_chip.toml` with the
  specification's limits in `signoff/munnar_chip.limits.toml`, and for the 115 MHz grade in
  `signoff/munnar_chip_115.toml` with `signoff/munnar_chip_115.limits.toml`. Both levels sign the
  build that `signoff/munnar_chip.build.toml` names, and only `SIGNOFF PASS` counts as signed off.
* The synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are
  in [tools/README.rst](tools/README.rst).
* OpenROAD and KLayout (pictures, power, drop, GDS, seal ring and fill), Verilator, ngspice
  (`make decap-estimate`), and Python 3 with numpy and pytest.
* The IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow's IHP platform under `$FLOW_HOME`.

## Repository

The RTL is in `rtl/` (top `munnar_chip`), the testbench and PHY model in `tb/`, the reference
model in `model/`, the tests and the CI script in `tests/`, the PHY's views in `views/`, the
constraints in `constraints/`, the layout scripts in `flow/`, the project's layout checks in
`checks/` and the sign-off configuration in `signoff/`. Everything specific to the four tools is
in `tools/` ([tools/README.rst](tools/README.rst)). The documents are in `doc/`:

* [the plan](doc/plan.rst), the specification with its floorplan and clocking,
* [the interface](doc/interface.rst), pins, register ring and timing rules,
* [the integration notes](doc/integration.rst),
* [the design review](doc/design_review.rst),
* [the release history](doc/history.rst).

[runs/README.rst](runs/README.rst) holds the table of runs, with a record of each run that decided
something beside it.
