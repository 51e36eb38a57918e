# ECO on the routed chip of release 1.0: the changed registers' cones from the patched netlist

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_ECO_SETTINGS)
source $::env(FLOW_SCRIPTS)/eco_netlist.tcl
source $::env(FLOW_SCRIPTS)/eco_clock_check.tcl
load_stage both
set out $::env(FLOW_OUT)
set db [ord::get_db]

set_dont_use {sg13g2_IOPad*}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $gr_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# timing of the release
estimate_parasitics -global_routing
timing_summary $out/timing_before.rpt

# The release's cells with their places and masters. Each is locked around every legalization
# and kept from repair, and the stage fails if one of them moved or changed size.
set released [dict create]
foreach inst [[block] getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc legalize {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc released_changes {} {
    set moved {}
    set resized {}
    set removed {}
    dict for {name entry} $::released {
        lassign $entry location master
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
        } elseif {[$inst getLocation] ne $location} {
            lappend moved $name
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
    }
    return [list $moved $resized $removed]
}

global_route -start_incremental

# patched netlist: the driver and the loads of every net
set cells [read_netlist $::env(FLOW_ECO_NETLIST)]
set drivers [dict create]
set loads [dict create]
dict for {name cell} $cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no view of $master_name, the master of $name"
    }
    dict for {pin net} $pins {
        if {[output_pin $master $pin]} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}

proc netlist_master {name} {
    return [$::db findMaster [lindex [dict get $::cells $name] 0]]
}

proc netlist_outputs {name} {
    set nets {}
    dict for {pin net} [lindex [dict get $::cells $name] 1] {
        if {[output_pin [netlist_master $name] $pin]} {
            lappend nets $net
        }
    }
    return $nets
}

# Cones end at registers, macros, pads and the RTL's own kit cells.
proc boundary {name} {
    set master [netlist_master $name]
    return [expr {[$master isSequential] || ![$master isCore] || ![regexp $::generated_name $name]}]
}

# changed registers: those the release lacks, and those whose next state reaches one of them
set added {}
dict for {name cell} $cells {
    if {[[netlist_master $name] isSequential] && [[block] findInst [db_name $name]] eq "NULL"} {
        lappend added $name
    }
}
set reached {}
set frontier {}
foreach name $added {
    lappend frontier {*}[netlist_outputs $name]
}
set seen [dict create]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen $net] || ![dict exists $loads $net]} {
        continue
    }
    dict set seen $net 1
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {![boundary $name]} {
            lappend frontier {*}[netlist_outputs $name]
        } elseif {$name ni $added} {
            if {![[netlist_master $name] isSequential] || $pin ne "D"} {
                error "the new registers reach $name/$pin, which the ECO does not rebuild"
            }
            lappend reached $name
        }
    }
}
set reached [lsort -unique $reached]
set changed [concat $added $reached]
puts "eco: [llength $added] new registers, [llength $reached] registers with a new next state"

# A net's source seen through the netlist's buffers
proc netlist_source {net} {
    while {[dict exists $::drivers $net]} {
        lassign [dict get $::drivers $net] name
        if {[boundary $name] || ![regexp $::netlist_buffers [lindex [dict get $::cells $name] 0]]} {
            break
        }
        set net [dict get [lindex [dict get $::cells $name] 1] A]
    }
    return $net
}

# cones: the data inputs of the changed registers (all inputs but the clock of the new ones)
set cone [dict create]
set cone_inputs [dict create]
set roots {}
foreach name $changed {
    set master [netlist_master $name]
    dict for {pin net} [lindex [dict get $cells $name] 1] {
        if {[output_pin $master $pin] || $pin eq "CLK" || ($name ni $added && $pin ne "D")} {
            continue
        }
        lappend roots [list $name $pin [netlist_source $net]]
    }
}
set frontier [lmap root $roots {lindex $root 2}]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {![dict exists $drivers $net]} {
        error "net $net of the patched netlist has no driver"
    }
    lassign [dict get $drivers $net] name pin
    if {[boundary $name]} {
        dict set cone_inputs $net [list $name $pin]
        continue
    }
    if {[dict exists $cone $name]} {
        continue
    }
    dict set cone $name 1
    dict for {pin input} [lindex [dict get $cells $name] 1] {
        if {![output_pin [netlist_master $name] $pin]} {
            lappend frontier [netlist_source $input]
        }
    }
}
puts "eco: [dict size $cone] cone gates, [dict size $cone_inputs] cone inputs"

