Revised floorplan: the PHY under the west stack
===============================================

Runs 014 to 018 built the layout of the revised plan (Floorplan, in the plan document) from the
frozen netlist, each from the floorplan through detailed routing. The PHY sits in the core's
south-west corner under the west stack, the east stack on the core's south edge with the
fitter's band above it, halos of 15 um on pin edges and 10 um elsewhere, and a core of
1867.68 um from the routed cell area at 52%. Each run took under a minute from floorplan to
detailed route with 8 threads.

The first placement (run 014) put ``csi_phy_if``, ``csi_rx`` and the FIFO into the band beside
the keep-out, the CORDIC and the unwrap up the spine, and ``profile_fit`` around CAL, without
any region constraint. The trial route at placement overflowed by 4 tracks only, at the
keep-out's north-west corner. The routed chip met setup and hold, but the PHY keep-out check
failed::

    FAIL signal nets in keep-out: 2 nets without a PHY pin reach inside: _050_ wire on Metal5
    at (675.74 731.12) - (675.94 732.58), _051_ wire on Metal5 at (676.22 731.54) - (676.42 733.00)

Both nets run over ACC0 on Metal5, and the keep-out's north corridor was open on Metal2 to
Metal5 for the PHY's nets, so their wire ends dipped 0.9 um into it. Run 015 shut Metal5 over
the whole corridor. The keep-out check then passed 9 of 9, but the global route overflowed
by 50 tracks, all in the corridor::

    violation type: Horizontal congestion
        srcs: net:_003_ net:_024_ net:_028_ net:_029_ net:_033_ net:_041_ net:_049_ net:_051_ ...
        comment: capacity:8 usage:9 congestion:1
        bbox = (691.2000, 712.8000) - (698.4000, 720.0000) on Layer -

The corridor is 25 um tall, and with Metal3 alone at the router's adjustment of 0.5 it holds
about 28 horizontal tracks for 33 PHY nets. Run 016 opened Metal5 again and shut only a 2 um
strip of it along the corridor's north edge, under ACC0, which stops wires from over the
stack without taking the corridor's Metal5. The overflow fell to 4 tracks, at the corners
where the channels of ACC0 and ACC1 and of PHM0 and PHM1 open into the spine.

Run 017 tried partial placement blockages (40% density, 30 um deep) at the four channel
mouths. The overflow moved by a few gcells and stayed at 5 tracks, so they were taken out.
The remaining overflow sat in gcells of capacity 2 inside the ACC2 and ACC3 channel, at
x = 1530 and 1580 um, under TopMetal1 straps whose via stacks reach every Metal1 rail and take
most of Metal2 and Metal4 there. Run 018 set the global route's adjustment of Metal2 from 0.65
to 0.5, which the router's speed no longer needs, and left 2 tracks over on 2 gcell edges after
repair. Detailed routing closed every run with 0 violations.

===== ==================================== ============= =========== ========== ============
run   change                               overflow (GR) setup (ns)  hold (ns)  keep-out
===== ==================================== ============= =========== ========== ============
014   revised floorplan                    4 (place)     +1.11       +0.10      2 nets fail
015   Metal5 shut in the corridor          50            +1.15       +0.07      pass
016   only a 2 um Metal5 strip shut        4             +1.11       +0.10      not run
017   partial blockages at channel mouths  5             +1.11       +0.08      not run
018   Metal2 adjustment 0.5                2             +1.26       +0.08      run 019
===== ==================================== ============= =========== ========== ============

Setup is at the slow corner and hold at the fast one, from the router's own estimates after
detailed routing. The overflow is that of the stage's global route after timing repair.

Run 018's layout (CI's flow on its stitched chip) showed two more faults. CAL stood 0.36 um
outside the core's north edge, because the arrangement took the core's width for its height
too (the rows give 1867.32 um, the sites 1867.68 um). The global placement also left nine
launch registers of ``csi_phy_if`` inside the keep-out's blockage, which the detailed placement
moves out but the floorplan check on the stitched chip counts. The arrangement now takes width
and height apart, and the stitched chip is legalized. That leaves channels of 45.36 um (run 020).

Utilization on the routed chip of run 020, from the floorplan check (halos read from the
layout):

================= =========== ========== =========
region            cells (um2) free (um2) density
================= =========== ========== =========
band              46,870      105,160    0.446
spine             287,572     528,485    0.544
fitter band       102,947     210,899    0.488
channel ACC0/ACC1 20,579      35,411     0.581
channel PHM0/PHM1 17,881      35,411     0.505
channel ACC2/ACC3 18,690      35,411     0.528
channel PHM2/PHM3 13,613      35,411     0.384
core              508,152     986,219    0.515
================= =========== ========== =========

The PHY's 33 north-pin nets reach their pins through the corridor in every run from 016 on;
the PHY boundary check measures them in the sign-off runs.

Sign-off of run 018's layout
----------------------------

Run 019 was the whole sign-off (``make signoff RECORD=--record``) of the layout of run 018. It
gave ``SIGNOFF FAIL``: 25 passed, drc failed, and gatesim, power and ir stayed open for the
command's fault recorded in the pending list. Setup was +1.374 ns at the slow corner and hold
+0.060 ns at the fast one, LVS passed 26 of 26 and routing 6 of 6, and ``die_area_um2`` was
6,916,900 um2 against the specification's 7,507,600 um2. The DRC item failed on the global
density of Metal2::

    'M2.j' Global Density Violation
    layer_area_um2    : 2386698.790
    ratio_percent     : 34.505
    limit_percent     : 35.000 (min)

