# Spare cells of a placed chip: mix, ties, open outputs, marks, chains and reach

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(CHECK_DB)

set lines {}
proc pass {text} {
    lappend ::lines "PASS $text"
}
proc fail {text} {
    lappend ::lines "FAIL $text"
}
proc such_as {items} {
    return "such as [join [lrange $items 0 2] {, }]"
}

proc finish {} {
    set failed [llength [lsearch -all $::lines FAIL*]]
    set report [open $::env(FLOW_OUT)/spare_check.rpt w]
    puts $report [join $::lines "\n"]
    close $report
    puts [join $::lines "\n"]
    if {$failed} {
        puts "spare_check: $failed failures"
        exit 1
    }
    puts "spare_check: pass"
    exit 0
}

foreach name {spare_pattern spare_distance spare_tie_fanout spare_mix} {
    if {![info exists $name]} {
        fail "settings: no $name"
    }
}
if {$lines ne {}} {
    finish
}

proc kind {master} {
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spares in use by an ECO and the register pins it rehooks, from its mapping file. A register's
# rows have the cluster -. Without a mapping file every spare is unused.
set mapped [dict create]
set rehooked {}
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
if {$spare_map ne ""} {
    if {![file readable $spare_map]} {
        fail "mapping: cannot read $spare_map"
        finish
    }
    set file [open $spare_map]
    set rows [lmap line [split [read $file] "\n"] {
        expr {[string trim $line] eq "" || [string match #* $line] ? [continue] : [split $line "\t"]}
    }]
    close $file
    if {[lindex $rows 0] ne {instance master cluster pin net}} {
        fail "mapping: $spare_map has no header line instance, master, cluster, pin, net"
        finish
    }
    foreach row [lrange $rows 1 end] {
        if {[llength $row] != 5} {
            fail "mapping: a line of [llength $row] fields in $spare_map, [join $row { }]"
            finish
        }
        lassign $row name master cluster pin net
        if {$cluster eq "-"} {
            lappend rehooked [list $name $master $pin $net]
        } else {
            dict set mapped $name master $master
            dict set mapped $name cluster $cluster
            dict set mapped $name pins $pin $net
        }
    }
}

# spares by cluster, and the design's own cells
set spares {}
set clusters [dict create]
set design_cells 0
set spare_area 0.0
set unnamed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name]} {
        incr design_cells [counted_cell $inst]
        continue
    }
    if {![regexp {^spare_c([0-9]+)_} $name -> cluster]} {
        lappend unnamed $name
        continue
    }
    lappend spares $inst
    dict lappend clusters $cluster $inst
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$spares eq {}} {
    fail "spares: none in the layout"
    finish
}
if {$unnamed ne {}} {
    fail "names: [llength $unnamed] spare cells with no cluster number, [such_as $unnamed]"
}
proc tie_cell {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}
proc cluster_of {inst} {
    regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
    return $cluster
}
proc drivers {net} {
    return [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
}

# mix of each cluster; tie cells count only where the mix names them
set short {}
dict for {cluster members} $clusters {
    set counts [dict create]
    foreach inst $members {
        dict incr counts [[$inst getMaster] getName]
    }
    foreach {master wanted} $spare_mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $wanted} {
            lappend short "cluster $cluster has $found $master, the mix $wanted"
        }
        dict unset counts $master
    }
    dict for {master found} $counts {
        if {![string match sg13g2_tie* $master]} {
            lappend short "cluster $cluster has $found $master, the mix none"
        }
    }
}
set in_use_too [expr {$spare_map eq "" ? "" : " with its spares in use"}]
if {$short eq {}} {
    pass "mix: [dict size $clusters] clusters, each as spare_mix gives$in_use_too"
} else {
    fail "mix: [llength $short] differences, [such_as $short]"
}

