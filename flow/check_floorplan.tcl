# Floorplan and scan targets of a placed chip and of the flow's settings

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(CHECK_DB)

set failures {}
set notes {}
proc fail {text} {
    lappend ::failures $text
}

# targets of the specification
set targets {util_target 0.52 phy_keepout 25.0 phy_inset 25.0}
dict for {name value} $targets {
    if {[set $name] != $value} {
        fail "settings: $name is [set $name], the target is $value"
    }
}
if {$util_low > $util_target || $util_high < $util_target} {
    fail "settings: the utilization band $util_low to $util_high leaves out the target $util_target"
}
set layer_numbers {Metal1 1 Metal2 2 Metal3 3 Metal4 4 Metal5 5 TopMetal1 6 TopMetal2 7}
lassign [split $signal_layers -] low_layer high_layer
if {![dict exists $layer_numbers $low_layer] || ![dict exists $layer_numbers $high_layer] ||
    [dict get $layer_numbers $high_layer] > 5} {
    fail "settings: signal layers $signal_layers reach beyond Metal1 to Metal5"
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set cx0 [microns [$core xMin]]
set cy0 [microns [$core yMin]]
set cx1 [microns [$core xMax]]
set cy1 [microns [$core yMax]]

# square core and die, with the pad ring and core ring between them
set row_height 3.78
if {abs(($cx1 - $cx0) - ($cy1 - $cy0)) > $row_height} {
    fail [format "core: %.2f x %.2f um is not square" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
}
if {[$die dx] != [$die dy]} {
    fail "die: not square"
}
set pad_height [microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight]]
set margin [expr {$pad_ring_offset + $pad_height + $core_ring_margin}]
foreach gap [list $cx0 $cy0 [expr {[microns [$die xMax]] - $cx1}] [expr {[microns [$die yMax]] - $cy1}]] {
    if {$gap < $margin - 0.01} {
        fail [format "die: the core lies %.2f um from the die edge, less than %.2f" $gap $margin]
    }
}

# halos and keep-out as the layout applies them, against the flow's settings
set phy [[block] findInst $phy_instance]
set phy_box [$phy getBBox]
set keepout [list [expr {[microns [$phy_box xMin]] - $phy_keepout}] [expr {[microns [$phy_box yMin]] - $phy_keepout}] \
    [expr {[microns [$phy_box xMax]] + $phy_keepout}] [expr {[microns [$phy_box yMax]] + $phy_keepout}]]
set srams [dict create]
foreach tag [concat {*}$stack_pairs $band_macro] {
    set inst [find_sram $tag]
    dict set srams $tag $inst
    set applied [applied_halos $inst]
    set side [pin_side $inst]
    dict for {edge halo} $applied {
        set planned [expr {$edge eq $side ? $halo_pin : $halo_other}]
        if {abs($halo - $planned) > 0.5} {
            fail [format "halo: %s has %.2f um on its %s edge, the settings give %.1f" $tag $halo $edge $planned]
        }
    }
}
dict for {edge halo} [applied_halos $phy] {
    set planned [expr {$phy_keepout + $keepout_row_margin}]
    if {abs($halo - $planned) > 0.5} {
        fail [format "halo: the PHY's keep-out blockage reaches %.2f um on its %s edge, the settings give %.1f" $halo $edge $planned]
    }
}

# Utilization: standard cells over the core less the macros, halos and keep-out inside it.
# Spare cells count, decaps and fill do not.
set core_rect [list $cx0 $cy0 $cx1 $cy1]
set blocked_area [union_area [blocked_layout] $core_rect]
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set fill_area 0.0
set in_keepout {}
lassign $keepout kx0 ky0 kx1 ky1
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {$inst ne $phy} {
        if {[microns [$box xMax]] > $kx0 && [microns [$box xMin]] < $kx1 && [microns [$box yMax]] > $ky0 && [microns [$box yMin]] < $ky1} {
            lappend in_keepout [$inst getName]
        }
    }
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    if {[counted_cell $inst]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match $spare_pattern [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_cells
        }
    } elseif {[[$inst getMaster] isCore]} {
        set fill_area [expr {$fill_area + $area}]
    }
}
set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $blocked_area}]
set util [expr {$cell_area / $free_area}]
lappend notes [format "utilization %.3f: cells %.0f um2 over %.0f um2 (core %.0f um2, blocked inside it %.0f um2)" \
    $util $cell_area $free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}] $blocked_area]
lappend notes [format "standard cells: %.0f um2 with %d spare cells of %.0f um2, %.0f um2 without them; decaps and fill %.0f um2, not counted" \
    $cell_area $spare_cells $spare_area [expr {$cell_area - $spare_area}] $fill_area]
if {$util < $util_low || $util > $util_high} {
    fail [format "utilization: %.3f lies outside %.2f to %.2f" $util $util_low $util_high]
}
foreach line [region_density] {
    lappend notes "density: $line"
}

