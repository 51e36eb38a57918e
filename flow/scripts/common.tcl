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
