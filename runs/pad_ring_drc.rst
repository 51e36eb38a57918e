Release 1.7: the grid's vias on the pads (runs 080 to 082)
==========================================================

Release 1.6's power grid put TopVia2 arrays onto the pads' own pin shapes, where the pads' layout
already joins TopMetal1 and TopMetal2 with cuts of its own. The grid's cuts overlapped and crowded
the pads' cuts and broke the kit's rules TV2.a (cut width 0.9 um) and TV2.b (cut space 1.06 um).
The sign-off command reads no cut inside a pad, so its drc passed. Release 1.7 takes those arrays
out in the power grid stage and adds the checks that look where the command does not. The runs
were made on a machine that had replaced the one of runs 001 to 079.

Run 080: release 1.6's layout again
-----------------------------------

Run 080 built commit d997e17 (release 1.6's design and flow, commit 0f31c29, with documents
since) to the GDS twice, with ``make gds PNR_THREADS=8 THREADS=4`` in the work tree and with
``make gds`` and the hand-off netlist and LEF in a clean clone. Both builds give the same finished
DEF, and the clone's netlist and LEF have the SHA-256 that release 1.6's hand-off manifest gives
(``runs/handoff/release_1.6_MANIFEST.txt``), so this machine builds release 1.6's layout. The GDS
differs from the manifest's only in its header, which carries the time of writing.

The grid's via arrays that lie on a pad's pin shapes, by the GDS's via cells:

============================================ ========================================== ======
via array                                    where                                      count
============================================ ========================================== ======
35 TopVia2 cuts in a row, 70 um by 3 um      outer pin strip of the VDD, VSS and        16
                                             analog pads
33 by 7 TopVia2 cuts, 15 um by 65 um         core-side TopMetal2 pin of the VDD pads    6
============================================ ========================================== ======

``make cut-clash`` on that GDS (``checks/cut_clash.py``)::

    TopVia2: 16799 via cuts, 135506 cell cuts, 1736 overlapping, 3512 pairs closer than 1.06 um at
      (2216.240, 2488.500); (2214.260, 2488.500); (2212.280, 2488.500); (2210.300, 2488.500): FAIL

Via1 to Via4 and TopVia1 had no overlap and no pair under their cut space. ``make
pad-ring-drc`` on the same GDS (``checks/pad_ring_drc.py``, 14 windows and the 15 pad ring cells
alone)::

    cell bondpad_70x70 alone: markers found, 144 markers of its own
    (the other 14 pad ring cells alone: no markers)
    FAIL Pad.d1R: 45 markers at (141.930, 532.997); (329.457, 141.930); (329.457, 141.930);
      (141.930, 959.997); (141.930, 1243.997) um
    FAIL TV2.a: 2728 markers at (294.940, 408.320); (292.960, 408.320); (290.980, 408.320);
      (287.020, 408.320); (285.040, 408.320) um
    FAIL TV2.b: 6800 markers at (289.000, 407.340); (292.960, 407.340); (283.060, 407.340);
      (287.020, 407.340); (285.040, 407.340) um
    not counted, the cell's own (its run alone gives them): Pad.kR in bondpad_70x70: 2208 markers
    not counted, as by the sign-off command: Pad.fR_M2 ... Pad.fR_TM2 where a bond pad meets
      its I/O cell: 359 markers
    pad_ring_drc: 9573 markers counted, 2208 the cells' own, 359 at bond pad seams,
      41258 outside the windows' own parts: FAIL

The TV2.a and TV2.b markers lie on the 22 arrays of the table above, among them markers at
(141.5, 357.3), (377.6, 2345.0) and (1700.9, 141.5) um.

Run 081: the fix
----------------

