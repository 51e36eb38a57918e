# Decap cells

# Windows kept free of decap {x0 y0 x1 y1}, in um: a band beyond the halo of each SRAM's pin
# edge, and a square round every endpoint pin short of the hold reserve at the fast corner
proc decap_reserve {} {
    set windows {}
    set depth $::decap_reserve_depth
    foreach inst [[block] getInsts] {
        if {![string match $::decap_sram_masters [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
        set halos [applied_halos $inst]
        set side [pin_side $inst]
        set halo [dict get $halos $side]
        switch $side {
            S { lappend windows [list $x0 [expr {$y0 - $halo - $depth}] $x1 $y0] }
            N { lappend windows [list $x0 $y1 $x1 [expr {$y1 + $halo + $depth}]] }
            W { lappend windows [list [expr {$x0 - $halo - $depth}] $y0 $x0 $y1] }
            E { lappend windows [list $x1 $y0 [expr {$x1 + $halo + $depth}] $y1] }
        }
    }
    set srams [llength $windows]

    set half $::decap_reserve_half
    set ends [dict create]
    foreach scene {func_fast shift_fast} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::decap_hold_reserve] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    foreach pin [dict keys $ends] {
        set iterm [[block] findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend windows [list [expr {$x - $half}] [expr {$y - $::decap_reserve_rows}] [expr {$x + $half}] [expr {$y + $::decap_reserve_rows}]]
    }
    return [list $windows $srams [dict size $ends]]
}

proc decap_overlaps {box rects} {
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
            return 1
        }
    }
    return 0
}

# Total decap capacitance of the layout, pF
proc decap_total {} {
    set total 0.0
    set count 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::decap_cells $master]} {
            set total [expr {$total + [dict get $::decap_cells $master]}]
            incr count
        }
    }
    return [list $count $total]
}

# Decaps where the static drop is largest, then none in the reserve or a blocked place
proc insert_decaps {reserve report_file} {
    lassign $reserve windows srams ends
    analyze_power_grid -net $::decap_net
    insert_decap -target_cap $::decap_target -cells $::decap_cells -net $::decap_net
    lassign [decap_total] placed_count placed_cap

    set blocked [blocked_layout]
    set removed 0
    foreach inst [[block] getInsts] {
        if {![dict exists $::decap_cells [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[decap_overlaps $box $windows] || [decap_overlaps $box $blocked]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    lassign [decap_total] count cap
    set lines [list \
        [format "decap: target %.0f pF, %d cells of %.0f pF inserted" $::decap_target $placed_count $placed_cap] \
        [format "decap: %d removed from the reserve (%d SRAM pin edges, %d endpoints under %.2f ns of hold at fast)" \
            $removed $srams $ends $::decap_hold_reserve] \
        [format "decap: %d cells, %.0f pF (estimated cell capacitance)" $count $cap]]
    set report [open $report_file w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
}
