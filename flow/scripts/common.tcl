# Shared set-up of the layout stages

source $::env(FLOW_SETTINGS)

# Views of the cells: the slow corner alone, or both corners from the clock tree on, where the
# scenes pick their libraries.
proc read_views {{corners slow}} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    set libs $::env(FLOW_LIBS)
    if {$corners ne "slow"} {
        lappend libs {*}$::env(FLOW_FAST_LIBS)
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# The flow's constraints leave scan_en free (see the functional SDC).
proc read_constraints {} {
    set ::flow_scan_free 1
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::env(FLOW_RC)
}

# Both modes at both corners: functional with the flow's constraints, and shift as sign-off
# reads it, so that the paths of test mode (the ring on clk_ref, the chains through it, the
# open clock gates) get their hold repair too.
proc read_mode_constraints {} {
    set ::flow_scan_free 1
    foreach sdc $::env(FLOW_SDC) {
        read_sdc -mode func $sdc
    }
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    source $::env(FLOW_RC)
}

proc define_scenes {} {
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_LIBS)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
    }
}

proc propagate_clocks {} {
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Worst setup and hold of each scene, and the totals over all
proc timing_summary {file} {
    set report [open $file w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach {kind delay} {setup max hold min} {
            tee -variable ::summary_text -quiet [list report_checks -path_delay $delay -scenes $scene -format slack_only]
            set worst {}
            foreach line [split $::summary_text "\n"] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack] && ($worst eq {} || $slack < [lindex $worst 1])} {
                    set worst [list $group $slack]
                }
            }
            puts $report [format "%-11s %-6s %s" $scene $kind $worst]
        }
    }
    close $report
    tee -file $file -append -quiet {report_wns -max}
    tee -file $file -append -quiet {report_tns -max}
    tee -file $file -append -quiet {report_worst_slack -min}
    tee -file $file -append -quiet {report_tns -min}
    puts [read [open $file]]
}

# Supply rules: core, SRAM and PHY pins on VDD and VSS, the pad ring's own rails, and the PHY's
# analog supply on VDDA and VSSA between its analog pads and its south pins only.
proc connect_supplies {} {
    # VDDA and VSSA arrive from the netlist as signal nets on chip ports of the same names
    foreach {name type} {VDDA POWER VSSA GROUND} {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getBTermCount] != 1} {
            error "the netlist has no $name port"
        }
        $net setSpecial
        $net setSigType $type
    }

    add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
    add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    add_global_connection -net VDDA -inst_pattern "^$::phy_instance\$" -pin_pattern {^VDDA$} -power
    add_global_connection -net VSSA -inst_pattern "^$::phy_instance\$" -pin_pattern {^VSSA$} -ground
    global_connect

    # analog supply pads on their supply nets
    foreach inst [[block] getInsts] {
        if {![regexp {^pad_(vdda|vssa)_} [$inst getName] -> supply]} {
            continue
        }
        set net [[$inst findITerm pad] getNet]
        if {$net eq "NULL" || [$net getName] ne [string toupper $supply]} {
            error "[$inst getName]/pad is not on [string toupper $supply]"
        }
    }

    # Every analog pad's padres stays open, on a net of its own that repair leaves alone. Its
    # Liberty gives padres a pad's capacitance, which repair would otherwise buffer.
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_IOPadAnalog"} {
            continue
        }
        set iterm [$inst findITerm padres]
        set name [$inst getName]_padres
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $name} {
            continue
        }
        if {$net ne "NULL"} {
            $iterm disconnect
            if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set open [odb::dbNet_create [block] $name]
        $iterm connect $open
        $open setDoNotTouch 1
    }
}

proc load_stage {{corners slow}} {
    read_views $corners
    read_db $::env(FLOW_IN)
    if {$corners eq "slow"} {
        read_constraints
        return
    }
    read_mode_constraints
    define_scenes
    propagate_clocks
}

# The supply rules, the pad ring and the power grid turn the ports of VDDA and VSSA into supply
# ports, which the written Verilog leaves out. They go back to signal ports before each save, so that every
# netlist of the layout has them as the RTL does.
proc save_stage {name} {
    foreach net {VDDA VSSA} {
        foreach bterm [[[block] findNet $net] getBTerms] {
            $bterm setSigType SIGNAL
        }
    }
    write_db $::env(FLOW_OUT)/$name.odb
    write_def $::env(FLOW_OUT)/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The SRAM macro of a wrapper instance such as ACC0 (its macro is "mem" inside the wrapper).
proc find_sram {tag} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${tag}\[./\]mem$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM for $tag, found [llength $found]"
    }
    return [lindex $found 0]
}

# Pad cells are the kit cells inside the pad wrappers (pad_clk_ref.io_cell), by wrapper name.
proc pad_cells {} {
    set pads [dict create]
    foreach inst [[block] getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            regsub {[./].*$} [$inst getName] {} name
            dict set pads $name $inst
        }
    }
    return $pads
}

