# Spare settings of the test layout, over the flow's own

source [file join [file dirname [info script]] .. settings.tcl]

# Where the flow gives no mix, a placeholder of every kind that a fix may need stands in. Its
# 69 tied inputs fill eight tie cells and leave five on a ninth.
if {![info exists spare_mix]} {
    set spare_mix {
        sg13g2_inv_1 4 sg13g2_buf_1 4 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
        sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_mux2_1 2 sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2
        sg13g2_sdfrbp_1 3
    }
}

# Two clusters cannot bring every register of the core within the flow's reach, so the test
# layout is judged against the reach that its two clusters give.
set spare_distance 1600
