Revision B: power recovery
==========================

Revision B keeps the function of release 1.1 and draws less power. These runs measured where
1.1's power goes, tried each fix at placement or after routing, and kept what paid. Power is
always the project's own figure (``make power-ir``): the routed netlist's workload run from the
end of the calibration load, its activity copied to every pin, and OpenROAD's report at typical
(1.20 V, 25 C) with parasitics extracted from the kit's rules, the PHY left out. That is run
030's method, unchanged.

Breakdown (runs 031 and 032)
----------------------------

Run 031 is the baseline: the merged sources of commit 228246b through the unchanged flow
(``make finish``, 44 s). Run 032 is release 1.1 measured again, its ECO layout rebuilt from
commit a653631 with ``make eco-finish`` and its routed workload run with the patched copy's
testbench. It reproduces run 030's 9.750 mW. The full layout of the merged sources draws more
than the ECO layout, mostly in its clock tree. ``make power-breakdown`` split both:

=========================== ================= ================
group, mW                   031 (baseline)    032 (1.1)
=========================== ================= ================
macros (SRAM)               0.389             0.389
clock network               2.662             2.491
registers                   5.944             5.875
combinational logic         0.824             0.809
pads                        0.200             0.185
total                       10.018            9.749
=========================== ================= ================

By unit, 1.1's largest were the packet unit (2.775 mW, of which 1.986 in its 458 registers),
the register bank (1.585 mW, 309 registers), the CORDIC (1.184 mW), the accumulator (1.122 mW)
and the clock trunk (0.899 mW). Of the 4,460 registers, 1,288 were clocked without a gate and
drew 4.41 mW with 1.80 mW more of the tree below them. 733 of those changed on fewer than 1% of
their clock edges: all 309 of the register bank, all 122 of the sequencer and 254 of the packet
unit. A gated register costs about 0.6 uW, an ungated one about 4.3 uW.

The SRAMs are not 45% of the figure, as the plan assumed. report_power takes the probability of
an access as the product of independent pin probabilities, while enable, read and write move
together, so it gives the nine macros 0.389 mW. Their access energies from the Liberty times the
workload's 63,572 enabled cycles give 4.816 mW, which lies outside the 9.75 mW of run 030. With
that estimate in place of report_power's, 1.1 would draw 14.18 mW. We kept the method of run 030
for the target and give the access-count estimate beside it.

``make buffer-census`` counted every non-clock buffer and delay cell of 1.1 (3,883, with 1,261
inverters that the layout inserted), and of the baseline (4,108 and 1,157). The reset from the
synchronizer held 785 buffers against a floor of 599 at the fanout limit of 8, in a chain up to 35
levels deep, and the scan enable 669 buffers and 211 inverters against 639. Hold repair put in
914 cells, 280 at SRAM inputs and 462 on spine streams, against an SRAM hold floor of 134 (the nets
after the last logic gate that feed pins under 0.05 ns without their hold cells). 1.1's standard
cells took 508,188 um2, 51.53% of the free core.

Expected gains, written down before the fixes:

=========================================== =============================================
fix                                         expected gain
=========================================== =============================================
clock gates on quiet registers (RTL)        1.5 to 2.5 mW, from the 733 quiet registers
clock gates at their registers' centroid,   0.1 to 0.3 mW of the clock network's 2.5
leaf buffers chosen for power
designed reset and scan enable trees        none in power (static nets), about 200 fewer
                                            buffers and a reset chain of 4 levels
repair settings from the kit and period     none in power, fewer buffers on long nets
power recovery after routing                under 0.05 mW (repeaters and logic draw 0.81)
=========================================== =============================================

A planned fix may remove cells, and utilization then falls. Taking the designed trees and the
SRAM hold cells down to their floors leaves 50.97%, and removing every non-clock repeater 47.42%,
so only a cut into the other logic would go below 50%.

Layout fixes (runs 033 to 038)
------------------------------

