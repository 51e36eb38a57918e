# Hold on extracted wires: delay cells at the endpoints that routing left short

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Endpoint pin -> worst hold slack at the fast corner, on extracted wires
proc short_endpoints {target} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
    set ends [dict create]
    foreach scene {func_fast shift_fast} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $target] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[string match $::spare_pattern [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]} {
                continue
            }
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

set report [open $out/hold_eco.rpt w]
puts $report [format "%-60s %8s %-24s %s" endpoint slack cell round]
set inserted {}
set decaps_removed 0
for {set round 1} {$round <= $hold_eco_rounds} {incr round} {
    set ends [short_endpoints $hold_eco_target]
    puts "hold_eco: round $round, [dict size $ends] endpoints under $hold_eco_target ns"
    if {[dict size $ends] == 0} {
        break
    }
    if {[dict size $ends] > $hold_eco_most} {
        error "[dict size $ends] endpoints under $hold_eco_target ns: the layout needs hold repair, not an ECO"
    }

    # One delay cell in front of each short endpoint, placed beside it
    set statuses [dict create]
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set touched {}
    set targets [dict create]
    dict for {pin slack} $ends {
        set cell [insert_buffer -buffer_cell $hold_eco_cell -load_pins [get_pins $pin] -buffer_name hold_eco \
            -net_name hold_eco_net]
        set iterm [[block] findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            error "no pin $pin in the layout"
        }
        set net [$iterm getNet]
        set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set buffer [$driver getInst]
        # beside the pin itself, since a macro's origin can lie far from its pins
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        lappend inserted [$buffer getName]
        dict set targets [$buffer getName] [list $pin_x $pin_y]
        puts $report [format "%-60s %8.3f %-24s %d" $pin $slack [$buffer getName] $round]
        foreach term [$buffer getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$term getNet]
            }
        }
    }
    detailed_placement

    # Decaps are no design cells. Those that stand nearer to a pin than its delay cell landed
    # are removed, and the cell is placed again.
    set decaps [lmap inst [[block] getInsts] {expr {[string match sg13g2_decap* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set again {}
    dict for {name target} $targets {
        lassign $target pin_x pin_y
        set cell [[block] findInst $name]
        set box [$cell getBBox]
        set landed [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        set kept {}
        foreach decap $decaps {
            set box [$decap getBBox]
            if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) < $landed} {
                dict unset statuses [$decap getName]
                odb::dbInst_destroy $decap
                incr decaps_removed
                lappend again $cell
            } else {
                lappend kept $decap
            }
        }
        set decaps $kept
    }
    if {$again ne {}} {
        foreach cell [lsort -unique $again] {
            $cell setLocation {*}[dict get $targets [$cell getName]]
        }
        detailed_placement
    }
    dict for {name status} $statuses {
        [[block] findInst $name] setPlacementStatus $status
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    tee -variable route_text [list detailed_route -output_drc $out/drc_$round.rpt -droute_end_iter $drt_iterations \
        -droute_time_limit $drt_time_limit -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
    set counts [regexp -all -inline {Number of violations = [0-9]+} $route_text]
    if {![regexp {([0-9]+)$} [lindex $counts end] -> violations] || $violations > 0} {
        error "the detailed route of round $round left [expr {[info exists violations] ? $violations : {an unknown number of}}] violations"
    }
}
set left [short_endpoints $hold_eco_target]
close $report
if {[dict size $left] > 0} {
    error "[dict size $left] endpoints still under $hold_eco_target ns after $hold_eco_rounds rounds"
}

# The delay cells' nets keep within their slew and load limits on extracted wires.
foreach name $inserted {
    set net [[[block] findInst $name] findITerm X]
    tee -variable limit_text -quiet [list report_check_types -max_slew -max_capacitance -violators -net [[$net getNet] getName]]
    if {[string match *VIOLATED* $limit_text]} {
        error "the delay cell $name breaks a limit:\n$limit_text"
    }
}

check_placement -verbose -report_file_name $out/check_placement.rpt
check_antennas -report_file $out/antenna.rpt
connect_supplies

timing_summary $out/summary_extracted.rpt
source $::env(FLOW_RC)
estimate_parasitics -global_routing
timing_summary $out/summary.rpt
puts "hold_eco: [llength $inserted] delay cells, $decaps_removed decaps removed beside them"
puts [read [open $out/hold_eco.rpt]]

save_stage hold
write_verilog $out/hold.v
