# Metal-only ECO of release 1.4 on revision C's finished database

source $::env(FLOW_SCRIPTS)/common.tcl

set phase $::env(ECO_PHASE)
set out $::env(FLOW_OUT)

proc read_mapping {file} {
    set rows {}
    set handle [open $file]
    set header {}
    while {[gets $handle line] >= 0} {
        if {$line eq {} || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        if {$header eq {}} {
            set header $fields
            if {$header ne {instance master cluster pin net}} {
                error "mapping $file: header is '$header'"
            }
            continue
        }
        if {[llength $fields] != 5} {
            error "mapping $file: cannot read '$line'"
        }
        lappend rows $fields
    }
    close $handle
    return $rows
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set transform [[$iterm getInst] getTransform]
            set rect [$box getBox]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL"} {
                set name [[[$shape getTechVia] getBottomLayer] getName]/[[[$shape getTechVia] getTopLayer] getName]
            } else {
                set name [[[$shape getVia] getBottomLayer] getName]/[[[$shape getVia] getTopLayer] getName]
            }
        } else {
            set name [[$shape getTechLayer] getName]
        }
        dict incr layers $name
    }
    return [lsort [dict keys $layers]]
}

# a net's wire shapes within a box, vias as their boxes: {layer x1 y1 x2 y2}
proc net_shapes {net box} {
    lassign $box wx1 wy1 wx2 wy2
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set result {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape xMax] < $wx1 || [$shape xMin] > $wx2 || [$shape yMax] < $wy1 || [$shape yMin] > $wy2} {
            continue
        }
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            foreach part [$via getBoxes] {
                lappend result [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        } else {
            lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $result
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc finish_phase {text} {
    puts "eco2 $::phase: $text"
    exit 0
}

proc stop {text} {
    puts "eco2 $::phase: FAIL $text"
    exit 1
}

if {$phase eq "edit"} {
    read_views
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set rows [read_mapping $::env(ECO_MAPPING)]
    set fanout_limit $::env(ECO_FANOUT_LIMIT)

    # every mapped cell and net, as revision C holds them
    set report [open $out/mapping.rpt w]
    set touched {}
    set created {}
    foreach row $rows {
        lassign $row name master cluster pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "no instance $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            stop "$name is [[$inst getMaster] getName], the mapping says $master"
        }
        set spare [string match spare_* $name]
        if {$spare && ![string match "spare_c${cluster}_*" $name]} {
            stop "$name is not in cluster $cluster"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "$name has no pin $pin"
        }
        set old [$iterm getNet]
        set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
        if {$spare && [$iterm isInputSignal] && ($old eq "NULL" || ![string match spare_c${cluster}_tie_* $old_name])} {
            stop "$name/$pin is on $old_name, not on a tie net of its cluster"
        }
        if {$spare && [$iterm isOutputSignal] && $old ne "NULL"} {
            stop "$name/$pin drives $old_name, a spare output must be open"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco2_* $net_name]} {
                stop "no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            lappend created $net_name
        } elseif {[lsearch $touched $net_name] < 0 && [lsearch $created $net_name] < 0} {
            lappend touched $net_name
        }
        puts $report [format "%-46s %-16s %-3s %-20s -> %s" $name $master $pin $old_name $net_name]
    }

    # dont_touch off the used spares and their tie nets
    foreach row $rows {
        lassign $row name master cluster pin net_name
        set inst [$block findInst $name]
        set old [[$inst findITerm $pin] getNet]
        if {[string match spare_* $name]} {
            $inst setDoNotTouch 0
        }
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
        }
    }

    # unhook from ties and old D nets, hook to the mapped nets
    set cuts [open $out/cuts.tsv w]
    set branches [open $out/branches.tsv w]
    set cut_nets {}
    foreach row $rows {
        lassign $row name master cluster pin net_name
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            foreach box [pin_boxes $iterm] {
                puts $cuts [join [list cut [$old getName] $name $pin {*}$box] "\t"]
            }
            if {[lsearch $cut_nets [$old getName]] < 0} {
                lappend cut_nets [$old getName]
            }
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        $iterm connect $net
        set kind [expr {[lsearch $created $net_name] >= 0 ? "new" : "tap"}]
        puts $branches [join [list $net_name $kind $name $pin] "\t"]
    }

    # the pins that each cut net keeps
    foreach net_name $cut_nets {
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] < 2} {
            stop "$net_name keeps [llength [$net getITerms]] pins"
        }
        foreach iterm [$net getITerms] {
            foreach box [pin_boxes $iterm] {
                puts $cuts [join [list keep $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$box] "\t"]
            }
        }
    }
    close $cuts
    close $branches

    # loads within the limit, one driver each
    foreach net_name [concat $touched $created] {
        set net [$block findNet $net_name]
        set loads [load_count $net]
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$loads > $fanout_limit || $drivers != 1} {
            stop "$net_name has $loads loads and $drivers drivers"
        }
    }

    # layers of the touched nets in revision C
    puts $report "\nnet layers in revision C"
    foreach net_name $touched {
        set net [$block findNet $net_name]
        puts $report [format "%-24s %2d loads  %s" $net_name [load_count $net] [join [wire_layers $net] { }]]
    }
    close $report
    puts [read [open $out/mapping.rpt]]

    # A DEF keeps no dont_touch marks, so the finish session sets them again from this list.
    set marks [open $out/dont_touch.txt w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $marks "inst [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $marks "net [$net getName]"
        }
    }
    close $marks

    write_def $out/edit.def
    finish_phase "[llength $rows] pins hooked, [llength $created] new nets, [llength $touched] nets tapped"
}