======= ========= ===================================================== ========= =========== ==========
run     commit    change                                                power mW  setup, ns   hold, ns
======= ========= ===================================================== ========= =========== ==========
031     228246b   baseline, unchanged flow                              10.018    +1.31 (e)   +0.06 (e)
033     see below leaf buffers buf_2, on run 031                        9.60      +1.15 (e)   +0.02 (e)
034     ea4e1b3   designed trees, clock gates at their centroids,       9.73      +1.51 (e)   +0.09 (e)
                  PHY clock pin held at 1.1's offset
035     227a239   power recovery, floor at the worst setup slack        9.73 (1)  +1.453      +0.034
036     75faced   hold on extracted wires, recovery keeps half of each  not run   +1.451      +0.090
                  slew and load limit
037     see below no repairs kept from global placement, repair         10.09     +1.02 (x)   +0.10 (x)
                  margins
038     d10f6eb   repair margins, PHY clock pin by the check's measure  9.96      +1.39 (x)   +0.11 (x)
======= ========= ===================================================== ========= =========== ==========

Slack without a mark is the sign-off command's (``--only slack,electrical``), (e) the router's
estimate after detailed routing and (x) this flow's own extraction. Hold is at the fast corner.
(1) The power of run 035 was measured on its first form, with the 0.7 ns floor.

Run 033 drove the tree's leaves with buf_2 on the baseline. The clock network fell from 2.66 to
2.29 mW, but the PHY clock pin then came 0.13 ns early against its registers, which the new offset
check caught, so the change waited for the offset fix and the gated RTL (run 040).

