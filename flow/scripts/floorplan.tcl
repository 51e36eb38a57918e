# Floorplan

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_verilog $::env(FLOW_IN)
link_design $::env(FLOW_TOP)
read_constraints

set db [ord::get_db]

# cell area after the scan swap
set scan_twin [dict create {*}$scan_pairs]
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SRAMs and PHY
set srams [dict create]
foreach tag [concat {*}$stack_pairs $band_macro] {
    dict set srams $tag [find_sram $tag]
}
set phy [[block] findInst $phy_instance]
if {$phy eq "NULL"} {
    error "no PHY instance $phy_instance"
}
set sram_master [[dict get $srams [lindex $stack_pairs 0 0]] getMaster]
set sram_long [microns [$sram_master getWidth]]
set sram_short [microns [$sram_master getHeight]]
set band_master [[dict get $srams $band_macro] getMaster]
set band_width [microns [$band_master getWidth]]
set band_height [microns [$band_master getHeight]]
set phy_width [microns [[$phy getMaster] getWidth]]
set phy_height [microns [[$phy getMaster] getHeight]]

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set pad_height [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set margin [expr {$pad_ring_offset + $pad_height + $core_ring_margin}]
set cx0 [expr {ceil($margin / $track_pitch_x) * $track_pitch_x}]
set cy0 [expr {ceil($margin / $row_height) * $row_height}]

# The PHY stands its inset inside the core's south and west edges, on the track grid.
set phy_x [expr {ceil(($cx0 + $phy_inset) / $track_pitch_x - 1e-6) * $track_pitch_x}]
set phy_y [expr {ceil(($cy0 + $phy_inset) / $track_pitch_y - 1e-6) * $track_pitch_y}]
set keepout_rect [list [expr {$phy_x - $phy_keepout}] [expr {$phy_y - $phy_keepout}] \
    [expr {$phy_x + $phy_width + $phy_keepout}] [expr {$phy_y + $phy_height + $phy_keepout}]]

# Arrangement for a core of a given side. The PHY sits in the south-west corner under the west
# stack, which stands on the band that the PHY and its keep-out need. The east stack stands on
# the core's south edge, with the fitter's band and CAL above it. In each stack the accumulator
# pair lies low and the phase map pair high, the pairs face each other across a channel, and
# the stack's spare height goes to the two channels. Each SRAM is {x y width height pin_side}.
proc arrange {width height} {
    global cx0 cy0 sram_long sram_short keepout_rect halo_pin halo_other \
        stack_pairs band_macro band_width band_height track_pitch_x track_pitch_y
    set cx1 [expr {$cx0 + $width}]
    set cy1 [expr {$cy0 + $height}]
    set band [expr {ceil(([lindex $keepout_rect 3] - $cy0) / $track_pitch_y - 1e-6) * $track_pitch_y}]
    set fixed [expr {$band + 4 * $sram_short + 4 * $halo_pin + 2 * $halo_other}]
    set channel [snap [expr {($height - $fixed) / 2}] $track_pitch_y]
    set pair_gap [expr {2 * $halo_pin + $channel}]
    set places [dict create]
    foreach pairs $stack_pairs east {0 1} {
        lassign $pairs low_south low_north high_south high_north
        set x [snap [expr {$east ? $cx1 - $sram_long : $cx0}] $track_pitch_x]
        set y [expr {$cy0 + ($east ? 0 : $band)}]
        foreach {tag pins} [list $low_south N $low_north S $high_south N $high_north S] {
            dict set places $tag [list $x $y $sram_long $sram_short $pins]
            set y [snap [expr {$y + $sram_short + ($pins eq "N" ? $pair_gap : 2 * $halo_other)}] $track_pitch_y]
        }
    }
    dict set places $band_macro [list [snap [expr {$cx1 - $band_width}] $track_pitch_x] \
        [snap [expr {$cy1 - $band_height}] $track_pitch_y] $band_width $band_height S]
    return [list $places $channel]
}


# what no cell may take: the PHY with its keep-out, and each SRAM with its halos
proc blocked_rects {places} {
    global keepout_rect halo_pin halo_other
    set rects [list $keepout_rect]
    dict for {tag place} $places {
        lassign $place x y width height side
        set halo [dict create N $halo_other S $halo_other E $halo_other W $halo_other]
        dict set halo $side $halo_pin
        lappend rects [list [expr {$x - [dict get $halo W]}] [expr {$y - [dict get $halo S]}] \
            [expr {$x + $width + [dict get $halo E]}] [expr {$y + $height + [dict get $halo N]}]]
    }
    return $rects
}

# Square core: the frozen netlist's routed cell area fills the target share of the core less
# what the macros, their halos and the keep-out take of it. A stack's blocked area does not
# change with the core, since its spare height goes to the channels, so two passes settle it.
set core_side 1900.0
for {set pass 0} {$pass < 3} {incr pass} {
    lassign [arrange $core_side $core_side] places channel
    set window [list $cx0 $cy0 [expr {$cx0 + $core_side}] [expr {$cy0 + $core_side}]]
    set blocked [union_area [blocked_rects $places] $window]
    set core_side [expr {sqrt($blocked + $routed_cell_area / $util_target)}]
    set core_side [expr {ceil($core_side / $row_height) * $row_height}]
}
set cx1 [expr {$cx0 + ceil($core_side / $site_width) * $site_width}]
set cy1 [expr {$cy0 + $core_side}]
lassign [arrange [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]] places channel
set blockers [blocked_rects $places]
set blocked [union_area $blockers [list $cx0 $cy0 $cx1 $cy1]]
set spine [expr {($cx1 - $cx0) - 2 * ($sram_long + $halo_other)}]
set core_middle [expr {($cx0 + $cx1) / 2}]
set die [expr {ceil(max($cx1, $cy1) + $margin)}]
puts [format "floorplan: core %.2f um for %.0f um2 of routed cells at %.0f%%, blocked %.0f um2, channels %.2f um, spine %.2f um, die %.0f um" \
    [expr {$cx1 - $cx0}] $routed_cell_area [expr {100 * $util_target}] $blocked $channel $spine $die]
puts [format "floorplan: scan netlist %.0f um2, %.2f of the routed area" $cell_area [expr {$cell_area / $routed_cell_area}]]

# The stack must leave each channel the room its bank's logic needs, and the spine its logic.
if {$channel < $bank_channel_min} {
    error [format "the west stack leaves channels of %.2f um, less than %.1f" $channel $bank_channel_min]
}
if {$spine < $spine_min} {
    error [format "the spine of %.2f um is narrower than %.1f" $spine $spine_min]
}
set fitter_band [expr {$cy1 - [lindex [dict get $places [lindex $stack_pairs 1 3]] 1] - $sram_short - $halo_other}]
if {$fitter_band < $band_height + $halo_pin + $halo_other} {
    error [format "the fitter band of %.0f um is too low for %s" $fitter_band $band_macro]
}

initialize_floorplan -site $row_site -die_area [list 0 0 $die $die] \
    -core_area [list $cx0 $cy0 $cx1 $cy1]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set core [[block] getCoreArea]
if {abs([microns [$core xMin]] - $cx0) > 0.001 || abs([microns [$core yMin]] - $cy0) > 0.001} {
    error "the core moved from its planned place"
}

# supply nets, ahead of the pad ring so that abutment joins the named nets
connect_supplies

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
    -offset $pad_ring_offset
set pads [pad_cells]
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set row_start [expr {$pad_ring_offset + $pad_height}]
set row_end [expr {$die - $pad_ring_offset - $pad_height}]

foreach {row names} [list IO_WEST $pads_west IO_NORTH $pads_north IO_EAST $pads_east] {
    set pitch [expr {($row_end - $row_start) / [llength $names]}]
    set index 0
    foreach name $names {
        set centre [expr {$row_start + $pitch * ($index + 0.5)}]
        place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] [[dict get $pads $name] getName]
        incr index
    }
}

