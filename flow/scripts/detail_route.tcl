# Detailed route

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The guides are made again from the saved placement; the global route is repeatable.
global_route -congestion_iterations $grt_iterations
detailed_route -output_drc $out/drc.rpt -droute_end_iter $drt_iterations -droute_time_limit $drt_time_limit \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $out/antenna.rpt
connect_supplies

# Timing on the global routes' estimate. Extraction refuses VDDA and VSSA, whose pins are both
# supply (PHY) and signal (the analog pads), so extracted timing is left to sign-off.
estimate_parasitics -global_routing
timing_summary $out/summary.rpt

save_stage route
write_verilog $out/route.v
