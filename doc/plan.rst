Munnar-GFG plan
===============

Munnar-GFG measures the gap and flush between two car body panels. A projector shows
fringe patterns at three frequencies (1, 8 and 64 periods per field) and four phase steps
each, and a camera sends the twelve frames over a two-lane MIPI CSI-2 link. The chip
accumulates the four steps of each frequency per pixel, turns the sums into wrapped phase
and modulation with a CORDIC, unwraps the phase from coarse to fine, and fits both panel
edges in every row of a 128 x 32 pixel region of interest. The host reads gap and flush per
row, and their means, over SPI.

The chip is one implementation level, ``munnar_chip``, in IHP SG13G2 at 100 MHz, with the
CSI-2 D-PHY receiver ``csi_dphy_rx`` as a hard macro, nine SRAM macros and a 56-pad ring.
What is seen at the pins and in the register ring is specified in the interface document
(Munnar-GFG interface). This document gives the datapath exactly enough for a bit-exact
model, the units and their interfaces, the clocks, the floorplan and the budgets.

Data flow
---------

Every unit runs at one pixel per core cycle. The link brings at most 0.8 pixel per cycle,
so the pipeline never throttles the camera.

.. code-block:: text

   PHY -> csi_phy_if -> csi_rx -> fringe_acc (ACC0..3)
                                      |
                                 phase_pass -> cordic_vec -> phase_unwrap (PHM0..3) -> profile_fit (CAL)
                                                                                         |
   SPI <-> spi_ring <-> reg_bank <-> step_seq, profile_fit, phase_unwrap               results

================ ============== ============================================================
unit             module         function
================ ============== ============================================================
PHY interface    csi_phy_if     capture registers for the PHY outputs, launch registers for its 12 controls
packet unit      csi_rx         lane merge, header ECC, payload CRC-16, RAW10 unpack, region crop, line count, pixel FIFO
accumulator      fringe_acc     sine and cosine sums per pixel by read-modify-write, ACC0 to ACC3
phase pass       phase_pass     reads a finished bank at one pixel per cycle into the CORDIC
CORDIC           cordic_vec     vectoring CORDIC, ``CORDIC_ITERATIONS`` stages
unwrap           phase_unwrap   fringe order from the previous frequency, flags, PHM0 to PHM3
profile fitter   profile_fit    height per pixel from CAL, edge search, line fits, gap, flush, means
register ring    spi_ring       288-bit shift ring on ``spi_sck``
register bank    reg_bank       ring to core transfer, status snapshot, memory requests, counters
sequencer        step_seq       measurement order, banks, passes, projector and camera, status
core             munnar_core    the units above, clock gates, reset synchronizer, ring clock mux
chip             munnar_chip    pads, PHY, core, ``strap[3]`` at the step pad
================ ============== ============================================================

The chip synthesizes to 22,548 cells with 4,449 registers at 18 CORDIC iterations, the top of
the accepted range of 12 to 18, and that is its planned size of about 22,500 cells. The first
estimate of 31,000 assumed 650 cells for a CORDIC stage, which takes 318 (runs/first_synthesis.rst).
Nothing was added to reach the first estimate, and nothing was cut from the function.

Measurement datapath
--------------------

All arithmetic below is two's complement. ``>>`` on a signed value is an arithmetic shift
(floor). ``sat16`` clamps to the range -32768 to 32767.

Link and packets
~~~~~~~~~~~~~~~~

The PHY delivers one byte per lane and cycle with a valid per lane. In each cycle the lane
0 byte (if valid) comes before the lane 1 byte (if valid) in the byte stream. With
``strap[2]`` = 1 the lanes are swapped before this merge.

A packet starts with a four-byte header: data identifier (virtual channel in bits 7:6, data
type in bits 5:0), word count low byte, word count high byte, ECC. The ECC protects the 24
bits ``D[23:0]`` = {word count high, word count low, data identifier}. Its six parity bits
are the XOR of these data bits, and bits 7:6 of the ECC byte are 0:

=== ===========================================================================
P0  D0 D1 D2 D4 D5 D7 D10 D11 D13 D16 D20 D21 D22 D23
P1  D0 D1 D3 D4 D6 D8 D10 D12 D14 D17 D20 D21 D22 D23
P2  D0 D2 D3 D5 D6 D9 D11 D12 D15 D18 D20 D21 D22
P3  D1 D2 D3 D7 D8 D9 D13 D14 D15 D19 D20 D21 D23
P4  D4 D5 D6 D7 D8 D9 D16 D17 D18 D19 D20 D22 D23
P5  D10 D11 D12 D13 D14 D15 D16 D17 D18 D19 D21 D22 D23
=== ===========================================================================

The syndrome is the received ECC byte XOR the parity computed from the received data.
Syndrome 0 means no error. A syndrome equal to the parity column of one data bit (the six
bits that data bit appears in) flips that bit, and a syndrome with exactly one bit set is an
error in the ECC byte only. Both count as corrected. Every other syndrome, including any
with bit 6 or 7 set, is uncorrectable.

Data types 0x00 to 0x0F are short packets: the header alone. Every other data type is a
long packet: the header, ``word count`` payload bytes and a two-byte CRC, low byte first.
The CRC-16 covers the payload only: polynomial x^16 + x^12 + x^5 + 1, bits taken least
significant first (reflected form 0x8408), start value 0xFFFF, no final inversion. The CRC
of the ASCII string ``123456789`` is 0x6F91.

RAW10 (data type 0x2B) packs four pixels into five bytes: the upper eight bits of pixels
0 to 3, then one byte holding bits 1:0 of pixel 0 in bits 1:0, pixel 1 in 3:2, pixel 2 in
5:4 and pixel 3 in 7:6. A line of ``n`` pixels has a word count of ``5 n / 4``.

Accumulation
~~~~~~~~~~~~

For each region pixel with intensity ``I`` (10 bits, unsigned) at phase step ``s`` of a
frequency, the accumulator entry {C, S} (16 bits signed each) becomes:

====== ===========================
step   update
====== ===========================
0      C = I, S = 0 (written, not added)
1      S = S - I
2      C = C - I
3      S = S + I
====== ===========================

So C = I0 - I2 and S = I3 - I1. Pixel (row, column) lives in word ``w = 64 * row +
column / 2`` of the bank, the even column in bits 31:0 and the odd one in bits 63:32, with
C in bits 15:0 and S in bits 31:16 of each half. Word bit 0 selects the even or odd macro
of the bank, and ``w >> 1`` is the macro address.

CORDIC
~~~~~~

``cordic_vec`` turns {C, S} into a wrapped phase ``phi`` (16 bits, 1/65536 turn) and a
modulation ``mag`` (16 bits), with ``N = CORDIC_ITERATIONS``:

#. ``x = C << 2`` and ``y = S << 2``, 20 bits signed. If C is negative, ``x = -x``,
   ``y = -y`` and ``z = 0x800000``, else ``z = 0``. ``z`` is 24 bits, 1/2^24 turn, modulo 2^24.
#. For ``i`` from 0 to N - 1, with ``A[i] = round(atan(2^-i) / (2 pi) * 2^24)``:
   if ``y >= 0``: ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``;
   else ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``.
   Both updates use the old ``x`` and ``y``.
#. ``phi = ((z + 128) >> 8) mod 65536`` and ``mag = min(65535, x >> 2)``.

The first table entries are 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20. The pipeline has one stage for the
pre-rotation, one per iteration and one for the output, so its latency is ``N + 2`` cycles.

Unwrap and flags
~~~~~~~~~~~~~~~~

Frequency index ``f`` (0, 1, 2) gives the wrapped phase ``phi`` and ``mag`` per pixel.
The unwrapped phase ``U`` has 22 bits: fringe order in bits 21:16 and fraction in 15:0.

* ``f`` = 0: ``U = phi`` and the residual is 0.
* ``f`` = 1 or 2: ``P`` is the previous frequency's ``U`` of the pixel, ``p = P << 3``,
  ``k = (p - phi + 0x8000) >> 16``, ``Ufull = (k << 16) + phi``, ``U = Ufull mod 2^22`` and
  the residual is ``r = Ufull - p`` (from -32767 to 32768).

``mod8 = min(255, mag >> 3)``. The low modulation flag is ``mod8 < mod_thr``, the residual
flag ``|r| > resid_thr``. Each flag is ORed with the same flag of the previous frequency.

A phase map entry is {residual flag, low modulation flag, mod8, U} in bits 31, 30, 29:22
and 21:0. The pass of frequency 0 writes phase map bank 0. The pass of frequency 1 reads
bank 0 and writes bank 1. The pass of frequency 2 reads bank 1, writes bank 0 (the map that
the host can read) and streams every pixel into the profile fitter. Word and macro
addressing is as in the accumulator, with pixel entries of 32 bits.

Profile fitter
~~~~~~~~~~~~~~

Height of a pixel at column ``c``: ``h = sat16(((U * gain[c]) >> 16) + offset[c])``, with
``U`` unsigned, ``gain`` unsigned and ``offset`` signed from CAL word ``c``. A pixel is valid
when both its flags are 0.

Each row is scanned from column 0 to 127. ``run`` is the number of consecutive valid pixels
ending at the current column.

* Left edge: at the first invalid column ``c`` whose preceding run is at least 8, ``L = c - 1``.
  The left window is columns ``L - 7`` to ``L``.
* Right edge: after the left edge, at the first column ``c`` where ``run`` reaches 8,
  ``R = c - 7``. The right window is columns ``R`` to ``R + 7``.
* The row is measured when both edges are found. Then ``gap = R - L - 1``.

For a window with heights ``h[u]``, ``u`` = 0 to 7 from its left end, ``Sh = sum h[u]`` and
``Sx = sum u * h[u]``, and ``N = 8 * Sx - 28 * Sh``, which is 336 times the least-squares
slope. The fitted height at the gap centre ``(L + R) / 2``, times 672, is
``84 * Sh + N * d`` with ``d = R - L + 7`` for the left window and ``d = L - R - 7`` for the
right one. With ``F`` the left value minus the right value:

``flush = sat16((F * 49932) >> 25)``

(49932 is 2^25 / 672 rounded down.) For the rows of one result, ``n`` is the number of
measured rows, ``mean_gap = (256 * sum gap) // n`` and ``mean_flush = (sum flush) // n``,
both rounded toward minus infinity, and both 0 when ``n`` is 0.

Unit interfaces
---------------

All units run on ``clk`` (or a gated copy of it) and use the rising edge. ``rst_n`` here is
the synchronized chip reset, asynchronous in assertion. ``soft_rst`` is a synchronous clear,
high for as long as the ring's ``soft_reset`` is 1, and every unit that it clears must have
its clock enabled while it is high. Signals named ``*_valid`` or ``*_pulse`` are one cycle
wide unless stated.

