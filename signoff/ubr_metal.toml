include = ["signoff/ubr.limits.toml", "signoff/ubr_design.toml", "signoff/ubr_power_sources.toml"]
design = "$metal/design.json"
patience = 3

[vars]
build = "build/flow"
metal = "build/metal"

[files]
synth = "$metal/synth/ubr.v"
def = "$build/orfs/results/ihp-sg13g2/ubr/metal/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/ubr/metal/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ubr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubr_shift.sdc"]

# FROZEN
# Only metal and via masks below Metal5 may change: every cell, fill included, stays where the
# base has it, and the spares that the patch takes are rewired in place.
[frozen]
start = "$build/orfs/results/ihp-sg13g2/ubr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1"]
reason = "the metal revision changes function through spare cells that the base already holds, rewired on Metal1 to Metal4 and Via1 to Via3 only"
