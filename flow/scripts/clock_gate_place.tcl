# Clock gates at the centroid of their registers

# Each integrated clock gate is moved to the centroid of the cells that its gated clock reaches
# directly, so that the tree below it stays local and the trunk above it carries one load.
# Detailed placement legalizes the gates afterwards.
proc place_clock_gates {report_file} {
    set report [open $report_file w]
    puts $report [format "%-44s %6s %10s %10s %8s" gate sinks x y moved]
    set count 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_*lgcp* $master]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "clock gate [$inst getName] has no gated clock net"
        }
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sinks
        }
        if {$sinks == 0} {
            error "clock gate [$inst getName] drives no cell"
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
        set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set moved [expr {hypot($x - $old_x, $y - $old_y)}]
        puts $report [format "%-44s %6d %10.2f %10.2f %8.2f" [$inst getName] $sinks [microns $x] [microns $y] \
            [microns $moved]]
        incr count
    }
    close $report
    return $count
}
