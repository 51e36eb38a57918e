Mutants and their survivors
===========================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the
bars are 85% and 70%. Run 007 caught 26 of 30 and 17 of 20. The three control survivors each
got a test, written from the specification, and runs 009 and 011 caught 26 of 30 and 20 of 20
(the command proved one of the 20 equivalent).

========= ====================================================== ===============================
survivor  mutant                                                 answer
========= ====================================================== ===============================
93        ``csi_rx``: ``frame_end_waiting`` never set            killed by ``frame_errors``:
                                                                 frames 2, 6 and 10 end right
                                                                 after the region's last column
98        ``reg_bank``: ``request_issued`` loses its hold term   killed by ``back_to_back``: a
                                                                 CAL write timed against the
                                                                 start of the final pass
106       ``pixel_fifo``: ``full`` ignores a pop in the cycle    killed by ``frame_errors``:
                                                                 eight groups at two bytes per
                                                                 cycle fill the FIFO to 16
1         ``cordic_stage`` 2: sign bit of ``in_x - y_shifted``   proved equal for the sums that
          stuck at 0                                             the accumulator forms
9         ``phase_unwrap``: ``unwrap_low_mod`` without reset     proved equal, in unit steps
11        ``phase_pass``: ``stage2_row`` without reset           proved equal, in unit steps
30        ``csi_rx``: ``!abort`` stuck at 1 in ``abort_sync``    proved equal
========= ====================================================== ===============================

The four survivors of the first draw, which runs 013 and 022 still report, are proved equal to
the RTL by ``make prove-mutants`` (``tools/prove_mutants.sh``). The script applies each mutant
as a patch from ``tests/mutants/`` to a copy of ``rtl/`` in the build folder, so no mutated
file is committed. For every proof, synthesis builds both sides alike, and the equivalence
checker compares the two netlists from a reset held for two cycles and proves each netlist
equal to its own RTL, so that the chain runs from RTL to RTL. A register that the mutant left
without a reset may power up in any state. ``test_mode`` is held at 0, as the command holds it
for its own mutant proofs. Every check has a budget of 600 s.

============================ ==================================================== ==== =========
check                        claim                                                exit seconds
============================ ==================================================== ==== =========
mutant 1                     CORDIC fed with sums from -1024 to 1023, mutant       0    0.3
                             against RTL
mutant 1, 16-bit sums        the same with any 16-bit sums, where it must differ   1    0.5
mutant 30                    ``csi_rx``                                            0    7.2
mutant 11, pass              ``phase_pass`` with the tag row hidden in idle        0    0.5
                             cycles
mutant 11, every row         the same with the row always shown                    1    0.2
CORDIC, 18 steps             the row of idle tags cleared from one stage more      0    6.0 to
                             in each step, from none to every stage                     8.5 each
CORDIC, input                that copy with and without rows in idle input         0    7.4
                             cycles
unwrap, input                ``phase_unwrap`` with and without rows in idle        0    3.0
                             input cycles, its fitter row and flags hidden in
                             idle cycles
mutant 9, unwrap             mutant against RTL under the same hiding              0    2.8
mutant 9, whole stream       the same with the fitter stream always shown          1    0.2
fitter, 4 steps              row and good flag of idle cycles cleared from one     0    4.5 to
                             stage more in each step, from the column stage back        4.9 each
                             to the delay stage
fitter, input                that copy with and without ``fit_row`` and            0    6.2
                             ``fit_flags`` in idle cycles
netlists against their RTL   58 checks, two for each proof with exit 0             0    0.2 to
                                                                                        3.5 each
============================ ==================================================== ==== =========

All 90 checks ended as expected, with no undecided answer, in 313 s for the whole target. The
three checks that must differ show that the views do not hide the mutants by themselves. On a
copy of the fixtures whose pass view shows every tag row, the script ended with exit 1 (1 of 3
checks otherwise than expected).

* Survivor 1. The earlier argument holds only for the sums that the accumulator can form. ``C =
  I0 - I2`` and ``S = I3 - I1`` of 10-bit pixels (specification, Accumulation) lie from -1023 to
  1023, and ``tests/mutants/cordic_range_view.sv`` feeds the CORDIC with 11-bit signed sums.
  With larger 16-bit sums, ``x`` after stage 2 reaches 2^18, which the mutant clears, and the
  check finds a difference at ``out_mag``. No input at the chip's pins can leave the
  accumulator's range, so no test can kill the mutant, and the proof rests on that range.
