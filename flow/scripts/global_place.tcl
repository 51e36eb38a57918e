# Global placement, timing-driven and routability-driven

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gpl
write_verilog $::env(FLOW_OUT)/gpl.v