Commit 2ec3966 removes, after the grid's second pass, every grid via that lies wholly inside a
pad's pin shapes of its net on both of the via's layers. The power grid stage reports ``22 via
arrays taken off the pads' own pin shapes``. Run 081 built the head (2ec3966 with the checks of
ff85c1d) to the GDS with ``make gds PNR_THREADS=8 THREADS=4``. Its finished DEF has the same
placed cells and the same signal nets as run 080's; the decap cells are the same cells at the
same places with other instance names. Stage timing equals run 080's (setup +0.19 ns and hold
+0.10 ns at 115 MHz with extracted wires, ``12_hold/summary_extracted.rpt``).

================================================ ==================================================
check on run 081's GDS                           result
================================================ ==================================================
``make cut-clash``                               PASS: TopVia2 14,853 via cuts, 0 overlapping, 0
                                                 pairs under 1.06 um; the other cut layers as in
                                                 run 080
``make pad-ring-drc``                            FAIL: 45 markers of Pad.d1R, a recommended rule,
                                                 and no other (below)
the command at 115 MHz, ``--only drc,lvs``       drc passed 3 of 3 (359 Pad.fR markers noted where
                                                 a bond pad meets its I/O cell), lvs 26 of 26
``make mask-compare`` against run 080            TopVia2 changed (152,313 to 150,367 shapes);
(``MASK_ALLOWED=TopVia2``)                       TopMetal1 and TopMetal2 drawn shapes 22 fewer
                                                 each, 9,210 um2 less (the removed arrays' own
                                                 metal)
``make mask-xor`` against run 080                PASS: TopMetal1 and TopMetal2 merged equal;
                                                 TopVia2 differs (1,930 polygons, 1,025 um2)
================================================ ==================================================

So the change touches the TopVia2 mask alone: the arrays' metal lay inside the pads' pin metal,
and the union of each metal layer is unchanged.

The pad ring DRC on run 081's GDS::

    cell bondpad_70x70 alone: markers found, 144 markers of its own
    (the other 14 pad ring cells alone: no markers)
    FAIL Pad.d1R: 45 markers at (141.930, 532.997); (329.457, 141.930); (329.457, 141.930);
      (141.930, 959.997); (141.930, 1243.997) um
    not counted, the cell's own (its run alone gives them): Pad.kR in bondpad_70x70: 2208 markers
    not counted, as by the sign-off command: Pad.fR_M2 where a bond pad meets its I/O cell: 189 markers
    not counted, as by the sign-off command: Pad.fR_M3 ... Pad.fR_TM2: 34 markers each
    pad_ring_drc: 45 markers counted, 2208 the cells' own, 359 at bond pad seams,
      38568 outside the windows' own parts: FAIL

What is left, all of it recommended rules of the kit's extra rules:

* **Pad.d1R** (recommended pad opening to Activ space 11.2 um), 45 markers, counted: the bond
  pads' openings lie within 11.2 um of the Activ of the I/O cells, which starts 1.93 um inside
  the cells' outer edge. The signal bond pads stand against their cells and the supply bond pads
  4.5 um clear (the plan, Pads). Meeting the rule needs every bond pad's opening about 9.3 um
  clear of its cell's edge, and so a bridge at every signal pad, a change of the pad ring that release 1.7 does not
  make. It stays open.
* **Pad.kR** (recommended: no TopVia2 under a pad opening), inside the flow platform's
  ``bondpad_70x70``, which gives the same markers alone. Listed, not counted.
* **Pad.fR** (recommended exit length of 7 um) where a bond pad meets its I/O cell: the 359
  markers that the command notes and does not count.

The windows are the check's own work, and a window cut can make markers that the whole chip
does not have. Each window owns part of the frame and is cut with 50 um round it, and a marker
counts only in the window that owns its centre. In run 081, 38,568 markers fell outside the parts
that their windows own, most of them where a cut ends cells of the core or the SRAMs. A first
version of the check cut the seal ring with the windows, and Seal.n (an unbroken passivation ring
round the seal ring) then fired at the die corners; with the whole seal ring in every window it
does not. Markers centred on the core side of the frame's line (350.62 um from the die edge) are
left to the command, whose drc covers the core with the main deck and the extra rules in these
runs.

