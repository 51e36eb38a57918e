# Munnar-GFG chip, 115 MHz grade: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 22,500 cells
cells = 45000

# closed at slow 1.08 V 125 C, hold also at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# static drop per rail
[limits]
ir_drop_pct = 3

# signals and straps on Metal1 to Metal5, TopMetal1 and TopMetal2 for the grid and rings
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled die
[decks]
density = true

# core clock on clk_ref at 115 MHz, SPI clock on spi_sck
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 20 MHz on the reference clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# SPI daisy chain: 12 ns clock-to-out and 2 ns hold on the rising spi_sck edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [-2.0, 28.0]

# sync and status outputs drive 10 pF
[[timing.port]]
name = ["proj_*", "cam_*", "stat_*"]
modes = ["func"]
load_ff = 10000

# one pixel per core cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# result within 10,000 cycles of the last frame
[[goal]]
figure = "bench_result_latency_cycles"
max = 10000

# projector step ready within 12 cycles of a frame's last byte at the PHY pins
[[goal]]
figure = "bench_step_latency_cycles"
max = 12

# die outline at RTL freeze: the core at 52% of the free core (1977 um for the frozen netlist)
# plus the pad ring's 381 um on each side, 2740 um square
[[goal]]
figure = "die_area_um2"
max = 7507600
