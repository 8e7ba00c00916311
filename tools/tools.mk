# TOOL PATHS
SYNTHESIS := gatesyn
PNR := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
TOOL_THREADS := 8

# SYNTHESIS
# Scan flops come in after the floorplan and delay cells only from hold repair.
SYNTH_PROFILE ?= area
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# $(call run_synthesis,netlist,stages folder,report folder,log)
run_synthesis = rm -rf $(2) && mkdir -p $(3) && \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_PROFILE=$(SYNTH_PROFILE) SYNTH_STAGES=$(abspath $(2)) SYNTH_REPORT_DIR=$(abspath $(3)) \
	SYNTH_NETLIST=$(abspath $(1)).tmp \
	$(SYNTHESIS) tools/synth.tcl > $(4) 2>&1 && mv $(1).tmp $(1) || { tail -20 $(4); exit 1; }

# PLACE AND ROUTE
# The flow's own make runs every step with the place-and-route tool in place of OpenROAD.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(TOOL_THREADS) WORK_HOME=$(abspath $(ORFS_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# The place-and-route tool warns of a query that matches nothing (STA-0366 and kin) and goes on,
# so the stage logs are searched for these warnings.
PNR_UNMATCHED := \[WARNING STA-03(36|37|38|39|47|49|52|53|54|55|56|57|58|59|60|61|62|63|64|65|66|67|68|69)\]

# EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held at 0. The scan outputs, which
# the RTL ties low, come off both designs. The checker refuses paths through a link, so it runs
# in the real folder, with its inputs one folder below.
EQ_BUDGET_S := 3600
# $(call run_equivalence,placed netlist,folder,log)
run_equivalence = rm -rf $(2) && mkdir -p $(2)/in && cp -r $(SYNTH_DIR)/stages $(2)/in/stages && \
	$(SYNTHESIS) ref --top $(TOP) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach sram,$(SRAM_MASTERS),--blackbox $(sram)) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(abspath $(RTL_FILES)) > $(3) 2>&1 && \
	sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out\b/\1wire \2scan_out/' \
		-e '/^module $(TOP)\b/,/);/s/\bscan_out\b\s*,\?//' $(1) > $(2)/in/placed.v && \
	printf '%s\n' \
		"input_paths: [['in/ref.v', 'in/ref.v.boxes'], ['in/placed.v', 'in/ref.v.boxes']]" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: ['$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['rx_clk', 'hclk']" \
		"constants: {scan_en: 0}" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(TOOL_THREADS)" \
		"budget_wall_s: $(EQ_BUDGET_S)" \
		"report_json: report.json" \
		> $(2)/job.yaml && \
	cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml >> $(abspath $(3)) 2>&1 || { tail -30 $(abspath $(3)); exit 1; }

# VERSIONS
tool-versions:
	@$(SYNTHESIS) --version; $(PNR) -version; $(EQUIVALENCE) --version
