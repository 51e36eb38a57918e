# A fix through a spare: the worst setup data endpoint of the routed chip rewired through the
# farthest spare nand2_1 within the spare distance, out and back, timed at slow. The hop's cost
# comes from placement estimates before and after, since the new wires have no route, and is
# taken from the endpoint's slack on extracted wires.

source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the worst data endpoint (the worst of all can be a reset pin, on a tree kept from change)
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match */D $endpoint]} {
        break
    }
}
set extracted [get_property $path slack]
estimate_parasitics -placement
set before [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0] slack]
set iterm [[block] findITerm [string map {\\ {}} $endpoint]]
set register [$iterm getInst]
lassign [centre $register] rx ry

# the spare nand2_1 farthest from the register within the spare distance
set spare {}
set reach 0.0
foreach inst [[block] getInsts] {
    if {![string match $spare_pattern [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$distance <= $spare_distance && $distance > $reach} {
        set spare $inst
        set reach $distance
    }
}
if {$spare eq {}} {
    error "no spare nand2_1 within $spare_distance um of [$register getName]"
}

# The endpoint's net goes to the spare's A, its B to a high tie beside it, and its output back to
# the endpoint, so the spare inverts the data: timing alone is measured here.
set net [$iterm getNet]
$spare setDoNotTouch 0
foreach pin {A B} {
    [[$spare findITerm $pin] getNet] setDoNotTouch 0
    [$spare findITerm $pin] disconnect
}
set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tiehi] spare_hop_tie]
set box [$spare getBBox]
$tie setLocation [$box xMax] [$box yMin]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create [block] spare_hop_high]
[$tie findITerm L_HI] connect $high
[$spare findITerm B] connect $high
$iterm disconnect
[$spare findITerm A] connect $net
set back [odb::dbNet_create [block] spare_hop_back]
[$spare findITerm Y] connect $back
$iterm connect $back
estimate_parasitics -placement

set after [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0] slack]
report_checks -to [get_pins $endpoint] -path_delay max -format full -fields {cap slew}
set cost [expr {$before - $after}]
set result [expr {$extracted - $cost}]
set lines [list \
    [format "spare_hop: worst setup data endpoint %s, slack %.3f ns on extracted wires, %.3f ns on placement estimates" \
        $endpoint $extracted $before] \
    [format "spare_hop: through %s, %.0f um from the register (spare distance %.0f um)" [$spare getName] $reach $spare_distance] \
    [format "spare_hop: %.3f ns with the hop on placement estimates, so the hop costs %.3f ns" $after $cost] \
    [format "spare_hop: slack with the hop %.3f ns (extracted less the hop's cost), target +0.5 ns" $result]]
puts [join $lines "\n"]
set report [open $::env(FLOW_OUT)/spare_hop.rpt w]
puts $report [join $lines "\n"]
close $report
if {$result < 0.5} {
    puts "spare_hop: FAIL, under the +0.5 ns setup target"
    exit 1
}
puts "spare_hop: PASS"
