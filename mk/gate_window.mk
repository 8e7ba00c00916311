# GATE WINDOWS
# The top-level testbench runs in the simulator of tools/sim.mk with the monitor of
# tests/gate_window_monitor.sv bound into ubr. Every run must end with BENCH PASS and a monitor
# that saw no clock outside its window.
GATE_WINDOW_DIR := build/checks/gate_window
GATE_WINDOW_BENCH_TOP = $(shell jq -r '.bench.top' design.json)
GATE_WINDOW_BENCH = $(shell jq -r '.bench.files[]' design.json)
GATE_WINDOW_TIMESCALE = $(shell jq -r '.bench.timescale' design.json)
GATE_WINDOW_PERIOD = $(shell jq -r '.clocks[] | select(.port == "rx_clk") | .period_ns' design.json)
GATE_WINDOW_PLUSARGS = $(shell jq -r '.bench.plusargs[]' design.json)
GATE_WINDOW_MONITOR := tests/gate_window_monitor.sv tests/gate_window_bind.sv
GATE_WINDOW_TIMEOUT := 300

# Each run sends bursts and takes one or two seconds, so all ten are in:
# - workload: back-to-back bursts under every update-latency condition
# - nodes: bursts on every node
# - backpressure: a sink that stalls while the lanes drain
# - malformed: the only aborts, cut payload symbols and probe A that ends a burst
# - ahb: bursts under bus traffic
# - reset_rx: rx_clk resets in the middle of bursts
# - reset_h: hclk resets and the test-mode reset path, with bursts between them
# - phase: bursts under phase drift
# - gap: source gaps between symbols
# - track: long bursts for the phase tracker, the longest lane windows
GATE_WINDOW_RUNS := workload nodes backpressure malformed ahb reset_rx reset_h phase gap track

# $(call gate_window_runs,folder,RTL files): every run with its own log, then the window kinds
# over all runs; fails when a run fails
define gate_window_runs
mkdir -p $(1) && failed=0 && \
for run in $(GATE_WINDOW_RUNS); do \
	start=$$(date +%s); \
	timeout $(GATE_WINDOW_TIMEOUT) $(call rtl_sim,$(GATE_WINDOW_BENCH_TOP),$(GATE_WINDOW_TIMESCALE),$(GATE_MODELS)) \
		$(abspath $(2) $(GATE_WINDOW_BENCH) $(GATE_WINDOW_MONITOR)) +test=$$run +period_ns=$(GATE_WINDOW_PERIOD) \
		> $(1)/$$run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	errors=$$(sed -n 's/^gate window: \([0-9]*\) errors$$/\1/p' $(1)/$$run.log); \
	if [ $$code = 0 ] && grep -qx "BENCH PASS" $(1)/$$run.log && [ "$$errors" = 0 ]; then \
		echo "$$run: pass in $$seconds s"; \
		grep -E "^gate window: ((update|lane) cycles|reset cycles)" $(1)/$$run.log | sed 's/^gate window:/   /'; \
	else \
		failed=1; \
		echo "$$run: FAILED in $$seconds s (exit $$code, $$(grep -cx 'BENCH PASS' $(1)/$$run.log) BENCH PASS, monitor errors $${errors:-unreported})"; \
		grep -m 3 "gate window: .* at " $(1)/$$run.log; \
	fi; \
