Revision C1: the link counters keep a count in the clearing cycle (metal-only ECO)
=================================================================================

Runs 054 to 057 built and judged release 1.4's ECO on the working tree, on a copy of run 053's
build folder (revision C, whose fingerprints it met exactly). Run 058 is the release run. The
ECO hooks eight spares of cluster 16 in front of bit 0 of the three link counters
(``eco/eco2_spares.tsv``) and routes only the new branches, on Metal2 and Metal3, with every
existing wire held.

.. image:: eco2_chip.png
   :width: 480

The picture is ``build/eco2/flow/16_gds/eco_cells.png`` of run 058 (``make eco2-picture``,
``flow/scripts/eco2_picture.py``): the used spares in red, the three counter registers in green
and the new branches in blue, on the ECO's GDS with the fill hidden.

Branch routing trials (run 054)
-------------------------------

The stage unhooks the spare inputs from their ties and the three D pins from their old nets,
cuts the wiring that led to those pins (``flow/scripts/eco2_wiring.py cut``), and routes the
branches in a session of its own, where every wire in a window 40 um round the new pins is a
blockage. Run 054 was a series of trials with four router threads.

* The first trial gave the router each tapped net's Metal2 and Metal3 shapes in the window as
  one terminal of many boxes. The router took each box as a piece of a pin to be joined, and
  left 36 violations (21 opens among the pieces, 9 shorts, 6 minimum-area markers) with
  1,904 um of wire. The terminal is now the one shape nearest the new pin, and the tapped net's
  other Metal2 and Metal3 shapes are left out of the blockages, since they are the same net.
* The second left 9 shorts on Metal2 at ``spare_c16_buf_1``, ``inv_5`` and ``inv_6``. The tie
  trunk that still serves their neighbours in the row runs across those pins, so the router
  could enter them only through it. The buffer and the inverters were taken from free pins
  (``buf_0``, ``inv_7``, ``inv_3``).
* The third routed with no violation in the window, but the extraction warned that
  ``eco2_ignored_packets_next`` touches ``net1463``, whose Metal2 crosses ``inv_6``'s output pin.
  The router had reported that pin as reachable only through a blockage and gone ahead. The stage
  now stops on any new pin under another net's Metal2 before it routes, and checks every shape of
  the touched and new nets in the window against the other nets' after the splice. ``inv_6`` was
  replaced by ``inv_4``.
* The fourth routed clean: 1,725 um on Metal2 and Metal3, 112 vias, no Via3. Six minimum-area
  markers remain at pad pins on the south edge (y = 320.5 um), far outside the window, on nets
  that the session holds as they are.

Each of the stage's own checks was then seen to fail on a spoiled input (``make
test-eco2-stage``)::

    PASS covered pin: FAIL new pins covered by other nets' Metal2: spare_c16_inv_6/Y under net1463
    PASS short: FAIL shorts: eco2_clear/net5417 on Metal2, ...
    PASS held layer in a branch: FAIL eco2_clear: uses Metal4, Via3
    PASS cut pin without wiring: FAIL spare_c16_tie_16: no wiring lands on ['spare_c16_buf_0/A']
    test_eco2_stage: 4 passed, 0 failed

The mask comparison of that layout's GDS against run 053's (fill included) gave::

    changed masks: Metal1 Metal2 Via1 Via2 Metal3
    changed allowed layers: Metal1 drawing, Metal2 drawing, Metal2 filler, Via1 drawing, Via2 drawing, Metal3 drawing, Metal3 filler
    changed held layers: none
    mask comparison: PASS

so Metal4, Metal5, the top metals and every base layer came out equal shape for shape on the
first layout, fill included.

A tie stub that ends under a held via (run 055)
-----------------------------------------------

Run 055 is ``make eco2-stage eco2-gds`` on the working tree and the command's layout checks on
it (``--only frozen,placement,routing,antenna,drc,lvs``). Frozen passed 15 of 15 with no cell
added, removed, moved or resized and 20 nets rerouted, and LVS 26 of 26. Routing and DRC found
one fault::

    fail rules/Min_Area/Metal3: 1 ...: spare_c16_tie_15 at 1276.800 1869.000 um
    fail rule/M3.d: 1 of 'Min. Metal3 area (µm²) = 0.144' at (1276.80, 1869.00) in munnar_chip

The tie net ``spare_c16_tie_15`` also runs on Metal4. The cut took its Metal3 wire up to a Via3,
which it must hold, and left that via's Metal3 landing alone. The cut now keeps any wire that
touches a held via, and run 056 passed routing (6 of 6) on the stage run again.

The whole ECO sign-off on the working tree (run 057)
----------------------------------------------------

