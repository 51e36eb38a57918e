Second whole sign-off, after the step change and the pad bridges
================================================================

Run 008 rebuilt the chip from commit 659f0f4: the RTL with the projector step taken at the
frame end packet (runs/step_after_drain.rst), VDDA and VSSA with one port pin each, and every
bond pad but the lanes' moved 4.5 um out with a bridge to its pad. Synthesis gave 22,576 cells
with 4,449 registers. Routing ended with 0 violations and 0 antenna violations. Run 009 is
`make signoff RECORD=--record` on it, with the pending list rewritten from run 007.

It gave 24 passes, 2 failures and the 3 open items of the pending list. The sign-off command
counted no fault of the design's logic, timing or connectivity.

============ ========= =====================================================================
check        verdict   report line, shortened
============ ========= =====================================================================
slack        pass      setup +1.541 ns (slow), hold +0.022 ns (fast)
lvs          pass      26 of 26
rtl, equiv   pass      58 of 15,843 compare points rest on 20,000 random cycles
mutants      pass      26 of 30 (86.7%), 20 of 20 in control logic
routing      fail      ``top_layer: 28 nets above Metal5: cam_trig on TopMetal2 at 2703.250
                       1656.000 um, clk_ref on TopMetal2 ...``
drc          fail      ``Pad.gR: 560 of 'Min. recommended TopMetal1 (within dfpad) enclosure
                       of TopVia2 = 1.40' at (2463.56, 2706.11) ...``
gatesim,     open      the tool fault of the pending list
power, ir
============ ========= =====================================================================

Both failures come from the bond pad bridges. The bridges of the 28 signal pads put signal
wiring on TopMetal1 and TopMetal2, above the signal layers. The grid stage then connected
the TopMetal1 and TopMetal2 plates of the supply bridges, and its TopVia2 arrays reached onto
the bond pads, where the kit recommends 1.4 um of TopMetal1 around each TopVia2. The rest of
the deck was clean: only the six lanes' pads, which stayed against their cells, left Pad.fR
markers (96), which the command does not count.

The fix keeps the signal bond pads against their cells with the kit's 3 um exit, moves only
the 22 supply bond pads, and draws their bridges after the grid, so that no via goes in
(run 010).

The project's own checks on the layout of run 008:

================================== ======================================================
check                              result
================================== ======================================================
PHY keep-out and supply isolation  9 passed, 0 failed
PHY boundary slack                 32 pins passed
clock targets                      14 passed, 1 failed: utilization 34.9% against 52%
scan shift                         4 chains of 1,113, 1,112, 1,112 and 1,112 flops, 20 passed
gate-level runs                    9 of 9 pass on the routed netlist
power                              9.74 mW at typical (internal 7.47, switching 2.25,
                                   leakage 0.013), activity on 100% of pins; the PHY's
                                   power is not in it, as its view has none
static drop                        VDD 2.77 mV (0.231%), VSS 1.14 mV (0.095%) against 3%
stand-in checks on bad inputs      lane swap, missing activity, wrong scope and a limit of
                                   0.001% each fail as they must
================================== ======================================================

The gate-level runs, power and drop ran with `make gate-sim power-ir test-standin` on the
routed netlist and finished DEF of run 008 (7 min 12 s). The PHY boundary slack uses the
parasitics of run 009. DRC took 2,037 s of run 009, LVS 1,434 s.
