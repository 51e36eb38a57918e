# Munnar-GFG chip: sign-off configuration
include = ["signoff/munnar_chip.limits.toml", "signoff/munnar_chip.build.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
