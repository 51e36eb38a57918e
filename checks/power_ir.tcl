# Power and static IR drop at the typical corner

set work $::env(POWER_WORK)
set result_file [open $work/power_ir.tsv w]
proc result {args} {
    puts $::result_file [join $args "\t"]
    flush $::result_file
}

# views and layout
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    result parasitics "read from $::env(POWER_SPEF)"
} else {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    write_spef $work/typical.spef
    read_spef $work/typical.spef
    result parasitics "extracted with $::env(POWER_RCX_RULES)"
}

# Activity. The simulator writes one entry per net of the netlist, and read_saif takes entries
# per pin, so every net's entry is copied to each cell pin and port on it. Supply nets stay out,
# because the power report does not count their pins.
set scope [split $::env(POWER_SCOPE) /]
set stack {}
set nets {}
set header {}
set activity [open $::env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((TIMESCALE|DURATION) [^()]*\)$} $line]} {
        lappend header $line
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend stack $name
    } elseif {$line eq "(NET"} {
        lappend stack NET
    } elseif {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
    } elseif {$stack eq [concat $scope NET] && [regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name values]} {
        lappend nets [string map {\\ {}} $name] $values
    }
}
close $activity
if {[llength $header] != 2} {
    error "$::env(POWER_ACTIVITY) has no TIMESCALE and DURATION"
}
result activity_time {*}$header

# toggles of each clock's source in the activity, which show the period that the run had
set toggles [dict create]
foreach {name values} $nets {
    if {[regexp {\(TC (\d+)\)} $values -> count]} {
        dict set toggles $name $count
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set count [expr {[dict exists $toggles $port] ? [dict get $toggles $port] : "none"}]
        result clock [get_name $clock] [get_property $clock period] $port $count
    }
}

set per_instance [dict create]
set port_entries {}
set unknown 0
foreach {name values} $nets {
    # The layout keeps brackets in flat names escaped, as DEF writes them.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        incr unknown
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict lappend per_instance [[$iterm getInst] getName] "([[$iterm getMTerm] getName] $values)"
    }
    foreach bterm [$net getBTerms] {
        lappend port_entries "([$bterm getName] $values)"
    }
}
result activity_nets [expr {[llength $nets] / 2}] $unknown

set pin_activity $work/pin_activity.saif
set saif [open $pin_activity w]
puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $saif [join $header \n]
foreach name $scope {
    puts $saif "(INSTANCE $name"
}
if {$port_entries ne {}} {
    puts $saif "(NET\n[join $port_entries \n]\n)"
}
dict for {instance entries} $per_instance {
    puts $saif "(INSTANCE $instance\n(NET\n[join $entries \n]\n)\n)"
}
puts $saif [string repeat ")\n" [expr {[llength $scope] + 1}]]
close $saif
read_saif -scope $::env(POWER_SCOPE) $pin_activity

# power
report_activity_annotation > $work/annotation.rpt
report_power > $work/power.rpt

# Static IR drop, fed at the core supply pads only. The solver ties each source to the nearest
# node on the top routing layer and accepts any location, so a source off the pads would still
# give a result. Each source therefore sits on the pad pin's top-layer shape nearest the core
# (in the pad's own frame the bond side is at y = 0), and the wrapper checks that every fed pad
# then reads the source voltage. The VSS pad's pin reaches the top layer only at its bond edge,
# so VSS is fed there.
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]
foreach {net_name master voltage} [list VDD sg13g2_IOPadVdd $::env(POWER_SUPPLY) VSS sg13g2_IOPadVss 0.0] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "the layout has no net $net_name"
    }
    set sources [open $work/$net_name.vsrc w]
    foreach pad [$block getInsts] {
        if {[[$pad getMaster] getName] ne $master} {
            continue
        }
        set supply_pin {}
        foreach iterm [$pad getITerms] {
            if {[$iterm getNet] eq $net} {
                set supply_pin $iterm
            }
        }
        if {$supply_pin eq {}} {
            error "[$pad getName] has no pin on $net_name"
        }
        set best {}
        foreach mpin [[$supply_pin getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $top_layer && ($best eq {} || [$box yMax] > [$best yMax])} {
                    set best $box
                }
            }
        }
        if {$best eq {}} {
            error "[$pad getName] has no pin shape on $top_layer"
        }
        set corners {}
        foreach {x y} [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]] {
            set point [odb::new_Point $x $y]
            [$pad getTransform] apply $point
            lappend corners [$point getX] [$point getY]
        }
        lassign $corners x0 y0 x1 y1
        set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
        set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
        set size [ord::dbu_to_microns [expr {min(abs($x1 - $x0), abs($y1 - $y0))}]]
        puts $sources "$x,$y,$size,$voltage"
        result source $net_name [$pad getName] [[$supply_pin getMTerm] getName] $x $y $size
    }
    close $sources

    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -vsrc $work/$net_name.vsrc -voltage_file $work/$net_name.voltage.csv \
        -error_file $work/$net_name.errors.rpt
    result analyzed $net_name $voltage
}

result done
close $result_file
