Revision C: spare cells, decaps and the ring reset tree
=======================================================

Runs 042 to 046 and 050 to 053 built revision C (release 1.3) on release 1.2's sources. Runs
042 to 046 were made on the working tree with four layout threads, and the stages up to detailed
placement gave the same cells and places at eight (run 050). Runs 047 to 049 rebuilt the earlier
releases and are recorded in release_rebuilds.rst.

Spare placement (run 042)
-------------------------

The first cover asked each cluster centre for 60 um of clearance from any macro, halo or
blockage, so no centre could stand in the 45 um channels between the SRAMs, and registers deep
in a channel lay beyond every centre. Centres now need only to stand on a free row, with 1.3
times the cluster's area of free stretches within 80 um. With the cells within 60 um, a
cluster in the east channel found no site for its last flip-flops, so the cells now spread up
to 80 um.

================================ ============== ============== ==============
spare distance                   400 um         300 um         300 um
================================ ============== ============== ==============
centres moved between merges     no             no             yes
clusters                         11             21             19
spare cells                      1,100          2,499          2,299
spare area (um2)                 16,805         31,434         28,717
utilization, placed chip         50.7%          52.2%          51.9%
================================ ============== ============== ==============

In every column the greedy cover was pruned of redundant centres and merged pairwise.
The plan's derivation set 300 um (the 400 um column used the first mix of 100 cells a cluster).
Moving each centre to the place that keeps its own registers and shares most with the others
let two more pairs merge. The farthest register lies 287 um from its cluster's centre. The spare
check first found the clock pins of all 190 spare flip-flops open: they are clock pins in the
kit's views, not signal pins, and the script now ties them too.

The ring reset tree took its 292 sinks from 59 repair buffers into 49 buffers on two levels
(seven buffers under the pad, 42 at the sinks, at most eight loads each), with an insertion delay
of 1.14 to 1.77 ns at slow on the placement estimate.

Decaps and the hold stage (run 043)
-----------------------------------

``insert_decap`` fills the free rows beside the drop map's hot spots first, and every decap in
the reserve or in a blocked place is then removed. A reserve of every endpoint under 0.25 ns of
hold after repair took 6,233 endpoints, because repair leaves most of what it mends between 0.15
and 0.25 ns, and left 495 pF. Taken before repair, under 0.15 ns, it holds 296 endpoints and the
nine SRAM pin edges, and 32,953 cells of 1,097 pF stay (estimated capacitance).

Three faults showed on the routed chip and were mended:

* Power recovery downsized every ``decap_8`` to ``decap_4``, since the kit gives both a size of
  one base name. Recovery now keeps spares, decaps and fill.
* The router's antenna repair refills the gaps round its diodes, so a decap that recovery had
  marked as kept could be gone, and its report stopped on it.
* The hold stage put its delay cells for three PHY pins at the nearest point outside the
  keep-out, which lies outside the core, and legalization moved them up to 425 um. The longer
  wires gave seven endpoints in the second round and 202 router violations. The stage now takes
  the free stretch nearest each pin, counting decap sites as free, takes it from the stretches so
  that the next cell finds another, clears the decaps in the reserve's window there, and fails a
  cell that lands more than 10 um from its site. Every cell then stood within 0.2 um of its
  site.

The flow's extraction then read setup +1.40 ns and hold +0.12 ns.

First sign-off (run 044)
------------------------

``make signoff`` on run 043's layout (six cores for the command, four layout threads)::

    SIGNOFF FAIL munnar_chip (not signed off): 26 passed; failed: record; open: gatesim, power, ir;
    not applicable: frozen, rebuilt, levels, faults

The record check failed only because the run did not write the record. Setup was +1.555 ns and
hold +0.118 ns, DRC and LVS passed with the spares and decaps in, structure and equivalence
passed with the spares' open outputs, and utilization was 53.8%. The PHY boundary's worst setup
at slow was 1.538 ns (``settle[1]``) against 1.2's 1.683 ns, 0.145 ns down, outside the 0.1 ns
allowed, while hold at fast was 0.191 ns. The offset check read +0.043 ns on the estimates, but
on the extracted wires the interface registers' clock came 0.13 ns later than in 1.2 (1.97 ns
against 1.84 ns at ``settle[1]``).

A fix through a spare (run 045)
-------------------------------

``make spare-hop`` takes the worst setup data endpoint on the command's parasitics
(``u_core.u_fit.product_high[29]``, +1.386 ns), feeds its net through the farthest spare
``nand2_1`` within 300 um (266 um away) and back, and times the cost on the placement estimates::

    spare_hop: the hop costs 1.284 ns on placement estimates, 1.026 ns with the return through spare_c02_buf_9
    spare_hop: slack with the hop 0.102 ns, 0.360 ns with the buffered return (target +0.5 ns)
    spare_hop: FAIL, under the +0.5 ns setup target

The plan's table gives 0.87 ns at 300 um. The path's own driver is a ``nor2b_1``, which rises
into 50 fF in 0.52 ns with a 0.62 ns edge, and the spare then falls in 0.71 ns, where the table
took 0.26 and 0.37 ns from a ``nand2_1`` at a 0.1 ns edge. A shorter distance was tried on the
placed chip: at 200 um the cover takes 38 clusters of 4,598 cells and 57,433 um2, and the placed
chip reaches 54.8%, which puts the finished chip near 57%, over the utilization check. The
distance stays at 300 um and the miss stands in the pending list.