* Survivor 30. ``abort`` is registered from ``abort_now``, which needs ``active`` and so never
  comes with ``meas_start``, and sets ``aborted`` in the same edge unless ``soft_rst`` clears
  both. Whenever ``abort`` is high, ``active`` is therefore low, and ``csi_rx`` alone is proved
  equal to the RTL.
* Survivors 9 and 11. The earlier argument was incomplete, because the unset value does get past
  the first cycle. ``stage2_row`` goes into the tag of the pass's first cycle after a reset, and
  a soft reset in the next cycle opens the CORDIC's clock gate, so the row travels down the
  CORDIC's tag pipeline with its valid bit low and on through the unwrap into the fitter, and
  into the map macros' address pins while they are idle. ``unwrap_low_mod`` reaches
  ``result_entry``, and from there the fitter's flags and the map macros' ``A_DIN``, while
  ``result_valid`` is low. No output shows either value, but one proof over the core, or over
  the pass, CORDIC, unwrap and fitter together, ended undecided (exit 2), and so did the
  CORDIC's own step in one piece at more than 12 stages, because the relation that they need
  holds only beside a low valid bit. The proof is therefore split by unit, and every step is an
  equality of all of that unit's outputs: the mutated unit equals the RTL once the row or the
  flags of idle cycles are hidden, and each later unit gives the same outputs with and without
  such rows or flags at its input. The CORDIC and the fitter take one pipeline stage per step
  (copies made by ``cordic_mask_stage.patch`` and ``fit_mask_stage.patch``). Joined in the
  core's order, the steps give the RTL's outputs for the mutated core. The joining is argued
  here and not checked by a tool.

In the unwrap and fitter proofs the SRAM wrappers are replaced by views that hold low the pins
which the kit's macro ignores: address, enables and data while ``A_MEN`` is low, and data while
``A_WEN`` is low, as the kit's behavioral model of the macro reads them. With the real wrappers
the unset values of mutants 9 and 11 can reach those pins while the macro is idle. Test mode was
not checked, and the command still reports the four mutants as survivors, since its own proof
does not finish on them. Its bar of 26 of 30 is met with them.

The ``frame_errors`` case written for survivor 93 also showed the step latency miss recorded
in step_after_drain.rst.

Survivor 29 of the draw with a seventh clock gate
-------------------------------------------------

The draw made with the seventh clock gate, which the release leaves out, kept one more survivor,
and the command's own proof of it ran past its time limit::

    survivor 29 (all): rtl/profile_fit.sv:533: u_core.u_fit.state[0] stuck at 0 in 'if
    (rows_written) begin', in the logic of u_core.u_fit.result_done (Yosys's $eq, pin A, bit 0
    of 2)

On 1.2's RTL the command's draw sets the same mutant aside by its rule for idle RAM pins and
scan mode, without a proof, and draws another in its place. Neither draw settles it, so we
prove it ourselves.