``make test-pad-ring-drc`` builds the kit's VDD pad on a small die as drawn and with a TopVia2
cut, in a via cell, that overlaps the pad's own outer row. The DRC passes the first (no markers,
the pad alone has none) and fails the second with TV2.a at (340.225, 141.500) and TV2.b at
(341.225, 141.500); the cut comparison fails the second at TopVia2 (1 overlapping cut). It runs
in CI.

Run 082: release 1.7
--------------------

Run 082 is release 1.7's run: a clean clone of commit e9d4e88 with an empty build folder and the
lock beside it, ``make signoff RECORD=--record PNR_THREADS=8 THREADS=4 SIGNOFF_CORES=8`` and then
``make handoff``. A first start, on a commit that ed74efd and e9d4e88 replaced, was stopped when
CI found the pad ring DRC handing the kit's runner relative paths, and a second start was stopped
and begun again with an empty build folder after a process of the first wrote into it. Run 082's
finished DEF equals run 081's, byte for byte, and its GDS gives ``make
mask-xor`` against run 080's the same result as run 081's. The verdicts::

    SIGNOFF OPEN munnar_chip (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN munnar_chip_115 (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, rebuilt, levels, faults, record

The open rows are the command's tool rows, tried again: its gate-level netlist still stops on the
PHY model's lane check (``PHY lane pins read 101110 where the lane pads carry 101010`` in gatesim,
``101111`` against ``101100`` in the power workload). Both levels' drc passed 3 of 3 with the 359
Pad.fR markers noted, and lvs 26 of 26. The command's figures and the project's stand-ins:

================================ ====================== ======================
figure                           100 MHz                115 MHz
================================ ====================== ======================
setup, worst / off the PHY       +1.534 / +1.549 ns     +0.230 / +0.245 ns
hold at fast / PHY controls      +0.103 ns              +0.103 / +0.153 ns
PHY boundary, own check          1.518 / 0.143 ns       0.214 / 0.143 ns
gate-level runs, synth / routed  12 of 12, 13 of 13     12 of 12, 13 of 13, and 12 of 12
                                                        routed at 9.091 and 8.333 ns
power by report_power            7.8999 mW              8.806 mW
with the SRAMs' estimate         12.327 mW              13.567 mW
static drop VDD / VSS            0.109% / 0.103%        0.123% / 0.118%
spare hop                        +1.256 ns at 213 um    costs 0.465 ns
================================ ====================== ======================

Timing, power and the spare figures equal run 079's. The drop on VDD reads 0.001 points more than
in run 079 at each grade. The drop analysis feeds VDD on the VDD pads' core-side TopMetal2 pins,
where six of the arrays were taken out; the change was not traced further.

The pad ring checks in the release run::

    pad_ring_drc: 45 markers counted, 2208 the cells' own, 359 at bond pad seams,
      38568 outside the windows' own parts: FAIL
    FAIL Pad.d1R: 45 markers at (141.930, 532.997); (329.457, 141.930); (329.457, 141.930);
      (141.930, 959.997); (141.930, 1243.997) um
    TopVia2: 14853 via cuts, 135506 cell cuts, 0 overlapping, 0 pairs closer than 1.06 um: ok
    cut_clash: PASS

the same as run 081's. ``make signoff`` therefore ends with a failure, the pad ring DRC's listed
miss on Pad.d1R; every other step passed.

``make handoff`` passed, and its manifest is ``runs/handoff/release_1.7_MANIFEST.txt``, every file
written at commit e9d4e88 with the tree unmodified. Its LEF equals release 1.6's, and its netlist
differs from the netlist of run 080's clone only in 1,128 lines that name decap cells: with the
names taken out, both hold the same decap lines. ``runs/signoff.csv`` did not change, as every
figure that the command recorded equals run 079's. The picture of the finished layout is
``runs/release_1_7_chip.png`` (``runs/release_1_7_chip_small.png``); run 082's picture of the
placed cells is byte-equal to ``runs/release_1_6_cells.png``.
