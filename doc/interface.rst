Munnar-GFG interface
====================

Munnar-GFG takes twelve fringe frames from a camera over its CSI-2 lanes, drives the projector
and camera through its sync pins, and gives its results and status to a host through a register
ring on SPI. What is seen at its pins and in that ring is given here, fully enough to write a
testbench from it and from the algorithms in the plan (the sections on the measurement
datapath), and each number that verification needs is given once. It describes release 1.1,
which adds the link CRC error counter ``crc_errors`` to release 1.0, and release 1.4, which keeps
a count that meets a clear of the link counters. Neither changes anything else, and the rules
that came in with either say so. Release 1.1 is commit 474bd48, which adds its
records to the tree of commit 45f8ae1. Release 1.0 is commit bd16c29, which adds its
records to the tree of commit 43b9860. Release 1.2 (revision B, commit 5477507) is a new layout
of release 1.1 that draws less power, and release 1.3 (revision C, commit 0f77c35) is a layout of 1.2 with spare
cells and decaps. The interface of both is that of 1.1. Release 1.4 (revision C1, commit 4f8078f, which adds its records to the tree of commit ab359dd) changes only
the metal and via layers of revision C. Revision D (release 1.5) carries release 1.4's function
and one rule more, the burst-end rule (see Burst end), so this is the chip's interface from
revision D. Where an earlier release differs, its rule is given beside the chip's. Releases 1.3
and 1.4 are built from commit 4f8078f.

Pins
----

All signal pins are 3.3 V I/O pads of the kit. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, the camera lanes and the PHY's analog supply ``sg13g2_IOPadAnalog``.

=============== ===== ====== ===========================================================
pin             dir   side   function
=============== ===== ====== ===========================================================
clk_ref         in    west   core clock, 100 or 115 MHz in operation, 20 MHz scan shift
rst_n           in    west   chip reset, active low, asynchronous assertion
spi_sck         in    west   register ring clock, up to 25 MHz, asynchronous to clk_ref
spi_cs_n        in    west   ring select, active low
spi_mosi        in    west   ring data in (ring head)
spi_miso        out   west   ring data out (ring tail)
strap[1:0]      in    west   virtual channel accepted by the packet unit
strap[2]        in    west   swaps the two data lanes
strap[3]        in    west   inverts ``proj_step`` at the pad
csi_d0_p/n      ana   south  CSI-2 data lane 0, to the PHY
csi_clk_p/n     ana   south  CSI-2 clock lane, to the PHY
csi_d1_p/n      ana   south  CSI-2 data lane 1, to the PHY
VDDA            ana   south  PHY analog supply, 1.2 V, pads pad_vdda_s0 and pad_vdda_s1
VSSA            ana   south  PHY analog ground, pads pad_vssa_s0 and pad_vssa_s1
proj_step       out   east   projector step strobe
proj_freq[1:0]  out   east   fringe frequency of the next pattern (0, 1, 2 for 1, 8, 64)
proj_phase[1:0] out   east   phase step of the next pattern (0 to 3)
cam_trig        out   east   camera trigger
stat_ready      out   east   a complete result is available
stat_error      out   east   the last measurement was aborted
scan_in[3:0]    in    north  scan chain inputs
scan_en         in    north  scan shift enable
test_mode       in    north  test mode (scan clocking, clock gates open, reset bypass)
scan_out[3:0]   out   north  scan chain outputs
=============== ===== ====== ===========================================================

In functional use ``test_mode`` and ``scan_en`` are tied low on the board, and
``scan_in`` is don't-care.

From revision D one die serves two grades, 100 MHz and 115 MHz, and the frequency of ``clk_ref``
chooses the grade (a period of 10 ns or 8.696 ns). No strap or ring field selects it. The core
counts its pulses and latencies in ``clk_ref`` cycles, so where a time that the board sees is
given in cycles, it is also given in ns at both grades.

Straps
~~~~~~

``strap[2:0]`` are sampled once after every ``rst_n`` release, through two-stage
synchronizers, at the 3rd ``clk_ref`` edge after ``rst_n`` rises, and are then held until the
next ``rst_n``. ``vc`` and ``lane_swap`` show them from the 5th edge. A change of these straps
while the chip runs has no effect.
``strap[3]`` is not sampled. It is applied after the ``proj_step`` output register,
straight from its pad, so ``proj_step`` idles at the board's level through and after reset
and the register never shows a false step.

