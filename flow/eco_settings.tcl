# ECO settings by stage, beside the release's flow settings

# cones
set eco_tag eco1
# Synthesis names its own gates _N_. Other combinational cells are the RTL's kit cells (the reset
# bypass, the ring's clock mux), which keep their names in every netlist, so a cone ends at them
# as it does at a register.
set generated_name {(^|\.)_[0-9]+_$}
# The patched netlist's buffers serve its own fanout. The copied cones leave them out, and the
# repair step buffers what the layout needs.
set netlist_buffers {^sg13g2_buf_[0-9]+$}

# placement
# Hold repair put a delay cell at the root of some trees (the scan enable pad's), so a tree is
# traced through delay cells too.
set tree_cells {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$}
set inverter_cells {^sg13g2_inv_}
set max_fanout 8
set place_iterations 40

# scan
set chain_length 1115
set chain_cells {^sg13g2_(buf|inv|dlygate)}

# clock leaves
set clock_pad pad_clk_ref
set clock_pad_pin p2c
set clock_gate_cells {^sg13g2_s?lgcp_}
set clock_mux_cells {^sg13g2_mux}

# routing
set antenna_rounds 3
