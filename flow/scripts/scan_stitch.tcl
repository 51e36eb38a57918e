# Scan stitching by location after the first global placement

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
set out $::env(FLOW_OUT)

# Scan flops by place. Spare flops stay off the chains, so that a fix can join one in metal.
set flops {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [microns $x] [microns $y]]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# Rows of a strip in bands, each band in the other direction from the one before.
proc snake {flops downward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(floor($y / $::scan_band))}]
        if {$downward} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

# Four strips of equal count from west to east. A chain runs south down the west half of its
# strip and back north up the east half, so it starts and ends near the test pads on the north.
set flops [lsort -real -index 1 $flops]
set chains [dict create]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
    set first [expr {$strip * $count / $scan_chains}]
    set last [expr {($strip + 1) * $count / $scan_chains - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$middle - 1}]] 1] [snake [lrange $members $middle end] 0]]
    dict set chains [expr {$scan_chains - 1 - $strip}] $order
}

# A synchronizer's first stage is followed by its own second stage, so that its output
# reaches nothing else and no chain ends on it.
# The placement's repair can put a buffer between the stages, so the search follows buffers.
proc driven_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    while {$net ne "NULL"} {
        set buffer {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
                return [$iterm getInst]
            }
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* $master]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq {}} {
            break
        }
        set net [[$buffer findITerm X] getNet]
    }
    return {}
}
proc locate {inst} {
    dict for {chain order} $::chains {
        set index [lsearch -exact $order $inst]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    error "[$inst getName] is on no chain"
}
proc swap {first second} {
    lassign [locate $first] chain index
    lassign [locate $second] other_chain other_index
    dict set ::chains $chain [lreplace [dict get $::chains $chain] $index $index $second]
    dict set ::chains $other_chain [lreplace [dict get $::chains $other_chain] $other_index $other_index $first]
}
foreach flop $flops {
    set inst [lindex $flop 0]
    if {![regexp $sync_first_stage [$inst getName]]} {
        continue
    }
    set second [driven_flop $inst]
    if {$second eq {}} {
        error "no second stage behind [$inst getName]"
    }
    lassign [locate $inst] chain index
    if {$index == [llength [dict get $chains $chain]] - 1} {
        swap $inst [lindex [dict get $chains $chain] end-1]
        incr index -1
    }
    set next [lindex [dict get $chains $chain] [expr {$index + 1}]]
    if {$next ne $second} {
        swap $next $second
    }
}

# In func mode the ring runs on spi_sck while the scan_out pads are timed on clk, so a chain
# that ends on a ring register makes a crossing to the pad (chain 3 in run 021). Such a chain
# ends instead on the nearest register before it that is neither a ring register nor a
# synchronizer stage.
foreach chain [dict keys $chains] {
    set order [dict get $chains $chain]
    set last [lindex $order end]
    if {![regexp $sck_registers [$last getName]]} {
        continue
    }
    set found 0
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set previous [expr {$index > 0 ? [lindex $order [expr {$index - 1}]] : {}}]
        set synchronizer [expr {[regexp $sync_first_stage [$inst getName]] ||
            ($previous ne {} && [regexp $sync_first_stage [$previous getName]])}]
        if {![regexp $sck_registers [$inst getName]] && !$synchronizer} {
            swap $last $inst
            set found 1
            break
        }
    }
    if {!$found} {
        error "chain $chain holds no register to end on"
    }
}

# stitching
set pads [pad_cells]
set old_nets {}
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}
set test_mode_net [[[dict get $pads pad_test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    error "the test_mode pad drives no net"
}
set description [open $out/chains.txt w]
dict for {chain order} [lsort -stride 2 -index 0 -integer $chains] {
    set input [[dict get $pads pad_scan_in_$chain] findITerm p2c]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] scan_in_$chain]
        $input connect $net
    }
    set index 0
    foreach inst $order {
        set data [$inst findITerm SCD]
        lappend old_nets [$data getNet]
        $data disconnect
        $data connect $net
        puts $description "$chain $index [$inst getName]"
        set net [output_net $inst]
        incr index
    }
    # The pad shows the chain's last register through a gate that test_mode opens, so that the
    # pad's 10 pF stand still in operation whichever register ends the chain.
    set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_gate_master] scan_out_gate_$chain]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set net [odb::dbNet_create [block] scan_out_gated_$chain]
    [$gate findITerm X] connect $net
    set output [[dict get $pads pad_scan_out_$chain] findITerm c2p]
    lappend old_nets [$output getNet]
    $output disconnect
    $output connect $net
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $description

# The tie cells that held scan data and scan_out low go with their nets.
foreach net [lsort -unique $old_nets] {
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# incremental placement of the changed nets
set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

# The PHY's pins pull the launch registers of csi_phy_if into the keep-out's blockage during
# global placement (9 of them in run 018), so the stitched chip is legalized here.
detailed_placement

# supplies of the scan_out gates
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage stitch
write_verilog $out/stitch.v
