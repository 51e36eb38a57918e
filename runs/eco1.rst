ECO 1: the link CRC error counter on the routed chip of 1.0
===========================================================

Release 1.1 adds the status field ``crc_errors`` as an ECO on the routed database of release 1.0
(``build/flow/10_route/route.odb``, rebuilt by ``make route`` from the 1.0 scripts). The patched
copy is synthesized with the 1.0 script, and ``flow/scripts/eco_stage.tcl`` copies the cones of
the changed registers from that netlist into the database. Runs 024 to 028 were made on working
trees before the stage landed in commit ae9d9f6, whose scripts rebuild run 026's layout byte for
byte. Runs 029 and 030 were made from commits.

.. image:: eco1_chip.png
   :width: 480

The picture is ``build/eco1/flow/16_gds/chip.png`` from ``make eco-gds``
(``flow/scripts/eco_picture.py``). Each new cell is marked by a red square of at least 14 um. The
counters and their snapshot sit in the spine beside ``ignored_packets`` and ``ecc_corrected``,
the ring's new next-state gates in the channel that the ring registers use, and
``crc_line`` with the CRC compare near the packet unit.

How the stage finds the change
------------------------------

The stage reads the patched netlist beside the database. A register that the database lacks is
new, and a register of the netlist whose next state reaches a new one is rebuilt. Every cone
stops at registers, macros, pads and the RTL's own kit cells (the reset bypass and the ring's
clock mux keep their names in both netlists). The netlist's own buffers are left out of the
copy, since they only serve that netlist's fanout.

========================================== ======================================================
registers                                  change
========================================== ======================================================
``u_core.u_rx.crc_line``                   new, the record of a selected RAW10 line in flight
``u_core.u_regs.crc_errors[4:0]``          new, the saturating counter
``u_core.u_regs.held_crc_errors[4:0]``     new, its snapshot copy
``u_core.u_ring.ring[254:250]``            rebuilt, they load snapshot bits 95:91 (0 in 1.0)
========================================== ======================================================

The copy holds 113 gates with 80 inputs. Each input joins the net that the same register or pad
pin drives in the database. Where that net is a buffered tree (the reset from
``u_reset_sync.bypass``, the scan enable behind its pad's delay cell, a few register outputs), the
pin joins the nearest leaf of the same polarity with a spare load. All leaves of
``u_rx.parsed_crc_low_valid`` were full, so five pins went onto its root and one leaf, and repair
buffered them. Without their new next state, 16 gates of the ring (``u_core.u_ring._2279_`` to
``_2294_``) were left without a load and were swept. They and the 11 new sinks are the
exceptions of the ``[frozen]`` table.

The new registers are built as their scan twins (the scan pairs of the 1.0 settings) and go onto
the chains where they lengthen the scan wires least, never behind a synchronizer's first stage
and never next to a ring register. The chains grow from 1113/1112/1112/1112 to exactly 1,115 each,
and ``chains.txt`` is written in the form of the 1.0 stitch stage. Each register joins the
nearest clock leaf with a spare load among those that drive registers of its own module
straight from the ``clk_ref`` pad. The stage then traces every new clock pin back to the pad and
stops on any cell but a tree buffer. ``make test-eco-clock-leaf`` moves ``crc_line`` onto a
leaf behind the CORDIC's clock gate, one behind the unwrap's and the ring's ``sck`` leaf in turn::

    PASS 11 new registers on ungated leaves (0 faults)
    PASS ... on clknet_leaf_147_u_core_u_cordic__1292_ of u_cordic: ... behind the clock gate u_core.u_cordic.u_gate.gate
    PASS ... on clknet_leaf_50_u_core_u_unwrap__0213_ of u_unwrap: ... behind the clock gate u_core.u_unwrap.datapath_gate.gate
    PASS ... on clknet_leaf_41_u_core__1013_ of u_ring: ... behind the clock mux u_core.u_ring_clock_mux.mux
    4 passed, 0 failed

Every 1.0 cell is locked around each legalization, kept from sizing during repair, and the stage
fails if one of them moved or changed. The incremental route rerouted the 94 changed nets and
routed with 0 violations and 0 antenna violations.

Runs
----

Before the ECO was built, two frozen-only runs compared the 1.0 layouts with each other.
With the routed DEF as start and the finished one as layout, the 45,328 filler cells between them
counted as ``cells_added=0``, and the reverse gave ``cells_removed=0``. The check does not count
fillers, so either DEF would give the same figures, and the start is the routed DEF, which is
where the ECO begins. A frozen run on the first ECO layout (run 024) then failed as it had to::

    fail placement: 16 changes: u_core.u_ring._2279_ (removed), ...
    fail clock_tree: 11 changes: u_core.u_regs.crc_errors[0]$_DFFE_PN0P_ (added), ...

and the ``except`` list takes these 27 names as the check prints them.

Run 025 passed the ten layout and logic checks on run 024's layout, which had 144 added cells.
Its before-repair report showed the scan enable pad with a fanout of 12. The pad drives a delay
cell from the 1.0 hold repair ahead of its buffer tree, and the stage had taken the pad's net for
an unbuffered one and hung the 11 scan enables on it. The stage now traces trees through delay
cells, and it counts antenna diodes in a leaf's fanout as the timer does. Run 026 is the
layout that followed, with 139 added cells, and run 027 passed the same ten checks on it.

Run 028 is the whole sign-off of run 026's layout::

    SIGNOFF FAIL munnar_chip_eco1 (not signed off): 24 passed; failed: bench, coverage, mutants, record; open: gatesim, power, ir

Every layout check passed, DRC with 0 markers counted and LVS 26 of 26 among them. The three open
checks are the command's netlist fault of the pending list. Bench, coverage and mutants fail on
one test::

    fail run/test=ecc_crc: BENCH FAIL (4 errors), after: [3337560.0 ns] ERROR ecc_crc: reserved status bits are set

The patch holds only its RTL part, so the 1.0 testbench still reads bits 255:251 as reserved
while the patched design now counts CRC errors there. The testbench part of the patch will
fix that, and it does not touch the layout. The record check fails because
``runs/signoff.csv`` has no row for ``munnar_chip_eco1`` yet, so that needs a run with
``--record``.

==================== ===================== ===============
figure               1.0 (sign-off)        ECO (run 028)
==================== ===================== ===============
cells_added          n/a                   139
cells_removed        n/a                   16
cells_resized        n/a                   0
cells_moved          n/a                   0
nets_rerouted        n/a                   310
placed cells         28,761                28,884
cell area (um2)      506,450               508,188
setup func slow      +1.372 ns             +1.371 ns
setup func fast      +2.443 ns             +2.442 ns
setup shift slow     +12.927 ns            +12.929 ns
setup shift fast     +16.408 ns            +16.408 ns
hold func slow       +0.361 ns             +0.371 ns
hold func fast       +0.051 ns             +0.055 ns
hold shift slow      +0.361 ns             +0.371 ns
hold shift fast      +0.051 ns             +0.055 ns
clock skew           0.190 ns              0.190 ns
chains               1113/1112/1112/1112   1115 each
==================== ===================== ===============

The 1.0 figures are the command's on ``build/flow/11_finish/final.def`` (``--only slack`` and
``--only clocks,placement``). ``nets_rerouted`` is the command's count. The stage itself destroyed
the wires of 94 nets, and the router changed the others as neighbours. On the global routes'
estimate the worst slack into the new and rebuilt registers is +3.21 ns setup at slow and
+0.15 ns hold at fast, and the worst paths of the chip are those of 1.0.

