Burst-end runs of the testbench
===============================

The packet unit calls it a burst end when both ``rx_valid`` stay low for 8 consecutive
``clk_ref`` cycles. Up to release 1.4 a burst end only ended a drop, so a long packet's word
count and a partly gathered header ran on into the next burst. From revision D a burst end
returns the unit to the header phase with no header bytes gathered and drops the packet that it
cuts. A cut RAW10 line of the selected channel counts once in ``crc_errors``, and a cut region
line inside a measurement also aborts it with cause 8 (``cut_line``), which drops nothing. The
interface gives the rule in its section on the burst end.

The runs below check that rule from the interface alone. Each case is followed by a whole
measurement of the ``workload`` case, compared with its rows, means and phase map samples as the
workload run compares them, so a word count or a half-gathered header that is left running
shows up there. Counters are read through the ring after every case and again with the result.

Runs
----

The sign-off command takes at most twelve runs of a bench, and the bench had eleven. Every case
therefore runs in one run, ``burst_end``, which is the only new entry of ``design.json`` and
which ``make bench-periods`` picks up from there. Each group of cases can also be run on its own
with the names below, which ``make test-burst-end`` uses.

================= ============================================================ =========================================
run               case                                                         expected, besides the measurement after it
================= ============================================================ =========================================
burst_guard       the PHY enabled into a line's payload, whose first four      no count, no abort
                  bytes form a header that the ECC cannot correct
burst_word_count  the PHY enabled into a header of data type 0x12 with one     ``ecc_corrected`` + 1,
                  flipped bit and a word count of 0x7d00, in a burst of 141    ``ignored_packets`` + 1, no abort
                  bytes
burst_header      bursts that end 1, 2 and 3 bytes into a header, behind a     ``ignored_packets`` + 1 each (the whole
                  whole frame start of another channel                         packet), nothing for the cut header
burst_line        a selected line cut after 88 payload bytes, and one cut      ``crc_errors`` + 1 each, no abort
                  after its low CRC byte, between measurements, then three
                  cut lines whose count falls one edge before, on and after    0, 1 and 1 after the clear
                  the clearing edge of a ``cmd_clear``
burst_other       the same cuts in a line of another channel                   ``ignored_packets`` + 1 each
burst_region      region line 7 of frame 0 cut in the same two places          ``crc_errors`` + 1, cause 8, ``stat_error``,
                  inside a measurement                                         the return step to pattern 0
burst_gap         a cut selected line followed after exactly 8, 9 and 10 idle  ``crc_errors`` + 1 and ``ignored_packets``
                  cycles by a frame start of another channel, between          + 1 each, and inside a measurement also
                  measurements and as region line 7 inside one                 cause 8 with its return step
burst_frame       inside a measurement, line 0 of frame 0 (above the region)   ``crc_errors`` + 1 and ``ignored_packets``
                  cut in its payload, and a line of another channel cut in     + 1, no abort, and the cut line 0 still
                  its CRC after region line 5                                  counts as a line of the frame
burst_end         all of the above, in that order (19 measurements)
================= ============================================================ =========================================

The cut line's count is dated as ``crc_timing`` dates a compared line's: the clear is timed so
that the count falls one edge before, on or after the clearing edge, and only the first is lost.
The interface puts the count on the 10th edge after the one that samples the cut burst's last
byte.

The workload case has 140 pixels per line (175 payload bytes) and its region from column 4 and
line 2, so the payload cut falls in the middle of the region pixels and the CRC cut keeps all
128 of them.

PHY enabled in mid-burst
~~~~~~~~~~~~~~~~~~~~~~~~

The PHY model takes a slot from its queue in every cycle, also while it is disabled, so bytes
queued ahead of an enable arrive from a place that moves with the ``clk_ref`` period (R60). The
two mid-burst runs switch the PHY off and on through the ring and queue nothing until the model
reads its enable high. The tail of the burst then leaves the PHY in the next cycle, from its
first byte, at any period. The model itself is unchanged. Each run logs the first byte that
the model delivered, and it was the same at every period and in both simulators:

=========================== ========= ========= ========= =========
first byte delivered        10 ns     9.091 ns  8.696 ns  8.333 ns
=========================== ========= ========= ========= =========
uncorrectable junk (guard)  0x4c      0x4c      0x4c      0x4c
corrected header (0x12)     0x12      0x12      0x12      0x12
=========================== ========= ========= ========= =========

These are the lines of ``burst_end`` on the merged RTL (``make bench-periods``). The runs
``burst_guard`` and ``burst_word_count`` logged the same bytes at 10 and 8.696 ns on the RTL of
4c15397.

On the RTL of 4c15397
---------------------

