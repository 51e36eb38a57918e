Runs
====

One row per run that decided something. Figures are at the slow corner (1.08 V, 125 C) with
the 5% derates unless a column says otherwise. Before the clock tree, clocks are ideal and
hold figures only show where delay cells will be needed. Overflow is from a global route
(a trial route on a copy before the routing stage).

===== ========== ================ ============ ========= ========== ======== ========== ===== ============ ======================
run   commit     stage reached    WNS (ns)     TNS (ns)  hold (ns)  overflow DRC        cells core (um)    record
===== ========== ================ ============ ========= ========== ======== ========== ===== ============ ======================
001   9003f21    synthesis        n/a          n/a       n/a        n/a      n/a        22444 n/a          first_synthesis.rst
002   9003f21    detailed place   -0.12        -0.25     -0.63      1166     n/a        22444 1977         rotated_floorplan.rst
003   see below  detailed route   >= 0         0         +0.04      0        0 (router) 22464 2079         routed_chip.rst
004   see below  sign-off         +1.547       0         +0.034     0        19330      22464 2079         signoff_first.rst
005   7644f05    synthesis        n/a          n/a       n/a        n/a      n/a        22464 2079         plan, core at RTL freeze
006   9f77785    GDS              >= 0         0         +0.04      0        0 (router) 22464 2079         signoff_full.rst
007   9f77785    sign-off         +1.546       0         +0.018     0        0          22549 2079         signoff_full.rst
008   659f0f4    GDS              >= 0         0         +0.06      0        0 (router) 22576 2079         signoff_second.rst
009   659f0f4    sign-off         +1.541       0         +0.022     0        560        22548 2079         signoff_second.rst
010   6ce5119    GDS              >= 0         0         +0.07      0        0 (router) 22576 2079         signoff_final.rst
011   6ce5119    sign-off         +1.449       0         +0.044     0        560        22548 2079         signoff_final.rst
012   4cd6762    GDS              >= 0         0         +0.07      0        0 (router) 22576 2079         signoff_final.rst
013   4cd6762    sign-off         +1.449       0         +0.044     0        0          22548 2079         signoff_final.rst
014   see below  detailed route   +1.11        0         +0.10      4        0 (router) 22576 1868         revised_floorplan.rst
015   see below  detailed route   +1.15        0         +0.07      50       0 (router) 22576 1868         revised_floorplan.rst
016   see below  detailed route   +1.11        0         +0.10      4        0 (router) 22576 1868         revised_floorplan.rst
017   see below  detailed route   +1.11        0         +0.08      5        0 (router) 22576 1868         revised_floorplan.rst
018   see below  GDS              +1.26        0         +0.08      2        0 (router) 22576 1868         revised_floorplan.rst
019   see below  sign-off         +1.374       0         +0.060     0        1          22548 1868         revised_floorplan.rst
020   0ef434e    GDS              +1.27        0         +0.10      3        0 (router) 22576 1868         revised_floorplan.rst
021   483907a    sign-off         +1.358       0         +0.087     0        0          22548 1868         revised_floorplan.rst
022   43b9860    sign-off         +1.372       0         +0.051     0        0          22548 1868         revised_floorplan.rst
023   d96d3e0    rtl, equiv       n/a          n/a       n/a        n/a      n/a        22548 1868         compare_points.rst
024   see below  GDS (ECO)        +1.25        0         +0.08      0        0 (router) 22591 1868         eco1.rst
025   see below  sign-off (10)    +1.371       0         +0.055     0        n/a        22629 1868         eco1.rst
026   see below  GDS (ECO)        +1.25        0         +0.08      0        0 (router) 22591 1868         eco1.rst
027   see below  sign-off (10)    +1.371       0         +0.055     0        n/a        22629 1868         eco1.rst
028   see below  sign-off         +1.371       0         +0.055     0        0          22629 1868         eco1.rst
029   23fe3af    sign-off         +1.371       0         +0.055     0        0          22629 1868         eco1.rst
030   45f8ae1    sign-off         +1.371       0         +0.055     0        0          22629 1868         eco1.rst
031   228246b    GDS              +1.31        0         +0.06      n/a      n/a        n/a   1868         power_recovery.rst
032   a653631    GDS (ECO)        n/a          n/a       n/a        n/a      n/a        22629 1868         power_recovery.rst
033   see below  GDS              +1.15        0         +0.02      n/a      n/a        n/a   1868         power_recovery.rst
034   ea4e1b3    GDS              +1.51        0         +0.09      n/a      n/a        n/a   1868         power_recovery.rst
035   227a239    sign-off (2)     +1.453       0         +0.034     n/a      n/a        n/a   1868         power_recovery.rst
036   75faced    sign-off (2)     +1.451       0         +0.090     n/a      n/a        n/a   1868         power_recovery.rst
037   see below  GDS              +1.02        0         +0.10      n/a      n/a        n/a   1868         power_recovery.rst
038   d10f6eb    GDS              +1.39        0         +0.11      n/a      n/a        n/a   1868         power_recovery.rst
039   84265e4    GDS              +1.24        0         +0.10      n/a      n/a        n/a   1868         power_recovery.rst
040   see below  sign-off (2)     +1.582       0         +0.091     n/a      n/a        n/a   1868         power_recovery.rst
041   7513e5c    sign-off         +1.582       0         +0.091     0        0          22648 1868         power_recovery.rst
042   see below  detailed place   >= 0         0         -0.45      0        n/a        22648 1868         revision_c.rst
043   see below  finish           +1.40        0         +0.12      0        0 (router) 22648 1868         revision_c.rst
044   79a2c18    sign-off         +1.555       0         +0.118     0        0          22648 1868         revision_c.rst
045   see below  spare hop        n/a          n/a       n/a        n/a      n/a        22648 1868         revision_c.rst
046   see below  hold stage       +1.40        0         +0.13      0        0 (router) 22648 1868         revision_c.rst
047   a653631    sign-off         +1.3725      0         +0.0513    0        0          22548 1868         release_rebuilds.rst
048   a653631    sign-off         +1.3710      0         +0.0553    0        0          22629 1868         release_rebuilds.rst
049   5477507    sign-off         +1.5823      0         +0.0910    0        0          22648 1868         release_rebuilds.rst
050   a9df8f2    sign-off         +1.264       0         +0.064     0        0          22648 1868         revision_c.rst
051   10dd20b    sign-off (2)     +1.542       0         +0.104     n/a      n/a        n/a   1868         revision_c.rst
052   10dd20b    sign-off         +1.542       0         +0.104     0        0          22648 1868         revision_c.rst
053   b943e3f    sign-off         +1.542       0         +0.104     0        0          22648 1868         revision_c.rst
054   see below  ECO stage        n/a          n/a       n/a        n/a      0 (router) 22648 1868         revision_c1.rst
055   see below  sign-off (6)     n/a          n/a       n/a        n/a      1          22648 1868         revision_c1.rst
056   see below  sign-off (6)     n/a          n/a       n/a        n/a      0          22648 1868         revision_c1.rst
057   see below  sign-off         +1.542       0         +0.104     0        0          22592 1868         revision_c1.rst
058   ab359dd    sign-off         +1.542       0         +0.104     0        0          22592 1868         revision_c1.rst
059   4f8078f    sign-off         +1.542       0         +0.104     0        0          22592 1868         release_rebuilds.rst
060   see below  GDS              >= 0         0         +0.10      0        0 (router) 22592 1868         merge_1_4.rst
061   see below  sign-off         +1.254       0         +0.079     0        0          22592 1868         merge_1_4.rst
062   4c15397    sign-off         +1.254       0         +0.079     0        0          22592 1868         merge_1_4.rst
063   5675858    sign-off         +1.411       0         +0.081     0        0          22718 1868         head_revision_d.rst
064   see below  GDS, timing      +1.427       0         +0.073     0        0 (router) 22718 1868         head_revision_d.rst
065   see below  GDS              >= 0         0         +0.10      0        0 (router) 22718 1868         head_revision_d.rst
066   29b1a15    sign-off         +1.427       0         +0.073     0        0          22718 1868         head_revision_d.rst
067   63e4c94    sign-off         +1.420       0         +0.085     0        0          22718 1868         head_revision_d.rst
068   47a29a4    sign-off         +1.420       0         +0.085     0        0          22718 1868         head_revision_d.rst
069   460b672    GDS              >= 0         0         +0.11      0        0 (router) 22718 1868         head_revision_d.rst
070   see below  global route     +0.17        0         +0.11      0        n/a        22909 1868         revision_d_closure.rst
071   see below  GDS, timing      +0.231       0         +0.081     0        0 (router) 22938 1868         revision_d_closure.rst
072   see below  sign-off         +0.229       0         +0.093     0        0          22938 1868         revision_d_closure.rst
073   4f8078f    sign-off         +1.542       0         +0.104     0        0          22592 1868         release_rebuilds.rst
074   see below  GDS              >= 0         0         +0.10      0        0 (router) 22938 1868         revision_d_closure.rst
075   401be32    sign-off         +0.198       0         +0.085     0        0          22938 1868         revision_d_closure.rst
076   05b31a0    GDS              +0.198       0         +0.085     n/a      n/a        n/a   1868         abort_return.rst
077   3a80490    crossings        n/a          n/a       n/a        n/a      n/a        n/a   1868         abort_return.rst
078   see below  sign-off (115)   +0.230       0         +0.103     0        0          22924 1868         abort_return.rst
079   0f31c29    sign-off         +0.230       0         +0.103     0        0          22924 1868         abort_return.rst
080   d997e17    GDS              +0.19        0         +0.10      n/a      n/a        n/a   1868         pad_ring_drc.rst
081   see below  GDS, drc, lvs    +0.19        0         +0.10      n/a      0          n/a   1868         pad_ring_drc.rst
082   e9d4e88    sign-off         +0.230       0         +0.103     0        0          22924 1868         pad_ring_drc.rst
===== ========== ================ ============ ========= ========== ======== ========== ===== ============ ======================