# Every input of a spare on a tie net of its own cluster's tie cell, no tie cell over its
# fanout and none that ties a design cell
set untied {}
set outputs {}
set tie_nets [dict create]
set unmapped_use [dict create]
foreach inst $spares {
    if {[dict exists $mapped [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[$mterm getName]"
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[tie_cell $inst]} {
                if {$net ne "NULL"} {
                    dict set tie_nets [$net getName] $net
                }
            } elseif {$net ne "NULL"} {
                lappend outputs "$pin on [$net getName]"
                dict set unmapped_use [$inst getName] 1
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend untied "$pin open"
            continue
        }
        set drivers [drivers $net]
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![tie_cell $driver]
            || ![string match $spare_pattern [$driver getName]] || [cluster_of $driver] ne [cluster_of $inst]} {
            lappend untied "$pin on [$net getName]"
            if {[lsearch -exact [lmap cell $drivers {tie_cell $cell}] 1] < 0} {
                dict set unmapped_use [$inst getName] 1
            }
        } else {
            dict set tie_nets [$net getName] $net
        }
    }
}
set unused_spare [expr {$spare_map eq "" ? "spare" : "unused spare"}]
if {$untied eq {}} {
    pass "ties: every $unused_spare input on a tie cell of its cluster"
} else {
    fail "ties: [llength $untied] spare inputs not on a tie cell of their cluster, [such_as $untied]"
}

# A tie net whose every load went to the ECO keeps its tie cell, since no cell is removed.
set used_clusters [lsort -unique [lmap name [dict keys $mapped] {dict get $mapped $name cluster}]]
set crowded {}
set foreign {}
set unused {}
set emptied {}
set widest 0
dict for {name net} $tie_nets {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $spare_tie_fanout} {
        lappend crowded "$name with [llength $loads]"
    }
    if {$loads eq {} && [regexp {^spare_c([0-9]+)_} $name -> cluster] && $cluster in $used_clusters} {
        lappend emptied $name
    } elseif {$loads eq {}} {
        lappend unused $name
    }
    foreach term $loads {
        if {![string match $spare_pattern [[$term getInst] getName]]} {
            lappend foreign "[[$term getInst] getName]/[[$term getMTerm] getName] on $name"
        }
    }
}
if {$crowded eq {}} {
    pass "ties: [dict size $tie_nets] tie nets, largest fanout $widest, at most $spare_tie_fanout"
} else {
    fail "ties: [llength $crowded] tie nets over a fanout of $spare_tie_fanout, [such_as $crowded]"
}
if {$foreign ne {}} {
    fail "ties: [llength $foreign] design pins on spare tie nets, [such_as $foreign]"
}
if {$unused ne {}} {
    fail "ties: [llength $unused] tie nets with no load, [such_as $unused]"
}
if {$emptied ne {}} {
    lappend lines "ties: [llength $emptied] tie nets left without a load by the spares in use, [such_as $emptied]"
}

if {$outputs eq {}} {
    pass "outputs: every $unused_spare output open"
} else {
    fail "outputs: [llength $outputs] spare outputs connected, [such_as $outputs]"
}

# spares in use, as mapped
# A mapping names a net as the layout does or without the escapes of its brackets, so a net
# is matched by lookup.
proc mapped_net {net name} {
    return [expr {$net ne "NULL" && ([$net getName] eq $name || [[block] findNet $name] eq $net)}]
}

