include = ["signoff/ubr.limits.toml", "signoff/ubr_design.toml", "signoff/ubr_power_sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/flow"

[files]
synth = "$build/synth/ubr.v"
def = "$build/orfs/results/ihp-sg13g2/ubr/base/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/ubr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ubr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubr_shift.sdc"]

# GENERATED VIEWS
# The feed points follow the TopMetal1 straps of the final layout; the committed copy must
# equal the one that the build writes.
[[rebuilt]]
committed = "signoff/ubr_power_sources.toml"
built = "$build/signoff_power.toml"
