include = ["signoff/ubr.limits.toml", "signoff/ubr_design.toml", "signoff/ubr_power_sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/power/cts/layout"

# The clock-tree stage's layout, written as DEF by make power-cts, for the power check alone.
# That check extracts parasitics from routed wires, and on this layout it stops with
# "extraction found no routed net".
[files]
def = "$build/4_cts.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ubr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubr_shift.sdc"]
