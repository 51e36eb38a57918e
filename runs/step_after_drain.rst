Step latency with a full FIFO
=============================

A new case of the ``frame_errors`` bench run, written to catch a surviving mutant, ends the
region's last line at two bytes per cycle, so that the frame end packet arrives while ten
pixels still wait in the receive FIFO. On the RTL of commit 7644f05 the run failed:

::

    [1908550.0 ns] ERROR frame_errors: proj_step rose 13 cycles after the end of frame 6

The packet unit held its frame end event until the FIFO had drained, and the sequencer
started the step from that event, so every pixel left in the FIFO added a cycle. The
specification bounds the step at 12 cycles after the frame end packet without condition, and
the PHY may deliver a byte on each lane in every cycle.

The packet unit now also gives ``frame_complete`` as soon as the frame end packet of a whole
frame is accepted, and the sequencer starts the step from it. Frame counting, the bank and the
pass request still follow ``frame_end`` after the drain. This is the first RTL change after
the freeze, and the reason for it is this failing run.

=========================== ================ ================
case                        step latency     step latency
                            before           after
=========================== ================ ================
workload (FIGURE)           5                5
frame 6 of frame_errors     13 (fail)        within 12 (pass)
=========================== ================ ================

The figures after the change come from ``signoff run --only design,bench`` on the changed RTL.
Synthesis, layout and sign-off then ran again from the new RTL (runs 008 and 009).
