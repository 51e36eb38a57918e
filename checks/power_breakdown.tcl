# Power of every cell at the typical corner, read as the power run read it

set out $::env(BREAKDOWN_OUT)
set result_file [open $out/session.tsv w]
proc result {args} {
    puts $::result_file [join $args "\t"]
    flush $::result_file
}

# views and layout
foreach lef $::env(BREAKDOWN_LEFS) {
    read_lef $lef
}
foreach lib $::env(BREAKDOWN_LIBS) {
    read_liberty $lib
}
read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# the power run's parasitics and pin activity
read_spef $::env(BREAKDOWN_SPEF)
read_saif -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_ACTIVITY)
report_activity_annotation > $out/annotation.rpt
report_power -digits 6 > $out/power.rpt

# clocks
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    result clock [get_name $clock] [get_property $clock period] {*}$sources
}

# Every cell with its power. A cell counts as part of the clock network, as report_power
# counts it, when each of its outputs is a clock pin, and so does a cell without an output
# (fillers, decaps and antenna diodes, whose leakage report_power puts there).
set scene [sta::cmd_scene]
set cells [open $out/cells.tsv w]
foreach inst [get_cells *] {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock 1
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clock 0
            break
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $cells [join [list [get_full_name $inst] [get_property $inst ref_name] $clock \
        $internal $switching $leakage $total] "\t"]
}
close $cells

result done
close $result_file