csi_phy_if
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - phy_rx_data0[7:0]
     - in
     - from the PHY, captured with no logic in front
   * - phy_rx_data1[7:0]
     - in
     -
   * - phy_rx_valid[1:0]
     - in
     -
   * - phy_rx_sync_err[1:0]
     - in
     -
   * - rx_data0/1, rx_valid, rx_sync_err
     - out
     - the captured values
   * - cfg_phy_en, cfg_lane_en[1:0], cfg_term_en[2:0], cfg_settle[5:0]
     - in
     - from reg_bank
   * - phy_en, phy_lane_en[1:0], phy_term_en[2:0], phy_settle[5:0]
     - out
     - launch registers, reset by ``rst_n`` only

csi_rx
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - rx_data0/1, rx_valid[1:0], rx_sync_err[1:0]
     - in
     - from csi_phy_if
   * - lane_swap, vc_sel[1:0]
     - in
     - sampled straps
   * - meas_start
     - in
     - pulse: a measurement starts; frame tracking is cleared
   * - meas_active
     - in
     - a measurement accumulates; events and aborts count only then
   * - roi_col[9:0], roi_row[9:0], frame_lines[9:0]
     - in
     - taken at the start by step_seq
   * - pix_valid, pix_data[9:0], pix_col[6:0], pix_row[4:0]
     - out
     - region pixels in raster order, at most one per cycle
   * - frame_start
     - out
     - pulse: frame start of the selected channel accepted while active
   * - frame_complete
     - out
     - pulse: frame end packet with 32 complete region lines while active
   * - frame_end
     - out
     - pulse: the same frame once its last pixels have left the FIFO
   * - abort, abort_cause[3:0]
     - out
     - pulse and cause (interface document, abort causes)
   * - ecc_corrected_pulse
     - out
     - a header was corrected
   * - ignored_packet_pulse
     - out
     - a packet was skipped as another channel or type

``frame_complete`` comes at most 5 cycles after the last byte of the frame end packet was
captured, and ``proj_step`` follows it, so that the step meets its 12-cycle bound however full
the FIFO is. The frame's last pixels can then still wait in the FIFO, up to 16 of them when
the link has sent two bytes per cycle. ``frame_end`` waits until they have entered the
accumulator, and the frame count, the bank and the pass request follow it. The next frame
cannot start before the camera trigger that the step's falling edge gives, 100 cycles later.

fringe_acc
~~~~~~~~~~

Holds ACC0 and ACC1 (bank 0, even and odd words) and ACC2 and ACC3 (bank 1). It takes the
pixel stream, the bank and the step from step_seq, and serves the phase pass's reads of the
other bank. ``acc_busy`` is high while a read-modify-write is still in flight.
Each bank's datapath has its own clock gate, enabled while the bank accumulates, is read by
a pass, or ``soft_rst`` is high.

phase_pass and cordic_vec
~~~~~~~~~~~~~~~~~~~~~~~~~

``pass_start`` (pulse) with ``pass_bank`` and ``pass_freq`` starts a pass. The pass reads
words 0 to 2047 of the bank and sends pixels in raster order, one per cycle, with one idle
cycle after every row of 128, so that the fitter has a free CAL cycle per row. Each pixel
carries the 14-bit tag {freq[1:0], row[4:0], col[6:0]} through the CORDIC, and the final pixel
of a pass is row 31, column 127. ``cordic_vec`` has
ports ``in_valid, in_x[15:0], in_y[15:0], in_tag`` and ``out_valid, out_phase[15:0],
out_mag[15:0], out_tag`` and a parameter ``TAG_WIDTH``.

phase_unwrap
~~~~~~~~~~~~

Takes the CORDIC stream, reads the previous frequency's map a few cycles ahead of need,
writes its own map, and for frequency 2 sends ``fit_valid, fit_row[4:0], fit_col[6:0],
fit_phase[21:0], fit_flags[1:0], fit_last`` to the fitter. The host port for the phase map
(``map_req`` pulse, ``map_addr[11:0]``, then ``map_done`` pulse with ``map_rdata[31:0]``) is
used by reg_bank only while ``map_free`` is high. The thresholds are those that the unit
sees with the first pixel of a pass. ``step_seq`` takes them from the measurement's start
values when it requests the pass, so they cannot change during it.

profile_fit
~~~~~~~~~~~

Holds CAL. Its host port (``cal_req`` pulse, ``cal_we``, ``cal_addr[7:0]``, ``cal_wdata[31:0]``,
then ``cal_done`` pulse with ``cal_rdata[31:0]``) is used by reg_bank only while ``cal_free``
is high. ``map_free`` and ``cal_free`` are combinational, and a request raised while its free
signal is high is served at the next edge, with the done pulse three cycles later and the
read data held until the next done. The fitter writes row results in the idle cycles of the
final pass and after it, and then
raises ``result_done`` with ``rows_measured[5:0]``, ``mean_gap[15:0]``, ``mean_flush[15:0]``
and ``result_buf``.

step_seq
~~~~~~~~

Takes ``cmd_start``, the latched configuration, the packet unit's events, the units' busy
signals and ``result_done``. It drives ``meas_start``, ``meas_active``, the accumulator's bank
and step, the passes, the projector and camera outputs and the status. A start is taken only
when no measurement accumulates and no abort's return step is still to come (``return_waiting``
or ``step_gap``), and is otherwise dropped with ``start_dropped_pulse``.

Bank order
~~~~~~~~~~

A measurement starts in the accumulator bank that the last final pass did not read, so
consecutive measurements use banks 0, 1, 0 and then 1, 0, 1. After reset the first
measurement starts in bank 0. The next measurement may start while the final pass of the
previous one still reads its bank, and never touches that bank. A pass starts only when the
previous pass has left the unwrap unit.

spi_ring and reg_bank
~~~~~~~~~~~~~~~~~~~~~

``spi_ring`` is the 288-bit ring on the ring clock (``spi_sck``, or ``clk`` in test mode
through the clock mux wrapper). It presents bits 159:0 to the core and loads bits 287:160
from the core's snapshot at the first edge of a transfer. ``reg_bank`` synchronizes
``spi_cs_n`` into ``clk`` with a two-stage synchronizer. On its rising edge with
``cmd_code`` = 0x5A it copies the fields, which are stable because the ring does not shift
while ``spi_cs_n`` is high. It holds the snapshot still while the synchronized ``spi_cs_n``
is low, and otherwise updates it every cycle.

Clocks, resets and modes
------------------------

========= ========== ============================== ===============================================
clock     source     period                         reaches
========= ========== ============================== ===============================================
``clk``   clk_ref    10 ns in ``func``, 50 ns in    every core register, the nine SRAMs, the PHY
                     ``shift``                      clock pin, and in test mode the ring
``sck``   spi_sck    40 ns in ``func``              the register ring
========= ========== ============================== ===============================================

========= ============= =========== ========================================
mode      ``test_mode`` ``scan_en`` timed clocks
========= ============= =========== ========================================
func      0             0           ``clk`` and ``sck``
shift     1             free        ``clk`` at 20 MHz, every register on it
========= ============= =========== ========================================

In test mode the ring clock mux (``u_ring_clock_mux``) puts the ring on ``clk_ref``, so one
clock shifts all four chains and no lockup latch is needed. The ``shift`` constraints leave
``scan_en`` free, so both shift and capture paths are timed at 50 ns. Every register is a scan
register of one of four chains of equal length. Clock gates are ``clock_gate`` wrappers
around ``sg13g2_slgcp_1`` with the test enable on ``test_mode``. All registers use the
rising edge.

Crossings between ``sck`` and ``clk`` are few and structured. ``spi_cs_n`` enters the core
through ``sync_2ff``. The ring's fields reach the core as held data, copied two cycles after
the synchronized ``spi_cs_n`` rises, while the ring cannot shift. The status snapshot reaches
the ring as held data too, frozen by the core from two cycles after ``spi_cs_n`` falls, and
loaded by the ring at least 50 ns after that fall. The straps go through ``sync_2ff`` and
are then held. ``rst_n`` is released through ``reset_sync``.

Floorplan
---------

The PHY sits in the south-west corner of the core, under the west SRAM stack, which stands on
a band as tall as the PHY with its keep-out. The band's logic (``csi_phy_if``, ``csi_rx`` and
the pixel FIFO) lies between the keep-out and the spine, so it opens straight into the spine.
The east stack stands on the core's south edge, and the space above it is the fitter's band
with CAL. Data flows from the PHY up the spine to the fitter in the north-east.

================ ============================================================================
region           contents
================ ============================================================================
band             PHY 25 um inside the core's south and west edges with its keep-out, then
                 ``csi_phy_if`` at the keep-out's east edge, ``csi_rx`` and the pixel FIFO
lower pairs      ACC0 facing ACC1 (west, on the band), ACC2 facing ACC3 (east, on the core's
                 south edge), each bank's accumulator datapath in its channel
upper pairs      PHM0 facing PHM1 (west), PHM2 facing PHM3 (east), the map capture and write
                 registers in each channel
spine            pixel stream, ``phase_pass``, ``cordic_vec``, ``phase_unwrap``, ``spi_ring``,
                 ``reg_bank``, ``step_seq``
fitter band      ``profile_fit`` and CAL above the east stack, CAL in the core's north-east
                 corner with its pins facing south
================ ============================================================================

The accumulator pairs lie low because the pixel stream leaves the band at the foot of the
spine, and both lower channels open into the spine at that height. The phase map pairs lie
high, next to the fitter's band, which takes the unwrapped stream of the last pass. The west
stack is the lifted one, so the fitter's band lies on the east side, with the sync and status
pads beside it, and the four SPI nets cross the west stack's channels to the ring.

The first layouts put the PHY at the south end of a spine between the two stacks. That spine
had to be as wide as the PHY with its keep-out (470 um), so the core could not be narrower
than 2079 um, and standard cells filled only 34.7% of the free core (run 013). Rotating the
SRAMs into rows needed a 2138 um core. A band under both stacks fails as well, because its
halves would reach the rest of the core only through the strip between the keep-out and the
lowest macros (R15 of the design review). Putting the PHY under one stack leaves the stack
height as the only bound on the core.

Sizes
~~~~~

========================= ================== ================================================
object                    size (um)          halo or keep-out
========================= ================== ================================================
1024x64 SRAM (8)          784.48 x 336.46    15 um on the pin edge, 10 um on the others
256x32 SRAM (CAL)         416.64 x 118.78    15 um on the pin edge, 10 um on the others
PHY                       420 x 300          25 um keep-out, 25 um inside the core's edges
========================= ================== ================================================

