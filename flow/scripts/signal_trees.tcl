# Reset and scan enable buffer trees

# net driven by a tree buffer: reset_tree_2_5 drives reset_tree_net_2_5
proc tree_net_name {buffer} {
    return [string map {_tree_ _tree_net_} $buffer]
}

proc tree_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tree_root {tree} {
    set name [dict get $::signal_trees $tree root]
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "$tree: no root instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$tree: the root $name is not connected"
    }
    return $iterm
}

# Sinks by kind of pin, whatever drives them: a dict from inst/pin to the pin
proc tree_sinks {tree} {
    set spec [dict get $::signal_trees $tree]
    set sinks [dict create]
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![tree_match $master [dict get $spec cells]]} {
            continue
        }
        set name [$inst getName]
        set skipped 0
        foreach pattern [dict get $spec skip] {
            incr skipped [regexp -- $pattern $name]
        }
        set within [expr {[dict get $spec only] eq {}}]
        foreach pattern [dict get $spec only] {
            incr within [regexp -- $pattern $name]
        }
        if {$skipped || !$within} {
            continue
        }
        foreach pin [dict get $spec pins] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                dict set sinks "$name/$pin" $iterm
            }
        }
    }
    foreach name [dict get $spec extra] {
        set slash [string last / $name]
        set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} {
            error "$tree: the listed sink $name does not exist"
        }
        dict set sinks $name $iterm
    }
    # Synthesis numbers a gate on the tree anew with each netlist, so such a gate is named by the
    # register whose reset it drives. Its sink is the input that the root reaches through
    # repeaters, which are the repair's buffers before the tree and the tree's own after it.
    set root_net [[tree_root $tree] getNet]
    foreach pattern [expr {[dict exists $spec gates] ? [dict get $spec gates] : {}}] {
        set found {}
        foreach inst [[block] getInsts] {
            if {![regexp -- $pattern [$inst getName]]} {
                continue
            }
            foreach pin [dict get $spec pins] {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                foreach input [[$driver getInst] getITerms] {
                    set net [$input getNet]
                    if {![$input isInputSignal] || $net eq "NULL"} {
                        continue
                    }
                    # The gate may take the root through an inverter of its own logic, whose
                    # input is then the sink.
                    set logic [$net getFirstOutput]
                    if {![tree_reached $net $root_net] && $logic ne "NULL" && [tree_logic_inverter [$logic getInst]]} {
                        set input [[$logic getInst] findITerm A]
                        set net [$input getNet]
                    }
                    if {$net ne "NULL" && [tree_reached $net $root_net]} {
                        dict set sinks [tree_key $input] $input
                        lappend found [tree_key $input]
                    }
                }
            }
        }
        if {[llength $found] != 1} {
            error "$tree: the gates that drive the resets of $pattern have [llength $found] inputs on the tree, not one"
        }
    }
    if {[dict size $sinks] == 0} {
        error "$tree: no sink pins found"
    }
    return $sinks
}

# An inverter that synthesis made (numbered, as _123_) is logic, not a repeater.
proc tree_logic_inverter {inst} {
    return [expr {[tree_match [[$inst getMaster] getName] $::signal_tree_inverters]
        && [regexp {(^|\.)_[0-9]+_$} [$inst getName]]}]
}

# whether a net is the root's net or hangs from it through repeaters alone
proc tree_reached {net root_net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq $root_net} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_match [[[$driver getInst] getMaster] getName] $::signal_tree_repeaters]
            || [tree_logic_inverter [$driver getInst]]} {
            return 0
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [lindex $inputs 0]
    }
    return 0
}

