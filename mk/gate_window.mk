# GATE WINDOWS
# The top-level testbench runs in the simulator of tools/sim.mk with the monitor of
# tests/gate_window_monitor.sv bound into ubr. Every run must end with BENCH PASS and a monitor
# that saw no clock outside its window, and every window kind must be seen in some run unless
# it is listed below as one that the bench cannot reach.
GATE_WINDOW_DIR := build/checks/gate_window
GATE_WINDOW_BENCH_TOP = $(shell jq -r '.bench.top' design.json)
GATE_WINDOW_BENCH = $(shell jq -r '.bench.files[]' design.json)
GATE_WINDOW_TIMESCALE = $(shell jq -r '.bench.timescale' design.json)
GATE_WINDOW_PERIOD = $(shell jq -r '.clocks[] | select(.port == "rx_clk") | .period_ns' design.json)
GATE_WINDOW_PLUSARGS = $(shell jq -r '.bench.plusargs[]' design.json)
GATE_WINDOW_MONITOR := tests/gate_window_monitor.sv tests/gate_window_bind.sv
GATE_WINDOW_TIMEOUT := 300
GATE_WINDOW_ERROR := gate window: .* at .*, rx cycle [0-9]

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

# Window kinds that no run reaches, separated by semicolons
GATE_WINDOW_UNREACHED :=

# $(call gate_window_runs,folder,RTL files[,runs]): every run with its own log, then the window
# kinds over all runs; fails when a run fails or a reachable kind was never seen
define gate_window_runs
mkdir -p $(1) && failed=0 && \
for run in $(or $(3),$(GATE_WINDOW_RUNS)); do \
	start=$$(date +%s); \
	timeout $(GATE_WINDOW_TIMEOUT) $(call rtl_sim,$(GATE_WINDOW_BENCH_TOP),$(GATE_WINDOW_TIMESCALE),$(GATE_MODELS)) \
		$(abspath $(2) $(GATE_WINDOW_BENCH) $(GATE_WINDOW_MONITOR)) +test=$$run +period_ns=$(GATE_WINDOW_PERIOD) \
		> $(1)/$$run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	errors=$$(sed -n 's/^gate window: \([0-9]*\) errors$$/\1/p' $(1)/$$run.log); \
	if [ $$code = 0 ] && grep -qx "BENCH PASS" $(1)/$$run.log && [ "$$errors" = 0 ]; then \
		echo "$$run: pass in $$seconds s"; \
		grep -E "^gate window: (.* cycles run|reset cycles)" $(1)/$$run.log | sed 's/^gate window:/   /'; \
	else \
		failed=1; \
		echo "$$run: FAILED in $$seconds s (exit $$code, $$(grep -cx 'BENCH PASS' $(1)/$$run.log) BENCH PASS, monitor errors $${errors:-unreported})"; \
		grep -m 3 "$(GATE_WINDOW_ERROR)" $(1)/$$run.log; \
	fi; \
