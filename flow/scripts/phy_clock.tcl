# PHY clock pin held at release 1.1's offset to the PHY interface registers

# The PHY is timed from its clock pin, so the offset between that pin and the clock pins of the
# registers that talk to it sets the slack at the PHY boundary. A new tree moves it by up to its
# skew. After the tree, the pin is tapped one level higher while it comes too late, and delay
# cells go in front of it while it comes too early.

proc phy_clock_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising clk arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc phy_clock_offset {phy_pin registers scene} {
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [phy_clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $registers] - [phy_clock_arrival $phy_pin $scene]}]
}

proc phy_reference_offsets {file} {
    set offsets [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim [lindex [split $line #] 0]]
        if {[llength $line] == 4} {
            dict set offsets [lindex $line 0] [lindex $line 2]
        }
    }
    close $handle
    foreach corner {slow fast} {
        if {![dict exists $offsets $corner]} {
            error "$file gives no mean offset at the $corner corner"
        }
    }
    return $offsets
}

proc keep_phy_clock_offset {report_file} {
    set reference [phy_reference_offsets $::phy_clock_reference]
    set phy_pin [get_pins $::phy_instance/clk]
    set registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_property $pin instance]
        if {[regexp $::phy_interface_registers [get_full_name $inst]] &&
            [string match sg13g2_sdf* [get_property $inst ref_name]]} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        error "no PHY interface register matches $::phy_interface_registers"
    }
    set report [open $report_file w]
    puts $report "interface registers: [llength $registers]"
    puts $report "reference mean offsets: slow [dict get $reference slow] ns, fast [dict get $reference fast] ns"

    set inserted 0
    for {set step 0} {$step < $::phy_clock_steps} {incr step} {
        estimate_parasitics -placement
        set slow [phy_clock_offset $phy_pin $registers func_slow]
        set fast [phy_clock_offset $phy_pin $registers func_fast]
        set error [expr {$slow - [dict get $reference slow]}]
        puts $report [format "step %d: offset slow %.3f ns, fast %.3f ns, slow error %+.3f ns" $step $slow $fast $error]
        if {abs($error) <= $::phy_clock_tolerance} {
            break
        }
        set net [get_nets -of_objects $phy_pin]
        if {$error < 0} {
            # too late: tap the net ahead of the driving buffer
            set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
            set cell [get_cells -of_objects $driver]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                error "the PHY clock pin's driver [get_full_name $cell] is no buffer"
            }
            set upstream [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            set iterm [[block] findITerm $::phy_instance/clk]
            $iterm disconnect
            $iterm connect [[block] findNet [get_full_name $upstream]]
            puts $report "  tapped [get_full_name $upstream] ahead of [get_full_name $cell]"
        } else {
            # too early: the largest delay cell that does not overshoot goes in front of the pin
            set original [[block] findNet [get_full_name $net]]
            set iterm [[block] findITerm $::phy_instance/clk]
            set kept ""
            foreach master $::phy_clock_delay_cells {
                insert_buffer -buffer_cell $master -load_pins $phy_pin -buffer_name phy_clock_delay \
                    -net_name phy_clock_delay
                estimate_parasitics -placement
                set trial [expr {[phy_clock_offset $phy_pin $registers func_slow] - [dict get $reference slow]}]
                if {$trial >= -$::phy_clock_tolerance} {
                    set kept $master
                    break
                }
                set new_net [$iterm getNet]
                set cell [[lindex [lmap term [$new_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
                $iterm disconnect
                $iterm connect $original
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $new_net
            }
            if {$kept eq ""} {
                puts $report "  every delay cell overshoots"
                break
            }
            incr inserted
            puts $report "  inserted $kept"
        }
    }
    if {abs($error) > $::phy_clock_tolerance} {
        puts $report "not reached within $::phy_clock_steps steps"
    }
    close $report
    puts [read [open $report_file]]
}
