# METAL BENCH SELF-TEST
# The bench runs added for the metal revision must fail on wrong RTL. Each patch of
# tests/cases/metal_faults is applied to its own copy of build/metal/src, and the copy must then
# fail at least the runs listed for its fault. The unpatched copy runs first and must pass both
# runs, because a bench that fails everything would otherwise pass this test.
METAL_BENCH_DIR := $(BUILD)/checks/metal_faults
METAL_FAULT_PATCHES := tests/cases/metal_faults
METAL_BENCH_RUNS := format_clear format_reset
METAL_BENCH_TIMEOUT := 120

# Read once metal-sources has run, when the recipe is expanded
METAL_BENCH_TOP = $(shell jq -r '.bench.top' $(METAL)/design.json)
METAL_BENCH_FILES = $(shell jq -r '.files[], .bench.files[]' $(METAL)/design.json)
METAL_BENCH_TIMESCALE = $(shell jq -r '.bench.timescale' $(METAL)/design.json)
METAL_BENCH_PERIOD = $(shell jq -r '.clocks[] | select(.port == "rx_clk") | .period_ns' $(METAL)/design.json)
METAL_BENCH_PLUSARGS = $(shell jq -r '.bench.plusargs[]' $(METAL)/design.json)

# Runs that each fault must fail
METAL_FAULTS := clear_missing clear_late clear_very_late symbol_kept meeting_clear_ignored \
	saturation_clear_ignored id_unchanged any_rx_write window_write_clears read_clears

metal_fault_runs.clear_missing := format_clear format_reset
metal_fault_runs.clear_late := format_clear
metal_fault_runs.clear_very_late := format_clear format_reset
metal_fault_runs.symbol_kept := format_clear
metal_fault_runs.meeting_clear_ignored := format_clear
metal_fault_runs.saturation_clear_ignored := format_reset
metal_fault_runs.id_unchanged := format_clear format_reset
metal_fault_runs.any_rx_write := format_clear
metal_fault_runs.window_write_clears := format_clear format_reset
metal_fault_runs.read_clears := format_clear format_reset

