# Global placement, timing-driven and routability-driven

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Tie nets
# The timing-driven placement buffers a tie cell's net as if it switched: the SRAMs' BIST and mask
# pins got inverter trees, and so did the scan inputs on scan_data_low, which the stitch then
# takes away and leaves the trees driving nothing. The tie nets are kept out of its repair, and the
# detailed placement gives their loads tie cells of their own.
set tie_nets {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "global_place: [llength $tie_nets] tie nets kept out of the placement's repair"

global_placement -timing_driven -routability_driven -density $place_density

foreach net $tie_nets {
    $net setDoNotTouch 0
}

# Registers beside their pins
# A register goes to the free site nearest the pin that it serves and stays there, so that its
# wire is short and needs no repair. Sites already taken by such a register are skipped.
set taken {}
proc place_beside {inst iterm} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [[block] getRows] {
        set site_width [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {[$row_box xMax] - [$row_box xMin] < $width} {
            continue
        }
        set start [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
        set start [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site_width) * $site_width}]
        set spot {}
        for {set step 0} {$step < 64 && $spot eq {}} {incr step} {
            foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set clash 0
                foreach other $::taken {
                    lassign $other taken_x taken_y taken_width
                    if {$taken_y == $y && $x < $taken_x + $taken_width && $taken_x < $x + $width} {
                        set clash 1
                    }
                }
                if {!$clash} {
                    set spot $x
                    break
                }
            }
        }
        if {$spot eq {}} {
            continue
        }
        set distance [expr {abs($spot + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $spot $y [$row getOrient]]
        }
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $x $y $width]
    puts [format "global_place: %s at (%.1f, %.1f), %.1f um from %s" [$inst getName] [microns $x] [microns $y] \
        [microns $distance] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Each east output's register beside its pad.
foreach {register pad} $output_copies {
    set copy {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "$output_copy_unit.$register\$" $name] == 0} {
            set copy $inst
        }
    }
    if {$copy eq {}} {
        error "no register $output_copy_unit.$register for $pad"
    }
    place_beside $copy [[block] findITerm $pad.io_cell/c2p]
}

# The PHY's launch and capture registers beside the keep-out, next to their pins. The placement
# pulls them over the PHY, and the legalizer then took two of them 380 um north (first placement
# at 8.696 ns), where the PHY controls missed setup by 0.25 ns.
proc pin_register {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
        if {[$iterm isInputSignal]} {
            set output [$net getFirstOutput]
            if {$output eq "NULL"} {
                return {}
            }
            set driver [$output getInst]
            if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
                return $driver
            }
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                return {}
            }
            set net [[$driver findITerm A] getNet]
        } else {
            set next "NULL"
            foreach load [$net getITerms] {
                set master [[[$load getInst] getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
                    return [$load getInst]
                }
                if {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
                    set next [[[$load getInst] findITerm X] getNet]
                }
            }
            set net $next
        }
    }
    return {}
}
foreach iterm [[[block] findInst $phy_instance] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set register [pin_register $iterm]
    if {$register ne {}} {
        place_beside $register $iterm
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gpl
write_verilog $::env(FLOW_OUT)/gpl.v