Runs 001 and 002 were made on the tree of commit 9003f21 just before its last change, which
joined the PHY lanes at the pads' direct pins and moves no cell. Runs 003 and 004 were made on
working trees whose scripts landed in commits 2bf2fd1 to 7644f05, and their layouts were not
kept. The flow's own figures (runs 003, 006, 008, 010 and 012) are the router's estimates, with hold at the
fast corner. Sign-off figures (runs 004, 007, 009, 011 and 013) are the sign-off command's:
setup at the slow corner, hold at the fast one, the DRC count as the command counts it, and
cells as it counts the synthesized netlist. Runs 006 and 007 rebuilt everything from a clean
build folder.

Runs 014 to 018 built the revised floorplan on working trees after commit 329bbf1. Their
scripts landed in commit 9a49fdf together with the two fixes that run 018's stitched chip
called for, and run 020 is the first layout of a commit. Run 019 is the whole sign-off of run
018's layout. The core column gives the core's side, 1867.68 um from run 014 on. For the flow's
runs from 014 on, overflow is that of the routing stage's global route after repair, and for
run 014 that of the trial route at placement.

Run 022 is the release run of 1.0: a clean checkout of commit 43b9860 with an empty build
folder, ``make signoff RECORD=--record`` and then ``make handoff``. It is the last whole
sign-off of release 1.0, and runs/signoff.csv holds its figures under ``munnar_chip``.

