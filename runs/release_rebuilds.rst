Rebuilds of releases 1.0, 1.1 and 1.2
=====================================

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
