Integration notes
=================

Munnar-GFG comes as one square die in a 56-pin QFN, with a pad ring of 14 pads on each
side, a seal ring and fill. This document is for the board and package designers and for
the analog team that delivers the CSI-2 PHY. Pin functions and the register ring are in
the interface document (Munnar-GFG interface).

Pad list
--------

Pads are listed per side in order from the corner: south and north from west to east, west
and east from south to north. Instance names are those of the layout.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - south
     - VDD, VSS, VDDA, VSSA, ``csi_d0_p``, ``csi_d0_n``, ``csi_clk_p``, ``csi_clk_n``,
       ``csi_d1_p``, ``csi_d1_n``, VSSA, VDDA, IOVDD, IOVSS
   * - west
     - VDD, ``strap[3]``, ``strap[2]``, ``strap[1]``, ``strap[0]``, VSS, ``clk_ref``,
       ``rst_n``, IOVDD, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD
   * - north
     - VDD, VSS, ``scan_in[3]`` to ``scan_in[0]``, ``scan_en``, ``test_mode``,
       ``scan_out[3]`` to ``scan_out[0]``, IOVSS, VSS
   * - east
     - VDD, VSS, ``proj_step``, ``proj_freq[1]``, ``proj_freq[0]``, ``proj_phase[1]``,
       ``proj_phase[0]``, IOVDD, ``cam_trig``, ``stat_ready``, ``stat_error``, VDD, VSS,
       IOVSS

=================== ===== ====================================================
group               pads  cell
=================== ===== ====================================================
camera lanes        6     ``sg13g2_IOPadAnalog``
PHY supply          4     ``sg13g2_IOPadAnalog`` (VDDA, VSSA twice each)
clock and reset     2     ``sg13g2_IOPadIn``
SPI                 4     ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for MISO
sync and status     8     ``sg13g2_IOPadOut16mA``
test                10    ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for scan outputs
straps              4     ``sg13g2_IOPadIn``
core supply         12    ``sg13g2_IOPadVdd`` (6), ``sg13g2_IOPadVss`` (6)
I/O supply          6     ``sg13g2_IOPadIOVdd`` (3), ``sg13g2_IOPadIOVss`` (3)
=================== ===== ====================================================

Every side has core and I/O supply pads of both kinds. The eight east outputs switch 10 pF
each from the I/O supply, so the east side has its own IOVDD and IOVSS.

Supplies
--------

========= ======= ==========================================================
supply    voltage pads and use
========= ======= ==========================================================
VDD/VSS   1.2 V   core, SRAMs, the PHY's digital interface; six pads each
IOVDD/IOVSS 3.3 V pad ring drivers and receivers; three pads each
VDDA/VSSA 1.2 V   PHY analog front end only; two pads each, beside the lanes
========= ======= ==========================================================

VDDA and VSSA run from their four pads to the PHY's south pins and never join the core
grid or the pad ring's core rails. This is why they use analog pads rather than supply
pads, whose rails would join the ring. On the board VDDA needs its own low-noise regulator
or a filtered branch of the 1.2 V supply, with its own decoupling at the pads. Both pads of
each pair must be bonded. The layout's port of each (``VDDA``, ``VSSA``) has its pin on the
first pad only (``pad_vdda_s0``, ``pad_vssa_s0``), and the second pad reaches the same net
through the chip's wiring.

The static drop limit on each rail is 3% of its supply. The chip is one level, so the whole
budget belongs to it.

PHY hookup
----------

``csi_dphy_rx`` is a hard macro from the analog team, 420 x 300 um, placed at the south end
of the core's central spine directly above its six lane pads. Its digital pins face north,
its lane and analog supply pins face south. A keep-out of 25 um surrounds it for substrate
noise. No standard cell, filler, tap or power stripe is placed inside it, and only the
PHY's own nets cross it. The PHY body sits 25 um inside the core's south edge, so the
keep-out stays clear of the core ring.

Our views of the PHY (LEF abstract, Liberty at three corners and a simulation model) are
written from its data sheet, and every figure taken from the data sheet is an estimate
until the analog team releases characterized views. The timing at its clock pin is:

================== ================= =================
figure             slow              fast
================== ================= =================
clock insertion    0.9 ns            0.5 ns
output valid       6.5 ns after clk  6.5 ns after clk
output hold        1.2 ns            1.2 ns
control setup      6.5 ns            6.5 ns
control hold       0.3 ns            0.3 ns
================== ================= =================

The 12 control inputs come from launch registers in the core and the PHY outputs go to
capture registers with no logic in front, placed at the keep-out's north edge. The PHY
clock pin is a sink of the core clock tree.

Board timing
------------

=================================== ============================================================
interface                           requirement
=================================== ============================================================
``clk_ref``                         100 MHz in operation, 20 MHz in scan shift
``spi_sck``                         up to 25 MHz, asynchronous to ``clk_ref``
``spi_mosi``, ``spi_cs_n``          launched on rising ``spi_sck``, 12 ns clock-to-out, 2 ns hold
``spi_miso``                        valid at most 12 ns after rising ``spi_sck``, held 2 ns
sync and status outputs             10 pF each, resynchronized on the board
``rst_n``                           low for at least 50 ns with ``clk_ref`` running
=================================== ============================================================

The register ring can be daisy-chained with other devices on the same ``spi_sck`` and
``spi_cs_n``. Each Munnar-GFG adds 288 bits to the chain.

``proj_step`` and ``cam_trig`` pulses last exactly 1 us (100 cycles of ``clk_ref``), so a board
that samples them at 50 MHz or more sees every pulse. ``proj_freq`` and ``proj_phase`` are
stable while ``proj_step`` is high.

Straps
------

========= ============================================================
strap     function
========= ============================================================
strap[1:0] virtual channel of the frames that the chip accepts
strap[2]  1 swaps the two CSI-2 data lanes
strap[3]  1 inverts ``proj_step`` at its pad (active-low step input on the projection head)
========= ============================================================

``strap[2:0]`` are read once after each chip reset. ``strap[3]`` acts directly on the
output, so ``proj_step`` sits at the board's idle level through reset.

Test
----

``test_mode`` and ``scan_en`` must be tied low on the application board. In production test
``test_mode`` = 1 puts every register, the register ring included, on four scan chains
clocked from ``clk_ref`` at up to 20 MHz.