# names in the database: registers keep theirs, generated names get the ECO's tag
proc eco_name {name} {
    if {[regsub {_([0-9]+)_$} $name "${::eco_tag}_\\1" tagged]} {
        return [db_name $tagged]
    }
    return [db_name $name]
}

# new cells
set scan_twin [dict create {*}$scan_pairs]
set new_cells [dict create]
foreach name [concat $added [dict keys $cone]] {
    set master_name [lindex [dict get $cells $name] 0]
    if {$name in $added} {
        if {![dict exists $scan_twin $master_name]} {
            error "new register $name ($master_name) has no scan twin"
        }
        set master_name [dict get $scan_twin $master_name]
    }
    set inst_name [eco_name $name]
    if {[[block] findInst $inst_name] ne "NULL"} {
        error "the release already has a cell $inst_name"
    }
    dict set new_cells $name [odb::dbInst_create [block] [$db findMaster $master_name] $inst_name]
}

# nets of the new cells' outputs
set new_nets [dict create]
dict for {name inst} $new_cells {
    dict for {pin net} [lindex [dict get $cells $name] 1] {
        if {![output_pin [netlist_master $name] $pin]} {
            continue
        }
        set net_name [eco_name $net]
        if {[[block] findNet $net_name] ne "NULL"} {
            set net_name [eco_name ${net}_$eco_tag]
        }
        set db_net [odb::dbNet_create [block] $net_name]
        [$inst findITerm $pin] connect $db_net
        dict set new_nets $net $db_net
    }
}

# The release's net for each cone input: the same cell's pin. The pins that join one wait for
# the new cells' places, since a buffered tree is joined at a leaf near the cell.
proc released_net {net} {
    lassign [dict get $::cone_inputs $net] name pin
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "the release has no cell $name"
    }
    # Repair may have sized it, so only the cell's function has to match.
    set master [$inst getMaster]
    set expected [[netlist_master $name] getName]
    if {![$master isSequential] && [regsub {_[0-9]+$} [$master getName] {}] ne [regsub {_[0-9]+$} $expected {}]} {
        error "$name is a [$master getName] in the release, not a $expected"
    }
    set db_net [[$inst findITerm $pin] getNet]
    if {$db_net eq "NULL"} {
        error "$name/$pin is on no net in the release"
    }
    return $db_net
}

set joins {}
proc attach {iterm net} {
    if {[dict exists $::new_nets $net]} {
        $iterm connect [dict get $::new_nets $net]
    } else {
        lappend ::joins [list $iterm [released_net $net]]
    }
}
dict for {name inst} $new_cells {
    set master [netlist_master $name]
    dict for {pin net} [lindex [dict get $cells $name] 1] {
        if {[output_pin $master $pin] || $pin eq "CLK"} {
            continue
        }
        attach [$inst findITerm $pin] [netlist_source $net]
    }
}

# The changed registers of the release drop their old next state for the copied one.
set old_nets {}
foreach root $roots {
    lassign $root name pin net
    if {$name in $added} {
        continue
    }
    set iterm [[[block] findInst [db_name $name]] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    attach $iterm $net
}

# sweep: gates of the old cones that are left without a load
proc net_loads {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && ![string match $::antenna_diode [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set removed {}
set frontier [lmap net $old_nets {$net getName}]
set bared $frontier
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier name]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || ![$master isCore] || ![dict exists $released [$inst getName]]} {
            continue
        }
        set loaded 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                incr loaded [net_loads $other]
            } else {
                lappend inputs [$other getName]
            }
        }
        if {$loaded > 0} {
            continue
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        lappend frontier {*}[lsort -unique $inputs]
        lappend bared {*}$inputs
    }

    # antenna diodes of the swept net go with it
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept: [join [lmap cell $removed {lindex $cell 0}] {, }]"

