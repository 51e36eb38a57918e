# Power grid

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
connect_supplies

set tech [[ord::get_db] getTech]
set phy [[block] findInst $phy_instance]
set phy_box [$phy getBBox]
set keepout [list [expr {[microns [$phy_box xMin]] - $phy_keepout}] [expr {[microns [$phy_box yMin]] - $phy_keepout}] \
    [expr {[microns [$phy_box xMax]] + $phy_keepout}] [expr {[microns [$phy_box yMax]] + $phy_keepout}]]
lassign $keepout kx0 ky0 kx1 ky1

# Feed columns: one TopMetal1 wire from each PHY supply pin north across the keep-out, long
# enough to cross a TopMetal2 strap of its net.
set feed_top [expr {$ky1 + $tm2_strap_pitch + $tm2_strap_width}]
set phy_x0 [microns [$phy_box xMin]]
set phy_y0 [microns [$phy_box yMin]]
set feeds {}
foreach mterm [[$phy getMaster] getMTerms] {
    set net [[$phy findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set x [expr {$phy_x0 + ([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
            lappend feeds [list $net [expr {$x - $phy_feed_width / 2}] [expr {$phy_y0 + [microns [$shape yMin]]}] \
                [expr {$x + $phy_feed_width / 2}] $feed_top]
        }
    }
}
if {[$phy getOrient] ne "R0" || $feeds eq {}} {
    error "the PHY must stand in R0 with its supply pins on the north edge"
}

# Straps keep out of the PHY, its keep-out and the feed columns. These blockages only steer
# the grid and go again once it is built.
set steering {}
foreach layer {TopMetal1 TopMetal2} {
    lappend steering [odb::dbObstruction_create [block] [$tech findLayer $layer] \
        [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]
}
foreach feed $feeds {
    lassign $feed net x0 y0 x1 y1
    lappend steering [odb::dbObstruction_create [block] [$tech findLayer TopMetal1] \
        [dbu [expr {$x0 - 5}]] [dbu $y0] [dbu [expr {$x1 + 5}]] [dbu [expr {$y1 + 5}]]]
}

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $core_ring_width \
    -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$tm1_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
    -offset [expr {$tm2_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $steering {
    odb::dbObstruction_destroy $obstruction
}

proc wire_box {net layer x0 y0 x1 y1} {
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] \
        [dbu [expr {min($x0, $x1)}]] [dbu [expr {min($y0, $y1)}]] [dbu [expr {max($x0, $x1)}]] [dbu [expr {max($y0, $y1)}]] STRIPE
}

# PHY feeds
foreach feed $feeds {
    wire_box {*}[linsert $feed 1 TopMetal1]
}

# Analog wires run from the inner pin of their pads up on Metal2, along the gap between the
# pads and the core on Metal3, and up to the PHY pins of the net on Metal2. Each lane has a
# level of its own on its side, nearest the pads. Above them, VDDA and VSSA each cross the
# whole group on one level, which joins both their pads and both their PHY pins. No two jogs
# meet, and no upright reaches a jog of another net on its own layer.
proc inner_pin {pad} {
    set top {}
    set transform [$pad getTransform]
    foreach mpin [[[$pad getMaster] findMTerm pad] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal2"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            if {$top eq {} || [$rect yMax] > [lindex $top 3]} {
                set top [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    if {[$pad getOrient] ne "R0" || $top eq {}} {
        error "[$pad getName] is no south pad with its pin toward the core"
    }
    return [lmap value $top {microns $value}]
}

proc phy_pins {phy name} {
    lassign [$phy getLocation] x0 y0
    set pins {}
    foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "Metal2"} {
                lappend pins [list [microns [expr {$x0 + ([$shape xMin] + [$shape xMax]) / 2}]] \
                    [microns [expr {$y0 + [$shape yMax]}]]]
            }
        }
    }
    return $pins
}

set phy_middle [expr {($phy_x0 + [microns [$phy_box xMax]]) / 2}]
set lanes {}
set supplies {}
dict for {name pad} [pad_cells] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadAnalog"} {
        continue
    }
    set net [[$pad findITerm pad] getNet]
    set phy_pin {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $phy} {
            set phy_pin [[$iterm getMTerm] getName]
        }
    }
    if {$phy_pin eq {}} {
        error "$name is not joined to the PHY"
    }
    lassign [inner_pin $pad] pin_x0 pin_y0 pin_x1 pad_top
    set pad_x [expr {($pin_x0 + $pin_x1) / 2}]
    set targets [lsort -real -command [list apply {{x a b} {
        expr {abs([lindex $a 0] - $x) < abs([lindex $b 0] - $x) ? -1 : 1}
    }} $pad_x] [phy_pins $phy $phy_pin]]
    lassign [lindex $targets 0] target_x target_top
    set width [expr {[$net getSigType] eq "SIGNAL" ? $lane_track : $analog_wire_width}]
    set entry [list $net $width $pin_x0 $pin_x1 $pad_top $target_x $target_top]
    if {[$net getSigType] eq "SIGNAL"} {
        lappend lanes $entry
    } else {
        lappend supplies $entry
    }
}

set levels [dict create W {} E {}]
set via [$tech findVia Via2_XX]
set half [expr {$lane_track / 2}]
foreach entry $lanes {
    lassign $entry net width pin_x0 pin_x1 pad_top target_x target_top
    set side [expr {$target_x < $phy_middle ? "W" : "E"}]
    set level [dict get $levels $side]
    if {$level eq {}} {
        set level [expr {$pad_top + $analog_wire_gap}]
    }
    set jog_y [expr {$level + $half}]
    dict set levels $side [expr {$jog_y + $half + $analog_wire_gap}]
    set x [expr {min(max($target_x, $pin_x0 + $half), $pin_x1 - $half)}]

    # A lane is a plain wire, which extraction reads, and the router leaves it as drawn.
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint [dbu $x] [dbu [expr {$pad_top - 0.5}]]
    $encoder addPoint [dbu $x] [dbu $jog_y]
    $encoder addTechVia $via
    $encoder addPoint [dbu $target_x] [dbu $jog_y]
    $encoder addTechVia $via
    $encoder addPoint [dbu $target_x] [dbu [expr {$target_top - 0.5}]]

    # A stub across the seam between the bond pad and the pad's outer pin puts the bond pad
    # into the extracted net.
    foreach iterm [$net getITerms] {
        set bond [$iterm getInst]
        if {[[$bond getMaster] getName] eq $bond_pad_cell} {
            set box [$bond getBBox]
            set seam [expr {[$box yMax]}]
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            $encoder newPath [$tech findLayer Metal2] ROUTED
            $encoder addPoint $middle [expr {$seam - [dbu 1.0]}]
            $encoder addPoint $middle [expr {$seam + [dbu 1.0]}]
        }
    }
    $encoder end
    $net setDoNotTouch 1

    # Extraction refuses a port pin that lies inside another pin of its net, as on the bond
    # pad, so the lane's port pin sits on its wire just above the pad.
    set metal2 [$tech findLayer Metal2]
    set pin_half [expr {[microns [$metal2 getWidth]] / 2}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $metal2 [dbu [expr {$x - $pin_half}]] [dbu [expr {$pad_top + 0.5}]] \
            [dbu [expr {$x + $pin_half}]] [dbu [expr {$pad_top + 1.0}]]
        $bpin setPlacementStatus FIRM
    }
}

# Supplies get their vias from the grid's second pass.
set level [tcl::mathfunc::max {*}[dict values $levels]]
set half [expr {$analog_wire_width / 2}]
foreach name {VDDA VSSA} {
    set entries [lsearch -all -inline -index 0 $supplies [[block] findNet $name]]
    if {[llength $entries] != 2} {
        error "$name should come from two pads, not [llength $entries]"
    }
    set net [[block] findNet $name]
    set jog_y [expr {$level + $half}]
    set level [expr {$jog_y + $half + $analog_wire_gap + $half}]
    set xs {}
    foreach entry $entries {
        lassign $entry net width pin_x0 pin_x1 pad_top target_x target_top
        set x [expr {min(max($target_x, $pin_x0 + $half), $pin_x1 - $half)}]
        wire_box $net Metal2 [expr {$x - $half}] [expr {$pad_top - 1.0}] [expr {$x + $half}] [expr {$jog_y + $half}]
        lappend xs $x
    }

    # every PHY pin of the net, since both pads may lie on one side of the lanes
    foreach pin [phy_pins $phy $name] {
        lassign $pin target_x target_top
        wire_box $net Metal2 [expr {$target_x - $half}] [expr {$jog_y - $half}] [expr {$target_x + $half}] $target_top
        lappend xs $target_x
    }
    wire_box $net Metal3 [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {$jog_y - $half}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {$jog_y + $half}]
}

# A second pass over the wires as built puts in the vias of the feeds and the analog wires.
# Until then the PHY's supply pins hang loose, as the first pass reports.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -existing -name added
add_pdn_connect -grid added -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid added -layers {Metal2 Metal3}
add_pdn_connect -grid added -layers {Metal3 TopMetal1}
pdngen

# The grid's connections also put TopVia2 arrays onto the supply bond pads, whose own layout
# joins their metals. Those cuts break the kit's recommended TopMetal1 enclosure inside the
# pad opening (Pad.gR, 560 markers in run 011), so they are taken out again.
set bond_boxes {}
foreach bond [[block] getInsts] {
    if {[[$bond getMaster] getName] eq $bond_pad_cell} {
        set box [$bond getBBox]
        lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set removed 0
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach area $bond_boxes {
                lassign $area x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "power grid: $removed via arrays taken off the bond pads"

# The grid's connections also put TopVia2 arrays where a pad's own pin shapes of the net lie on
# both layers of the via: on the 3 um strip at the outer edge of the supply and analog pads, and
# on the core-side TopMetal2 pin of the core supply pads. The pad's layout joins those metals
# with TopVia2 cuts of its own, which the grid's cuts overlap and crowd (rules TV2.a and TV2.b),
# so every grid via that lies wholly inside such a pair of the pad's pin shapes is taken out.
proc pad_pin_boxes {inst net} {
    set boxes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

proc inside_pin {boxes layer x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box name bx0 by0 bx1 by1
        if {$name eq $layer && $x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
            return 1
        }
    }
    return 0
}

set pad_insts [dict values [pad_cells]]
set removed 0
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set pads_of_net {}
    foreach pad $pad_insts {
        set boxes [pad_pin_boxes $pad $net]
        if {$boxes ne {}} {
            lappend pads_of_net [list $pad $boxes]
        }
    }
    if {$pads_of_net eq {}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach entry $pads_of_net {
                lassign $entry pad boxes
                if {[inside_pin $boxes $bottom {*}$box] && [inside_pin $boxes $top {*}$box]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "power grid: $removed via arrays taken off the pads' own pin shapes"

# Bridges from the supply bond pads to their pads. They are drawn after the grid, whose
# connections would otherwise put TopVia2 arrays onto the bond pads (560 markers of the
# recommended rule Pad.gR in run 009). On Metal2 the bridge is six fingers with gaps of 2 um,
# as one plate together with the bond pad would exceed that layer's maximum width of 30 um.
set bridges 0
foreach bond [[block] getInsts] {
    if {[[$bond getMaster] getName] ne $bond_pad_cell} {
        continue
    }
    set pad [[block] findInst [string range [$bond getName] [string length IO_BOND_] end]]
    set b [$bond getBBox]
    set p [$pad getBBox]
    set gap [dbu $bond_pad_gap]
    if {[$b yMax] + $gap == [$p yMin]} {
        set bridge [list [$b xMin] [$b yMax] [$b xMax] [$p yMin]]
    } elseif {[$b yMin] - $gap == [$p yMax]} {
        set bridge [list [$b xMin] [$p yMax] [$b xMax] [$b yMin]]
    } elseif {[$b xMin] - $gap == [$p xMax]} {
        set bridge [list [$p xMax] [$b yMin] [$b xMin] [$b yMax]]
    } elseif {[$b xMax] + $gap == [$p xMin]} {
        set bridge [list [$b xMax] [$b yMin] [$p xMin] [$b yMax]]
    } else {
        continue
    }
    set net [[$bond findITerm pad] getNet]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach layer $bond_pad_bridge_layers {
        odb::dbSBox_create $wire [$tech findLayer $layer] {*}$bridge STRIPE
    }
    lassign $bridge x0 y0 x1 y1
    set along [expr {$y1 - $y0 == $gap}]
    set length [expr {$along ? $x1 - $x0 : $y1 - $y0}]
    set space [dbu 2.0]
    set finger [expr {($length - 5 * $space) / 6}]
    for {set index 0} {$index < 6} {incr index} {
        set start [expr {($along ? $x0 : $y0) + $index * ($finger + $space)}]
        set end [expr {$index == 5 ? ($along ? $x1 : $y1) : $start + $finger}]
        set box [expr {$along ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}]
        odb::dbSBox_create $wire [$tech findLayer Metal2] {*}$box STRIPE
    }
    incr bridges
}
puts "power grid: $bridges bond pad bridges"
if {$bridges != 22} {
    error "$bridges bond pad bridges, not one for each of the 22 supply pads"
}

save_stage pdn
