# Spare cell clusters

# Register centres of the core, spares aside
proc spare_register_points {} {
    set points {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![$master isSequential] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
            continue
        }
        if {[string match $::spare_pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $points
}

proc spare_near_blocked {x y margin rects} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Cluster centres by greedy cover: each new centre reaches the most registers that no earlier
# centre reaches within the given distance. Registers are counted in bins of the grid step.
proc spare_centres {points reach step margin free_bins need} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        dict incr bins [list [expr {int(floor($x / $step))}] [expr {int(floor($y / $step))}]]
    }
    set bin_points [dict create]
    dict for {bin count} $bins {
        lassign $bin i j
        dict set bin_points $bin [list [expr {($i + 0.5) * $step}] [expr {($j + 0.5) * $step}] $count]
    }

    set core [[block] getCoreArea]
    set blocked [blocked_layout]
    set candidates {}
    for {set x [expr {[microns [$core xMin]] + $margin}]} {$x <= [microns [$core xMax]] - $margin} {set x [expr {$x + $step}]} {
        for {set y [expr {[microns [$core yMin]] + $margin}]} {$y <= [microns [$core yMax]] - $margin} {set y [expr {$y + $step / 2}]} {
            if {[spare_near_blocked $x $y $margin $blocked]} {
                continue
            }
            # free row area within the cluster's reach
            set free 0.0
            set span [expr {int(ceil($::spare_cluster_reach / $step))}]
            set i0 [expr {int(floor($x / $step))}]
            set j0 [expr {int(floor($y / $step))}]
            for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
                for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
                    if {[dict exists $free_bins [list $i $j]] && \
                        abs(($i + 0.5) * $step - $x) + abs(($j + 0.5) * $step - $y) <= $::spare_cluster_reach} {
                        set free [expr {$free + [dict get $free_bins [list $i $j]]}]
                    }
                }
            }
            if {$free >= $need} {
                lappend candidates [list $x $y]
            }
        }
    }
    if {$candidates eq {}} {
        error "spares: no free place for a cluster in the core"
    }

    # Half a bin's diagonal is taken off the reach, so that every register of a bin is reached.
    set bin_reach [expr {$reach - $step}]
    set covers {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set reached {}
        dict for {bin point} $bin_points {
            lassign $point bx by
            if {abs($bx - $cx) + abs($by - $cy) <= $bin_reach} {
                lappend reached $bin
            }
        }
        lappend covers $reached
    }

    set uncovered $bins
    set centres {}
    while {[dict size $uncovered] > 0} {
        set best -1
        set best_count 0
        set index 0
        foreach reached $covers {
            set count 0
            foreach bin $reached {
                if {[dict exists $uncovered $bin]} {
                    incr count [dict get $uncovered $bin]
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
            incr index
        }
        if {$best < 0} {
            error "spares: [dict size $uncovered] register bins lie beyond $reach um of every free place, such as [lindex [dict keys $uncovered] 0]"
        }
        lappend centres $best
        foreach bin [lindex $covers $best] {
            dict unset uncovered $bin
        }
    }

    # A centre whose registers the others reach as well is dropped, the last chosen first.
    foreach centre [lreverse $centres] {
        set others [lsearch -all -inline -not -exact $centres $centre]
        set reached [dict create]
        foreach other $others {
            foreach bin [lindex $covers $other] {
                dict set reached $bin 1
            }
        }
        if {[llength [lmap bin [dict keys $bins] {expr {[dict exists $reached $bin] ? [continue] : $bin}}]] == 0} {
            set centres $others
        }
    }

    # Two centres give way to one that reaches all that only they reach, while any pair does.
    # Between rounds each centre moves to the place that keeps its own bins and reaches the most
    # of the others', which makes room for the next merge.
    set cover_sets [lmap reached $covers {
        set set [dict create]
        foreach bin $reached {
            dict set set $bin 1
        }
        set set
    }]
    set merged 1
    while {$merged} {
        set merged 0
        set moved {}
        foreach centre $centres {
            set others [lsearch -all -inline -not -exact $centres $centre]
            set shared [dict create]
            foreach other $others {
                foreach bin [lindex $covers $other] {
                    dict set shared $bin 1
                }
            }
            set own [lmap bin [lindex $covers $centre] {expr {[dict exists $shared $bin] ? [continue] : $bin}}]
            set best $centre
            set best_count -1
            set index 0
            foreach set $cover_sets {
                set all 1
                foreach bin $own {
                    if {![dict exists $set $bin]} {
                        set all 0
                        break
                    }
                }
                if {$all} {
                    set count 0
                    foreach bin [dict keys $set] {
                        incr count [dict exists $shared $bin]
                    }
                    if {$count > $best_count} {
                        set best $index
                        set best_count $count
                    }
                }
                incr index
            }
            set centres [lreplace $centres [lsearch -exact $centres $centre] [lsearch -exact $centres $centre] $best]
        }
        set count [llength $centres]
        for {set a 0} {$a < $count && !$merged} {incr a} {
            for {set b [expr {$a + 1}]} {$b < $count && !$merged} {incr b} {
                set rest [lreplace [lreplace $centres $b $b] $a $a]
                set reached [dict create]
                foreach other $rest {
                    foreach bin [lindex $covers $other] {
                        dict set reached $bin 1
                    }
                }
                set left [lmap bin [dict keys $bins] {expr {[dict exists $reached $bin] ? [continue] : $bin}}]
                set index 0
                foreach set $cover_sets {
                    set all 1
                    foreach bin $left {
                        if {![dict exists $set $bin]} {
                            set all 0
                            break
                        }
                    }
                    if {$all} {
                        set centres [concat $rest [list $index]]
                        set merged 1
                        break
                    }
                    incr index
                }
            }
        }
    }
    return [lmap centre $centres {lindex $candidates $centre}]
}

# Free stretches of each row, in database units: {row x0 x1} less every placed cell but those of
# the masters given, and every hard blockage
proc spare_free_stretches {{ignored {}}} {
    set site_rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend site_rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set taken [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [[$inst getMaster] getName] in $ignored} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        foreach site_row $site_rows {
            lassign $site_row row y0 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
                dict lappend taken $y0 [list [$box xMin] [$box xMax]]
            }
        }
    }
    set stretches {}
    foreach site_row $site_rows {
        lassign $site_row row y0 y1 x0 x1
        set start $x0
        set busy [expr {[dict exists $taken $y0] ? [lsort -integer -index 0 [dict get $taken $y0]] : {}}]
        foreach span $busy {
            lassign $span b0 b1
            if {$b0 > $start} {
                lappend stretches [list $row [expr {min($b0, $x1)}] $start]
            }
            set start [expr {max($start, $b1)}]
        }
        if {$start < $x1} {
            lappend stretches [list $row $x1 $start]
        }
    }
    # as {row x0 x1}
    return [lmap stretch $stretches {list [lindex $stretch 0] [lindex $stretch 2] [lindex $stretch 1]}]
}

