Release 1.6: a start during an abort's return (runs 076 to 079)
================================================================

Release 1.5 accepted a start whenever no measurement accumulated. After an abort the projector is
brought back to pattern 0 by a return step, and a start that came before that step raised
``cam_trig`` at once, so frame 0 of the new measurement was exposed at the aborted measurement's
pattern and no status bit showed it. Release 1.6 drops such a start and sets ``start_dropped``
(the interface, Start, abort and overlap). The same runs narrow the register ring's crossing
entry. The runs were made on a machine that had replaced the one of runs 001 to 075, so run 076
first rebuilt the head's layout and compared it with run 075.

Run 076: the head's layout again, and the ring's crossings
-----------------------------------------------------------

Run 076 built commit 05b31a0 up to the GDS (``make gds BUILD=build/base PNR_THREADS=8
THREADS=4``) and timed it with the command's ``--only slack,electrical`` at 115 MHz. It gives
setup +0.1979 ns and hold +0.0850 ns, the figures of run 075, so the new machine builds the same
layout.

On that layout the command's crossings check ran at both levels with the ring's entry naming its
sources and destinations (``u_core.u_regs.held_*``, ``u_core.u_regs.ring_armed``, ``u_core.vc``
and ``u_core.lane_swap`` into ``u_core.u_ring.ring*`` and ``u_core.u_ring.started``). Both passed
11 of 11 with nothing unlisted. The crossings that the entry takes, from ``crossings.tsv``:

=========================================== ============================== =====
source                                      destination                    bits
=========================================== ============================== =====
``held_memory``, ``held_progress``,         ``ring``                       120
``held_rows``, ``held_counters``,
``held_crc_errors``, ``held_means``
``vc``, ``lane_swap``                       ``ring``                       3
``ring_armed``                              ``ring`` (enable)              288
``ring_armed``                              ``started``                    1
=========================================== ============================== =====

Run 077: the entry on a probe netlist
-------------------------------------

A copy of the RTL in which the snapshot reads ``crc_errors`` in place of ``held_crc_errors`` was
synthesized and floorplanned (``make floorplan BUILD=build/probe/flow
DESIGN_JSON=build/probe/design.json``, with ``design.json``'s files pointed at the copy), and the
crossings check ran on its floorplan DEF with each entry:

================================ ============================================================
entry                            crossings check on the probe
================================ ============================================================
``u_core.u_regs.*`` (05b31a0)    pass, 11 of 11
named sources (3a80490)          fail: 5 crossings with no entry, ``crc_errors[0]`` to ``[4]``
                                 into ``ring[250]`` to ``[254]``
================================ ============================================================

Run 078: the fix's layout
-------------------------

The fix refuses a start while ``return_waiting`` or ``step_gap`` is set, from the edge on which
``stat_error`` rises to the edge before the return step's. The testbench's run ``abort_return``
times starts on the edges around that window, with and without a step pulse in progress at the
abort, and ``frame_errors`` runs the same cases, since the command takes at most twelve runs. On
release 1.5's ``step_seq.sv`` the run fails in both simulators at 10 and 8.696 ns (``make
test-abort-return``)::

    ERROR abort_return: cam_trig rose during the return, 1 edges after the abort, with a start
    copied 0 edges after the abort, the return step at 100

On the fixed RTL ``abort_return`` and ``frame_errors`` pass at 10, 9.091, 8.696 and 8.333 ns in
both simulators, and the command's bench passes 16 of 16.

Run 078 built the fixed sources (the working tree of 46d555d) up to the GDS with the same flow and
thread counts as run 076, and ran the command at 115 MHz on every check but the mutants, and the
mutants alone at both levels:

============================== ===================== =====================
figure                         05b31a0 (075, 076)    46d555d (run 078)
============================== ===================== =====================
setup at 115 MHz               +0.198 ns (076)       +0.230 ns
hold at fast                   +0.085 ns (076)       +0.103 ns
setup at 100 MHz               +1.394 ns (075)       +1.534 ns
cells by the command           22,938 (075)          22,924
cell area                      528,059 um2 (075)     526,320 um2
decaps                         1,121 pF (076)        1,113 pF
mutants                        25 of 30 (075)        26 of 30, both levels
============================== ===================== =====================

The 115 MHz level gave ``SIGNOFF PARTIAL`` with 25 passed and only the tool rows gatesim, power
and ir open. The mutants passed at both levels, and the command then asked for the pending rows
``munnar_chip:mutants:all`` and ``munnar_chip_115:mutants:all`` to be removed. The draw's survivors
are 1, 10, 13 and 30, which ``make prove-mutants`` proves equal to the RTL. Mutant 9 of this draw
is a stuck ``spi_cs_n`` pad input, caught by ``crc_count``. The mutant of release 1.5's draw that
left ``out_error`` high in a soft reset is not in it.

Run 079: the release run
------------------------

Run 079 is release 1.6's run: a clean clone of commit 0f31c29 with an empty build folder and the
lock beside it, ``make signoff RECORD=--record PNR_THREADS=8 THREADS=4 SIGNOFF_CORES=8`` and then
``make handoff``. Its finished DEF equals run 078's, byte for byte. The verdicts::

    SIGNOFF OPEN munnar_chip (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN munnar_chip_115 (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, levels, faults, record

The open rows are the command's tool rows, whose gate-level netlist stops on the PHY model's lane
check (``PHY lane pins read 101111 where the lane pads carry 101100``). The project's stand-ins:

================================ ====================== ======================
figure                           100 MHz                115 MHz
================================ ====================== ======================
setup, worst / off the PHY       +1.534 / +1.549 ns     +0.230 / +0.245 ns
hold at fast / PHY controls      +0.103 ns              +0.103 / +0.153 ns
gate-level runs, synth / routed  12 of 12, 13 of 13     12 of 12, 13 of 13
power by report_power            7.8999 mW              8.806 mW
static drop VDD / VSS            0.108% / 0.103%        0.122% / 0.118%
spare hop                        +1.256 ns at 213 um    costs 0.465 ns
================================ ====================== ======================

Power at 100 MHz is 0.070 mW above run 075's on the same workload and ends at its bound of
7.90 mW. The breakdown puts 55.8% in the registers and 27.1% in the clock network.
Its cause was not traced in this run.

The layout has 18 spare clusters of 121 cells where run 075 had 20, with every core register
within 291 um of one, and utilization is 53.4%. The SRAM clocks came out of the tree at ``ACC0`` and
``ACC1`` 0.106 ns early (window 0 to 0.15 ns), ``ACC2`` 0.296 ns, ``ACC3`` 0.100 ns (window 0.20 to
0.40 ns, under it) and the phase maps 0.31 to 0.33 ns. Run 079 did not trace why ``ACC0`` and
``ACC1`` now reach their windows.
