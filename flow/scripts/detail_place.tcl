# Resizing and detailed placement, then timing, density by region and a trial global route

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

estimate_parasitics -placement
repair_design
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

# Density by region. Columns and bands are split at the edges of the two SRAM groups (bank 0
# west, bank 1 east) and of the ACC and PHM SRAMs, which gives the spine, the stacks, the
# channels and the middle band for either arrangement. Free area is the area of the rows,
# which stop at every halo and keep-out.
proc extent {tags axis} {
    set low {}
    set high {}
    foreach tag $tags {
        set box [[find_sram $tag] getBBox]
        lappend low [microns [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]]
        lappend high [microns [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]]
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set core [[block] getCoreArea]
set bank_west [lindex $stack_pairs 0]
set bank_east [lindex $stack_pairs 1]
set acc [concat [lrange $bank_west 0 1] [lrange $bank_east 0 1]]
set phm [concat [lrange $bank_west 2 3] [lrange $bank_east 2 3]]
set xs [lsort -real [concat [microns [$core xMin]] [extent $bank_west x] [extent $bank_east x] [microns [$core xMax]]]]
set ys [lsort -real [concat [microns [$core yMin]] [extent $acc y] [extent $phm y] [microns [$core yMax]]]]
set columns {west_edge west_stack spine east_stack east_edge}
set bands {south_edge acc middle phm north_edge}
proc region_of {x y} {
    set column [lindex $::columns [expr {min(4, max(0, [lsearch -real -bisect $::xs $x]))}]]
    set band [lindex $::bands [expr {min(4, max(0, [lsearch -real -bisect $::ys $y]))}]]
    return $column.$band
}
set free [dict create]
set used [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set height [expr {[microns [$box yMax]] - [microns [$box yMin]]}]
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set overlap [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
        if {$overlap > 0} {
            set region [region_of [expr {($x0 + $x1) / 2}] $y]
            dict set free $region [expr {[dict exists $free $region] ? [dict get $free $region] + $overlap * $height : $overlap * $height}]
        }
    }
}
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set region [region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set used $region [expr {[dict exists $used $region] ? [dict get $used $region] + $area : $area}]
    set cell_area [expr {$cell_area + $area}]
}
set report [open $out/density.rpt w]
puts $report [format "%-22s %12s %12s %8s" region cells_um2 free_um2 density]
set total_free 0.0
foreach column $columns {
    foreach band $bands {
        set region $column.$band
        set room [expr {[dict exists $free $region] ? [dict get $free $region] : 0.0}]
        set area [expr {[dict exists $used $region] ? [dict get $used $region] : 0.0}]
        set total_free [expr {$total_free + $room}]
        if {$room > 0 || $area > 0} {
            puts $report [format "%-22s %12.0f %12.0f %8s" $region $area $room \
                [expr {$room > 0 ? [format %.3f [expr {$area / $room}]] : "-"}]]
        }
    }
}
puts $report [format "%-22s %12.0f %12.0f %8.3f" all $cell_area $total_free [expr {$cell_area / $total_free}]]
close $report
puts [read [open $out/density.rpt]]

save_stage place
write_verilog $out/place.v

# Global route on the placed design, for the congestion report only; nothing of it is saved.
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
tee -file $out/routing.rpt {
    report_wire_length -net * -global_route -summary
}
