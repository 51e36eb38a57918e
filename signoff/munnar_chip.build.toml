# Munnar-GFG chip: the build that both grades sign

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/13_finish/final.def"
gds = "build/flow/14_gds/munnar_chip.gds"

# The layout's cell views, the pad ring's among them, as the flow reads them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Corners: the pad ring's Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "csi_dphy_rx"
lef = "views/csi_dphy_rx.lef"
lib = { slow_1p08V_125C = "views/csi_dphy_rx_slow.lib", typ_1p20V_25C = "views/csi_dphy_rx_typ.lib", fast_1p32V_m40C = "views/csi_dphy_rx_fast.lib" }
model = ["tb/csi_dphy_rx_model.sv"]

# Port budgets that the specification leaves open
[[timing.port]]
name = ["proj_*", "cam_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# spi_miso and scan_out are taken to drive 10 pF like the other board outputs.
[[timing.port]]
name = ["spi_miso", "scan_out*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["rst_n", "spi_cs_n", "spi_mosi", "strap*", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = ["spi_miso", "proj_*", "cam_*", "stat_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.analog_port]]
name = ["csi_*"]
reason = "The camera lanes run from their analog pads to the PHY lane pins and carry no digital timing."

[[timing.macro_pin]]
name = ["pad_proj_*/pad", "pad_cam_*/pad", "pad_stat_*/pad", "pad_spi_miso*/pad", "pad_scan_out_*/pad"]
reason = "These output pads drive 10 pF of board, above their Liberty limit of 2.1 pF, and their delay tables reach 15 pF."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regs.cs_sync.*"]
modes = ["func"]
reason = "spi_cs_n enters the clk domain through the two-stage synchronizer in the register bank."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.ring*"]
to = ["u_core.u_regs.*"]
modes = ["func"]
reason = "The ring stands still while spi_cs_n is high, and the register bank copies its fields only after the synchronized spi_cs_n has risen."

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.held_*", "u_core.u_regs.ring_armed", "u_core.vc", "u_core.lane_swap"]
to = ["u_core.u_ring.ring*", "u_core.u_ring.started"]
modes = ["func"]
reason = "The held snapshot registers load only while the synchronized spi_cs_n is high and stand still while it is low, and the host leaves 50 ns from spi_cs_n falling to the first sck edge, so the ring loads a still snapshot. The sampled straps (vc, lane_swap) change only after reset, and ring_armed rises once after reset while spi_cs_n is high, so it has settled before the first sck edge."

[[crossing]]
scheme = "synchroniser"
from = ["strap[0]", "strap[1]", "strap[2]"]
modes = ["func"]
reason = "strap[2:0] are board levels sampled once after reset through two-stage synchronizers."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_ring.*"]
modes = ["func"]
reason = "The ring's registers are cleared straight from rst_n, as sck may be stopped. Their release is safe because the ring takes no sck edge until spi_cs_n has been high, and the host waits 100 ns after rst_n rises."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizer is bypassed and the tester drives rst_n against clk_ref, which the shift constraints time."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan registers and stitches the four chains after the floorplan. The scan ports stand in the RTL, scan_out tied low."

# Power: VDD and VSS are fed at their pads. VDDA and VSSA meet only the PHY and the pins of
# their analog pads, and get [power] sources at those pads once the pad ring is placed.