A macro's pins all lie on one long edge, on Metal2. A 1024x64 edge carries about 350 signal
pins (the BIST inputs among them) at a mean pitch of 2.2 um, over 1,634 vertical Metal2 tracks
at 0.48 um, so every pin escapes straight out on a track of its own and needs only its via and
first turn outside the macro. The SRAM's supply pins lie inside it on Metal4 and are reached by
Metal5 straps over the macro, so the pin halo holds nothing of the grid. 15 um covers the
escape and the spacing to the first row. An edge without pins needs only the spacing to cells
and to the grid's rails, 10 um. An outer halo may lie over the core ring's clearance and the
bottom halo of ACC0 over the PHY keep-out, as neither holds cells.

The channel between two facing pin edges holds that bank's logic. For an accumulator pair
this is half of ``fringe_acc`` (13,050 um2 at synthesis), 2,600 um2 more once its 160
registers are scan registers, one or two delay cells of 16.3 um2 on each of the 154 address,
data and control inputs of the two macros (2,500 to 5,000 um2), and the tie cells of the BIST
inputs, shared by neighbouring pins (under 100 um2). That is 18,000 to 21,000 um2, which at
55% before the tree needs 33,000 to 38,000 um2, or 42 to 49 um of channel over the macro's
784 um. The phase map channels hold less (the capture and write registers of
``phase_unwrap``), so the accumulator channel sets the minimum of 45 um for all four. Each
channel leaves its bank's nets to the spine on Metal3 and Metal5, about 150 horizontal
tracks at its mouth after the router's adjustments, against about 80 nets for a channel whose
registers sit inside it.

Height budget and core
~~~~~~~~~~~~~~~~~~~~~~

The lifted stack binds. From the core's south edge it holds the band (25 um inset, 300 um of
PHY and 25 um of keep-out, 350.2 um on the track grid), four macros (4 x 336.46 = 1345.84 um),
four pin halos (4 x 15 um), the 20 um between the pairs (two edges without pins) and two
channels, with the top macro's outer halo over the core ring's clearance. That is 1776.04 um
plus two channels. The east stack has no band under it, so it ends 350 um lower and leaves
the fitter's band 340 um tall, of which CAL with its halos takes 144 um. Across the core, two macro columns of
794.48 um (macro and inner halo) leave the spine.

At RTL freeze the core was derived from the netlist after synthesis, grown by 1.20 for the
tree and repair. The revised core uses what that netlist became after routing instead: the
layout of run 012 holds 506,579 um2 of standard cells. In the new arrangement the macros,
their halos and the keep-out block 2,500,490 um2 inside the core, an area that does not
change with the core side, because a taller core only widens the channels. So

    core side = sqrt(2,500,490 + 506,579 / 0.52) um = 1864.1 um,

which the floorplan script rounds up to whole rows and sites, 1867.68 x 1867.32 um. The die
adds 381 um on each side for the core ring and its clearance (60 um), the pad cells (180 um)
and the pad ring's offset (140 um), so it is 2630 um square (6.92 mm2, below the
specification's 7.51 mm2 at RTL freeze). The core then leaves channels of 45.78 um and a spine
of 278.72 um, and the floorplan script stops if the lifted stack leaves less than 45 um a
channel or 250 um of spine.

========================================= ============ ======================================
core side                                 um           derivation
========================================= ============ ======================================
at RTL freeze, first arrangement          2079.0       2 x (784.48 + 20) + 420 + 2 x 25
revised, PHY under the west stack         1867.68      sqrt(2,500,490 + 506,579 / 0.52)
========================================= ============ ======================================

Utilization is measured on the layout by the floorplan check and the clock target check: the
core less the parts of the macros, of the placement blockages that hold their halos, and of
the keep-out that lie inside it. Both checks read the halos from the layout.

Pads
~~~~

The six lane pads sit at a pitch of 100 um centred on the PHY, so the first clears the
south-west corner cell by 5.6 um, and the four PHY supply pads follow them at the same pitch
on the side away from the corner. The other four south pads share what is left of the side.

The die adds, on each side, the pad ring offset of 140 um (seal ring and bond pads), the pad
cells of 180 um and about 60 um for the core ring and its clearance. Fourteen pads of 80 um
per side leave ample room for I/O fillers.

Each bond pad sits centred on its pad cell, outside the cell's outer edge. The pad cells offer
only a 3 um pin strip there, while the kit recommends 7 um of metal leaving a bond pad, so the
bond pads of the 22 supply pads stand 4.5 um clear of their cells with a bridge across the gap
(fingers on Metal2, whose maximum width is 30 um, and plates on Metal3 to TopMetal2). Signal
bond pads stay against their cells with the 3 um exit, since a bridge would put signal wiring
on the top metals, and the router then leaves the lanes' drawn wires alone.
VDDA and VSSA keep one port pin each, on their first pad, because the router's checker takes no
signal port with two pins. Their second pads join the net through the wires to the PHY.

PHY nets
~~~~~~~~

The PHY's north pins face the bottom of ACC0, so their 33 nets run east inside the keep-out's
north strip to ``csi_phy_if`` at its east edge, about 450 um at most. Routing obstructions
close the rest of the keep-out on every layer, and in that corridor Metal1, TopMetal1,
TopMetal2 and a 2 um strip of Metal5 under the stack, so that other nets cannot enter it.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 and TopMetal2, with straps on TopMetal1 (vertical) and
TopMetal2 (horizontal) over the core, Metal5 straps over the SRAMs to reach their Metal4
supply pins, and Metal1 rails along the rows. No strap enters the PHY keep-out. The PHY's
VDD and VSS pins are reached by short wires across it. VDDA and VSSA join only their four
pads and the PHY's south pins. Signals route on Metal1 to Metal5.

The grid puts no via onto a pad's own pins. Where a pad's pin of a net lies on both layers of a
via, as on the 3 um strip at the outer edge of the supply and analog pads and on the core-side
TopMetal2 pin of the core supply pads, the pad's layout joins the two metals with TopVia2 cuts of
its own, and a second array there would overlap and crowd them (rules TV2.a and TV2.b). The
power grid stage takes such arrays out, as it takes them off the bond pads. The sign-off
command reads no cut inside a pad, so the kit's main deck and its extra rules run on the pad
ring cut out of the finished GDS (``make pad-ring-drc``), and the cuts of the layout's vias are
compared with those inside the pads, SRAMs and the PHY view (``make cut-clash``).

Clock tree
~~~~~~~~~~

``clk_ref`` enters on the west side. The tree's root sits at the middle of the core. The PHY
clock pin and every SRAM ``A_CLK`` are sinks of the same tree, and the kit's fanout limit of
8 binds every level. Skew at the port registers and the arrival at the PHY clock pin are
measured by the project's own script.

Timing budgets
--------------

=========================== ==================================================================
path                        budget at the slow corner
=========================== ==================================================================
PHY outputs to capture      10 - 6.5 = 3.5 ns, less 0.3 uncertainty and the 5% derate on the
registers                   PHY arc and the setup, leaves about 2.7 ns for wire and skew. No
                            logic in front of the register.
launch registers to PHY     3.5 ns less the same. If the tree delivers the PHY clock up to its
controls                    0.9 ns insertion early, outputs gain that and controls lose it.
SRAM read                   7.3 to 7.4 ns from ``A_CLK`` to ``A_DOUT``, about 7.8 ns derated,
                            leaves about 1.9 ns, so every ``A_DOUT`` bit goes to a register
                            within about 100 um with no logic in front.
SRAM inputs                 hold up to 1.38 ns (``A_ADDR``) and 1.05 ns (``A_DIN``) at slow,
                            0.64 and 0.41 ns at fast, so about 660 pins get delay cells
``spi_miso``                at most 12 ns after the ``spi_sck`` edge and at least 2 ns: output
                            delay -max 28 and -min -2 at 40 ns
``spi_mosi``, ``spi_cs_n``  launched by the previous device on the same edge, 2 ns hold and
                            12 ns clock-to-out: input delay -min 2 and -max 12
sync and status             10 pF each, resynchronized on the board
step ready                  ``proj_step`` at most 12 cycles after the frame end's last byte at
                            the PHY pins: capture (1), header and ECC (3), frame complete
                            event (1), sequencer (1), output register (1), about 8 cycles,
                            independent of the FIFO's fill
result                      final pass 2048 words at one pixel per cycle with one idle cycle
                            per row (4,128 cycles), plus the pipeline and the fitter's last row
                            and means, about 4,400 cycles against 10,000
=========================== ==================================================================

Release 1.1: link CRC error counter
-----------------------------------

Release 1.0 counts corrected headers and ignored packets, but a payload CRC mismatch is seen
only as an abort, so a bad link leaves no trace between measurements. Release 1.1 adds the
status field ``crc_errors`` (ring bits 255:251, snapshot bits 95:91), whose rules are in the
interface document (Link counters). Nothing else changes.

``csi_rx`` already compares the CRC of every RAW10 line of the selected channel that it does
not drop. It gets one register, ``crc_line``, which records at each good header whether the
packet is such a line and is cleared only by ``rst_n`` and the soft reset. We cannot reuse
``packet_is_line``, because a start and an abort clear it, and a start accepted in the middle
of a bad line would then hide the mismatch. The mismatch pulse ``crc_error_pulse`` leaves
``csi_rx`` straight from the compare, without a register. ``reg_bank`` holds the 5-bit
saturating counter ``crc_errors`` next to the two 1.0 counters, with the same clears, and its
snapshot copy ``held_crc_errors``, which loads while the synchronized ``spi_cs_n`` is high.

That is 11 new registers, which brings the chip from 4,449 to 4,460 registers, so the four
scan chains become exactly 1,115 each. A registered pulse would have made 12 and left the
chains one apart. The price is that a CRC count reaches the register bank one cycle sooner
after its check than a header count does, which the interface gives as the cycle of each
count.

The change is an ECO on the routed database of release 1.0. The RTL, model and testbench
changes form one patch, ``eco/eco1.patch``, which make applies to a copy of the sources. The
1.0 files stay as they are, so ``make signoff`` still builds and signs release 1.0. The copy
is synthesized with the 1.0 synthesis script, and the ECO stage works on the 1.0 routed
database that the same make builds. It copies the fan-in cones of the new registers and of
the five ring registers that load them, locks every 1.0 cell, places only the new cells in
free sites outside the PHY keep-out, swaps the new registers to scan registers and stitches
them into the chains, joins each one to a clock leaf that already drives ungated ``clk``
registers of its own module, repairs the new nets, and routes, fills and streams the GDS. The
ECO has its own sign-off configuration, ``signoff/munnar_chip_eco1.toml``, with the same
locked limits, a ``[frozen]`` table started from the 1.0 routed database and the goals
``cells_moved`` 0 and ``cells_added`` at most 200.

