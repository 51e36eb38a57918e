# Clock arrival at the PHY clock pin and at the PHY interface registers, one corner

source [file join [file dirname [info script]] timing_setup.tcl]

set phy_name $::env(CHECK_PHY)
set phy [[ord::get_db_block] findInst $phy_name]
if {$phy eq "NULL"} {
    error "the layout has no instance $phy_name"
}
if {!$clock_tree_built} {
    error "the layout has no clock tree"
}

set clock [get_clocks $::env(CHECK_CLOCK)]
set clock_pin {}
set inputs {}
set outputs {}
foreach iterm [$phy getITerms] {
    set mterm [$iterm getMTerm]
    set pin [get_pins $phy_name/[$mterm getName]]
    switch [$mterm getSigType] {
        CLOCK {
            lappend clock_pin $pin
        }
        SIGNAL {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
            }
        }
    }
}
if {[llength $clock_pin] != 1} {
    error "$phy_name has [llength $clock_pin] clock pins"
}
set phy_arrival [rise_arrival $clock_pin $clock]
if {$phy_arrival eq ""} {
    error "no arrival of [get_name $clock] at [get_full_name $clock_pin]"
}
result phy_clock [get_full_name $clock_pin] $phy_arrival

# The interface registers are those that capture a PHY output or launch a PHY input.
set registers [dict create]
foreach pin $outputs {
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
}
foreach pin $inputs {
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
}
set counted 0
foreach name [lsort [dict keys $registers]] {
    set cell [get_cells $name]
    if {[get_property $cell is_macro] || $cell eq [get_cells $phy_name]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        set arrival [rise_arrival $pin $clock]
        if {$arrival ne ""} {
            result register $name $arrival
            incr counted
        }
    }
}
if {$counted == 0} {
    error "no interface register of $phy_name has an arrival of [get_name $clock]"
}
result done
close $result_file