global_connect
save_stage eco_1_cones

# Fanout as the timer counts it, antenna diodes included
proc fanout {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# The nets of a buffered tree from its root, each as {net polarity}
proc tree_nets {root} {
    set found [list [list $root 0]]
    set frontier [list [list $root 0]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || ![regexp $::tree_cells [$master getName]]} {
                continue
            }
            set output [[$iterm getInst] findITerm [expr {[regexp $::inverter_cells [$master getName]] ? "Y" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set next [list [$output getNet] [expr {$polarity ^ [regexp $::inverter_cells [$master getName]]}]]
            lappend found $next
            lappend frontier $next
        }
    }
    return $found
}

proc buffered {net} {
    return [expr {[llength [tree_nets $net]] > 1}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest leaf of a buffered tree, of the root's polarity and with a spare load, to a point.
# Where every leaf is full the nearest one is taken, and repair buffers it.
proc nearest_leaf {root point} {
    set best {}
    set full {}
    foreach entry [tree_nets $root] {
        lassign $entry net polarity
        if {$polarity != 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance $point [center [$iterm getInst]]]
            if {[fanout $net] < $::max_fanout && ($best eq {} || $gap < [lindex $best 1])} {
                set best [list $net $gap]
            }
            if {$full eq {} || $gap < [lindex $full 1]} {
                set full [list $net $gap]
            }
        }
    }
    if {$best eq {}} {
        puts "eco: every leaf of [$root getName] is full, so [[lindex $full 0] getName] takes one more"
        set best $full
    }
    return [lindex $best 0]
}

# scan enable of the new registers, from the pad as in the release's scan swap
set enable [[[dict get [pad_cells] $scan_enable_pad] findITerm p2c] getNet]
foreach name $added {
    lappend joins [list [[dict get $new_cells $name] findITerm SCE] $enable]
}

# placement: each new cell at the mean of the cells that it joins, the new ones as placed in the
# round before. A buffered tree does not pull, since its leaf is chosen after.
set anchors [dict create]
set neighbours [dict create]
dict for {name inst} $new_cells {
    dict set anchors $inst {}
    dict set neighbours $inst {}
}
foreach join $joins {
    lassign $join iterm root
    set inst [$iterm getInst]
    if {[dict exists $anchors $inst] && ![buffered $root]} {
        set driver [net_driver $root]
        if {$driver ne "NULL"} {
            dict lappend anchors $inst [center [$driver getInst]]
        }
    }
}
dict for {net db_net} $new_nets {
    set members {}
    set fixed {}
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $anchors $inst]} {
            lappend members $inst
        } else {
            lappend fixed [center $inst]
        }
    }
    foreach inst $members {
        dict lappend anchors $inst {*}$fixed
        foreach other $members {
            if {$other ne $inst} {
                dict lappend neighbours $inst $other
            }
        }
    }
}

set core [[block] getCoreArea]
set phy_box [[[block] findInst $phy_instance] getBBox]
set keepout [expr {[dbu [expr {$phy_keepout + $keepout_row_margin}]]}]
set keepout_box [list [expr {[$phy_box xMin] - $keepout}] [expr {[$phy_box yMin] - $keepout}] \
    [expr {[$phy_box xMax] + $keepout}] [expr {[$phy_box yMax] + $keepout}]]
