Sign-off of the supply pad bridges
==================================

Run 010 rebuilt the layout from commit 6ce5119, with only the 22 supply bond pads moved out and
their bridges drawn after the grid. Routing ended with 0 violations. Run 011 is
`make signoff RECORD=--record` on it: 25 passes, one failure and the three tool items of the
pending list. Routing now passed, with no signal net above Metal5.

::

    FAIL  drc          3 of 4 items passed, 1860 s
            fail rule/Pad.gR: 560 of 'Min. recommended TopMetal1 (within dfpad) enclosure of
            TopVia2 = 1.40' at (2445.92, 2706.11) in munnar_chip ...

The TopVia2 arrays were not in the bridges. The grid's connection pass had put a 70 x 70 um
TopMetal1 to TopMetal2 via array on each supply bond pad, where the bond pad's own pin and the
port pin overlap. While the bond pads abutted their cells, the markers on the arrays' inner
edges fell where the bond pad meets its cell, which the command does not count. With the gap
they lie inside the pad opening. The bond pad's own layout already joins its metals, so the
power grid stage now removes every via array that lies on a bond pad (32 of them, run 012).

Run 012 rebuilt the layout from commit 4cd6762 and routed with 0 violations. Run 013 is the
whole sign-off on it.

It gave `SIGNOFF OPEN`: 26 passes, no failure, and the three tool items of the pending list.

============ ========= =====================================================================
check        verdict   report line, shortened
============ ========= =====================================================================
slack        pass      setup +1.449 ns (func, slow), +13.09 ns (shift); hold +0.044 ns (fast)
clocks       pass      latency 1.721 ns, skew 0.118 ns, port skew 0.062 ns
drc          pass      0 counted; 359 Pad.fR markers where the signal bond pads meet their
                       cells, inside the kit's cells, not counted
lvs          pass      26 of 26
routing      pass      6 of 6, no net above Metal5
coverage     pass      99.59% of lines, 99.03% of branches
mutants      pass      26 of 30 (86.7%), 20 of 20 in control logic
gatesim,     open      ``PHY lane pins read 101110 where the lane pads carry 101010`` from
power, ir              every start, the tool fault of the pending list
============ ========= =====================================================================

DRC took 1,944 s of the run, LVS 1,022 s and the mutants 874 s.

The project's own checks, from `make signoff`:

============================== ========================================= ===================
check                          run 011 (layout 010)                      run 013 (layout 012)
============================== ========================================= ===================
PHY keep-out and isolation     9 passed, 0 failed                        9 passed, 0 failed
PHY boundary slack             32 pins passed                            32 pins passed
clock targets                  14 passed, 1 failed (utilization 34.7%)   14 passed, 1 failed (34.7%)
scan shift                     4 chains, 20 passed                       4 chains, 20 passed
gate-level runs                9 of 9 on the routed netlist              9 of 9
power (typical)                9.78 mW                                   9.78 mW
static drop VDD / VSS          2.44 mV (0.203%) / 1.10 mV (0.092%)       2.44 mV / 1.10 mV
stand-in checks on bad inputs  all fail as they must                     all fail as they must
============================== ========================================= ===================

The next layout build (run 012) rewrote the finished DEF two seconds before the power and drop
analysis of run 011 wrote its report. That analysis reads the DEF at its start, some minutes
earlier, but the overlap is noted here, and the figures of run 013 come from a run that no
build overlapped.