Register ring
-------------

The host sees one shift register of 288 bits. With ``spi_cs_n`` low, every rising edge of
``spi_sck`` shifts the ring by one bit toward its tail: ``spi_mosi`` enters bit 287 and bit 0
drives ``spi_miso``. A transfer of 288 bits therefore leaves the first bit sent in bit 0 and
the last bit sent in bit 287. The host sends bit 0 first.

``spi_miso`` changes at most 12 ns after a rising ``spi_sck`` edge and holds at least 2 ns
after it, and the host samples it on the following rising edge. At the first rising edge of a
transfer the ring loads the status snapshot into its status fields and shifts in the same
edge. So the host reads ring bit ``k`` of the loaded ring at rising edge ``k + 1`` of the
transfer (edges counted from 1), for ``k`` from 1 to 287. The bit seen at edge 1 is bit 0 of
the previous transfer and is not part of the snapshot. In a daisy chain the ring simply
lengthens: a chip passes on, at ``spi_miso``, what it received 288 edges earlier.

When ``spi_cs_n`` rises, the core synchronizes it (two ``clk_ref`` cycles) and then, if and
only if ``cmd_code`` holds ``0x5A``, copies the configuration, command and memory access
fields and acts on the command bits. A transfer of another length is copied only if it
leaves ``0x5A`` in ``cmd_code``, so one without a ``spi_sck`` edge repeats the last transfer's
commands. Status fields that the host writes are ignored.

Host timing rules:

* at least 50 ns from ``spi_cs_n`` falling to the first rising ``spi_sck`` edge;
* ``spi_cs_n`` high for at least 100 ns between transfers;
* at least 100 ns from ``rst_n`` rising to ``spi_cs_n`` falling.

Ring fields
~~~~~~~~~~~

The reset column gives the value that the core uses after ``rst_n``. The ring itself holds
0 in every bit after ``rst_n``, so the first transfer after a chip reset reads 0 in the R/W
fields whatever the core uses. "R/W" fields are copied to the core by a valid transfer and
read back as the ring last held them. "Cmd" bits act once per valid transfer.
"Status" fields are loaded from the core's snapshot at the first edge of each transfer.

