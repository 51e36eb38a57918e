The head's layout with the burst-end rule (runs 063 to 067)
============================================================

The head's sources carry release 1.4's function and the burst-end rule of revision D
(``doc/interface.rst``, Burst end). ``make signoff`` builds them through revision C's flow at
100 MHz. This layout is not a release. The rule itself is a few gates in ``csi_rx`` and adds no
register, but the whole netlist came out of synthesis mapped differently: 22,718 cells where run
062 had 22,620, ``csi_rx`` 105 um2 larger and the rest of the difference spread over every unit.
The layout built on it missed two of revision C's margins, utilization and power, and two flow
changes brought both back.

Utilization and the hold margin
-------------------------------

Run 063 (a clean clone of commit 5675858, ``make signoff`` with the flow of run 062) placed
535,321 um2 of cells with 19 spare clusters, 54.3% of the free core and 2,763 um2 over the
check's 54%. Against run 062 it held 405 more ``buf_1`` and 83 more ``dlygate4sd1_1``. Hold
repair after the tree found 985 endpoints under its 0.15 ns margin (run 062: 736) and inserted 820
cells (623), most of them at the scan inputs of registers that the chains join across the
spine. The detailed route then took at most 0.09 ns of that margin: the hold stage found 8
endpoints under 0.10 ns, the worst at 0.060 ns.

Two changes were judged on the finished layout of the same netlist (``make gds``, 8 threads):

===================================== ========== ======== ================ ===============
run                                   cells um2  of core  hold cells       hold stage
===================================== ========== ======== ================ ===============
063, margin 0.15 ns (as run 062)      535,321    54.3%    1,180            8 endpoints
064, margin 0.12 ns                   530,777    53.8%    about 730        22 endpoints
065, no hold repair after the tree    533,098    54.06%   about 925        2 endpoints
===================================== ========== ======== ================ ===============

Run 064's layout kept setup +1.427 ns and hold +0.073 ns in the command's timing
(``--only slack,electrical``), so the flow now repairs hold to 0.12 ns (``flow/settings.tcl``),
and the hold stage on extracted wires mends what routing takes under 0.10 ns. The census of run
062 had counted 689 hold cells above what sign-off needs (``runs/grade_115_baseline.rst``).

Power and the scan outputs
--------------------------

Run 066, a clean clone of commit 29b1a15 with the new margin, passed the utilization check
(53.8%) but drew 7.998 mW by run 030's method, over the 7.90 mW bound (run 062: 7.687 mW). The
breakdown put the rise in the pads (0.480 mW against 0.199 mW). Three ``scan_out`` pads drew
0.09 mW each, since the chains now ended on fitter registers without an enable
(``product_low[9]``, ``product_low[17]``, ``input_phase[7]``) that toggle in every cycle of the
measurement, and each pad drives 10 pF of board. In run 062 the chains had ended on registers
with an enable, and only ``scan_out_0`` showed (0.015 mW).

Which register ends a chain follows from the placement, so the stitch now drives each
``scan_out`` pad through an ``and2`` that ``test_mode`` opens (``flow/scripts/scan_stitch.tcl``).
In operation ``test_mode`` is low, so the pads stand still, and in shift the gate passes the
chain. The floorplan check follows a chain through that gate only when ``test_mode`` drives its
other input, and its self-test still sees every planted fault (``make test-check-floorplan``).

Run 067, a clean clone of commit 63e4c94 with the gate, drew 7.560 mW, 0.44 mW less than run
066, and placed 525,973 um2 (53.3%) with 18 spare clusters. The command's exceptions check
failed there, since the false path to ``scan_out`` in ``func.sdc`` now matched no path, and CI's
flow check found the four gates without supplies on the stitched chip, where the detailed
placement joined them only later. Commit 47a29a4 drops the false path, and commit 460b672
connects the gates' supplies in the stitch.

The run of record
-----------------

Run 068 is a clean clone of commit 47a29a4 with an empty build folder and the specification's
lock beside it, ``make signoff RECORD=--record`` at 8 layout threads, and runs/signoff.csv holds
its figures under ``munnar_chip``. Run 069 built commit 460b672 the same way up to the GDS and
ran CI's flow check on it: ``flow checks: constraints, endpoints, macros and supplies pass``,
and its finished DEF and routed netlist are byte for byte those of run 068 (only the stitched
chip differs, by the gates' supply connections). Run 068's figures therefore stand for the head.

The command gave::

    SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: mutants, gatesim, power, ir;
    not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=22718 ... cell_area_um2=5.2597e+05 wire_length_um=1.5311e+06
    period_ns=10 setup_slack_ns=1.42 hold_slack_ns=0.08457 timed_endpoints=32607 exceptions=12

The lock check ran (the lock lay beside the clone) and passed. ``mutants`` is open as a tool row
besides release 1.4's three: the command's own proof of survivor 29 runs past its limit on this
RTL, and ``make prove-mutants`` proves all five survivors equal (``runs/mutants.rst``). The
figures against run 062 and revision C's margins (the command's, or the project's checks marked
own):

=================================== ================= ===================== ======================
figure                              bound             run 062               run 068
=================================== ================= ===================== ======================
setup at slow, ``func``             at least +0.5 ns  +1.254 ns (output)    +1.420 ns (``PHM3`` read);
                                                                            +1.438 ns at ``proj_step``
hold at fast                        at least +0.05 ns +0.079 ns             +0.085 ns (``PHM1``
                                                                            ``A_DIN[14]``)
PHY boundary (own)                  within 0.1 ns of  1.622 ns, 0.126 ns    1.648 ns, 0.121 ns,
                                    1.595 and 0.151                         32 pins met
PHY clock offset (own)              within 0.1 ns     0.855, 0.357 ns       0.847, 0.375 ns
power, run 030's method (own)       at most 7.90 mW   7.690 mW              7.560 mW
utilization with the spares (own)   54% at most       54.0%                 53.3% (525,973 um2)
spare clusters and reach (own)      as derived,       20, 285 um            18, 293 um
                                    300 um
scan chains (own)                   four equal        4 x 1,115             4 x 1,115, shift 20 of 20
static drop (own)                   at most 3%        0.111%, 0.088%        0.122%, 0.087%
decap (own)                         reported          1,083 pF              1,052 pF
gate-level runs (own)               every run         11 and 12             12, 13, and 12 at each of 3 periods
DRC, LVS                            0 counted, pass   0, 26 of 26           0 counted, 26 of 26
=================================== ================= ===================== ======================

The spare hop on the command's endpoint slacks at 10 ns leaves +0.510 ns through a spare 284 um
away (+0.781 ns with the buffered return), against +0.5 ns.

What stays open
---------------

* The head's layout is not closed for the 115 MHz grade. The grade's moves are the next job.
* The margin of 0.12 ns was judged on this netlist. The hold stage mended 22 endpoints in run 064
  and none in run 068, within its limit of 50.
* Run 068's spare clusters (18) follow from its placement by revision C's derivation, two fewer
  than run 062 needed.
* The scan_out gates were not simulated apart. The scan shift through the routed netlist
  (test_mode high) and every gate-level run (test_mode low) passed with them.

