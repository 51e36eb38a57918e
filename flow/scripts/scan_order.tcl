# Scan chains in the clock tree's order, once the tree is built
#
# The stitch orders the chains by place, so a chain crosses between clock branches wherever a
# strip does, and in shift mode each such step needs hold cells at the SCD pin (377 on the
# spine's streams in run 062). Here the registers are taken in the order of a walk through the
# tree, cut into four chains of equal length, and stitched again, so that most steps join two
# registers of one leaf and the rest join neighbouring leaves. Sourced by the tree stage.

# registers of the chains, by the tree's walk
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}
# Each register hangs under the cells that drive its clock, up to the root, a clock gate's or a
# clock mux's output. The walk goes down the tree and takes at each node the child nearest the
# last register visited, so that the steps between registers stay short: the scan input joins
# its predecessor's output net, and a long step lengthens a net that switches in operation.
set tree_children [dict create]
set tree_roots {}
proc tree_parent {inst} {
    set net {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            set net [$iterm getNet]
        }
    }
    if {$net eq {} || $net eq "NULL"} {
        return {}
    }
    set driver [clock_driver $net]
    if {$driver eq {}} {
        return {}
    }
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $cell
        }
    }
    return {}
}
proc tree_attach {inst} {
    set parent [tree_parent $inst]
    if {$parent eq {}} {
        if {[lsearch -exact $::tree_roots $inst] < 0} {
            lappend ::tree_roots $inst
        }
        return
    }
    set known [dict exists $::tree_children $parent]
    dict lappend ::tree_children $parent $inst
    if {!$known} {
        tree_attach $parent
    }
}
proc tree_walk {node x y} {
    if {![dict exists $::tree_children $node]} {
        lappend ::walk $node
        return [$node getLocation]
    }
    set children [dict get $::tree_children $node]
    while {$children ne {}} {
        set best {}
        foreach child $children {
            lassign [$child getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $child]
            }
        }
        set child [lindex $best 1]
        set children [lsearch -all -inline -exact -not $children $child]
        lassign [tree_walk $child $x $y] x y
    }
    return [list $x $y]
}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
        tree_attach $inst
    }
}
set walk {}
set point {0 0}
foreach root [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $tree_roots] {
    set point [tree_walk $root {*}$point]
}
set flops $walk
set count [llength $flops]
if {$count % $scan_chains} {
    error "$count scan flops do not split into $scan_chains equal chains"
}
set length [expr {$count / $scan_chains}]
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chains $chain [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# the stitch's rules: each synchronizer's first stage followed by its second, and no chain that
# ends on a ring register or a synchronizer stage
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
foreach inst $flops {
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

# stitching again
# Each scan input joins its predecessor's own output net. Repeaters that then drive nothing go.
set pads [pad_cells]
set old_nets {}
set description [open $::env(FLOW_OUT)/chains.txt w]
dict for {chain order} [lsort -stride 2 -index 0 -integer $chains] {
    set net [[[dict get $pads pad_scan_in_$chain] findITerm p2c] getNet]
    set index 0
    foreach inst $order {
        set data [$inst findITerm SCD]
        lappend old_nets [$data getNet]
        $data disconnect
        $data connect $net
        puts $description "$chain $index [$inst getName]"
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$inst getName]_scan_q]
            [$inst findITerm Q] connect $net
        }
        incr index
    }
    set gate [[block] findInst scan_out_gate_$chain]
    set input [$gate findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan order: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $description
set removed 0
while {$old_nets ne {}} {
    set old_nets [lassign $old_nets net]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    set driver [clock_driver $net]
    if {$loads > 0 || $driver eq {}} {
        continue
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        continue
    }
    set upstream [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    lappend old_nets $upstream
    incr removed
}
puts "scan order: $removed repeaters that drove only scan inputs removed"