=========== =============== ======= ===== =========================================================
bits        field           kind    reset effect
=========== =============== ======= ===== =========================================================
7:0         cmd_code        R/W     0     must be ``0x5A`` for the transfer to take effect
8           cmd_start       Cmd     0     start a measurement
9           cmd_mem_read    Cmd     0     request a read of the word at ``mem_addr``
10          cmd_mem_write   Cmd     0     request a write of ``mem_wdata`` to CAL at ``mem_addr``
11          cmd_clear       Cmd     0     clear ``stat_error``, ``abort_cause``, the sticky bits and the three counters
15:12       reserved        R/W     0
16          soft_reset      R/W     0     while 1, the measurement pipeline is held in reset
17          phy_en          R/W     0     PHY control ``en``
19:18       lane_en         R/W     0     PHY control ``lane_en[1:0]``
22:20       term_en         R/W     0     PHY control ``term_en[2:0]``
28:23       settle          R/W     0     PHY control ``settle[5:0]``
31:29       reserved        R/W     0
41:32       roi_col         R/W     0     first region column in the sensor line; bits 1:0 are ignored
47:42       reserved        R/W     0
57:48       roi_row         R/W     0     first region line, counted from 0 after the frame start
63:58       reserved        R/W     0
73:64       frame_lines     R/W     1023  most RAW10 lines a frame may carry
79:74       reserved        R/W     0
87:80       mod_thr         R/W     16    pixels with modulation below this are flagged
95:88       reserved        R/W     0
111:96      resid_thr       R/W     4096  pixels whose unwrap residual magnitude exceeds this are flagged
123:112     mem_addr        R/W     0     CAL word (bits 7:0) or phase map pixel ``128 * row + column``
124         mem_sel         R/W     0     0 selects CAL, 1 the phase map (read only)
127:125     reserved        R/W     0
159:128     mem_wdata       R/W     0     data for ``cmd_mem_write``
191:160     mem_rdata       Status  0     data of the last served request
203:192     mem_served_addr Status  0     address of the last served request
204         mem_served_sel  Status  0     ``mem_sel`` of the last served request
205         mem_done        Status  0     the request last accepted has been served
206         mem_dropped     Status  0     sticky: a request was dropped
207         start_dropped   Status  0     sticky: a start was dropped
211:208     abort_cause     Status  0     cause of the last abort (table below)
212         error           Status  0     same as the ``stat_error`` pin
213         ready           Status  0     same as the ``stat_ready`` pin
214         measuring       Status  0     a measurement is accumulating frames
215         pass_active     Status  0     a phase pass or the profile fitter is running
219:216     frame_count     Status  0     frames accepted in the current or last measurement (0 to 12)
220         result_buf      Status  0     CAL row buffer of the last complete result (0: words 128 to 159, 1: 160 to 191)
223:221     reserved        Status  0
229:224     rows_measured   Status  0     rows of the last complete result with both edges found
231:230     reserved        Status  0
239:232     ecc_corrected   Status  0     headers corrected by the ECC, saturating at 255
247:240     ignored_packets Status  0     packets of another virtual channel or data type, saturating at 255
249:248     vc              Status  0     sampled ``strap[1:0]``
250         lane_swap       Status  0     sampled ``strap[2]``
255:251     crc_errors      Status  0     RAW10 lines of the selected virtual channel whose payload CRC-16 mismatched, saturating at 31 (release 1.1; reserved and 0 in 1.0)
271:256     mean_gap        Status  0     mean gap of the last complete result, unsigned, 8 fraction bits, in columns
287:272     mean_flush      Status  0     mean flush of the last complete result, signed, in height units
=========== =============== ======= ===== =========================================================

Configuration fields take effect as follows. The PHY controls and ``soft_reset`` act in the
cycle after the copy. ``roi_col``, ``roi_row``, ``frame_lines``, ``mod_thr`` and ``resid_thr``
are taken into the measurement at its start, so a change during a measurement applies to the
next one.

Abort causes
~~~~~~~~~~~~

===== ============= =====================================================================
code  name          condition, while a measurement accumulates
===== ============= =====================================================================
0     none
1     header_ecc    a packet header with an uncorrectable ECC error
2     payload_crc   a RAW10 line of the selected virtual channel with a CRC-16 mismatch
3     short_frame   a frame end inside a frame after fewer than 32 complete region lines
4     frame_start   a frame start of the selected virtual channel inside a frame
5     sync_error    ``rx_sync_err`` from the PHY on either lane
6     long_frame    a RAW10 line beyond ``frame_lines`` lines in a frame
7     overflow      the pixel FIFO of the packet unit overflowed
8     cut_line      a burst end inside a region line, from revision D (see Burst end)
===== ============= =====================================================================

The first abort of a measurement sets ``abort_cause`` and ``stat_error`` and ends the
measurement. Both stay until ``cmd_clear`` or the next accepted start. Cause 8 drops no bytes,
unlike causes 1 to 7.

Measurement
-----------

A measurement is twelve frames. Frame ``k`` (0 to 11) is fringe frequency ``k / 4`` (0, 1, 2
for 1, 8 and 64 periods per field) at phase step ``k mod 4``. The host configures the
region and the PHY, and sends ``cmd_start``.

Projector and camera
~~~~~~~~~~~~~~~~~~~~

``proj_freq`` and ``proj_phase`` always name the pattern that the projector shows after
the next rising edge of ``proj_step`` (before the ``strap[3]`` inversion). They are stable
while ``proj_step`` is high and change only at its falling edge, to name the pattern after
that. Pattern ``k`` is frequency ``k / 4``, phase ``k mod 4``. The projector is at pattern 0
after reset and after every complete measurement. After ``rst_n`` and after a soft reset,
``proj_freq`` and ``proj_phase`` name pattern 1.

* ``cmd_start`` accepted: ``cam_trig`` rises in the next cycle or the one after and stays
  high for exactly 100 ``clk_ref`` cycles (1 us at 100 MHz, 869.6 ns at 115 MHz).