Run 057 is ``make eco2-signoff`` on run 056's layout: the command with every check, then release
1.3's own checks on the ECO database. The command passed 27 checks, with gatesim, power and ir
open for the fault of its gate-level netlist, and record failed only because ``runs/signoff.csv``
had no row for ``munnar_chip_eco2`` yet (the release run writes it). Of the own checks one
failed::

    FAIL reset: 628 nets open to repair, such as u_core._1462_
    FAIL ring_reset: 50 nets open to repair, such as _044_
    FAIL scan_enable: 662 nets open to repair, such as pad_scan_en._1_

The finish session reads the spliced DEF, and a DEF carries no dont_touch marks, so the trees'
nets had lost theirs. The edit session now lists every mark of revision C (less the used spares
and their tie nets, which the stage frees), and the finish session sets them again, 4,053 marks.
The tree check and the spare check then passed on the ECO database. ``make test-spare-mapping``
stopped before it ran, since its database was named by a folder that the Makefile sets further
down. Both were mended before the release run.

The three sign-off rows that stand for the command's fault (gatesim, power, ir) were tried again
on revision C with ``--only gatesim,power,ir``: every run still stops at 5 ns on the PHY model's
lane check (``PHY lane pins read 101110 where the lane pads carry 101010``), so they stay.

Timing of the new paths at slow in ``func``, the command's endpoint slacks of run 053 and run 057:

======================================= ============ ============ ============ ============
endpoint                                 setup, 1.3   setup, 1.4   hold, 1.3    hold, 1.4
======================================= ============ ============ ============ ============
D of ``crc_errors[0]``                   +4.856 ns    +3.730 ns    +0.276 ns    +0.427 ns
D of ``ecc_corrected[0]``                +6.469 ns    +5.578 ns    +0.272 ns    +0.448 ns
D of ``ignored_packets[0]``              +6.669 ns    +5.657 ns    +0.273 ns    +0.445 ns
enable of the counters' clock gate       +4.383 ns    +4.203 ns    +0.484 ns    +0.484 ns
======================================= ============ ============ ============ ============

Hold is at fast. The plan expected at most 0.8 ns of setup lost on these paths, and the CRC
counter's path lost 1.13 ns: its pulse net ``net9288`` is driven by a ``buf_1`` 0.8 mm away and
took a 182 um branch, as the fitter's case of R34 showed for a ``_1`` driver. The chip's worst
path (+1.542 ns, in the fitter) and its worst hold (+0.104 ns) do not change.

The release run (run 058)
-------------------------

Run 058 is a clean checkout of commit ab359dd with an empty build folder, ``make signoff
RECORD=--record`` and then ``make handoff`` (09:55 to 11:23). Revision C came out of the same
flow equal to run 053 (``revision C check: PASS (0 differences)``, GDS layers and DEF), and its
sign-off gave 1.3's verdict. The ECO then ran on that build::

    SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN munnar_chip_eco2 (not signed off): 26 passed; open: gatesim, power, ir; not applicable: lock, rebuilt, levels, faults, record
    mask comparison: PASS
    eco2-checks: 13 steps
    test_eco2_stage: 4 passed, 0 failed
    test_spare_mapping: 7 passed, 0 failed
    test_breakdown: 8 passed, 0 failed

======================================= ==================== ====================
figure                                   revision C (053)     revision C1 (058)
======================================= ==================== ====================
setup at slow, hold at fast              +1.542 / +0.104 ns   +1.542 / +0.104 ns
cells added, removed, moved, resized     n/a                  0, 0, 0, 0
nets rerouted                            n/a                  20
changed masks                            n/a                  Metal1, Via1, Metal2, Via2, Metal3
wire length                              1,531,600 um         1,533,280 um
power, run 030's method / with SRAMs     7.650 / 12.074 mW    7.650 / 12.074 mW
static drop VDD / VSS                    0.123% / 0.106%      0.123% / 0.106%
PHY boundary setup slow / hold fast      1.595 / 0.151 ns     1.595 / 0.151 ns
spares in use                            none                 8, 86 left in cluster 16
======================================= ==================== ====================

The hand-off holds 41 files in ``build/eco2/flow/17_handoff`` with the mask list and the
fingerprints; both manifests and the mask list are copied to ``runs/handoff/``. The counter
mutant proofs were not part of the run (``make eco2-prove-counter-mutants`` takes half an hour):
on the patched copy the six of ``held_crc_errors`` are proved equal and the four of ``crc_line``
end without an answer, as on 1.3's RTL. CI on a clean clone of that commit's head gave ``ci: 24
passed, 0 failed`` in about 17 minutes, with the release run sharing the machine.
