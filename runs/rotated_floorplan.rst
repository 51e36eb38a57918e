Placement in the rotated arrangement
====================================

Run 002 placed the chip with the core computed from run 001's area at 52% utilization.
Standard cells of 0.389 mm2 at synthesis, grown by 1.20 for scan, the tree and repair, and
the 2.861 mm2 blocked by the SRAMs, their halos and the PHY keep-out gave a core of 1977 um.
That is below the 2.04 mm of the stacks-and-spine arrangement, so the floorplan script took
the rotated arrangement (upright SRAMs in two rows of facing pairs over a south band).

The rotated arrangement did not fit either. Two rows of upright SRAMs with their halos need
1649 um, and the PHY with its keep-out another 350 um, which is more than the core. The lower
row's halos overlapped the keep-out, and CAL had to move into the PHY's band.

=============================== ==============
figure                          run 002
=============================== ==============
core / die                      1977 / 2739 um
utilization (specification)     0.474
densest regions                 0.60 to 0.66
WNS / TNS                       -0.12 / -0.25 ns
worst hold before the tree      -0.63 ns
trial global route overflow     1166 tracks
=============================== ==============

The overflow sits in Metal2 at the mouth of the west pair's channel. The setup miss is the
``spi_cs_n`` crossing into its synchronizer, which missed its 15 ns bound. The hold figure is
at the SRAM inputs, as the budgets predict.

A scratch build with the stacks arrangement forced at a 2042 um core placed with WNS 0 and an
overflow of 2 tracks. The flow therefore takes the smallest core that holds the stacks
arrangement. Utilization as the specification defines it then falls below 52%, which stays
listed as pending with its figure.
