# Functional mode

# Grade
# This file carries the 100 MHz grade, and the layout flow reads it alone. The 115 MHz grade's
# sign-off reads func_115.sdc ahead of it, which sets these figures for its own period.
if {![info exists ::grade_period]} {
    set ::grade_period 10.0

    # The copy samples the ring's fields two clk edges after the synchronizer's first stage
    # sees spi_cs_n high, and that is at least 2 ns after the last sck edge, so the fields
    # have 2 + 2 x 10 = 22 ns. The bound leaves out the ring clock's insertion from its pad
    # (1.33 to 1.42 ns at slow in run 062), so it keeps 2 ns of that back.
    set ::grade_ring_copy 20.0

    # The snapshot and the arm level change last at most three clk edges after spi_cs_n falls
    # (one to catch it, two through the synchronizer), and the first sck edge comes at least
    # 50 ns after that fall, so they stand still for 50 - 3 x 10 = 20 ns. Half of it is the bound.
    set ::grade_snapshot 10.0

    # rst_n and the straps: one clk period
    set ::grade_board_level 10.0
}

# Clocks
create_clock -name clk -period $::grade_period [get_ports clk_ref]
create_clock -name sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.3 [get_clocks {clk sck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk sck}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The analog pads have one timing view for every corner, so they take a typical-only derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Test inputs are tied low on the board in operation, and scan_in is ignored. test_mode low
# also selects sck for the ring at its clock mux, so the ring sees no clk here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # The layout flow leaves scan_en free, so that the shift paths between scan flops get
    # their hold repair with the functional paths. A clk input delay of 2 ns keeps its buffer
    # tree timed, where the tester gives 30 ns at 50 ns in shift mode.
    set_input_delay -clock clk -max 2.0 [get_ports scan_en]
    set_input_delay -clock clk -min 2.0 [get_ports scan_en]
} else {
    # scan_en is tied low on the board too.
    set_case_analysis 0 [get_ports scan_en]
}

# Board edges at the input pads
set_input_transition 1.0 [all_inputs]

# Every port is a pad, so the board budgets below count from the clock edge at its pad and not
# from the registers' mean clock arrival. They name the clock alone, with no reference pin.

# SPI daisy chain
set_input_delay -clock sck -max 12.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sck -min 2.0 [get_ports {spi_mosi spi_cs_n}]
set_load 10.0 [get_ports spi_miso]
set_output_delay -clock sck -max 28.0 [get_ports spi_miso]
set_output_delay -clock sck -min -2.0 [get_ports spi_miso]

# Projector, camera and status
# The board resynchronizes these outputs, so each only has to settle within the clk_ref cycle
# that launched it. A delay of 0 against the clk_ref pin gives exactly that cycle and keeps
# the step latency, which is counted in cycles, true at the pad.
set sync_outputs [get_ports {proj_* cam_* stat_*}]
set_load 10.0 $sync_outputs
set_output_delay -clock clk -max 0.0 $sync_outputs
set_output_delay -clock clk -min 0.0 $sync_outputs

# The PHY is timed through its Liberty view, so its pins need no delays here.

# Crossings between clk and sck
# clk and sck are unrelated, so each direction is bounded rather than cut. Toward clk, half an
# sck period takes in the 12 ns board delay of spi_cs_n on its way to the cs_n synchronizer.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk]
# The registers on sck are the ring, whose fields reg_bank copies a fixed number of clk edges
# after spi_cs_n rises, so they take the grade's bound above. It also covers the scan wires
# from the ring into core registers, which carry nothing here. At 100 MHz that bound equals the
# line above, which then bounds the ring too. The line is left out there because synthesis maps
# the ring about 2,700 um2 larger with it, though its paths keep over 13 ns of slack.
if {$::grade_ring_copy < 20.0} {
    set_max_delay $::grade_ring_copy -ignore_clock_latency -from [all_registers -clock sck] \
        -to [get_clocks clk]
}
# Toward sck the snapshot and the arm level stand still before the first sck edge of a
# transfer, for the time that the grade above derives.
set_max_delay $::grade_snapshot -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck]
set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]

# Asynchronous inputs
# rst_n may fall at any time. The core sees its release through the reset synchronizer, and
# the ring, which then waits for spi_cs_n, sees it directly. One clk period bounds it well
# inside its 50 ns minimum and the 100 ns that the host waits before lowering spi_cs_n.
set_max_delay $::grade_board_level -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The straps are board levels. strap[2:0] are sampled through synchronizers after reset, and
# strap[3] goes straight to the proj_step pad. One clk period bounds them too. A bound from an
# input without a clock leaves the first synchronizer stages among the unconstrained
# endpoints, so the straps count from the clk edge at their pads.
set_input_delay -clock clk 0.0 [get_ports strap*]
set_max_delay $::grade_board_level -ignore_clock_latency -from [get_ports strap*]
set_false_path -hold -from [get_ports strap*]

# Scan outputs
set_load 10.0 [get_ports scan_out*]
set_output_delay -clock clk -max 0.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
# Each scan_out pad shows the last register of its chain through a gate that test_mode opens,
# so with test_mode low here the outputs are constant and no path reaches them.
