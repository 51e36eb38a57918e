# Reading the patched netlist beside the routed database

# Instances of a flat gate-level netlist, as name -> {master pins} with pins as pin -> net.
# Escaped names lose their backslash and closing space.
proc read_netlist {path} {
    set cells [dict create]
    set name {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> master cell]} {
            set name [string range $cell [string equal [string index $cell 0] \\] end]
            set pins [dict create]
        } elseif {$name ne {} && [regexp {^\s+\.(\w+)\(\\?(\S*?)\s*\),?$} $line -> pin net]} {
            if {$net ne {}} {
                dict set pins $pin $net
            }
        } elseif {$name ne {} && [regexp {^\s+\);} $line]} {
            dict set cells $name [list $master $pins]
            set name {}
        }
    }
    close $file
    return $cells
}

# The database keeps a bus bit's brackets escaped in flat names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc output_pin {master pin} {
    return [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
}
