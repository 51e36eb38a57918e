# Checks of the globally placed chip that fail the CI flow

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)
set failures {}

# constraints that match nothing
tee -variable sdc_log -quiet {read_constraints}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend failures "constraint: $line"
    }
}

# Unconstrained endpoints, but for the analog ports, and registers without a clock. Spare flops
# have their clock tied until a fix uses one, so they are left out.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set open_ends {}
set unclocked {}
set spare_pins 0
set list {}
foreach line [split $setup_log "\n"] {
    if {[regexp {There are \d+ unconstrained endpoints} $line]} {
        set list open_ends
        continue
    }
    if {[regexp {There are \d+ unclocked register/latch pins} $line]} {
        set list unclocked
        continue
    }
    if {$list eq {} || ![string match "  *" $line]} {
        set list {}
        continue
    }
    set name [string trim $line]
    if {[string match $spare_pattern [regsub {/[^/]*$} $name {}]]} {
        incr spare_pins
        continue
    }
    set analog 0
    foreach pattern $analog_ports {
        if {[string match $pattern $name]} {
            set analog 1
        }
    }
    if {!$analog} {
        lappend $list $name
    }
}
if {$open_ends ne {}} {
    lappend failures "timing: [llength $open_ends] unconstrained endpoints, such as [join [lrange $open_ends 0 9] {, }]"
}
if {$unclocked ne {}} {
    lappend failures "timing: [llength $unclocked] register pins without a clock, such as [join [lrange $unclocked 0 9] {, }]"
}
if {$spare_pins} {
    puts "flow checks: $spare_pins pins of spare cells left out"
}

# macros and pads: placed, fixed, inside the die (SRAMs and PHY inside the core), on the
# manufacturing grid, and clear of one another
set die [[block] getDieArea]
set core [[block] getCoreArea]
set grid [expr {round(0.005 * [[block] getDbUnitsPerMicron])}]
set fixed {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ne "BLOCK" && ![string match PAD* $type]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
        continue
    }
    set area [expr {$type eq "BLOCK" ? $core : $die}]
    if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
        lappend failures "macro: $name lies outside the [expr {$type eq "BLOCK" ? "core" : "die"}]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {$type ni {"PAD SPACER"}} {
        lappend fixed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fixed [lsort -integer -index 1 $fixed]
for {set i 0} {$i < [llength $fixed]} {incr i} {
    lassign [lindex $fixed $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $fixed]} {incr j} {
        lassign [lindex $fixed $j] other u0 v0 u1 v1
        if {$u0 >= $x1} {
            break
        }
        if {$v0 < $y1 && $v1 > $y0} {
            lappend failures "macro: $name overlaps $other"
        }
    }
}

# supplies: every supply pin on a supply net, and each core supply net joined up
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(FLOW_OUT)/grid_$net.rpt} message]} {
        lappend failures "supply: $net grid is not joined up ($message)"
    }
}

set report [open $::env(FLOW_OUT)/flow_checks.rpt w]
foreach failure $failures {
    puts $report $failure
}
close $report
if {$failures ne {}} {
    puts "flow checks: [llength $failures] failures"
    foreach failure [lrange $failures 0 29] {
        puts "  $failure"
    }
    exit 1
}
puts "flow checks: constraints, endpoints, macros and supplies pass"
