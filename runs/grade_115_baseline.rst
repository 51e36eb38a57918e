The 115 MHz grade on the head's layout (baseline)
=================================================

Revision D adds a 115 MHz grade (8.696 ns) on revision C's die. Before the closure is planned,
we timed the head's finished chip (run 062, revision C's flow unchanged) at 8.696 ns with the
grade's constraints (``constraints/func_115.sdc`` read ahead of ``constraints/func.sdc``) and the
sign-off command's extracted wires, beside the same chip at 10 ns. Nothing was rebuilt. The
figures below decide which of the plan's moves the closure needs (the plan, section "Release
1.5: a 115 MHz grade (revision D)").

How the figures were made
-------------------------

The command's timing of the 115 MHz level (``signoff/munnar_chip_115.toml``) on run 062's build
gave::

    FAIL  slack        41 of 42 items passed
            fail output_setup/func/slow_1p08V_125C: -0.050036 ns (at least 0), u_core.u_seq.pattern[3]$_DFFE_PN0P_/Q to proj_freq[1]; 1 of 9 endpoints miss, by 0.05004 ns in all
    figures: period_ns=8.696 setup_slack_ns=-0.050036 hold_slack_ns=0.079417 timed_endpoints=32604
    SIGNOFF FAIL munnar_chip_115 (not signed off): 8 passed; failed: slack; not run: lock, design, ...

Crossings, parasitics, electrical, corners, clocks, constrained, sdc and exceptions passed. The
100 MHz level's timing of the same build, with the new ``func.sdc``, gave run 062's endpoint
slacks to the picosecond at both corners, so the ring fields' new bound changes nothing at
100 MHz.

``make grade-baseline`` (``checks/grade_baseline.mk``) made every timing table and count below,
in its report ``grade_baseline.rpt``. The budget adds up figures whose sources it names, and the
table of moves is our reading of the rest. The target ran in a folder whose ``build/`` is run
062's build, read-only, with::

    make grade-baseline PNR_THREADS=4 THREADS=4 GRADE_SIGNOFF_BASE=<100 MHz timing> \
        GRADE_SIGNOFF=<115 MHz timing> GRADE_OUT=<folder outside the build>

The target names the layout's files by absolute path, which no rule of the Makefile names, so
``make -n`` showed no stage and no content stamp being made. It runs, at each period, the
project's path groups (``flow/scripts/path_groups.tcl``, one corner a session), the PHY boundary
check and the spare hop, and then ``checks/grade_baseline.py``. That script reads the command's
endpoint tables at both periods and opens its own sessions (``checks/grade_timing.tcl``), one corner
and one mode each, for the east outputs' breakdown, the row solver, the SRAMs, every endpoint's
slack and the slack through each repeater that run 062's buffer census lists.

The project's sessions read the kit's Liberty views, while the command reads the flow platform's
standard cells and its own view of the 1024x64 SRAM, which differ from the kit's. The sessions
therefore read up to 0.36 ns below the command on some paths (the row solver +1.172 against
+1.474 ns at 10 ns, ``ACC0`` ``A_DIN[31]`` +1.255 against +1.613 ns), and about 0.02 ns on the
PHY pins and the east outputs. The command's figures are the ones of record. The sessions' figures
are given where the command's tables do not split a path or a group.

Path groups
-----------

