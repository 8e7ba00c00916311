# CONTINUOUS INTEGRATION
# The function checks of sign-off, then the flow through global placement with its checks.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/$(TOP).toml --only $(CI_SIGNOFF_CHECKS) -j $(TOOL_THREADS) --out build/signoff/ci

# SIGN-OFF
# Rebuilds the layout from the RTL, then runs the whole sign-off and the project's own checks.
.PHONY: signoff own-checks
signoff: gds power-sources own-checks
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(TOOL_THREADS) --out build/signoff/$(TOP)

own-checks: check-floorplan scan-check scan-check-selftest xcheck xcheck-selftest
