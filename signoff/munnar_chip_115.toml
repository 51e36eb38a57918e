# Munnar-GFG chip, 115 MHz grade: sign-off configuration
include = ["signoff/munnar_chip_115.limits.toml", "signoff/munnar_chip.build.toml"]
design = "design_115.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_115.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
