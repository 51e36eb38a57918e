# A fix through a spare: the worst setup data endpoint of the routed chip rewired through the
# farthest spare nand2_1 within the spare distance, out and back, timed at slow. The hop's cost
# comes from placement estimates before and after, since the new wires have no route, and is
# taken from the endpoint's slack on extracted wires, read in a session of its own.

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc endpoint_slack {endpoint} {
    return [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0] slack]
}

# First session: the worst data endpoint (or the one that HOP_ENDPOINT names) and its slack,
# from the sign-off command's own timing of the slow corner in func (its table of endpoint
# slacks) where given, else on the flow's extraction. The worst of all can be a reset pin, on a tree kept from change.
set picked $::env(FLOW_OUT)/spare_hop_endpoint.txt
if {$::env(HOP_PHASE) eq "pick"} {
    if {[info exists ::env(CHECK_TIMING)] && $::env(CHECK_TIMING) ne ""} {
        set worst {}
        foreach line [split [read [open $::env(CHECK_TIMING)]] "\n"] {
            set fields [split $line "\t"]
            if {[lrange $fields 0 2] ne {slack max setup}} {
                continue
            }
            if {[info exists ::env(HOP_ENDPOINT)] && $::env(HOP_ENDPOINT) ne ""} {
                if {[lindex $fields 5] eq $::env(HOP_ENDPOINT)} {
                    set worst [list [lindex $fields 5] [lindex $fields 4]]
                }
            } elseif {[string match */D [lindex $fields 5]]} {
                if {$worst eq {} || [lindex $fields 4] < [lindex $worst 1]} {
                    set worst [list [lindex $fields 5] [lindex $fields 4]]
                }
            }
        }
        if {$worst eq {}} {
            error "no setup slack of a data pin in $::env(CHECK_TIMING)"
        }
        lassign $worst endpoint slack
        set source "the sign-off command's timing"
    } else {
        extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[string match */D $endpoint]} {
                break
            }
        }
        set slack [get_property $path slack]
        set source "the flow's extraction"
    }
    set file [open $picked w]
    puts $file [list $endpoint $slack $source]
    close $file
    exit 0
}
lassign [read [open $picked]] endpoint extracted source

# Second session: the hop, on placement estimates before and after
estimate_parasitics -placement

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set before [endpoint_slack $endpoint]
set iterm [[block] findITerm [string map {\\ {}} $endpoint]]
set register [$iterm getInst]
lassign [centre $register] rx ry

# spares that an ECO's mapping file puts in use, which the hop leaves alone
set in_use {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set file [open $::env(SPARE_MAP)]
    foreach line [split [read $file] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] == 5 && ![string match #* $line] && [lindex $fields 2] ni {- cluster}} {
            lappend in_use [lindex $fields 0]
        }
    }
    close $file
    set in_use [lsort -unique $in_use]
}
proc free_spare {inst master} {
    return [expr {[string match $::spare_pattern [$inst getName]] && [[$inst getMaster] getName] eq $master
        && [$inst getName] ni $::in_use}]
}

# the spare nand2_1 farthest from the register within the spare distance
set spare {}
set reach 0.0
foreach inst [[block] getInsts] {
    if {![free_spare $inst sg13g2_nand2_1]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$distance <= $spare_distance && $distance > $reach} {
        set spare $inst
        set reach $distance
    }
}
if {$spare eq {}} {
    error "no spare nand2_1 within $spare_distance um of [$register getName]"
}

# The endpoint's net goes to the spare's A, its B to a high tie beside it, and its output back to
# the endpoint, so the spare inverts the data: timing alone is measured here.
set net [$iterm getNet]
$spare setDoNotTouch 0
foreach pin {A B} {
    [[$spare findITerm $pin] getNet] setDoNotTouch 0
    [$spare findITerm $pin] disconnect
}
set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tiehi] spare_hop_tie]
set box [$spare getBBox]
$tie setLocation [$box xMax] [$box yMin]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create [block] spare_hop_high]
[$tie findITerm L_HI] connect $high
[$spare findITerm B] connect $high
$iterm disconnect
[$spare findITerm A] connect $net
set back [odb::dbNet_create [block] spare_hop_back]
[$spare findITerm Y] connect $back
$iterm connect $back
estimate_parasitics -placement
set after [endpoint_slack $endpoint]
report_checks -to [get_pins $endpoint] -path_delay max -format full -fields {cap slew}

# the same with the return driven by the cluster's nearest spare buf_2
set buffer {}
set nearest inf
lassign [centre $spare] sx sy
foreach inst [[block] getInsts] {
    if {[free_spare $inst sg13g2_buf_2]} {
        lassign [centre $inst] x y
        if {abs($x - $sx) + abs($y - $sy) < $nearest} {
            set buffer $inst
            set nearest [expr {abs($x - $sx) + abs($y - $sy)}]
        }
    }
}
$buffer setDoNotTouch 0
[[$buffer findITerm A] getNet] setDoNotTouch 0
[$buffer findITerm A] disconnect
[$spare findITerm Y] disconnect
set middle [odb::dbNet_create [block] spare_hop_middle]
[$spare findITerm Y] connect $middle
[$buffer findITerm A] connect $middle
[$buffer findITerm X] connect $back
estimate_parasitics -placement
set buffered [endpoint_slack $endpoint]
report_checks -to [get_pins $endpoint] -path_delay max -format full -fields {cap slew}

# the setup target of the clock that the timing was read at (1.3's +0.5 ns at 100 MHz)
set target [expr {[info exists ::env(HOP_TARGET)] && $::env(HOP_TARGET) ne "" ? $::env(HOP_TARGET) : 0.5}]
set cost [expr {$before - $after}]
set cost_buffered [expr {$before - $buffered}]
set result [expr {$extracted - $cost}]
set result_buffered [expr {$extracted - $cost_buffered}]
set lines [list \
    [format "spare_hop: setup data endpoint %s, slack %.3f ns with %s, %.3f ns on placement estimates" \
        $endpoint $extracted $source $before] \
    [format "spare_hop: through %s, %.0f um from the register (spare distance %.0f um)" [$spare getName] $reach $spare_distance] \
    [format "spare_hop: the hop costs %.3f ns on placement estimates, %.3f ns with the return through %s" \
        $cost $cost_buffered [$buffer getName]] \
    [format "spare_hop: slack with the hop %.3f ns, %.3f ns with the buffered return (target %+.2f ns)" $result $result_buffered $target]]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    lappend lines "spare_hop: [llength $in_use] spares in use by $::env(SPARE_MAP) left out of the choice"
}
puts [join $lines "\n"]
set report [open $::env(FLOW_OUT)/spare_hop.rpt w]
puts $report [join $lines "\n"]
close $report
# A grade whose margin no hop can keep has the hop reported, not judged.
if {[info exists ::env(HOP_REPORT_ONLY)] && $::env(HOP_REPORT_ONLY) eq "1"} {
    puts "spare_hop: reported, not judged against the target"
} elseif {$result >= $target} {
    puts "spare_hop: PASS"
} elseif {$result_buffered >= $target} {
    puts "spare_hop: PASS with the buffered return only; the plain hop leaves [format %.3f $result] ns"
} else {
    puts [format "spare_hop: FAIL, under the %+.2f ns setup target" $target]
    exit 1
}
