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
widths follow the grade (the interface, Projector and camera). Earlier releases, the head's runs up
to run 069 and their notes are in [doc/history.rst](doc/history.rst).

<img src="runs/head_chip.png" alt="Finished layout of the head, run 068" width="320">

The picture shows the head's finished layout of run 068 (fill hidden). Revision D's release run
will replace it.

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast one, with extracted parasitics,
5% derates and the specification's uncertainty. Release 1.4's figures are from run 058 (commit
ab359dd). Release 1.5's figures will come from its release run on commit `TBD`. Targets are the
specification's limits and those of the plan for release 1.5.

| figure | target | 1.4 at 100 MHz | 1.5 at 100 MHz | 1.5 at 115 MHz |
|---|---|---|---|---|
| verdict | 1.4's or better, only the command's tool rows open | `SIGNOFF OPEN`, 26 passed, open gatesim, power and ir (run 058) | TBD | TBD |
| setup at slow, `func` | +0.5 ns at 100 MHz, +0.15 ns at 115 MHz | +1.542 ns (run 058) | TBD | TBD |
| hold at fast | +0.05 ns, and +0.10 ns at the PHY controls at 115 MHz | +0.104 ns (run 058) | TBD | TBD |
| PHY boundary setup and hold | every PHY pin met at both corners | 1.595 ns, 0.151 ns, 32 pins met (run 058) | TBD | TBD |
| power, run 030's method | at most 7.90 mW at 100 MHz, reported at 115 MHz | 7.650 mW, 12.074 mW with the SRAMs' access-count estimate (run 058) | TBD | TBD |
| static drop per rail | at most 3% | VDD 0.123%, VSS 0.106% (run 058) | TBD | TBD |
| utilization with the spares | 52% of the free core, plus or minus 2 points | 53.7% (run 058) | TBD | TBD |
| spare clusters, farthest register | 121 cells a cluster, every register within 300 um | 19 clusters, 291 um (run 053, kept by 1.4), 8 spares used (run 058) | TBD | TBD |
| spare hop | +0.5 ns left at 100 MHz, reported at 115 MHz | +0.872 ns at 250 um (run 053, kept by 1.4) | TBD | TBD |
| decap | reported | 1,099 pF estimated (run 053, kept by 1.4) | TBD | TBD |
| signal trees | at most four buffer levels | ring reset tree in 2 levels (run 053, kept by 1.4) | TBD | TBD |
| scan chains | four of equal length | 4 x 1,115 (run 058) | TBD | TBD |
| scan shift | every chain at 20 MHz | 20 of 20 (run 058) | TBD | TBD |
| gate-level runs | every run on both netlists at the level's period | 11 of 11 synthesized, 12 of 12 routed (run 058) | TBD | TBD |
| DRC, LVS, antennas | 0 counted with density, pass, pass | 0, 26 of 26, pass (run 058) | TBD | TBD |
| coverage | 90% of lines and branches | 99.73%, 99.24% (run 058) | TBD | TBD |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (run 058) | TBD | TBD |
| highest clock, core and PHY window | reported from the sign-off slacks | not measured | TBD | TBD |
| burst-end runs | pass at every period, RTL and gate level | no such rule | TBD | TBD |
| throughput | at least 1000 pixels per kcycle | 1000 (run 058) | TBD | TBD |
| result latency | at most 10,000 cycles | 4,191 (run 058) | TBD | TBD |
| step ready | at most 12 cycles | 5 (run 058) | TBD | TBD |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks (run 058) | TBD | TBD |
| port register skew | the larger of 3% of the period and 0.5 ns | 0.090 ns (run 058) | TBD | TBD |
| cells | at most 45,000 | 22,648 and 2,299 spares (run 058) | TBD | TBD |
| die outline | at most 7,507,600 um2 | 6,916,900 um2 (run 058) | TBD | TBD |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 (run 058) | TBD | TBD |

Figures from the PHY rest on views written from its data sheet and are estimates.

## Status

No release is signed off, and release 1.5 has no release run yet. Done on the head:

* Release 1.4's function, with every testbench run passing at 10, 9.091, 8.696 and 8.333 ns in
  both simulators (`make bench-periods`).
* The burst-end rule and its runs, each run but the guard seen failing on the RTL of commit
  4c15397 (`runs/burst_end.rst`).
* The 115 MHz level, its constraints (`constraints/func_115.sdc`) and `design_115.json`.
* The head's layout at 100 MHz back under the utilization and power bounds (run 068, 53.3% and
  7.560 mW).

Open:

* The command's tool rows in `signoff/pending`. For gatesim, power and ir its gate-level netlist
  drives each inout pad's port from itself, and `make gate-sim` and `make power-ir` stand in. For
  mutants its proof of survivor 29 runs past its limit, and `make prove-mutants` proves all five
  survivors equal to the RTL.
* Closure at 115 MHz. The flow now builds the layout at 8.696 ns, and no run of it is recorded yet.
  Run 062's chip missed by 0.050 ns at `proj_freq[1]` (`runs/grade_115_baseline.rst`).
* The head's testbench with the burst-end runs is to be locked.
* The burst-end mutant `abort_flush.running` is listed as equivalent by argument, not proved.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs
`tests/run_ci.sh`, which ends on a line `ci: N passed, N failed`. The script runs the model's tests,
the sign-off command's function checks, the testbench at the four `clk_ref` periods in both
simulators, the four-state check, the flow through scan stitching with its checks and equivalence,
the command's early checks of both levels, and the layout and mutant tests.

`make signoff` builds everything that is out of date up to the finished GDS, runs the sign-off
command on `signoff/munnar_chip.toml` and then the project's own checks (PHY keep-out and
boundary, scan shift, signal trees, spares and spare hop, gate-level runs, power and drop).
`RECORD=--record` writes `runs/signoff.csv`. For a release, run it from a clean checkout with
`build` empty or a link to an empty folder. `make handoff` then writes the hand-off set into
`build/flow/15_handoff`, as the integration notes list it. `make release-build` builds an earlier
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
