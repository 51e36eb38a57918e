Revision D closed at 115 MHz (runs 070 to 075)
===============================================

Revision D's flow closes at 8.696 ns and the 100 MHz level signs the same layout. The plan's
section on the closure at 115 MHz describes the moves. These runs decided them, each in a build
folder of its own in the working tree, and run 075 is the release run.

Run 070: first placement at 8.696 ns
------------------------------------

Run 070 built the head's RTL, without the pad registers, with the grade's constraints, the setup
margin of 0.25 ns, the tie nets kept out of the placement's repair and the early SRAM clocks, up
to the global route. Synthesis first read the two grade files apart and timed 10 ns (``the clock
of 10.00 ns is missed``), so the flow now joins them into one file. The global route's own
timing, with the project's session on the placed wires for the groups:

============================== ============ ==============================================
path                           run 070      note
============================== ============ ==============================================
east outputs                   -0.42 ns     ``stat_error``, ``proj_freq[1]``; the pads' wires
PHY controls                   +0.17 ns     ``lane_en[1]``, behind a hold cell of a scan path
row solver                     +0.31 ns     ``accumulator[46]``
SRAM reads                     +0.43 ns     ``ACC0`` and ``ACC1``
hold at fast                   +0.11 ns
============================== ============ ==============================================

The SRAMs came 0.12 to 0.35 ns early, every one inside its window. The repeaters that drive
nothing or sit on a tie cell went from 33 (run 068) to none of the placement's, and the floorplan
check failed on all four chains because repair had buffered ``test_mode`` in front of the
``scan_out`` gates. The check now follows buffers and inverter pairs there, and its test opens one
gate from ``scan_en`` through a buffer and sees that chain fail.

Hold cells by where they end, at the global route:

================================ ========= ========= =========
hold cells ending at             run 068   run 070   run 071
================================ ========= ========= =========
scan inputs (``SCD``), in shift  285       353       1
SRAM inputs                      100       85        63
other endpoints                  190       124       102
other hold cells (chains)        68        57        26
all                              643       619       192
================================ ========= ========= =========

Run 071: pad registers, PHY registers, chains in the tree's order
-----------------------------------------------------------------

Run 071 took the pad registers of the RTL, placed them and the PHY's launch and capture registers
beside their pins before the stitch, and ordered the chains by the tree. The first tree's PHY fix
overshot with a delay cell alone (+0.112 to -0.119 ns against an aim of -0.06 ns, which the offset
check failed), so the fixer also tries one level up with a delay cell, which gave -0.011 ns. The
ring's reset tree stopped on the new netlist, where synthesis feeds ``started``'s reset gate
through an inverter of ``rst_n``; the tree builder now takes such an inverter as logic.

Without places of their own two PHY launch registers were legalized 380 um north of the keep-out
(``term_en[1]`` and ``term_en[2]``, -0.25 ns at the global route); beside the keep-out all twelve
controls kept +0.22 to +0.27 ns there. The project's boundary check after the tree read setup
+0.180 ns and hold +0.232 ns, a window of 0.41 ns.

The 115 MHz level's ``--only slack,electrical`` on the finished chip gave setup +0.231 ns and hold
+0.081 ns, and failed electrical on one pin: ``clkbuf_0_u_core_u_acc__0257_/X`` drove 9 loads
against 8, because the second tap of ``ACC3``'s clock had joined that net. A tap now keeps the
upstream net within the tree's fanout.

Run 072: both levels in full
----------------------------

Run 072 is run 071 with the fanout held. ``ACC3`` then stays at 0.113 ns, one level up; the other
six macros came 0.31 to 0.36 ns early, and ``ACC0`` and ``ACC1`` stay at 0.03 ns. The command's
verdicts, with the pending list of that day:

* 115 MHz: ``SIGNOFF FAIL munnar_chip_115 (not signed off): 25 passed; failed: mutants, gatesim,
  power, ir, record``. The level had no pending rows yet and no recorded figures, so its tool rows
  failed and its record check had nothing to compare.
* 100 MHz: ``SIGNOFF FAIL munnar_chip (not signed off): 25 passed; failed: record; open: mutants,
  gatesim, power, ir``. The record check compared with run 068's figures (wire length and excepted
  endpoints differ).

Mutants: 25 of 30 caught against a bar of 26, with 2 more proved equivalent by the command, which
now proves survivor 29 itself. The new survivor 9 inverts the soft-reset value of ``out_error``,
which shows at the ``stat_error`` pin while ``soft_reset`` is held. No testbench run reads the pin
then, and the testbench is locked for this release, so the miss is listed in the pending list.

============================== ================================= ================================
figure                         100 MHz                           115 MHz
============================== ================================= ================================
setup at slow                  +1.424 ns (``spi_miso``, on sck), +0.229 ns (PHY ``settle[2]``),
                               +1.533 ns on ``clk``              +0.341 ns off the PHY
hold at fast                   +0.093 ns (``PHM3/A_DIN[6]``)     +0.093 ns, +0.201 ns at the PHY
east outputs                   +2.08 to +2.51 ns                 +0.781 to +1.205 ns
power, run 030's method        7.830 mW                          8.720 mW
static drop, VDD and VSS       0.261%, 0.102%                    0.297%, 0.116%
gate-level runs                12 of 12 synthesized, 13 of 13    12 of 12 synthesized and 13 of 13
                               routed                            routed at 8.696 ns
============================== ================================= ================================

Run 072's 7.830 mW was close to the bound of 7.90 mW. Its chains, in the order of a walk that took
each node's children by place, stepped 157 mm between chained registers, against 90 mm for the
stitch's order by place, and each step lengthens an output net that switches in operation.

Run 074: the nearest child first
--------------------------------

