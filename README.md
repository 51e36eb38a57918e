# Munnar-GFG

Munnar-GFG is a fringe-projection gap-and-flush gauge for automotive body-panel sensors, one
chip in IHP SG13G2. A camera sends twelve fringe frames over a two-lane MIPI CSI-2 link through a
hard D-PHY receiver. The chip accumulates the four phase steps of three fringe frequencies per
pixel in SRAM, turns them into phase and modulation with an 18-stage CORDIC, unwraps the phase
from coarse to fine, and fits both panel edges in every row of a 128 x 32 pixel region. The host
reads gap and flush per row, and their means, over an SPI register ring. The die is 2.63 mm
square with a 56-pad ring, nine SRAM macros and the PHY, which sits in the south-west corner of
the core under one of the two SRAM stacks.

Release 1.5 (revision D) carries release 1.4's function and the burst-end rule, with a layout built
for 115 MHz (`clk_ref` at 8.696 ns). One die serves both grades, and the `clk_ref` frequency chooses
the grade. The same layout is signed at 100 MHz by `signoff/munnar_chip.toml` and at 115 MHz by
`signoff/munnar_chip_115.toml`. The sync outputs' pulses are counted in `clk_ref` cycles, so their
widths follow the grade (the interface, Projector and camera). Release 1.5 is commit 401be32, and run 075 is its release run: both levels from a clean checkout
with an empty build folder and the specification lock beside it.

Release 1.6 is release 1.5's design with one fix: a start during an abort's return is dropped and
sets `start_dropped`, so that frame 0 is never exposed before the projector is back at pattern 0
(the interface, Start, abort and overlap). Its layout is a new run of the same flow. The figures
below are release 1.5's (run 075) until 1.6's release run is recorded. Earlier releases, the head's runs
up to run 069 and their notes are in [doc/history.rst](doc/history.rst).

<img src="runs/revision_d_chip_small.png" alt="Finished layout of release 1.5, run 075" width="320">

The picture shows release 1.5's finished layout from run 075 (fill hidden); `runs/revision_d_chip.png`
is the full-size picture and `runs/revision_d_cells.png` shows the placed cells with the 20 spare
clusters in red and the decaps in blue.

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast one, with extracted parasitics,
5% derates and the specification's uncertainty. Release 1.4's figures are from run 058 (commit
ab359dd), release 1.5's from run 075 (commit 401be32), where both levels signed one layout. Targets
are the specification's limits and those of the plan for release 1.5.

| figure | target | 1.4 at 100 MHz | 1.5 at 100 MHz | 1.5 at 115 MHz |
|---|---|---|---|---|
| verdict | 1.4's or better, only the command's tool rows open | `SIGNOFF OPEN`, 26 passed, open gatesim, power and ir (run 058) | `SIGNOFF OPEN`, 25 passed, open mutants (a listed miss), gatesim, power and ir (run 075) | the same (run 075) |
| setup at slow, `func` | +0.5 ns at 100 MHz, +0.15 ns at 115 MHz | +1.542 ns (run 058) | +1.394 ns at `spi_miso` on `sck`, +1.502 ns on `clk` (run 075) | +0.198 ns at the PHY's `settle[2]`, +0.355 ns off the PHY (run 075) |
| hold at fast | +0.05 ns, and +0.10 ns at the PHY controls at 115 MHz | +0.104 ns (run 058) | +0.085 ns (run 075) | +0.085 ns, +0.225 ns at the PHY controls (run 075) |
| PHY boundary setup and hold | every PHY pin met at both corners | 1.595 ns, 0.151 ns, 32 pins met (run 058) | 1.502 ns, 0.225 ns, 32 pins met (run 075) | 0.198 ns, 0.225 ns, 32 pins met (run 075) |
| power, run 030's method | at most 7.90 mW at 100 MHz, reported at 115 MHz | 7.650 mW, 12.074 mW with the SRAMs' access-count estimate (run 058) | 7.830 mW, 12.258 mW with the estimate (run 075) | 8.720 mW, 13.485 mW with the estimate, from the workload at 8.696 ns (run 075) |
| static drop per rail | at most 3% | VDD 0.123%, VSS 0.106% (run 058) | VDD 0.240%, VSS 0.104% (run 075) | VDD 0.274%, VSS 0.118% (run 075) |
| utilization with the spares | 52% of the free core, plus or minus 2 points | 53.7% (run 058) | 53.5%, 528,059 um2 (run 075) | the same layout |
| spare clusters, farthest register | 121 cells a cluster, every register within 300 um | 19 clusters, 291 um (run 053, kept by 1.4), 8 spares used (run 058) | 20 clusters, 287 um (run 075) | the same layout |
| spare hop | +0.5 ns left at 100 MHz, reported at 115 MHz | +0.872 ns at 250 um (run 053, kept by 1.4) | +0.888 ns at 271 um (run 075) | costs 0.771 ns; 9,100 of 9,630 endpoints keep 0.921 ns (run 075) |
| decap | reported | 1,099 pF estimated (run 053, kept by 1.4) | 1,122 pF estimated (run 075) | the same layout |
| signal trees | at most four buffer levels | ring reset tree in 2 levels (run 053, kept by 1.4) | reset 4, ring reset 2, scan enable 4 levels (run 075) | the same layout |
| scan chains | four of equal length | 4 x 1,115 (run 058) | 4 x 1,117, ordered by the clock tree (run 075) | the same layout |
| scan shift | every chain at 20 MHz | 20 of 20 (run 058) | 20 of 20 (run 075) | the same layout |
| gate-level runs | every run on both netlists at the level's period | 11 of 11 synthesized, 12 of 12 routed (run 058) | 12 of 12 synthesized, 13 of 13 routed at 10 ns (run 075) | 12 of 12 synthesized, 13 of 13 routed at 8.696 ns, and 12 of 12 routed at 9.091 and 8.333 ns (run 075) |
| DRC, LVS, antennas | 0 counted with density, pass, pass | 0, 26 of 26, pass (run 058) | 0, 26 of 26, pass (run 075) | the same layout |
| coverage | 90% of lines and branches | 99.73%, 99.24% (run 058) | 99.73%, 99.24% (run 075) | the same (run 075) |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (run 058) | 25 of 30, missed (survivor 9, see Status), 20 of 20 (run 075) | the same (run 075) |
| highest clock, core and PHY window | reported from the sign-off slacks | not measured | | core 117.8 MHz at +0.15 ns (119.9 MHz at 0); PHY window 115.6 MHz with the pin as aimed, 117.3 MHz aimed to balance (run 075) |
| burst-end runs | pass at every period, RTL and gate level | no such rule | pass at 10 ns, RTL and both netlists (run 075) | pass at 8.696 ns and at 9.091 and 8.333 ns (run 075, CI) |
| throughput | at least 1000 pixels per kcycle | 1000 (run 058) | 1000 (run 075) | 1000 (run 075) |
| result latency | at most 10,000 cycles | 4,191 (run 058) | 4,191 cycles, 41.9 us (run 075) | 4,191 cycles, 36.4 us (run 075) |
| step ready | at most 12 cycles | 5 (run 058) | 5 (run 075) | 5 (run 075) |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks (run 058) | pass (run 075) | the same layout |
| port register skew | the larger of 3% of the period and 0.5 ns | 0.090 ns (run 058) | 0.043 ns for the 8 pad registers (run 075) | the same (run 075) |
| cells | at most 45,000 | 22,648 and 2,299 spares (run 058) | 22,938 and 2,420 spares (run 075) | the same layout |
| die outline | at most 7,507,600 um2 | 6,916,900 um2 (run 058) | 6,916,900 um2 (run 075) | the same layout |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 (run 058) | Metal2 to Metal5 (run 075) | the same layout |