Setup is at slow and hold at fast, in ``func``. The groups are those of ``path_groups.tcl``
(project's sessions, flow constraints). The rows marked command are the command's own.

================================================ ====== ====== ======
group                                            10 ns  8.696  change
================================================ ====== ====== ======
accumulator SRAM reads to the read-modify-write  +1.66  +0.35  -1.31
accumulator capture registers to the phase pass  +3.29  +1.98  -1.31
pixel stream to the accumulators                 +8.41  +7.10  -1.31
unwrapped stream to the fitter                   +5.25  +3.95  -1.30
CAL reads                                        +3.85  +2.55  -1.30
step ready to the east pads                      +1.23  -0.07  -1.30
PHY outputs to the capture registers             +3.20  +1.90  -1.30
hold at the SRAM inputs                          +0.05  +0.05  0
whole chip (setup)                               +1.17  -0.13  -1.30
east outputs (``proj_freq[1]``), command         +1.254 -0.050 -1.304
fitter row solver (``accumulator[46]``), command +1.474 +0.170 -1.304
worst SRAM read (``PHM3``), command              +1.570 +0.266 -1.304
PHY controls, setup (``settle[5]``), command     +1.640 +0.336 -1.304
whole chip (setup), command                      +1.254 -0.050 -1.304
whole chip (hold), command                       +0.079 +0.079 0
================================================ ====== ====== ======

Every register-to-register and output path of ``clk`` loses the full 1.304 ns, since its arrival
does not depend on the period and its required time moves with the capturing edge. The plan's
estimates hold: the east outputs miss (-0.050 against -0.05 ns estimated), the row solver keeps
+0.170 (+0.17), and the SRAM reads keep +0.27 to +0.38 ns (+0.29 in the design review). Three endpoints are
under the grade's +0.15 ns target, and all three are east outputs. The session's whole-chip figure
(-0.13 ns) is the row solver read with the kit's views.

PHY boundary
------------

The command's per-pin slacks of the 12 controls (setup at slow, hold at fast, where the plan sets
the aim from):

========== =========== ============== ====== ===============
pin        setup 10 ns setup 8.696 ns hold   window 8.696 ns
========== =========== ============== ====== ===============
en         +1.713      +0.409         +0.138 +0.546
lane_en[0] +1.691      +0.387         +0.147 +0.534
lane_en[1] +1.685      +0.381         +0.150 +0.530
settle[0]  +1.689      +0.385         +0.148 +0.533
settle[1]  +1.698      +0.394         +0.143 +0.537
settle[2]  +1.646      +0.342         +0.159 +0.501
settle[3]  +1.708      +0.404         +0.140 +0.545
settle[4]  +1.667      +0.363         +0.154 +0.517
settle[5]  +1.640      +0.336         +0.166 +0.503
term_en[0] +1.712      +0.408         +0.139 +0.547
term_en[1] +1.700      +0.396         +0.143 +0.539
term_en[2] +1.693      +0.389         +0.145 +0.534
========== =========== ============== ====== ===============

The project's boundary check (``checks/phy_slack.py``) on the same wires, all 32 pins at both
corners at 8.696 ns, with the setup at 10 ns for comparison:

============== === =========== ========== ========= ========== =========
pin            dir setup 10 ns setup slow hold slow setup fast hold fast
============== === =========== ========== ========= ========== =========
en             in  +1.696      +0.392     +0.896    +1.307     +0.126
lane_en[0]     in  +1.673      +0.369     +0.912    +1.294     +0.136
lane_en[1]     in  +1.668      +0.364     +0.917    +1.291     +0.138
term_en[0]     in  +1.695      +0.391     +0.896    +1.304     +0.128
term_en[1]     in  +1.683      +0.379     +0.905    +1.299     +0.131
term_en[2]     in  +1.677      +0.373     +0.912    +1.297     +0.134
settle[0]      in  +1.672      +0.368     +0.913    +1.294     +0.136
settle[1]      in  +1.682      +0.378     +0.908    +1.300     +0.132
settle[2]      in  +1.630      +0.326     +0.948    +1.280     +0.148
settle[3]      in  +1.691      +0.387     +0.898    +1.303     +0.129
settle[4]      in  +1.651      +0.347     +0.932    +1.287     +0.142
settle[5]      in  +1.622      +0.318     +0.958    +1.275     +0.154
rx_valid[0]    out +3.282      +1.978     +0.817    +1.718     +0.817
rx_valid[1]    out +3.204      +1.900     +0.829    +1.701     +0.829
rx_sync_err[0] out +3.252      +1.948     +0.822    +1.712     +0.822
rx_sync_err[1] out +3.241      +1.937     +0.823    +1.710     +0.823
rx_data0[0]    out +3.246      +1.942     +0.819    +1.715     +0.819
rx_data0[1]    out +3.257      +1.953     +0.819    +1.714     +0.819
rx_data0[2]    out +3.267      +1.963     +0.815    +1.719     +0.815
rx_data0[3]    out +3.232      +1.928     +0.819    +1.712     +0.819
rx_data0[4]    out +3.220      +1.916     +0.823    +1.708     +0.823
rx_data0[5]    out +3.224      +1.920     +0.823    +1.710     +0.823
rx_data0[6]    out +3.253      +1.949     +0.816    +1.718     +0.816
rx_data0[7]    out +3.259      +1.955     +0.817    +1.717     +0.817
rx_data1[0]    out +3.240      +1.936     +0.822    +1.712     +0.822
rx_data1[1]    out +3.278      +1.974     +0.814    +1.720     +0.814
rx_data1[2]    out +3.285      +1.981     +0.812    +1.722     +0.812
rx_data1[3]    out +3.267      +1.963     +0.815    +1.719     +0.815
rx_data1[4]    out +3.294      +1.990     +0.809    +1.725     +0.809
rx_data1[5]    out +3.273      +1.969     +0.813    +1.720     +0.813
rx_data1[6]    out +3.283      +1.979     +0.812    +1.722     +0.812
rx_data1[7]    out +3.272      +1.968     +0.815    +1.720     +0.815
============== === =========== ========== ========= ========== =========

All 32 pins pass at 8.696 ns. Hold does not depend on the period, and the hold columns at 10 ns
are the same. The PHY outputs keep +1.90 ns of setup, so only the controls matter.

The window is the worst setup slack at slow plus the worst hold slack at fast over the controls,
since one clock pin sets both:

========================== ====== ====== ======
source                     setup  hold   window
========================== ====== ====== ======
command, 10 ns             +1.640 +0.138 +1.778
command, 8.696 ns          +0.336 +0.138 +0.474
project's check, 10 ns     +1.622 +0.126 +1.748
project's check, 8.696 ns  +0.318 +0.126 +0.444
========================== ====== ====== ======

On the command's figures the window at 8.696 ns is 8.696 - 6.8 - 0.35 - 1.072 ns, so the spread
between the slow and fast arrivals on the launch and PHY sides is 1.072 ns (the plan took about
1.1 ns). Of the window, setup holds 0.186 ns above its +0.15 ns target and hold 0.038 ns above its
+0.10 ns. A move of the PHY clock pin shows at fast at about 0.43 times its size at slow, so
moving the pin 0.10 ns earlier at slow would leave each side about 0.083 ns above its target. As built, both
targets hold without a change.

East outputs
------------

The worst path of the chip at 8.696 ns, from the command's report (slow, ``func``)::

     0.1482  0.1482 ^ pad_clk_ref.io_cell/p2c (sg13g2_IOPadIn)
     0.1685  0.3167 ^ clkbuf_0__045_/X (sg13g2_buf_16)
     0.2379  0.5546 ^ clkbuf_2_0__f__045_/X (sg13g2_buf_16)
     0.2144  0.7690 ^ clkbuf_3_0__f__045_/X (sg13g2_buf_16)
     ...
     0.1732  1.9025 ^ clkbuf_leaf_163__045_/X (sg13g2_buf_2)
     0.7690  2.6718 ^ u_core.u_seq.pattern[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     0.8057  3.4775 ^ rebuffer1327/X (sg13g2_buf_1)
     4.9685  8.4460 ^ pad_proj_freq_1.io_cell/pad (sg13g2_IOPadOut16mA)
                     8.396 required (8.696 less 0.3 ns of uncertainty), slack -0.050

================================ ===========
part                             ns
================================ ===========
clock insertion (9 buffers)      1.903
clock to output (5 loads, 99 fF) 0.769
repeater and wire (``buf_1``)    0.806
pad into 10 pF                   4.969
arrival                          8.446
================================ ===========

The eight outputs, broken down by the project's session at 8.696 ns (wire counts from the
register's output to the pad's input and includes the repeaters on it), with the command's slack
at both periods:

============= ================ ========= ======== ===== ========= ===== ======= ======== ========
output        launch           insertion clk to Q wire  repeaters pad   arrival 10 ns    8.696 ns
============= ================ ========= ======== ===== ========= ===== ======= ======== ========
proj_freq[1]  u_seq.pattern[3] 1.917     0.775    0.844 1         4.932 8.468   +1.254   -0.050
stat_error    u_seq.stat_error 1.858     0.890    0.804 1         4.857 8.409   +1.312   +0.008
proj_freq[0]  u_seq.pattern[2] 1.917     0.519    1.181 2         4.664 8.281   +1.442   +0.138
proj_step     u_seq.proj_step  1.916     0.320    1.473 7         4.484 8.193   +1.565   +0.261
proj_phase[1] u_seq.pattern[1] 1.917     0.731    0.846 2         4.590 8.084   +1.653   +0.349
proj_phase[0] u_seq.pattern[0] 1.925     0.564    0.681 1         4.885 8.055   +1.662   +0.358
cam_trig      u_seq.cam_trig   1.859     0.758    0.070 0         4.808 7.495   +2.226   +0.922
stat_ready    u_seq.stat_ready 1.909     0.383    0.444 1         4.645 7.381   +2.340   +1.036
============= ================ ========= ======== ===== ========= ===== ======= ======== ========

``proj_step``'s path from ``strap[3]`` through its polarity gate keeps +1.299 ns under its
8.696 ns bound. Every output launches about 1.9 ns into the cycle from the bottom of the tree,
and the pad takes 4.5 to 5.0 ns of what is left. ``cam_trig``, whose register sits beside its pad,
shows what move 4 buys: 0.07 ns of wire against 0.8 to 1.5 ns for the others. Output hold at fast
keeps +2.36 ns or more on all eight, which leaves ample room for an earlier clock branch.

Row solver, SRAM reads and the worst endpoints
----------------------------------------------

The row solver's worst path runs along the accumulator's carry chain, 47 cells and 7.64 ns of data
path from ``accumulator[5]`` (``accumulator[3]`` in the session) to ``accumulator[46]``. The
command reads +1.474 ns at 10 ns and +0.170 ns at 8.696 ns, 0.020 ns above the target. The session
reads -0.132 ns with the kit's views.

The SRAMs at slow (reads from ``A_CLK`` into their capture registers, inputs at the macro pins),
with each macro's clock against the mean clock arrival of the 4,180 registers:

======== ========== ========== ============= =============== ===================
SRAM     read 10 ns read 8.696 command read  command inputs  A_CLK - mean (ns),
         (session)  (session)  8.696 ns      8.696 ns        slow / fast
======== ========== ========== ============= =============== ===================
ACC0     +1.673     +0.369     +0.377        +0.309          +0.068 / +0.054
ACC1     +1.663     +0.359     +0.368        +0.318          +0.075 / +0.056
ACC2     +1.669     +0.365     +0.375        +0.781          +0.062 / -0.001
ACC3     +1.657     +0.353     +0.363        +0.781          +0.063 / -0.001
CAL      +3.852     +2.548     +2.563        +2.689          -0.057 / -0.017
PHM0     +1.635     +0.331     +0.347        +2.937          +0.023 / +0.001
PHM1     +1.647     +0.343     +0.360        +3.045          +0.021 / -0.000
PHM2     +1.619     +0.315     +0.330        +5.120          +0.073 / +0.046
PHM3     +1.561     +0.257     +0.266        +4.901          +0.126 / +0.101
======== ========== ========== ============= =============== ===================