``make test-burst-end`` copies ``rtl/`` and ``design.json`` of commit 4c15397 into
``build/burst_end/old_rtl`` with ``git archive`` and runs the eight runs there with the working
tree's testbench, at 10 and 8.696 ns, in Verilator through the sign-off command's bench and in
the team's simulator::

    python3 tests/bench_periods.py --periods "10 8.696" --runs "burst_guard burst_word_count burst_header burst_line burst_other burst_region burst_gap burst_frame burst_end" --rtl-tree build/burst_end/old_rtl --jobs 4 --out build/burst_end/old

It fails unless the guard passes and every other run fails, in each simulator and at each
period. It passed in about 2 minutes, on commit 17b7b11 before the merge with the first seven
runs and on the final tree with all nine. Pointed at a list of expected failures that includes the guard (``make test-burst-end
BURST_END_PERIODS=10 BURST_END_FAILS="burst_guard burst_word_count burst_header burst_line
burst_other burst_region burst_gap burst_end"``, before ``burst_frame`` was added), it failed as
it must::

    test-burst-end: burst_guard at 10 ns in verilator did not FAIL
    test-burst-end: burst_guard at 10 ns in team did not FAIL

Verilator and the team's simulator gave the same verdicts and the same error counts:

================= =============== =============== =============== ===============
run               Verilator 10    Verilator 8.696 team 10         team 8.696
================= =============== =============== =============== ===============
burst_guard       PASS            PASS            PASS            PASS
burst_word_count  FAIL (105)      FAIL (105)      FAIL (105)      FAIL (105)
burst_header      FAIL (328)      FAIL (328)      FAIL (328)      FAIL (328)
burst_line        FAIL (219)      FAIL (219)      FAIL (219)      FAIL (219)
burst_other       FAIL (214)      FAIL (214)      FAIL (214)      FAIL (214)
burst_region      FAIL (232)      FAIL (232)      FAIL (232)      FAIL (232)
burst_gap         FAIL (681)      FAIL (681)      FAIL (681)      FAIL (681)
burst_frame       FAIL (106)      FAIL (106)      FAIL (106)      FAIL (106)
burst_end         FAIL (963)      FAIL (963)      FAIL (963)      FAIL (963)
================= =============== =============== =============== ===============

The first errors of each run at 10 ns (the same at 8.696 ns, at other times)::

    [1636220.0 ns] ERROR burst_word_count: no proj_step after frame 0
    [1600020.0 ns] ERROR burst_header: proj_step rose -5027 cycles after the end of frame 0
    [1535000.0 ns] ERROR burst_line: crc_errors after a selected line cut in its payload is 0x0, expected 0x1
    [1612420.0 ns] ERROR burst_other: proj_step rose -5182 cycles after the end of frame 0
    [1560660.0 ns] ERROR burst_region: crc_errors after a region line cut after 88 bytes is 0x0, expected 0x1
    [1580650.0 ns] ERROR burst_region: stat_error did not rise for CAUSE_CUT_LINE
    [1535100.0 ns] ERROR burst_gap: crc_errors after a cut line and a header of another channel 8 cycles later is 0x0, expected 0x1
    [1588920.0 ns] ERROR burst_frame: proj_step rose -5182 cycles after the end of frame 0
    [3038980.0 ns] ERROR burst_end: no proj_step after frame 0

The word count of 0x7d00 swallows the next measurement's frames, as in the resets run at
8.696 ns before the merge. A cut header or the rest of a cut line takes the bytes of the next
frame start, so frame 0 of the next measurement aborts early (the step that rose before the
frame end is the return step). ``burst_other`` counts right on the old RTL, and only its
measurement fails. ``burst_end`` stops being informative after its second case, since every
measurement after that fails as well, so the groups are kept as runs of their own.

On the merged RTL
-----------------

After the merge of the branch that brings the rule into the interface, the model and
``rtl/csi_rx.sv``, ``make bench-periods`` ran all twelve runs at the four periods in both
simulators (104 rows passed, 0 failed). Seconds are Verilator's wall time of the run, then the
team's simulator's with its compile, four runs side by side:

============ =============== =============== =============== ===============
run          10 ns           9.091 ns        8.696 ns        8.333 ns
============ =============== =============== =============== ===============
workload     PASS 0.5 / 3.4  PASS 0.5 / 2.9  PASS 0.5 / 3.0  PASS 0.9 / 3.1
back_to_back PASS 1.8 / 12.2 PASS 1.9 / 10.1 PASS 2.1 / 10.0 PASS 2.4 / 10.7
ecc_crc      PASS 0.6 / 3.5  PASS 0.6 / 3.3  PASS 0.7 / 3.4  PASS 1.2 / 3.5
frame_errors PASS 0.7 / 4.4  PASS 0.8 / 4.0  PASS 0.8 / 4.2  PASS 0.9 / 4.3
soft_reset   PASS 0.8 / 5.3  PASS 0.9 / 4.6  PASS 0.9 / 4.6  PASS 1.4 / 4.7
resets       PASS 0.5 / 3.2  PASS 0.6 / 3.2  PASS 0.6 / 3.4  PASS 1.0 / 3.3
straps       PASS 0.5 / 3.0  PASS 0.5 / 3.0  PASS 0.6 / 3.1  PASS 1.0 / 3.3
ring         PASS 0.6 / 3.6  PASS 0.7 / 3.7  PASS 1.1 / 3.8  PASS 0.8 / 3.9
region       PASS 1.3 / 7.7  PASS 1.4 / 7.1  PASS 1.5 / 7.2  PASS 1.5 / 7.9
crc_count    PASS 0.1 / 0.8  PASS 0.1 / 0.8  PASS 0.1 / 0.8  PASS 0.2 / 0.8
crc_timing   PASS 0.3 / 1.8  PASS 0.3 / 1.7  PASS 0.3 / 1.8  PASS 0.5 / 2.0
burst_end    PASS 4.6 / 25.8 PASS 5.0 / 25.7 PASS 5.3 / 26.4 PASS 5.4 / 26.2
============ =============== =============== =============== ===============

The command's bench check alone, its Verilator build included, took 16.1, 17.1, 18.0 and 19.5 s.
``burst_end`` runs 28.0 ms of simulated time at 10 ns, under the testbench's watchdog of 40 ms.
The eight group runs also passed at the four periods in both simulators (``python3
tests/bench_periods.py --runs "burst_guard burst_word_count burst_header burst_line burst_other
burst_region burst_gap burst_frame" --jobs 4 --out build/burst_end/merged``, 72 rows passed,
0 failed).

``signoff run signoff/munnar_chip.toml --only design,bench,coverage --out build/so_function -j 4``
gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 28 s
    SIGNOFF PARTIAL munnar_chip (not signed off): 3 passed; not run: lock, mutants, gatesim, ...

Coverage is 99.73% of lines (1,473 of 1,477) and 99.24% of branches (524 of 528), with the same
four places in the fitter and the CORDIC left as before, so every new line of the packet unit is
reached. With the first seven runs the same command's bench check took 40 s, because coverage
ran beside it.

Mutants of the rule
~~~~~~~~~~~~~~~~~~~

The list of 40 mutants of the rule's lines in ``csi_rx`` (``tests/mutants/burst_end_mutants.txt``,
``make burst-end-mutants``) left three survivors of the first seven runs:
``burst_end.gap_short`` moves the cut and its count one edge earlier, ``abort_flush.bytes`` loses
the first bytes of a burst that follows a cut region line after exactly 8 idle cycles, and
``abort_cut.region.stuck1`` aborts on any cut long packet. The clear probes of ``burst_line``, the
8-cycle gaps of ``burst_gap`` and the run ``burst_frame`` were added for them. Each mutant was
applied to a copy of ``rtl/`` and run in the team's simulator at 10 ns (``tools/sim_bench_run.sh
--design build/mutants_tb/NAME/design.json --test RUN --period 10``), and each now fails its group
run and ``burst_end``::

    [4335080.0 ns] ERROR burst_line: crc_errors of a cut line counted 0 edges after a clear is 0x0, expected 0x1
    [5699470.0 ns] ERROR burst_gap: ignored_packets after a region line cut after 88 bytes is 0x3, expected 0x4
    [26732200.0 ns] ERROR burst_end: proj_step rose -5255 cycles after the end of frame 0