Run 034 built the reset and scan enable trees from the placement (4 levels, at most 8 loads a
driver, 620 and 662 buffers, insertion 1.0 to 1.4 ns), placed each clock gate at the centroid
of its registers (the gates moved 170 to 600 um, the CORDIC's by 592 um) and held the PHY clock
pin. The clock network fell to 2.40 mW. Reset recovery at slow went from +1.91 to +6.78 ns and
removal at fast from +0.45 to +0.62 ns after the tree, and every tree passes its check after
placement, the tree and global routing. The check fails as it should on six spoilt copies (a
sink left off, a sink on the root, a fifth level, nine loads, another cell on the tree, a net open
to repair).

Run 035 added power recovery. Its first form stopped at a setup floor of 0.7 ns and took the
extracted setup from 1.42 to 0.83 ns for 0.4% of the cells' power, so the floor became the chip's
own worst setup slack. The sign-off command then failed on 11 capacitance pins, downsized
buffers whose extracted load was 1.65 times the estimate (395 fF against 240 on one net), and
showed hold at +0.034 ns on the SRAM inputs of the phase maps, the paths of review row R25.
Run 036 made recovery keep half of each limit in hand and added a stage on the routed chip that
puts a delay cell beside each endpoint under 0.10 ns on extracted wires. Seven endpoints got one,
and the command read +0.090 ns of hold with every electrical item met.

Run 037 let global placement keep none of its repairs, so that repair_design ran only on the
settled placement. Setup fell by 0.4 ns and power rose, so the placement's own repairs stay.
Run 038 kept the repair margins (a fifth of each limit, wires over 1 mm buffered, setup repair at
0.6 ns) and moved the PHY clock pin's correction onto the offset check's own measure, after an
in-session measure had read 0.1 ns apart from it. Its clock tree came out 0.23 mW above run 034's,
the spread that one placement to the next gives this tree.

RTL clock gates and leaves (runs 039 and 040)
---------------------------------------------

Six clock gates behind the existing wrapper, each enabled by its registers' own load condition
(commit 84265e4):

======================================== ========== ================================================= =========
gate                                     registers  enable                                            saved mW
======================================== ========== ================================================= =========
pixel FIFO entries                       200        a write                                           0.654
register bank configuration              65         a copy                                            0.282
register bank served request             46         a clear, an accepted or a served request          0.173
register bank link counters              21         a clear or a count                                0.090
sequencer run configuration              52         a start or a soft reset                           0.223
sequencer pass thresholds                24         the fourth frame's end or a soft reset            0.102
======================================== ========== ================================================= =========

The registers gained 1.52 mW, the clock tree below the gates another 0.5 mW. The locked testbench
passes unchanged (15 of 15), the command's mutants stay at 26 of 30 and 20 of 20 with the same
four survivors as 1.1, and the stuck-open mutant of a new gate's test enable was proved equal by
the command. The CRC counter's 94 mutants behave as listed. A seventh gate, on the pending request
(46 registers, 0.17 mW), was tried and left out: with it the command's draw gave 25 of 30, because
its proof of another mutant (profile_fit.sv line 533) ran past its time limit. The target does not
need that gate, and it is not in the design.

Run 039 is commit 84265e4: 7.840 mW, extracted setup +1.24 ns. Run 040 added leaf buffers of
buf_2 (commit ff19ee6): 7.600 mW, and the sign-off command read setup +1.582 ns and hold +0.091
ns. With the command's parasitics the PHY boundary's worst slack was +1.683 ns setup at slow
(``term_en[1]``) and +0.164 ns hold at fast (``term_en[0]``), against 1.1's 1.343 and 0.126.

Release run (run 041)
---------------------

Run 041 is a clean checkout of commit 7513e5c with an empty build folder, ``make signoff
RECORD=--record`` (33 minutes) and ``make handoff``::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=22648 cell_area_um2=5.0209e+05 wire_length_um=1.5058e+06
             setup_slack_ns=1.5823 hold_slack_ns=0.09102
    SIGNOFF OPEN munnar_chip (not signed off): 25 passed; open: gatesim, power, ir;
      not applicable: lock, frozen, rebuilt, levels, faults, record

The three open items are the command's tool fault of the inout pads, tried again here with the
same lane check failure. Lock is not applicable in the clean checkout, which has no specification
lock beside it; ``signoff lock`` in the workspace passes 38 of 38 files. Mutants: 26 of 30 with
the same four survivors as 1.1 (now numbered 1, 9, 12 and 30), one draw set aside by the command's
rule and redrawn, 20 of 20 in control logic.

The project's checks on the finished layout, with the command's parasitics where they time:

=============================== ==================================================================
check                           result
=============================== ==================================================================
PHY keep-out and isolation      9 of 9
PHY boundary slack              32 of 32, worst setup at slow 1.683 ns (``term_en[1]``), worst
                                hold at fast 0.164 ns (``term_en[0]``); 1.1: 1.343 and 0.126
PHY clock offset                mean 0.969 ns at slow, 0.479 ns at fast, against 0.945 and 0.435;
                                its self-test fails on a shifted reference
clock targets                   15 of 15, utilization 50.9%, ``clk`` port skew 0.120 ns at slow
designed trees                  both 4 levels, every sink at level 4, fanout at most 8; self-test
                                6 of 6
scan shift                      20 of 20 through every chain (1,115 flops each)
gate-level runs                 11 of 11 on the synthesized netlist, 12 of 12 on the routed one
power and drop                  7.600 mW at typical; VDD 0.117%, VSS 0.084%
power breakdown                 7.603 mW, groups and units as in the README; self-test 3 of 3
buffer census                   3,588 buffers and delay cells, 1,156 inserted inverters
hand-off                        the 30 files of 1.1 and the manifest, pad check and clock targets
                                in it pass
=============================== ==================================================================

The census by class: reset from the synchronizer 627 (floor 599), scan enable 661 (floor 639),
the ring's reset from the pad 79 in up to 13 levels (not a designed tree), SRAM inputs 560,
spine streams 431 and 1,218 others. Hold cells: 860 in all, 273 at SRAM inputs against a floor
of 137. The clock tree holds 1,075 cells.

Not run in run 041: the four-state check and the model's tests, which run in CI; the counter
mutants and their proofs (run beside it on the same sources: 94 mutants as listed; proofs 6 of
10, the four of ``crc_line`` ending with no answer at 600 s each); the survivor proofs (run beside
it on the same RTL: 90 of 90 checks as expected).