Run 074 walks the tree taking at each node the child nearest the last register. The steps came
to 110 mm, and the hold cells at scan inputs stay at 1 (264 hold cells on the finished chip,
against 272 in run 072). Run 074 built the GDS only; run 075 is the same flow from a clean
checkout, and its finished chip holds the same hold cells.

Run 075: the release run
------------------------

Run 075 is release 1.5's run: a clean clone of commit 401be32 with an empty build folder and the
specification lock beside it, ``make signoff RECORD=--record PNR_THREADS=8 THREADS=4
SIGNOFF_CORES=8`` and then ``make handoff``, both ending with exit 0 after 1 h 42 min in all, on
eleven cores beside CI's run on four. runs/signoff.csv holds its figures under ``munnar_chip`` and
``munnar_chip_115``, and runs/handoff/release_1.5_MANIFEST.txt is its hand-off manifest (37 files
and the manifest). The command's verdicts and figures:

.. code-block:: text

   SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: mutants, gatesim, power, ir;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=22938 cell_area_um2=5.2806e+05 wire_length_um=1.6202e+06 period_ns=10
     setup_slack_ns=1.3942 hold_slack_ns=0.085013 timed_endpoints=32663 exceptions=12
   SIGNOFF OPEN munnar_chip_115 (not signed off): 25 passed; open: mutants, gatesim, power, ir;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=8.696 setup_slack_ns=0.1979 hold_slack_ns=0.085013 timed_endpoints=32663
   mutants all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   port_skew/func/slow_1p08V_125C/clk: 0.043432 ns (at most 0.5), u_core.u_seq.out_step$_DFF_PN0_/CLK
     at 1.918, mean 1.874; 0 of 8 port registers over

The lock check passed at both levels. At 115 MHz the PHY's controls keep +0.198 ns of setup
(``settle[2]``) and +0.225 ns of hold (``lane_en[0]``), the worst path off the PHY is an ``ACC1``
read at +0.355 ns, and every PHY pin is met at both corners in the project's boundary check on the
command's wires (32 of 32 at each grade). The clock targets check gives each SRAM's offset at both
corners: at slow ``ACC2``, ``PHM0`` to ``PHM3`` 0.27 to 0.28 ns, ``CAL`` 0.36 ns, ``ACC3`` 0.08 ns
and ``ACC0`` and ``ACC1`` 0.00 ns early.

The project's checks of ``make signoff`` all passed: power at 100 MHz 7.830 mW (12.258 mW with the
SRAMs' access-count estimate), at 115 MHz 8.720 mW (13.485 mW) from the routed workload at
8.696 ns, drop VDD 0.240% and VSS 0.104% at 100 MHz and 0.274% and 0.118% at 115 MHz, the spare hop
+0.888 ns at 100 MHz (0.771 ns through a spare 271 um away) and at 115 MHz 9,100 of 9,630 endpoints
keeping its cost plus 0.15 ns, scan shift 20 of 20, gate-level runs 12 of 12 synthesized and 13 of
13 routed at 10 and at 8.696 ns, and 12 of 12 routed at 9.091 and 8.333 ns.

East outputs before and after
-----------------------------

``make grade-baseline`` on run 075's chip, the project's session at slow on the command's wires,
with the command's slack at both periods (run 062's breakdown is in grade_115_baseline.rst):

============= ================== ========= ======== ===== ===== ======= =========== ============
output        launch             insertion clk to Q wire  pad   arrival run 062     run 075
                                                                        8.696 ns    10 / 8.696 ns
============= ================== ========= ======== ===== ===== ======= =========== ============
proj_step     ``out_step``       2.028     0.389    0.586 4.649 7.652   +0.261      +2.074 / +0.770
proj_phase[0] ``out_pattern[0]`` 2.012     0.448    0.420 4.709 7.589   +0.358      +2.130 / +0.826
proj_phase[1] ``out_pattern[1]`` 2.027     0.724    0.019 4.795 7.565   +0.349      +2.152 / +0.848
proj_freq[0]  ``out_pattern[2]`` 2.027     0.656    0.014 4.726 7.423   +0.138      +2.295 / +0.991
stat_error    ``out_error``      2.023     0.330    0.362 4.650 7.365   +0.008      +2.353 / +1.049
stat_ready    ``out_ready``      2.012     0.621    0.010 4.694 7.337   +1.036      +2.381 / +1.077
proj_freq[1]  ``out_pattern[3]`` 2.027     0.583    0.006 4.654 7.270   -0.050      +2.448 / +1.144
cam_trig      ``out_trig``       2.012     0.571    0.004 4.643 7.230   +0.922      +2.487 / +1.183
============= ================== ========= ======== ===== ===== ======= =========== ============

The wire from a pad register to its pad is now 0.004 to 0.59 ns, against 0.07 to 1.47 ns. The pad registers are
clocked as the other registers are: the command's clocks check puts them within 0.043 ns of the
registers' mean. ``proj_step`` keeps the ``strap[3]`` gate in its wire, and ``proj_phase[0]``'s register
sits in the upper channel, 337 um from its pad.

Area
----

================================ ============== ============== ==============
um2, the check's count           run 068        run 072        run 075
================================ ============== ============== ==============
cells with spares                525,973        528,370        528,059
spare clusters                   18 (27,205)    20 (30,228)    20 (30,228)
cells without spares             498,768        498,142        497,831
bound (54% of the free core)     532,558        532,558        532,558
left under the bound             6,585          4,188          4,499
================================ ============== ============== ==============

The signal trees keep about 50 buffers above their fanout floors (reset 540 leaf buffers against
523, scan enable 573 against 559, ring reset 40 against 37), which the leaf diameter of 120 um
holds apart. They were left as they are, since the layout is within the bound without them.