set spread [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
dict for {inst points} $anchors {
    dict set places $inst $spread
}
for {set round 0} {$round < $place_iterations} {incr round} {
    dict for {inst points} $anchors {
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $places $other]
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}

# A start over a macro, its halo or the PHY keep-out goes to the nearest edge of that blockage,
# and every start into the core.
set blocked {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend blocked $keepout_box
dict for {inst place} $places {
    lassign $place x y
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach rect $blocked {
            lassign $rect kx0 ky0 kx1 ky1
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
                set edges [list [list [expr {$x - $kx0}] $kx0 $y] [list [expr {$kx1 - $x}] $kx1 $y] \
                    [list [expr {$y - $ky0}] $x $ky0] [list [expr {$ky1 - $y}] $x $ky1]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
            }
        }
    }
    set box [$inst getBBox]
    set x [expr {min(max($x - [$box dx] / 2, [$core xMin]), [$core xMax] - [$box dx])}]
    set y [expr {min(max($y - [$box dy] / 2, [$core yMin]), [$core yMax] - [$box dy])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize

# No released cell moved, and no new cell lies in the keep-out.
lassign [released_changes] moved resized
if {[llength $moved] > 0} {
    error "legalization moved [llength $moved] released cells, first [lindex $moved 0]"
}
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    lassign $keepout_box kx0 ky0 kx1 ky1
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        error "[$inst getName] lies in the PHY keep-out"
    }
}

# cone inputs: the root net itself, or the nearest leaf of its tree
foreach join $joins {
    lassign $join iterm root
    if {[buffered $root]} {
        set root [nearest_leaf $root [center [$iterm getInst]]]
    }
    $iterm connect $root
}

global_connect
save_stage eco_2_place

# scan chains of the release, traced from each scan_in pad through the scan data pins. Repair
# put buffers, delay cells and inverter pairs on some of the links.
proc chain_successor {net} {
    set found {}
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list $inst $polarity]
            } elseif {[regexp {^pad_scan_out_[0-9]+[./]} [$inst getName]] && $pin eq "c2p"} {
                lappend found [list end $polarity]
            } elseif {[regexp $::chain_cells $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                set inverting [regexp $::inverter_cells $master]
                set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] [expr {$polarity ^ $inverting}]]
                }
            }
        }
    }
    if {[llength $found] != 1 || [lindex $found 0 1] != 0} {
        error "the scan path from [$net getName] reaches [llength $found] scan inputs ($found)"
    }
    return [lindex $found 0 0]
}
set pads [pad_cells]
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set next [chain_successor [[[dict get $pads pad_scan_in_$chain] findITerm p2c] getNet]]
    while {$next ne "end"} {
        lappend order $next
        set next [chain_successor [[$next findITerm Q] getNet]]
    }
    dict set chains $chain $order
    puts "eco: chain $chain of the release holds [llength $order] flops"
}

# Each new flop goes between two neighbours on a chain where it lengthens the scan wires least,
# the cheapest first, until every chain holds chain_length flops. It never goes behind a
# synchronizer's first stage or next to a ring register.
proc insertion {chain inst} {
    set point [center $inst]
    set order [dict get $::chains $chain]
    set best {}
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set before [lindex $order $index]
        set after [lindex $order [expr {$index + 1}]]
        if {[regexp $::sync_first_stage [$before getName]] || [regexp $::sck_registers [$before getName]] ||
            [regexp $::sck_registers [$after getName]]} {
            continue
        }
        set source [center [[net_driver [[$after findITerm SCD] getNet]] getInst]]
        set cost [expr {[distance $source $point] + [distance $point [center $after]] - [distance $source [center $after]]}]
        if {$best eq {} || $cost < [lindex $best 1]} {
            set best [list $index $cost]
        }
    }
    return $best
}
set unstitched [lmap name $added {dict get $new_cells $name}]
while {[llength $unstitched] > 0} {
    set best {}
    foreach inst $unstitched {
        dict for {chain order} $chains {
            if {[llength $order] >= $chain_length} {
                continue
            }
            lassign [insertion $chain $inst] index cost
            if {$index ne {} && ($best eq {} || $cost < [lindex $best 3])} {
                set best [list $inst $chain $index $cost]
            }
        }
    }
    if {$best eq {}} {
        error "no chain has room for [llength $unstitched] more flops"
    }
    lassign $best inst chain index
    set order [dict get $chains $chain]
    set after [lindex $order [expr {$index + 1}]]
    set data [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $data
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] [$inst getName]_scan_q]
        [$inst findITerm Q] connect $output
    }
    [$after findITerm SCD] connect $output
    dict set chains $chain [linsert $order [expr {$index + 1}] $inst]
    set unstitched [lsearch -all -inline -not -exact $unstitched $inst]
    puts "eco: [$inst getName] on chain $chain after [[lindex $order $index] getName]"
}
dict for {chain order} $chains {
    if {[llength $order] != $chain_length} {
        error "chain $chain holds [llength $order] flops, not $chain_length"
    }
}

