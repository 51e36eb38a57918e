# A placed chip spoiled for the floorplan check

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)

# a cell in the PHY keep-out
set phy [[block] findInst $phy_instance]
set box [$phy getBBox]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation [$box xMin] [expr {[$box yMax] + [dbu 5.0]}]
        break
    }
}

# an SRAM turned away from its pair
set sram [find_sram [lindex $stack_pairs 0 1]]
$sram setPlacementStatus PLACED
$sram setOrient [expr {[$sram getOrient] eq "R0" ? "MX" : "R0"}]

# a pin halo of 40 um on an SRAM, where the settings give another
set box [$sram getBBox]
create_blockage -region [list [microns [expr {[$box xMin] - [dbu 40.0]}]] [microns [expr {[$box yMin] - [dbu 40.0]}]] \
    [microns [expr {[$box xMax] + [dbu 40.0]}]] [microns [expr {[$box yMax] + [dbu 40.0]}]]]

# a signal wire on TopMetal1
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] > 1} {
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
        $encoder addPoint [dbu 1000] [dbu 1000]
        $encoder addPoint [dbu 1000] [dbu 1100]
        $encoder end
        break
    }
}

# registers that end chains, ahead of the buffers before their gates
proc chain_end {chain} {
    set last [[[[[[block] findInst scan_out_gate_$chain] findITerm A] getNet] getFirstOutput] getInst]
    while {[regexp {^sg13g2_(buf|dlygate)} [[$last getMaster] getName]]} {
        set last [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    }
    return $last
}

# a scan chain cut, at chain 0's last register
[[chain_end 0] findITerm SCD] disconnect

# A scan_out gate opened through a buffer from scan_en: chain 3 then stops at its last register,
# whose name the test reads.
foreach {chain pad} {3 pad_scan_en} {
    set gate [[block] findInst scan_out_gate_$chain]
    set last [chain_end $chain]
    set record [open $::env(FLOW_OUT)/broken_gate.txt w]
    puts $record [$last getName]
    close $record
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_1] broken_gate_buffer_$chain]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set source [[[block] findITerm $pad.io_cell/p2c] getNet]
    $source setDoNotTouch 0
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create [block] broken_gate_net_$chain]
    [$buffer findITerm X] connect $net
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $net
}

write_db $::env(FLOW_OUT)/broken.odb
