Design review
=============

The plan was reviewed before design work by reading it against the requirements in three
independent passes (ordinary operation, limits, errors and mode changes, and the budgets),
each working concrete cases with the kit's figures. A second reading of the plan added the
cases S1 to S5. The reading of the revised floorplan added R15 to R18, that of the release 1.1
ECO (link CRC error counter) R19 to R24, that of revision B (release 1.2, power recovery) R25 to
R32, that of revision C (release 1.3, spare cells and decoupling) R33 to R40, and that of the
metal-only ECO on revision C (release 1.4, revision C1) R41 to R50, and that of the 115 MHz
grade (release 1.5, revision D) R51 to R57, of which R51 and R57 belong to the merge of release
1.4's function into the sources and the rest to the grade's own work. A reading of the grade's
revised plan after that merge, with the burst-end rule, added R58 to R67, and a reading of the
closure plan, revised from the grade's baseline (run 062) and the head's layout of run 068, added
R68 to R74. Every finding below is fixed in the plan, the interface document or the integration
notes, and each row names the testbench run (``+test=NAME``), the flow run or the check that
covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The fitter reads CAL in every pixel cycle of the final pass and writes its row results
       in the row bubbles. A host CAL access during the pass would corrupt a pixel's
       calibration or be lost, and the rows of the next measurement would overwrite the
       previous rows while the host still reads them.
     - serious
     - Host requests wait in the core and are served only in a free cycle, never during the
       final pass. The snapshot returns the served address with a done bit. Row results
       alternate between words 128 to 159 and 160 to 191, and ``result_buf`` names the
       complete buffer.
     - ``back_to_back``: host reads and writes throughout a final pass and a second
       measurement, first measurement's rows read back afterwards, and a CAL write timed
       against the start of the final pass, which the pass uses only if it was served first
   * - R2
     - Gating the idle bank's datapath also stops the capture registers through which the
       phase pass reads that bank, so every pixel of frequency 1 gets the same sums.
     - serious
     - A bank's clock gate is enabled while the bank accumulates, while a pass reads it, or
       during a soft reset.
     - ``workload`` compared with the model; mutants on the gate enables
   * - R3
     - A frame that ends after 20 region lines leaves rows 20 to 31 with the previous
       measurement's sums, because the first step writes rather than adds, and the result is
       reported as good. A lost sync during frame end merges two frames.
     - serious
     - The packet unit counts complete region lines. Fewer than 32 at frame end, a frame
       start inside a frame, more lines than ``frame_lines``, or ``rx_sync_err`` abort the
       measurement with their own causes.
     - ``frame_errors``: short frame, long frame, missing frame end, sync error at the first
       and last region line, each after a complete measurement
   * - R4
     - Releasing the soft reset in the middle of a long packet makes the packet unit parse
       payload bytes as a header, and the next measurement aborts on a clean link.
     - serious
     - After any reset or abort the packet unit drops bytes until the burst ends, and frames
       count only from a frame start of the selected virtual channel.
     - ``soft_reset``: release at several byte positions of a long packet, then a complete
       measurement that matches the model
   * - R5
     - With ``strap[3]`` = 1 the step output register resets to 0 and the strap is not yet
       sampled, so ``proj_step`` shows the active level through every chip reset and the
       projector advances one extra pattern.
     - serious
     - ``strap[3]`` is applied after the output register, straight from its pad.
     - ``straps``: no step seen through and after ``rst_n``, steps at the pin equal frames
   * - R6
     - The first floorplan's spine held 77% of the logic in half the free area, about 80%
       local density at 52% global, over 90% after the tree and repair.
     - serious
     - ``profile_fit`` and CAL move to the east band beside the unwrap unit.
     - Placement run: per-region density from the floorplan script and the global-route
       congestion map, recorded in runs/
   * - R7
     - At 52% the core comes to 2.0 to 2.06 mm, but the stacks-and-spine arrangement needs
       at least 2.04 mm, so for most of the expected area it could not be built.
     - serious
     - The core is computed from the netlist's area. The PHY keep-out touches the inner
       halos (floor 2.04 mm). Below that the macros turn into two rows of two facing pairs
       over a full-width south band.
     - First synthesis and placement run: core computed at 52%, arrangement chosen,
       utilization measured by the floorplan check
   * - R8
     - A host that lowers ``spi_cs_n`` as ``rst_n`` rises, or a chip reset in mid-transfer,
       lets the ring take a changing snapshot or reload it in mid-frame.
     - minor
     - After ``rst_n`` the ring ignores ``spi_sck`` until ``spi_cs_n`` has been high. The host
       waits 100 ns after ``rst_n``.
     - ``resets``: ``rst_n`` in mid-transfer and in each cycle of a ring-to-core transfer
   * - R9
     - In scan shift ``spi_cs_n`` idles high, and its asynchronous clear would hold part of
       the ring at 0, so the chain flush fails.
     - minor
     - The clear from ``spi_cs_n`` is held off in test mode.
     - Scan shift simulation through every chain with ``spi_cs_n`` high
   * - R10
     - A PHY flush with the core edge puts its keep-out over the core ring.
     - minor
     - The PHY body sits 25 um inside the core's south edge.
     - PHY keep-out and supply isolation check on the placed and routed layout
   * - R11
     - Five pads before the lanes and three after them put the lanes one pitch off centre.
       The east outputs had no IOVDD of their own. 10 pF exceeds every output pad's
       Liberty capacitance limit.
     - minor
     - South order 4 + 6 + 4, an IOVDD on the east side, ``sg13g2_IOPadOut16mA`` output
       pads held to their tables' range as macro pins.
     - Pad order check of the floorplan script, and the electrical check of sign-off
   * - R12
     - The throughput figure reads 976 to 988 for a region whose column origin is not a
       multiple of 4, and a single frame has no result to match.
     - minor
     - The column origin's two low bits are ignored, and the figure is printed only after
       the measurement's results match.
     - ``workload`` prints ``pixels_per_kcycle``; ``region`` runs an unaligned origin
   * - R13
     - The unit table added to 30,000 cells at 16 stages, so the stated range of 12 to 18
       stages was wrong and 18 would have been picked.
     - minor
     - Table and range corrected (31,000 at 16; 28,400 to 32,300 over the range).
     - Cell count per unit at the first synthesis, recorded in runs/ with the chosen stage
       count
   * - R14
     - A 2.65 mm die for a 2.03 mm core leaves only about 2.06 mm inside the pads, because
       the pad ring stands 140 um inside the die edge and its cells are 180 um tall, so the
       core would overlap the pad cells.
     - serious
     - The die is the core plus twice the pad ring offset, the pad height, the core ring and
       its clearance (about 2.8 mm), derived in the plan.
     - Floorplan run: legality check in CI (no macro or pad overlap), ring and core spacing
       in the floorplan check
   * - S1
     - Each lane carries 400 Mb/s, so ``rx_valid`` is high in only about one cycle of two.
       A resync rule of "both valids low" ends inside the burst, and four zero bytes of dark
       pixels then form a legal frame start header.
     - serious
     - A burst ends only after both valids have been low for 8 consecutive cycles, longer
       than any byte gap and shorter than the low-power gap. The PHY model reproduces both
       gaps.
     - ``soft_reset``: releases inside a burst with byte gaps of 1 to 3 cycles over zero
       pixels
   * - S2
     - Frequencies 1 and 64 use the same bank, so a measurement started within the final
       pass writes the bank that the pass is reading, and one access is lost without an
       error.
     - serious
     - Every measurement begins in the bank that the last final pass did not read (0, 1, 0
       then 1, 0, 1). An abort of the new measurement leaves the pass running.
     - ``back_to_back``: second start right after the twelfth step, first frame within 500
       cycles, both results exact
   * - S3
     - ``proj_step`` had no minimum width, so a board sampling at 50 MHz misses half of the
       10 ns pulses, and ``proj_freq`` and ``proj_phase`` changing with the step can be
       sampled mixed.
     - serious
     - ``proj_step`` and ``cam_trig`` are exactly 100 cycles (1 us) wide. ``proj_freq`` and
       ``proj_phase`` name the next pattern and change only at the falling edge of
       ``proj_step``.
     - Testbench assertions on pulse width and on pattern stability while ``proj_step`` is
       high, in every run
   * - S4
     - A second host request while the first waits for the final pass was undefined, so one
       calibration word could be lost without an error.
     - serious
     - At most one request is pending. A request that arrives while one is pending is
       dropped and sets the sticky ``mem_dropped``. The host must see ``mem_done`` with its
       address before the next request, for writes too.
     - ``back_to_back`` and ``ring``: two requests in a row during a pass and while idle
   * - S5
     - In test mode the ring runs on ``clk_ref``, but capture (``test_mode`` 1, ``scan_en``
       0) was timed in neither mode, so a late ring clock could let the ring capture the
       new value in a scan pattern.
     - serious
     - The ``shift`` constraints set only ``test_mode`` to 1 and leave ``scan_en`` free, so
       shift and capture paths are both timed at 50 ns for setup and hold.
     - Sign-off timing of mode ``shift`` at both corners, and the early check of its SDC
   * - R15
     - A band under both stacks, 350 um tall for the PHY and its keep-out, reaches the rest
       of the core only through the 10 um strip between the keep-out (470 um wide) and the
       lowest macros, about 24 tracks a horizontal layer against more than 100 nets of the
       CAL host port and the unwrap-to-fitter stream on one side alone.
     - serious
     - The PHY goes under the west stack only, in the core's south-west corner, with the
       band's logic between the keep-out and the spine. The east stack stands on the core's
       south edge with the fitter's band above it.
     - Global route of runs 014 to 020 (runs/revised_floorplan.rst): no overflow at the
       band's mouth or in the spine; 2 tracks over on 2 gcell edges inside a channel after
       repair, 0 violations after detailed routing
   * - R16
     - With the fitter and CAL in one band east of the keep-out, that region is about 80%
       full after routing, and the spine with ``csi_rx`` about 58%.
     - serious
     - The fitter has its own band above the east stack, with CAL. ``csi_rx`` sits in the
       west stack's band toward the spine.
     - Density per region from the floorplan check on the routed chip of run 020: band 45%,
       spine 54%, fitter band 49%, channels 38% to 58%
   * - R17
     - Channels of 42 um hold the bank datapath, its scan registers, a delay cell on each of
       154 macro inputs and a tie cell on each of about 286 BIST inputs, about 60% before the
       tree. Each pin edge carries about 350 signal pins, not 200.
     - minor
     - Halos and channels derived from their contents in the plan: 15 um on a pin edge for
       the Metal2 escape, 10 um elsewhere, BIST tie cells shared, channels of at least
       45 um (45.36 um at the revised core).
     - The plan's derivation (Floorplan, Sizes); the congestion map and the hold repair at the
       SRAM inputs in runs/revised_floorplan.rst and the sign-off runs
   * - R18
     - The blocked area counted every halo inside the core, and the band-under-both-stacks
       arrangement reached only about 40% at a 1.96 mm core, so the claim of 52% did not
       hold.
     - serious
     - The plan states the lifted stack's height budget and derives the core from the
       routed cell area (1867.68 um). Utilization is measured on the layout as the core less
       the parts of the macros, their applied halos and the keep-out inside it.
     - Utilization in the floorplan check and the clock target check, both reading the halos
       from the layout and shown failing on a wrong halo (``make test-check-floorplan``,
       ``make test-checks``); ``die_area_um2`` in the sign-off runs
   * - R19
     - A new register joined to the nearest clock leaf can land behind the CORDIC's or the
       unwrap's clock gate, or on the ring's ``sck`` leaf. The counter then counts only
       during a pass, or its snapshot copy never loads, and equivalence fails on the
       register's clock.
     - serious
     - Each new register joins a leaf that already drives ungated ``clk`` registers of its
       own module, and the ECO stage traces every new clock pin back to the ``clk_ref`` pad
       and fails on a clock gate or clock mux.
     - The stage's clock path check, shown failing on a CORDIC leaf, an unwrap leaf and the
       ``sck`` leaf (``make test-eco-clock-leaf``); ``crc_count`` on the ECO's routed netlist
       (``make eco-gate-sim``); equiv and frozen ``clock_tree`` in the ECO's sign-off
   * - R20
     - A start accepted during a selected line clears ``packet_is_line``, so a CRC mismatch
       at the end of that line would not be counted.
     - minor
     - ``csi_rx`` keeps its own record ``crc_line``, cleared only by ``rst_n`` and the soft
       reset.
     - ``crc_count``: a start in the middle of a bad line, which counts once and does not
       abort the new measurement
   * - R21
     - An abort drops the rest of its burst, so two bad lines in one burst count 2 between
       measurements and 1 inside one, and a line beyond ``frame_lines`` is aborted at its
       header and never compared.
     - minor
     - The interface states that dropped bytes are neither compared nor counted, with the
       two-line example.
     - ``crc_count``: the two-line burst inside and outside a measurement, and the line
       beyond ``frame_lines``
   * - R22
     - A line compared around the copy of a clearing transfer can land before or after the
       clear, so the next transfer may read 0 or 1.
     - minor
     - A count is dated by the cycle its pulse reaches the register bank, for all three
       counters, and the interface gives that edge for each. The CRC pulse is not registered
       (11 registers keep the chains equal), so a line compared in the copy cycle is lost
       with the clear, and one compared a cycle later counts after it.
     - ``crc_timing``: counts one edge before, on, and one and two edges after the clearing
       edge of a ``cmd_clear`` and of a ``soft_reset`` transfer
   * - R23
     - The 1.0 interface says that ``cmd_clear`` and ``soft_reset`` clear "both counters".
     - minor
     - The interface says "the three counters".
     - ``crc_count``: a ``soft_reset`` transfer and ``rst_n`` clear a non-zero count;
       ``crc_timing``: ``cmd_clear`` clears it
   * - R24
     - The chains were allowed to differ by one, against equal chains in the plan and the
       interface.
     - minor
     - 11 new registers, stitched 2, 3, 3 and 3, give exactly 1,115 in each chain.
     - ``make eco-floorplan`` on the ECO database (shown failing on 1.0's chains by
       ``make test-eco-floorplan``) and the scan shift through every chain
       (``make eco-scan-shift``, 20 passed)
   * - R25
     - Hold repair taken to about 90 ps on the global routes leaves 0 to -0.01 ns at sign-off,
       since detailed routing and extraction take 0.09 to 0.10 ns on the worst path
       (``u_unwrap.even_entry`` to ``A_DIN`` of PHM2 and PHM3).
     - serious
     - Hold repair keeps the target plus the measured loss, 0.15 ns as in 1.1. Hold cells are
       saved only by structural changes with a measured gain.
     - Sign-off hold at fast on the 1.2 layout, with the global-route and extracted slack of
       the worst path in the run record
   * - R26
     - Half of 1.1's repair cells cannot be reached honestly. With the fanout limit of 8 the
       reset and scan enable trees need about 600 buffers each and the 913 hold cells stay, and
       leaving the designed trees out of the count would meet it by relabelling.
     - serious
     - Every non-clock buffer and delay cell is counted, whatever inserted it, with its floor.
       The count is reported and the target is power.
     - ``make buffer-census`` on 1.1 and 1.2, with the floors, in the run record
   * - R27
     - Utilization is held to 52% plus or minus 2 points and 1.1 is at 51.5%, so removing more
       than about 14,800 um2 of cells fails the check, while the core is fixed and no logic may
       be added to fill it.
     - serious
     - The breakdown derives the area and utilization that the fixes leave. No cell is kept or
       added for utilization, and a fall below 50% stays a listed miss with its cause.
     - Clock targets check on the 1.2 layout, with the derived and measured utilization in
       the run record
   * - R28
     - The testbench is locked and mutants stand at 26 of 30 against a bar of 26, so a
       power-only change whose mutants reach no port could add a survivor that no new test may
       catch.
     - serious
     - A new clock gate's enable is its registers' own load condition, so a gate stuck open
       changes no output and the command's proof covers that mutant. Any survivor left is
       listed with the project's own proof.
     - The command's mutants check on the 1.2 RTL, and an equivalence proof of any survivor
   * - R29
     - The plan proposed enabling the SRAMs only on access, but every wrapper already drives
       the macro enable from a read or write and every access serves the function.
     - minor
     - The saving is sought in ungated registers and the clock network, and the macros' share
       is taken from access counts.
     - ``make power-breakdown`` on 1.1 and 1.2 in the run record
   * - R30
     - A copy of the phase map write-data register for each bank saves about 0.1 mW but adds
       64 scan registers and hold cells on the chip's worst hold path.
     - minor
     - Dropped. A structural change is made only where the breakdown shows its gain.
     - ``make power-breakdown`` in the run record
   * - R31
     - A new clock tree buffer list and clustering can move the offset between the PHY clock
       pin and the PHY interface registers' leaves by the tree's skew (0.19 ns in 1.1), more
       than the 0.1 ns that the PHY boundary may lose.
     - minor
     - The offset of 1.1 is kept and checked after the tree is built.
     - PHY boundary report at both corners after the tree and at sign-off (``make phy-slack``)
   * - R32
     - The activity window and the power method lie in scripts outside the locked testbench,
       so the power figure could move without the workload changing.
     - minor
     - The method of run 030 stays, or 1.1 is measured again with the new one and both
       figures are given.
     - Power of 1.1 and 1.2 by the same method in the run record
   * - R33
     - A spare flip-flop with its reset tied looks like a sink to the reset tree builder, which
       then stops on sinks it cannot reach from the root. A spare scan flop present at stitching
       joins a chain, so the chains are no longer 1,115 each, and a plain spare flop fails the
       scan check as a register without scan. Each of these scripts selects cells by master and
       pin.
     - serious
     - The spare flip-flops are scan cells placed after stitching, off the chains, with clock,
       scan enable and scan input tied. Every script that selects cells by master and pin skips
       ``spare_*``.
     - The tree check, the floorplan and scan checks, the CI flow's checks, the stitcher, the
       power breakdown and the buffer census, each shown failing once with a spare left in
       (``make test-spares`` and ``make test-breakdown-spares``), and the chain lengths in the
       scan shift (run 053)
   * - R34
     - A cluster distance from wire delay alone comes to about 2.4 mm, and one cluster at the
       core's centre would pass. A fix at a corner register would then load a ``_1`` spare with
       about 0.32 pF, over its limit, at about 1.4 ns a hop at slow. The driver's delay per load
       sets the distance, not the wire.
     - serious
     - The distance comes from ``nand2_1``'s delay per load at slow on both edges, out and back,
       with the wire's RC and the slower edge at the far end, within the setup margin above
       +0.5 ns less one gate. That gives 300 um at 55 fF a hop, under the cell's limit.
     - The spare check's farthest register from its nearest cluster (291 um, run 053), and a hop
       timed at slow on the worst data path (``make spare-hop``: +0.872 ns left at 250 um, run
       053). On the fitter's path with a ``nor2b_1`` driver the hop leaves +0.395 ns, and +0.653
       ns with a buffered return (runs 045 and 053), listed as open
   * - R35
     - At the first distance of about 400 um some 11 clusters cover the core. A count of 1 to 2%
       of the cells then gives each 20 to 41 spares and 2 or 3 flip-flops, while the 1.1 counter
       took about 60 gates and 10 registers in ``u_regs`` with only two clusters in reach.
     - serious
     - Every cluster carries a stated fix, the 1.1 ECO's cells within the cluster distance of
       the counter registers (61 gates and 10 registers). The count, its share of the cells and
       the utilization with spares are reported.
     - Spares by function within 300 um of the worst register of ``u_regs``, ``u_rx`` and the
       ring's channel against the 1.1 cell list (``make check-spares``, run 053)
   * - R36
     - The charge of one cycle with the macros counted (about 100 pC) asks for about 1.7 nF at
       a 5% droop, so the decaps take nearly every free site. The hold stage on the routed chip
       then finds no site for its delay cells at the SRAM pins, and hold falls back toward the
       +0.034 ns of run 035.
     - serious
     - Decap stays out of a reserve along the SRAM pin edges and around endpoints near hold,
       and the stage clears a window where it still finds no site. The target counts the idle
       logic's capacitance, and the capacitance placed is reported after the last stage.
     - The hold stage run with its target raised to 0.13 ns (run 046): seven delay cells, each
       within 0.2 um of the free site nearest its pin, and hold at fast +0.13 ns
   * - R37
     - A bound of 3% over 1.2 (7.83 mW) is no larger than the spread of the clock tree from
       one placement to the next (0.23 mW in run 038), and decaps on every free site leak about
       0.03 mW more.
     - minor
     - The bound is 7.90 mW by run 030's method, with any rise over 1.2 shown by group.
     - Power breakdown of 1.3 beside 1.2's (run 053)
   * - R38
     - The ``rst_n`` pad also drives both synchronizer stages, the synchronizer's bypass input
       and the ring's transfer reset gate. A tree that takes only register reset pins as sinks
       leaves those loads on its root, and its rule of exact sinks stops it.
     - minor
     - The third tree's 292 sinks are listed by pin in the plan.
     - The tree check with the third tree and its self-test (runs 042 and 053)
   * - R39
     - A cluster's tied inputs on a few tie cells break the fanout limit of 8, and tie repair
       replaces shared ties with one per input, about 1,000 cells and 0.7 points of utilization,
       unless they are held.
     - minor
     - At most eight tied inputs on a tie cell, and the ties count as spares.
     - The electrical check and the utilization figure (run 053)
   * - R40
     - A metal fix can add no antenna diode and no hold cell, so a rerouted net that breaks an
       antenna rule or a hold path cannot be mended in metal.
     - minor
     - Every cluster holds delay cells and antenna diodes.
     - The spare mix that the spare check finds in every cluster (run 053)
   * - R41
     - The router rebuilds a net whose pins change from scratch. ``crc_error_pulse`` runs from
       the packet unit to the register bank along the spine, where the flow's layer adjustments
       put long nets on Metal4 and Metal5, so a touched net rerouted whole loses those shapes and
       the held layers and the frozen check fail. The signal layers start at Metal2, and the
       SRAMs block Metal1 to Metal4.
     - serious
     - The wiring of every net stays. Only the new branches are routed, each from a tap on a
       Metal2 or Metal3 shape or pin, and spliced into their nets. The touched nets' layers in
       revision C are listed first, and the stage fails if a branch needs Via3 or above. Metal4
       and Metal5 are held as a target, listed if three attempts miss it, and the top metals are
       held in every case.
     - The touched nets' layers in the plan and in the ECO stage's log, and the mask comparison
       of the ECO's GDS against run 053's (``make eco2-masks``, runs 054 and 058)
   * - R42
     - Fill exists only in the GDS, drawn by ``metal_fill.py`` after the merge and the seal ring.
       Fill put back on the changed layers alone leaves Activ, GatPoly, Metal4, Metal5 and the top
       metals bare, which breaks the density rules, the held layers and the match with revision C.
     - serious
     - The ECO's GDS is streamed by the release's whole chain, with fill on every layer, so the
       fill of a held layer comes out as in revision C.
     - The mask comparison layer by layer with fill (``make eco2-masks``), and the command's DRC
       with the density rules (runs 056 and 058)
   * - R43
     - A fresh build of commit 0f77c35 that differs from run 053's GDS in any base or held shape
       gives metal masks drawn against layers that the fab does not hold, while every check of
       the ECO still passes.
     - serious
     - Per-layer fingerprints of run 053's GDS and of the DEF's cells and places are committed.
       The ECO starts only from a build that meets them, and compares its masks with run 053's
       GDS.
     - The fingerprint check of the build under the ECO (``make eco2-fingerprints``, run 058),
       and the mask comparison shown failing once on a GDS with one base-layer shape moved
   * - R44
     - The logic spares and their tie nets are ``dont_touch``, so the first unhook of a spare
       input stops.
     - minor
     - The stage clears ``dont_touch`` on the used spares and their tie nets first.
     - The ECO stage's log (runs 054 to 058)
   * - R45
     - A cluster holds one ``mux2`` and no ``a21o``, so three selections built from
       multiplexers need three clusters. A new load can take a net past the fanout limit of 8,
       and long branches can break the antenna rules.
     - minor
     - Each selection is an ``a21oi`` and an ``inv``, with spare buffers and diodes where a
       net needs them, 6 to 10 spares in all. The clear's net is tapped through a spare buffer.
     - The mapping file (8 spares of cluster 16) and the spare check on the ECO database
       (``make eco2-spares``, run 058), with the electrical and antenna checks of its
       sign-off
   * - R46
     - The plan left the values for a clear by ``soft_reset`` open. Two edges after the clearing
       edge the packet unit's reset drops the line, so that count is lost. Only ``crc_errors``
       had timed probes.
     - minor
     - The expected values are given for both clears (0, 1, 1, 1 with ``cmd_clear`` and 0, 1,
       1, 0 with ``soft_reset`` for a count one edge before, on, and one and two edges after
       the clearing edge). ``ecc_corrected`` and ``ignored_packets`` get header-timed probes,
       and a counter at its maximum is probed with a count in the clearing cycle.
     - The patched testbench on the patched RTL and on the ECO netlist at gate level (run 058)
   * - R47
     - Building revision C from its commit in a work tree beside the head's own build doubles the
       time of ``make signoff``.
     - minor
     - The ECO starts from the head's build of revision C once its fingerprints match.
     - The wall time of the release run (run 058)
   * - R48
     - The plan added nothing to CI for the ECO, where release 1.1 ran four steps on the
       patched copy.
     - minor
     - CI runs the patched copy's bench, coverage, mutants and equivalence within the 20-minute
       aim.
     - CI's log and wall time
   * - R49
     - A patch to the interface document in the copy alone leaves the repository describing the
       rule of release 1.3 for a chip of release 1.4.
     - minor
     - The interface in the head gives the rule of each release (the clear wins up to 1.3, the
       count is kept from 1.4).
     - The interface document (Link counters and Corner cases)
   * - R50
     - With the used spares still named ``spare_*``, the mix check still passes, the buffer
       census leaves out a used spare buffer or delay cell, and the spare hop can pick a used
       spare.
     - minor
     - The spare check, the spare hop, the power breakdown and the buffer census read the
       mapping file, and the spares left in each cluster are counted apart.
     - The spare check on the ECO database (``make eco2-spares``, run 058), shown failing
       once with a used spare left out of the mapping file
   * - R51
     - The testbench waits 1,300 ``clk_ref`` cycles before a timed 288-bit ring transfer, which
       takes 11,550 ns: 1,155 cycles at 10 ns but 1,328 at 8.696 ns, so every run with a timed
       transfer stops on its own "ended after its release cycle" check above 112.6 MHz.
     - serious
     - The head takes release 1.4's function as a step of its own, in which the testbench takes
       each lead from the transfer's length in ns at the run's period.
     - Every testbench run at 10, 9.091, 8.696 and 8.333 ns on the merged RTL
       (``make bench-periods``)
   * - R52
     - A chip-wide +0.25 ns of setup and +0.10 ns of hold at the PHY controls need 0.35 ns of a
       window estimated at 0.44 ns at 115 MHz, and the window moved between 0.17 and 0.54 ns
       with the trees of releases 1.0 to 1.3.
     - serious
     - One setup target for every endpoint (+0.15 ns) and +0.10 ns of hold at the controls; the
       window measured after the tree and a tree under 0.30 ns built again before routing.
     - The grade's work: the per-pin boundary report at both corners at 8.696 ns
   * - R53
     - The 300 um spare reach rests on the 100 MHz margin; at 8.696 ns a hop of that length
       costs more than the grade's margin on paths near the worst.
     - serious
     - A metal-only fix of revision D is qualified per grade, and the spare hop runs on each
       grade's endpoint slacks.
     - The grade's work: ``make spare-hop`` at both grades
   * - R54
     - The 20 ns bound from ``spi_sck`` to ``clk_ref`` also covers the ring's fields that the copy
       samples two edges after the synchronizer sees ``spi_cs_n`` high: 22 ns at 100 MHz but
       19.4 ns at 115 MHz.
     - serious
     - Every bound derived from the ``clk_ref`` period is derived again per grade, and the ring's
       fields into ``reg_bank`` get their own bound.
     - The grade's work: crossings and timing of the 115 MHz level
   * - R55
     - The area headroom is 2,684 um2, not about 3,000, and a 47-bit pipeline register in the row
       solver would take about 3,000 um2 and leave the chains unequal.
     - minor
     - Headroom stated, sources of area named, new registers in multiples of four.
     - The grade's work: utilization with the spares at placement at 8.696 ns
   * - R56
     - The SRAM read estimate came from an early global route; revision C's sign-off puts the
       worst SRAM read at +1.593 ns, +0.29 ns at 115 MHz.
     - minor
     - Estimate corrected.
     - The grade's work: the path-group table at 8.696 ns
   * - R57
     - The lock held release 1.4's testbench while the head's ``tb/`` was still release 1.3's,
       so the lock check fails until the merge lands.
     - minor
     - The merge is its own first step, and the lock takes the head's testbench after it lands.
     - The lock check of the head after the merge
   * - R58
     - With the PHY enabled in mid-burst, the first bytes passed as a corrected header of another
       data type whose word count swallowed the next measurement. A burst end ended the drop but
       left a long packet's payload count and a partly gathered header running into the next
       burst.
     - serious
     - From revision D a burst end returns the packet unit to the header phase with no header
       bytes gathered, and a packet that it cuts is dropped (interface, the burst end).
     - ``+test=burst_end`` at 10, 9.091, 8.696 and 8.333 ns in both simulators
       (``make bench-periods``) and at gate level (``make gate-sim gate-periods``), each case
       seen failing on the RTL of 4c15397 (``make test-burst-end``, ``runs/burst_end.rst``)
   * - R59
     - The worst path of the head's layout is an output, ``u_seq.pattern[3]`` to
       ``proj_freq[1]`` at +1.254 ns, 0.6 ns below run 021, and at 8.696 ns it misses, since each
       output must settle at its pad within its cycle from the ``clk_ref`` pin.
     - serious
     - Move 4 of the plan: each output pad driven by a register of its own near the pad on an
       early clock branch.
     - The baseline's breakdown of the path (``make grade-baseline``,
       ``runs/grade_115_baseline.rst``: -0.050 ns at 8.696 ns), then the 115 MHz level's timing
   * - R60
     - Bytes queued while the PHY is disabled arrive from a place that moves with the period,
       since the PHY model takes a slot every cycle, so a mid-burst run would count different
       junk at each period.
     - serious
     - The resets run keeps its drain. The mid-burst runs queue nothing until the PHY model reads
       its enable high, then a burst's tail, and log the first delivered byte.
     - ``burst_guard`` and ``burst_word_count`` (inside ``burst_end``) log the same first byte
       at all four periods
   * - R61
     - A selected line cut between measurements counted in ``crc_errors`` only by a compare
       with wrong bytes, and a rule that only drops it would hide the fault.
     - serious
     - A cut selected line counts once in ``crc_errors`` at the burst end, inside or outside a
       measurement, and is not compared.
     - ``burst_line`` and ``burst_region`` (inside ``burst_end``), each expecting one count
   * - R62
     - The uncorrectable-header case passes on the old RTL, and no run cut a region line inside
       a measurement, so the new abort cause was never raised.
     - serious
     - The uncorrectable-header case is a guard. A region line cut inside a measurement expects
       cause 8 (``cut_line``), ``stat_error`` and the return step.
     - ``burst_region`` at the four periods, and the mutants of the rule
       (``make burst-end-mutants``)
   * - R63
     - The burst end is seen 8 idle cycles after the last byte, and an abort register that sets
       the drop would drop a next burst that starts after 9 idle cycles.
     - serious
     - The abort for a cut line sets no drop.
     - ``burst_gap``: cut lines followed after 9 and after 10 idle cycles by a header of another
       channel, expecting both counts, between measurements and inside one
   * - R64
     - Eight output copies take about 510 um2, four times the 133 um2 of headroom, so move 4
       placed alone fails the 54% check.
     - serious
     - The area budget carries the grade's own cells, and move 4 is placed in the same run as a
       move that frees cells.
     - The baseline's count of cells the grade could free; utilization at that placement
   * - R65
     - Only ``cam_trig``'s pad faces free core, and the other seven face the east macros.
     - minor
     - Copies placed as near their pads as the macros allow, up to about 320 um.
     - The baseline's path breakdown and the placed copies
   * - R66
     - The ``pattern`` copies must reset to 1, as ``pattern`` does, since the reset check
       expects 0001.
     - minor
     - Each copy resets to its source's value.
     - The reset checks of the testbench
   * - R67
     - A new register in the burst-end logic would leave the scan chains unequal.
     - minor
     - The rule adds no register (it is decoded from ``idle_count``, the phase and the abort
       cause).
     - The chain check of the flow (four chains of 1,115 registers)
   * - R68
     - Each output copy starts a port path, and the command holds the clock arrival of such
       registers within 3% of the period or 500 ps of the mean at every corner. A copy clocked
       from the tree's third level (0.77 ns) arrives about 1.1 ns ahead of the other registers
       (1.86 to 1.93 ns), so the clocks check and the project's clock targets check would fail at
       both levels on the one layout.
     - serious
     - The copies are clocked like every other register, since the shorter wire alone gains
       about 0.7 ns. An earlier branch is taken only if the placed copies fall short, and then
       the copies are listed under ``[[timing.offset]]`` with that reason, a list that the clock
       targets check reads too.
     - The clocks check of both levels and the breakdown of each output's path before and after
       the copies (runs 072 and 075)
   * - R69
     - The guard on the PHY window was to be read from the command's per-pin slacks after the
       tree and before routing. The command times only the finished layout (``--early`` has
       ideal clocks and no parasitics), so the guard could not be measured where it has to act.
     - serious
     - After each tree the project's boundary check measures the window on estimated wires
       against 0.30 ns plus that check's recorded difference from the command. The pin's aim is
       set from the command's per-pin slacks on the routed chip.
     - The boundary check after each tree, and the command's per-pin report on the routed chip
       (runs 071, 072 and 075)
   * - R70
     - At 8.696 ns ``A_DIN[31]`` of ``ACC0`` keeps +0.309 ns, so an early macro clock of 0.16 ns
       would leave +0.149 ns, under the +0.15 ns target. A register in front of ``A_DIN`` would
       add nine registers and leave the chains unequal.
     - minor
     - The offset at a macro is at most its input slack less the target (0.15 ns at ``ACC0``
       and ``ACC1``), and the new registers of any move come in multiples of four.
     - Setup of the SRAM inputs at 8.696 ns, and the chain check (runs 072 and 075)
   * - R71
     - A fix through a spare costs 0.71 to 0.91 ns, so at 115 MHz the spare hop fails by
       construction on any closure near the +0.15 ns target, and ``make signoff`` would fail the
       grade's scripts on it.
     - minor
     - At 115 MHz the hop is a report, with its cost and the count of endpoints that keep that
       cost plus 0.15 ns. The +0.5 ns bar stays at 100 MHz.
     - ``make spare-hop-100`` and ``make spare-hop-115`` (run 075)
   * - R72
     - The flow's setup repair margin (0.6 ns) and the power recovery floor were derived from the
       +0.5 ns target at 100 MHz. At 8.696 ns 508 endpoints fall under that margin, 468 of them
       SRAM reads with no cell before the capture register, so repair would upsize the row
       solver and other paths that no target asks for, out of the area and power budgets.
     - minor
     - Both are derived from the grade's +0.15 ns target in the same way, which gives a repair
       margin of 0.25 ns.
     - Utilization at the first placement at 8.696 ns, and power at 100 MHz (runs 070, 072 and 075)
   * - R73
     - ``make power-ir`` reads the 10 ns constraints and the activity of the 10 ns workload, and
       the gate-level runs at the other periods write no activity, so a power or drop figure for
       115 MHz would repeat the 100 MHz one.
     - minor
     - Power and static drop at 115 MHz come from the routed workload run at 8.696 ns with its
       own activity, on the grade's constraints.
     - Power and static drop at both grades (runs 072 and 075)
   * - R74
     - The interface gave the width of ``cam_trig`` as 100 ``clk_ref`` cycles (1 us), while at
       115 MHz the same die gives 869.6 ns for ``cam_trig`` and ``proj_step``.
     - minor
     - The interface and the integration notes give each width and each board time counted in
       ``clk_ref`` cycles at both grades.
     - Both documents read against the grade's period at release (the release commit of run 075)
