# Clock arrival at one corner

source [file join [file dirname [info script]] timing_setup.tcl]

if {!$clock_tree_built} {
    result done
    close $result_file
    exit 0
}

# A register counts for a port when the port's path is timed against the register's own
# clock. Paths bounded with -ignore_clock_latency, or from ports without a clock (rst_n, the
# straps), start or end on no clock and are passed over.
proc port_registers {kind name ends side} {
    foreach end $ends {
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        if {$start_clock in {"" NULL} || $end_clock in {"" NULL} || [get_name $start_clock] ne [get_name $end_clock]} {
            continue
        }
        set register [get_full_name [get_cells -of_objects [get_property $end $side]]]
        dict set ::port_registers [get_name $end_clock] $register "$kind $name"
    }
}

set port_registers [dict create]
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        port_registers port [get_full_name $port] \
            [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1] endpoint
    }
}
foreach port [all_outputs] {
    port_registers port [get_full_name $port] \
        [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1] startpoint
}

set phy_name $::env(CHECK_PHY)
set phy [[ord::get_db_block] findInst $phy_name]
if {$phy eq "NULL"} {
    error "the layout has no instance $phy_name"
}
set phy_clock_pins {}
foreach iterm [$phy getITerms] {
    set mterm [$iterm getMTerm]
    switch [$mterm getSigType] {
        CLOCK {
            lappend phy_clock_pins [get_pins $phy_name/[$mterm getName]]
        }
        SIGNAL {
            set pin [get_pins $phy_name/[$mterm getName]]
            if {[get_property $pin direction] eq "output"} {
                port_registers phy [$mterm getName] [find_timing_paths -through $pin -group_path_count 1000] endpoint
            } else {
                port_registers phy [$mterm getName] [find_timing_paths -to $pin -group_path_count 1000] startpoint
            }
        }
    }
}

# SRAM clock pins. The SRAMs' views hold no register, so all_registers leaves them out.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq $phy_name} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if {![catch {get_property $pin is_register_clock} clocked] && $clocked} {
            lappend macro_clock_pins $pin
        }
    }
}

# arrivals
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ports [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : {}}]
    result period $name [get_property $clock period]
    foreach pin [register_clock_pins $clock] {
        set register [get_full_name [get_cells -of_objects $pin]]
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {[dict exists $ports $register]} {
            result register $name $register $pin_name $arrival {*}[dict get $ports $register]
        } else {
            result register $name $register $pin_name $arrival
        }
    }

    foreach pin $macro_clock_pins {
        set arrival [rise_arrival $pin $clock]
        if {$arrival ne ""} {
            result macro_clock $name [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] $arrival
        }
    }
    foreach pin $phy_clock_pins {
        set arrival [rise_arrival $pin $clock]
        if {$arrival ne ""} {
            result phy_clock $name [get_full_name $pin] $arrival
        }
    }
}
result done
close $result_file
