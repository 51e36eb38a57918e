Munnar-GFG integration notes
============================

Munnar-GFG is one square die in a 56-pin QFN, with 14 pads on each side, a seal ring and fill.
These notes describe release 1.0 (commit bd16c29, which adds its records to the tree of commit
43b9860), for the chip integrator and the board designer. Release 1.1 adds one status field in
the register ring (the interface document, Link counters) and changes nothing that these notes
describe. Its pins, pads, supplies, pin timing and hand-off set are those of 1.0, and its hand-off
is built by ``make eco-handoff``. Release 1.2 (revision B) is a new layout of 1.1's function that
draws less power, on the same die, pads, pins and supplies, and its hand-off is built by ``make
handoff`` on the head. Revision D (release 1.5) keeps the die, pads, pins and supplies of revision
C and runs at two grades (see Grades). The die and core sizes are given in the hand-off's LEF
abstract and in the README. Pin functions, the register ring and the host's timing rules are in
the interface document (Munnar-GFG interface).

Pad list
--------

Pads are listed per side in order from the corner. South and north count from west to east,
west and east from south to north.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - south
     - ``csi_d0_p``, ``csi_d0_n``, ``csi_clk_p``, ``csi_clk_n``, ``csi_d1_p``, ``csi_d1_n``,
       VDDA, VSSA, VSSA, VDDA, VDD, VSS, IOVDD, IOVSS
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

A signal pad is named after its signal (``pad_csi_d0_p``, ``pad_strap_3``) and a supply pad
after its supply, side and number (``pad_vdda_s0``). In the layout the pad cell is
``NAME.io_cell`` and its bond pad ``IO_BOND_NAME.io_cell``. The hand-off's pad list gives every
pad with its cell and the centre of its bond pad, taken from the finished layout, and the
hand-off stops when that list differs from the table above.

