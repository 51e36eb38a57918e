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
===== ========== ================ ============ ========= ========== ======== ========== ===== ============ ======================

Runs 001 and 002 were made on the tree of commit 9003f21 just before its last change, which
joined the PHY lanes at the pads' direct pins and moves no cell.
