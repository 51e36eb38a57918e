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
1         ``cordic_stage`` 2: sign bit of ``in_x - y_shifted``   not killed, see below
          stuck at 0
9         ``phase_unwrap``: ``unwrap_low_mod`` without reset     not killed, see below
11        ``phase_pass``: ``stage2_row`` without reset           not killed, see below
30        ``csi_rx``: ``!abort`` stuck at 1 in ``abort_sync``    not killed, see below
========= ====================================================== ===============================

The four survivors of the first draw remain. They are argued below from the RTL, and no proof
was run for them.

* Survivor 1. In vectoring mode ``x`` stays positive, and stage 2 takes ``in_x - y_shifted``
  only when ``y`` is negative, so the difference is ``x + |y| / 4``, positive and below the
  19-bit range. Its sign bit is 0 whatever the input, and the mutant equals the design.
* Survivors 9 and 11. Both are pipeline data registers that load in every cycle, and their
  values are used only together with a valid bit that has its reset. One cycle after reset
  they hold data of the current cycle, so removing the reset changes nothing that reaches an
  output.
* Survivor 30. ``abort`` is the registered abort pulse. In the cycle after any abort,
  ``aborted`` is also set and ``active`` is low, so ``abort_sync`` is already false and the
  term ``!abort`` is redundant.

The ``frame_errors`` case written for survivor 93 also showed the step latency miss recorded
in step_after_drain.rst.
