# Detailed placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
set out $::env(FLOW_OUT)

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# spare clusters, after stitching so that no chain takes a spare flip-flop
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
place_spare_cells $out/spare_cells.rpt

# reset and scan enable trees
source $::env(FLOW_SCRIPTS)/signal_trees.tcl
build_signal_trees $out/signal_trees.rpt

# clock gates next to their registers
source $::env(FLOW_SCRIPTS)/clock_gate_place.tcl
place_clock_gates $out/clock_gates.rpt

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
improve_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
connect_supplies

# timing at the slow corner, with the constraints' derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 > $out/timing_hold.rpt
tee -file $out/summary.rpt -quiet {report_wns -max}
tee -file $out/summary.rpt -append -quiet {report_tns -max}
tee -file $out/summary.rpt -append -quiet {report_worst_slack -min}
puts [read [open $out/summary.rpt]]

# density by region
set report [open $out/density.rpt w]
puts $report [join [region_density] "\n"]
close $report
puts [read [open $out/density.rpt]]

save_stage place
write_verilog $out/place.v

# Global route on the placed design, for the congestion report only; nothing of it is saved.
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
tee -file $out/routing.rpt {
    report_wire_length -net * -global_route -summary
}
