# CONTINUOUS INTEGRATION
# The function checks of sign-off, the gated clocks' windows, then the flow through global
# placement with its checks.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci: ci-signoff gate-window-check gate-window-check-selftest ci-flow

ci-signoff:
	signoff run signoff/$(TOP).toml --only $(CI_SIGNOFF_CHECKS) -j $(TOOL_THREADS) --out build/signoff/ci
	signoff run signoff/$(TOP)_eco.toml --only lock,design -j $(TOOL_THREADS) --out build/signoff/ci_eco

# SIGN-OFF
# Builds both revisions from the RTL to GDS, runs the sign-off command on each, then the
# project's own checks on each layout and its hand-off views. The whole sign-offs run one
# after the other. SIGNOFF_FLAGS=--release applies the release bars; make -k goes on to the
# ECO revision when the base fails.
SIGNOFF_FLAGS ?=
BASE_SIGNOFF := build/signoff/$(TOP)
ECO_SIGNOFF := build/signoff/$(TOP)_eco
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-base signoff-eco own-checks own-checks-eco report-checks
signoff: signoff-base signoff-eco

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

own-checks: check-floorplan scan-check scan-check-selftest xcheck xcheck-selftest gate-window-check gate-window-check-selftest

# The ECO adds and resizes cells only, so its netlist gets the same scan and reset runs.
own-checks-eco: eco-figures eco-figures-selftest utilization-check-eco
	$(SUBMAKE) scan-check xcheck CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DIR=$(BUILD)/checks/eco

report-checks: timing-lists timing-lists-selftest clock-lead-check clock-lead-check-selftest clock-tree-check clock-tree-check-selftest \
	utilization-check utilization-check-selftest
