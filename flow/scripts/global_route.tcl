# Global route

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $grt_iterations -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
tee -file $out/before_repair.rpt -quiet {report_wns -max}
tee -file $out/before_repair.rpt -append -quiet {report_tns -max}
tee -file $out/before_repair.rpt -append -quiet {report_worst_slack -min}

# the decap reserve, from the hold slack that the global routes leave before repair
source $::env(FLOW_SCRIPTS)/decap.tcl
set decap_windows [decap_reserve]

# repair on the global routes, then the routes of what changed
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# decaps before the detailed route, clear of the hold reserve
insert_decaps $decap_windows $out/decap.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt
connect_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/timing_hold.rpt
timing_summary $out/summary.rpt
tee -file $out/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage grt
