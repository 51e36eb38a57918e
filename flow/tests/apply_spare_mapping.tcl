# A copy of a layout with its spares hooked up as an ECO's mapping file gives, left unrouted

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)

set file [open $::env(SPARE_MAP)]
set rows [lmap line [split [read $file] "\n"] {
    expr {[string trim $line] eq "" || [string match #* $line] ? [continue] : [split $line "\t"]}
}]
close $file
if {[lindex $rows 0] ne {instance master cluster pin net}} {
    error "$::env(SPARE_MAP) has no header line instance, master, cluster, pin, net"
}

# The spares and their tie nets are dont_touch and take no new connection, so the marks are
# lifted as the ECO lifts them.
set added {}
foreach row [lrange $rows 1 end] {
    lassign $row name master cluster pin net_name
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "no $master $name in $::env(FLOW_IN)"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        lappend added $net_name
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    puts "hooked $name/$pin to $net_name"
}
puts "new nets: [join $added {, }]"

save_stage used
write_verilog $::env(FLOW_OUT)/used.v