Runs 024 to 030 are those of release 1.1, the ECO on the routed database of 1.0, and their
sign-off figures are those of ``signoff/munnar_chip_eco1.toml``. Runs 024 to 028 were made on
working trees before the ECO stage landed in commit ae9d9f6, which rebuilds run 026's layout byte
for byte. "sign-off (10)" is a run of ten layout and logic checks with ``--only``. Run 030 is the
release run of 1.1: a clean checkout of commit 45f8ae1 with an empty build folder,
``make eco-signoff RECORD=--record`` and then ``make eco-handoff``, and runs/signoff.csv holds its
figures under ``munnar_chip_eco1``.

Runs 031 to 041 are those of revision B (release 1.2), on the merged sources, with records in
power_recovery.rst. Run 032 measured release 1.1 again from its commit. "sign-off (2)" is a run of
the slack and electrical checks with ``--only``. Runs 033 and 037 were made on copies of the tree
with one setting changed, and run 040 on the tree of commit 84265e4 with the leaf buffer setting
that commit ff19ee6 then took. From run 035 on, the flow's own slack is that of its own extraction
on the hold stage, not the router's estimate. Cells are given where the command counted the
synthesized netlist.
Run 041 is the release run of 1.2: a clean checkout of commit 7513e5c with an empty build folder,
``make signoff RECORD=--record`` and then ``make handoff``, and runs/signoff.csv holds its figures
under ``munnar_chip``; the 1.0 figures that stood there are in run 022's record.

