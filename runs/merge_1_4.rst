Merge of release 1.4 into the sources
=====================================

Release 1.4 was built from a copy of revision C's sources with ``eco/eco2.patch`` applied, so
that a count which reaches the register bank in the same cycle as a clear of the link counters
is kept. From revision D on the sources carry that rule. ``rtl/``, ``model/``, ``tests/`` and
``tb/`` hold the patched files, and the patch, the fix's sign-off level
(``munnar_chip_eco2``), its mapping file, revision C's fingerprints, the ECO stage and its make
targets have left the head. Releases 1.3 and 1.4 are still built from commit 4f8078f
(``make release-build``, see the README).

Against the patched copy
------------------------

``make merge-diff`` rebuilds the copy that release 1.4 was built from (``git archive 4f8078f``
of the four folders, then that commit's ``eco/eco2.patch``) and writes the head's folders
against it to ``runs/merge_1.4.diff``. It lists five files::

    diff --git a/tb/munnar_tb.sv b/tb/munnar_tb.sv
    diff --git b/tests/bench_periods.py b/tests/bench_periods.py
    diff --git a/tests/mutants/eco2_mutants.txt b/tests/mutants/clear_mutants.txt
    diff --git a/tests/mutants/crc_counter_mutants.txt b/tests/mutants/crc_counter_mutants.txt
    diff --git a/tests/run_ci.sh b/tests/run_ci.sh

``rtl/`` and ``model/`` show no difference, nor does any file that the patch touched in
``tests/`` (``tests/test_model.py``). The other four files in ``tests/`` were not part of the
patch and change because the fix's own steps leave the head:

* ``tests/run_ci.sh`` drops the eight steps on the patched copy and runs the clear path's
  mutants, ``make bench-periods`` and ``make test-bench-periods`` on the head.
* ``tests/mutants/eco2_mutants.txt`` becomes ``clear_mutants.txt`` with a new header, and the
  list is unchanged (``make clear-mutants`` draws it against release 1.3's RTL from commit
  0f77c35).
* In ``crc_counter_mutants.txt`` the six mutants of the clear's value
  (``crc_errors.clear_value.bit0`` to ``bit4`` and ``clear_lost``) named the second
  ``crc_errors <= '0;`` of ``reg_bank.sv``, which the rule of 1.4 replaced with
  ``crc_errors <= {4'b0, crc_error_pulse};``, so they now change that line.
* ``tests/bench_periods.py`` is new (below).

The testbench at any period
---------------------------

The testbench waited a fixed number of ``clk_ref`` cycles before each timed 288-bit ring
transfer (1,300 in ``race_probe`` and ``timed_transfer``, and a queue lead of ``TIMED_LEAD`` =
1,400 ahead of a timed line or header). The transfer takes 11,550 ns at an ``spi_sck`` period
of 40 ns, which is 1,155 cycles at 10 ns but 1,328 at 8.696 ns. Each lead is now the transfer's
length plus the old margin (1,450 ns), rounded up to cycles at the run's ``+period_ns``: 1,300
cycles at 10 ns, 1,430 at 9.091, 1,495 at 8.696 and 1,561 at 8.333 ns. At 10 ns every timed wait
is the same number of cycles as before.

========================================== ===============================================================
line (after the change)                    change and reason
========================================== ===============================================================
14, 15                                     ``TIMED_TRANSFER_NS`` from ``CS_LEAD_NS``, ``SCK_HALF_NS`` and
                                           ``RING_BITS`` (11,550 ns), and ``TIMED_MARGIN_NS`` = 1,450 ns,
                                           the old margin in ns
33                                         ``TIMED_LEAD = 1400`` becomes ``TIMED_SLACK = 100``: the 100
                                           idle slots between queueing and the transfer's start are
                                           stream slots, not time
128 to 132                                 ``transfer_lead()``, the lead in cycles at the run's period
1505                                       ``race_probe`` waits ``transfer_lead()`` cycles, not 1,300
2395                                       ``timed_transfer`` waits ``transfer_lead()`` cycles, not
                                           ``TIMED_LEAD - 100``
2380, 2470, 2548                           the idle lead ahead of a timed line, a timed header and a start
                                           inside a line is ``transfer_lead() + TIMED_SLACK``
2032 to 2036                               the resets run drains the rest of the interrupted frame before
                                           the transfer that enables the PHY again (below)
========================================== ===============================================================

No expected value, probe or check changed, and every "bench error" check stays. The resets run
also failed at 8.696 ns for a reason of its own. After ``rst_n`` in mid traffic, the transfer
that configures the region enabled the PHY while the rest of frame 1 was still streaming, at a
point set by the transfer's length in cycles. The PHY model then handed the core a burst from its
middle. At 10 ns its first bytes formed a header that the ECC could not correct, which the
packet unit dropped, and at 8.696 ns they passed as a corrected header of another data type
whose word count swallowed the next measurement (``no proj_step after frame 0``, 107 errors).
The run now drains the stream first, so the PHY comes back in an idle stream at every period.
This changes the stimulus at 10 ns as well: the chip no longer sees the tail of frame 1 after
the reset, and no run enables the PHY in the middle of a burst any more.

Release 1.4's testbench fails at 8.696 ns as R51 predicts (``make test-bench-periods``, in CI,
which runs it from commit 32c0c87 in both simulators)::

    fail run/test=back_to_back: BENCH FAIL (8 errors), after: [5795755.3 ns] ERROR back_to_back: bench error: the timed transfer ended after its release cycle
    fail run/test=crc_count: BENCH FAIL (1 errors), after: [ 325353.9 ns] ERROR crc_count: bench error: the timed transfer ended after its release cycle
    fail run/test=crc_timing: BENCH FAIL (51 errors), after: [  24776.6 ns] ERROR crc_timing: bench error: the timed transfer ended after its release cycle
    fail run/test=resets: BENCH FAIL (107 errors), after: [1949851.9 ns] ERROR resets: no proj_step after frame 0

``make bench-periods`` runs every testbench run at the four periods, in Verilator through the
sign-off command's bench on copies of ``design.json`` and the configuration that state the
period, and in the team's simulator. On the merged RTL all 44 runs pass in each simulator
(on the working tree, whose RTL and testbench are those of commit 4c15397, with layout runs
sharing the machine). Seconds are Verilator's own wall time of a run and then the team's simulator's,
compile included, four runs side by side:

============ =============== =============== =============== ===============
run          10 ns           9.091 ns        8.696 ns        8.333 ns
============ =============== =============== =============== ===============
workload     0.5 / 4.3       0.9 / 6.4       1.2 / 6.8       0.6 / 5.0
back_to_back 3.2 / 19.7      2.8 / 14.9      4.8 / 17.0      3.1 / 13.7
ecc_crc      1.0 / 6.2       1.0 / 7.6       1.0 / 6.6       1.9 / 7.1
frame_errors 1.7 / 8.4       1.6 / 10.5      2.1 / 6.9       2.0 / 7.4
soft_reset   1.7 / 8.0       1.5 / 12.6      1.0 / 11.1      1.0 / 8.2
resets       0.6 / 4.5       1.3 / 7.6       1.6 / 10.1      1.7 / 5.3
straps       0.6 / 6.6       1.2 / 4.4       1.1 / 7.9       0.7 / 4.3
ring         0.7 / 5.0       1.0 / 6.9       1.5 / 5.4       1.2 / 6.2
region       1.6 / 12.8      2.3 / 14.2      2.2 / 12.1      3.4 / 9.9
crc_count    0.2 / 1.4       0.1 / 3.0       0.3 / 2.3       0.3 / 1.3
crc_timing   0.3 / 3.3       0.6 / 2.4       0.4 / 3.5       0.4 / 2.5
============ =============== =============== =============== ===============

The command's bench check, its Verilator build included, took 16.4, 21.0, 22.4 and 19.0 s at
the four periods, under its limit of 40 s at each.

Function checks on the merged sources
-------------------------------------

Run 062 (below) ran the command's function checks on the merged sources with this testbench:
bench 15 of 15, coverage 99.73% of lines (1,471 of 1,475) and 99.24% of branches (519 of 523),
mutants 26 of 30 and 20 of 20 in control, the same as release 1.4's patched copy. Equivalence
(6 of 6) and the rtl check (7 of 7, 57 of 15,879 compare points on random cycles) pass on the
merged RTL.

The clear path's mutants (``make clear-mutants``): 33 drawn, 33 caught. The CRC counter's
(``make counter-mutants``): 94 drawn, 84 caught and 10 listed as equivalent, as before the merge.
CI on a clean clone of commit 42ab437, started with no HOME and ``CI=true``, gave ``ci: 19
passed, 0 failed`` in 14.5 minutes, apt and pip included, with the steps on the patched copy
replaced by the head's bench at four periods, its test and the clear path's mutants.
The specification's lock beside the working tree passes
(``signoff run signoff/munnar_chip.toml --only lock``: ``0 of 34 locked files are missing or
changed``), now that it holds the chip's limits and the test cases and no testbench.

The head's layout (runs 060 to 062)
-----------------------------------

``make signoff`` at the head builds the merged RTL through revision C's flow at 100 MHz, with
revision C's floorplan, spare derivation, decaps, trees and clock gates. The layout is not a
release. Two faults of the flow showed on the new netlist and are fixed in it:

* The ring reset tree named the gate that resets the ring's first-edge register by its
  synthesized name (``u_core.u_ring._2386_``), and synthesis numbered it ``_2392_`` in the merged
  netlist, so detailed placement stopped (run 060). The tree now finds that gate as the driver of
  the ``started`` register's reset and takes its input that the pad reaches through repeaters,
  which the repair had buffered (``net3117``). It has the 292 sinks of revision C.
* The spare check compared a mapping file's net names as text. The layout names
  ``u_core.u_regs.crc_errors\[4\]`` with escaped brackets, and the test mapping, whose nets must
  keep their names in every build, names it without, so the check counted 7 differences on the
  nets that it had hooked (run 061). The check now finds the mapping's net as the mapping is
  applied, by lookup.

Run 061 signed a work tree of commit 8ce8939, which still had release 1.4's testbench. Run 062
is the head's run: a clean clone of commit 4c15397 with an empty build folder, ``make signoff
RECORD=--record`` with eight layout threads and eight sign-off threads, and then ``make
path-groups-final`` after commit 42ab437 (which moves that target's rule below the finish
stage's folder) in the same clone. Its final DEF equals run 061's. It gave::

    SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir; not applicable: lock, frozen, rebuilt, levels, faults, record

The open items are the command's three tool rows. Lock and record were not applicable, the lock
because no specification lock lies beside the clone and the record because the run wrote it.
Every own check that ``make signoff`` runs passed (make's exit 0).

=================================== ================= ================= =====================
figure                              1.3 (run 053)     1.4 (run 058)     head (run 062)
=================================== ================= ================= =====================
setup at slow, ``func``             +1.542 ns         +1.542 ns         +1.254 ns
hold at fast                        +0.104 ns         +0.104 ns         +0.079 ns
PHY boundary, slow setup            1.595 ns          1.595 ns          1.622 ns (settle[5])
PHY boundary, fast hold             0.151 ns          0.151 ns          0.126 ns (en)
PHY clock offset, slow and fast     0.872, 0.377 ns   0.872, 0.377 ns   0.855, 0.357 ns
power, run 030's method             7.650 mW          7.650 mW          7.690 mW
power with the SRAM estimate        12.074 mW         12.074 mW         12.114 mW
static drop, VDD and VSS            0.123%, 0.106%    0.123%, 0.106%    0.111%, 0.088%
utilization with the spares         53.7%             53.7%             54.0% (532,425 um2)
spare clusters and cells            19, 2,299         19, 2,299         20, 2,420
farthest register from a cluster    291 um            291 um            285 um
a fix through a spare (hop)         +0.872 ns         n/a               +0.766 ns at 177 um
chains                              4 x 1,115         4 x 1,115         4 x 1,115
synthesized cells                   22,648            22,592            22,592
wire length                         1,531,600 um      1,533,280 um      1,560,140 um
decaps                              33,014, 1,099 pF  the same          32,490, 1,083 pF
=================================== ================= ================= =====================

Every margin of release 1.3 holds: setup at least +0.5 ns, hold at least +0.05 ns, the PHY
boundary within 0.1 ns of 1.595 and 0.151 ns (+0.027 and -0.025 ns), power under 7.90 mW,
utilization within the check's 52% plus or minus 2 points, and four equal chains. The spare
derivation is revision C's, and on the merged netlist's placement it needs a 20th cluster to keep
every register within 300 um, so the spares take 1,511 um2 more and utilization stands at 54.0%,
133 um2 under the check's bound. The worst setup path is now an output, ``u_core.u_seq.pattern[3]``
to ``proj_freq[1]`` (+1.254 ns), and the worst register path is the fitter's row solver
(``accumulator[46]``, +1.474 ns). Hold binds at an SRAM address pin
(``u_core.u_acc.slot_address[6]`` to ``ACC1.mem/A_ADDR[6]``, +0.079 ns).

The worst path of each group that the floorplan decides (``make path-groups-final``, on the
finished chip with the sign-off command's extracted wires, the slow corner for setup and the fast
one for hold, each corner in a session of its own), against run 021's table on global routes:

================================================= ================= =================
group                                             run 021 (ns)      run 062 (ns)
================================================= ================= =================
accumulator SRAM reads to the read-modify-write   +1.68             +1.66
accumulator capture registers to the phase pass   +4.55             +3.29
pixel stream to the accumulators                  +8.49             +8.41
unwrapped stream to the fitter                    +6.30             +5.25
CAL reads                                         +3.42             +3.85
step ready to the east pads                       +1.83             +1.23
PHY outputs to the capture registers              +3.27             +3.20
hold at the SRAM inputs                           +0.15             +0.05
whole chip (setup)                                +1.25             +1.17
================================================= ================= =================

The project's session reads the flow's constraints, so its figures sit up to 0.08 ns below the
command's (whole chip +1.17 against +1.254 ns, hold at the SRAM inputs +0.05 against +0.079 ns).
The east pads lost 0.6 ns against run 021, which matters for a faster grade more than the
fitter's carry chain.

What stays open
---------------

* The resets run no longer enables the PHY in the middle of a burst, so what the chip does with
  a burst that starts mid-packet is exercised by no run. The PHY model hands over bytes from the
  middle of a burst whenever its enable rises, so such a run would pass or fail by the bytes it
  happens to see.
* In the resets run's "soft_reset and rst_n together" the 20 ns between the two pin events is a
  race at any period. The expected outcome is the same either way, so it was left as it is.
* back_to_back's drop rule relies on the final pass outlasting about two ring transfers, which
  holds down to a period of about 5.6 ns.
* The head's layout needs a 20th spare cluster, and its utilization is 54.0%, at the check's
  bound. Revision C's 19 clusters came from the same derivation on another placement.
* The head's run was made in a clean clone, where the command finds no specification lock, so
  its lock check was not applicable there. It passes beside the lock on the working tree.
