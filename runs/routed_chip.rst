Scan, clock tree and routing
============================

Run 003 took the chip from the stacks floorplan (core 2079 um, die 2841 um) through scan
stitching, the clock tree, repair in both modes at both corners, global and detailed routing.
It ended with 0 router violations, 0 antenna violations and no overflow, and met setup and
hold at every corner on the router's own estimates.

================ =============== ============== ========= ========== ============
stage            setup slow (ns) hold fast (ns) overflow  cells      utilization
================ =============== ============== ========= ========== ============
placed           >= 0            -0.45 (ideal)  1         26,694     0.331
clock tree       +1.47           +0.15                    28,230     0.343
global route     +1.51           +0.15          1         28,230     0.345
detailed route   +1.47           +0.04          0         28,558     0.345
================ =============== ============== ========= ========== ============

The tree has 1,076 buffers in 10 levels. Register clock arrivals span 1.780 to 1.871 ns and
the SRAM clock pins 1.781 to 1.841 ns, so no separate early SRAM tree formed. The PHY clock
pin sees the clock at 0.932 ns, 0.88 ns before the registers, because the tree builder honours
the view's 0.9 ns insertion. About 700 hold buffers went in, mostly at the SRAM inputs.

Several runs on the way decided the scripts:

* The first detailed route left 2 violations of TopMetal1 spacing where the PHY's supply feeds
  end under a strap stub. Extending the strap blockage 5 um past the feeds cleared them.
* Equivalence after stitching first failed at ``pad_scan_out_*/c2p``, because the chains now
  drive those pads where the RTL ties them low. The checked copy of the netlist ties them low
  again, and the rest is proved.
* Repair hung six buffers on the open ``padres`` pins of the analog pads, whose Liberty gives
  them a pad's capacitance. Each ``padres`` now sits on a net of its own that repair leaves
  alone.
* Sign-off found 34 signal port pins on TopMetal2 above the Metal5 limit. They now sit on
  Metal5 over the bond pads.
* The hold margin went from 0.10 to 0.15 ns, because detailed routing took 0.08 ns of hold
  that the global-route estimate did not show.

The whole flow from synthesis to the routed database takes about 40 s of wall time on 8
threads here.