# PHY keep-out: no instance inside it, and no supply wire but the feeds that end on a PHY pin
if {$in_keepout ne {}} {
    fail "keep-out: [llength $in_keepout] instances inside, such as [join [lrange $in_keepout 0 4] {, }]"
}
set phy_pins {}
foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        set box [$iterm getBBox]
        lappend phy_pins [list [$net getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set x0 [microns [$box xMin]]
            set y0 [microns [$box yMin]]
            set x1 [microns [$box xMax]]
            set y1 [microns [$box yMax]]
            if {!($x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1)} {
                continue
            }
            set feeds_pin 0
            foreach pin $phy_pins {
                lassign $pin pin_net px0 py0 px1 py1
                if {$pin_net eq [$net getName] && $x1 >= $px0 && $x0 <= $px1 && $y1 >= $py0 && $y0 <= $py1} {
                    set feeds_pin 1
                }
            }
            if {!$feeds_pin} {
                set layer [expr {[$box isVia] ? "a via" : [[$box getTechLayer] getName]}]
                fail [format "keep-out: %s wire on %s at (%.1f %.1f) - (%.1f %.1f) ends on no PHY pin" \
                    [$net getName] $layer $x0 $y0 $x1 $y1]
            }
        }
    }
}

# analog supply: VDDA and VSSA reach only their pads and the PHY
foreach name {VDDA VSSA} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "supply: no $name net"
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set pad_pin [expr {$pin eq "pad" && [regexp "^(IO_BOND_)?pad_[string tolower $name]_" [$inst getName]]}]
        if {!($inst eq $phy && $pin eq $name) && !$pad_pin} {
            fail "supply: $name reaches [$inst getName]/$pin"
        }
        lappend pins [$inst getName]
    }
    if {[llength [lsearch -all $pins $phy_instance]] != 1 || [llength $pins] != 5} {
        fail "supply: $name joins [llength $pins] pins, not its two pads with their bond pads and the PHY"
    }
}

