# The locked limits can only be tightened in [limits], which holds neither the slew limit nor
# the clocks' uncertainties, so the ECO revision reads its own copy of them with its targets.
include = ["signoff/ubr_eco.limits.toml", "signoff/ubr_design.toml", "signoff/ubr_power_sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/flow"

[files]
synth = "$build/synth/ubr.v"
def = "$build/orfs/results/ihp-sg13g2/ubr/eco/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/ubr/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ubr_func.sdc", "constraints/eco/ubr_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubr_shift.sdc", "constraints/eco/ubr_eco.sdc"]

# FROZEN
# The grid's straps and their vias are the only shapes on TopMetal1 and TopVia1.
[frozen]
start = "$build/orfs/results/ihp-sg13g2/ubr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]
reason = "the outdoor-cabinet stepping adds cells and resizes others on the base's routed layout; its outline, pins and their order, clock tree, power grid, flops and logic function stay as they are, and make eco-figures holds the moved cells to 2% and every spare to its place"

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/ubr_eco.limits.toml"
built = "$build/ubr_eco.limits.toml"
