# Power grid: core ring, straps, rails, SRAM straps, PHY feeds and the analog supply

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
        [dbu [expr {$x0 - 5}]] [dbu $y0] [dbu [expr {$x1 + 5}]] [dbu $y1]]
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

proc supply_wire {net layer x0 y0 x1 y1} {
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] \
        [dbu [expr {min($x0, $x1)}]] [dbu [expr {min($y0, $y1)}]] [dbu [expr {max($x0, $x1)}]] [dbu [expr {max($y0, $y1)}]] STRIPE
}

# PHY feeds
foreach feed $feeds {
    supply_wire {*}[linsert $feed 1 TopMetal1]
}

# VDDA and VSSA: from each analog supply pad up on Metal2, along the gap between the pads and
# the core ring on Metal3, and up to the nearest PHY pin of the net on the pin's own layer.
# The pads farthest from the PHY take the lowest track, so that no two jogs of a side meet.
set phy_middle [expr {($phy_x0 + [microns [$phy_box xMax]]) / 2}]
set analog {}
dict for {name pad} [pad_cells] {
    set iterm [$pad findITerm padres]
    if {$iterm eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {VDDA VSSA}} {
        set pin [$iterm getBBox]
        lappend analog [list $net [expr {([microns [$pin xMin]] + [microns [$pin xMax]]) / 2}] [microns [$pin yMax]]]
    }
}
set analog [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1] - $::phy_middle) < abs([lindex $b 1] - $::phy_middle) ? -1 : 1}
}}} $analog]
set half [expr {$analog_wire_width / 2}]
set levels {W 0 E 0}
foreach entry $analog {
    lassign $entry net pad_x pad_y
    set side [expr {$pad_x < $phy_middle ? "W" : "E"}]
    set level [dict get $levels $side]
    dict incr levels $side
    set targets {}
    foreach mterm [[$phy getMaster] getMTerms] {
        if {[$mterm getName] ne [$net getName]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend targets [list [expr {$phy_x0 + ([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}] \
                    [expr {$phy_y0 + [microns [$shape yMax]]}] [[$shape getTechLayer] getName]]
            }
        }
    }
    # A pin beside the jog's own layer lets the upright wire cross the other net's jog.
    set beside [lsearch -all -inline -not -index 2 $targets Metal3]
    if {$beside ne {}} {
        set targets $beside
    }
    set best [lindex [lsort -real -command [list apply {{x a b} {
        expr {abs([lindex $a 0] - $x) < abs([lindex $b 0] - $x) ? -1 : 1}
    }} $pad_x] $targets] 0]
    lassign $best pin_x pin_top pin_layer
    set jog_y [expr {$pad_y + $level * 3 * $half + 2 * $half}]
    supply_wire $net Metal2 [expr {$pad_x - $half}] $pad_y [expr {$pad_x + $half}] [expr {$jog_y + $half}]
    supply_wire $net Metal3 [expr {min($pad_x, $pin_x) - $half}] [expr {$jog_y - $half}] \
        [expr {max($pad_x, $pin_x) + $half}] [expr {$jog_y + $half}]
    supply_wire $net $pin_layer [expr {$pin_x - $half}] [expr {$jog_y - $half}] [expr {$pin_x + $half}] $pin_top
}

# A second pass over the wires as built puts in the vias of the feeds and the analog wires.
# Until then the PHY's supply pins hang loose, which the first pass reports (PSM-9098).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}
define_pdn_grid -existing -name added
add_pdn_connect -grid added -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid added -layers {Metal2 Metal3}
add_pdn_connect -grid added -layers {Metal3 TopMetal1}
pdngen

save_stage pdn
