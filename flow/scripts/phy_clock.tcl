# One step on the PHY clock pin: tap the tree one level higher, put a delay cell in front, or both

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage both
set out $::env(FLOW_OUT)
set action $::env(PHY_CLOCK_ACTION)

set phy_pin [get_pins $phy_instance/clk]
set iterm [[block] findITerm $phy_instance/clk]
set net [get_nets -of_objects $phy_pin]
if {[regexp {^tap delay (\S+)$} $action -> master]} {
    set actions [list tap "delay $master"]
} else {
    set actions [list $action]
}
foreach action $actions {
    if {$action eq "tap"} {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            error "the PHY clock pin's driver [get_full_name $cell] is no buffer"
        }
        set upstream [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set leaf_net [$iterm getNet]
        $iterm disconnect
        $iterm connect [[block] findNet [get_full_name $upstream]]
        puts "phy_clock: tapped [get_full_name $upstream] ahead of [get_full_name $cell]"
        # a leaf buffer left without a load goes
        if {[$leaf_net getITermCount] == 1} {
            odb::dbInst_destroy [[lindex [$leaf_net getITerms] 0] getInst]
            odb::dbNet_destroy $leaf_net
        }
        set net [get_nets -of_objects $phy_pin]
    } elseif {[regexp {^delay (\S+)$} $action -> master]} {
        insert_buffer -buffer_cell $master -load_pins $phy_pin -buffer_name phy_clock_delay -net_name phy_clock_delay_net
        set driver [lindex [lmap term [[$iterm getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set box [$iterm getBBox]
        [$driver getInst] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        [$driver getInst] setPlacementStatus PLACED
        puts "phy_clock: inserted $master as [[$driver getInst] getName]"
    } else {
        error "unknown action '$action'"
    }
}

# only the new cell moves
set statuses [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && ![string match phy_clock_delay* [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [[block] findInst $name] setPlacementStatus $status
}
check_placement -verbose -report_file_name $out/check_placement_phy_clock.rpt

save_stage cts
write_verilog $out/cts.v