proc tree_match {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Everything that the root reaches through the given cells: the leaf pins with their depth in
# cells and inversions, the fanout of each driver, the cells passed and the nets.
proc tree_walk {root passes} {
    set leaves [dict create]
    set fanouts [dict create]
    set cells {}
    set nets {}
    set front [list [list $root 0 0]]
    while {$front ne {}} {
        set next {}
        foreach item $front {
            lassign $item driver depth parity
            set net [$driver getNet]
            lappend nets $net
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            dict set fanouts [tree_key $driver] [expr {[llength $loads] + [llength [$net getBTerms]]}]
            foreach bterm [$net getBTerms] {
                dict set leaves "port [$bterm getName]" [list NULL $depth $parity]
            }
            foreach load $loads {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                set output [$inst getFirstOutput]
                # The depth bound only stops a loop of repeaters.
                if {![tree_match $master $passes] || [tree_logic_inverter $inst] || $output eq "NULL"
                    || [$output getNet] eq "NULL" || $depth > 64} {
                    dict set leaves [tree_key $load] [list $load $depth $parity]
                    continue
                }
                lappend cells $inst
                set inverting [tree_match $master $::signal_tree_inverters]
                lappend next [list $output [expr {$depth + 1}] [expr {$parity ^ $inverting}]]
            }
        }
        set front $next
    }
    return [dict create leaves $leaves fanouts $fanouts cells $cells nets $nets]
}

proc tree_spread {points} {
    set spread 0.0
    foreach a $points {
        foreach b $points {
            set spread [expr {max($spread, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
        }
    }
    return $spread
}

# Splits the points (indices into a list of {x y}) along the wider side of their box into
# groups of at most fanout points and at most the given spread, each group as full as it can be.
proc tree_split {points members fanout diameter} {
    set count [llength $members]
    if {$count <= $fanout && ($diameter <= 0 || [tree_spread [lmap member $members {lindex $points $member}]] <= $diameter)} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $points $member 0}]
    set ys [lmap member $members {lindex $points $member 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -real -index 1 [lmap member $members {list $member [lindex $points $member $axis]}]] {lindex $pair 0}]
    if {$count <= $fanout} {
        # Too wide only: cut at the widest gap, which sets stragglers apart.
        set cut 1
        set gap -1.0
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {[lindex $points [lindex $sorted $index] $axis] - [lindex $points [lindex $sorted $index-1] $axis]}]
            if {$step > $gap} {
                set gap $step
                set cut $index
            }
        }
    } else {
        set parts [expr {($count + $fanout - 1) / $fanout}]
        set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    }
    return [concat [tree_split $points [lrange $sorted 0 [expr {$cut - 1}]] $fanout $diameter] \
        [tree_split $points [lrange $sorted $cut end] $fanout $diameter]]
}

# Joins clusters that together still keep both bounds, the smallest first, each with its
# nearest partner by centroid. Bisection leaves many half-full clusters behind.
proc tree_merge {points clusters fanout diameter} {
    set merged 1
    while {$merged} {
        set merged 0
        set centres [lmap cluster $clusters {tree_centre [lmap member $cluster {lindex $points $member}]}]
        set order [lsort -integer -indices [lmap cluster $clusters {llength $cluster}]]
        set gone {}
        foreach index $order {
            set cluster [lindex $clusters $index]
            if {[llength $cluster] >= $fanout || [dict exists $gone $index]} {
                continue
            }
            lassign [lindex $centres $index] x y
            set near {}
            set other 0
            foreach centre $centres candidate $clusters {
                if {$other != $index && ![dict exists $gone $other] && [llength $candidate] + [llength $cluster] <= $fanout} {
                    lappend near [list [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}] $other]
                }
                incr other
            }
            foreach pair [lrange [lsort -real -index 0 $near] 0 3] {
                set partner [lindex $pair 1]
                set joined [concat [lindex $clusters $partner] $cluster]
                if {$diameter <= 0 || [tree_spread [lmap member $joined {lindex $points $member}]] <= $diameter} {
                    lset clusters $partner $joined
                    lset centres $partner [tree_centre [lmap member $joined {lindex $points $member}]]
                    dict set gone $index 1
                    set merged 1
                    break
                }
            }
        }
        set kept {}
        set index 0
        foreach cluster $clusters {
            if {![dict exists $gone $index]} {
                lappend kept $cluster
            }
            incr index
        }
        set clusters $kept
    }
    return $clusters
}