Runs 042 to 053 are those of revision C (release 1.3), with records in revision_c.rst, and runs
047 to 049 rebuilt releases 1.0, 1.1 and 1.2 from their commits (release_rebuilds.rst). Runs 042,
043 and 046 were made on the working tree between commits, with four layout threads; run 044 is
``make signoff`` on run 043's layout, and run 045 times a fix through a spare on it. Run 051 is
the command's slack and electrical checks on the working tree's layout of commit 10dd20b. Run 053
is the release run of 1.3: a clean checkout of commit b943e3f with an empty build folder, ``make
signoff RECORD=--record`` and then ``make handoff``, and runs/signoff.csv holds its figures under
``munnar_chip``.

Runs 054 to 058 are those of release 1.4 (revision C1), with records in revision_c1.rst. Runs
054 to 057 were made on the working tree, on a copy of run 053's build folder; run 055 and 056
ran the command's frozen, placement, routing, antenna, DRC and LVS checks only. Run 058 is the
release run: a clean checkout of commit ab359dd with an empty build folder, ``make signoff
RECORD=--record`` (revision C and then the ECO) and ``make handoff``, and runs/signoff.csv holds
its figures under ``munnar_chip`` and ``munnar_chip_eco2``. Its cell count is the synthesized
patched copy's.

Run 059 rebuilt release 1.4 from commit 4f8078f with ``make release-build RELEASE_COMMIT=4f8078f
RELEASE_GOALS="signoff handoff"``, and its figures are those of revision C and of the fix after
it. Runs 060 to 062 are the head's layout of the merged sources through revision C's flow, which
is not a release, with records in merge_1_4.rst. Run 060 built the layout in a work tree, first
at commits 32c0c87 and 56604aa, where detailed placement stopped on the ring reset tree's gate
name, then at 8ce8939. Run 061 signed that work tree, which still had release 1.4's testbench.
Run 062 is a clean clone of commit 4c15397 with an empty build folder, ``make signoff
RECORD=--record``, and runs/signoff.csv holds its figures under ``munnar_chip``. Its global route
ended 13 tracks over the adjusted capacity on edges that all had free tracks (run 053: 8), with
no edge short of tracks.

The 115 MHz grade's baseline times run 062's finished chip at 8.696 ns and at 10 ns with the
command's extracted wires (``make grade-baseline``). It built nothing, so it has no row, and its
record is grade_115_baseline.rst.