done; \
cat $(1)/*.log | awk '/^gate window: seen/ {sub(/^gate window: seen /, ""); count = $$1 + 0; sub(/^[0-9]+: /, ""); \
	total[$$0] += count} /^gate window: never seen: / {sub(/^gate window: never seen: /, ""); total[$$0] += 0} \
	END {for (kind in total) if (total[kind]) printf "%s: %d over all runs\n", kind, total[kind]; \
	else printf "%s: never seen in any run\n", kind}' | sort; \
exit $$failed
endef

# MUTANTS
# Each changes a copy of the sequencer, which the check must then fail: the update gate never
# closes after its first pass, the lane gates never close, a burst's last payload beat no
# longer starts the lanes' tail, the update gate closes a cycle early after a dropped burst,
# and a new probe A no longer ends the lanes' window.
GATE_WINDOW_MUTANTS := update_tail lane_gate payload_end drain_tail probe_a_lane
GATE_WINDOW_SEQUENCER := rtl/ubr_ctl.sv
mutant_old.update_tail := end else if (update_tail_q != 5'd0) begin
mutant_new.update_tail := end else if (1'b0) begin
mutant_old.lane_gate := lane_gate_q <= lane_open_d || lane_tail_d != 6'd0;
mutant_new.lane_gate := lane_gate_q <= lane_open_d || 1'b1;
mutant_old.payload_end := assign payload_end = bt_valid && bt_type == TYPE_PAYLOAD &&
mutant_new.payload_end := assign payload_end = bt_valid && 1'b0 &&
mutant_old.drain_tail := localparam logic [4:0] DRAIN_TAIL = 5'd16;
mutant_new.drain_tail := localparam logic [4:0] DRAIN_TAIL = 5'd15;
mutant_old.probe_a_lane := assign lane_stop = lane_open_q && (payload_end || ev_abort || first_a);
mutant_new.probe_a_lane := assign lane_stop = lane_open_q && (payload_end || ev_abort);

define gate_window_mutant
echo "mutant $(1)"; \
mkdir -p $(GATE_WINDOW_DIR)/selftest/$(1) && \
python3 scripts/replace_once.py $(GATE_WINDOW_SEQUENCER) $(GATE_WINDOW_DIR)/selftest/$(1)/ubr_ctl.sv \
	"$(mutant_old.$(1))" "$(mutant_new.$(1))" || exit 1; \
if ( $(call gate_window_runs,$(GATE_WINDOW_DIR)/selftest/$(1),$(patsubst $(GATE_WINDOW_SEQUENCER),$(GATE_WINDOW_DIR)/selftest/$(1)/ubr_ctl.sv,$(RTL_FILES))) ) \
	> $(GATE_WINDOW_DIR)/selftest/$(1).log 2>&1; then \
	echo "self-test FAILED: the check passed mutant $(1)"; failed=1; \
elif ! grep -q "gate window: .* at " $(GATE_WINDOW_DIR)/selftest/$(1)/*.log; then \
	echo "self-test FAILED: mutant $(1) failed without a monitor error"; failed=1; \
	grep "FAILED" $(GATE_WINDOW_DIR)/selftest/$(1).log; \
else \
	grep -h -m 1 "gate window: .* at " $(GATE_WINDOW_DIR)/selftest/$(1)/*.log | head -1; \
	grep "FAILED" $(GATE_WINDOW_DIR)/selftest/$(1).log; \
fi;
endef

.PHONY: gate-window-check gate-window-check-selftest gate-window-inputs

gate-window-inputs:
	@test -n "$(RTL_FILES)" -a -n "$(GATE_WINDOW_BENCH)" -a -n "$(GATE_WINDOW_PERIOD)" || \
		{ echo "gate-window: no RTL files, bench files or rx_clk period in design.json"; exit 1; }
	@for file in $(RTL_FILES) $(GATE_WINDOW_BENCH) $(GATE_WINDOW_MONITOR) $(GATE_MODELS); do \
		test -s $$file || { echo "gate-window: $$file is missing or empty"; exit 1; }; \
	done
	@for run in $(GATE_WINDOW_RUNS); do \
		echo " $(GATE_WINDOW_PLUSARGS) " | grep -q -- " +test=$$run " || \
			{ echo "gate-window: run $$run is not among the bench's plusargs"; exit 1; }; \
	done
	@left=$$(echo "$(filter-out $(addprefix +test=,$(GATE_WINDOW_RUNS)),$(filter +test=%,$(GATE_WINDOW_PLUSARGS)))"); \
	test -z "$$left" || echo "gate-window: bench runs left out: $$left"
	@command -v $(SIMULATOR) > /dev/null || { echo "gate-window: no simulator ($(SIMULATOR))"; exit 1; }

gate-window-check: gate-window-inputs
	@rm -rf $(GATE_WINDOW_DIR)/check
	@start=$$(date +%s); \
	( $(call gate_window_runs,$(GATE_WINDOW_DIR)/check,$(RTL_FILES)) ); \
	verdict=$$?; \
	echo "gate-window-check: $$(( $$(date +%s) - start )) s"; \
	exit $$verdict

gate-window-check-selftest: gate-window-inputs
	@test -n "$(filter $(GATE_WINDOW_SEQUENCER),$(RTL_FILES))" || \
		{ echo "gate-window: $(GATE_WINDOW_SEQUENCER) is not among the RTL files"; exit 1; }
	@rm -rf $(GATE_WINDOW_DIR)/selftest
	@start=$$(date +%s); failed=0; \
	$(foreach mutant,$(GATE_WINDOW_MUTANTS),$(call gate_window_mutant,$(mutant))) \
	echo "gate-window-check-selftest: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 0 ]; then echo "self-test passed: the check failed all $(words $(GATE_WINDOW_MUTANTS)) mutants"; fi; \
	exit $$failed
