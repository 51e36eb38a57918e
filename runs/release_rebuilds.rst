Rebuilds of releases 1.0 to 1.4
===============================

Each release was built once more from its own commit with the commands of the README, in a git
work tree of its own under ``build/release/`` with an empty build folder, at the default thread
counts (eight for the layout and for the sign-off command). Releases 1.0 and 1.1 ran one after
the other in the work tree of commit a653631, and release 1.2 in that of commit 5477507 beside
them, each pinned to five cores. The command found no specification lock beside either work tree,
so its lock check was not applicable, as in the release runs.

====== ================ =================================================== ==========
run    release          command                                             wall time
====== ================ =================================================== ==========
047    1.0 (bd16c29)    ``make release-build RELEASE_GOALS="signoff          40 min
                        SIGNOFF_ECOS= handoff"``
048    1.1 (474bd48)    ``make release-build RELEASE_GOALS="eco-signoff      38 min
                        eco-handoff"``, after run 047 in the same work tree
049    1.2 (5477507)    ``make release-build RELEASE_COMMIT=5477507           41 min
                        RELEASE_GOALS="signoff handoff"``
====== ================ =================================================== ==========

Every build ended with exit 0, and each gave its release run's verdict. The command's record
check compares the run's figures with the ``runs/signoff.csv`` of the release commit, and it
passed 17 of 17 in each rebuild, so every figure that the release run recorded came out the same.

================== ==================== ==================== ====================
figure             1.0: run 022 / 047   1.1: run 030 / 048   1.2: run 041 / 049
================== ==================== ==================== ====================
verdict            OPEN / the same      OPEN / the same      OPEN / the same
setup at slow (ns) +1.372 / +1.3725     +1.371 / +1.3710     +1.582 / +1.5823
hold at fast (ns)  +0.051 / +0.0513     +0.055 / +0.0553     +0.091 / +0.0910
synthesized cells  22,548 / 22,548      22,629 / 22,629      22,648 / 22,648
cell area (um2)    506,450 / 506,450    508,188 / 508,188    502,092 / 502,092
wire length (um)   1,494,750 / the same 1,515,920 / the same 1,505,810 / the same
record check       n/a / 17 of 17       n/a / 17 of 17       n/a / 17 of 17
power, own (mW)    9.67 / 9.67          9.75 / 9.75          7.60 / 7.60
================== ==================== ==================== ====================

The verdicts of the rebuilds of 1.0 and 1.2 read ``SIGNOFF OPEN munnar_chip (not signed off): 26
passed; open: gatesim, power, ir; not applicable: lock, frozen, rebuilt, levels, faults``, and that
of 1.1 ``SIGNOFF OPEN munnar_chip_eco1 (not signed off): 27 passed; open: gatesim, power, ir; not
applicable: lock, rebuilt, levels, faults``. Runs 022 and 041 had 25 passed, because the
record check was not applicable while they wrote the record themselves. Run 030 had 27 passed with
the lock check passing beside the lock of that day and the record check not applicable.

The project's own checks that ``make signoff`` runs after the command passed in each rebuild,
and each hand-off set was written.

Release 1.4 (run 059)
---------------------

Release 1.4 was rebuilt once from commit 4f8078f with the README's command, ``make
release-build RELEASE_COMMIT=4f8078f RELEASE_GOALS="signoff handoff"``, from the working tree
of commit 6e4a4e0 with an empty build folder, pinned to seven cores at the default thread
counts. Its ``make signoff`` builds revision C (release 1.3) and then the metal-only fix on it,
as run 058 did. The build ended with exit 0 after 1 h 45 min, with other runs sharing the
machine.

======================================= ======================== ========================
figure                                  run 058 (release run)    run 059 (rebuild)
======================================= ======================== ========================
revision C, verdict                     25 passed, open gatesim, 26 passed, the same open
                                        power, ir                items; record 17 of 17
revision C against run 053's            0 differences            0 differences
fingerprints
revision C, final DEF                   SHA-256 equal            SHA-256 equal
ECO, verdict                            26 passed, open gatesim, 27 passed, the same open
                                        power, ir                items; record 17 of 17
ECO frozen check                        15 of 15, 20 nets        15 of 15, 20 nets
                                        rerouted                 rerouted
changed masks                           Metal1, Via1, Metal2,    the same
                                        Via2, Metal3
ECO final DEF                           SHA-256 equal            SHA-256 equal
setup at slow, hold at fast             +1.5418, +0.1037 ns      +1.5418, +0.1037 ns
synthesized cells, wire length          22,592, 1,533,280 um     22,592, 1,533,280 um
power, run 030's method                 7.650 mW                 7.650 mW
hand-off files                          35 of the fix and 30 of  the same files
                                        revision C, with the
                                        manifests
======================================= ======================== ========================

The command's record check compares the run's figures with the ``runs/signoff.csv`` of the
release commit, which run 058 wrote, and passed 17 of 17 at both levels, so every recorded
figure came out the same. Run 058 had one check fewer at each level because it wrote the record
itself. The lock was not applicable in both, since no specification lock lies beside the work
tree. Of the hand-off files, the GDS and the three SPEF files differ from run 058's only in the
dates that their writers put into them: in each GDS only 305 date records of the library and
its cells, compared record by record, and in each SPEF only its ``*DATE`` line. The fix's
``power/power_ir.rpt`` differs in the text of the pending rows that it quotes, which the
release commit completed with run 058's figures. Every other file has the same SHA-256. The
project's own checks that ``make signoff`` runs passed, as in run 058.

Release 1.4 (run 073)
---------------------

Release 1.4 was rebuilt once more from commit 4f8078f for release 1.5, with the same command,
``make release-build RELEASE_COMMIT=4f8078f RELEASE_GOALS="signoff handoff"``, from the working
tree of commit 42a7894 with an empty build folder. It ran pinned to six cores at the default
thread counts beside the first layouts of revision D, and ended with exit 0 after 1 h 44 min.

======================================= ======================== ========================
figure                                  run 058 (release run)    run 073 (rebuild)
======================================= ======================== ========================
revision C, verdict                     25 passed, open gatesim, 26 passed, the same open
                                        power, ir                items; record 17 of 17
ECO, verdict                            26 passed, open gatesim, 27 passed, the same open
                                        power, ir                items; record 17 of 17
setup at slow, hold at fast             +1.5418, +0.1037 ns      +1.5418, +0.1037 ns
synthesized cells (revision C, ECO)     22,648, 22,592           22,648, 22,592
cell area                               529,870 um2              529,870 um2
power, run 030's method                 7.650 mW                 7.650 mW
hand-off files                          29 of revision C and 34  the same files, 24 and 29
                                        of the fix, with the     of them with the same
                                        manifests                SHA-256
======================================= ======================== ========================

The record check passed 17 of 17 at both levels, so every figure that run 058 recorded came out
the same. The lock was not applicable, as in run 059, since no specification lock lies beside the
work tree. The hand-off files that differ are those of run 059: the GDS and the three SPEF files,
whose writers put the date into them, and ``power/power_ir.rpt``, which quotes the pending rows of
the release commit. The manifests were compared file by file with ``runs/handoff/``.