# The lane pads sit at a tight pitch centred on the PHY, with the PHY's supply pads after them
# at the same pitch. The pads before and after that group share what is left of the side.
set phy_middle [expr {$phy_x + $phy_width / 2}]
set first [lsearch $pads_south $south_group_first]
set last [lsearch $pads_south $south_group_last]
set lanes [llength [lsearch -all $pads_south pad_csi_*]]
set group_start [expr {$phy_middle - $lanes * $south_group_pitch / 2.0}]
set group_end [expr {$group_start + ($last - $first + 1) * $south_group_pitch}]
if {$group_start + ($south_group_pitch - $pad_width) / 2 < $row_start || $group_end > $row_end} {
    error [format "the south pad group from %.1f to %.1f um leaves the pad row" $group_start $group_end]
}
set outer_west [lrange $pads_south 0 [expr {$first - 1}]]
set outer_east [lrange $pads_south [expr {$last + 1}] end]
set index 0
foreach name $pads_south {
    if {$index < $first} {
        set step [expr {($group_start - $row_start) / [llength $outer_west]}]
        set centre [expr {$row_start + $step * ($index + 0.5)}]
    } elseif {$index <= $last} {
        set centre [expr {$group_start + $south_group_pitch * ($index - $first + 0.5)}]
    } else {
        set step [expr {($row_end - $group_end) / [llength $outer_east]}]
        set centre [expr {$group_end + $step * ($index - $last - 0.5)}]
    }
    place_pad -row IO_SOUTH -location [expr {round($centre - $pad_width / 2)}] [[dict get $pads $name] getName]
    incr index
}