proc tree_centre {points} {
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc tree_inside {point rects} {
    lassign $point x y
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc tree_drive {master} {
    regexp {_(\d+)$} $master -> drive
    return $drive
}

proc tree_pin_cap {master pin} {
    if {![info exists ::tree_pin_caps($master/$pin)]} {
        set ::tree_pin_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
    }
    return $::tree_pin_caps($master/$pin)
}

# smallest buffer of the list for a load in pF
proc tree_buffer_for {load} {
    foreach master $::signal_tree_buffers {
        if {[tree_drive $master] * $::signal_tree_load_per_drive >= $load} {
            return $master
        }
    }
    return [lindex $::signal_tree_buffers end]
}

# Replaces the repeaters between a tree's root and its sinks with a tree of buffers built
# from the sinks up, and returns the lines of its report.
proc build_signal_tree {tree} {
    set root [tree_root $tree]
    set root_net [$root getNet]
    set sinks [tree_sinks $tree]
    set walk [tree_walk $root $::signal_tree_repeaters]
    set leaves [dict get $walk leaves]

    # the sinks must be exactly what the root reaches, each without inversion
    set missing [lmap key [dict keys $sinks] {expr {[dict exists $leaves $key] ? [continue] : $key}}]
    set foreign [lmap key [dict keys $leaves] {expr {[dict exists $sinks $key] ? [continue] : $key}}]
    set inverted [lmap key [dict keys $leaves] {expr {[lindex [dict get $leaves $key] 2] ? $key : [continue]}}]
    if {$missing ne {}} {
        error "$tree: [llength $missing] sinks are not reached from the root, such as [lindex $missing 0]"
    }
    if {$foreign ne {}} {
        error "$tree: the root reaches [llength $foreign] pins that are not sinks, such as [lindex $foreign 0]"
    }
    if {$inverted ne {}} {
        error "$tree: [llength $inverted] sinks see the root inverted, such as [lindex $inverted 0]; the tree has no inverters to keep that"
    }

    # old repeaters out, every sink on the root
    set cells [dict get $walk cells]
    foreach net [dict get $walk nets] {
        $net setDoNotTouch 0
    }
    foreach cell $cells {
        $cell setDoNotTouch 0
    }
    set inverters [llength [lmap cell $cells {expr {[tree_match [[$cell getMaster] getName] $::signal_tree_inverters] ? $cell : [continue]}}]]
    dict for {key iterm} $sinks {
        $iterm disconnect
        $iterm connect $root_net
    }
    set old_nets [lmap cell $cells {[$cell getFirstOutput] getNet}]
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $old_nets {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # clusters from the sinks up, with a buffer at each cluster's centroid
    set blocked [blocked_layout]
    set sink_keys [dict keys $sinks]
    set points {}
    foreach key $sink_keys {
        set box [[[dict get $sinks $key] getInst] getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set levels {}
    set level_points [list $points]
    while {[llength $points] > $::signal_tree_fanout} {
        if {[llength $levels] == $::signal_tree_levels} {
            error "$tree: [llength $points] drivers are left after $::signal_tree_levels levels"
        }
        set diameter [lindex $::signal_tree_diameters [llength $levels]]
        if {$diameter eq ""} {
            set diameter 0
        }
        set indices {}
        for {set index 0} {$index < [llength $points]} {incr index} {
            lappend indices $index
        }
        set clusters [tree_split $points $indices $::signal_tree_fanout $diameter]
        set clusters [tree_merge $points $clusters $::signal_tree_fanout $diameter]
        set centres {}
        foreach cluster $clusters {
            set members [lmap member $cluster {lindex $points $member}]
            lassign [tree_centre $members] x y
            # A centroid on a macro or in a keep-out goes to the member nearest to it, so
            # that legalization does not carry the buffer across the macro.
            if {[tree_inside [list $x $y] $blocked]} {
                set nearest [lindex [lsort -real -index 0 [lmap point $members {list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] $point}]] 0 1]
                lassign $nearest x y
            }
            lappend centres [list $x $y]
        }
        lappend levels $clusters
        lappend level_points $centres
        set points $centres
    }
    set depth [llength $levels]

    # The root is a small cell (a mux or the pad's output), so its long net would be the one
    # that neighbours flip most easily (RSZ-9971). The buffers that it drives move from their
    # centroids toward it, as far as the pull allows without landing on a macro.
    if {$depth > 0} {
        set box [[$root getInst] getBBox]
        set core [[block] getCoreArea]
        set root_x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$core xMin]]), [microns [$core xMax]])}]
        set root_y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], [microns [$core yMin]]), [microns [$core yMax]])}]
        set pulled {}
        foreach point [lindex $level_points end] {
            lassign $point x y
            for {set pull $::signal_tree_root_pull} {$pull > 0.0} {set pull [expr {$pull - 0.1}]} {
                set moved [list [expr {$x + $pull * ($root_x - $x)}] [expr {$y + $pull * ($root_y - $y)}]]
                if {![tree_inside $moved $blocked]} {
                    set point $moved
                    break
                }
            }
            lappend pulled $point
        }
        lset level_points end $pulled
    }

    # sizes from the sinks up, by pin and wire load
    set sizes {}
    set loads {}
    set wires {}
    for {set height 0} {$height < $depth} {incr height} {
        set clusters [lindex $levels $height]
        set below [lindex $level_points $height]
        set centres [lindex $level_points [expr {$height + 1}]]
        set masters {}
        set cluster_loads {}
        set cluster_wires {}
        foreach cluster $clusters centre $centres {
            set members [lmap member $cluster {lindex $below $member}]
            set pins 0.0
            foreach member $cluster {
                if {$height == 0} {
                    set iterm [dict get $sinks [lindex $sink_keys $member]]
                    set pins [expr {$pins + [tree_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
                } else {
                    set pins [expr {$pins + [tree_pin_cap [lindex $sizes end $member] A]}]
                }
            }
            set all [concat $members [list $centre]]
            set xs [lmap point $all {lindex $point 0}]
            set ys [lmap point $all {lindex $point 1}]
            set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            # Steiner length over box half-perimeter grows by about 6.5 % a pin above three.
            set wire [expr {$hpwl * (1.0 + 0.065 * max(0, [llength $all] - 3))}]
            set load [expr {$pins + $wire * $::signal_tree_wire_cap}]
            lappend masters [tree_buffer_for $load]
            lappend cluster_loads $load
            lappend cluster_wires $wire
        }
        lappend sizes $masters
        lappend loads $cluster_loads
        lappend wires $cluster_wires
    }

    # the netlist from the root down: level 1 is driven by the root
    set net_names [list [$root_net getName]]
    set parent_nets [list $root_net]
    set buffer_names {}
    for {set height [expr {$depth - 1}]} {$height >= 0} {incr height -1} {
        set level [expr {$depth - $height}]
        set clusters [lindex $levels $height]
        set centres [lindex $level_points [expr {$height + 1}]]
        set parent_of {}
        if {$height == $depth - 1} {
            set parent_of [lrepeat [llength $clusters] 0]
        } else {
            set parent_of [lrepeat [llength $clusters] {}]
            set index 0
            foreach upper [lindex $levels [expr {$height + 1}]] {
                foreach member $upper {
                    lset parent_of $member $index
                }
                incr index
            }
        }
        set level_nets {}
        set index 0
        foreach cluster $clusters centre $centres master [lindex $sizes $height] parent $parent_of {
            set name ${tree}_tree_${level}_$index
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            lassign $centre x y
            $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu [expr {$y - [microns [[$inst getMaster] getHeight]] / 2}]]
            $inst setPlacementStatus PLACED
            # A net may not share its buffer's name in a netlist.
            set net [odb::dbNet_create [block] [tree_net_name $name]]
            [$inst findITerm A] connect [lindex $parent_nets $parent]
            [$inst findITerm X] connect $net
            lappend level_nets $net
            lappend net_names [tree_net_name $name]
            lappend buffer_names $name
            if {$height == 0} {
                foreach member $cluster {
                    set iterm [dict get $sinks [lindex $sink_keys $member]]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            incr index
        }
        set parent_nets $level_nets
    }

    # Repair leaves the tree's nets alone. The buffers below the trunk can still be sized.
    $root_net setDoNotTouch 1
    set_dont_touch [get_nets [lrange $net_names 1 end]]
    set trunk [list [$root_net getName]]
    foreach name [lrange $net_names 1 end] {
        if {[lindex [split $name _] end-1] <= $::signal_tree_trunk_levels} {
            lappend trunk $name
        }
    }
    if {[[block] findNonDefaultRule signal_tree_trunk] eq "NULL"} {
        create_ndr -name signal_tree_trunk -spacing "*$::signal_tree_trunk_spacing" -width "*1"
    }
    foreach name $trunk {
        assign_ndr -ndr signal_tree_trunk -net $name
    }

    # sizes again where the placement estimate shows a slow edge
    set upsized 0
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        foreach name $buffer_names {
            set inst [[block] findInst $name]
            set master [[$inst getMaster] getName]
            set slew 0.0
            foreach pin [get_pins -of_objects [get_nets [tree_net_name $name]]] {
                if {[get_property $pin direction] eq "input"} {
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
            set position [lsearch -exact $::signal_tree_buffers $master]
            if {$slew > $::signal_tree_max_slew && $position < [llength $::signal_tree_buffers] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $::signal_tree_buffers [expr {$position + 1}]]]
                incr changed
            }
        }
        incr upsized $changed
        if {$changed == 0} {
            break
        }
    }

    # Repair would shrink the trunk's buffers for area, and a weak driver on a long wire lets
    # neighbours flip the net (RSZ-9971 after the clock tree). The trunk keeps its sizes.
    set_dont_touch [get_cells [lmap name $buffer_names {expr {[lindex [split $name _] end-1] <= $::signal_tree_trunk_levels ? $name : [continue]}}]]

    # insertion delay and slews at the slow corner on the placement estimate
    set root_pin [get_pins [dict get $::signal_trees $tree root]]
    foreach edge {rise fall} {
        set start($edge) [get_property $root_pin arrival_max_$edge]
        set delays($edge) {}
    }
    set slews [lrepeat [expr {$depth + 1}] 0.0]
    foreach net [concat [list [get_nets -of_objects $root_pin]] [lmap name $buffer_names {get_nets [tree_net_name $name]}]] {
        set name [get_full_name $net]
        set level [expr {[string match ${tree}_tree_* $name] ? [lindex [split $name _] end-1] : 0}]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lset slews $level [expr {max([lindex $slews $level], [get_property $pin slew_max])}]
            if {$level < $depth} {
                continue
            }
            foreach edge {rise fall} {
                lappend delays($edge) [expr {[get_property $pin arrival_max_$edge] - $start($edge)}]
            }
        }
    }

    # report
    set lines {}
    lappend lines "$tree: root [dict get $::signal_trees $tree root] on net [$root_net getName]"
    lappend lines [format "  %d sinks, %d old repeaters removed (%d inverters), %d buffers upsized by slew" \
        [dict size $sinks] [llength $cells] $inverters $upsized]
    lappend lines [format "  %-6s %8s %7s %12s %8s %8s %8s  %s" level buffers fanout diameter_um wire_um load_pF slew_ns sizes]
    lappend lines [format "  %-6s %8s %3d..%-3d %12s %8s %8s %8.3f  %s" root - [llength [lindex $levels end]] \
        [llength [lindex $levels end]] - - - [lindex $slews 0] [[[$root getInst] getMaster] getName]]
    for {set level 1} {$level <= $depth} {incr level} {
        set height [expr {$depth - $level}]
        set clusters [lindex $levels $height]
        set below [lindex $level_points $height]
        set fanouts [lmap cluster $clusters {llength $cluster}]
        set spreads [lmap cluster $clusters {tree_spread [lmap member $cluster {lindex $below $member}]}]
        set counts [dict create]
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            dict incr counts [[[[block] findInst ${tree}_tree_${level}_$index] getMaster] getName]
        }
        set mix [join [lmap master $::signal_tree_buffers {expr {[dict exists $counts $master] ? "[regsub {^sg13g2_} $master {}] x[dict get $counts $master]" : [continue]}}] ", "]
        lappend lines [format "  %-6d %8d %3d..%-3d %12.1f %8.0f %8.3f %8.3f  %s" $level [llength $clusters] \
            [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$spreads] \
            [tcl::mathfunc::max {*}[lindex $wires $height]] [tcl::mathfunc::max {*}[lindex $loads $height]] \
            [lindex $slews $level] $mix]
    }
    lappend lines "  [llength $buffer_names] buffers, every sink at level $depth"
    foreach edge {rise fall} {
        lappend lines [format "  insertion delay %s: %.3f to %.3f ns" $edge \
            [tcl::mathfunc::min {*}$delays($edge)] [tcl::mathfunc::max {*}$delays($edge)]]
    }
    return $lines
}