Figures from the PHY rest on views written from its data sheet and are estimates.

## Status

No release is signed off: only `SIGNOFF PASS` would be. Release 1.5 (commit 401be32, run 075) gives
`SIGNOFF OPEN` at both levels. On the sources of 1.6 the command's mutants pass at both levels, 26
of 30 with survivors 1, 10, 13 and 30 proved equal by `make prove-mutants` (run 078), and the
testbench's run `abort_return` fails on release 1.5's sequencer (`make test-abort-return`). Closed
for 1.5:

* Every 115 MHz timing target: setup +0.198 ns with the PHY's controls, hold +0.085 ns and
  +0.225 ns at the PHY controls, every PHY pin met; and every 100 MHz target on the same layout.
* The moves of the plan (Release 1.5, Closure at 115 MHz): a register beside each east pad, the
  SRAMs clocked early, the chains ordered by the clock tree (hold cells at scan inputs from 353 to
  1), the PHY's registers beside the keep-out, and no repeater that drives nothing.
* Power at 100 MHz under 7.90 mW, and power and drop at 115 MHz from the workload at 8.696 ns.
* Release 1.4 rebuilt from 4f8078f with run 058's figures (run 073, `runs/release_rebuilds.rst`).

Open:

* The command's tool rows in `signoff/pending`. For gatesim, power and ir its gate-level netlist
  drives each inout pad's port from itself, and `make gate-sim`, `make gate-periods`, `make
  power-ir` and `make power-ir-115` stand in.
* The PHY clock pin could aim about 0.04 ns later, which would balance setup (+0.198 ns) and hold
  (+0.225 ns) over their targets; the layout keeps the aim of release 1.2.
* `ACC0`, `ACC1` and `ACC3` are clocked early by less than their windows (0.00, 0.00 and 0.08 ns),
  and the signal trees keep about 50 buffers above their fanout floors.
* Earlier items: R34's weakness, the decap target, 1.4's router markers, the crc_line mutant
  proofs, `abort_flush.running` listed as equivalent by argument, and the testbench weaknesses of
  `runs/merge_1_4.rst` (the 20 ns race, back_to_back's drop rule).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs
`tests/run_ci.sh`, which ends on a line `ci: N passed, N failed`. The script runs the model's tests,
the sign-off command's function checks, the testbench at the four `clk_ref` periods in both
simulators, the four-state check, the flow through scan stitching with its checks and equivalence,
the command's early checks of both levels, and the layout and mutant tests.

`make signoff` builds everything that is out of date up to the finished GDS, runs the sign-off
command on `signoff/munnar_chip.toml` (100 MHz, into `build/signoff/full`) and on
`signoff/munnar_chip_115.toml` (115 MHz, into `build/signoff/full_115`), and then the project's own
checks at each grade (PHY keep-out and boundary, clock targets with each SRAM's offset, scan shift,
signal trees, spares, the spare hop at 100 MHz and its report at 115 MHz, gate-level runs, power
and drop). Each step is a target of its own, and make runs them all with `-k`.
`RECORD=--record` writes both levels to `runs/signoff.csv`. For a release, run it from a clean checkout with
`build` empty or a link to an empty folder. `make handoff` then writes the hand-off set of both grades into
`build/flow/15_handoff`, as the integration notes list it; `runs/handoff/release_1.5_MANIFEST.txt` is
run 075's manifest. `make release-build` builds an earlier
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