From revision B on, the counter is part of the sources. ``rtl/``, ``model/`` and ``tb/`` hold
the patched files, which equal the copy that release 1.1 was built from, and the patch, the ECO
configuration and its make targets are kept only in commit a653631, from which releases 1.0 and
1.1 are built (``make release-build``).

Release 1.2: power recovery (revision B)
----------------------------------------

Release 1.1 draws 9.75 mW at typical on the workload, without the PHY (run 030). The SRAMs are
enabled only when they read or write, and every access serves the function, so their share
stays. The breakdown (run 032) found that share smaller inside the 9.75 mW than first assumed.
The power report takes an SRAM access as the product of independent pin probabilities and gives
the nine macros 0.39 mW, while their access energies times the workload's access counts give
about 4.8 mW, which lies outside the figure. Standard cells, the clock network and pads make up
9.36 mW of it, and the target below is set in the same method.
Revision B is a full-layer revision with the function of release 1.1 that draws less power and
distributes reset and scan enable through designed buffer trees in place of repair chains.

What stays:

* the function, with the RTL, model and testbench of release 1.1, and the locked testbench and
  bench cases, so the workload that gives the activity for power cannot get lighter;
* the power method of run 030: the routed netlist's workload run from the end of the
  calibration load, activity copied to every pin, typical corner (1.20 V, 25 C) with parasitics
  extracted from the kit's rules, and the PHY left out;
* the package and floorplan: pad ring and order, the 2630 um die, the core, the PHY place, the
  macro places and orientations, pin sides and the power grid;
* the limits, the modes and both constraint files.

What changes is the implementation below the floorplan, and the RTL only where the breakdown
shows registers clocked in cycles in which they cannot change. Such registers get a clock gate
behind the existing wrapper (``clock_gate``), whose enable is their own load condition, so a
gate stuck open changes no output. The packet unit stays clocked while the link streams, since
all three counters count outside a measurement.

* Reset and scan enable are distributed by trees that a script builds from the placement: at
  most eight loads a driver (the kit's fanout limit) and at most four buffer levels from the
  root to any sink. Repair may size their buffers but adds none to them. Both are timed in
  ``func`` (reset recovery and removal at both corners) and in ``shift``, where the reset
  synchronizer is bypassed and ``scan_en`` switches at 20 MHz.
* Repair settings come from the kit and the period. Hold repair keeps 0.15 ns, the target of
  0.05 ns plus the 0.10 ns that detailed routing and extraction took on the worst path in
  release 1.1 (design review, R25). Revision D keeps 0.12 ns (see Release 1.5).
* The clock tree's buffers and sink clustering are chosen from the clock network's share of
  the power, and each clock gate is placed at the centroid of its registers. The PHY clock pin
  and the PHY interface registers keep their arrival offset of release 1.1.
* Power recovery downsizes cells on paths with slack, as a stage on the routed database, and
  leaves the PHY boundary registers, the clock tree and both designed trees alone.

Targets and margins, measured by the project's scripts on the locked workload at typical and
compared with run 030:

=================================== =========================================================
item                                target
=================================== =========================================================
power                               at most 8.78 mW, 10% below release 1.1's 9.75 mW
reset and scan enable trees         at most four buffer levels from the root to any sink
buffer and delay cells              counted by net class and cause beside release 1.1's,
                                    with the floors that fanout and SRAM hold set
setup, slow corner, ``func``        at least +0.5 ns, since the PHY views are estimates
hold, fast corner                   at least +0.05 ns
PHY boundary, both corners          worst slack within 0.1 ns of release 1.1's (1.343 ns
                                    setup at slow, 0.126 ns hold at fast)
utilization                         52% plus or minus 2 points, with no cell kept or added
                                    for it; a fall below 50% is listed with its cause
limits and verdict                  every limit met, a verdict of release 1.1's or better
=================================== =========================================================

A target that three well-founded attempts miss stays in ``signoff/pending`` under a key of the
project's own, with its best figure and cause.

Release 1.3: spare cells and decoupling (revision C)
----------------------------------------------------

Release 1.2 holds no spare cells and no decoupling capacitance beyond what the cells give by
themselves. A logic fix after it therefore needs a full mask set, and the supply beside the PHY,
which wants a quiet substrate, is decoupled only by the grid and the idle logic. The ring's reset
from the ``rst_n`` pad still runs through 79 repair buffers in up to 13 levels. Revision C is a
full-layer revision with the function of release 1.2, built so that a later fix of a few tens of
gates and a few registers can be made in the metal and via layers alone.

What stays:

* the RTL, model, testbench and bench cases, the constraints and the limits;
* the pad ring, outline, core, PHY and macro places, pin sides and the power grid;
* the designed reset and scan enable trees, the clock gates, power recovery and the hold stage
  on the routed chip;
* the power method of run 030, and a sign-off verdict of release 1.2's or better.

What changes:

* Spare cells stand in clusters across the core, each with its own tie cells.
* Decap cells fill the free rows before detailed routing, apart from a reserve that the hold
  stage needs.
* The ring's reset from the pad gets a designed tree like the other two.
* Every power figure is given with two totals.

Spare cells
~~~~~~~~~~~

A metal fix can rewire existing cells but cannot add one, so the spares must hold every kind of
cell that a fix needs, near where it is needed. We take the mix from the ECO of release 1.1,
whose stage wrote each new cell with its master and place (``new_cells.txt`` of the ECO stage,
rebuilt from commit a653631). The ECO added 113 gates, 11 registers and 15 repair buffers. Its
part in the register bank, the cells within the cluster distance (300 um, below) of the ten
counter registers, is 61 gates and the 10 registers. That part is the fix that each cluster must
be able to carry.

================ ============================================== =========================
function         cells of the 1.1 part                          spares per cluster
================ ============================================== =========================
inverter         16 ``inv_1``, and one for each of 7 compound   23 ``inv_1``
                 cells below
buffer           7 ``buf_1``, 3 ``buf_2``                       7 ``buf_1``, 3 ``buf_2``
NAND2            4 ``nand2_1``, 2 ``nand2b_1``, 1 ``and2_1``,   11 ``nand2_1``
                 2 ``nand4_1`` (two each)
NOR2             6 ``nor2_1``, 1 ``or2_1``, one for each        10 ``nor2_1``
                 ``nand4_1`` and for the ``a221oi_1``
AOI and OAI      4 ``a21oi_1``, 11 ``a22oi_1``, 1 ``a221oi_1``, 4 ``a21oi_1``, 12 ``a22oi_1``,
                 3 ``o21ai_1``                                  3 ``o21ai_1``
XOR and XNOR     none                                           1 ``xor2_1``, 1 ``xnor2_1``
MUX2             none                                           1 ``mux2_1``
flip-flop        10 ``sdfrbpq_1``                               10 ``sdfrbpq_1``
delay            none (one ``buf_1`` above is a hold buffer)    2 ``dlygate4sd1_1``,
                                                                2 ``dlygate4sd3_1``
antenna diode    none                                           4 ``antennanp``
tie              none                                           27 ``tielo``
================ ============================================== =========================

The compound cells are rebuilt from two-input gates and inverters, since a cluster of a few
kinds serves more fixes than one of many kinds: ``nand2b_1`` and ``and2_1`` become a NAND2 and
an inverter, ``or2_1`` a NOR2 and an inverter, ``nand4_1`` two NAND2, a NOR2 and an inverter, and
``a221oi_1`` an ``a22oi_1``, a NOR2 and an inverter. The part used no XOR or multiplexer, and a
cluster holds one of each so that a fix of another shape finds them. The flip-flops are the
design's own scan cell with asynchronous reset, so a fix keeps the chip full scan. The cell with
both outputs would cost 0.1 point of utilization, which the check cannot spare. The delay cells are the hold stage's own (about 0.1 ns at
fast) and a longer one (about 0.25 ns), because a metal fix can add no hold cell, and the diodes
serve a rerouted net that breaks an antenna rule.

Every spare input is tied low, the flip-flops' clock, scan enable, scan input, data and reset
and the diodes' pins included, so the spares hold still and draw only leakage. The 209 tied
inputs of a cluster take 27 tie cells at most eight inputs each (design review, R39), and the
tie cells count as spares. A cluster holds 121 cells and 1,511 um2. The logic spares are ``dont_touch``. The flip-flops are
not, since the tree builder stops on that attribute. They are placed after stitching and stay off
the chains, so a fix joins one to a chain in metal. Every script that selects cells by master and
pin (the tree builder and its check, the stitcher, the scan and floorplan checks) skips
``spare_*``, and each of them is shown to fail once with a spare left in.

Cluster distance
~~~~~~~~~~~~~~~~

A fix at a register sends a signal out to the nearest cluster and back, so it adds two wires of
the register's distance from the cluster, each driven by a ``_1`` cell (the design's driver out,
the spare back). At that length the driver's delay per load dominates, not the wire's own RC.
From the slow Liberty table of ``nand2_1`` at an input slew of 0.1 ns, the output rises 4.3 ns
and falls 6.8 ns later per pF of load. With the kit's signal wire values (2.07 ohm and 0.173 fF
per um), a um of wire costs 0.75 ps rising and 1.17 ps falling, and an inverting spare turns one
hop's edge into the other, so a round trip costs about 1.9 ps per um of distance. The RC of the
wire itself and the slower edge at the far end add about a quarter to that.

The setup margin above the +0.5 ns target is 1.08 ns (release 1.2's worst slack at slow was
+1.582 ns in run 041). Less one gate for the fix itself (0.17 ns for a ``nand2_1`` into 10 fF),
0.91 ns remains for the two hops.

=========== ============ ============== ============ ============= =====================
distance    load a hop   driver delay   wire RC      slower edges  both hops, against
                         rise and fall                             local wires
=========== ============ ============== ============ ============= =====================
200 um      37 fF        0.18, 0.26 ns  0.01 ns      0.06, 0.08 ns 0.60 ns
300 um      55 fF        0.26, 0.37 ns  0.02 ns      0.09, 0.11 ns 0.87 ns
400 um      72 fF        0.33, 0.49 ns  0.03 ns      0.11, 0.14 ns 1.14 ns
=========== ============ ============== ============ ============= =====================

300 um fits, and with the 5% derate of sign-off it takes 0.91 ns. The rising edge alone, without
the slower edges, would have allowed about 400 um. At 300 um a hop loads the spare with 55 fF,
well under the cell's 0.3 pF limit and the 0.24 pF that repair keeps, and the far end sees a
0.52 ns edge at slow. The distance is Manhattan, from any register of the core to its nearest
cluster.