done; \
awk -v unreached="$(GATE_WINDOW_UNREACHED)" \
	'BEGIN {listed = split(unreached, names, ";"); for (i = 1; i <= listed; i++) allowed[names[i]] = 1} \
	/^gate window: seen/ {sub(/^gate window: seen /, ""); count = $$1 + 0; sub(/^[0-9]+: /, ""); \
	total[$$0] += count} /^gate window: never seen: / {sub(/^gate window: never seen: /, ""); total[$$0] += 0} \
	END {missing = 0; for (kind in total) if (total[kind]) printf "%s: %d over all runs\n", kind, total[kind]; \
	else if (kind in allowed) printf "%s: never seen, not reached by the bench\n", kind; \
	else {printf "%s: never seen in any run\n", kind; missing = 1}; exit missing}' \
	$(1)/*.log > $(1)/kinds.txt; \
verdict=$$?; \
sort $(1)/kinds.txt; \
if [ $$verdict != 0 ]; then \
	failed=1; echo "gate-window: $$(grep -c ': never seen in any run$$' $(1)/kinds.txt) window kinds never seen"; \
fi; \
exit $$failed
endef

# MUTANTS
# Each changes a copy of one RTL file, which the check must then fail. In the sequencer: the
# update gate never closes after its first pass, the lane gates never close, a burst's last
# payload beat no longer starts the lanes' tail, the update gate closes a cycle early after a
# dropped burst, a new probe A no longer ends the lanes' window, the probe and slope tails end a
# cycle early, and the probe or slope gate stays closed in reset. In the probe and slope units, whose
# windows stay right: ps_valid or post_valid holds once set, which only the check of what is in
# flight at a close can see. In the register gates: every output-buffer entry loads with each
# write, or with every edge, the write rows of u_lss and the node-table pairs never close,
# u_bcoef's write row also opens for reads, the applied set misses its APPLY, and the set in use
# never closes.
GATE_WINDOW_MUTANTS := update_tail lane_gate payload_end drain_tail probe_a_lane \
	probe_tail slope_tail probe_reset probe_held post_held entry_pointer entry_open lss_write \
	bcoef_write pair_write applied_load in_use_open slope_reset

mutant_file.update_tail := rtl/ubr_ctl.sv
mutant_old.update_tail := end else if (update_tail_q != 5'd0) begin
mutant_new.update_tail := end else if (1'b0) begin
mutant_file.lane_gate := rtl/ubr_ctl.sv
mutant_old.lane_gate := lane_gate_q <= lane_open_d || lane_tail_d != 6'd0;
mutant_new.lane_gate := lane_gate_q <= lane_open_d || 1'b1;
mutant_file.payload_end := rtl/ubr_ctl.sv
mutant_old.payload_end := assign payload_end = bt_valid && bt_type == TYPE_PAYLOAD &&
mutant_new.payload_end := assign payload_end = bt_valid && 1'b0 &&
mutant_file.drain_tail := rtl/ubr_ctl.sv
mutant_old.drain_tail := localparam logic [4:0] DRAIN_TAIL = 5'd16;
mutant_new.drain_tail := localparam logic [4:0] DRAIN_TAIL = 5'd15;
mutant_file.probe_a_lane := rtl/ubr_ctl.sv
mutant_old.probe_a_lane := assign lane_stop = lane_open_q && (payload_end || ev_abort || first_a);
mutant_new.probe_a_lane := assign lane_stop = lane_open_q && (payload_end || ev_abort);

mutant_file.probe_tail := rtl/ubr_ctl.sv
mutant_old.probe_tail := localparam logic [2:0] PROBE_TAIL = 3'd6;
mutant_new.probe_tail := localparam logic [2:0] PROBE_TAIL = 3'd5;
mutant_file.slope_tail := rtl/ubr_ctl.sv
mutant_old.slope_tail := localparam logic [3:0] SLOPE_TAIL = 4'(LAT_VEC + 3);
mutant_new.slope_tail := localparam logic [3:0] SLOPE_TAIL = 4'(LAT_VEC + 2);
mutant_file.probe_reset := rtl/ubr_ctl.sv
mutant_old.probe_reset := assign probe_clk_en = probe_input || probe_tail_q != 3'd0 || !rst_n;
mutant_new.probe_reset := assign probe_clk_en = probe_input || probe_tail_q != 3'd0;
mutant_file.slope_reset := rtl/ubr_ctl.sv
mutant_old.slope_reset := assign slope_clk_en = slope_input || slope_tail_q != 4'd0 || !rst_n;
mutant_new.slope_reset := assign slope_clk_en = slope_input || slope_tail_q != 4'd0;
mutant_file.probe_held := rtl/ubr_probe.sv
mutant_old.probe_held := ps_valid <= valid_q[DEPTH] && type_b_q[DEPTH] && last_q[DEPTH];
mutant_new.probe_held := ps_valid <= (valid_q[DEPTH] && type_b_q[DEPTH] && last_q[DEPTH]) || ps_valid;
mutant_file.post_held := rtl/ubr_slope.sv
mutant_old.post_held := post_valid <= done_final;
mutant_new.post_held := post_valid <= done_final || post_valid;
mutant_file.entry_pointer := rtl/ubr_egress.sv
mutant_old.entry_pointer := .enable  (fifo_push && write_pointer == POINTER_WIDTH'(entry)),
mutant_new.entry_pointer := .enable  (fifo_push),
mutant_file.entry_open := rtl/ubr_egress.sv
mutant_old.entry_open := .enable  (fifo_push && write_pointer == POINTER_WIDTH'(entry)),
mutant_new.entry_open := .enable  (1'b1),
mutant_file.lss_write := rtl/ubr_lss.sv
mutant_old.lss_write := .enable  (req && we),
mutant_new.lss_write := .enable  (1'b1),
mutant_file.bcoef_write := rtl/ubr_bcoef.sv
mutant_old.bcoef_write := .enable  (req && we),
mutant_new.bcoef_write := .enable  (req),
mutant_file.pair_write := rtl/ubr_ntab_pair.sv
mutant_old.pair_write := .enable  (req && we),
mutant_new.pair_write := .enable  (1'b1),
mutant_file.applied_load := rtl/ubr_ahb_rx.sv
mutant_old.applied_load := .enable  (write_ctrl || !rst_n),
mutant_new.applied_load := .enable  (!rst_n),
mutant_file.in_use_open := rtl/ubr_ahb_rx.sv
mutant_old.in_use_open := .enable  (take_set || !rst_n),
mutant_new.in_use_open := .enable  (1'b1),

GATE_WINDOW_NO_FILE = $(strip $(foreach mutant,$(GATE_WINDOW_MUTANTS),$(if $(mutant_file.$(mutant)),,$(mutant))))

# $(call gate_window_mutant,name): the mutant's copy in its own folder, then every run on the RTL
# with the copy in place of its file
define gate_window_mutant
echo "mutant $(1) ($(mutant_file.$(1)))"; \
mkdir -p $(GATE_WINDOW_DIR)/selftest/$(1) && \
python3 scripts/replace_once.py $(mutant_file.$(1)) $(GATE_WINDOW_DIR)/selftest/$(1)/$(notdir $(mutant_file.$(1))) \
	"$(mutant_old.$(1))" "$(mutant_new.$(1))" || exit 1; \
if ( $(call gate_window_runs,$(GATE_WINDOW_DIR)/selftest/$(1),$(patsubst $(mutant_file.$(1)),$(GATE_WINDOW_DIR)/selftest/$(1)/$(notdir $(mutant_file.$(1))),$(RTL_FILES))) ) \
	> $(GATE_WINDOW_DIR)/selftest/$(1).log 2>&1; then \
	echo "self-test FAILED: the check passed mutant $(1)"; failed=1; \
elif ! grep -q "$(GATE_WINDOW_ERROR)" $(GATE_WINDOW_DIR)/selftest/$(1)/*.log; then \
	echo "self-test FAILED: mutant $(1) failed without a monitor error"; failed=1; \
	grep ": FAILED in" $(GATE_WINDOW_DIR)/selftest/$(1).log; \
else \
	grep -h -m 1 "$(GATE_WINDOW_ERROR)" $(GATE_WINDOW_DIR)/selftest/$(1)/*.log | head -1; \
	grep ": FAILED in" $(GATE_WINDOW_DIR)/selftest/$(1).log; \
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
	@test -z "$(GATE_WINDOW_NO_FILE)" || { echo "gate-window: mutants that name no file: $(GATE_WINDOW_NO_FILE)"; exit 1; }
	@for file in $(sort $(foreach mutant,$(GATE_WINDOW_MUTANTS),$(mutant_file.$(mutant)))); do \
		case " $(RTL_FILES) " in \
		*" $$file "*) ;; \
		*) echo "gate-window: $$file is not among the RTL files"; exit 1;; \
		esac; \
	done
	@rm -rf $(GATE_WINDOW_DIR)/selftest
	@start=$$(date +%s); failed=0; \
	$(foreach mutant,$(GATE_WINDOW_MUTANTS),$(call gate_window_mutant,$(mutant))) \
	echo "window kinds with the gap run alone"; \
	if ( $(call gate_window_runs,$(GATE_WINDOW_DIR)/selftest/coverage,$(RTL_FILES),gap) ) \
		> $(GATE_WINDOW_DIR)/selftest/coverage.log 2>&1; then \
		echo "self-test FAILED: the gap run alone saw every window kind"; failed=1; \
	elif grep -q "$(GATE_WINDOW_ERROR)" $(GATE_WINDOW_DIR)/selftest/coverage/*.log \
		|| ! grep -q "window kinds never seen" $(GATE_WINDOW_DIR)/selftest/coverage.log; then \
		echo "self-test FAILED: the gap run alone failed for another reason"; failed=1; \
	else \
		grep "window kinds never seen" $(GATE_WINDOW_DIR)/selftest/coverage.log; \
	fi; \
	echo "gate-window-check-selftest: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 0 ]; then \
		echo "self-test passed: the check failed all $(words $(GATE_WINDOW_MUTANTS)) mutants and the gap run alone"; \
	fi; \
	exit $$failed
