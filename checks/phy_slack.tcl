# PHY pin slack at one corner

source [file join [file dirname [info script]] timing_setup.tcl]

set phy_name $::env(CHECK_PHY)
set phy [[ord::get_db_block] findInst $phy_name]
if {$phy eq "NULL"} {
    error "the layout has no instance $phy_name"
}

foreach iterm [$phy getITerms] {
    set mterm [$iterm getMTerm]
    set kind [$mterm getSigType]
    if {$kind ni {SIGNAL CLOCK}} {
        continue
    }
    set pin [get_pins $phy_name/[$mterm getName]]
    if {$kind eq "CLOCK"} {
        foreach clock [all_clocks] {
            if {!$clock_tree_built} {
                continue
            }
            set arrival [rise_arrival $pin $clock]
            if {$arrival eq ""} {
                continue
            }
            set sum 0.0
            set count 0
            foreach register [register_clock_pins $clock] {
                set at [rise_arrival $register $clock]
                if {$at ne ""} {
                    set sum [expr {$sum + $at}]
                    incr count
                }
            }
            result clock_pin [$mterm getName] [get_name $clock] $arrival [expr {$count ? $sum / $count : ""}] $count
        }
        continue
    }

    # Outputs start paths at the PHY and inputs end them there.
    set direction [get_property $pin direction]
    set fields [list pin [$mterm getName] $direction]
    foreach delay {max min} {
        if {$direction eq "output"} {
            set ends [find_timing_paths -through $pin -path_delay $delay]
        } else {
            set ends [find_timing_paths -to $pin -path_delay $delay]
        }
        if {$ends eq ""} {
            lappend fields none none
            continue
        }
        set end [lindex $ends 0]
        set other [expr {$direction eq "output" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        lappend fields [get_property $end slack] [get_full_name [get_cells -of_objects $other]]
    }
    result {*}$fields
}
result done
close $result_file