# Free row area in bins of the grid step, um2
proc spare_free_bins {stretches step widest} {
    set bins [dict create]
    foreach stretch $stretches {
        lassign $stretch row x0 x1
        if {$x1 - $x0 < $widest} {
            continue
        }
        set box [$row getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set height [microns [expr {[$box yMax] - [$box yMin]}]]
        set j [expr {int(floor($y / $step))}]
        set a [microns $x0]
        set b [microns $x1]
        while {$a < $b} {
            set i [expr {int(floor($a / $step))}]
            set end [expr {min($b, ($i + 1) * $step)}]
            dict set bins [list $i $j] [expr {([dict exists $bins [list $i $j]] ? [dict get $bins [list $i $j]] : 0.0) + ($end - $a) * $height}]
            set a $end
        }
    }
    return $bins
}

# Puts the cell on the free site nearest the point, within the window, and takes that site
# from the free stretches.
proc spare_place {inst x y window} {
    upvar #0 spare_local stretches
    set width [[$inst getMaster] getWidth]
    set cx [dbu $x]
    set cy [dbu $y]
    set limit [dbu $window]
    set best -1
    set best_cost 0
    set index 0
    foreach stretch $stretches {
        lassign $stretch row x0 x1
        set box [$row getBBox]
        set ry [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($ry - $cy) > $limit || $x1 - $x0 < $width} {
            incr index
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
        set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
        if {$left + $width > $x1} {
            incr index
            continue
        }
        set cost [expr {abs($left + $width / 2 - $cx) + abs($ry - $cy)}]
        if {$cost <= $limit && ($best < 0 || $cost < $best_cost)} {
            set best $index
            set best_cost $cost
            set best_left $left
        }
        incr index
    }
    if {$best < 0} {
        error "spares: no free site for [$inst getName] within $window um of ($x, $y)"
    }
    lassign [lindex $stretches $best] row x0 x1
    $inst setOrient [$row getOrient]
    $inst setLocation $best_left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set parts {}
    if {$best_left - $x0 > 0} {
        lappend parts [list $row $x0 $best_left]
    }
    if {$x1 - ($best_left + $width) > 0} {
        lappend parts [list $row [expr {$best_left + $width}] $x1]
    }
    set stretches [lreplace $stretches $best $best {*}$parts]
}

proc spare_short_name {master} {
    regsub {^sg13g2_} $master {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

# Builds the clusters and writes their report. Every input of a spare is tied low, at most
# spare_tie_fanout inputs a tie cell, and the outputs stay open. Logic spares and ties are
# kept from repair; the flip-flops are not, because the clock tree builder stops on them.
proc place_spare_cells {report_file} {
    set points [spare_register_points]
    set reach $::spare_distance
    set ::spare_stretches [spare_free_stretches]
    set db [ord::get_db]
    set need 0.0
    set widest 0
    foreach {master_name count} $::spare_mix {
        set master [$db findMaster $master_name]
        set need [expr {$need + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set need [expr {$need * $::spare_free_share}]
    set centres [spare_centres $points $reach $::spare_grid_step 2.0 [spare_free_bins $::spare_stretches $::spare_grid_step $widest] $need]

    set tie_master [$db findMaster $::spare_tie_cell]
    set lines {}
    set total 0
    set area 0.0
    set cluster 0
    foreach centre $centres {
        lassign $centre cx cy
        set prefix [format "spare_c%02d" $cluster]

        # the free stretches within reach of the centre
        set near [dbu [expr {$::spare_cluster_reach + 10.0}]]
        set ::spare_local {}
        set outside {}
        foreach stretch $::spare_stretches {
            lassign $stretch row x0 x1
            set ry [[$row getBBox] yMin]
            if {abs($ry - [dbu $cy]) <= $near && $x1 >= [dbu $cx] - $near && $x0 <= [dbu $cx] + $near} {
                lappend ::spare_local $stretch
            } else {
                lappend outside $stretch
            }
        }

        set inputs {}
        set cells {}
        set counts [dict create]
        foreach {master_name count} $::spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name in the library"
            }
            for {set n 0} {$n < $count} {incr n} {
                set kind [spare_short_name $master_name]
                set inst [odb::dbInst_create [block] $master ${prefix}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
                dict incr counts $kind
                lappend cells $inst
            }
        }
        # widest first, so that the flip-flops sit nearest the centre
        foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
            spare_place $inst $cx $cy $::spare_cluster_reach
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
        }

        # ties next to the cells they feed
        set ties 0
        for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
            set group [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]]
            set xs {}
            set ys {}
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            set tie [odb::dbInst_create [block] $tie_master ${prefix}_tielo_$ties]
            spare_place $tie [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
                $::spare_cluster_reach
            set net [odb::dbNet_create [block] ${prefix}_tie_$ties]
            [$tie findITerm $::spare_tie_pin] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $tie
            incr ties
        }
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }

        set ::spare_stretches [concat $outside $::spare_local]

        set cluster_area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        lappend lines [format "%s  centre (%.1f, %.1f)  %d cells, %d tied inputs on %d ties, %.0f um2" \
            $prefix $cx $cy [llength $cells] [llength $inputs] $ties $cluster_area]
        incr total [llength $cells]
        set area [expr {$area + $cluster_area}]
        incr cluster
    }

    # farthest register from its nearest cluster centre
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set nearest inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
    set summary [list "spares: $cluster clusters, $total cells, [format %.0f $area] um2" \
        "spares: [llength $points] registers, the farthest [format %.1f $worst] um from its nearest cluster centre\
(spare_distance $::spare_distance um, cells within $::spare_cluster_reach um of their centre)"]
    set report [open $report_file w]
    puts $report [join [concat $summary $lines] "\n"]
    close $report
    puts [join [concat $summary $lines] "\n"]
}