* Frame ``k`` ends (its frame end packet is accepted, with 32 complete region lines):
  ``proj_step`` rises at most 12 cycles after the last byte of that packet left the PHY
  (``bench_step_latency_cycles``, 120 ns at 100 MHz and 104.4 ns at 115 MHz), and stays high
  for exactly 100 cycles, as ``cam_trig`` does. At its falling edge the next pattern is named,
  ``k + 2`` modulo 12. For ``k`` below 11 ``cam_trig`` rises in the same cycle as ``proj_step``
  falls and stays high for 100 cycles, so each trigger follows the rise of its step by 100
  cycles (1 us at 100 MHz, 869.6 ns at 115 MHz). After frame 11 the projector is back at
  pattern 0 and no trigger follows.
* After an abort, once a pulse in progress has ended, the chip issues one extra
  ``proj_step`` with pattern 0 named, so the projector returns to pattern 0, and names
  pattern 1 at its falling edge. No trigger follows.
* ``soft_reset`` and ``rst_n`` stop any pulse at once and issue no step. After ``rst_n`` or a
  soft reset in the middle of a measurement or of an abort's return, the host must return the
  projection head to pattern 0 itself.

So in a complete measurement the projector sees exactly twelve steps.

Frames and the region
~~~~~~~~~~~~~~~~~~~~~

After the start, frames count only from a frame start packet (data type 0x00) of the
virtual channel that ``strap[1:0]`` selects. A frame end (0x01) of that channel ends the
frame, and one outside a frame does nothing (such as the end of a frame that a start met in
its middle). Lines are RAW10 long packets (data type 0x2B) of that channel, counted from 0 after
the frame start. Lines ``roi_row`` to ``roi_row + 31`` are region lines, and columns
``roi_col & ~3`` to ``(roi_col & ~3) + 127`` of each are region pixels. A region line is
complete when its payload holds all 128 region pixels and its CRC matches. Several packets
can follow each other in one burst, at any byte position. Line start and
line end packets (0x02, 0x03) of the selected channel are accepted and ignored. Every other
packet is skipped by its word count and counted in ``ignored_packets``.

Because ``roi_col`` bits 1:0 are ignored, an unaligned origin shifts the region left to the
next multiple of 4. The region then still starts on a RAW10 group, and the throughput is that
of an aligned region.

Passes and the result
~~~~~~~~~~~~~~~~~~~~~

After frames 3, 7 and 11 the phase pass of that frequency runs. After the last one the
profile fitter writes the 32 row results to CAL and computes the means, and ``stat_ready``
rises at most 10,000 cycles after the last byte of frame 11 left the PHY
(``bench_result_latency_cycles``), which is 100 us at 100 MHz and 86.96 us at 115 MHz. In the
testbench's workload it rises 4,191 cycles after that byte, 41.9 us at 100 MHz and 36.4 us at
115 MHz.

``stat_ready`` rises when a result is complete and falls when the next start is accepted.
It can therefore rise during the next measurement, when that measurement was started during
the final pass of the previous one. ``result_buf`` names the CAL row buffer of the newest
complete result, and the buffers alternate, so the previous result stays readable through
the whole next measurement.

Row result word (CAL word ``128 + 32 * result_buf + row``):

======= ============================================================
bits    content
======= ============================================================
31:16   flush, signed, height units
15:8    gap, in columns (``R - L - 1``)
7:3     zero
2       right edge found
1       left edge found
0       row measured (both edges found)
======= ============================================================

A row that is not measured has gap and flush 0.

Calibration word (CAL word ``column``, 0 to 127): bits 31:16 gain (unsigned), bits 15:0
offset (signed). CAL words 192 to 255 are free for the host.

Phase map word (read with ``mem_sel`` = 1, address ``128 * row + column``): the final
unwrapped phase of the 64-period frequency of the last complete measurement.

======= ============================================================
bits    content
======= ============================================================
31      residual flag (any of the three frequencies)
30      low modulation flag (any of the three frequencies)
29:22   modulation of the 64-period frequency
21:16   fringe order
15:0    phase fraction, 1/65536 turn
======= ============================================================

The phase map holds the last complete measurement until the first pass of the next
measurement (after its fourth frame) overwrites it.

