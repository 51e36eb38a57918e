# Clock tree and timing repair

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# clock tree
set_mode func
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_leaf_buffer -max_skew $cts_max_skew

# The constraints are read again with the tree in place.
set ::clock_tree_built 1
read_mode_constraints
propagate_clocks
estimate_parasitics -placement

# Clock arrivals at the slow corner: the registers, every SRAM and the PHY clock pin. The PHY
# is timed from its pin, so an early pin gives its outputs time and takes it from its inputs.
proc arrivals {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [format "%4d pins, %.3f to %.3f ns, mean %.3f ns" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin instance]
    if {[string match sg13g2_sdf* [get_property $inst ref_name]] && ![string match $spare_pattern [get_full_name $inst]]} {
        lappend register_pins $pin
    }
}
set report [open $out/clock_arrivals.rpt w]
puts $report "registers  [arrivals $register_pins]"
puts $report "SRAMs      [arrivals [get_pins -hierarchical */A_CLK]]"
puts $report "PHY clk    [arrivals [get_pins $phy_instance/clk]]"
close $report
puts [read [open $out/clock_arrivals.rpt]]
report_clock_skew -setup -digits 3

# The PHY's inputs are timed against its clock pin, which the next step moves. Hold repair on
# those wires after the move would spend their setup at slow (0.6 ns, run 050), so they stay as
# the registers drive them.
foreach iterm [[[block] findInst $phy_instance] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
    }
}

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
connect_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/timing_hold.rpt
timing_summary $out/summary.rpt

save_stage cts
write_verilog $out/cts.v
