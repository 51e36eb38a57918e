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

source $::env(FLOW_SCRIPTS)/scan_order.tcl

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

# Early SRAM clocks
# Each SRAM's clock pin taps the tree one level up while it comes later than its window, which
# gives the read the offset and the SRAM's inputs its hold share. The leaf buffer left without
# a load goes, and a delay cell brings a pin back that overshoots the window.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc sram_offset {pin} {
    return [expr {$::register_mean - [get_property [get_pins $pin] arrival_max_rise]}]
}
proc tap_up {pin} {
    set iterm [[block] findITerm $pin]
    set leaf_net [$iterm getNet]
    set driver {}
    foreach term [$leaf_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0
    }
    set upstream [[$driver findITerm A] getNet]
    # The upstream net keeps the tree's fanout limit: the pin replaces its leaf buffer there only
    # if that buffer drives nothing else.
    set loads [expr {[$upstream getITermCount] - 1 + ([$leaf_net getITermCount] == 2 ? 0 : 1)}]
    if {$loads > $::cts_cluster_size} {
        return 0
    }
    $iterm disconnect
    $iterm connect $upstream
    if {[$leaf_net getITermCount] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
    }
    return 1
}
set register_mean [mean_arrival $register_pins]
foreach {macro window} $sram_clock_windows {
    lassign $window low high
    set pin [lindex [lmap inst [[block] getInsts] {
        expr {[string match *.$macro.mem [$inst getName]] ? "[$inst getName]/A_CLK" : [continue]}
    }] 0]
    set before [sram_offset $pin]
    while {[sram_offset $pin] < $low && [tap_up $pin]} {
        estimate_parasitics -placement
    }
    if {[sram_offset $pin] > $high} {
        insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins [get_pins $pin] \
            -buffer_name sram_clock_delay_$macro -net_name sram_clock_delay_net_$macro
        set iterm [[block] findITerm $pin]
        set delay [[clock_driver [$iterm getNet]] getInst]
        set box [$iterm getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
    }
    puts $report [format "SRAM %-5s offset at slow %.3f ns, was %.3f ns, window %.2f to %.2f ns" \
        $macro [sram_offset $pin] $before $low $high]
}
close $report
puts [read [open $out/clock_arrivals.rpt]]
report_clock_skew -setup -digits 3

# The PHY's inputs are timed against its clock pin, which the next step moves. Hold repair on
# those wires after the move would spend their setup at slow (0.6 ns, run 050), so they stay as
# the registers drive them. Where the placement's repair put a buffer between a register and its
# pin, the pin goes back onto the register's own net, since hold repair for a scan path behind
# that buffer delayed the pin by 0.2 ns (lane_en[1], first placement at 8.696 ns).
proc buffered_from {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
foreach iterm [[[block] findInst $phy_instance] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set source [buffered_from $net]
        if {$source ne $net} {
            $iterm disconnect
            $iterm connect $source
            puts "cts: [[$iterm getMTerm] getName] of the PHY moved from [$net getName] to [$source getName]"
            while {$net ne $source && [$net getITermCount] == 1} {
                set driver [[lindex [$net getITerms] 0] getInst]
                set upstream [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                set net $upstream
            }
        }
        $source setDoNotTouch 1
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
