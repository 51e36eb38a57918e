# Scan mode

# Clock
create_clock -name clk -period 50.0 [get_ports clk_ref]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The analog pads have one timing view for every corner, so they take a typical-only derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# test_mode puts the ring on clk_ref at its clock mux, opens the clock gates and bypasses the
# reset synchronizer. scan_en stays free, so that shift paths and capture paths, those between
# the ring and the core among them, are all timed.
set_case_analysis 1 [get_ports test_mode]

# Board edges at the input pads
set_input_transition 1.0 [all_inputs]

# Tester
# Every port is a pad, so these budgets count from the clock edge at the clk_ref pad.
# Inputs change between 5 and 20 ns after the rising edge of clk_ref, and outputs are strobed
# 10 ns before the next one. spi_sck reaches only the ring clock mux input that test_mode
# deselects, so it has no clock here.
set tester_inputs [get_ports {rst_n spi_cs_n spi_mosi strap* scan_in* scan_en}]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set tester_outputs [get_ports {spi_miso proj_* cam_* stat_* scan_out*}]
set_load 10.0 $tester_outputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
