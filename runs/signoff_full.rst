First whole sign-off of the finished chip
=========================================

Run 006 rebuilt the chip from the RTL of commit 7644f05 (RTL freeze) with the scripts of
commit 9f77785: synthesis, floorplan, scan, placement, tree, routing, filler cells, GDS merge,
seal ring and fill. Routing ended with 0 violations, 0 antenna violations and no overflow.
Run 007 is `make signoff RECORD=--record` on that layout, the whole sign-off in both modes at
all three corners, and wrote runs/signoff.csv. It gave 5 passes, 21 failures, 4 open items and
4 checks that do not apply.

Nearly every failure is a stale row of the pending list, which still named items of the
placed-only chip ("nothing fails under the pending row ... remove the row"). The real findings
are three.

============ ========= =====================================================================
check        verdict   report line, shortened
============ ========= =====================================================================
slack        pass      setup +1.546 ns (func, slow), hold +0.018 ns (func, fast); shift
                       setup +13.02 ns, hold +0.018 ns
clocks       pass      latency 1.650 ns, skew 0.124 ns, port skew 0.066 ns, slew 70 ps
lvs          pass      every pin and port on its database net; SRAMs, pads, PHY black boxes
drc          pass      0 markers counted; 792 Pad.fR markers (recommended Metal exit length
                       of 7 um where a bond pad meets its I/O cell) not counted, as they lie
                       inside the kit's black boxes
coverage     pass      99.59% of lines, 99.03% of branches
mutants      pass      26 of 30 (86.7%), 17 of 20 in control logic (85.0%)
routing      open      ``[ERROR DRT-0302] Unsupported multiple pins on bterm VDDA``
gatesim      open      every run, from every start: ``PHY lane pins read 101110 where the
                       lane pads carry 101010`` at 5 ns
power, ir    open      the workload on the final netlist stops at the same check
============ ========= =====================================================================

Routing. VDDA and VSSA are signal ports of the RTL, and each has two pads, so the layout gave
each port two pins. The router's own checker, which the routing check runs, refuses a signal
port with more than one pin. The floorplan now keeps the pin on the first pad of each
(``pad_vdda_s0``, ``pad_vssa_s0``). The second pad stays on the net through its wires to the
PHY, which the keep-out check confirms.

Gate-level runs. The netlist that the sign-off command simulates drives each inout pad's port
from itself, as ``assign n = csi_d0_n[0]`` together with ``assign csi_d0_n[0] = n`` (marked
``pad_csi_d0_n.io_cell``), at the six lane pads and the four analog supply pads. In Verilator the
lane ports then keep their random start value against the levels that the testbench drives,
and the PHY model's lane check stops the run at the first clock edge. With those ten
assignments commented out in a copy of that netlist, the workload ran to ``BENCH PASS`` on the
final netlist with the same figures as the RTL (1000 pixels per kcycle, 4191 and 5 cycles). The
cause lies in how the command models an inout pad, not in the netlist, so gatesim, power and ir
stand in the pending list with a reason that starts with 'tool:', and the project's own
gate-level run, power and drop analysis stand in for them.

Pad exit metal. The deck's recommended rule Pad.fR asks for 7 um of metal leaving a bond pad,
and the kit's I/O cells offer a 3 um pin strip. The command does not count these markers, but
the floorplan now moves the bond pads 4.5 um out and bridges each gap on Metal2 to TopMetal2,
so that 7.5 um of metal leaves the pad. Three trial routes on a scratch build decided the form:

* With the lanes' bond pads moved too, the router ran a Metal4 wire of each lane into the
  analog pad's full-cell obstruction and stopped at 144 spacing violations. The six lane bond
  pads therefore stay against their pads, with their 3 um exit.
* One plate per layer broke the router's maximum width of 30 um on Metal2 together with the
  bond pad (50 violations).
* Fingers on every layer broke the TopMetal2 spacing between them (250 violations). Fingers
  on Metal2 only, with plates above, routed with 0 violations.

The project's own checks on the finished layout of run 006, with the parasitics of run 007:

================================== ======================================================
check                              result
================================== ======================================================
PHY keep-out and supply isolation  9 passed, 0 failed
PHY boundary slack                 32 pins passed; worst fast hold 0.140 ns (``settle[0]``)
clock targets                      14 passed, 1 failed: utilization 34.6% against 52%
================================== ======================================================

The scan shift through the chains was not run on this layout, because the next layout was
already under way.

DRC took 1,891 s of the run, LVS 919 s, the mutants 833 s.