Memory access
-------------

A valid transfer with ``cmd_mem_read`` or ``cmd_mem_write`` makes a request for
``mem_addr`` and ``mem_sel``. ``cmd_mem_write`` wins if both are set, and the read data of a
write is the word written. At most one request is pending.

* If no request is pending, the request is accepted: ``mem_done`` falls and the request waits.
* If a request is still pending, the new one is dropped and ``mem_dropped`` is set.
* A write with ``mem_sel`` = 1 is dropped and sets ``mem_dropped``.

A pending request is served in the first cycle in which its memory is free: CAL when the
profile fitter is idle, the phase map when no phase pass runs. Neither is free during the
final pass. When it is served, ``mem_rdata``, ``mem_served_addr``, ``mem_served_sel`` and
``mem_done`` (1) are set together. A host must therefore see ``mem_done`` with the address
that it asked for before it sends its next request, for writes as well as reads.

Link counters
-------------

Three saturating counters in the status fields tell the host about the link between
measurements. ``ecc_corrected`` counts headers that the ECC corrected, and ``ignored_packets``
the packets of another virtual channel or data type. From release 1.1, ``crc_errors`` counts
RAW10 lines of the selected virtual channel whose payload CRC-16 does not match, and from
revision D also such lines that a burst end cuts. All three count inside and outside a
measurement, so the host can watch the link while the camera streams, and they follow the same
rules.

A header counts when its four bytes have arrived and it was not dropped. What each packet adds:

=============================================== ============= =============== ============
packet                                          ecc_corrected ignored_packets crc_errors
=============================================== ============= =============== ============
corrected header, beside its packet's row       1             0               0
uncorrectable header                            0             0               0
another channel or data type, whole or cut      0             1               0
selected RAW10 line, compared, CRC good         0             0               0
selected RAW10 line, compared, CRC bad          0             0               1
selected RAW10 line cut by a burst end          0             0               1 (from
                                                                              revision D)
header cut by a burst end (1 to 3 bytes)        0             0               0
packet dropped before its header is complete    0             0               0
=============================================== ============= =============== ============

Up to release 1.4 a cut line counted only if the bytes that the unit took as its CRC, after the
next burst had filled its word count, did not match. A cut header took its missing bytes from the
next burst and counted as whatever header they made.

* ``rst_n``, a valid transfer with ``soft_reset`` = 1 and a valid transfer with ``cmd_clear``
  clear all three.
* A count that reaches the register bank in the same cycle as the clear by a valid transfer is
  kept, so the counter reads 1 after the clear, also when it stood at its maximum. Up to
  release 1.3 the clear won and that count was lost.
* A counter stops at its maximum (255, 255 and 31) and never wraps.
* The ring loads them from the snapshot at the first ``spi_sck`` edge of a transfer, like every
  status field. The snapshot follows the counters while the synchronized ``spi_cs_n`` is high
  and stands still while it is low, so a count that lands during a transfer shows in the next
  one. Because of the two synchronizer stages, a count that lands on the first ``clk_ref`` edge
  after ``spi_cs_n`` falls is still in that transfer's snapshot, and one on the second edge or
  later is not.

A line is compared when the packet unit reaches its CRC bytes, which it does for every RAW10
line of the selected channel whose header was good or corrected, whose bytes were not dropped
and which its burst does not cut. Each compared line with a mismatch counts exactly once,
whatever happens to the measurement while the line is in flight. A start accepted in the middle
of a bad line does not hide it. That line still does not abort the new measurement, as in
release 1.0.

A line that is neither compared nor cut is not counted. The packet unit drops every byte after
an abort, an uncorrectable header or a sync error until the burst ends, and this includes the
line whose own header causes the abort (a line beyond ``frame_lines``, cause 6). Outside a
measurement nothing aborts, so such a line is compared and counted like any other. For example,
one burst that carries two bad lines of the selected channel counts 2 between measurements, but
only 1 inside a measurement, because the first mismatch aborts the measurement and the abort
drops the second line.

A count is dated by the ``clk_ref`` cycle in which its pulse reaches the register bank. Edges
below are rising ``clk_ref`` edges, counted from the one after the event, with the input
changing away from an edge.