if {$spare_map ne ""} {
    set differ {}
    set tied {}
    set idle {}
    dict for {name entry} $mapped {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![string match $spare_pattern $name]} {
            lappend differ "$name is no spare of the layout"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $entry master] || [cluster_of $inst] ne [dict get $entry cluster]} {
            lappend differ "$name is $master of cluster [cluster_of $inst], the mapping [dict get $entry master] of\
                cluster [dict get $entry cluster]"
            continue
        }
        set pins [dict get $entry pins]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin "$name/[$mterm getName]"
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {![dict exists $pins [$mterm getName]]} {
                lappend differ "$pin not in the mapping"
            } elseif {![mapped_net $net [dict get $pins [$mterm getName]]]} {
                lappend differ "$pin on $net_name, the mapping [dict get $pins [$mterm getName]]"
            }
            dict unset pins [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                set loaded [expr {$net ne "NULL" && ([llength [$net getBTerms]] > 0
                    || [lsearch -exact [lmap term [$net getITerms] {$term isInputSignal}] 1] >= 0)}]
                if {!$loaded} {
                    lappend idle "$pin on $net_name"
                }
            } elseif {$net eq "NULL"} {
                lappend tied "$pin open"
            } elseif {[lsearch -exact [lmap driver [drivers $net] {tie_cell $driver}] 1] >= 0} {
                lappend tied "$pin on $net_name"
            } elseif {[drivers $net] eq {} && [$net getBTerms] eq {}} {
                lappend tied "$pin on $net_name, which nothing drives"
            }
        }
        foreach pin [dict keys $pins] {
            lappend differ "$name/$pin of the mapping is no pin of $master"
        }
    }
    foreach row $rehooked {
        lassign $row name master pin net_name
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            lappend differ "$name is not in the layout"
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {[[$inst getMaster] getName] ne $master || ![mapped_net $net $net_name]} {
            lappend differ "$name/$pin of [[$inst getMaster] getName] is not on $net_name as $master"
        }
    }
    set count [dict size $mapped]
    if {$differ eq {}} {
        pass "mapping: $count spares in use and [llength $rehooked] register pins on the nets the mapping gives"
    } else {
        fail "mapping: [llength $differ] differences from the mapping, [such_as $differ]"
    }
    if {$tied eq {}} {
        pass "mapping: every input of the spares in use driven by logic"
    } else {
        fail "mapping: [llength $tied] inputs of mapped spares still tied or undriven, [such_as $tied]"
    }
    if {$idle eq {}} {
        pass "mapping: every output of the spares in use loaded"
    } else {
        fail "mapping: [llength $idle] outputs of mapped spares without a load, [such_as $idle]"
    }
    set extra [dict keys $unmapped_use]
    if {$extra ne {}} {
        fail "mapping: [llength $extra] spares in use but not in the mapping, [such_as $extra]"
    }
}

# Logic spares are dont_touch. Flops stay free of it, because the tree builder stops on it.
set marks {}
foreach inst $spares {
    if {[tie_cell $inst] || [dict exists $mapped [$inst getName]]} {
        continue
    }
    set sequential [[$inst getMaster] isSequential]
    if {$sequential && [$inst isDoNotTouch]} {
        lappend marks "[$inst getName] is dont_touch"
    } elseif {!$sequential && ![$inst isDoNotTouch]} {
        lappend marks "[$inst getName] is not dont_touch"
    }
}
if {$marks eq {}} {
    pass "marks: logic spares dont_touch, spare flops not"
} else {
    fail "marks: [llength $marks] spares marked wrongly, [such_as $marks]"
}

# spare flops on no scan chain of the stitch stage
set flops [lmap inst $spares {expr {[[$inst getMaster] isSequential] ? [$inst getName] : [continue]}}]
if {![info exists ::env(CHECK_CHAINS)] || ![file readable $::env(CHECK_CHAINS)]} {
    fail "chains: no chains file to read"
} else {
    set chained {}
    set file [open $::env(CHECK_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*[0-9]+\s+[0-9]+\s+(\S+)\s*$} $line -> name] && $name in $flops} {
            lappend chained $name
        }
    }
    close $file
    if {$chained eq {}} {
        pass "chains: none of [llength $flops] spare flops on a scan chain"
    } else {
        fail "chains: [llength $chained] spare flops on a scan chain, [such_as $chained]"
    }
}