The smaller die has less open Metal2 than the 2841 um one, and the fill laid its squares at gaps
of 0.6 um and 0.5 um from drawn metal, against the kit's 0.42 um for both. The fill now uses gaps
and spaces of 0.45 um on Metal1 and Metal2. On the GDS of run 018 that adds 80,000 um2 of Metal2
fill (0.970 to 1.050 mm2), which is about 35.7% of the die.

The project's checks in run 019 all passed: PHY keep-out 9 of 9, PHY boundary 32 of 32, clock
targets 15 of 15 (utilization 51.6% from the layout's blockages), scan shift 20 of 20, and the
gate-level runs 9 of 9 on the synthesized and 10 of 10 on the routed netlist, all on the
layout of run 018.

The worst hold path at the fast corner runs from ``u_unwrap.even_entry[14]`` to ``A_DIN[14]`` of
all four phase map SRAMs, which lie in both stacks::

    u_core.u_unwrap.even_entry[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.1198
    rebuffer7247/X (sg13g2_buf_2)      fanout 4, 210 fF              0.2008
    rebuffer7248/X (sg13g2_buf_1)                                    0.1535
    u_core.u_unwrap.PHM3.mem/A_DIN[14]                               1.2357 arrival
    library hold time 0.3601, required 1.1762                        0.0595 slack

One register drives the write data of both phase map banks across the spine, so its net has
the longest wire of the SRAM inputs. The flow repairs hold to 0.15 ns on the global routes,
and detailed routing and extraction take about 90 ps of that, which leaves 60 ps (the layout
of run 012 had 44 ps).

Sign-off of run 020's layout
----------------------------

Run 021 was the whole sign-off of run 020's layout (commit 483907a). The DRC item passed with
0 violations counted, so the wider Metal2 fill closed the density rule, and every other class
of the command passed again: setup +1.358 ns at the slow corner, hold +0.087 ns at the fast
one, shift +12.89 ns, LVS 26 of 26, routing 6 of 6, antennas, the grid, slew, capacitance
and fanout. It gave ``SIGNOFF FAIL`` on one item of the crossings check::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_ring.ring[254] (sck)
        to scan_out[3] (clk)

Chain 3 ended on a ring register. In func mode the ring runs on ``spi_sck`` while the
``scan_out`` pads are timed on ``clk``, so that chain's last register makes a crossing to its
pad. The chains follow placement, and in the layouts before the revised floorplan no chain
happened to end in the ring. The stitching now ends a chain on the nearest earlier register
that is neither a ring register nor a synchronizer stage, and the floorplan check fails a
chain that ends on one. Chain 3 then ends on ``u_regs.held_memory[25]``.

The project's checks in run 021 all passed: PHY keep-out 9 of 9, PHY boundary 32 of 32, clock
targets 15 of 15, scan shift 20 of 20, the gate-level runs 9 of 9 and 10 of 10, power
10.20 mW at typical without the PHY, and static drop VDD 1.60 mV (0.133%) and VSS 1.47 mV
(0.122%).

Critical paths of the revised floorplan
---------------------------------------

``make path-groups`` on the global routes of the layout of commit 5a22be5 (the layout that
run 021's crossing called for; run 022 signs it off) gives the worst path of each group that
the floorplan decides, at the slow corner for setup and the fast one for hold:

================================================= ==========
group                                             slack (ns)
================================================= ==========
accumulator SRAM reads to the read-modify-write   +1.68
accumulator capture registers to the phase pass   +4.55
pixel stream to the accumulators                  +8.49
unwrapped stream to the fitter                    +6.30
CAL reads                                         +3.42
step ready to the east pads                       +1.83
PHY outputs to the capture registers              +3.27
hold at the SRAM inputs                           +0.15
whole chip (setup)                                +1.25
================================================= ==========

The SRAM read into the accumulator's read-modify-write binds, as planned, and the streams
that now run the length of the spine (pixels up to the accumulators, the unwrapped phase to
the fitter) keep more than 6 ns. No group called for a pipeline register, so the RTL is
unchanged. The whole chip's worst setup path lies inside the fitter's row solver (the carry
chain of its accumulator, +1.25 ns), which does not depend on the floorplan. Hold repair put 913 cells on the way
(414 delay cells and 499 buffers), most of them on the SRAM inputs in the channels.

Release run
-----------

Run 022 took a clean checkout of commit 43b9860 (the scan chain fix of run 021 and the records
since) with an empty build folder through ``make signoff RECORD=--record`` and ``make handoff``
in 1,959 s. The command gave ``SIGNOFF OPEN``: 25 passed, with gatesim, power and ir open for
the command's fault in the pending list, and no failure. Crossings passed 11 of 11 with chain 3
ending on ``u_regs.held_memory[25]``.

=============================== ================ ================
figure                          run 021          run 022
=============================== ================ ================
setup, func, slow (ns)          +1.358           +1.372
setup, shift, slow (ns)         +12.89           +12.93
hold, fast (ns)                 +0.087           +0.051
DRC counted                     0                0
crossings                       10 of 11         11 of 11
utilization (own)               51.6%            51.4%
power, typical (own, mW)        10.20            9.67
drop VDD / VSS (own)            0.133% / 0.122%  0.129% / 0.129%
=============================== ================ ================

Hold at the fast corner fell to 51 ps with the new chain order. The worst paths are again the
write data of the phase map SRAMs from ``u_unwrap.even_entry[16]`` into PHM3 and PHM2 (51 and
54 ps), for the cause given above: one register drives both banks across the spine. The PHY
boundary held 32 of 32 pins, worst slow setup 1.344 ns at ``en`` and worst fast hold 0.126 ns
at ``settle[4]``. The hand-off held 29 files with the pad list check passing on all four sides.
No class of the command was left failing on the routed database, so no ECO stage was needed.