The scan shift simulation of 1.0 (``tools/sim_scan_shift.sh``) ran unchanged on ``eco.v`` with
the ECO's ``chains.txt`` and gave 20 passed, 0 failed over the four chains of 1,115.

Runs 029 and 030
----------------

Run 029 was the whole sign-off of the same layout with the whole patch (commit 23fe3af, in the
working build folder). The testbench part of the patch added the runs ``crc_count`` and
``crc_timing`` and checks ``crc_errors`` after every measurement, so bench, coverage and mutants
passed. Only record failed, because ``runs/signoff.csv`` still had no row for the ECO::

    SIGNOFF FAIL munnar_chip_eco1 (not signed off): 27 passed; failed: record; open: gatesim, power, ir

Run 030 is the release run of 1.1: a clean checkout of commit 45f8ae1 with an empty build
folder, ``make eco-signoff RECORD=--record`` (2,242 s, which rebuilt the 1.0 routed database,
the patched copy and the ECO), then ``make eco-handoff`` (151 s). It gave the same verdict as
release 1.0::

    SIGNOFF OPEN munnar_chip_eco1 (not signed off): 27 passed; open: gatesim, power, ir; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
        note: not a full proof: 57 of 15879 compare points rest on 20000 random cycles (u_core.u_fit.product_high[10], ...)

Its layout figures equal those of run 028 (139 cells added, 16 removed, 0 resized, 0 moved, 310
nets rerouted, setup +1.371 ns, hold +0.055 ns). Coverage is 99.73% of lines and 99.24% of
branches, and the mutants 26 of 30 and 20 of 20 in control logic, with the same four survivors
as 1.0. The project's own checks on the ECO database (``make eco-checks``, run by
``make eco-signoff``) all passed:

================================ ============================================================
check                            run 030
================================ ============================================================
PHY keep-out and isolation       9 of 9
PHY boundary slack               32 of 32; worst slow setup 1.343 ns (``en``), worst fast hold
                                 0.126 ns (``settle[4]``)
clock targets                    15 of 15; utilization 51.5%, ``clk`` port skew 0.086 ns
floorplan and scan               pass; 4,460 scan flops in chains of 1,115 each
scan shift                       20 passed, 0 failed
gate-level runs                  11 of 11 on the synthesized patched copy, 12 of 12 on the ECO
                                 netlist
four-state                       37 of 37; the copy without a reset fails as it should
power and static drop            9.75 mW at typical; VDD and VSS 1.56 mV (0.130%)
stand-in self-tests              lane swap fails on both netlists; power tests 3 of 3
hand-off                         the same 30 files as 1.0's; pad list 4 of 4
================================ ============================================================

Not run in these runs: the self-tests of the 1.0 layout checks (``make test-checks`` and
``make test-check-floorplan``) on the ECO database. ``make test-eco-equivalence`` and
``make test-eco-pad-list`` were run once on the same layout in a working build folder (the
equivalence job failed on the spoilt netlist with no answer, exit 2, and the pad check failed
on two swapped pads), not in run 030.
