# Filler cells

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage
set out $::env(FLOW_OUT)

# Plain fill cells only. The decap cells break the kit's rule M1.b beside some cells.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $filler_cells
check_placement -verbose -report_file_name $out/check_placement.rpt

# The fillers take their supplies from the global connections stored with the grid, so no
# other net of the routed chip is touched here.
set fillers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} {
        continue
    }
    incr fillers
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
puts "finish: $fillers filler cells"

# decap capacitance of the finished chip, from the cells' estimated capacitance
source $::env(FLOW_SCRIPTS)/decap.tcl
lassign [decap_total] decaps capacitance
set report [open $out/decap.rpt w]
puts $report [format "finish: %d decap cells, %.0f pF (estimated cell capacitance)" $decaps $capacitance]
close $report
puts [read [open $out/decap.rpt]]

save_stage final
