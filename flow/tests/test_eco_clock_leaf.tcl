# The ECO's clock path check on the routed ECO, and on a new register moved to a wrong leaf

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_ECO_SETTINGS)
source $::env(FLOW_SCRIPTS)/eco_clock_check.tcl
load_stage
set out $::env(FLOW_OUT)

# new registers, as the ECO stage lists its cells
set registers {}
set cells [open [file join [file dirname $::env(FLOW_IN)] new_cells.txt]]
while {[gets $cells line] >= 0} {
    if {[regexp {^(\S+)\s+(sg13g2_sdf\S*)} $line -> name]} {
        lappend registers [[block] findInst $name]
    }
}
close $cells
if {[llength $registers] == 0} {
    error "no new registers listed"
}

set passed 0
set failed 0
proc result {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    incr ::[expr {$ok ? "passed" : "failed"}]
}

# the layout as routed
set faults [check_clock_paths $registers $out/clock_paths.rpt]
result [expr {[llength $faults] == 0}] "[llength $registers] new registers on ungated leaves ([llength $faults] faults)"

# Wrong leaves: one behind the CORDIC's clock gate, one behind the unwrap's, and the ring's
# leaf behind its clock mux, each found from a register that it drives.
set wrong [dict create]
foreach {unit expected} {u_cordic "clock gate" u_unwrap "clock gate" u_ring "clock mux"} {
    foreach inst [[block] getInsts] {
        if {[string match "u_core.$unit.*" [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
            [string match "*$expected*" [lindex [clock_path $inst] 0]]} {
            dict set wrong $unit [list [[$inst findITerm CLK] getNet] $expected]
            break
        }
    }
    if {![dict exists $wrong $unit]} {
        result 0 "no leaf behind the $expected of $unit found"
    }
}

set victim [lindex $registers 0]
set clock [$victim findITerm CLK]
set leaf [$clock getNet]
dict for {unit entry} $wrong {
    lassign $entry net expected
    $clock disconnect
    $clock connect $net
    set faults [check_clock_paths [list $victim] $out/clock_paths_$unit.rpt]
    result [expr {[llength $faults] == 1 && [string match "*$expected*" [lindex $faults 0]]}] \
        "[$victim getName] on [$net getName] of $unit: [join $faults {; }]"
    $clock disconnect
    $clock connect $leaf
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    error "the clock path check missed a case"
}
