# Shared set-up of the layout stages

source $::env(FLOW_SETTINGS)

proc read_views {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::env(FLOW_RC)
}

# Supply rules: core, SRAM and PHY pins on VDD and VSS, the pad ring's own rails, and the PHY's
# analog supply on VDDA and VSSA between its analog pads and its south pins only.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
    add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    add_global_connection -net VDDA -inst_pattern "^$::phy_instance\$" -pin_pattern {^VDDA$} -power
    add_global_connection -net VSSA -inst_pattern "^$::phy_instance\$" -pin_pattern {^VSSA$} -ground
    global_connect

    # The analog supply pads hold signal pins, which the rules above pass over: padres goes to
    # VDDA or VSSA, and the bond side to a net of its own (VDDA_PAD, VSSA_PAD). Synthesis leaves
    # these pins open or tied low, and no other cell may drive them.
    foreach inst [[block] getInsts] {
        if {![regexp {^pad_(vdda|vssa)_} [$inst getName] -> supply]} {
            continue
        }
        set supply [string toupper $supply]
        set type [expr {$supply eq "VDDA" ? "POWER" : "GROUND"}]
        foreach {pin name} [list padres $supply pad ${supply}_PAD] {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] eq $name} {
                continue
            }
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    set master [[[$other getInst] getMaster] getName]
                    if {$other ne $iterm && [[$other getMTerm] getIoType] ne "INPUT" && ![regexp {^sg13g2_(tie|IOPadAnalog)} $master]} {
                        error "[$inst getName]/$pin is on [$net getName], which [[$other getInst] getName] drives"
                    }
                }
                $iterm disconnect
                if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            set target [[block] findNet $name]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create [block] $name]
                $target setSpecial
                $target setSigType $type
            }
            $iterm connect $target
        }
    }
}

proc load_stage {} {
    read_views
    read_db $::env(FLOW_IN)
    read_constraints
}

proc save_stage {name} {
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