Forced hold stage (run 046)
---------------------------

The hold stage ran on run 043's recovered chip with its target raised from 0.10 to 0.13 ns to
force insertions. Seven delay cells went in over two rounds, four in front of SRAM data inputs
(one input twice) and three in front of CORDIC scan inputs, each 0.0 to 0.2 um from the free
site nearest its pin. Those sites lay 6 to 12 um from the register pins and 22 to 30 um from the
SRAM pins, beyond their 15 um halo. 31 decaps were cleared for them, and the flow's extraction read hold +0.13 ns.

The PHY clock pin (runs 050 and 051)
------------------------------------

Run 050 was a clean checkout of commit a9df8f2, with the PHY clock pin aimed 0.06 ns later than
the reference mean, which a ``buf_2`` in front of the pin gave (slow error -0.073 ns, fast
-0.058 ns). The command gave the verdict of 1.2, but setup fell to +1.264 ns at the PHY's
``lane_en[0]``: the global route's hold repair had put a ``dlygate4sd2_1`` and a ``buf_2`` on the
wire to the pin, 0.6 ns at slow. Hold at fast was +0.064 ns, at an SRAM data input. The wires
from the interface registers to the PHY's inputs are now kept from repair, as they were left in
1.2 (commit 10dd20b), and the run was stopped before its own checks.

Run 051 rebuilt the working tree's layout from the tree on and ran the command's slack and
electrical checks: setup +1.542 ns, hold +0.104 ns, and the PHY boundary's worst setup at slow
1.595 ns (``lane_en[0]``) and hold at fast 0.151 ns (``lane_en[1]``, ``settle[1]`` and
``settle[2]``).

Run 052 was the first release run, a clean checkout of commit 10dd20b. The command gave the
verdict of 1.2 with setup +1.542 ns and hold +0.104 ns, and the PHY boundary held at 1.595 ns
setup and 0.151 ns hold. The power breakdown then failed its own sum check: report_power counts
a cell without an output in the clock network, so the decaps' leakage (0.024 mW) stood there,
while the breakdown had put it under combinational logic. The breakdown now counts such cells as
report_power does (commit b943e3f). The spare hop of that run took its endpoint from the flow's
own timing, which read the fitter's ``product_high[29]`` 0.29 ns below the command's +1.679 ns,
and failed. It now reads the command's table of endpoint slacks, and the finish stage reports
the decap capacitance of the finished chip. Neither change moves a cell: the finished DEF of
run 053 equals that of run 052.

Release run (run 053)
---------------------

Run 053 is the release run of 1.3: a clean checkout of commit b943e3f with an empty build
folder, ``make signoff RECORD=--record`` (eight layout threads, eight cores for the command) and
then ``make handoff``. From the command's report::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    OPEN  gatesim      0 of 22 items passed
    SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir; not
    applicable: lock, frozen, rebuilt, levels, faults, record

The figures against release 1.2 (run 041):

======================================== ================ ================
figure                                   1.2 (run 041)    1.3 (run 053)
======================================== ================ ================
setup at slow, func (ns)                 +1.582           +1.542
hold at fast (ns)                        +0.091           +0.104
PHY boundary, setup at slow (ns)         1.683            1.595
PHY boundary, hold at fast (ns)          0.164            0.151
PHY clock offset, slow / fast (ns)       0.969 / 0.479    0.872 / 0.377
cell area (um2)                          502,092          529,874
cell area without spares (um2)           502,092          501,157
utilization                              50.9%            53.7%
wire length (um)                         1,505,810        1,531,600
spare cells                              none             2,299 in 19
                                                          clusters
decaps                                   none             33,014, 1,099 pF
ring reset tree                          79 buffers,      49 buffers,
                                         13 levels        2 levels
hold stage delay cells                   6                none
power, run 030's method (mW)             7.603            7.647
power with the SRAMs' access counts (mW) 12.030           12.074
static drop VDD / VSS                    0.117% / 0.084%  0.123% / 0.106%
======================================== ================ ================

The spare check passed on the finished chip: all 19 clusters as derived, every input on a tie
cell of its cluster, 513 tie nets of at most eight loads, every output open, no spare flop on a
chain, and the farthest register 291 um from its cluster's centre. Within 300 um of the worst
register of ``u_regs``, ``u_rx`` and the ring lie 94 spares of every function. The spare hop
took the command's worst data endpoint, ``u_core.u_unwrap.capture_bank0_odd[4]`` at +1.593 ns,
through a spare 250 um away: it costs 0.721 ns and leaves +0.872 ns (+1.058 ns with the
buffered return). The trees, the scan shift (20 of 20), the gate-level runs (11 of 11 and 12 of
12), the PHY checks, the power run with its drop, the breakdown and the census passed, and the
hand-off set was written.

.. image:: ../doc/cells.png

The picture (``make cell-picture``) shows the placed cells of the finished chip: logic in grey,
the spare clusters in red and the decaps in blue, with the reserve along the SRAM pin edges
left free.
