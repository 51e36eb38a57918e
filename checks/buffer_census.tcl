# Hold paths into the SRAM inputs at the fast corner

set out $::env(CENSUS_OUT)
set result_file [open $out/session.tsv w]
proc result {args} {
    puts $::result_file [join $args "\t"]
    flush $::result_file
}

foreach lef $::env(CENSUS_LEFS) {
    read_lef $lef
}
foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_def $::env(CENSUS_DEF)
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

# every timed input of each SRAM, its clock pins left out
set pins {}
foreach name $::env(CENSUS_SRAMS) {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} {
        error "no SRAM $name in the layout"
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
}
result sram_pins [llength $pins]

report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format json > $out/hold_paths.json

result done
close $result_file