The layout showed this derivation to hold for the worst path but to be optimistic for a weak
driver (runs 045 and 053). On the worst data path, an SRAM output into a capture register at
+1.593 ns, a hop through a spare 250 um away costs 0.72 ns and leaves +0.87 ns. On the fitter's
``product_high[29]`` (+1.679 ns) the design's driver is a ``nor2b_1``, whose rising output into
50 fF takes 0.52 ns with a 0.62 ns edge, and that slow edge makes the spare ``nand2_1`` take
0.71 ns back. A hop of 266 um there costs 1.28 ns on the placement estimates, against the 0.87 ns
of the table, and leaves +0.40 ns, or +0.65 ns when the return goes through the cluster's
``buf_2``. A distance that keeps +0.5 ns with the plain return is about 200 um, which takes 38
clusters and brings the placed chip to 54.8% (run 045), over the utilization check. The distance
therefore stays at 300 um, and a fix far from its cluster returns through a spare buffer.

A script places the clusters after stitching, by query on the placed registers. It counts the
registers in bins of 20 um and takes cluster centres from a grid of free places, where the free
row stretches within 80 um hold 1.3 times the cluster's area. A greedy cover picks centres until
every bin lies within the distance of one. Centres that the others make redundant are dropped,
and any two whose registers a single place reaches are merged, after each centre has moved to the
place that shares most with the others. The cells go on the free sites nearest the centre, within
80 um, flip-flops first, with their tie cells beside the cells that they feed. A greedy cover of
release 1.2's 4,460 placed registers alone needed 19 clusters at 300 um (14 at 400 um). The
script reports the farthest register from its nearest cluster centre.

Count
~~~~~

Every cluster carries the whole fix, since near the edges of the core and beside the macros a
register may have only one cluster in reach. That gives about 19 clusters of 121 cells, 2,299
spares and 28,700 um2, or 8.0% of release 1.2's 28,593 placed cells without fill (10.2% of the
22,648 cells of synthesis). The spares are counted apart from the design's cells and are not part
of the planned size. Standard-cell area is reported with and without them.

Utilization is judged with the spares. Release 1.2's cells take 502,092 um2 of the free core's
986,219 um2 (50.9%), and the spares bring that to 53.8%, two tenths of a point under the
check's upper bound of 54%. The layout of 1.3 therefore cannot grow its own cells by more than
about 2,000 um2 over 1.2's.

Decoupling
~~~~~~~~~~

On the workload the core draws 12.03 mW at typical with the SRAMs counted from their access
counts (run 041: 7.600 mW by run 030's method, with report_power's 0.389 mW for the macros
replaced by the access-count estimate of 4.816 mW). At 1.2 V and 100 MHz that is 100 pC a cycle.
We allow a droop of 5% of VDD (60 mV) within a cycle and take the whole cycle's charge from the
local capacitance, which asks for 1.67 nF.

Part of that is already there. A net that does not switch in a cycle holds its capacitance
between the rails through the on transistor of its driver when it is high, so about half of the
idle nets' capacitance serves as decoupling. Release 1.2's nets hold 232 pF of standard-cell
input pins (kit Liberty at typical, pins of the routed netlist) and 261 pF of wire (1,505,810 um
at 0.173 fF per um). At most 50 pF switches in a cycle (7.21 mW of standard cells, clock and pads
at 1.2 V and 100 MHz), so the idle logic gives about 0.22 nF. The grid adds less than 0.01 nF,
from the crossings of the TopMetal straps of opposite supplies and the coupling of the Metal1
rails, and is taken as nothing. The SRAMs' own capacitance is unknown from their views and is
left out. The target is 1.45 nF.

The decap cells are gate capacitors of the thin-oxide devices, an n-channel device with its gate
on VDD beside a p-channel one with its gate on VSS. ``make decap-estimate``
(``flow/scripts/decap_estimate.py``) reads both cells from the kit's SPICE netlist, runs ngspice
with the kit's typical models at 25 C and 1.2 V, and takes the capacitance from the small-signal
current between VDD and VSS::

    sg13g2_decap_4     1e+06 Hz   17.92 fF   2.47 fF/um2  area 7.26 um2  leakage 329.7 pA
    sg13g2_decap_8     1e+06 Hz   35.47 fF   2.79 fF/um2  area 12.70 um2  leakage 668.9 pA

These are estimates. The same figure at 100 MHz only shows that the models hold no channel
delay, and the kit gives no extracted view of the cells, so wiring and well capacitance are not
in them. ``decap_8`` gives the most per area and fills the free rows, with ``decap_4`` in the
gaps.

The full free core, 986,219 um2 less 502,092 um2 of cells, holds 38,117 ``decap_8`` or 1.35 nF.
Less the spares (29,600 um2) and the free sites of the reserve below (about 24,800 um2), about
33,800 ``decap_8`` and 1.20 nF remain, so the target is out of reach and decap takes every free
site that the kit's rule M1.b and the reserve allow. With the idle logic that is about 1.42 nF,
or a droop of 71 mV (5.9%) by the same rule. The cells leak about 0.027 mW at typical. Decap
goes first where the static drop map and the clock tree put the largest currents, none goes
inside the PHY keep-out, and it is counted with fill, not in utilization. The capacitance placed
is reported after the last stage.

Reserve for the hold stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold stage on the routed chip puts a delay cell at the pin of each endpoint under 0.10 ns and
legalizes it into the nearest free site, so it needs free sites beside those pins. In run 041
all six of its cells went in front of SRAM data inputs (``A_DIN`` of ACC2, ACC3, PHM2 and PHM3).
Two kinds of place stay free of decap:

* Along every SRAM pin edge, the first two rows beyond the 15 um pin-side halo, over the whole
  edge, since the pins run along nearly all of it (3.3 um to 781.2 um of the 784.48 um edge of a
  1024x64 macro). About half of these rows is taken by logic, and two rows leave a free gap of a
  delay cell's width within a few um of each pin. The bands cover 50,600 um2, of which about
  24,800 um2 are free sites.
* Around each standard-cell endpoint whose hold slack on the global routes is under 0.15 ns
  before repair, a window 16 um wide centred on the pin over the pin's row and the rows above
  and below (11.34 um). That is room for a ``dlygate4sd1_1`` (3.84 um) on either side with a
  cell's width to spare. The slack is read before repair, because repair leaves every endpoint
  that it mends at its margin of 0.15 ns, and those are the endpoints that routing and
  extraction can take under 0.10 ns.

The hold stage does not rely on the reserve alone. It takes for each delay cell the free site
nearest the pin, counting decap sites as free, removes the decaps in a window of the same size
round that site, and only then legalizes. A cell that lands more than 10 um from its site fails
the stage. For a pin of the PHY, which lies behind the 25 um keep-out, that site is the first
free one in the rows beyond it.

Ring reset tree
~~~~~~~~~~~~~~~

The reset from the ``rst_n`` pad (``pad_rst_n.io_cell/p2c``) gets a tree of at most four levels
and at most eight loads a driver, built from the placement by the same script as the other two,
kept from repair apart from sizing and checked by the same check. Its sinks are listed by pin,
because the pad drives more than register reset pins:

====================================== ================= ========= =====
sink                                   cell              pin       count
====================================== ================= ========= =====
``u_core.u_ring.ring[0]`` to ``[287]`` ``sdfrbpq_1``     RESET_B   288
``u_core.u_reset_sync.stages.first``   ``sdfrbpq_1``     RESET_B   1
``u_core.u_reset_sync.stages.q``       ``sdfrbpq_1``     RESET_B   1
``u_core.u_reset_sync.bypass``         ``mux2_2``        A1        1
transfer reset gate in ``u_ring``      ``and2_1``        B         1
====================================== ================= ========= =====

The 292 sinks are those of release 1.2's routed netlist. Synthesis names the gate that forms
``transfer_rst_n`` in ``spi_ring`` (``_2386_`` in 1.2), and the settings list its pin by that
name, so the tree builder and its check stop if synthesis names it otherwise. The register
behind that gate, ``u_core.u_ring.started``, is not a sink of the tree. At eight loads a driver
the tree needs at least 37 buffers on the level next to the sinks and 5 above them, and the pad
can drive those 5 itself, against 1.2's 79 repair buffers.

PHY clock pin
~~~~~~~~~~~~~

The flow holds the PHY clock pin at release 1.1's mean offset to the PHY interface registers
by the offset check's own measure, which uses estimated wires. On the first layout with spares
and decaps the tree came out with the check 0.043 ns off, within its 0.1 ns, but the extracted
wires put the interface registers' clocks 0.13 ns later than in 1.2, and the boundary's worst
setup at slow fell to 1.538 ns against 1.2's 1.683 ns (run 044). The flow therefore aims the pin
0.06 ns later than the reference mean, still inside the check's 0.1 ns, which a ``buf_2`` in
front of the pin gives. The boundary's hold at fast has the room: it was 0.191 ns against 1.2's
0.164 ns.

Power
~~~~~

Every power figure of release 1.3 gives two totals: run 030's method, and the same with the
macros' access-count estimate in place of report_power's figure. The bound is set in run 030's
method.

============================== ================= =====================================
figure                         1.2 (run 041)     1.3 bound
============================== ================= =====================================
run 030's method               7.600 mW          at most 7.90 mW
with the access-count estimate 12.03 mW          reported
============================== ================= =====================================

7.90 mW is 1.2's figure, the 0.23 mW by which the clock tree moved from one placement to the next
(run 038) and the decaps' leakage. Tied spares switch nothing and leak well under 0.001 mW. Any
rise over 1.2 is shown by group beside 1.2's breakdown.

Targets
~~~~~~~

Measured by the project's scripts on the routed layout and compared with run 041:

=================================== =========================================================
item                                target
=================================== =========================================================
spare cells                         the mix above in every cluster, every register within
                                    300 um of a cluster, every spare input tied and every
                                    spare output open; count, share and farthest register
                                    reported
decap                               1.45 nF, or all that the free rows take beside the
                                    reserve if that is less, with its figure
ring reset tree                     at most four levels, at most eight loads a driver
power, run 030's method             at most 7.90 mW, any rise over 1.2 shown by group
setup, slow corner, ``func``        at least +0.5 ns
hold, fast corner                   at least +0.05 ns
PHY boundary, both corners          worst slack within 0.1 ns of release 1.2's (1.683 ns
                                    setup at slow, 0.164 ns hold at fast)