============================ =====================================================================
event                        takes effect at
============================ =====================================================================
clear by a valid transfer    the 4th edge after ``spi_cs_n`` rises
``crc_errors`` count         the 3rd edge after the one that samples the line's last CRC byte at
                             the PHY outputs (release 1.1)
``ecc_corrected`` and        the 4th edge after the one that samples the header's ECC byte at the
``ignored_packets`` count    PHY outputs
``crc_errors`` count of a    the 10th edge after the one that samples the cut burst's last byte at
cut line                     the PHY outputs, so the 2nd after the 8th idle sample (revision D)
============================ =====================================================================

For example, a counter stands at 0 and gets one count near the clearing edge, which is the
4th. The next transfer reads it as follows, by the edge on which the count falls.

============================== ============= ============= ============= =============
count falls on the             3rd edge      4th edge      5th edge      6th edge
                               (one before)  (clearing)    (one after)   (two after)
============================== ============= ============= ============= =============
``cmd_clear``                  0             1             1             1
``soft_reset`` = 1             0             1             1             0
``cmd_clear``, up to 1.3       0             0             1             1
``soft_reset`` = 1, up to 1.3  0             0             1             0
============================== ============= ============= ============= =============

A count on the 3rd edge is made and then cleared. One on the clearing edge is kept (lost up to
release 1.3). One on a later edge counts after the clear. A transfer with
``soft_reset`` = 1 resets the packet unit at the 5th edge, so a count on that edge still lands,
but the packet unit drops the line whose count would fall on the 6th edge. After that nothing is
compared until ``soft_reset`` is released and the packet unit has seen a burst end.

A counter at its maximum (255, or 31 for ``crc_errors``) with a count on the clearing edge reads
1, because the count that is kept is the first one after the clear. Up to release 1.3 it read 0.

Start, abort and overlap
------------------------

* A start while a measurement accumulates frames is dropped and sets ``start_dropped``.
* A start while ``soft_reset`` is 1 is dropped and sets ``start_dropped``.
* A start during an abort's return is dropped and sets ``start_dropped``, because the projector
  still shows the aborted measurement's pattern. This holds for a start whose copy comes on the
  edge on which ``stat_error`` rises or on any later edge before the one on which the return
  step rises, with or without a step pulse in progress at the abort. A start whose copy comes on
  the edge on which the return step rises, or later, is accepted, and ``cam_trig`` rises on the
  next edge.
* A start during the final pass of the previous measurement is accepted. The new
  measurement accumulates in the other accumulator bank, because every measurement begins
  in the bank that the last final pass did not read. The final pass runs to its end.
* A measurement accumulates until frame 11's last pixels have entered the accumulator, a few
  cycles after its frame end. A start at that point is either dropped (``start_dropped``)
  or accepted into the other bank.
* An abort ends the accumulation, sets ``stat_error`` and ``abort_cause``, and leaves a phase
  pass or the fitter of a previous measurement running to its end. A phase pass of the aborted
  measurement that has not begun is dropped, and one that has begun runs to its end.