# pads: side and order from the corner
set pads [pad_cells]
set die_size [microns [$die xMax]]
foreach side {south west north east} {
    set placed {}
    dict for {name inst} $pads {
        set box [$inst getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        set distances [dict create south $y west $x north [expr {$die_size - $y}] east [expr {$die_size - $x}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {$nearest eq $side} {
            lappend placed [list $name [expr {$side in {south north} ? $x : $y}]]
        }
    }
    set order [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
    if {$order ne [set pads_$side]} {
        fail "pads: $side side holds {$order}, not {[set pads_$side]}"
    }

    # Supply pads break the kit's rules where they abut another pad, so an I/O filler must
    # stand between them.
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        set a [[dict get $pads $first] getBBox]
        set b [[dict get $pads $second] getBBox]
        set gap [expr {$side in {south north} ? [$b xMin] - [$a xMax] : [$b yMin] - [$a yMax]}]
        if {$gap <= 0 && ([regexp {^pad_(io)?v(dd|ss)_} $first] || [regexp {^pad_(io)?v(dd|ss)_} $second])} {
            fail "pads: supply pad $first or $second abuts the other with no filler between"
        }
    }
}

# the PHY: inset from the core's south and west edges, pins to the north, centred over its lane pads
set phy_x0 [microns [$phy_box xMin]]
set phy_y0 [microns [$phy_box yMin]]
foreach {edge inset} [list south [expr {$phy_y0 - $cy0}] west [expr {$phy_x0 - $cx0}]] {
    if {abs($inset - $phy_inset) > 0.5} {
        fail [format "PHY: %.2f um inside the core's %s edge, not %.1f" $inset $edge $phy_inset]
    }
}
set phy_middle [expr {($phy_x0 + [microns [$phy_box xMax]]) / 2}]
if {[pin_side $phy] ne "N"} {
    fail "PHY: signal pins face [pin_side $phy], not the core to the north"
}
set lanes {}
foreach name $pads_south {
    if {[string match pad_csi_* $name]} {
        set box [[dict get $pads $name] getBBox]
        lappend lanes [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    }
}
if {$lanes eq {} || abs(([tcl::mathfunc::min {*}$lanes] + [tcl::mathfunc::max {*}$lanes]) / 2 - $phy_middle) > 1.0} {
    fail "PHY: not centred over its lane pads"
}

# SRAM orientation: each of a facing pair turns its pins toward the other, and CAL away from
# the core edge nearest to it
foreach pairs $stack_pairs {
    foreach {first second} $pairs {
        foreach {from to} [list $first $second $second $first] {
            set a [[dict get $srams $from] getBBox]
            set b [[dict get $srams $to] getBBox]
            set dx [expr {([$b xMin] + [$b xMax] - [$a xMin] - [$a xMax]) / 2.0}]
            set dy [expr {([$b yMin] + [$b yMax] - [$a yMin] - [$a yMax]) / 2.0}]
            set toward [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "E" : "W") : ($dy > 0 ? "N" : "S")}]
            set side [pin_side [dict get $srams $from]]
            if {$side ne $toward} {
                fail "SRAM: $from has its pins to the $side, away from $to"
            }
        }
    }
}
set box [[dict get $srams $band_macro] getBBox]
set edges [dict create W [expr {[microns [$box xMin]] - $cx0}] E [expr {$cx1 - [microns [$box xMax]]}] \
    S [expr {[microns [$box yMin]] - $cy0}] N [expr {$cy1 - [microns [$box yMax]]}]]
set nearest [lindex [lsort -real -stride 2 -index 1 $edges] 0]
if {[pin_side [dict get $srams $band_macro]] eq $nearest} {
    fail "SRAM: $band_macro has its pins toward the core edge"
}

# Scan: every functional register a scan flip-flop. Spare flops stay off the chains until a
# fix joins one in metal, so they are counted apart.
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$master isSequential] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
        continue
    }
    if {[string match $spare_pattern [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
        lappend scan_flops $inst
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {$plain ne {}} {
    fail "scan: [llength $plain] registers without scan, such as [join [lrange $plain 0 4] {, }]"
}

# scan chains: from each scan_in pad through scan data pins to its scan_out pad, across the
# buffers and inverters that repair puts on the way
proc chain_loads {net} {
    set loads {}
    set seen {}
    set nets [list $net]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend loads $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[string match pad_scan_out_* [$inst getName]] && $pin eq "c2p"} {
                lappend loads $inst
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"
                      && [lsearch -exact $::test_mode_nets [[$inst findITerm B] getNet]] >= 0} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $loads
}
set pads [pad_cells]
# test_mode's net and the nets behind its buffers, which repair can put in front of the gates
set test_mode_nets [list [[[dict get $pads pad_test_mode] findITerm p2c] getNet]]
for {set index 0} {$index < [llength $test_mode_nets]} {incr index} {
    foreach iterm [[lindex $test_mode_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            foreach out [$inst getITerms] {
                set net [$out getNet]
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [lsearch -exact $test_mode_nets $net] < 0} {
                    lappend test_mode_nets $net
                }
            }
        }
    }
}
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[dict get $pads pad_scan_in_$chain] findITerm p2c] getNet]
    set length 0
    set last {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "scan: chain $chain branches or stops after [expr {$last eq {} ? "its scan_in pad" : [$last getName]}] ([llength $loads] next)"
            break
        }
        set next [lindex $loads 0]
        if {[string match pad_scan_out_* [$next getName]]} {
            if {$next ne [dict get $pads pad_scan_out_$chain]} {
                fail "scan: chain $chain ends at [$next getName]"
            }
            if {$last ne {} && [regexp $sync_first_stage [$last getName]]} {
                fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
            }
            if {$last ne {} && [regexp $sck_registers [$last getName]]} {
                fail "scan: chain $chain ends on [$last getName], a register of spi_sck in func mode"
            }
            break
        }
        incr length
        set last $next
        dict set chained $next $chain
        set net [[$next findITerm Q] getNet]
        if {$length > [llength $scan_flops] + [llength $spare_flops]} {
            fail "scan: chain $chain loops"
            break
        }
    }
    lappend lengths $length
}
set off_chain [lmap inst $scan_flops {expr {[dict exists $chained $inst] ? [continue] : [$inst getName]}}]
if {$off_chain ne {}} {
    fail "scan: [llength $off_chain] of [llength $scan_flops] scan flip-flops on no chain, such as [join [lrange $off_chain 0 4] {, }]"
}
set on_chain [lmap inst $spare_flops {expr {[dict exists $chained $inst] ? "[$inst getName] (chain [dict get $chained $inst])" : [continue]}}]
if {$on_chain ne {}} {
    fail "scan: [llength $on_chain] spare flip-flops on a chain, such as [join [lrange $on_chain 0 4] {, }]"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chain lengths $lengths differ by more than one"
}
lappend notes "scan: [llength $scan_flops] scan flip-flops, chains of [join $lengths {, }], [llength $spare_flops] spare flip-flops off the chains"

# routing layers of the signal wires
set top_layer [dict get $layer_numbers $high_layer]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[dict exists $layer_numbers $layer] && [dict get $layer_numbers $layer] > $top_layer} {
            fail "routing: [$net getName] runs on $layer"
            break
        }
    }
}

# A miss that stands in the pending list under floorplan_ and its kind (floorplan_utilization)
# is reported as open and does not fail the check.
set pending {}
if {[info exists ::env(FLOW_PENDING)]} {
    foreach line [split [read [open $::env(FLOW_PENDING)]] "\n"] {
        if {[regexp {^floorplan_(\S+)} $line -> kind]} {
            lappend pending $kind
        }
    }
}
set open_items {}
set failed {}
foreach failure $failures {
    regexp {^([^:]+):} $failure -> kind
    if {$kind in $pending} {
        lappend open_items $failure
    } else {
        lappend failed $failure
    }
}

set report [open $::env(FLOW_OUT)/check_floorplan.rpt w]
foreach line [concat $notes [lmap item $open_items {string cat "OPEN " $item}] [lmap item $failed {string cat "FAIL " $item}]] {
    puts $report $line
    puts $line
}
close $report
if {$failed ne {}} {
    puts "check_floorplan: [llength $failed] failures"
    exit 1
}
puts "check_floorplan: pass[expr {$open_items eq {} ? "" : ", [llength $open_items] open"}]"