PHY clock offset                    as release 1.2 checks it
utilization                         52% plus or minus 2 points with the spares counted
DRC and LVS                         0 counted and passing with spares and decaps in
scan                                four chains of equal length with every functional
                                    register on them and no spare
=================================== =========================================================

Every locked limit stays met, and the pads, outline, core, PHY and macro places are release
1.2's. Releases 1.0, 1.1 and 1.2 are rebuilt once each from their commits with the README's
commands and compared with runs 022, 030 and 041.

Release 1.4: a count in the clearing cycle is kept (revision C1)
----------------------------------------------------------------

Since release 1.1 the three link counters lose a count whose pulse reaches the register bank in
the same cycle as their clear by ``cmd_clear`` or by a transfer with ``soft_reset`` = 1. A host
that reads and clears in one transfer while the camera streams drops that event without a trace,
and the alignment tool reads one bad line too few. From release 1.4 such a count is kept, so the
counter reads 1 after the clear. The interface document gives the rule of each release (Link
counters), and nothing else in the function changes.

In ``reg_bank`` the clear branch loads bit 0 of each counter from its own pulse and the upper bits
with 0. That is one selection in front of bit 0 of ``ecc_corrected``, ``ignored_packets`` and
``crc_errors``, and no register. The counters' clock gate already opens on the clear and on every
pulse, so the gate, the snapshot copies, the ring and the other units stay as they are. As for
release 1.1, the RTL, model and testbench changes are a patch under ``eco/`` that make applies to
a copy, and ``rtl/``, ``model/``, ``tb/`` and the flow stay those of release 1.3, so
``make signoff`` still builds revision C.

Revision C carries spare cells for a fix of this size, so release 1.4 is revision C1, made in the
metal and via layers alone. Revision C's base masks (every layer up to and including Cont) are
reused, and no cell is added, removed, moved or resized. The used spares keep their ``spare_*``
names, because a new name would change the frozen cell list.

The selection
~~~~~~~~~~~~~

The patched copy is synthesized with release 1.3's script, and only its three bit-0 cones may
differ from revision C's netlist. We do not copy those cones into the database. Each register keeps
its old next-state net (D_old), and the new term is added beside it, D = D_old | (clear & pulse).
In the clearing cycle D_old is 0 whatever form synthesis gave it, because the clear forces every
bit of the counter to 0, so the register loads the pulse. Outside that cycle the clear is 0 and the
register loads D_old, as in revision C. A counter at its maximum is no exception, since its D_old
is 0 in the clearing cycle too, and it reads 1.

The pulse must therefore be taken as it enters the register bank, before any saturation term.
``u_core.u_regs._0509_``, for example, is the ignored-packet pulse AND not saturated, and through
it a counter at 255 would read 0 after a clear with a count. A cluster holds one ``mux2`` and no
``a21o``, so each selection is an ``a21oi`` with A1 on the clear, A2 on the pulse and B1 on D_old,
and an inverter behind it that drives the register's D pin.

