First complete sign-off run
===========================

Run 004 is the first run of every check, on the routed chip of run 003 finished with filler
cells, metal fill, the seal ring and the merged GDS. It gave 20 passes and 10 failures.

============ ========= ==============================================================
check        verdict   report line, shortened
============ ========= ==============================================================
slack        PASS      42 of 42 items; setup +1.547 ns, hold +0.034 ns
clocks       PASS      13 of 13
electrical   PASS      19 of 19; 13 pad pins held to their tables' range
mutants      PASS      26 of 30 and 17 of 20
drc          FAIL      M5Fil.c: 19,330 markers (Metal5 fill to Metal5 under 0.42 um)
lvs          FAIL      99 shorts, among antenna diodes and clock nets
routing      FAIL      34 nets above Metal5 (port pins on TopMetal2)
parasitics   FAIL      the six lanes carry no parasitics
equiv, rtl   FAIL      4 macro inputs differ: the ``pad`` pins of the VDDA/VSSA pads
power, ir    ERROR     the activity bench does not build (a wire driving itself at each
                       VDDA/VSSA pad)
gatesim      ERROR     final netlist: the same build error
record       ERROR     no row in runs/signoff.csv yet
============ ========= ==============================================================

The finished layout of this run came from a routing database older than the last scripts, so
the routing and parasitics failures were already mended in run 003's scripts (port pins moved
to Metal5, lanes given wires and stubs). The DRC markers come from the fill step. The
equivalence, power and gate-level failures share one cause: the RTL leaves the analog supply
pads' ``pad`` pins open, while the layout ties them to VDDA and VSSA, so the sign-off netlist
writer cannot describe them. The RTL then got VDDA and VSSA as chip ports (run 005).

DRC took 1,770 s of this run, LVS 893 s.