METAL_FAULTS_UNLISTED = $(strip $(foreach fault,$(METAL_FAULTS),$(if $(metal_fault_runs.$(fault)),,$(fault))))
METAL_FAULTS_NO_PATCH = $(strip $(foreach fault,$(METAL_FAULTS),$(if $(wildcard $(METAL_FAULT_PATCHES)/$(fault).patch),,$(fault))))
METAL_PATCHES_UNUSED = $(strip $(filter-out $(METAL_FAULTS),$(basename $(notdir $(wildcard $(METAL_FAULT_PATCHES)/*.patch)))))

# $(call metal_bench_runs,copy): both runs on the copy, each with its own log, and one verdict a
# line in verdicts.txt. A run that ends without the bench's own verdict (a compile error, a
# crash, the time-out) is broken, and never counts as a failure that the bench found.
define metal_bench_runs
for run in $(METAL_BENCH_RUNS); do \
	timeout $(METAL_BENCH_TIMEOUT) $(call rtl_sim,$(METAL_BENCH_TOP),$(METAL_BENCH_TIMESCALE),$(GATE_MODELS)) \
		$(abspath $(patsubst $(METAL_SRC)/%,$(1)/%,$(METAL_BENCH_FILES))) +test=$$run +period_ns=$(METAL_BENCH_PERIOD) \
		> $(1)/$$run.log 2>&1; \
	code=$$?; \
	if [ $$code = 0 ] && grep -qx "BENCH PASS" $(1)/$$run.log && ! grep -qx "BENCH FAIL" $(1)/$$run.log; then \
		echo "$$run passed"; \
	elif grep -qx "BENCH FAIL" $(1)/$$run.log; then \
		echo "$$run failed"; \
	else \
		echo "$$run broken (exit $$code)"; \
	fi; \
done > $(1)/verdicts.txt; \
verdicts=$$(paste -sd ',' $(1)/verdicts.txt | sed 's/,/, /g')
endef

# $(call metal_fault,name): the fault on its own copy, caught when every run listed for it fails
define metal_fault
rm -rf $(METAL_BENCH_DIR)/$(1) && cp -r $(METAL_SRC) $(METAL_BENCH_DIR)/$(1) && \
$(call metal_patch,$(METAL_BENCH_DIR)/$(1),$(METAL_FAULT_PATCHES)/$(1).patch) > $(METAL_BENCH_DIR)/$(1).patch.log 2>&1 || \
	{ echo "$(1): the patch does not apply"; cat $(METAL_BENCH_DIR)/$(1).patch.log; exit 1; }; \
$(call metal_bench_runs,$(METAL_BENCH_DIR)/$(1)); \
missed=""; \
for run in $(metal_fault_runs.$(1)); do \
	grep -qx "$$run failed" $(METAL_BENCH_DIR)/$(1)/verdicts.txt || missed="$$missed $$run"; \
done; \
if grep -q " broken " $(METAL_BENCH_DIR)/$(1)/verdicts.txt; then \
	echo "$(1): $$verdicts; self-test FAILED, a run ended without the bench's verdict"; failed=1; \
elif [ -n "$$missed" ]; then \
	echo "$(1): $$verdicts; self-test FAILED, must fail$$missed"; failed=1; \
else \
	echo "$(1): $$verdicts; caught (must fail $(metal_fault_runs.$(1)))"; \
fi;
endef

.PHONY: metal-bench-selftest

metal-bench-selftest: metal-sources
	@test -z "$(METAL_FAULTS_UNLISTED)" || { echo "metal-bench: faults with no runs listed: $(METAL_FAULTS_UNLISTED)"; exit 1; }
	@test -z "$(METAL_FAULTS_NO_PATCH)" || { echo "metal-bench: faults with no patch: $(METAL_FAULTS_NO_PATCH)"; exit 1; }
	@test -z "$(METAL_PATCHES_UNUSED)" || { echo "metal-bench: patches of no listed fault: $(METAL_PATCHES_UNUSED)"; exit 1; }
	@test -n "$(METAL_BENCH_TOP)" -a -n "$(METAL_BENCH_FILES)" -a -n "$(METAL_BENCH_PERIOD)" || \
		{ echo "metal-bench: no bench top, files or rx_clk period in $(METAL)/design.json"; exit 1; }
	@test -z "$(filter-out $(METAL_SRC)/%,$(METAL_BENCH_FILES))" || \
		{ echo "metal-bench: files outside the patched copy: $(filter-out $(METAL_SRC)/%,$(METAL_BENCH_FILES))"; exit 1; }
	@for run in $(METAL_BENCH_RUNS); do \
		echo " $(METAL_BENCH_PLUSARGS) " | grep -q -- " +test=$$run " || \
			{ echo "metal-bench: run $$run is not among the bench's plusargs"; exit 1; }; \
	done
	@for file in $(GATE_MODELS); do test -s $$file || { echo "metal-bench: $$file is missing or empty"; exit 1; }; done
	@command -v $(SIMULATOR) > /dev/null || { echo "metal-bench: no simulator ($(SIMULATOR))"; exit 1; }
	@rm -rf $(METAL_BENCH_DIR)
	@mkdir -p $(METAL_BENCH_DIR)
	@start=$$(date +%s); failed=0; \
	cp -r $(METAL_SRC) $(METAL_BENCH_DIR)/unpatched || exit 1; \
	$(call metal_bench_runs,$(METAL_BENCH_DIR)/unpatched); \
	if [ "$$(grep -cx '.* passed' $(METAL_BENCH_DIR)/unpatched/verdicts.txt)" != $(words $(METAL_BENCH_RUNS)) ]; then \
		echo "unpatched: $$verdicts; self-test FAILED, the bench must pass the metal revision"; exit 1; \
	fi; \
	echo "unpatched: $$verdicts"; \
	$(foreach fault,$(METAL_FAULTS),$(call metal_fault,$(fault))) \
	echo "metal-bench-selftest: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 0 ]; then \
		echo "self-test passed: the bench failed all $(words $(METAL_FAULTS)) faults and passed the unpatched copy"; \
	fi; \
	exit $$failed
