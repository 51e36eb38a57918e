# Functional mode, 115 MHz grade

# The grade's sign-off reads this file ahead of func.sdc, which holds every other line and
# takes these figures in place of its 100 MHz ones.

# clk at 115 MHz
set ::grade_period 8.696

# Ring fields into reg_bank
# The copy samples them two clk edges after the synchronizer's first stage sees spi_cs_n high,
# at least 2 ns after the last sck edge, so they have 2 + 2 x 8.696 = 19.392 ns. That is less
# than the 20 ns that spi_cs_n keeps. With the same 2 ns kept back for the ring clock's
# insertion, which the bound leaves out, the bound is 17.392 ns.
set ::grade_ring_copy 17.392

# Snapshot and arm level toward sck
# They stand still for 50 - 3 x 8.696 = 23.9 ns before the first sck edge. We keep the 10 ns of
# the 100 MHz grade, which is less than half of that, so the path has one bound at both grades.
set ::grade_snapshot 10.0

# rst_n and the straps: one clk period
set ::grade_board_level 8.696