place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_cell -offset $bond_pad_offset {*}[lmap inst [dict values $pads] {$inst getName}]
remove_io_rows

# Supply bond pads moved out. The power grid stage bridges the gaps.
set moved_pads 0
set gap [dbu $bond_pad_gap]
foreach bond [[block] getInsts] {
    if {[[$bond getMaster] getName] ne $bond_pad_cell} {
        continue
    }
    set pad [[block] findInst [string range [$bond getName] [string length IO_BOND_] end]]
    set net [[$bond findITerm pad] getNet]
    if {$pad eq "NULL" || $net eq "NULL"} {
        error "bond pad [$bond getName] has no pad or no net"
    }

    # Signal bond pads stay against their pads. Their bridge would be signal wiring on the top
    # metals (28 nets above Metal5 in run 009), and with a bridge the router ran each lane's
    # Metal4 wire into the analog pad's obstruction (144 violations).
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set b [$bond getBBox]
    set p [$pad getBBox]
    if {[$b yMax] == [$p yMin]} {
        set move [list 0 -$gap]
    } elseif {[$b yMin] == [$p yMax]} {
        set move [list 0 $gap]
    } elseif {[$b xMin] == [$p xMax]} {
        set move [list $gap 0]
    } elseif {[$b xMax] == [$p xMin]} {
        set move [list -$gap 0]
    } else {
        error "bond pad [$bond getName] does not abut [$pad getName]"
    }
    lassign $move dx dy
    lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] bond_x0 bond_y0 bond_x1 bond_y1
    lassign [$bond getLocation] x y
    set status [$bond getPlacementStatus]
    $bond setPlacementStatus PLACED
    $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $bond setPlacementStatus $status

    # the port pins that sit on the bond pad move with it
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set moved 0
            foreach box [$bpin getBoxes] {
                set inside [expr {[$box xMin] >= $bond_x0 && [$box xMax] <= $bond_x1 && [$box yMin] >= $bond_y0 && [$box yMax] <= $bond_y1}]
                set moved [expr {$moved || $inside}]
                lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $dx * $inside}] [expr {[$box yMin] + $dy * $inside}] \
                    [expr {[$box xMax] + $dx * $inside}] [expr {[$box yMax] + $dy * $inside}]]
            }
            if {!$moved} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
        }
    }

    incr moved_pads
}
puts "floorplan: $moved_pads bond pads moved out"

# VDDA and VSSA are signal ports in every netlist, and the router's checker refuses a signal
# port with more than one pin (DRT-0302). Each keeps the pin on its first pad. The second pad
# stays on the net through its own wires to the PHY.
foreach {name first} {VDDA pad_vdda_s0 VSSA pad_vssa_s0} {
    set bond [[block] findInst IO_BOND_$first.io_cell]
    if {$bond eq "NULL"} {
        error "no bond pad on $first"
    }
    set area [$bond getBBox]
    set kept 0
    foreach bterm [[[block] findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                incr kept
            } else {
                odb::dbBPin_destroy $bpin
            }
        }
    }
    if {$kept != 1} {
        error "$name keeps $kept pins on $first, not one"
    }
}

# The bond pad carries its pin on every metal, and the port pins of signals move from
# TopMetal2 down to the top signal layer, so that no signal net lies above it.
set tech [$db getTech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] 1]]
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set rects {}
        foreach box [$bpin getBoxes] {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach rect $rects {
            odb::dbBox_create $bpin $top_signal {*}$rect
        }
        $bpin setPlacementStatus FIRM
    }
}

# PHY and SRAMs as planned. Each SRAM takes the orientation that turns its pin edge to the
# planned side, the east stack mirrored.
$phy setOrient R0
$phy setLocation [dbu $phy_x] [dbu $phy_y]
$phy setPlacementStatus FIRM

