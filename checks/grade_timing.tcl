# Paths and cell slacks of the finished chip at one corner, for the grade baseline

source [file join [file dirname [info script]] timing_setup.tcl]

set corner $::env(CHECK_CORNER)
set work [file dirname $::env(CHECK_OUT)]

proc json_report {file args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json
    set text [sta::redirect_string_end]
    set handle [open $file w]
    puts $handle $text
    close $handle
}

proc output_pin {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
}

# census cells: name and role (repair or hold), one a line
set cells {}
set handle [open $::env(GRADE_CELLS)]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        lappend cells [split $line "\t"]
    }
}
close $handle

set clock [get_clocks clk]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *.mem [$inst getName]]} {
        lappend srams [get_cells [$inst getName]]
    }
}
foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/A_CLK]
    result sram_clock [get_full_name $sram] [rise_arrival $pin $clock]
}
set sum 0.0
set count 0
foreach pin [register_clock_pins $clock] {
    set at [rise_arrival $pin $clock]
    if {$at ne ""} {
        set sum [expr {$sum + $at}]
        incr count
    }
}
result register_clock_mean [expr {$sum / $count}] $count

if {$corner eq "slow"} {
    # east outputs, the row solver, each SRAM's reads and inputs, the worst endpoints
    set outputs [get_ports {proj_* cam_* stat_*} -filter "direction == output"]
    json_report $work/east_$corner.json -path_delay max -to $outputs -group_path_count [llength $outputs] \
        -endpoint_path_count 1 -fields {cap slew}
    json_report $work/row_solver_$corner.json -path_delay max -to [get_cells -hierarchical u_core.u_fit.row_solver.*] \
        -group_path_count 10 -endpoint_path_count 1
    set index 0
    foreach sram $srams {
        set name [get_full_name $sram]
        set inputs [get_pins -of_objects $sram -filter "direction == input"]
        json_report $work/sram_read_${index}_$corner.json -path_delay max -from [get_pins $name/A_CLK] -group_path_count 1
        json_report $work/sram_input_${index}_$corner.json -path_delay max -to $inputs -group_path_count 1
        result sram $index $name
        incr index
    }
    json_report $work/worst_$corner.json -path_delay max -group_path_count 40 -endpoint_path_count 1

    # worst setup slack of every endpoint
    set handle [open $work/endpoints_$corner.tsv w]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        puts $handle "[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
    }
    close $handle

    # worst setup slack through each repeater
    foreach entry $cells {
        lassign $entry name role
        set pin [output_pin $name]
        if {$pin eq ""} {
            result missing $name
            continue
        }
        result cell_setup $name $role [get_property $pin slack_max]
    }
} else {
    # the worst hold path through each hold cell
    set handle [open $work/hold_cells_$corner.jsonl w]
    foreach entry $cells {
        lassign $entry name role
        if {$role ne "hold"} {
            continue
        }
        set pin [output_pin $name]
        if {$pin eq ""} {
            result missing $name
            continue
        }
        sta::redirect_string_begin
        report_checks -path_delay min -through $pin -format json
        set text [sta::redirect_string_end]
        puts $handle "$name\t[string map {"\n" " "} $text]"
        result cell_hold $name [get_property $pin slack_min]
    }
    close $handle
    set inputs [get_pins -of_objects $srams -filter "direction == input"]
    json_report $work/sram_hold_$corner.json -path_delay min -to $inputs -group_path_count 10 -endpoint_path_count 1
}
result done
close $result_file