* After any reset or abort the packet unit drops bytes until both ``rx_valid`` have been low
  for 8 consecutive cycles (a burst end). This is longer than any gap between bytes of a burst
  and shorter than the low-power state between packets, so the unit restarts at a packet header.
  After ``rst_n`` these cycles count from the 2nd ``clk_ref`` edge after its release, so a burst
  whose first byte is sampled on the 10th edge or later is taken. After a transfer that releases
  ``soft_reset`` they count from the 4th edge after ``spi_cs_n`` rises (the copy's edge), so a
  burst is taken from the 12th edge. The abort for a cut line (cause 8) is the exception: it
  comes at a burst end and drops nothing.

Burst end
---------

A burst end is 8 consecutive ``clk_ref`` cycles with both ``rx_valid`` and both ``rx_sync_err``
low, counted at the PHY outputs (80 ns at 100 MHz, 69.6 ns at 115 MHz). From revision D a burst end
returns the packet unit to the header phase with no header bytes gathered, and a packet that it
cuts is dropped. A legal stream puts every packet whole inside one burst, so it never meets this
rule and gives the results of release 1.4. The rule catches bytes that start in the middle of a
packet, such as a PHY enabled in mid-burst, a header that the ECC miscorrects or a lane that drops
out, which would otherwise cost the bursts that follow.

A packet is cut when the burst ends while a long packet is still in its payload or its two CRC
bytes, or after one to three bytes of a header. The cut packet is handled as follows:

* A cut header is no header. It counts in no counter and starts nothing.
* A cut RAW10 line of the selected virtual channel, whose header was good or corrected and whose
  bytes were not already dropped, is not compared. It counts once in ``crc_errors`` at the burst
  end, inside or outside a measurement.
* Inside a measurement, a cut region line (a RAW10 line of the selected channel, in a frame, whose
  row is one of the 32 region rows) also aborts the measurement at the burst end with cause 8,
  ``cut_line``. This sets ``stat_error`` and ``abort_cause`` and brings the return step, as any
  abort does. A line whose header came before the accepted start belongs to no measurement and
  does not abort.
* A cut selected line that is no region line (above or below the region, or outside a frame)
  counts in ``crc_errors`` and does not abort. Inside a frame it still counts as a line of the
  frame.
* A cut packet of another channel or data type adds nothing to what its header counted
  (``ignored_packets``, and ``ecc_corrected`` if corrected).

The cut abort drops no bytes, because the unit is already back at the header when it aborts. A
header whose first byte follows the cut burst after 8 or more idle cycles is taken and counted,
as after any burst end. The count reaches the register
bank at the 10th edge after the one that samples the cut burst's last byte at the PHY outputs, and
``stat_error`` and ``abort_cause`` change at the 11th, when pattern 0 is named. A sync error or a
reset before the burst end drops the packet first, so nothing is cut. A clear that reaches the
register bank on or before the 10th edge leaves ``crc_errors`` at 1, as for any count (see Link
counters).

Up to release 1.4 a burst end only ended a drop. A long packet's word count and a partly gathered
header ran on into the next burst, so a cut line took its remaining bytes and CRC from there, a
cut header took its missing bytes from there, and no cause 8 existed.

=============================================== ============================= =======================
burst ends                                      revision D                    up to release 1.4
=============================================== ============================= =======================
1 to 3 bytes into a header                      bytes discarded, no count     header completed from
                                                                              the next burst
inside the payload of a selected line           ``crc_errors`` + 1, not       line continues into
                                                compared                      the next burst
between the two CRC bytes of a selected line    ``crc_errors`` + 1, not       CRC high byte taken
                                                compared                      from the next burst
in a region line, inside a measurement          also abort cause 8            as above
in a selected line, outside a measurement       ``crc_errors`` + 1, no abort  as above
inside a packet of another channel or type      nothing more                  word count runs on
next header 8 or more idle cycles later         taken and counted             taken only if no word
                                                                              count was running
=============================================== ============================= =======================

For example, a measurement is in frame 2 with ``roi_row`` = 0, and the camera sends line 5 of
the frame, a RAW10 line of the selected channel with a word count of 170. The link drops out after
the header and 100 payload bytes, so both ``rx_valid`` stay low after the edge that samples the
104th byte (edge 0). The 8th idle sample is edge 8, and at edge 10 ``crc_errors`` goes from 0 to 1
and the packet unit aborts with cause 8. At edge 11 ``stat_error`` rises and ``abort_cause`` reads
8, the pixel FIFO is emptied and the return step follows, and the frame's region pixels are not
used. The next
burst, a frame end 9 idle cycles after the 104th byte, is taken as a header, and since no
measurement runs it counts in no counter. Up to release 1.4 the line took that frame end's four
bytes as payload and ran on into the following bursts until its 170 bytes and two CRC bytes had
arrived.

Corner cases
------------

The rules below settle the cases where two events meet.

* A transfer is judged as a whole: its ``soft_reset`` value applies before its commands.
  A transfer with ``soft_reset`` = 1 clears the status fields, the three counters and a pending
  request at its copy, and a start or memory request in that transfer is dropped and sets
  ``start_dropped`` or ``mem_dropped``. One transfer can release ``soft_reset`` and start a
  measurement.
* The configuration reaches the PHY control pins and the core at most six ``clk_ref`` cycles
  after ``spi_cs_n`` rises (60 ns at 100 MHz, 52.2 ns at 115 MHz).
* If the clear of the counters by a valid transfer and a count reach the register bank in the
  same cycle, the count is kept and the counter reads 1, also from its maximum (see Link
  counters for the cycle of each). Up to release 1.3 the clear won and the count was lost. A drop in the same transfer as ``cmd_clear`` still sets its sticky bit.
* ``ecc_corrected`` and ``ignored_packets`` count every header, and ``crc_errors`` every
  compared line (release 1.1), inside or outside a measurement.
* A sync error or an uncorrectable header makes the packet unit drop bytes until the burst
  ends, also outside a measurement.
* A burst end inside a packet cuts it (see Burst end). If a frame end packet or another event
  aborts in the same cycle as a cut line, the lower cause code is kept, so cause 8 comes last.
* A CRC mismatch on a RAW10 line of the selected channel aborts a running measurement even
  when the line comes outside a frame.
* If a frame end packet and another event of the same cycle both abort, the lower cause code
  is kept.
* After an abort with no step pulse in progress, ``proj_freq`` and ``proj_phase`` name pattern 0
  in the next cycle, and the return step rises 101 cycles after the abort (1.01 us at 100 MHz,
  878.3 ns at 115 MHz). With a pulse in progress they name pattern 0 at that pulse's falling
  edge, no trigger follows it, and the return step rises 100 cycles later (1 us at 100 MHz,
  869.6 ns at 115 MHz). The whole return takes at most 300 cycles (3 us at 100 MHz, 2.609 us
  at 115 MHz).
* When a measurement is started during the final pass of the previous one, ``stat_ready``
  rises for the previous result and stays high through the new measurement, so its result
  brings no new edge. The host sees it complete when ``result_buf`` changes.
* The sampled straps (``vc``, ``lane_swap``) survive a soft reset.
* The bank of the last final pass is fixed when frame 11 ends. A soft reset returns the bank
  order to its reset state, so the next measurement starts in bank 0.
* A soft reset returns ``result_buf`` and the row buffer to 0, so the next result is
  written to words 128 to 159.
* ``mod_thr`` and ``resid_thr`` of a measurement apply to all three of its passes, also when
  its final pass runs after the next measurement has started.
* The pixel FIFO holds 16 pixels. A link that delivers more than one pixel per cycle for long
  enough overflows it (abort cause 7).

Resets
------

================= ===================================== ============================================
reset             what it clears                        minimum length
================= ===================================== ============================================
``rst_n`` low     every register, configuration         50 ns with ``clk_ref`` running
                  included; CAL and the phase map keep
                  their contents, which are unknown
                  after power-up
``soft_reset``    the measurement pipeline, status,     one valid transfer with 1, then one with 0;
                  counters and the pending request;     the core sees at least 2 cycles
                  configuration and CAL are kept
``spi_cs_n`` high the ring's transfer state (sck side)  100 ns
================= ===================================== ============================================

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the
``clk_ref`` domain. The ring's registers are reset directly by ``rst_n``. After ``rst_n`` the
ring ignores ``spi_sck`` edges until ``spi_cs_n`` has been high, so a transfer cut by a chip
reset is dropped whole, and the next complete transfer is exact.

``soft_reset`` acts only on the ``clk_ref`` domain. The measurement in progress is lost, the
phase passes and fitter stop, ``stat_ready``, ``stat_error`` and the status fields return
to their reset values, and the packet unit restarts at a burst end. The configuration, the
ring, the PHY controls and the contents of CAL and the phase map are kept.

``spi_cs_n`` high acts only on the ``spi_sck`` side. It ends a transfer. A transfer with
too few edges is copied only if it leaves ``0x5A`` in ``cmd_code`` (see Register ring).

In test mode the reset synchronizer's output follows ``rst_n`` directly and the clear from
``spi_cs_n`` is held off, so the tester controls every register.

Test mode
---------

With ``test_mode`` = 1, the ring is clocked from ``clk_ref`` and every register of the chip
is on one of four scan chains of equal length, ``scan_in[i]`` to ``scan_out[i]``, shifted
while ``scan_en`` = 1. Clock gates are open. Shift runs at up to 20 MHz.