# A session of its own for the new branches. Every existing wire in a window round the new pins
# is held as a blockage, and the router sees each tapped net's Metal2 and Metal3 shapes there as
# one terminal of the branch, so it routes only from the new pin to the nearest of them.
if {$phase eq "branches"} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $::env(ECO_DEF)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [expr {int($::env(ECO_WINDOW_MARGIN) * [$block getDbUnitsPerMicron])}]
    set tap_layers {Metal2 Metal3}

    # branches: the new pins of each net
    set pins [dict create]
    set kinds [dict create]
    set handle [open $::env(ECO_BRANCHES)]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] net_name kind inst_name pin
        dict lappend pins $net_name [list $inst_name $pin]
        dict set kinds $net_name $kind
    }
    close $handle

    # window round the new pins
    set xs {}
    set ys {}
    dict for {net_name list} $pins {
        foreach item $list {
            set box [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    puts "window [join $window { }]"
    set handle [open $out/window.txt w]
    puts $handle $window
    close $handle

    proc in_window {box} {
        lassign $::window x1 y1 x2 y2
        return [expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}]
    }

    # branch nets: a new net keeps its own name, a tap gets a net of its own with a terminal
    set names [open $out/names.txt w]
    set branch_nets {}
    set taps [dict create]
    set count 0
    dict for {net_name list} $pins {
        set net [$block findNet $net_name]
        if {[dict get $kinds $net_name] eq "new"} {
            lappend branch_nets $net_name
            puts $names "$net_name $net_name"
            continue
        }
        set branch [odb::dbNet_create $block eco2_branch_[incr count]]
        $branch setSigType SIGNAL
        foreach item $list {
            set iterm [[$block findInst [lindex $item 0]] findITerm [lindex $item 1]]
            $iterm disconnect
            $iterm connect $branch
        }
        set bterm [odb::dbBTerm_create $branch eco2_tap_$count]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        dict set taps $net_name $bpin
        lappend branch_nets [$branch getName]
        puts $names "[$branch getName] $net_name"
    }
    close $names

    # a new pin under another net's Metal2 can only be reached through it
    set new_pins {}
    dict for {net_name list} $pins {
        foreach item $list {
            set box [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getBBox]
            lappend new_pins [list [join $item /] $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set covered {}

    # held wiring: blockages, or tap terminals on Metal2 and Metal3
    set blockages 0
    set terminals 0
    set tap_shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bpin [expr {[dict exists $taps [$net getName]] ? [dict get $taps [$net getName]] : {}}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {![in_window $shape]} {
                continue
            }
            set parts {}
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend parts [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend parts [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach part $parts {
                lassign $part layer x1 y1 x2 y2
                if {[$layer getName] eq "Metal2"} {
                    foreach pin $new_pins {
                        lassign $pin pin_name pin_net px1 py1 px2 py2
                        if {$pin_net ne [$net getName] && $x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                            lappend covered "$pin_name under [$net getName]"
                        }
                    }
                }
                if {$bpin ne {} && [lsearch $tap_layers [$layer getName]] >= 0} {
                    dict lappend tap_shapes [$net getName] $part
                } else {
                    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
                    incr blockages
                }
            }
        }
    }
    if {$covered ne {}} {
        stop "new pins covered by other nets' Metal2: [join [lsort -unique $covered] {, }]"
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[lsearch $branch_nets [$net getName]] < 0 && ![$net isSpecial]} {
            $net setSpecial
        }
    }

    # The terminal is the tapped net's Metal2 or Metal3 shape nearest the new pin. Its other
    # shapes on those layers are left out rather than held, since the branch may touch or cross
    # them: they carry the same net once spliced.
    set taps_report [open $out/taps.rpt w]
    dict for {net_name bpin} $taps {
        if {![dict exists $tap_shapes $net_name]} {
            stop "$net_name has no Metal2 or Metal3 wiring in the window"
        }
        set item [lindex [dict get $pins $net_name] 0]
        set target [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getBBox]
        set best {}
        foreach part [dict get $tap_shapes $net_name] {
            lassign $part layer x1 y1 x2 y2
            set dx [expr {max(0, max($x1 - [$target xMax], [$target xMin] - $x2))}]
            set dy [expr {max(0, max($y1 - [$target yMax], [$target yMin] - $y2))}]
            set distance [expr {$dx + $dy}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $part]
            }
        }
        lassign [lindex $best 1] layer x1 y1 x2 y2
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        incr terminals
        puts $taps_report [format "%-24s %-7s %s  %.1f um from %s" $net_name [$layer getName] \
            [join [lmap v [list $x1 $y1 $x2 $y2] {format %.3f [expr {$v / 1000.0}]}] { }] \
            [expr {[lindex $best 0] / 1000.0}] [join $item /]]
    }
    close $taps_report
    puts [read [open $out/taps.rpt]]
    puts "held: $blockages blockages, $terminals tap terminals, [llength $branch_nets] branch nets"

    set_routing_layers -signal Metal2-Metal3
    global_route -allow_congestion
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -save_guide_updates -verbose 1
    write_def $out/branches.def
    finish_phase "routed [llength $branch_nets] branch nets"
}

# The spliced chip: checks, extracted timing at every corner, and the ECO database
if {$phase eq "finish"} {
    read_views both
    read_def $::env(ECO_DEF)
    read_mode_constraints
    define_scenes
    propagate_clocks
    set block [ord::get_db_block]
    set window [string trim [read [open $::env(ECO_WINDOW_FILE)]]]

    check_placement -verbose -report_file_name $out/check_placement.rpt

    # no shape of a touched or new net may touch another net's shape on its layer
    set ours {}
    set handle [open $::env(ECO_NAMES)]
    while {[gets $handle line] >= 0} {
        lappend ours [lindex $line 1]
    }
    close $handle
    set bin 2000
    set others [dict create]
    set mine {}
    foreach net [$block getNets] {
        set own [expr {[lsearch $ours [$net getName]] >= 0}]
        foreach shape [net_shapes $net $::window] {
            if {$own} {
                lappend mine [list [$net getName] {*}$shape]
                continue
            }
            lassign $shape layer x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    dict lappend others $layer,$bx,$by [list [$net getName] $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set shorts {}
    foreach shape $mine {
        lassign $shape net_name layer x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {![dict exists $others $layer,$bx,$by]} {
                    continue
                }
                foreach other [dict get $others $layer,$bx,$by] {
                    lassign $other other_net ox1 oy1 ox2 oy2
                    if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                        lappend shorts "$net_name/$other_net on $layer"
                    }
                }
            }
        }
    }
    set shorts [lsort -unique $shorts]
    puts "short check: [llength $mine] shapes of [llength $ours] nets against the others in the window, [llength $shorts] shorts"
    if {$shorts ne {}} {
        stop "shorts: [join $shorts {, }]"
    }
    check_antennas -report_file $out/antenna.rpt
    set antenna_nets [ant::antenna_violation_count]

    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
    timing_summary $out/timing.rpt

    # each new pin's worst paths at slow (setup) and fast (hold)
    set report [open $out/branches_timing.rpt w]
    puts $report [format "%-44s %-20s %10s %10s" pin net setup_slow hold_fast]
    set handle [open $::env(ECO_BRANCHES)]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] net_name kind inst_name pin_name
        set pin [get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
        set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes func_slow] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -scenes func_fast] 0] slack]
        puts $report [format "%-44s %-20s %10.3f %10.3f" $inst_name/$pin_name $net_name $setup $hold]
    }
    close $handle
    close $report
    puts [read [open $out/branches_timing.rpt]]

    # dont_touch marks of revision C, less the used spares and their tie nets
    set handle [open $::env(ECO_DONT_TOUCH)]
    set marked 0
    while {[gets $handle line] >= 0} {
        set kind [lindex [split $line " "] 0]
        set name [string range $line [expr {[string length $kind] + 1}] end]
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            stop "dont_touch list: no $kind $name"
        }
        $object setDoNotTouch 1
        incr marked
    }
    close $handle
    puts "finish: $marked dont_touch marks set again"
    set used {}
    foreach row [read_mapping $::env(ECO_MAPPING)] {
        lappend used [lindex $row 0]
    }

    # used spares, for the picture
    set cells [open $out/used_cells.txt w]
    foreach name [lsort -unique $used] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $cells [format "%s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    close $cells

    save_stage final
    write_verilog $out/final.v
    if {$antenna_nets > 0} {
        stop "$antenna_nets nets break the antenna rule"
    }
    finish_phase "timed and saved"
}
