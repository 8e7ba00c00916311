# CONTINUOUS INTEGRATION
# The function checks of sign-off for the base and for the patched metal revision, the gated
# clocks' windows, then the flow through global placement with its checks.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci: ci-signoff gate-window-check gate-window-check-selftest metal-sources-selftest metal-bench-selftest ci-flow ci-spares

# The spares' distances on the placed layout, which the flow through placement gives.
.PHONY: ci-spares
ci-spares: ci-flow
	$(SUBMAKE) spare-distance CHECK_DEF=$(RESULTS)/3_place.def

ci-signoff: metal-sources
	signoff run signoff/$(TOP).toml --only $(CI_SIGNOFF_CHECKS) -j $(TOOL_THREADS) --out build/signoff/ci
	signoff run signoff/$(TOP)_eco.toml --only lock,design -j $(TOOL_THREADS) --out build/signoff/ci_eco
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench -j $(TOOL_THREADS) --out build/signoff/ci_metal
	signoff run signoff/$(TOP)_eco_metal.toml --only lock,design -j $(TOOL_THREADS) --out build/signoff/ci_eco_metal

# SIGN-OFF
# Builds both revisions from the RTL to GDS, runs the sign-off command on each, then the
# project's own checks on each layout and its hand-off views. The whole sign-offs run one
# after the other. SIGNOFF_FLAGS=--release applies the release bars; make -k goes on to the
# ECO revision when the base fails.
SIGNOFF_FLAGS ?=
BASE_SIGNOFF := build/signoff/$(TOP)
ECO_SIGNOFF := build/signoff/$(TOP)_eco
METAL_SIGNOFF := build/signoff/$(TOP)_metal
ECO_METAL_SIGNOFF := build/signoff/$(TOP)_eco_metal
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-base signoff-eco signoff-metal signoff-eco-metal own-checks own-checks-eco \
	own-checks-metal own-checks-eco-metal report-checks
signoff: signoff-base signoff-eco signoff-metal signoff-eco-metal

# The lists, own checks and views run whatever the verdict, and the target then fails with it.
signoff-base: gds power-sources own-checks
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(TOOL_THREADS) --out $(BASE_SIGNOFF) $(SIGNOFF_FLAGS); \
	verdict=$$?; \
	$(SUBMAKE) report-checks SIGNOFF_DIR=$(BASE_SIGNOFF) && $(SUBMAKE) views VARIANT=base && exit $$verdict

signoff-eco: eco-gds eco-limits own-checks-eco
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(TOOL_THREADS) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS); \
	verdict=$$?; \
	$(SUBMAKE) report-checks SIGNOFF_DIR=$(ECO_SIGNOFF) EXTRA_SDC=constraints/eco/ubr_eco.sdc && \
	$(SUBMAKE) views VARIANT=eco && exit $$verdict

# METAL REVISIONS
# Each starts from its stepping's routed database, and is judged against the patched RTL and
# its resynthesis.
signoff-metal: metal-gds metal-synth own-checks-metal
	signoff run signoff/$(TOP)_metal.toml -D build=$(BUILD) -j $(TOOL_THREADS) --out $(METAL_SIGNOFF) $(SIGNOFF_FLAGS); \
	verdict=$$?; \
	$(SUBMAKE) report-checks SIGNOFF_DIR=$(METAL_SIGNOFF) && $(SUBMAKE) views VARIANT=metal && exit $$verdict

signoff-eco-metal: eco-metal-gds metal-synth eco-limits own-checks-eco-metal
	signoff run signoff/$(TOP)_eco_metal.toml -D build=$(BUILD) -j $(TOOL_THREADS) --out $(ECO_METAL_SIGNOFF) $(SIGNOFF_FLAGS); \
	verdict=$$?; \
	$(SUBMAKE) report-checks SIGNOFF_DIR=$(ECO_METAL_SIGNOFF) EXTRA_SDC=constraints/eco/ubr_eco.sdc && \
	$(SUBMAKE) views VARIANT=eco_metal && exit $$verdict

# The metal revisions keep every cell, so their netlists get the same scan and reset runs.
own-checks-metal: metal-masks metal-masks-selftest
	$(SUBMAKE) scan-check xcheck CHECK_NETLIST=$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/metal/6_final.v \
		CHECK_DIR=$(BUILD)/checks/metal XCHECK_DEFINES=+define+XCHECK_METAL

own-checks-eco-metal: eco-metal-masks
	$(SUBMAKE) scan-check xcheck CHECK_NETLIST=$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/eco_metal/6_final.v \
		CHECK_DIR=$(BUILD)/checks/eco_metal XCHECK_DEFINES=+define+XCHECK_METAL

own-checks: spare-distance spare-distance-selftest check-floorplan-spares-selftest check-floorplan scan-check scan-check-selftest xcheck xcheck-selftest gate-window-check gate-window-check-selftest

# The ECO adds and resizes cells only, so its netlist gets the same scan and reset runs.
own-checks-eco: eco-figures eco-figures-selftest utilization-check-eco
	$(SUBMAKE) scan-check xcheck CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DIR=$(BUILD)/checks/eco

report-checks: timing-lists timing-lists-selftest clock-lead-check clock-lead-check-selftest clock-tree-check clock-tree-check-selftest \
	utilization-check utilization-check-selftest
