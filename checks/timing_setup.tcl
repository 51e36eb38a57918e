# One corner of the layout for the timing checks

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set result_file [open $::env(CHECK_OUT) w]
proc result {args} {
    puts $::result_file [join $args "\t"]
}

# Walk each clock from its source to the register clock pins and macros. A built tree shows
# as buffers or inverters on the way; before the tree the source net drives every register.
proc clock_network {clock} {
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set leaves [get_full_name $pin] 1
    }
    set queue [get_property $clock sources]
    set seen [dict create]
    set buffers 0
    set largest 0
    set largest_net ""
    while {[llength $queue]} {
        set queue [lassign $queue from]
        # A clock's source is a port, whose net OpenROAD finds only by name.
        set nets [get_nets -quiet -of_objects $from]
        if {$nets in {"" NULL}} {
            set nets [get_nets -quiet [get_full_name $from]]
        }
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
            if {[llength $loads] > $largest} {
                set largest [llength $loads]
                set largest_net $name
            }
            foreach load $loads {
                if {[dict exists $leaves [get_full_name $load]]} {
                    continue
                }
                set cell [get_cells -of_objects $load]
                set lib_cell [get_lib_cells -quiet -of_objects $cell]
                if {$lib_cell in {"" NULL} || [get_property $cell is_macro]} {
                    continue
                }
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    incr buffers
                }
                lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list $buffers $largest $largest_net]
}

set clock_tree_built 1
foreach clock [all_clocks] {
    lassign [clock_network $clock] buffers largest largest_net
    result clock_network [get_name $clock] $buffers $largest $largest_net
    if {$buffers == 0} {
        set clock_tree_built 0
    }
}

# Behind a tree the constraints are read again, so that port delays that count from the
# registers' mean clock arrival see the tree.
if {$clock_tree_built} {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}
result clock_tree $clock_tree_built

if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    result parasitics "extracted ($::env(CHECK_SPEF))"
} else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    result parasitics "estimated from placement"
}

# Clock arrival of a rising edge at a pin, midway between early and late, from the start of
# the period.
proc rise_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

# Clock pin of every edge-triggered register on a clock, macros and clock gates left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}