# chain description, in the form of the release's stitch stage
set description [open $out/chains.txt w]
dict for {chain order} $chains {
    set index 0
    foreach inst $order {
        puts $description "$chain $index [$inst getName]"
        incr index
    }
}
close $description

global_connect
save_stage eco_3_scan

# clock leaves: the nearest leaf with a spare load among those that drive registers of the new
# register's own module straight from the pad, with no clock gate or mux between
foreach name $added {
    set inst [dict get $new_cells $name]
    regexp {^(.*\.)[^.]+$} $name -> module
    set best {}
    set leaves [dict create]
    foreach other [[block] getInsts] {
        if {![string match sg13g2_sdf* [[$other getMaster] getName]] || ![dict exists $released [$other getName]] ||
            ![string match [db_name $module]* [$other getName]]} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {$leaf eq "NULL" || [dict exists $leaves [$leaf getName]]} {
            continue
        }
        dict set leaves [$leaf getName] 1
        if {[fanout $leaf] >= $max_fanout || [lindex [clock_path $other] 0] ne "ok"} {
            continue
        }
        foreach iterm [$leaf getITerms] {
            set gap [distance [center $inst] [center [$iterm getInst]]]
            if {$best eq {} || $gap < [lindex $best 1]} {
                set best [list $leaf $gap]
            }
        }
    }
    if {$best eq {}} {
        error "no free clock leaf drives registers of $module"
    }
    [$inst findITerm CLK] connect [lindex $best 0]
    puts "eco: [$inst getName] on clock leaf [[lindex $best 0] getName]"
}

# every new register's clock comes from the pad through buffers alone
set faults [check_clock_paths [lmap name $added {dict get $new_cells $name}] $out/clock_paths.rpt]
if {[llength $faults] > 0} {
    error "clock paths of the new registers: [join $faults {; }]"
}

global_connect
save_stage eco_4_clock

