# Flow settings by stage

# floorplan: sizing
set util_target 0.52
# Standard-cell area of the frozen netlist after the tree, repair and routing (run 012). The
# core is sized so that this area fills the target share of the free core.
set routed_cell_area 506579.0
# The placed chip is checked before the tree and hold repair have grown it, so its utilization
# may lie up to 8 points below the target.
set util_low 0.44
set util_high 0.55

# floorplan: die and pad ring
set pad_ring_offset 140.0
set core_ring_margin 60.0
set corner_cell sg13g2_Corner
set bond_pad_cell bondpad_70x70
# The 70 um bond pad is placed centred on the 80 um pad against its outer edge. The supply pads'
# then move 4.5 um out, and a bridge on Metal2 to TopMetal2 joins each to its pad's 3 um pin
# strip, so that metal leaves the bond pad for 7.5 um, above the kit's recommended exit length
# of 7 um (rule Pad.fR).
set bond_pad_offset {5.0 -70.0}
set bond_pad_gap 4.5
set bond_pad_bridge_layers {Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set south_group_pitch 100.0
set pads_south {pad_csi_d0_p pad_csi_d0_n pad_csi_clk_p pad_csi_clk_n pad_csi_d1_p pad_csi_d1_n pad_vdda_s0 pad_vssa_s0 pad_vssa_s1 pad_vdda_s1 pad_vdd_s0 pad_vss_s0 pad_iovdd_s0 pad_iovss_s0}
set pads_west {pad_vdd_w0 pad_strap_3 pad_strap_2 pad_strap_1 pad_strap_0 pad_vss_w0 pad_clk_ref pad_rst_n pad_iovdd_w0 pad_spi_sck pad_spi_cs_n pad_spi_mosi pad_spi_miso pad_vdd_w1}
set pads_north {pad_vdd_n0 pad_vss_n0 pad_scan_in_3 pad_scan_in_2 pad_scan_in_1 pad_scan_in_0 pad_scan_en pad_test_mode pad_scan_out_3 pad_scan_out_2 pad_scan_out_1 pad_scan_out_0 pad_iovss_n0 pad_vss_n1}
set pads_east {pad_vdd_e0 pad_vss_e0 pad_proj_step pad_proj_freq_1 pad_proj_freq_0 pad_proj_phase_1 pad_proj_phase_0 pad_iovdd_e0 pad_cam_trig pad_stat_ready pad_stat_error pad_vdd_e1 pad_vss_e1 pad_iovss_e0}
set south_group_first pad_csi_d0_p
set south_group_last pad_vdda_s1

# floorplan: macros and the PHY
set phy_instance u_phy
set phy_inset 25.0
set phy_keepout 25.0
set keepout_row_margin 5.0
# Halos and channels are derived in the plan (Floorplan). A pin edge needs room for the Metal2
# escape of its pins and the SRAM's supply straps, an edge without pins only the spacing to
# cells and the grid. The channels take the stack's spare height.
set halo_pin 15.0
set halo_other 10.0
set bank_channel_min 45.0
set spine_min 250.0
set stack_pairs {{ACC0 ACC1 PHM0 PHM1} {ACC2 ACC3 PHM2 PHM3}}
set band_macro CAL

# floorplan: rows and tracks
set row_site CoreSite
set row_min_width 40.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_pairs {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable_pad pad_scan_en
set scan_chains 4
set scan_band 20.0
set sync_first_stage {(^|\.)first\$}
# registers on spi_sck in func mode
set sck_registers {^u_core\.u_ring\.}
# Each scan_out pad is driven through this gate, opened by test_mode.
set scan_out_gate_master sg13g2_and2_1

# power grid
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 10.0
set rail_width 0.44
set tm1_strap_width 6.0
set tm1_strap_pitch 100.0
set tm2_strap_width 6.0
set tm2_strap_pitch 100.0
# An SRAM's VDD! pins run only 38.8 um up from its pin edge, so a VDD strap must pass at least
# every 38 um; a pitch of 20 um puts two across them in either orientation.
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set phy_feed_width 10.0
set analog_wire_width 8.0
# room for each lane's jog, which is drawn at the layer's own width
set lane_track 1.0
set analog_wire_gap 2.0

# The camera lanes and the PHY's analog supply run from their analog pads to PHY pins and
# carry no digital timing, so the CI flow does not count them as unconstrained endpoints.
set analog_ports {csi_* VDDA VSSA}

# placement
set signal_layers Metal2-Metal5
set place_density 0.62
# Each east output is driven by a register of its own, placed beside its pad (plan, Release 1.5).
set output_copy_unit u_core.u_seq
set output_copies {
    out_step pad_proj_step out_pattern[3] pad_proj_freq_1 out_pattern[2] pad_proj_freq_0
    out_pattern[1] pad_proj_phase_1 out_pattern[0] pad_proj_phase_0
    out_trig pad_cam_trig out_ready pad_stat_ready out_error pad_stat_error
}
set gr_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# spare cells
# Spares are grouped in clusters after stitching, so that every register of the core lies within
# spare_distance of a cluster's centre. The distance and the mix are derived in the plan
# (Release 1.3). A cluster's cells lie within spare_cluster_reach of its centre.
set spare_pattern spare_*
set spare_distance 300.0
set spare_cluster_reach 80.0
set spare_grid_step 20.0
# A cluster is centred where the free rows within its reach hold this many times its cells.
set spare_free_share 1.3
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_mix {
    sg13g2_inv_1 23 sg13g2_buf_1 7 sg13g2_buf_2 3
    sg13g2_nand2_1 11 sg13g2_nor2_1 10 sg13g2_a21oi_1 4 sg13g2_a22oi_1 12 sg13g2_o21ai_1 3
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_sdfrbpq_1 10 sg13g2_dlygate4sd1_1 2 sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 4
}

# reset and scan enable trees
# Each tree starts at one root pin. Its sinks are the named pins of the matching cells within
# the instances that the only patterns name (all, if none), less those that the skip patterns
# name, the pins listed under extra, and the tree's input of each gate that drives the reset of
# a register that gates names. The core's reset leaves the synchronizer's bypass mux. The ring's
# registers and the synchronizer are reset straight from rst_n, and that pad also drives the
# bypass mux's reset input and the gate that resets the ring's first-edge register between
# transfers (transfer_rst_n), which resets started alone. Spare cells are on no tree.
set signal_trees {
    reset {
        root u_core.u_reset_sync.bypass/X
        cells {sg13g2_*}
        pins {RESET_B SET_B}
        only {}
        skip {{^u_core\.u_ring\.} {^u_core\.u_reset_sync\.} {^spare_}}
        extra {}
    }
    ring_reset {
        root pad_rst_n.io_cell/p2c
        cells {sg13g2_*}
        pins {RESET_B SET_B}
        only {{^u_core\.u_ring\.} {^u_core\.u_reset_sync\.}}
        skip {{^u_core\.u_ring\.started} {^spare_}}
        extra {u_core.u_reset_sync.bypass/A1}
        gates {{^u_core\.u_ring\.started}}
    }
    scan_enable {
        root pad_scan_en.io_cell/p2c
        cells {sg13g2_sdf*}
        pins {SCE}
        only {}
        skip {{^spare_}}
        extra {}
    }
}
set signal_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# cells that the tree replaces, of which the inverters must pair up on every path
set signal_tree_repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set signal_tree_inverters {sg13g2_inv_*}
set signal_tree_levels 4
# the kit's default_max_fanout
set signal_tree_fanout 8
# Largest cluster span (Manhattan, um) at each level from the sinks up, 0 for none. At 120 um
# the sink clusters stay nearly full (7.8 sinks on average). Each level above spans about three
# times the one below, which leaves about ten buffers on level 2 and two on level 1.
set signal_tree_diameters {120 400 1000 0}
# The root's net and those of the first two levels run for up to 2.5 mm. They keep twice the
# spacing to their neighbours and their buffers keep their sizes, so that switching neighbours
# cannot flip them (RSZ-9971).
set signal_tree_trunk_levels 2
set signal_tree_trunk_spacing 2
# share of the way from their centroids to the root that the root's own loads move
set signal_tree_root_pull 0.5
# A buf_1 gives 0.2 ns of output slew into 0.03 pF at the slow corner, and each doubling of
# the drive doubles that load. The strong drivers keep the wires quiet as well.
set signal_tree_load_per_drive 0.03
# signal wire capacitance of the kit's RC settings, in pF per um
set signal_tree_wire_cap 0.000173
# Buffers whose loads see a slower edge than this on the placement estimate are upsized.
set signal_tree_max_slew 0.4

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The leaves drive eight clock pins each and switch every cycle, so their own internal power is
# most of what the tree can save: a buf_2 takes about half of a buf_4's (run 040).
set cts_leaf_buffer sg13g2_buf_2
# The kit's fanout limit of 8 binds the clock nets too.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
# Each SRAM's clock comes early against the registers' mean at slow, within these windows (plan,
# Release 1.5). ACC0 and ACC1 keep their data inputs' slack above the grade's target.
set sram_clock_windows {
    ACC0 {0.0 0.15} ACC1 {0.0 0.15} ACC2 {0.2 0.4} ACC3 {0.2 0.4} CAL {0.2 0.4}
    PHM0 {0.2 0.4} PHM1 {0.2 0.4} PHM2 {0.2 0.4} PHM3 {0.2 0.4}
}
set sram_clock_delay_cell sg13g2_buf_1

# timing repair
# The layout closes at the 115 MHz grade, whose sign-off must keep +0.15 ns of setup at slow in
# func, and the global-route estimate read up to 0.1 ns better than extraction, so setup repair
# aims at 0.25 ns. At 100 MHz every clk path then keeps 1.304 ns more.
set setup_margin 0.25
# Extraction read up to a quarter more load than the estimates on most nets, so repair keeps a
# fifth of each slew and capacitance limit in hand.
set slew_margin 20
set cap_margin 20
# A Metal2 or Metal3 wire of 1 mm has an RC delay of about 0.18 ns with the kit's values
# (2.07 ohm and 0.173 fF per um), 2% of the period; longer wires get a buffer.
set max_wire_length 1000
# The detailed route and extraction took up to 0.09 ns of the hold slack that the global route
# left (0.15 ns repaired, 0.06 ns the worst after routing, run 063's first layout). Repair keeps
# 0.12 ns in hand, and the hold stage mends the endpoints that routing takes under 0.10 ns. With
# 0.15 ns the burst-end netlist's layout came to 54.3% with the spares, over the check's 54%.
set hold_margin 0.12

# power recovery
# Setup at slow keeps the grade's func target of +0.15 ns, 0.1 ns for the global-route estimate
# against extraction, and 0.1 ns for the PHY's estimated views. The stage raises the floor to the
# chip's worst setup slack, so that no path becomes the worst.
set recovery_setup_floor 0.35
# Hold at fast keeps the repair margin, the target and the loss to routing and extraction.
set recovery_hold_floor $hold_margin
# Extraction read 1.65 times the global-route estimate's load on one long net that recovery had
# downsized (395 fF against 240), so a downsized cell keeps half of each limit in hand.
set recovery_limit_share 0.5
# Hold repair names its buffers hold*, and delay cells serve hold alone.
set recovery_hold_cells {^hold[0-9]+$}
set recovery_delay_masters {sg13g2_dlygate*}
# Reset leaves the synchronizer's bypass mux and reaches the ring from its pad, scan_en its pad.
set recovery_tree_roots [list u_core.u_reset_sync.bypass/X pad_rst_n.io_cell/p2c $scan_enable_pad.io_cell/p2c]
# The trees pass through buffers, inverters and the delay cells that hold repair put in them.
set recovery_tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}


# hold on extracted wires
# Detailed routing and extraction took up to 0.12 ns of hold from the SRAM inputs of the phase
# maps after repair at 0.15 ns on the global routes. The endpoints that end under the sign-off
# target of 0.05 ns, with 0.05 ns for the difference between this extraction and sign-off's,
# get a delay cell each.
set hold_eco_target 0.10
set hold_eco_cell sg13g2_dlygate4sd1_1
set hold_eco_rounds 2
set hold_eco_most 50
# Manhattan distance from a delay cell's centre to the free site nearest its pin, at most
set hold_eco_reach 10.0

# decaps
# The target and the cells' capacitance (pF, estimated from the kit's device models) are derived
# in the plan (Release 1.3). The reserve keeps room for the hold stage's delay cells beside the
# SRAM pin edges and the endpoints that are short of hold at global route.
set decap_net VDD
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 1450.0
set decap_sram_masters RM_IHPSG13_*
set decap_reserve_depth 7.56
set decap_reserve_half 8.0
set decap_reserve_rows 5.67
set decap_hold_reserve 0.15

# routing
set grt_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set drt_iterations 64
# A detailed route that has not closed within the hour is stopped, with its violations left.
set drt_time_limit 3600

