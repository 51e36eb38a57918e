# Power recovery on the routed chip

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)
set started [clock seconds]

# Typical scene for the power figure. Its libraries are filed under func_slow, where the
# scene's own library list still decides the timing.
foreach lib $::env(FLOW_TYP_LIBS) {
    read_liberty -corner func_slow $lib
}
define_scene func_typ -mode func -liberty $::env(FLOW_TYP_LIBS)

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Figures of the layout
proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        if {[counted_cell $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Power at typical with the default activity, by group
proc typical_power {} {
    tee -variable ::power_text -quiet {report_power -scene func_typ -digits 4}
    set groups {}
    foreach line [split $::power_text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            dict set groups $group $watts
        }
    }
    if {[dict size $groups] != 6} {
        error "report_power gave no complete table"
    }
    return $groups
}

# Worst slack at the PHY pins: its inputs end paths, its outputs start them.
proc phy_slacks {} {
    set inputs [get_pins -filter "direction == input" $::phy_instance/*]
    set outputs [get_pins -filter "direction == output" $::phy_instance/*]
    set result {}
    foreach scene {func_slow func_fast} {
        foreach {kind delay} {setup max hold min} {
            set worst {}
            foreach end [concat [find_timing_paths -to $inputs -path_delay $delay -scenes $scene -group_path_count 1000] \
                [find_timing_paths -through $outputs -path_delay $delay -scenes $scene -group_path_count 1000]] {
                set slack [get_property $end slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq {}} {
                error "no timed path at the pins of $::phy_instance in $scene"
            }
            dict set result $scene.$kind $worst
        }
    }
    return $result
}

proc drc_count {file} {
    tee -variable ::drc_text -quiet [list drt::check_drc -output_file $file]
    if {![regexp {check_drc: ([0-9]+) violation} $::drc_text -> count]} {
        error "check_drc gave no count"
    }
    return $count
}

# Timing on extracted wires and on the global-route estimate, with the other figures. The
# layer values are read again before the estimate, because extraction and the router leave
# their own behind, and a later session of the saved layout starts from these values.
proc figures {tag} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
    timing_summary $::out/summary_extracted_$tag.rpt
    source $::env(FLOW_RC)
    estimate_parasitics -global_routing
    timing_summary $::out/summary_$tag.rpt
    return [dict create area [cell_area] power [typical_power] phy [phy_slacks] drc [drc_count $::out/drc_check_$tag.rpt]]
}

set before [figures before]

# No path may become the chip's worst: the floor is at least the worst setup slack at slow.
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack] 0] slack]
set recovery_setup_floor [expr {max($recovery_setup_floor, $worst_setup)}]
puts [format "setup floor %.3f ns (worst setup slack before recovery %.3f ns)" $recovery_setup_floor $worst_setup]

# Cells that stay as they are
set keep [dict create]
proc keep {inst reason} {
    if {![dict exists $::keep [$inst getName]]} {
        dict set ::keep [$inst getName] $reason
    }
}

# Spare cells wait for a fix, and decaps are no design cells, though the kit gives decap_8 a
# smaller size.
foreach inst [[block] getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        keep $inst spare
    } elseif {[string match sg13g2_decap* [[$inst getMaster] getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
        keep $inst decap_fill
    }
}

# macros, pads, physical cells and what was marked before
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isDoNotTouch]} {
        keep $inst macro_pad
    }
}

# Clock network and marked nets: every cell that drives a clock net (gates and muxes among
# them) or a net marked dont_touch
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set reason clock_tree
    } elseif {[$net isDoNotTouch]} {
        set reason marked_net
    } else {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            keep [$iterm getInst] $reason
        }
    }
}

# hold cells
foreach inst [[block] getInsts] {
    if {[regexp $recovery_hold_cells [$inst getName]]} {
        keep $inst hold_cell
    }
    foreach pattern $recovery_delay_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            keep $inst hold_cell
        }
    }
}

# reset and scan enable trees, from each root through buffers to the sinks
proc tree_cell {inst} {
    foreach pattern $::recovery_tree_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach root $recovery_tree_roots {
    lassign [split $root /] inst_name pin_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "no tree root $root"
    }
    set nets [list [[$inst findITerm $pin_name] getNet]]
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || ![tree_cell $sink]} {
                continue
            }
            keep $sink reset_scan_tree
            incr count
            foreach output [$sink getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "recovery: $count tree cells below $root"
}

# PHY boundary: the registers with a path to or from the PHY pins, and the cells between
set phy_cells {}
foreach pin [get_pins -filter "direction == output" $phy_instance/*] {
    lappend phy_cells {*}[get_fanout -from $pin -only_cells]
}
foreach pin [get_pins -filter "direction == input" $phy_instance/*] {
    lappend phy_cells {*}[get_fanin -to $pin -only_cells]
}
foreach cell $phy_cells {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
        keep $inst phy_boundary
    }
}

# Worst setup and hold slack over every scene at the pins of a cell, and for hold also at the
# drivers of its inputs, whose paths get faster when the cell's input capacitance drops.
proc pin_slacks {inst} {
    set setup {}
    set hold {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend pins [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
                }
            }
        }
        foreach pin $pins {
            set max [get_property $pin slack_max]
            set min [get_property $pin slack_min]
            if {[string is double -strict $max] && ($setup eq {} || $max < $setup)} {
                set setup $max
            }
            if {[string is double -strict $min] && ($hold eq {} || $min < $hold)} {
                set hold $min
            }
        }
    }
    return [list $setup $hold]
}

foreach inst [[block] getInsts] {
    if {[dict exists $keep [$inst getName]]} {
        continue
    }
    lassign [pin_slacks $inst] setup hold
    if {$setup ne {} && $setup < $recovery_setup_floor} {
        keep $inst setup_floor
    } elseif {$hold ne {} && $hold < $recovery_hold_floor} {
        keep $inst hold_floor
    }
}

# Smaller sizes of the same function: the same name up to the drive strength, and the same pins
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base drive] && [get_lib_cells -quiet */[$master getName]] ne {}} {
            dict lappend sizes $base [list $drive $master]
        }
    }
}

proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc smaller_sizes {inst} {
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base drive] || ![dict exists $::sizes $base]} {
        return {}
    }
    set found {}
    foreach size [lsort -integer -decreasing -index 0 [dict get $::sizes $base]] {
        lassign $size other smaller
        if {$other < $drive && [pin_names $smaller] eq [pin_names $master]} {
            lappend found [$smaller getName]
        }
    }
    return $found
}

# Slew and load limits on the nets that a cell drives
# A downsized cell's nets keep a share of their slew and capacitance limits in hand, because
# extraction can read far more load than the global-route estimate.
proc limits_met {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            tee -variable ::limit_text -quiet [list report_check_types -max_slew -max_capacitance -net [[$iterm getNet] getName]]
            foreach line [split $::limit_text "\n"] {
                if {[regexp {^\S+\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\S+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
                    if {$value > $::recovery_limit_share * $limit} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

proc limit_violations {} {
    tee -variable ::limit_text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set pins {}
    foreach line [split $::limit_text "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc size_to {inst master} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# Downsizing, the cells with most setup slack first. Each step down is timed and taken back
# if it breaks a floor or a limit.
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set violations_before [limit_violations]
set candidates {}
foreach inst [[block] getInsts] {
    if {![dict exists $keep [$inst getName]] && [smaller_sizes $inst] ne {}} {
        set setup [lindex [pin_slacks $inst] 0]
        lappend candidates [list [expr {$setup eq {} ? 1e9 : $setup}] $inst]
    }
}

global_route -start_incremental
set changed [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set original [[$inst getMaster] getName]
    set current $original
    foreach smaller [smaller_sizes $inst] {
        size_to $inst $smaller
        lassign [pin_slacks $inst] setup hold
        if {($setup ne {} && $setup < $recovery_setup_floor) || ($hold ne {} && $hold < $recovery_hold_floor) || ![limits_met $inst]} {
            size_to $inst $current
            break
        }
        set current $smaller
    }
    if {$current ne $original} {
        dict set changed [$inst getName] [list $original $current]
    }
}
puts "recovery: [dict size $changed] of [llength $candidates] candidates resized"

foreach pin [limit_violations] {
    if {$pin ni $violations_before} {
        error "recovery broke a slew, load or fanout limit at $pin"
    }
}

# Legalize the resized cells alone
set statuses [dict create]
foreach inst [[block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set places [dict create]
dict for {name pair} $changed {
    dict set places $name [[[block] findInst $name] getLocation]
}
detailed_placement
dict for {name status} $statuses {
    [[block] findInst $name] setPlacementStatus $status
}
set moved 0
dict for {name place} $places {
    if {[[[block] findInst $name] getLocation] ne $place} {
        incr moved
    }
}
check_placement -verbose -report_file_name $out/check_placement.rpt

# Wires of the resized cells' nets, whose pins have new shapes
set nets [dict create]
dict for {name pair} $changed {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "recovery: $moved cells moved, [dict size $nets] nets to route again"

global_route -end_incremental
tee -variable route_text [list detailed_route -output_drc $out/drc.rpt -droute_end_iter $drt_iterations \
    -droute_time_limit $drt_time_limit -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
set counts [regexp -all -inline {Number of violations = [0-9]+} $route_text]
if {![regexp {([0-9]+)$} [lindex $counts end] -> route_violations]} {
    error "the detailed route gave no violation count"
}
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
connect_supplies

# Every kept cell has its own master still, and only the router may have added cells.
set added {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    } elseif {[dict exists $keep $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
        error "kept cell $name changed to [[$inst getMaster] getName]"
    }
}

set after [figures after]
set runtime [expr {[clock seconds] - $started}]

# Report
proc scene_slacks {file} {
    set slacks [dict create]
    set summary [open $file]
    foreach line [split [read $summary] "\n"] {
        if {[regexp {^(\S+)\s+(setup|hold)\s+\S+\s+(-?[0-9.]+)$} $line -> scene kind slack]} {
            dict set slacks $scene.$kind $slack
        }
    }
    close $summary
    if {[dict size $slacks] != 8} {
        error "$file lacks a scene"
    }
    return $slacks
}

set report [open $out/recovery.rpt w]
puts $report "Power recovery on the routed chip\n"
puts $report [format "%-40s %8d" "cells resized" [dict size $changed]]
puts $report [format "%-40s %8d" "candidates" [llength $candidates]]
puts $report [format "%-40s %8d" "resized cells moved by legalization" $moved]
puts $report [format "%-40s %8d" "nets routed again" [dict size $nets]]
puts $report [format "%-40s %8d" "cells added by the router" [llength $added]]
puts $report [format "%-40s %8d" "runtime (s)" $runtime]

puts $report "\nResized cells by master\n"
set moves [dict create]
dict for {name pair} $changed {
    dict incr moves [join $pair " -> "]
}
foreach move [lsort [dict keys $moves]] {
    puts $report [format "  %-40s %6d" $move [dict get $moves $move]]
}

puts $report "\nKept cells by reason, and those of them that have a smaller size\n"
set reasons [dict create]
set smaller [dict create]
dict for {name reason} $keep {
    # The router refills the gaps round the diodes that it adds, so a kept decap can be gone.
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        dict incr reasons "$reason (gone)"
        dict incr smaller "$reason (gone)" 0
        continue
    }
    dict incr reasons $reason
    dict incr smaller $reason [expr {[smaller_sizes $inst] ne {}}]
}
dict for {reason number} $reasons {
    puts $report [format "  %-40s %6d %6d" $reason $number [dict get $smaller $reason]]
}

puts $report [format "\n%-40s %12s %12s" "" before after]
puts $report [format "%-40s %12.0f %12.0f" "standard-cell area (um2)" [dict get $before area] [dict get $after area]]
puts $report [format "%-40s %12d %12d" "DRC violations (check_drc)" [dict get $before drc] [dict get $after drc]]
puts $report [format "%-40s %12s %12d" "router violations" - $route_violations]
puts $report [format "%-40s %12s %12d" "antenna violations" - $antenna_violations]

foreach {title tag} {"global-route estimate" "" "extracted wires" extracted_} {
    set slacks_before [scene_slacks $out/summary_${tag}before.rpt]
    set slacks_after [scene_slacks $out/summary_${tag}after.rpt]
    puts $report "\nWorst slack (ns), $title\n"
    dict for {key slack} $slacks_before {
        puts $report [format "  %-38s %12.2f %12.2f" $key $slack [dict get $slacks_after $key]]
    }
}

puts $report "\nWorst slack at the PHY pins (ns), global-route estimate\n"
dict for {key slack} [dict get $before phy] {
    puts $report [format "  %-38s %12.3f %12.3f" $key $slack [dict get $after phy $key]]
}

puts $report "\nPower at typical with default activity (mW), an indicator only\n"
dict for {group watts} [dict get $before power] {
    puts $report [format "  %-38s %12.3f %12.3f" $group [expr {$watts * 1e3}] [expr {[dict get $after power $group] * 1e3}]]
}
set core_before [expr {([dict get $before power Total] - [dict get $before power Pad]) * 1e3}]
set core_after [expr {([dict get $after power Total] - [dict get $after power Pad]) * 1e3}]
puts $report [format "  %-38s %12.3f %12.3f" "Total without pads" $core_before $core_after]
if {[llength $added]} {
    puts $report "\nCells added by the router\n"
    foreach line $added {
        puts $report "  $line"
    }
}
close $report
puts [read [open $out/recovery.rpt]]

save_stage recovery
write_verilog $out/recovery.v
