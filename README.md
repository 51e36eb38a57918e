# Munnar-GFG

Munnar-GFG is a fringe-projection gap-and-flush gauge for automotive body-panel sensors, one
chip in IHP SG13G2 at 100 MHz. A camera sends twelve fringe frames over a two-lane MIPI CSI-2
link through a hard D-PHY receiver. The chip accumulates the four phase steps of three fringe
frequencies per pixel in SRAM, turns them into phase and modulation with an 18-stage CORDIC,
unwraps the phase from coarse to fine, and fits both panel edges in every row of a 128 x 32
pixel region. The host reads gap and flush per row, and their means, over an SPI register ring.
The die is 2.84 mm square with a 56-pad ring, nine SRAM macros and the PHY.

![Routed chip](doc/chip.png)

The picture is drawn by `flow/scripts/picture.py` from the finished GDS of run 012 (fill hidden),
and copied to `doc/chip.png`.

## Targets and results

Figures are from run 013, the whole sign-off of the layout that run 012 built from commit
4cd6762 (records in `runs/`). Setup is at the slow corner (1.08 V, 125 C), hold at the fast one,
with extracted parasitics, 5% derates and the specification's uncertainty. The sign-off
command measured everything but the rows marked "own", which come from the project's scripts
that `make signoff` runs after it.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 100 MHz, setup at slow | setup slack +1.449 ns (func), +13.09 ns (shift at 50 ns) | met |
| hold | at fast, 50 ps uncertainty | +0.044 ns (func and shift) | met |
| throughput | at least 1000 pixels per kcycle | 1000 (bench) | met |
| result latency | at most 10,000 cycles | 4191 (bench) | met |
| step ready | at most 12 cycles | 5 (bench workload), every frame of every run within 12 | met |
| PHY boundary, both corners | 6.5 ns at the PHY pins | 32 pins met at slow and fast; worst slow setup 1.612 ns, worst fast hold 0.142 ns (own) | met |
| PHY keep-out and VDDA/VSSA isolation | no cell or stripe, only PHY nets | 9 of 9 checks pass (own) | met |
| port register skew | the larger of 3% and 0.5 ns | 0.062 ns | met |
| cells | about 31,000, CORDIC 12 to 18 | 22,548 at 18 iterations | missed, see below |
| utilization | 52% of the free core | 34.7% (own) | missed, see below |
| layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | at most 3% per rail | VDD 2.44 mV (0.203%), VSS 1.10 mV (0.092%) (own) | met (own check) |
| power | reported | 9.78 mW at typical, PHY excluded (own) | reported |
| DRC | kit's deck, no waiver | 0 counted; 359 recommended Pad.fR markers where the signal bond pads meet their cells, inside the kit's cells, not counted | met |
| LVS | every pin on its net | 26 of 26 items pass | met |
| gate-level runs | every run on the netlists | 9 of 9 on the routed netlist (own; the synthesized netlist is not run by it) | open in sign-off |
| scan | four chains of equal length | 1,113, 1,112, 1,112, 1,112 flops, shift passes (own) | met |
| coverage | 90% of lines and branches | 99.59% of lines, 99.03% of branches | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 in control logic | met |

## Status

**The chip is not signed off.** Run 013 gave `SIGNOFF OPEN` (26 passed, 3 open). Its open
items stand in `signoff/pending`:

* gatesim, power and ir are faults of the sign-off command, not of the chip. Its gate-level
  netlist drives each inout pad's port from itself (`assign n = csi_d0_n[0]` together with
  `assign csi_d0_n[0] = n`), so in Verilator the lane ports keep their random start value and
  every run stops at the PHY model's lane check. With those assignments removed from a copy,
  the workload passed on the final netlist. The project's own checks stand in: all nine
  testbench runs on the routed netlist (`make gate-sim`), and power and static drop from that
  activity in OpenROAD (`make power-ir`), each shown to fail on bad inputs
  (`make test-standin`).
* Two targets are missed and stay listed with their cause. The netlist is 22,548 cells, not
  31,000, because a CORDIC stage takes 318 cells where the plan assumed 650, and 18
  iterations, the most allowed, comes nearest. The smallest core that holds the SRAMs in
  either arrangement is 2079 um, so standard cells fill 34.7% of the free core, not 52%
  (three attempts in `runs/`).

The RTL was frozen at commit 7644f05 with the core of `doc/plan.rst` (core at RTL freeze). One
change followed, in commit c50c0c2, for a failing testbench case: the projector step now starts
at the frame end packet, not after the receive FIFO drains (`runs/step_after_drain.rst`).
Flat timing across a hierarchy does not apply, since the chip is one level. The three SPEF
files of the hand-off carry nominal RC, since the kit's extraction rules have one model.

## Building and testing

The test command is `make ci` (it runs `tests/run_ci.sh`, which ends on a line
`ci: N passed, N failed`). `make route` builds the layout through detailed routing, `make gds`
the finished GDS, and `make signoff` builds everything that is out of date, runs the sign-off
command on it and then the project's own layout checks, the scan shift, and the gate-level
runs, power and drop that stand in for the command's (`RECORD=--record` writes
`runs/signoff.csv`). The whole of it takes about 45 minutes here. Run it from a clean checkout, with `build` empty or a link to an
empty folder, for a release. `make handoff` then writes the hand-off views (GDS, LEF, netlist,
SPEF and Liberty for each corner, SDC) into `build/flow/13_handoff`.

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
| `flow/` | one layout script per stage, settings, floorplan check |
| `checks/` | PHY keep-out, PHY boundary slack, clock targets, power and static drop |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools, with `README.rst` |