The reads keep +0.27 to +0.38 ns, and 468 of the 508 endpoints under +0.6 ns at 8.696 ns (the
flow's setup repair margin) are SRAM reads into the accumulator and the unwrap unit. The plan says
that the macro inputs keep more than 3 ns. That holds for CAL and the phase maps but not for the
accumulator's macros: ``ACC0`` and ``ACC1`` keep +0.309 and +0.318 ns at their data inputs
(``A_DIN[31]`` from ``word_select[0]``), and ``ACC2`` and ``ACC3`` +0.781 ns. ``PHM3``'s clock
arrives 0.126 ns after the registers' mean, which is why its reads are the worst.

The 30 worst setup endpoints at 8.696 ns (command, slow, ``func``):

== ====== ===================================================== ==========================================
#  slack  endpoint                                              startpoint
== ====== ===================================================== ==========================================
1  -0.050 proj_freq[1]                                          u_core.u_seq.pattern[3]$_DFFE_PN0P_/Q
2  +0.008 stat_error                                            u_core.u_seq.stat_error$_DFFE_PN0P_/Q
3  +0.138 proj_freq[0]                                          u_core.u_seq.pattern[2]$_DFFE_PN0P_/Q
4  +0.170 u_core.u_fit.row_solver.accumulator[46]$_DFFE_PN0P_/D u_core.u_fit.row_solver.accumulator[5]...
5  +0.215 u_core.u_fit.product_low[29]$_DFF_PN0_/D              u_core.u_fit.align_phase[5]$_DFF_PN0_/Q
6  +0.249 u_core.u_fit.product_high[29]$_DFF_PN0_/D             u_core.u_fit.align_phase[5]$_DFF_PN0_/Q
7  +0.261 proj_step                                             u_core.u_seq.proj_step$_DFFE_PN0P_/Q
8  +0.262 u_core.u_fit.row_solver.accumulator[45]$_DFFE_PN0P_/D u_core.u_fit.row_solver.accumulator[5]...
9  +0.266 u_core.u_unwrap.capture_bank1_odd[19]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[30]
10 +0.267 u_core.u_unwrap.capture_bank1_odd[20]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[31]
11 +0.276 u_core.u_unwrap.capture_bank1_odd[12]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[12]
12 +0.279 u_core.u_unwrap.capture_bank1_odd[0]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[0]
13 +0.280 u_core.u_unwrap.capture_bank1_odd[2]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[2]
14 +0.282 u_core.u_unwrap.capture_bank1_odd[11]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[11]
15 +0.283 u_core.u_unwrap.capture_bank1_odd[3]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[3]
16 +0.286 u_core.u_unwrap.capture_bank1_odd[15]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[15]
17 +0.286 u_core.u_unwrap.capture_bank1_odd[26]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[37]
18 +0.286 u_core.u_unwrap.capture_bank1_odd[14]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[14]
19 +0.286 u_core.u_unwrap.capture_bank1_odd[1]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[1]
20 +0.287 u_core.u_unwrap.capture_bank1_odd[23]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[34]
21 +0.288 u_core.u_unwrap.capture_bank1_odd[7]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[7]
22 +0.289 u_core.u_unwrap.capture_bank1_odd[13]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[13]
23 +0.289 u_core.u_unwrap.capture_bank1_odd[27]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[38]
24 +0.290 u_core.u_unwrap.capture_bank1_odd[28]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[39]
25 +0.290 u_core.u_unwrap.capture_bank1_odd[9]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[9]
26 +0.291 u_core.u_unwrap.capture_bank1_odd[40]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[62]
27 +0.291 u_core.u_unwrap.capture_bank1_odd[25]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[36]
28 +0.291 u_core.u_unwrap.capture_bank1_odd[6]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[6]
29 +0.291 u_core.u_unwrap.capture_bank1_odd[4]$_DFF_PN0_/D      u_core.u_unwrap.PHM3.mem/A_DOUT[4]
30 +0.291 u_core.u_unwrap.capture_bank1_odd[24]$_DFF_PN0_/D     u_core.u_unwrap.PHM3.mem/A_DOUT[35]
== ====== ===================================================== ==========================================

Highest clock
-------------

For each endpoint that both of the command's tables time (9,612), the slack falls along a line
between 10 and 8.696 ns, and the shortest period of the endpoint is where that line reaches the
setup target. That takes the fixed parts (the output pads, the SRAMs' clock to output, the PHY's
6.5 ns) and the bounds that do not follow the period into account. Of the 9,612 endpoints, 680
have a slope other than 1 ns of slack per ns of period. They are the paths from and to the ring,
whose bounds stay as they are at both grades (slope 0) or follow two periods (slope 2, the ring's
registers into ``clk``, which the grade bounds for the copy into ``reg_bank``), and none keeps
less than 6 ns at 8.696 ns. Every ``clk`` path that binds has a slope of 1, so here the shortest period is 10 ns less
the slack at 10 ns, plus the target.

============================= ============ =================== =============== ===== ============
part                          target       binding endpoint    shortest period MHz   8.696 ns met
============================= ============ =================== =============== ===== ============
core                          0            ``proj_freq[1]``    8.746           114.3 no
core                          +0.15        ``proj_freq[1]``    8.896           112.4 no
core without the east outputs 0            ``accumulator[46]`` 8.526           117.3 yes
core without the east outputs +0.15        ``accumulator[46]`` 8.676           115.3 yes
PHY controls, setup alone     +0.15        ``settle[5]``       8.510           117.5 yes
PHY window, hold +0.138 kept  +0.15        ``settle[5]``       8.510           117.5 yes
PHY window, pin aimed anew    +0.15, +0.10 ``settle[5]``       8.472           118.0 yes
PHY window, both at 0         0, 0         ``settle[5]``       8.222           121.6 yes
============================= ============ =================== =============== ===== ============

The PHY window shrinks 1 ns for each ns of period, from +0.474 ns at 8.696 ns, and the spread is
taken as it is on this tree. So the core sets the grade on this layout, not the PHY: the east
outputs hold the chip to 112.4 MHz at the target, and once move 4 takes them out of the way the row
solver allows 115.3 MHz, 0.020 ns above the target at 8.696 ns. The project's sessions give
111.4 MHz for the core and 117.3 MHz for the PHY controls, with the row solver binding both core
rows, because of the views they read.

Cells the grade could free
--------------------------

The buffer census of run 062 (``make buffer-census``, release 1.2's classes and causes) was set
against the slack through each cell: setup at 8.696 ns at slow, and hold at fast in ``func`` and
in ``shift``, from the project's sessions on the command's wires. A hold cell counts as freeable
when the worst hold path through it, with all its path's hold cells taken out, keeps +0.05 ns in
both modes: as placed, with an early SRAM clock of 0.3 ns at slow (0.130 ns at fast, from the
macros' fast-to-slow insertion ratio of 0.433), or with launch and capture clocked alike. Each cell
is counted once, under the first of these that frees it. Setup repairs count when their path keeps
1 ns or more at 8.696 ns. Design repairs of slew, load, fanout and wire length stay out of the
budget, since their limits hold whatever the slack.

============================ ===================================================== ===== ========
class                        cause                                                 cells area um2
============================ ===================================================== ===== ========
SRAM inputs                  hold cell above the target on extracted wires         114   1,221
other                        hold cell above the target on extracted wires         181   1,499
spine streams                hold cell above the target on extracted wires         394   3,999
SRAM inputs                  hold cell freed by the early SRAM clock (move 2)      90    1,241
SRAM inputs                  hold cell freed with launch and capture clocked alike 18    209
other                        hold cell freed with launch and capture clocked alike 18    276
spine streams                hold cell freed with launch and capture clocked alike 3     44
SRAM inputs, other, spine    setup repair on a path with 1 ns or more at 8.696 ns  80    492
other, spine streams         repeater that passes nothing on                       74    504
reset from the synchronizer  tree buffers above the fanout floor (599)             27    208
reset from the pad           tree buffers above the fanout floor (42)              6     62
scan enable                  tree buffers above the fanout floor (639)             16    125
test mode                    tree buffers above the fanout floor (2)               12    87
all                                                                                1,033 9,965
design repairs, 2 ns or more not counted                                           1,654 10,935
============================ ===================================================== ===== ========

The census holds 945 hold cells (331 at SRAM inputs, 398 on the spine streams, 216 others). In shift
mode 377 of the spine's end at scan inputs (``SCD``) of registers that the chains reach across
the spine. The 689 hold cells above the target are the flow's own margin: hold repair works to
+0.15 ns at global route, since routing took up to 0.1 ns of it, and on this chip's extracted wires
their paths keep +0.05 ns without them. They come back in any new layout unless the repair margin
is lowered and the routed chip's hold stage (target +0.10 ns) mends the rest, which needs a run to
judge. Of the 90 cells that the early SRAM clock frees, 16 sit before ``ACC0`` and ``ACC1``, whose
data inputs keep only +0.31 ns at 8.696 ns (see above), so an offset of 0.3 ns there would take
those inputs to about +0.01 ns. The 74 repeaters that pass nothing on (input undriven or on a tie
cell, or output without a load) are in the census's own report as well.

Spare hop
---------

``make spare-hop`` on each level's endpoint slacks (the command's tables), through the farthest
spare ``nand2_1`` within 300 um of the worst data endpoint, now with ``HOP_TARGET`` as the period's
setup target:

============================== ================================ ================================
figure                         10 ns                            8.696 ns
============================== ================================ ================================
endpoint                       ``accumulator[46]/D``, +1.474 ns ``accumulator[46]/D``, +0.170 ns
spare and reach                ``spare_c13_nand2_10``, 177 um   the same
cost of the hop                0.708 ns (0.699 with the         the same
                               buffered return)
slack with the hop             +0.766 ns                        -0.538 ns
target and result              +0.5 ns, PASS                    +0.15 ns, FAIL
============================== ================================ ================================

At 115 MHz a metal-only fix through a spare at this distance is qualified only on an endpoint
that keeps 0.86 ns or more (the hop's 0.708 ns plus the +0.15 ns target). At 8.696 ns, 524 of the
9,612 setup endpoints keep less, against none at 10 ns for 1.3's +0.5 ns target.

What the figures call for
-------------------------

================================ ============================= =================================================
move                             called for                    expected gain on this layout
================================ ============================= =================================================
1. PHY boundary (common tree     no, as a guard only           none needed: window +0.474 ns, setup +0.336 and
   point for the PHY pin and its                               hold +0.138 ns both over their targets. Aiming
   registers)                                                  the pin 0.10 ns earlier evens the margins at
                                                               +0.083 ns each. Any new tree is measured
                                                               against the 0.30 ns rule.
2. SRAM clocks (early ``A_CLK``) yes, capped at ``ACC0`` and   reads +0.3 ns (``PHM3`` to about +0.57 ns), 
                                 ``ACC1``                      close to the flow's 0.6 ns repair margin;     
                                                               74 to 90 SRAM-input hold cells, 1,020 to 1,241
                                                               um2. The offset at ``ACC0``/``ACC1`` is at most
                                                               0.16 ns unless ``word_select`` to ``A_DIN`` is
                                                               shortened.
3. Row solver split              no, kept ready                the carry chain keeps +0.170 ns (target +0.15).
                                                               Judge at placement. A split would halve 7.64 ns
                                                               of chain, for about 3,000 um2 if it needs a new
                                                               register.
4. East outputs (a register at   yes, the only failing paths   about +0.7 ns from the wire alone (``cam_trig``
   each pad on an early branch)                                shows 0.07 ns against 0.8 ns), and up to about
                                                               0.7 ns more from an earlier branch (the tree's
                                                               third level is at 0.77 ns, the registers at
                                                               1.90 ns). ``proj_freq[1]`` from -0.050 to about
                                                               +0.6 to +1.3 ns.
5. Area                          yes, with move 4 and move 2   see the budget below
================================ ============================= =================================================

The budget, against the check's bound of 54% of the 986,219 um2 free core (532,558 um2):

=================================================== ============ ==============================
item                                                area (um2)   source
=================================================== ============ ==============================
headroom of run 062 (532,425 um2 of cells)          +133         clock targets check
eight output copies (``sdfrbpq_1``, 63.5 um2 each)  -508         the kit's cell size
their clock branch (2 to 4 clock buffers)           -50 to -140  estimate, not placed
burst-end logic (packet unit)                       -123         synthesis of the rule's RTL
21st spare cluster, if the placement needs one      -1,511       revision C's cluster
repeaters that pass nothing on                      +504         census, removable now
setup repairs on paths with 1 ns or more            +492         census and sessions
SRAM-input hold cells (move 2)                      +1,020 to    census and sessions
                                                    +1,241
trees cut to their floors                           +482         census floors
hold cells freed with launch and capture alike      +529         needs the tree's skew mended
hold cells above the target (the flow's margin)     +6,719       needs a lower margin and a run
=================================================== ============ ==============================

Without the 21st cluster the grade's cells take about 680 to 770 um2, and the first three
sources that free cells (idle repeaters, slack-rich setup repairs, the SRAM offset) give about
2,000 to 2,240 um2. With the cluster the grade needs about 2,190 to 2,280 um2, which those three
cover only at the upper end, and with the trees cut to their floors (about 2,500 to 2,700 um2 in
all) with some room. The hold margin's 6,700 um2 is the large reserve, but only a run can show how much of
it stays free. Move 4 is therefore placed in the same run as move 2 and a clean-up of the idle
repeaters, as the plan asks, and that placement reports the spare clusters and utilization. These
areas come from one layout: a new placement moves every count.

The burst-end logic's area comes from ``make synth THREADS=4`` on the sources with the rule
(commit 24bc3e5, whose RTL is that of the burst-end job) and on those of run 062 (commit 4c15397), each taken by ``git archive`` into a folder of its
own: the packet unit grows from 2,316 to 2,333
cells and from 39,284 to 39,407 um2. The whole netlist grew by 937 um2, most of it in units that
the rule does not touch (the fitter by 761 um2), which is the synthesis's own variation. The same
RTL as run 062 gave 22,554 cells here against run 062's 22,592. Layout repair comes on top of the
123 um2.

Not made, and what to doubt
---------------------------

* The command's tables give one path for each endpoint, so the path groups of ``path_groups.tcl``
  come from the project's sessions, whose views differ from the command's. Their figures sit up to
  0.36 ns below the command's. The sessions' hold and setup slack through each census cell, on which
  the freeable counts rest, carry the same difference. On hold the two agree within 0.03 ns at the
  SRAM inputs (+0.05 against +0.079 ns).
* The freeable counts are per cell on its worst path. Where hold cells in a chain serve several
  endpoints, taking all of them out is judged on the worst of those paths only, and the new loads
  and slews are not timed. A cell freed by one cause may also be freed by another.
* The gain of move 4 is estimated from ``cam_trig``'s measured path and the tree's measured levels.
  No copy was placed. The clock branch's area is an estimate.
* The burst-end logic's area is from synthesis alone, with no layout.
* The window split after a re-aim takes the fast share of a pin move as the chip-wide ratio of
  fast to slow insertion (0.43). The PHY clock offset check was not run at 8.696 ns, since it
  measures the tree, which the period does not change.
* The clock targets check, power, static drop, the bench and the gate-level runs were not run at
  8.696 ns: this record times one layout, and the closure's runs make those figures.