dict for {tag place} $places {
    lassign $place x y width height side
    set inst [dict get $srams $tag]
    set mirrored [expr {$x > $core_middle}]
    set order [expr {$mirrored ? {MY R180 MYR90 R270 R0 MX R90 MXR90} : {R0 MX R90 MXR90 MY R180 MYR90 R270}}]
    set placed 0
    foreach orient $order {
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        if {[pin_side $inst] eq $side && abs([microns [[$inst getBBox] dx]] - $width) < 0.01} {
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "no orientation puts the pins of $tag to the $side"
    }
    $inst setPlacementStatus FIRM
}

# Rows stop a little short of the keep-out, so that the rails next to it still meet straps
# that end at its edge.
lassign [lindex $blockers 0] kx0 ky0 kx1 ky1
lset blockers 0 [list [expr {$kx0 - $keepout_row_margin}] [expr {$ky0 - $keepout_row_margin}] \
    [expr {$kx1 + $keepout_row_margin}] [expr {$ky1 + $keepout_row_margin}]]
foreach rect $blockers {
    create_blockage -region $rect
}

# Rows: cut each row around the blockers. Slivers are dropped, since the grid's straps may
# miss them and their rails would float.
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    set spans {}
    foreach rect $blockers {
        lassign $rect bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend spans [list $bx0 $bx1]
        }
    }
    if {$spans eq {}} {
        continue
    }
    set x [microns [$box xMin]]
    set row_x1 [microns [$box xMax]]
    set pieces {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span bx0 bx1
        if {$bx0 > $x} {
            lappend pieces [list $x $bx0]
        }
        set x [expr {max($x, $bx1)}]
    }
    if {$x < $row_x1} {
        lappend pieces [list $x $row_x1]
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    set row_x0 [microns [$box xMin]]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
        lassign $piece px0 px1
        set first_site [expr {int(ceil(($px0 - $row_x0) / $site_width - 1e-6))}]
        set last_site [expr {int(floor(($px1 - $row_x0) / $site_width + 1e-6))}]
        set count [expr {$last_site - $first_site}]
        if {$count * $site_width < $row_min_width} {
            continue
        }
        odb::dbRow_create [block] ${name}_$part $site [dbu [expr {$row_x0 + $first_site * $site_width}]] $origin_y \
            $orient HORIZONTAL $count [$site getWidth]
        incr part
    }
}

# Routing obstructions over the PHY keep-out leave corridors only in front of the PHY's own
# pins, so other nets cannot cross it.
set corridors [dict create N {} S {}]
foreach iterm [$phy getITerms] {
    set pin [$iterm getBBox]
    set side [expr {[microns [$pin yMin]] > $phy_y + $phy_height / 2 ? "N" : "S"}]
    dict lappend corridors $side [microns [$pin xMin]] [microns [$pin xMax]]
}
set phy_box [$phy getBBox]
set px0 [microns [$phy_box xMin]]
set px1 [microns [$phy_box xMax]]
set py0 [microns [$phy_box yMin]]
set py1 [microns [$phy_box yMax]]
set strips [list [list $kx0 $py0 $px0 $py1] [list $px1 $py0 $kx1 $py1]]
# The north corridor runs on to the keep-out's east edge, where csi_phy_if sits, because the
# west stack stands right above the keep-out.
foreach {side y0 y1} [list S $ky0 $py0 N $py1 $ky1] {
    set xs [lsort -real [dict get $corridors $side]]
    set open0 [expr {[lindex $xs 0] - 5.0}]
    set open1 [expr {$side eq "N" ? $kx1 : [lindex $xs end] + 5.0}]
    lappend strips [list $kx0 $y0 $open0 $y1] [list $open1 $y0 $kx1 $y1]

    foreach layer {Metal1 TopMetal1 TopMetal2} {
        odb::dbObstruction_create [block] [$tech findLayer $layer] [dbu $open0] [dbu $y0] [dbu $open1] [dbu $y1]
    }
}

# Nets routed over the west stack on Metal5 dipped into the keep-out at its north edge (run 014),
# so a strip of Metal5 under the stack stays shut. Metal5 below it is needed: the 33 PHY nets
# overflowed the corridor with Metal3 alone.
odb::dbObstruction_create [block] [$tech findLayer Metal5] [dbu $open0] [dbu [expr {$ky1 - 2.0}]] [dbu $kx1] [dbu $ky1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$x1 <= $x0} {
            continue
        }
        odb::dbObstruction_create [block] [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}
odb::dbObstruction_create [block] [$tech findLayer TopMetal2] [dbu $px0] [dbu $py0] [dbu $px1] [dbu $py1]

puts [format "floorplan: core %.2f x %.2f um at (%.2f %.2f), die %.0f um" \
    [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $cx0 $cy0 $die]
save_stage floorplan