Runs 063 to 069 are the head's layout of the sources with the burst-end rule, which is not a
release, with records in head_revision_d.rst. Runs 063, 066, 067 and 068 are clean clones with
an empty build folder and ``make signoff RECORD=--record``, the lock beside each. Run 063 failed
the utilization check (54.3%) and the power bound (8.010 mW). Runs 064 and 065 built the
commit of run 066 up to the GDS in clones with one change each in the working tree: hold repair
at 0.12 ns (064, then ``--only slack,electrical``), and no hold repair after the tree (065). Run
066 drew 7.998 mW. Run 067 failed the command's exceptions check on the false path to
``scan_out``. Run 068 is the run of record, and runs/signoff.csv holds its figures under
``munnar_chip``. Run 069 built commit 460b672 up to the GDS and ran CI's flow check, and its
finished DEF equals run 068's.

Runs 070 to 074 are revision D's layouts closed at 115 MHz, with records in
revision_d_closure.rst, and their WNS is at 8.696 ns. Each was built in the working tree of
the commits between 0a9f94d and 401be32 with a build folder of its own: run 070 on the
head's RTL with the early SRAM clocks and the tie nets kept out of the placement's repair, up to
the global route, whose figures are the flow's own estimate (22,909 cells by the project's count);
run 071 with the pad registers, the placed PHY registers and the chains in the tree's order, up
to the GDS and the 115 MHz level's ``--only slack,electrical``, which failed electrical on a clock
buffer with nine loads; run 072 with the early SRAM clocks held to the tree's fanout, signed at
both levels in full; run 074 with the chains' walk taking the nearest child, up to the GDS. Their
global routes ended 2 to 8 tracks over the adjusted capacity on edges that all had free tracks.
Run 073 rebuilt release 1.4 from its commit. Run 075 is release 1.5's run: a clean clone of commit
401be32 with an empty build folder and the lock beside it, ``make signoff RECORD=--record`` and
``make handoff``, and runs/signoff.csv holds its figures under ``munnar_chip`` and
``munnar_chip_115``. Its WNS is at 8.696 ns; at 100 MHz it is +1.394 ns.

Runs 076 to 079 are release 1.6, with records in abort_return.rst, on a machine that replaced the
one of the earlier runs. Run 076 rebuilt commit 05b31a0 up to the GDS and timed it at 115 MHz with
run 075's figures, and ran the crossings check with the ring's named entry at both levels. Run 077
ran the crossings check on a probe netlist whose snapshot reads a live counter. Run 078 built the
fixed sources (the working tree of 46d555d) up to the GDS and signed them at 115 MHz in every check
but the mutants, and ran the mutants at both levels. Run 079 is release 1.6's run: a clean clone
of commit 0f31c29 with an empty build folder and the lock beside it, ``make signoff
RECORD=--record`` and ``make handoff``, and runs/signoff.csv holds its figures under
``munnar_chip`` and ``munnar_chip_115``. Its WNS is at 8.696 ns; at 100 MHz it is +1.534 ns.

Runs 080 to 082 are release 1.7, with records in pad_ring_drc.rst, on a machine that replaced the
one of the earlier runs. Run 080 rebuilt commit d997e17 to the GDS, whose hand-off netlist and LEF
equal release 1.6's, and ran the new pad ring checks on it. Run 081 built the fixed flow (2ec3966
with the checks of ff85c1d) to the GDS, ran the pad ring checks, the command's drc and lvs at 115
MHz and the mask comparisons against run 080. Its WNS and hold are the flow's estimates with
extracted wires. Run 082 is release 1.7's run: a clean clone of commit e9d4e88 with an empty build
folder and the lock beside it, ``make signoff RECORD=--record`` and ``make handoff``, and
runs/signoff.csv holds its figures under ``munnar_chip`` and ``munnar_chip_115``, which equal run
079's. Its WNS is at 8.696 ns; at 100 MHz it is +1.534 ns. Its DRC column is the command's count;
the pad ring DRC counts 45 markers of a recommended rule, a listed miss.
