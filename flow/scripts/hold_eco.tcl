# Hold on extracted wires: delay cells at the endpoints that routing left short

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/decap.tcl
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

# Centre of the nearest free stretch of a row to {x y} that takes the given width, in um. Decap
# sites count as free, since the decaps there give way.
# The stretch taken is split round the cell, so the next cell finds another place.
proc free_point {x y width stretches_name} {
    upvar $stretches_name stretches
    set best {}
    set index 0
    foreach stretch $stretches {
        lassign $stretch row x0 x1
        if {$x1 - $x0 >= $width} {
            set box [$row getBBox]
            set ry [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set half [microns [expr {$width / 2}]]
            set rx [expr {min(max($x, [microns $x0] + $half), [microns $x1] - $half)}]
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $rx $ry $index]
            }
        }
        incr index
    }
    if {$best eq {}} {
        error "no free row near ($x, $y)"
    }
    lassign $best - rx ry index
    lassign [lindex $stretches $index] row x0 x1
    set left [expr {[dbu $rx] - $width / 2}]
    set parts {}
    if {$left - $x0 > 0} {
        lappend parts [list $row $x0 $left]
    }
    if {$x1 - ($left + $width) > 0} {
        lappend parts [list $row [expr {$left + $width}] $x1]
    }
    set stretches [lreplace $stretches $index $index {*}$parts]
    return [list $rx $ry]
}

source $::env(FLOW_SCRIPTS)/spare_cells.tcl
set targets [dict create]
set pin_points [dict create]
set hold_cell_width [[[ord::get_db] findMaster $hold_eco_cell] getWidth]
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
    set stretches [spare_free_stretches [dict keys $decap_cells]]
    set touched {}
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
        # at the free site nearest the pin itself, since a macro's origin can lie far from its
        # pins, and beyond the macro's halo or the keep-out
        set box [$iterm getBBox]
        lassign [free_point [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            $hold_cell_width stretches] x y
        dict set targets [$buffer getName] [list $x $y]
        dict set pin_points [$buffer getName] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        $buffer setLocation [expr {[dbu $x] - [[$buffer getMaster] getWidth] / 2}] [expr {[dbu $y] - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend inserted [$buffer getName]
        puts $report [format "%-60s %8.3f %-24s %d" $pin $slack [$buffer getName] $round]
        foreach term [$buffer getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$term getNet]
            }
        }
    }

    # Decaps give way to the delay cells: those in the reserve's window round each one's place go.
    set windows [lmap name [lrange $inserted end-[expr {[dict size $ends] - 1}] end] {
        lassign [dict get $targets $name] x y
        list [expr {$x - $decap_reserve_half}] [expr {$y - $decap_reserve_rows}] [expr {$x + $decap_reserve_half}] [expr {$y + $decap_reserve_rows}]
    }]
    set cleared 0
    foreach inst [[block] getInsts] {
        if {[dict exists $decap_cells [[$inst getMaster] getName]] && [decap_overlaps [$inst getBBox] $windows]} {
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
    puts "hold_eco: $cleared decaps cleared round the delay cells"
    incr decaps_removed $cleared
    detailed_placement
    dict for {name status} $statuses {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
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

# Each delay cell stands within reach of the free site nearest its pin.
set far {}
foreach name $inserted {
    set box [[[block] findInst $name] getBBox]
    lassign [dict get $targets $name] x y
    set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    lassign [dict get $pin_points $name] px py
    puts [format "hold_eco: %s %.1f um from (%.1f, %.1f), the free site nearest its pin, which lies %.1f um from the pin" \
        $name $distance $x $y [expr {abs($px - $x) + abs($py - $y)}]]
    if {$distance > $hold_eco_reach} {
        lappend far $name
    }
}
if {$far ne {}} {
    error "[llength $far] delay cells stand over $hold_eco_reach um from their pins, such as [lindex $far 0]"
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
