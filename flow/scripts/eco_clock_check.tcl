# Clock paths of the ECO's registers, traced back to the clk_ref pad

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The cells from a register's clock pin back to the pad, as {verdict cells}. The verdict is ok
# when only the tree's buffers lie between, and otherwise names what stands in the way.
proc clock_path {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {[llength $cells] < 64} {
        if {$net eq "NULL"} {
            return [list "open clock input" $cells]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list "undriven clock net [$net getName]" $cells]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        lappend cells "[$cell getName] ($master)"
        if {[regexp "^$::clock_pad\[./\]" [$cell getName]] && [[$driver getMTerm] getName] eq $::clock_pad_pin} {
            return [list ok $cells]
        }
        if {[regexp $::clock_gate_cells $master]} {
            return [list "behind the clock gate [$cell getName]" $cells]
        }
        if {[regexp $::clock_mux_cells $master]} {
            return [list "behind the clock mux [$cell getName]" $cells]
        }
        if {![regexp $::tree_cells $master]} {
            return [list "behind [$cell getName] ($master), which is no clock buffer" $cells]
        }
        set net [[$cell findITerm A] getNet]
    }
    return [list "no pad within 64 cells" $cells]
}

# Traces every register given and writes the paths to a report. Returns the faults found.
proc check_clock_paths {registers report_file} {
    set faults {}
    set report [open $report_file w]
    foreach inst $registers {
        lassign [clock_path $inst] verdict cells
        puts $report "[$inst getName]: $verdict"
        foreach cell $cells {
            puts $report "    $cell"
        }
        if {$verdict ne "ok"} {
            lappend faults "[$inst getName]: $verdict"
        }
    }
    close $report
    return $faults
}