# Nets that the ECO changed: those on a new cell, and those that lost a swept gate's pin
proc touched_nets {} {
    set nets [dict create]
    foreach inst [[block] getInsts] {
        if {[dict exists $::released [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $::bared {
        set net [[block] findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    return $nets
}

# repair of the touched nets at both corners. The release's cells are kept from sizing and
# every other net from buffering, and the stage fails if a released cell changed after all.
set kept {}
foreach inst [[block] getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set touched [touched_nets]
foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
    }
}
puts "eco: [dict size $touched] touched nets"

estimate_parasitics -global_routing
tee -file $out/electrical_before_repair.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach object $kept {
    $object setDoNotTouch 0
}
legalize

lassign [released_changes] moved resized
if {[llength $moved] > 0 || [llength $resized] > 0} {
    error "repair changed released cells: [llength $moved] moved, [llength $resized] resized"
}
global_connect
save_stage eco_5_repair

# routes of the touched nets: their old wires go, global and detailed route follow
set touched [touched_nets]
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Diodes go in with the released cells locked, like every other new cell.
proc repair_antennas_locked {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
repair_antennas_locked
global_connect

set route_args [list -droute_end_iter $drt_iterations -droute_time_limit $drt_time_limit \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $out/drc.rpt {*}$route_args
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $out/antenna.rpt]
    puts "eco: antenna check $round: $violations violations"
    if {$violations == 0} {
        break
    }
    repair_antennas_locked
    global_connect
    detailed_route -output_drc $out/drc.rpt {*}$route_args
}

lassign [released_changes] moved resized removed_now
if {[llength $moved] > 0 || [llength $resized] > 0} {
    error "routing changed released cells: [llength $moved] moved, [llength $resized] resized"
}
connect_supplies

# timing and electrical rules after the ECO, on the global routes' estimate as in the release
estimate_parasitics -global_routing
timing_summary $out/timing_after.rpt
tee -file $out/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage eco
write_verilog $out/eco.v

# report
set added_cells [dict create]
foreach inst [[block] getInsts] {
    if {![dict exists $released [$inst getName]]} {
        dict incr added_cells [[$inst getMaster] getName]
    }
}
set report [open $out/eco.rpt w]
puts $report "ECO $eco_tag on [file tail $::env(FLOW_IN)], written by flow/scripts/eco_stage.tcl\n"
puts $report [format "%-16s %6d" cells_added [::tcl::mathop::+ 0 {*}[dict values $added_cells]]]
puts $report [format "%-16s %6d" cells_removed [llength $removed_now]]
puts $report [format "%-16s %6d" cells_resized [llength $resized]]
puts $report [format "%-16s %6d" cells_moved [llength $moved]]
puts $report [format "%-16s %6d" nets_rerouted $rerouted]
puts $report "\nadded cells by master"
dict for {master count} [lsort -stride 2 -index 0 $added_cells] {
    puts $report [format "  %-24s %4d" $master $count]
}
puts $report "\nremoved cells (old next-state logic of the ring registers)"
foreach name [lsort $removed_now] {
    puts $report "  $name"
}
puts $report "\nregisters"
foreach name $added {
    puts $report "  new      [eco_name $name]"
}
foreach name $reached {
    puts $report "  rebuilt  [db_name $name]"
}
puts $report "\nworst slack (ns), estimated on global routes"
puts $report [format "  %-11s %-6s %8s %8s" scene check before after]
foreach before [split [string trim [read [open $out/timing_before.rpt]]] "\n"] after [split [string trim [read [open $out/timing_after.rpt]]] "\n"] {
    if {[regexp {^(\S+_(slow|fast))\s+(setup|hold)\s+\S+\s+(\S+)} $before -> scene - check old] &&
        [regexp {^\S+\s+\S+\s+\S+\s+(\S+)} $after -> new]} {
        puts $report [format "  %-11s %-6s %8s %8s" $scene $check $old $new]
    }
}
puts $report "\nworst slack (ns) into the new and rebuilt registers"
set ends {}
foreach name $changed {
    set inst [[block] findInst [eco_name $name]]
    lappend ends [get_pins [$inst getName]/D] [get_pins [$inst getName]/SCD]
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slacks {}
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach pin $ends {
            foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene] {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq {}} {
            lappend slacks -
        } else {
            lappend slacks [format %.2f $worst]
        }
    }
    puts $report [format "  %-11s setup %8s   hold %8s" $scene {*}$slacks]
}
puts $report "\nscan chains"
dict for {chain order} $chains {
    puts $report "  chain $chain: [llength $order] flops"
}
close $report
puts [read [open $out/eco.rpt]]

# the new cells' boxes, for the picture
set boxes [open $out/new_cells.txt w]
puts $boxes "# new cells of the ECO, written by flow/scripts/eco_stage.tcl: name master x0 y0 x1 y1 (um)"
foreach inst [[block] getInsts] {
    if {![dict exists $released [$inst getName]]} {
        set box [$inst getBBox]
        puts $boxes "[$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}
close $boxes