# Side of an instance that its signal pins lie on, from the placed pin shapes.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {S 0 N 0 W 0 E 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict incr sums S [expr {abs($y - [$box yMin]) < 2000}]
        dict incr sums N [expr {abs($y - [$box yMax]) < 2000}]
        dict incr sums W [expr {abs($x - [$box xMin]) < 2000}]
        dict incr sums E [expr {abs($x - [$box xMax]) < 2000}]
    }
    set best S
    dict for {side count} $sums {
        if {$count > [dict get $sums $best]} {
            set best $side
        }
    }
    return $best
}

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to a window
proc union_area {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set clipped {}
    set xs [list $wx0 $wx1]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $wx0)}]
        set y0 [expr {max($y0, $wy0)}]
        set x1 [expr {min($x1, $wx1)}]
        set y1 [expr {min($y1, $wy1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
        }
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $clipped {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $top} {
                continue
            }
            set covered [expr {$covered + $y1 - max($y0, $top)}]
            set top $y1
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# What the layout keeps free of cells: the macros and the placement blockages of their halos
# and of the PHY keep-out, as rectangles in um
proc blocked_layout {} {
    set rects {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        lappend rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    return $rects
}

# The halo applied on each side of a macro: how far the blockages that enclose it reach out
# from the middle of that edge
proc applied_halos {inst} {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    set halos [dict create N 0.0 S 0.0 E 0.0 W 0.0]
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set b [$blockage getBBox]
        lassign [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]] bx0 by0 bx1 by1
        if {$bx0 > $x0 || $by0 > $y0 || $bx1 < $x1 || $by1 < $y1} {
            continue
        }
        foreach {side px py reach} [list N $xm [expr {$y1 + 0.01}] [expr {$by1 - $y1}] S $xm [expr {$y0 - 0.01}] [expr {$y0 - $by0}] \
            E [expr {$x1 + 0.01}] $ym [expr {$bx1 - $x1}] W [expr {$x0 - 0.01}] $ym [expr {$x0 - $bx0}]] {
            if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1 && $reach > [dict get $halos $side]} {
                dict set halos $side $reach
            }
        }
    }
    return $halos
}

# Regions of the floorplan from the placed SRAMs: the band beside the PHY under the west stack,
# the spine between the stacks, the channel of each facing pair, and the fitter's band above
# the east stack
proc floor_regions {} {
    set core [[block] getCoreArea]
    set cx0 [microns [$core xMin]]
    set cy0 [microns [$core yMin]]
    set cx1 [microns [$core xMax]]
    set cy1 [microns [$core yMax]]
    set boxes [dict create]
    foreach tag [concat {*}$::stack_pairs] {
        set box [[find_sram $tag] getBBox]
        dict set boxes $tag [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    lassign $::stack_pairs west east
    set west_x1 [tcl::mathfunc::max {*}[lmap tag $west {lindex [dict get $boxes $tag] 2}]]
    set west_y0 [tcl::mathfunc::min {*}[lmap tag $west {lindex [dict get $boxes $tag] 1}]]
    set east_x0 [tcl::mathfunc::min {*}[lmap tag $east {lindex [dict get $boxes $tag] 0}]]
    set east_y1 [tcl::mathfunc::max {*}[lmap tag $east {lindex [dict get $boxes $tag] 3}]]
    set regions [dict create band [list $cx0 $cy0 $west_x1 $west_y0] spine [list $west_x1 $cy0 $east_x0 $cy1] \
        fitter_band [list $east_x0 $east_y1 $cx1 $cy1]]
    foreach pairs $::stack_pairs {
        foreach {south north} $pairs {
            lassign [dict get $boxes $south] x0 - x1 y0
            lassign [dict get $boxes $north] - y1
            dict set regions channel_${south}_$north [list $x0 $y0 $x1 $y1]
        }
    }
    return $regions
}

# Standard cells that count toward utilization: no fillers and no decaps
proc counted_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]}]
}

# Density of each region: its counted cells over its area less what the layout blocks there.
# Returns lines of a table, the last for the whole core.
proc region_density {} {
    set regions [floor_regions]
    set blocked [blocked_layout]
    set used [dict create]
    dict for {name rect} $regions {
        dict set used $name 0.0
    }
    dict set used other 0.0
    foreach inst [[block] getInsts] {
        if {![counted_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
        set home other
        dict for {name rect} $regions {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set home $name
                break
            }
        }
        dict set used $home [expr {[dict get $used $home] + $area}]
    }
    set core [[block] getCoreArea]
    set core_rect [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    lassign $core_rect cx0 cy0 cx1 cy1
    set core_free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked $core_rect]}]
    set lines [list [format "%-24s %12s %12s %8s" region cells_um2 free_um2 density]]
    set total_used 0.0
    set total_free 0.0
    dict for {name rect} $regions {
        lassign $rect x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $blocked $rect]}]
        set area [dict get $used $name]
        set total_used [expr {$total_used + $area}]
        set total_free [expr {$total_free + $free}]
        lappend lines [format "%-24s %12.0f %12.0f %8s" $name $area $free \
            [expr {$free > 0 ? [format %.3f [expr {$area / $free}]] : "-"}]]
    }
    set area [dict get $used other]
    set free [expr {$core_free - $total_free}]
    lappend lines [format "%-24s %12.0f %12.0f %8s" other $area $free \
        [expr {$free > 1 ? [format %.3f [expr {$area / $free}]] : "-"}]]
    set total_used [expr {$total_used + $area}]
    lappend lines [format "%-24s %12.0f %12.0f %8.3f" core $total_used $core_free [expr {$total_used / $core_free}]]
    return $lines
}