``make burst-end-mutants`` itself was not run again, and its list still names the three as
survivors.

The command's mutants
~~~~~~~~~~~~~~~~~~~~~

The command's mutants on the merged tree (``signoff run signoff/munnar_chip.toml --only mutants
--out build/so_mutants -j 4``, 295 s) fall one short of the bar::

    FAIL  mutants      1 of 2 items passed, 295 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 30 (all): rtl/csi_rx.sv:505: '!abort' stuck at 1, in the logic of u_core.u_rx.abort_sync

The draw comes from the RTL's text, and the change to ``rtl/csi_rx.sv`` moved it (26 of 30 on the
RTL of 4c15397, run 062). Survivors 1, 9, 12 and 29 lie in the CORDIC, the unwrap, the phase pass
and the fitter. Survivor 30 lets a sync error raise a second abort in the cycle of the first one.
With the rule that cycle can be reached, by a sync error in the first idle cycle after the 8 that
end a cut region line's burst. The interface settles the cut (it came first, so ``crc_errors``
counts it) but gives no cycle for a sync error's abort, so whether cause 5 meets cause 8 in one
cycle (5 kept) or comes later (8 kept) is open, and a run cannot expect either. The row
``munnar_chip:mutants:all`` in ``signoff/pending`` lists the miss until the interface dates the
sync error's abort and a run catches the mutant.

What was not checked
--------------------

* The abort of a cut region line is not dated to its edge, only the cut line's count (by the
  clear probes, between measurements).
* A cut line whose header came before the accepted start (no abort, by the interface) has no run.
* The gate-level runs of the new run, on the synthesized and the routed netlist, were not made.
