# Worst paths of the critical groups

source $::env(FLOW_SCRIPTS)/common.tcl
set out $::env(FLOW_OUT)

# On the global routes both corners are estimated in one session. On the finished chip one
# corner's libraries are read with its extracted wires, in a session of its own, and only the
# groups of that corner are reported.
set extracted [expr {[info exists ::env(PATH_GROUPS_SPEF)] && $::env(PATH_GROUPS_SPEF) ne ""}]
if {$extracted} {
    set corner $::env(PATH_GROUPS_CORNER)
    load_stage
    set_propagated_clock [all_clocks]
    read_spef $::env(PATH_GROUPS_SPEF)
} else {
    load_stage both
    estimate_parasitics -global_routing
}

proc pins_of {pattern} {
    return [get_pins -hierarchical $pattern]
}
proc cells_of {pattern} {
    return [get_cells -hierarchical $pattern]
}

# group name, delay, scene, then the from and to objects
set groups [list \
    "accumulator SRAM reads to the read-modify-write" max func_slow [pins_of u_core.u_acc.ACC*.mem/A_CLK] [cells_of u_core.u_acc.*] \
    "accumulator capture registers to the phase pass" max func_slow [cells_of u_core.u_acc.*] [cells_of u_core.u_pass.*] \
    "pixel stream to the accumulators" max func_slow [cells_of u_core.u_rx.*] [cells_of u_core.u_acc.*] \
    "unwrapped stream to the fitter" max func_slow [cells_of u_core.u_unwrap.*] [cells_of u_core.u_fit.*] \
    "CAL reads" max func_slow [pins_of u_core.u_fit.CAL.mem/A_CLK] [cells_of u_core.u_fit.*] \
    "step ready to the east pads" max func_slow [cells_of u_core.u_seq.*] [get_ports {proj_* cam_trig stat_*}] \
    "PHY outputs to the capture registers" max func_slow [cells_of u_phy] [cells_of u_core.u_phy_if.*] \
    "hold at the SRAM inputs" min func_fast {} [pins_of {u_core.*.mem/A_*}] \
    "whole chip" max func_slow {} {} \
]

set report [open $out/path_groups[expr {$extracted ? "_$corner" : ""}].rpt w]
foreach {name delay scene from to} $groups {
    if {$extracted && ![string match *_$corner $scene]} {
        continue
    }
    set command [list report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap}]
    if {!$extracted} {
        lappend command -scenes $scene
    }
    if {$from ne {}} {
        lappend command -from $from
    }
    if {$to ne {}} {
        lappend command -to $to
    }
    tee -variable text -quiet $command
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
    set slack [expr {$slacks eq {} ? "n/a" : [tcl::mathfunc::min {*}$slacks]}]
    puts $report "=== $name: $slack ns ($delay, [expr {$extracted ? "$corner, extracted" : $scene}])"
    puts $report $text
    puts [format "%-48s %8s ns" $name $slack]
}
close $report
