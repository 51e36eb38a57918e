# Reset and scan enable trees of a placed chip: sinks, levels, fanout and repair marks

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(CHECK_DB)
source $::env(FLOW_SCRIPTS)/signal_trees.tcl

set lines {}
dict for {tree spec} $signal_trees {
    lappend lines {*}[check_signal_tree $tree]
}
set failed [llength [lsearch -all $lines FAIL*]]

set report [open $::env(FLOW_OUT)/signal_tree_check.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failed} {
    puts "signal_tree_check: $failed failures"
    exit 1
}
puts "signal_tree_check: pass"
