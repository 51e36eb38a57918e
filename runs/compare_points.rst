Compare points of the rtl check that rest on random cycles
==========================================================

The sign-off command's rtl check compares the final netlist, written from the finished DEF,
with the RTL register by register. In runs 013 and 022 it proved all 17 outputs and 4,393 of
the 4,451 register next states, and left 58 points to 64 random runs of 20,000 cycles, which
found no difference::

    PASS  rtl          7 of 7 items passed, 146 s
            note: not a full proof: 58 of 15843 compare points rest on 20000 random cycles
            (u_core.u_fit.product_high[10], u_core.u_fit.product_high[11],
            u_core.u_fit.product_high[12] and 55 more)

These lines come from `signoff run signoff/munnar_chip.toml --only rtl -j 4` on the finished
layout in the build folder after run 022. It listed the same 58 points as run 022, all in the
fitter's height and window stages.

================= ================== ======== ==============================================
module            register           bits     next state
================= ================== ======== ==============================================
``profile_fit``   ``product_low``    8 to 28  ``align_phase * calibration[23:16]``, 22 x 8
                                              bits
``profile_fit``   ``product_high``   7 to 27  ``align_phase * calibration[31:24]``, 22 x 8
                                              bits
``profile_fit``   ``window_moment``  5 to 20  ``window_moment - window_sum + 7 h + oldest``,
                                              four operands, loaded while ``column_valid``
================= ================== ======== ==============================================

That is 21, 21 and 16 bits. All three registers are kept by synthesis under their own names
and polarity (the synthesis record lists every bit of them as kept), so none of them was
joined, copied or retimed. The check hands the miter of the next states to ABC with a limit
of 3,000 conflicts (``&fraig -x -C 3000; &sat -a -z -C 3000`` in its ``rtl/abc.log``). The
netlist builds the two products and the four-operand sum in another structure than the RTL's
operators as the command reads them, and the solver stops on their middle bits. Their low bits
and the top bits are proved.

The netlist check (equiv), which compares the final netlist with the synthesized one, has no
such points. In runs 013 and 022 it proved 4,453 of 4,453 registers, and its ``points.txt`` is
empty. The record of run 009 put both checks in one row, so the 58 points belong to the rtl
check alone.

What was closed
---------------

The equivalence checker proved the netlist that the command wrote from the same DEF equal to
the RTL, with the job of the CI's equivalence step (``tools/equiv.yaml``), the same copy of the
netlist without the scan outputs and bond pads, and the synthesis stages as hints. It ended
with exit 0 after 5.3 s and compared 2,534 points, among them the 58 registers. The 58 points
are therefore proved by the project's own checker, though not by the command.

Nothing was listed under ``[[retimed]]``, and ``signoff/munnar_chip.toml`` is unchanged. That
list is for registers that synthesis moved, and these were not moved. Listing them would also
take them off the register comparison and leave whatever they feed to the random runs, which
is less than the check does now.

========================= ============================== ======================================
run                       rtl check                      final netlist in the equivalence
                                                         checker
========================= ============================== ======================================
022 (whole sign-off)      pass, 58 of 15,843 points on   not run
                          random cycles
rerun, ``--only rtl``     pass, the same 58 points,      exit 0, 5.3 s, every point proved
                          146 s
clean rerun of bd16c29    pass, 110 of 15,843 points on  not run
                          random cycles
023, ``--only rtl,equiv`` pass, 58 of 15,843 points on   not run (the proof above holds for
                          random cycles, 142 s           this layout, which is the same DEF)
========================= ============================== ======================================

The number of points left to the random runs is not a property of the netlist. It moves from
run to run with the command's solver, which gives up on a point at its conflict limit, and the
order and load in which the points reach it differ between runs. A clean-checkout rerun of
commit bd16c29 (``make signoff`` and ``make handoff`` after the release, whose log is not kept
here) rested 110 points, and run 023 (``signoff run signoff/munnar_chip.toml --only rtl,equiv
-j 4`` on the 1.0 layout rebuilt from commit d96d3e0, whose final DEF has the same SHA-256 as
run 022's) rested 58 again. In every run the random cycles found no difference, and the
project's own proof above covers every point whatever the command leaves.

What stays open
---------------

The command's note stays, because only the command's own solver decides its rtl check. It
would go only with a netlist whose products and moment sum that solver can decide, which needs
another synthesis of the fitter's arithmetic and a new layout, and neither was tried here.
The equiv check was not rerun, because it reads the layout, which was rewritten in the build
folder during this work.
