# TOOL PATHS
SYNTHESIS := gatesyn
PNR := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
TOOL_THREADS := 8

# SYNTHESIS
# Scan flops come in after the floorplan and delay cells only from hold repair.
SYNTH_EFFORT ?= high
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# $(call run_synthesis,netlist,stages folder,report folder,log)
run_synthesis = rm -rf $(2) && mkdir -p $(3) && \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SYNTH_MACROS="$(SRAM_MASTERS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(abspath $(2)) SYNTH_REPORT_DIR=$(abspath $(3)) \
	SYNTH_NETLIST=$(abspath $(1)).tmp \
	$(SYNTHESIS) tools/synth.tcl > $(4) 2>&1 && mv $(1).tmp $(1) || { tail -20 $(4); exit 1; }

# $(call run_delta_synthesis,rtl,top,masters,netlist,log)
# The metal revision's delta, mapped onto the spares' masters alone.
run_delta_synthesis = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DELTA_FILE=$(abspath $(1)) DELTA_TOP=$(2) \
	DELTA_MASTERS="$(3)" DELTA_NETLIST=$(abspath $(4)).tmp \
	$(SYNTHESIS) tools/synth_delta.tcl > $(5) 2>&1 && mv $(4).tmp $(4) || { tail -20 $(5); exit 1; }

# PLACE AND ROUTE
# The flow's own make runs every step with the place-and-route tool in place of OpenROAD.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(TOOL_THREADS) WORK_HOME=$(abspath $(ORFS_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

# The place-and-route tool only warns of an SDC query that matches nothing ("port 'x' not
# found", "-clock is empty") and goes on, so the stage logs are searched for these warnings.
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.|is empty)

# EQUIVALENCE
# The placed netlist is proved against the RTL in two jobs: the synthesized netlist against the
# RTL, guided by the synthesis stages, then the placed netlist against the synthesized one,
# register by register. Both hold scan_en at 0, and the scan outputs, which the RTL ties low,
# come off every design. The RTL job starts from both resets, and the reference has x where
# the RTL reads past the end of a memory (the findings name them), which may take any value.
# The spare cells come off the placed netlist: their flops have no partner, and with scan_en
# held at 0 nothing that they drive is read.
# The checker refuses paths through a link and inputs in its working folder, so it runs in
# the real folder behind the build link, with its inputs one folder below.
EQ_BUDGET_S := 3600
comma := ,
EQ_LIBS = [$(subst $(eval) ,$(comma) ,$(foreach lib,sg13g2_stdcell $(SRAM_MASTERS),'$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib)_slow_1p08V_125C.lib'))]
# $(call equivalence_job,golden,candidate,report,settings...)
equivalence_job = printf '%s\n' "input_paths:" "  - ['in/$(1)', 'in/ref.v.boxes']" "  - ['in/$(2)', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" "liberty_files: $(EQ_LIBS)" \
	"clock: ['rx_clk', 'hclk']" "constants: {scan_en: 0}" "control_rule: off" "threads: $(TOOL_THREADS)" \
	"budget_wall_s: $(EQ_BUDGET_S)" "report_json: $(3)" $(4)
# $(call run_equivalence,synthesized netlist,placed netlist,folder,log)
run_equivalence = rm -rf $(3) && mkdir -p $(3)/in && cp -r $(SYNTH_DIR)/stages $(3)/in/stages && \
	$(SYNTHESIS) ref --top $(TOP) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach sram,$(SRAM_MASTERS),--lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(sram)_slow_1p08V_125C.lib) --remove-port scan_out \
		--findings $(3)/in/findings.txt -o $(3)/in/ref.v $(abspath $(RTL_FILES)) > $(4) 2>&1 && \
	python3 tools/drop_port.py $(1) scan_out $(TOP) $(3)/in/synth.v && \
	python3 tools/drop_port.py $(2) scan_out $(TOP) $(3)/in/placed.v && \
	python3 tools/drop_cells.py $(3)/in/placed.v spare_ $(3)/in/placed.v && \
	$(call equivalence_job,ref.v,synth.v,rtl_synth.json,"mode: replace" "golden_x: dont_care" "coarse_cells: true" \
		"reset: {rx_rst_n: 0$(comma) hresetn: 0}" "reset_cycles: 4" "hints: ['in/stages']") > $(3)/rtl_synth.yaml && \
	$(call equivalence_job,synth.v,placed.v,synth_placed.json,"registers: paired") > $(3)/synth_placed.yaml && \
	cd $$(realpath $(3)) && $(EQUIVALENCE) --config rtl_synth.yaml >> $(abspath $(4)) 2>&1 && \
	$(EQUIVALENCE) --config synth_placed.yaml >> $(abspath $(4)) 2>&1 || { tail -30 $(abspath $(4)); exit 1; }

# VERSIONS
tool-versions:
	@$(SYNTHESIS) --version; $(PNR) -version; $(EQUIVALENCE) --version; $(SIMULATOR) --version
