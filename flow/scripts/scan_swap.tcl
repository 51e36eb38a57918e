# Scan swap: every flip-flop becomes its scan twin

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage

set db [ord::get_db]
set scan_twin [dict create {*}$scan_pairs]

# shift enable: the core side of the scan_en pad
set enable_pad [dict get [pad_cells] $scan_enable_pad]
set enable_pin [$enable_pad findITerm p2c]
set enable [$enable_pin getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create [block] scan_enable]
    $enable_pin connect $enable
}

# Scan data is tied low until the chains are stitched after global placement.
set tie_net [odb::dbNet_create [block] scan_data_low]
set tie [odb::dbInst_create [block] [$db findMaster sg13g2_tielo] scan_data_tie]
[$tie findITerm L_LO] connect $tie_net

# The twin has two pins more, so each flop is rebuilt: a new cell takes over the nets and the name.
set flops {}
foreach inst [[block] getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create [block] $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect $tie_net
    odb::dbInst_destroy $inst
    $scan rename $name
}
set swapped [llength $flops]

# Every other register would stay off the chains; clock gates open in test mode instead.
set left {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && ![regexp {^sg13g2_(sdf|s?lgcp)} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
puts "scan: $swapped flip-flops swapped, shift enable on [$enable getName]"
if {$left ne {}} {
    error "sequential cells without a scan twin: [join [lrange $left 0 9] {, }]"
}

save_stage scan