Yosys reads the fitter's ``case (state)`` as one comparison per case item for every register
that the case assigns. The comparison at line 533 is the one for ``FIT_PASS`` (2'd1), and the
mutant holds bit 0 of ``state`` low at its input in the copy that feeds ``result_done``
alone. That comparison then never matches, so in ``FIT_PASS`` the next ``result_done`` is taken
from the default arm, which is ``gap_divided``. The state register and every other output keep
the true comparison. ``tests/mutants/mutant_29.patch`` writes this as a process of its own for
``result_done``::

    result_done <= (state != FIT_IDLE) && ({state[1], 1'b0} != FIT_PASS) && gap_divided;

The mutant can only differ in a cycle where the gap divider finishes while the fitter is still
in ``FIT_PASS``. The divider starts only on ``divide_start``, in the cycle that moves the state
from ``FIT_PASS`` to ``FIT_DIVIDE``, and raises ``done`` once after 20 cycles, while the state
waits in ``FIT_DIVIDE`` for exactly that pulse. Reset and soft reset clear the state and the
divider together. ``gap_divided`` is therefore never high in ``FIT_PASS``, and no test at the
pins can kill the mutant.

The mutant was run against the locked testbench on a copy of the tree with the patch applied,
in the team's simulator (``tools/sim_gate.sh --rtl``, seed 1) and in Verilator through the
command's ``bench`` check. Every run passed in both.

=============== =============================================== ======= =========
simulator       runs                                            result  seconds
=============== =============================================== ======= =========
team simulator  all 11 runs of the testbench                    11 pass 42
Verilator       the same 11 runs (``signoff ... --only bench``) 11 pass 12
=============== =============================================== ======= =========

``make prove-mutants`` now also proves the mutant equal to the RTL. The fitter is read with its
own SRAM wrapper rather than the proof view, because the mutant does not reach the macro's pins.
The check that must differ compares the two netlists register by register from any state, where
the divider can finish during the pass, and it finds the difference at the mutated register::

    Found difference for PO: result_done$_DFF_PN0_:data (index 0)

That check starts from states that no reset reaches, so it does not show that the proof from the
reset can fail. A second check that must differ does. ``tests/mutants/mutant_29_differs.patch``
writes the same process for ``result_done`` without the wait for the divider::

    result_done <= (state != FIT_IDLE) && (state != FIT_PASS);

so ``result_done`` rises in the cycle after the state enters ``FIT_DIVIDE``, about 20 cycles
before the RTL's pulse, and stays high until that pulse. The check takes the
same job as the mutant 29 proof, from a reset held for two cycles. It finds the difference at the
output, with a complete witness of 20 cycles after the reset that ends with the state in
``FIT_DIVIDE``, ``gap_divided`` low and ``soft_rst`` low::

    the designs differ at result_done in frame 20

======================= ================================================== ==== =======
check                   claim                                              exit seconds
======================= ================================================== ==== =======
mutant 29               ``profile_fit`` with its SRAM wrapper, mutant       0    20.6
                        against RTL, from a reset held for two cycles
mutant 29, netlists     each of the two netlists against its own RTL        0    3.7 and
                                                                                 3.8
mutant 29, any state    the same, registers paired, from any state,         1    0.3
                        where it must differ
mutant 29, variant      ``result_done`` in ``FIT_DIVIDE`` without waiting   1    0.6
                        for the divider, against RTL, from the same reset,
                        where it must differ
======================= ================================================== ==== =======

The variant's row is from a run of the two checks alone (``tools/prove_mutants.sh mutant_29
mutant_29_differs``, 34 s); the mutant 29 proof ended there with exit 0 in 21.8 s. The whole
target then ended with 95 of 95 checks as expected in 430 s, the variant with exit 1 in 0.5 s
and the 94 earlier checks among them with the same results (94 of 94 in 381 s before the
variant). ``test_mode`` was held at 0, so scan mode was not checked. The command's ``mutants``
check was not run again for this change.

The draw on the burst-end RTL
-----------------------------

The burst-end rule of revision D changes only ``csi_rx``, but the command's draw of 30 mutants
over all modules then keeps survivor 29 again, and its own proof of that mutant runs past its
time limit. It caught 25 of 30 against the bar of 26, with survivors 1, 9, 12, 29 and 30
(``signoff run signoff/munnar_chip.toml --only mutants -j 2``, 684 s)::

    FAIL  mutants      1 of 2 items passed, 684 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 29 (all): rtl/profile_fit.sv:533: u_core.u_fit.state[0] stuck at 0 ...
            note: survivor 30 (all): rtl/csi_rx.sv:505: '!abort' stuck at 1, in the logic of
            u_core.u_rx.abort_sync

Survivor 12 is survivor 11 of the earlier draws, the same mutant under a new number. Mutant 30
still holds on the new rule: an abort of cause 8 sets ``aborted`` at the edge that sets
``abort``, as every abort does, so ``active`` is low whenever ``abort`` is high and the term
``!abort`` in ``abort_sync`` changes nothing. ``make prove-mutants`` on the merged sources ended
with ``0 of 95 checks ended otherwise than expected`` in 442 s: mutant 30 equal in 11.5 s,
mutant 29 equal in 22.2 s, and the checks that must differ differing as before. All five
survivors are thus proved equal to the RTL, and 25 of the 25 mutants that can differ are
caught. The command's row stays open in ``signoff/pending`` as a tool row, and ``make
prove-mutants`` stands in for it in CI.