# Checks a tree against its sinks, level bound and fanout bound. Returns lines that begin
# with PASS or FAIL.
proc check_signal_tree {tree} {
    if {[catch {
        set root [tree_root $tree]
        set sinks [tree_sinks $tree]
    } message]} {
        return [list "FAIL $message"]
    }
    set walk [tree_walk $root $::signal_tree_buffers]
    set leaves [dict get $walk leaves]
    set lines {}

    set missing [lmap key [dict keys $sinks] {expr {[dict exists $leaves $key] ? [continue] : $key}}]
    if {$missing eq {}} {
        lappend lines "PASS $tree: all [dict size $sinks] sinks on the tree"
    } else {
        lappend lines "FAIL $tree: [llength $missing] of [dict size $sinks] sinks off the tree, such as [lindex $missing 0]"
    }

    set foreign [lmap key [dict keys $leaves] {expr {[dict exists $sinks $key] ? [continue] : $key}}]
    if {$foreign eq {}} {
        lappend lines "PASS $tree: no other cell on the tree"
    } else {
        lappend lines "FAIL $tree: [llength $foreign] other pins on the tree, such as [lindex $foreign 0]"
    }

    set depths [lsort -integer -unique [lmap {key leaf} $leaves {lindex $leaf 1}]]
    set deepest [lindex $depths end]
    if {$deepest <= $::signal_tree_levels} {
        lappend lines "PASS $tree: $deepest buffer levels, at most $::signal_tree_levels"
    } else {
        set deep [lmap {key leaf} $leaves {expr {[lindex $leaf 1] > $::signal_tree_levels ? $key : [continue]}}]
        lappend lines "FAIL $tree: $deepest buffer levels, over $::signal_tree_levels at [llength $deep] pins such as [lindex $deep 0]"
    }
    if {[llength $depths] == 1} {
        lappend lines "PASS $tree: every sink at level $deepest"
    } else {
        lappend lines "FAIL $tree: sinks at levels [join $depths {, }]"
    }

    set crowded [dict filter [dict get $walk fanouts] script {driver fanout} {expr {$fanout > $::signal_tree_fanout}}]
    set widest [tcl::mathfunc::max {*}[dict values [dict get $walk fanouts]]]
    if {[dict size $crowded] == 0} {
        lappend lines "PASS $tree: largest fanout $widest, at most $::signal_tree_fanout"
    } else {
        lappend lines "FAIL $tree: [dict size $crowded] drivers over a fanout of $::signal_tree_fanout, such as [lindex [dict keys $crowded] 0] with [lindex [dict values $crowded] 0]"
    }

    set loose [lmap net [dict get $walk nets] {expr {[$net isDoNotTouch] ? [continue] : [$net getName]}}]
    if {$loose eq {}} {
        lappend lines "PASS $tree: all [llength [dict get $walk nets]] nets kept from repair"
    } else {
        lappend lines "FAIL $tree: [llength $loose] nets open to repair, such as [lindex $loose 0]"
    }
    return $lines
}

# Builds every tree, checks it and writes the report. Call it on a placed design ahead of
# repair_design.
proc build_signal_trees {report_file} {
    set lines {}
    dict for {tree spec} $::signal_trees {
        lappend lines {*}[build_signal_tree $tree] ""
    }
    set failed 0
    dict for {tree spec} $::signal_trees {
        foreach line [check_signal_tree $tree] {
            lappend lines $line
            incr failed [string match FAIL* $line]
        }
    }
    set report [open $report_file w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    if {$failed} {
        error "signal trees: $failed checks failed, see $report_file"
    }
}
