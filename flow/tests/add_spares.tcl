# Spare clusters added to a copy of a layout, for the tests of the checks

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)
set out $::env(FLOW_OUT)
# A globally placed chip is not legal yet, so its spares are left where they are put.
set legalize [expr {[info exists ::env(SPARE_LEGALIZE)] ? $::env(SPARE_LEGALIZE) : 1}]
set clusters 2
set decaps_per_cluster 4
set tie_master sg13g2_tielo

# cluster numbers after those that the layout has already
set first 1
foreach inst [[block] getInsts] {
    if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
        set first [expr {max($first, [scan $number %d] + 1)}]
    }
}

# The core's registers in strips of equal count from west to east. Each cluster goes to the
# register nearest its strip's centroid, which stands on a row.
set registers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && ![string match *lgcp* [$master getName]]
        && [string match u_core.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $registers] < $clusters} {
    error "only [llength $registers] core registers"
}
set registers [lsort -integer -index 1 $registers]
set centres {}
for {set strip 0} {$strip < $clusters} {incr strip} {
    set members [lrange $registers [expr {$strip * [llength $registers] / $clusters}] \
        [expr {($strip + 1) * [llength $registers] / $clusters - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set nearest [lindex [lsort -integer -index 0 [lmap member $members {
        list [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}] [lindex $member 0]
    }]] 0 1]
    lappend centres [$nearest getLocation]
}

proc kind {master} {
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Each cluster: the mix, its inputs on tie cells of at most spare_tie_fanout loads, its outputs
# open, and a few decaps beside it
set added [dict create]
set held {}
set summary {}
for {set index 0} {$index < $clusters} {incr index} {
    set cluster [format %02d [expr {$first + $index}]]
    set location [lindex $centres $index]
    set counts [dict create]
    set inputs {}
    foreach {master count} $spare_mix {
        if {$master eq $tie_master} {
            continue
        }
        for {set n 0} {$n < $count} {incr n} {
            set kind [kind $master]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set inst [new_cell $master spare_c${cluster}_${kind}_$number $location]
            dict set added [$inst getName] 1
            if {![[$inst getMaster] isSequential]} {
                lappend held $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set ties 0
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout} {
        set tie [new_cell $tie_master spare_c${cluster}_[kind $tie_master]_$ties $location]
        lappend held $tie
        dict set added [$tie getName] 1
        set net [odb::dbNet_create [block] spare_c${cluster}_tie_$ties]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr ties
    }
    for {set n 0} {$n < $decaps_per_cluster} {incr n} {
        new_cell sg13g2_decap_8 decap_c${cluster}_$n $location
        dict set added decap_c${cluster}_$n 1
    }
    set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $ties}]
    lappend summary [format "cluster %s at (%.1f %.1f): %d spares, %d tied inputs on %d tie cells, %d decaps" $cluster \
        [microns [lindex $location 0]] [microns [lindex $location 1]] $cells [llength $inputs] $ties $decaps_per_cluster]
}
connect_supplies

# An instance takes no new connection once it is dont_touch, so the mark comes last.
foreach inst $held {
    $inst setDoNotTouch 1
}

# The new cells are legalized alone, every other cell where it stands.
if {$legalize} {
    set statuses [dict create]
    foreach inst [[block] getInsts] {
        if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst_name status} $statuses {
        [[block] findInst $inst_name] setPlacementStatus $status
    }
    check_placement -verbose -report_file_name $out/spares_check_placement.rpt
}

puts [join $summary "\n"]
set report [open $out/spares.txt w]
puts $report [join $summary "\n"]
close $report
save_stage spares
write_verilog $out/spares.v