# Reach: every core register within spare_distance of the nearest cluster centre
set centres [dict create]
dict for {cluster members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set registers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && ![string match *lgcp* [$master getName]]
        && [string match u_core.* [$inst getName]]} {
        lappend registers $inst
    }
}
set farthest {}
set beyond {}
set reaches [dict create]
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest {}
    set reached {}
    dict for {cluster point} $centres {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
            set nearest [list $cluster $distance]
        }
        if {$distance <= $spare_distance} {
            lappend reached $cluster
        }
    }
    dict set reaches [$inst getName] $reached
    if {$farthest eq {} || [lindex $nearest 1] > [lindex $farthest 2]} {
        set farthest [list [$inst getName] {*}$nearest]
    }
    if {[lindex $nearest 1] > $spare_distance} {
        lappend beyond [$inst getName]
    }
}
lassign $farthest name cluster distance
set text [format "the farthest, %s, lies %.0f um from the centre of cluster %s" $name $distance $cluster]
if {$beyond eq {}} {
    pass "reach: every one of [llength $registers] core registers within $spare_distance um of a cluster, $text"
} else {
    fail "reach: [llength $beyond] of [llength $registers] core registers over $spare_distance um from every\
        cluster, $text"
}

# Spares left by function in reach of the units that a fix is most likely to touch: the
# register bank, where release 1.1's counter went, the packet unit and the ring in its channel.
# The worst register of a unit is the one that reaches the fewest spares.
set functions [dict create]
set in_use [dict create]
dict for {cluster members} $clusters {
    set counts [dict create]
    foreach inst $members {
        if {[tie_cell $inst]} {
            continue
        }
        if {[dict exists $mapped [$inst getName]]} {
            dict incr in_use $cluster
        } else {
            dict incr counts [kind [[$inst getMaster] getName]]
        }
    }
    dict set functions $cluster $counts
}
foreach unit {u_core.u_regs u_core.u_rx u_core.u_ring} {
    set worst {}
    dict for {name reached} $reaches {
        if {![string match $unit.* $name]} {
            continue
        }
        set total 0
        set by_function [dict create]
        foreach cluster $reached {
            dict for {function count} [dict get $functions $cluster] {
                dict incr by_function $function $count
                incr total $count
            }
        }
        if {$worst eq {} || $total < [lindex $worst 1]} {
            set worst [list $name $total $by_function $reached]
        }
    }
    if {$worst eq {}} {
        fail "reach: no registers of $unit"
        continue
    }
    lassign $worst name total by_function reached
    set parts [lmap {function count} [lsort -stride 2 -index 0 $by_function] {string cat "$function $count"}]
    if {$reached eq {}} {
        lappend lines "reach: $unit, worst register $name: no cluster in reach"
    } else {
        lappend lines "reach: $unit, worst register $name: $total spares in clusters [join $reached {, }]\
            ([join $parts {, }])"
    }
}

# count, share and area
set count [llength $spares]
lappend lines [format "spares: %d cells in %d clusters, %.2f%% of the design's %d cells (fill, decaps and spares\
    left out), %.0f um2" \
    $count [dict size $clusters] [expr {100.0 * $count / $design_cells}] $design_cells $spare_area]

# spares left per cluster and function
if {$spare_map ne ""} {
    set names [lsort -unique [concat {*}[lmap {cluster counts} $functions {dict keys $counts}]]]
    set table [list "| cluster | [join $names { | }] | left | in use |" "|---[string repeat {|---:} [expr {[llength $names] + 2}]]|"]
    set total 0
    foreach cluster [lsort [dict keys $functions]] {
        set counts [dict get $functions $cluster]
        set left [tcl::mathop::+ 0 {*}[dict values $counts]]
        set used [expr {[dict exists $in_use $cluster] ? [dict get $in_use $cluster] : 0}]
        incr total $left
        set cells [lmap name $names {expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}}]
        lappend table "| $cluster | [join $cells { | }] | $left | $used |"
        if {$used} {
            set parts [lmap {name number} [lsort -stride 2 -index 0 $counts] {string cat "$name $number"}]
            lappend lines "left: cluster $cluster, $used in use, $left left ([join $parts {, }])"
        }
    }
    set report [open $::env(FLOW_OUT)/spare_left.rpt w]
    puts $report "Spares left per cluster and function, tie cells left out, with [dict size $mapped] in use as\
        $spare_map gives\n"
    puts $report [join $table "\n"]
    close $report
    lappend lines "left: $total spares left and [dict size $mapped] in use in [dict size $functions] clusters, by\
        cluster and function in spare_left.rpt"
}

finish