The three registers are ``sdfrbpq_1`` in ``u_core.u_regs``, each fed by a two-pin net from its
next-state gate (revision C's finished database, run 053):

====================== ================== ==================================== ===============================
register               place (um)         D_old and its gate                   pulse beside the counters
====================== ================== ==================================== ===============================
``crc_errors[0]``      (1185.1, 1799.3)   ``_0538_`` from ``nor3`` ``_1324_``    ``net9288``, 4 loads
``ecc_corrected[0]``   (1181.8, 1867.3)   ``_0480_`` from ``a21oi`` ``_1266_``   ``net6208``, 5 loads
``ignored_packets[0]`` (1185.6, 1795.5)   ``_0511_`` from ``a21oi`` ``_1297_``   ``net9172``, inverted, 3 loads
====================== ================== ==================================== ===============================

Spare cells
~~~~~~~~~~~

The counters sit in the spine, and cluster 16 is the nearest to them. Its centre is at (1298,
1858) um, 117 um from the counters, while the next clusters, 04 and 00, lie 291 and 354 um away.
It holds 4 ``a21oi_1``, 23 ``inv_1``, 10 buffers and one ``mux2_1``. The fix takes 8 of its
cells: three ``a21oi_1``, four ``inv_1`` and one ``buf_1``.

The clear (``sticky_clear``) leaves its ``or2`` (``u_core.u_regs._1267_``) on net
``u_core.u_regs._0481_``, which already has 8 loads, the kit's fanout limit. One of them is the
repair buffer ``rebuffer2696``, whose output ``net2696`` carries the same clear to 7 loads beside
the counters. Three more inputs there would make 10, so a spare ``buf_1`` taps ``net2696``
(8 loads then), and its output, the new net ``eco2_clear``, drives the three A1 inputs. The ECC
and CRC pulses exist beside the counters as ``net6208`` and ``net9288``. The ignored-packet pulse
reaches them only inverted, as ``net9172`` behind the buffer ``max_length9172``, so a spare
``inv_1`` restores it as ``eco2_ignored_pulse``.

The mapping file ``eco/eco2_spares.tsv`` lists every pin of the used spares with its net, and each
re-hooked D pin. In short:

===================== =========== ================== ========================================== ===============================
spare                 master      place (um)         inputs                                     output net
===================== =========== ================== ========================================== ===============================
``spare_c16_buf_0``   ``buf_1``   (1287.4, 1856.0)   A ``net2696``                              ``eco2_clear``
``spare_c16_inv_12``  ``inv_1``   (1281.6, 1844.6)   A ``net9172``                              ``eco2_ignored_pulse``
``spare_c16_a21oi_3`` ``a21oi_1`` (1277.3, 1867.3)   A1 ``eco2_clear``, A2 ``net6208``,         ``eco2_ecc_corrected_select``
                                                     B1 ``_0480_``
``spare_c16_inv_7``   ``inv_1``   (1291.2, 1852.2)   A ``eco2_ecc_corrected_select``            ``eco2_ecc_corrected_next``,
                                                                                                D of ``ecc_corrected[0]``
``spare_c16_a21oi_2`` ``a21oi_1`` (1297.0, 1867.3)   A1 ``eco2_clear``, A2 ``net9288``,         ``eco2_crc_errors_select``
                                                     B1 ``_0538_``
``spare_c16_inv_3``   ``inv_1``   (1292.6, 1852.2)   A ``eco2_crc_errors_select``               ``eco2_crc_errors_next``,
                                                                                                D of ``crc_errors[0]``
``spare_c16_a21oi_1`` ``a21oi_1`` (1299.4, 1871.1)   A1 ``eco2_clear``,                         ``eco2_ignored_packets_select``
                                                     A2 ``eco2_ignored_pulse``, B1 ``_0511_``
``spare_c16_inv_4``   ``inv_1``   (1294.6, 1852.2)   A ``eco2_ignored_packets_select``          ``eco2_ignored_packets_next``,
                                                                                                D of ``ignored_packets[0]``
===================== =========== ================== ========================================== ===============================

The inverters and the buffer were picked where nothing covers their pins once the ties are cut.
In the first trial the middle inverters of a row (``inv_5``, ``inv_6``) and ``buf_1`` had the
Metal2 trunk of their tie net, which still serves their neighbours, or another net's Metal2
(``net1463`` over ``inv_6`` Y) across the pin, and the router could reach them only through
that metal. The stage now stops on such a pin before it routes.

Cluster 16 keeps one ``a21oi_1``, 19 ``inv_1`` and 9 buffers for a later fix. The spare check,
the spare hop, the power breakdown and the buffer census read the mapping file. A used spare has
driven inputs and a loaded output and counts with its unit's logic and in the census, the spare
hop takes only unused spares, and every other spare stays tied and open. The spares left in each
cluster are reported apart from the mix check.

Touched nets
~~~~~~~~~~~~

Seven nets of revision C gain a branch, and five tie nets lose inputs. Their regular wiring in run
053's finished DEF is as follows (wire length by layer, from the NETS section):

====================== ================================= ======== ===================================== ============ ==========================================
net                    carries                           loads    wiring in revision C (um)             vias         Metal2 or Metal3 to tap
====================== ================================= ======== ===================================== ============ ==========================================
``net2696``            the clear, behind                 7 to 8   Metal2 4.9, Metal3 24.5,              Via1 to Via3 Metal3 beside the counters, about 105 um
                       ``rebuffer2696``                           Metal4 50.5                                        from ``spare_c16_buf_0``
``net6208``            ``ecc_corrected_pulse``           5 to 6   Metal2 3.5, Metal3 17.8,              Via1 to Via3 Metal2 beside the counters, about 105 um
                                                                  Metal4 14.7                                        from ``spare_c16_a21oi_3``
``net9288``            ``crc_error_pulse``, behind       4 to 5   Metal2 16.9, Metal3 16.3,             Via1 to Via4 Metal2 beside the counters, about 167 um
                       ``max_length9288``                         Metal4 788.2, Metal5 1.9                           from ``spare_c16_a21oi_2``
``net9172``            ``ignored_packet_pulse``,         3 to 4   Metal2 26.9, Metal3 4.8,              Via1 to Via4 Metal3 at the counters' clock gate, 32 um
                       inverted, behind                           Metal4 758.9, Metal5 13.9                          below them, about 179 um from
                       ``max_length9172``                                                                            ``spare_c16_inv_12``
``_0480_``             D_old of ``ecc_corrected[0]``     1        Metal2 7.4                            Via1         Metal2 at its gate, about 100 um from
                                                                                                                     ``spare_c16_a21oi_3``
``_0538_``             D_old of ``crc_errors[0]``        1        Metal2 2.6                            Via1         Metal2 at its gate, about 176 um from
                                                                                                                     ``spare_c16_a21oi_2``
``_0511_``             D_old of ``ignored_packets[0]``   1        Metal2 6.3, Metal3 12.0               Via1, Via2   Metal3 beside the register, about 177 um
                                                                                                                     from ``spare_c16_a21oi_1``
``spare_c16_tie_14``   tie of ``a21oi_1`` and            8 to 3   Metal2 9.0, Metal3 5.8                Via1, Via2   none needed, cut only
                       ``a21oi_2``
``spare_c16_tie_15``   tie of ``a21oi_2`` B1 and         8 to 4   Metal2 7.3, Metal3 29.8,              Via1 to Via3 none needed, cut only
                       ``a21oi_3``                                Metal4 22.7
``spare_c16_tie_16``   tie of ``buf_0``                  8 to 7   Metal2 23.6, Metal3 8.6               Via1, Via2   none needed, cut only
``spare_c16_tie_23``   tie of ``inv_3``, ``inv_4``,      8 to 5   Metal2 17.7, Metal3 6.2               Via1, Via2   none needed, cut only
                       ``inv_7``
``spare_c16_tie_24``   tie of ``inv_12``                 8 to 7   Metal2 4.8, Metal3 13.4               Via1, Via2   none needed, cut only
====================== ================================= ======== ===================================== ============ ==========================================

The D_old nets are in ``u_core.u_regs``. None of these nets carries Metal1 wire. Every net that
gains a branch has Metal2 or Metal3 within about 10 um of the counters, apart from ``net9172``,
whose only local wiring lies at the counters' clock gate about 32 um below them, so every tap lies
on Metal2 or Metal3 and none has to reach down from Metal4. Four of the tapped nets carry Metal4,
and ``net9288`` and ``net9172`` run about 0.8 mm along the spine on Metal4 and Metal5 from their
buffers near y = 1000 um. The counters, the cluster and every branch lie in the spine, between the
SRAM stacks, so no branch crosses a macro.

Branches and cuts
~~~~~~~~~~~~~~~~~

The router rebuilds a net whose pins change from scratch. Rerouted whole, ``net9288`` and
``net9172`` would lose their Metal4 and Metal5 and could come back on other tracks, which would
change Metal4, Metal5 and their vias (design review, R41). The ECO stage therefore keeps the
existing wiring of every net, touched or not, and only adds wire:

1. The stage checks every mapped cell, master, cluster and pin against the database, clears
   ``dont_touch`` on the used spares and their tie nets, unhooks the spare inputs from their ties
   and the three D pins from their old nets, and hooks every mapped pin to its net. It stops if a
   net then has more than 8 loads or not exactly one driver, and it lists the touched nets'
   layers in revision C in its log.
2. In a routing session of its own, the wiring of every net in a window around the counters and
   cluster 16 is held as blockage. Each new branch is routed on Metal2 and Metal3 only, from its
   new pin to the touched net's existing Metal2 and Metal3 shapes, which the router gets as the
   branch's terminal. The eight new nets are routed between their pins in the same session.
3. The branches are spliced into the nets of the patched database, beside the wiring that those
   nets already have.
4. The old D wiring is cut only at the D pin, on Metal1 and Metal2 (a Via1 and its Metal2 run),
   and the tie stub of each unhooked spare input likewise.

The stage fails if a branch needs Via3 or above. At six of the fourteen unhooked spare inputs
(A of ``buf_0``, ``inv_12`` and the three inverters, A1 and B1 of ``a21oi_1``) the tie reaches
the pin through a Via2 stacked on the pin's Via1. Left in place, its Metal2 landing would sit on
the pin where the new Via1 lands, so those stubs lose that Via2 and the Metal3 up to the next
junction too. That stays within the layers that change.

The branches come to about 1.0 mm, the new nets to about 0.6 mm (0.16 mm inside the cluster and
120 to 152 um from each inverter back to its D pin), all on Metal2 and Metal3, against 1,531,626
um of wire in revision C. The distances are Manhattan estimates from the placed pins.

Loads, timing and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~

``net2696`` reaches 8 loads, the limit, ``net6208`` 6, ``net9288`` 5, ``net9172`` 4 and
``eco2_clear`` 3. The D_old nets keep one load each. ``net9288`` and ``net9172`` grow to about
0.99 mm of wire each, about 0.19 pF with their pins (0.173 fF per um) on a ``buf_1``. That is under
the cell's 0.3 pF limit and the 0.24 pF that repair keeps, and close to the 1 mm after which the
flow's repair would have buffered them.

Each new path goes from the counters out to cluster 16 and back. By the figures of Cluster
distance in release 1.3, a ``_1`` cell at slow takes about 4.3 ns rising and 6.8 ns falling per pF.
The return from an inverter to its D pin (120 to 152 um, 23 to 29 fF with the pin) takes 0.10 to
0.20 ns, and the ``a21oi`` into its inverter about 0.1 ns. A tap of up to 179 um adds about 31 fF
to the pulse's buffer, which slows that whole net by 0.13 to 0.21 ns, and the slower edges at the
far ends add about a quarter. That is about 0.8 ns at most on the paths from the pulses and about
0.6 ns on those from the clear, whose spare buffer drives only about 37 um. The slacks below are
the sign-off command's endpoint slacks of run 053 at slow in ``func``:

===================================== ============== ================ ===================
endpoint                              revision C     added            expected
===================================== ============== ================ ===================
D of ``crc_errors[0]``                +4.856 ns      at most 0.8 ns   about +4.0 ns
D of ``ecc_corrected[0]``             +6.469 ns      at most 0.8 ns   about +5.7 ns
D of ``ignored_packets[0]``           +6.669 ns      at most 0.8 ns   about +5.9 ns
the counters' clock gate enable       +4.383 ns      about 0.2 ns     about +4.2 ns
===================================== ============== ================ ===================

The chip's worst path (+1.542 ns, in the fitter) does not change. Hold at fast is +0.27 ns at all
three D pins in revision C. Every new path passes two spare gates and at least about 220 um of
wire, more than the paths that end there now, so hold at these pins should only grow.

A floating branch is checked against the kit's cumulative antenna ratio of 200 on Metal2 and Metal3
while the Metal4 above it is not yet made. The longest branch, about 180 um at 0.2 um wide (36
um2), gives about 150 even with a single ``inv_1`` input on it (0.24 um2). The branches of the
D_old nets and the new nets reach a driver's diffusion on Metal1, which raises the limit to 3,200
and more. No diode is planned, and a branch that the antenna check finds over the limit takes one
of the cluster's four ``antennanp``.

Masks, fill and fingerprints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top metals carry the grid and never change, and every other mask that stays as in revision C
saves a reticle. With taps and branches on Metal2 and Metal3, the masks are expected as follows:

============================================ ================================================
masks                                        in revision C1
============================================ ================================================
Metal1, Via1, Metal2, Via2, Metal3           changed, with the fill of the three metals
base layers up to and including Cont         reused
Via3, Metal4, Via4, Metal5                   reused, held by the stage
TopVia1, TopMetal1, TopVia2, TopMetal2       reused, never changed
Passiv                                       reused
============================================ ================================================

Metal1 changes only at pins, where a new Via1 lands or a cut one is taken off. If three
well-founded attempts cannot hold Metal4 and Metal5, the best layer set is kept and listed, and the
top metals stay held in every case.

The finished database holds no fill. ``metal_fill.py`` draws it in the GDS after the merge and the
seal ring, Activ and GatPoly outside every cell outline, and each metal from that metal's own
drawing and the kit's keep-outs (design review, R42). The ECO's GDS is therefore streamed by the
release's whole chain, merge, seal ring and fill on every layer. Fill added to the changed layers
alone would leave Activ, GatPoly, Metal4, Metal5 and the top metals bare. The cell outlines and the
drawing of every held layer are those of revision C, so each held layer's fill comes out shape for
shape as in run 053. Only the fill of Metal1 to Metal3 follows the new wires. A Via3 would put a
landing into Metal4's drawing and move its fill, which is one more reason for the stage to stop on
it.

The ECO must start from the masks that revision C was released with (design review, R43). Run 053's
finished GDS and DEF are the reference. A fingerprint of each GDS layer and datatype (shape count,
area and a hash of the sorted shapes, independent of the file's dates) and of the DEF's cells,
places and connections is committed with the ECO. The head's ``make signoff`` builds revision C as
commit 0f77c35 does, since the flow has not changed since, and ``make eco2-fingerprints`` compares
that build with the reference. The ECO starts from it only if every fingerprint matches, and stops
otherwise. This also spares a second build of revision C in a separate work tree. If run 053's
files are no longer at hand, a clean build of 0f77c35 at the release's thread count is the
reference, and the run record says so.

``make eco2-masks`` then compares the ECO's GDS with run 053's, layer by layer with fill, and lists
the changed masks. It fails if a base layer, a top metal or a held layer differs, and it is shown
failing once on a GDS with one shape of a base layer moved.

Sign-off and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO signs off as the level ``munnar_chip_eco2``, with its configuration in
``signoff/munnar_chip_eco2.toml`` and the chip's limits. Its ``[frozen]`` table starts from
revision C's finished database. It keeps ports, pins, pin order, outline, placement, clock tree and
base layers, holds the top metals and the other layers that the patch leaves alone, and has no
exception. Decaps and filler cells count as base layers like every other cell. Its goals are
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` of 0, and
``nets_rerouted`` is reported. Equivalence compares the ECO netlist with the synthesized patched
copy, and the rtl check uses the patched RTL. CI adds what it ran for release 1.1's ECO, the
patched copy's bench, coverage, mutants and its equivalence proof, within the 20-minute aim.

The patched testbench expects the values of the interface document (Link counters) for a count one
edge before, on, and one and two edges after the clearing edge: 0, 1, 1, 1 with ``cmd_clear`` and
0, 1, 1, 0 with ``soft_reset`` = 1, for each of the three counters. Only ``crc_errors`` has timed
probes in release 1.3's testbench, so ``ecc_corrected`` and ``ignored_packets`` get header-timed
probes, and a counter at its maximum is probed with a count in the clearing cycle (it reads 1).

The ECO stage itself takes minutes, while ``make signoff`` builds revision C once (about 40
minutes) and the ECO on that build.

Targets
~~~~~~~

Measured by the project's scripts and the sign-off command on the ECO's layout and compared with
run 053:

=================================== =========================================================
item                                target
=================================== =========================================================
function                            the new rule passing in the patched testbench on the
                                    patched RTL and on the ECO netlist at gate level,
                                    equivalence and the rtl check passing, coverage and
                                    mutants at their bars
cells                               none added, removed, moved or resized, and the frozen
                                    check passing
masks                               revision C's fingerprints met by the build under the ECO,
                                    at most Metal1 to Metal3, Via1 and Via2 changed against
                                    run 053's GDS, every other layer equal shape for shape
                                    with its fill
setup, slow corner, ``func``        at least +0.5 ns
hold, fast corner                   at least +0.05 ns
PHY boundary, both corners          worst slack within 0.1 ns of release 1.3's (1.595 ns
                                    setup at slow, 0.151 ns hold at fast)
PHY clock offset                    as release 1.2 checks it
power, run 030's method             at most 7.90 mW
static drop                         at most 3% per rail
DRC, LVS and antennas               DRC 0 counted with the density rules, LVS and antennas
                                    passing
scan                                four chains of 1,115 and the scan shift passing
verdict                             that of release 1.3 or better
=================================== =========================================================

Every locked limit stays met. A target that three well-founded attempts miss stays in
``signoff/pending`` under a key of the project's own, with its best figure and cause.

From revision D on, the rule is part of the sources. ``rtl/``, ``model/``, ``tests/`` and ``tb/``
hold the patched files, which equal the copy that release 1.4 was built from apart from the
testbench's timed transfers below, and the patch, the fix's sign-off level, its mapping file,
revision C's fingerprints, the stage and its make targets are kept only in commit 4f8078f, from
which releases 1.3 and 1.4 are built (``make release-build``). The layer fingerprints, the mask
comparison and the spare checks that read a mapping file stay in the head with their tests, for
a later metal-only fix. ``make merge-diff`` writes the head's files against that copy.

The testbench waits for a timed ring transfer by time, not by a count of ``clk_ref`` cycles. A
288-bit transfer takes 11,550 ns at an ``spi_sck`` period of 40 ns, which is 1,155 cycles at
10 ns but 1,328 at 8.696 ns, so a fixed lead of 1,300 cycles ends after its release cycle above
112.6 MHz. Each lead is the transfer's length plus its margin, converted to cycles at the run's
``clk_ref`` period, and every testbench run passes at 10, 9.091, 8.696 and 8.333 ns.

Release 1.5: the burst-end rule (revision D)
--------------------------------------------

Revision D carries the function of release 1.4 and one rule more. A burst end (both ``rx_valid``
low for 8 cycles) used to end only the drop after an abort, so a long packet's word count or a
partly gathered header ran on into the next burst. Bytes from the middle of a burst, from a PHY
enabled in mid-burst, a miscorrected header or a lane that drops out, then cost every burst that
followed until the bogus count ran out. From revision D a burst end returns the packet unit to the
header phase, a cut line of the selected channel counts in ``crc_errors``, and a cut region line
aborts a measurement with cause 8. The interface document gives the rule with its edges and an
example (Burst end), and the rule of release 1.4 beside it. Legal streams give the results of
release 1.4.

The rule sits in ``csi_rx`` and adds no register, so the four scan chains keep their length.

=================== =================================================================================
signal              function
=================== =================================================================================
``burst_end``       ``idle_count`` at its gap of 8. No byte is in the merge stage in that cycle, so
                    the phase and the header count are forced back to the header ahead of the byte
                    loop, on register outputs alone, and the header decode and ECC path is untouched
``packet_cut``      ``burst_end`` while the phase is the payload or the CRC high byte. A header with
                    one to three bytes gathered is discarded with no further signal
``line_cut``        ``packet_cut`` of a selected RAW10 line (the existing ``crc_line`` record), ORed
                    into ``crc_error_pulse``
``abort_cut``       ``packet_cut`` of a region line (the existing ``packet_in_region`` record, which
                    only a header inside a measurement sets and every start and abort clears), abort
                    cause 8, last in priority
``abort_flush``     ``abort`` without cause 8 (bit 3 of ``abort_cause``, which no other cause sets).
                    It takes the place of ``abort`` in the byte loop, the running count and the drop,
                    so the cut abort neither flushes nor drops and a burst 8 idle cycles later is
                    taken
=================== =================================================================================

The abort cause was already 4 bits wide in ``csi_rx``, ``step_seq`` and the ring, so cause 8 needs
no change outside the packet unit. The count lands at the 10th ``clk_ref`` edge after the edge that
samples the cut burst's last byte at the PHY outputs, and ``stat_error`` and ``abort_cause`` change
at the 11th, when pattern 0 is named.

The model takes the rule in both of its packet units (the measurement parser and the link
counters), and its tests cover each edge of the interface's table. The testbench's run
``burst_end`` cuts bursts in each of those places, and ``make burst-end-mutants`` runs the
mutants of the rule's lines (``tests/mutants/burst_end_mutants.txt``) through the runs that must
catch them, as ``make clear-mutants`` does for release 1.4's lines.

At the 115 MHz grade each east output must settle at its pad within the cycle that launched it,
and the wire from a register in the middle of the core takes too much of that cycle. From
revision D every east pad is therefore driven by a register of its own in ``step_seq``, which
drives nothing but the pad and can be placed beside it. Each pad register loads the next value of
the register that the sequencer's logic keeps using, on the same edge, and resets to that
register's value. The outputs change in the same cycles as before, and the step latency stays 5
cycles. The register bank reads ``stat_ready`` and ``stat_error`` from the source registers.

=================== ==================== ==================== ===================
pad                 pad register         source register      value after reset
=================== ==================== ==================== ===================
``proj_step``       ``out_step``         ``proj_step``        0
``proj_freq[1:0]``  ``out_pattern[3:2]`` ``pattern[3:2]``     0
``proj_phase[1:0]`` ``out_pattern[1:0]`` ``pattern[1:0]``     1
``cam_trig``        ``out_trig``         ``cam_trig``         0
``stat_ready``      ``out_ready``        ``stat_ready``       0
``stat_error``      ``out_error``        ``stat_error``       0
=================== ==================== ==================== ===================

The ``strap[3]`` inversion between ``out_step`` and its pad is the only logic after a pad
register. A pad register always equals its source, and synthesis keeps it because its register
policy keeps equal registers. The eight registers bring the netlist to 4,468 registers and keep
the four scan chains equal, at 1,117 registers each.

The layout of revision D's netlist needed two changes to revision C's flow at 100 MHz. Hold
repair keeps 0.12 ns in hand, since the detailed route took at most 0.09 ns of the 0.15 ns that
the first layout repaired, and with 0.15 ns that layout came to 54.3% of the free core with the
spares. The hold stage on extracted wires mends what routing takes under 0.10 ns, up to 50
endpoints. Each ``scan_out`` pad is driven through an ``and2`` that ``test_mode`` opens, because
the register that ends a chain follows from the placement, and chain ends on fitter registers
that toggle in every cycle drove 0.28 mW into the pads' 10 pF. The figures are in the records of
runs 063 to 069.

Closure at 115 MHz
~~~~~~~~~~~~~~~~~~

The flow closes revision D at 8.696 ns. It reads the grade's constraints, joined into one file
under the build folder because synthesis reads each SDC file in a session of its own and timed the
pair at 10 ns. Setup repair aims at +0.25 ns and power recovery keeps +0.35 ns at slow, derived
from the grade's +0.15 ns target as the earlier margins were from +0.5 ns. The 100 MHz level then
signs the same layout, on which every ``clk`` path keeps 1.304 ns more.

The first placement at 8.696 ns (run 070) took all moves that needed no new RTL and showed what the
rest had to do. Its global route read -0.42 ns at the east outputs, +0.31 ns at the row solver and
+0.17 ns at the PHY's ``lane_en[1]``, and held 619 hold cells, 353 of them at scan inputs. The
changes below went into the next placement (run 071), and run 072 is that layout with the fanout
fix of the early SRAM clocks.

* The pad registers of the east outputs go to the free site nearest their pad's core pin before the
  stitch and stay there. They sit at the east ends of the bank channels, 78 to 416 um from their
  pads, and are clocked by the tree as the other registers are. The outputs keep +0.78 to +1.21 ns
  at 8.696 ns (run 072).
* The PHY's 32 launch and capture registers also get places of their own, beside the keep-out's
  east edge where ``csi_phy_if`` has always sat. Left to the legalizer, two of them went 380 um north
  of the keep-out and missed setup at the PHY by 0.25 ns. A PHY pin that repair has put behind a
  buffer goes back onto its register's net in the tree stage, since hold repair for a scan path
  behind such a buffer delayed ``lane_en[1]`` by 0.2 ns.
* The SRAMs are clocked early. After the tree each SRAM's clock pin taps the tree one level up while
  it arrives later than its window against the registers' mean at slow (0.2 to 0.4 ns, at most
  0.15 ns at ``ACC0`` and ``ACC1``), provided the upstream net stays within the fanout of 8, and
  the leaf buffer that it leaves idle goes. Six macros came 0.31 to 0.36 ns early (run 072). ``ACC3`` stayed
  at 0.11 ns, because a second tap would have given its upstream buffer nine loads, and ``ACC0`` and
  ``ACC1`` stay as built (0.03 ns), since one level up overshoots their window and a delay cell
  brought them back to 0.05 ns (run 071's first tree). The tree stage reports each macro's offset.
* The scan chains follow the tree. Once the tree is built, the registers are taken in the order of a
  walk through it, cut into four chains of 1,117 and stitched again, with the stitch's rules for
  synchronizers and chain ends. Steps within a leaf or between neighbouring leaves need no hold
  cells in shift, so the hold cells at scan inputs fell from 353 to 1 at the global route, and all
  hold cells from 619 to 192.
* The tie nets stay out of the placement's repair, which had built inverter trees on the SRAMs'
  tie pins and on the scan inputs' tie net that the stitch then left driving nothing (33 in run
  068). The finished chip of run 072 holds no repeater without a load, and one buffer on a tie
  cell, which the tree stage's repair put between a tie-high and two ``z_kept[0]`` registers.
* The PHY clock pin's fixer also tries one level up together with a delay cell, since a delay cell
  alone overshot the aim by more than the offset check allows.

Move 3, the row solver, was not needed. Its carry chain keeps more than +0.35 ns at 8.696 ns in run
072, so the step stays in one cycle. Move 1 stayed a guard. After the tree the project's boundary
check on estimated wires read a window of 0.41 ns (setup +0.18, hold +0.23 ns, run 071), and the
command read 0.43 ns on the routed chip (setup +0.229 ns at ``settle[2]``, hold +0.201 ns at
``term_en[1]``), so the tree was not rebuilt. Both sides keep about the same excess over their
targets (0.08 and 0.10 ns), so the pin's aim stays.

Synthesis maps the ring about 1,700 um2 larger under the grade's ring bound (24,804 um2 without the
line, 26,484 um2 with it at 8.696 ns, and 26,389 um2 with the same line at 20 ns at 100 MHz). The
ring's paths into ``reg_bank`` keep over 12 ns, so the bound is not what the mapping needs: the
synthesis log names no path, and the same growth with ``-from`` given as the registers' clock pins,
their outputs or the clock with ``-through`` the outputs shows that the mapper builds the ring for
delay whenever a maximum delay starts at its registers. The line stays, since it is the grade's
bound, and the area is paid from what the other moves free.

========================================== ============== ==============
area (um2, the check's count)              run 068        run 072
========================================== ============== ==============
cells with spares                          525,973        528,370
spare clusters                             18 (27,205)    20 (30,228)
cells without spares                       498,768        498,142
bound (54% of the free core)               532,558        532,558
left under the bound                       6,585          4,188
========================================== ============== ==============

The grade costs its pad registers, the ring's mapping and the repair at 8.696 ns. The tree's chain
order, the early SRAM clocks and the tie nets freed more than that, so the cells without spares
came out 626 um2 smaller than at 100 MHz, and the two spare clusters that the derivation needs on
this placement fit.