=================== ===== =========================================================
group               pads  cell
=================== ===== =========================================================
camera lanes        6     ``sg13g2_IOPadAnalog``
PHY supply          4     ``sg13g2_IOPadAnalog``
clock and reset     2     ``sg13g2_IOPadIn``
SPI                 4     ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for ``spi_miso``
sync and status     8     ``sg13g2_IOPadOut16mA``
test                10    ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` for ``scan_out``
straps              4     ``sg13g2_IOPadIn``
core supply         12    ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
I/O supply          6     ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
=================== ===== =========================================================

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pads
     - feeds
   * - VDD
     - 1.2 V
     - ``pad_vdd_s0``, ``pad_vdd_w0``, ``pad_vdd_w1``, ``pad_vdd_n0``, ``pad_vdd_e0``,
       ``pad_vdd_e1``
     - core, SRAMs, PHY interface
   * - VSS
     - 0 V
     - ``pad_vss_s0``, ``pad_vss_w0``, ``pad_vss_n0``, ``pad_vss_n1``, ``pad_vss_e0``,
       ``pad_vss_e1``
     - core, SRAMs, PHY interface
   * - IOVDD
     - 3.3 V
     - ``pad_iovdd_s0``, ``pad_iovdd_w0``, ``pad_iovdd_e0``
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - ``pad_iovss_s0``, ``pad_iovss_n0``, ``pad_iovss_e0``
     - pad drivers and receivers
   * - VDDA
     - 1.2 V
     - ``pad_vdda_s0``, ``pad_vdda_s1``
     - PHY analog front end only
   * - VSSA
     - 0 V
     - ``pad_vssa_s0``, ``pad_vssa_s1``
     - PHY analog front end only

VDDA and VSSA are isolated on the die. Each runs from its two pads to the PHY's south pins and
reaches nothing else, neither the core grid nor the pad ring's rails. Their pads are analog
pads for this reason, because a supply pad would join the ring's rails. Both pads of each pair
must be bonded. The layout's port of each net has its pin on the first pad (``pad_vdda_s0``,
``pad_vssa_s0``), and the second pad reaches the net through the wires to the PHY.

The east side has an IOVDD and an IOVSS pad of its own, because its eight outputs switch 10 pF
each. The specification limits the static drop to 3% of the supply on each rail. The chip is
one level, so the whole budget is its own. The drop of VDD and VSS is in the hand-off's IR
report. VDDA and VSSA are not analysed, since the PHY's views give no power.

PHY placement
-------------

The CSI-2 D-PHY receiver ``csi_dphy_rx`` (instance ``u_phy``) is a hard macro of the analog
team. It is placed in the south-west corner of the core, with its body 25 um inside the core's
south edge and 25 um inside its west edge, above the six lane pads, which are centred on it.
Its lane and analog supply pins face south and its digital pins face north. A keep-out of
25 um surrounds the body for substrate noise. No standard cell, filler, tap or power strap
stands in it, and only the PHY's own nets are routed through it. The PHY's VDD and VSS pins are
reached by short wires across the keep-out.

The PHY arrives as a data sheet, so its LEF abstract, its Liberty at the three corners and its
simulation model are the project's own. Every figure taken from the data sheet is an estimate,
and the typical Liberty is interpolated halfway between the slow and the fast one. These
figures of the hand-off rest on the estimated views:

* every slack in the PHY boundary report,
* the arrival at the PHY clock pin in the clock report, since the view's insertion delay steers
  the tree,
* every path that starts or ends at the PHY in the timing reports,
* the power and the static drop, which leave out the PHY because its views give no power.

Clocks
------

====== =========== ========================= ====================================================
clock  source pad  period                    reaches
====== =========== ========================= ====================================================
clk    ``clk_ref`` 10 ns or 8.696 ns in      every core register, the SRAMs, the PHY clock pin,
                   func (see Grades), 50 ns  and in test mode the register ring
                   in shift
sck    ``spi_sck`` 40 ns, in func only       the register ring
====== =========== ========================= ====================================================

``clk_ref`` and ``spi_sck`` are asynchronous to each other. The constraints take a 1 ns
transition at every input pad.

Grades
------

From revision D one die serves two grades, 100 MHz and 115 MHz. The board chooses the grade by
the frequency that it drives on ``clk_ref`` (a period of 10 ns or 8.696 ns), since no strap or
register selects it. The sync and status outputs count their pulses and delays in ``clk_ref``
cycles, so the times that the board sees follow the grade. The interface document gives the rule
behind each (Projector and camera, Passes and the result, Corner cases, Burst end).

.. list-table::
   :header-rows: 1

   * - time at the pins
     - ``clk_ref`` cycles
     - 100 MHz
     - 115 MHz
   * - ``cam_trig`` high, ``proj_step`` high
     - 100
     - 1 us
     - 869.6 ns
   * - rise of ``proj_step`` to the rise of the ``cam_trig`` that follows it
     - 100
     - 1 us
     - 869.6 ns
   * - a frame's last byte at the PHY to the rise of ``proj_step``
     - at most 12
     - 120 ns
     - 104.4 ns
   * - an abort to the rise of the return step, with no pulse in progress
     - 101
     - 1.01 us
     - 878.3 ns
   * - an abort to the end of the whole return
     - at most 300
     - 3 us
     - 2.609 us
   * - the last byte of frame 11 at the PHY to the rise of ``stat_ready``
     - at most 10,000
     - 100 us
     - 86.96 us
   * - the same in the testbench's workload
     - 4,191
     - 41.9 us
     - 36.4 us
   * - ``spi_cs_n`` rising to the new configuration at the PHY controls and the core
     - at most 6
     - 60 ns
     - 52.2 ns
   * - both lanes idle at the PHY outputs for a burst end
     - 8
     - 80 ns
     - 69.6 ns

The host timing of the register ring and the reset lengths are given in ns and do not change with
the grade. Scan shift runs at up to 20 MHz at either grade.

Timing at the pins
------------------

Every budget below counts from the clock edge at its pad. Outputs are timed into 10 pF.

.. list-table::
   :header-rows: 1

   * - pins
     - requirement at the pads
   * - ``spi_mosi``, ``spi_cs_n``
     - change between 2 ns and 12 ns after the rising ``spi_sck`` edge, as the previous device
       of a daisy chain launches them
   * - ``spi_miso``
     - valid at most 12 ns after the rising ``spi_sck`` edge and held at least 2 ns after it
   * - ``proj_*``, ``cam_trig``, ``stat_*``
     - settle within the ``clk_ref`` cycle that launched them, and are resynchronized on the
       board
   * - ``rst_n``, ``strap[3:0]``
     - board levels, asynchronous to both clocks

In the constraints these are input delays of -min 2 and -max 12 ns against ``sck``, output
delays of -max 28 and -min -2 ns at the 40 ns period for ``spi_miso``, and output delays of
0 ns against ``clk`` for the sync and status outputs. The chip's ring adds 288 bits to a daisy
chain.

Scan and test mode
------------------

On the application board ``test_mode`` and ``scan_en`` must be tied low, and ``scan_in`` is
ignored. In production test ``test_mode`` = 1 puts every register, the register ring included,
on four scan chains of equal length from ``scan_in[i]`` to ``scan_out[i]``, clocked from
``clk_ref`` at up to 20 MHz and shifted while ``scan_en`` = 1. The clock gates are open, the
reset synchronizer passes ``rst_n`` straight through and ``spi_sck`` is not used.

The tester changes ``rst_n``, ``spi_cs_n``, ``spi_mosi``, ``strap``, ``scan_in`` and ``scan_en``
between 5 ns and 20 ns after the rising edge of ``clk_ref``, and strobes ``spi_miso``,
``proj_*``, ``cam_trig``, ``stat_*`` and ``scan_out`` 10 ns before the next rising edge, with
10 pF on each output.

Reset sequence
--------------

``clk_ref`` must run while ``rst_n`` is low. ``rst_n`` is asserted asynchronously and released
through a two-stage synchronizer in the ``clk`` domain, and it clears the register ring
directly. After its release the straps ``strap[2:0]`` are sampled once, and the ring ignores
``spi_sck`` until ``spi_cs_n`` has been high. The host then waits at least 100 ns before it
lowers ``spi_cs_n`` for the first transfer, which configures the PHY and the measurement.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - every register, configuration included; CAL and the phase map keep their contents, which
       are unknown after power-up
     - 50 ns with ``clk_ref`` running
   * - ``soft_reset`` bit of the ring
     - the measurement pipeline, status, counters and the pending request, and keeps the
       configuration and CAL
     - one valid transfer with 1, then one with 0, so the core sees at least 2 cycles
   * - ``spi_cs_n`` high
     - the ring's transfer state
     - 100 ns

Hand-off
--------

``make handoff`` builds the hand-off from the finished layout into ``build/flow/15_handoff``
after ``make gds``. One layout serves both grades, so the views are shared and the constraints,
timing, PHY, clock and power reports come once for each grade, named by its ``clk_ref``
frequency (100 for 10 ns, 115 for 8.696 ns). The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The hand-off stops when the pad list differs from
these notes, when the PHY boundary check, a clock item of the clock report, a gate-level
testbench run or the drop analysis fails at either grade, or when a report cannot be made. It
writes its manifest last.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``munnar_chip.gds``
     - finished layout with seal ring and fill
   * - ``munnar_chip.lef``
     - abstract of the chip, with the die size
   * - ``munnar_chip.v``
     - netlist of the finished layout
   * - ``munnar_chip_func_100.sdc``, ``munnar_chip_func_115.sdc``, ``munnar_chip_shift.sdc``
     - constraints of func at each grade and of shift; the 115 MHz file is ``func_115.sdc``
       followed by ``func.sdc``, as the layout read it
   * - ``munnar_chip_CORNER.spef``
     - parasitics at nominal RC, one file for each of the three corners
   * - ``munnar_chip_CORNER.lib``
     - timing model for each of the three corners, the same at both grades
   * - ``phy/``
     - the PHY's LEF, its Liberty at the three corners, its simulation model with the
       stimulus package, and a note on the estimates
   * - ``pads/munnar_chip_pads.csv``
     - pad list from the layout
   * - ``pads/pad_check.rpt``
     - the pad list against the table above
   * - ``timing/MODE_CORNER.rpt``
     - summary and worst setup and hold paths of ``func_100``, ``func_115`` and ``shift``
       at the slow and the fast corner
   * - ``timing/phy_slack_GRADE.rpt``
     - setup and hold slack at every PHY pin, at the slow and the fast corner
   * - ``timing/clock_targets_GRADE.rpt``
     - clock insertion, port register skew, the PHY clock pin arrival and each SRAM's
       ``A_CLK`` offset, at the slow and the fast corner
   * - ``power/power_ir_GRADE.rpt``, ``power/RAIL_GRADE.voltage.csv``
     - power and static drop per rail at the typical corner from the workload run at the
       grade's period, and the drop map of each rail
   * - ``MANIFEST.txt``
     - size, SHA-256 and commit of every file

The platform's extraction rules hold one nominal model, so every SPEF carries nominal RC and
the timing reports are made on it. The sign-off command times the chip with maximum and
minimum RC at the slow and fast corners. The IR report is the project's own analysis, which
stands in for the sign-off command's IR check while that is open in the pending list.
