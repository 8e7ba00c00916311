# GATE-LEVEL CHECKS
# Both checks run on the routed netlist, in the simulator of tools/sim.mk.
include tools/sim.mk

CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_DIR ?= $(BUILD)/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach sram,$(SRAM_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-check scan-check-selftest xcheck xcheck-selftest

# SCAN SHIFT
SCAN_CHECK = python3 scripts/scan_check.py --netlist $(CHECK_NETLIST) --models $(GATE_MODELS) \
	--testbench tests/scan_shift_tb.sv --simulator '$(call gate_sim,scan_shift_tb)' \
	--first-stage '$(call flow_setting,UBR_SYNC_FIRST_STAGE)' --chain-clocks constraints/ubr_scan_chains.tcl

scan-check: $(CHECK_NETLIST)
	$(SCAN_CHECK) --work $(CHECK_DIR)/scan

scan-check-selftest: $(CHECK_NETLIST)
	$(SCAN_CHECK) --work $(CHECK_DIR)/scan_selftest --self-test

# X AFTER RESET
X_CHECK = python3 scripts/xcheck.py --netlist $(CHECK_NETLIST) --models $(GATE_MODELS) \
	--testbench tests/xcheck_tb.sv --simulator '$(call gate_sim,xcheck_tb) $(XCHECK_DEFINES)'
XCHECK_DEFINES ?=

xcheck: $(CHECK_NETLIST)
	$(X_CHECK) --work $(CHECK_DIR)/xcheck

xcheck-selftest: $(CHECK_NETLIST)
	$(X_CHECK) --work $(CHECK_DIR)/xcheck_selftest --self-test

# TIMING, TRANSITION AND CLOCK REPORTS
# Read from a sign-off run folder. Each session loads exactly one corner, because several
# corners in one session mix corner delays in some views.
.PHONY: timing-lists timing-lists-selftest clock-lead-check clock-lead-check-selftest \
	clock-tree-check clock-tree-check-selftest utilization-check utilization-check-selftest utilization-check-eco
SIGNOFF_DIR ?= build/signoff/$(TOP)
REPORT_DIR ?= build/reports/$(notdir $(SIGNOFF_DIR))
EXTRA_SDC ?=
HOLD_THRESHOLD ?= 0.025
TRANSITION_LOW ?= 0.8
TRANSITION_HIGH ?= 1.2
SRAM_LEAD_MIN := 0.0
SRAM_LEAD_MAX := 0.5
UTILIZATION_TOLERANCE := 0.01
REPORT_JOBS := 4
SESSION_TIMEOUT := 900
REPORT_MODES := func shift
REPORT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLOW_CORNER := slow_1p08V_125C
LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
SRAM_CORNER.fast_1p32V_m40C := fast_1p32V_m55C
session_liberty = $(LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(SRAM_MASTERS),$(LIB_DIR)/$(sram)_$(or $(SRAM_CORNER.$(1)),$(1)).lib)
session_reports = hold $(if $(filter func,$(1)),transitions clocks $(if $(filter $(SLOW_CORNER),$(2)),transition_list))
SESSIONS := $(foreach mode,$(REPORT_MODES),\
	$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/sessions/$(mode).$(corner).tsv))
REPORT_MAKE = $(MAKE) --no-print-directory -j $(REPORT_JOBS)
REPORTS_PY := python3 scripts/timing_reports.py

# A changed threshold or constraint list reruns the sessions.
$(REPORT_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "signoff $(abspath $(SIGNOFF_DIR))" "extra sdc $(abspath $(EXTRA_SDC))" \
		"hold threshold $(HOLD_THRESHOLD)" "transitions $(TRANSITION_LOW) $(TRANSITION_HIGH)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define timing_session
$(REPORT_DIR)/sessions/$(1).$(2).tsv: $(SIGNOFF_DIR)/layout/final.odb $(SIGNOFF_DIR)/parasitics/$(2).spef \
		$(call session_liberty,$(2)) constraints/ubr_$(1).sdc $(EXTRA_SDC) $(CONSTRAINTS) \
		scripts/timing_session.tcl $(REPORT_DIR)/settings.txt
	@mkdir -p $$(@D)
	@UBR_SESSION_TSV=$$(abspath $$@).tmp UBR_MODE=$(1) UBR_CORNER=$(2) \
	UBR_ODB=$(abspath $(SIGNOFF_DIR)/layout/final.odb) UBR_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/$(2).spef) \
	UBR_LIBERTY="$(call session_liberty,$(2))" UBR_SDC="$(abspath constraints/ubr_$(1).sdc $(EXTRA_SDC))" \
	UBR_HALO=$(call flow_setting,UBR_HALO) UBR_HOLD_THRESHOLD=$(HOLD_THRESHOLD) \
	UBR_TRANSITION_LOW=$(TRANSITION_LOW) UBR_TRANSITION_HIGH=$(TRANSITION_HIGH) \
	UBR_REPORTS="$(call session_reports,$(1),$(2))" \
	timeout $(SESSION_TIMEOUT) openroad -exit -no_init -threads 1 scripts/timing_session.tcl > $$(@:.tsv=.log) 2>&1 \
		|| { tail -20 $$(@:.tsv=.log); exit 1; }
	@mv $$@.tmp $$@
	@grep "^timing session" $$(@:.tsv=.log)
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

MERGE_OPTIONS = --hold-threshold $(HOLD_THRESHOLD) --slow-corner $(SLOW_CORNER) \
	--transition-low $(TRANSITION_LOW) --transition-high $(TRANSITION_HIGH)
$(REPORT_DIR)/summary.txt: $(SESSIONS) scripts/timing_reports.py
	$(REPORTS_PY) merge --report-dir $(REPORT_DIR) $(MERGE_OPTIONS) $(SESSIONS) > $@.tmp \
		|| { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

timing-lists:
	@$(REPORT_MAKE) $(REPORT_DIR)/summary.txt
	@cat $(REPORT_DIR)/summary.txt

timing-lists-selftest:
	@$(REPORT_MAKE) $(SESSIONS)
	$(REPORTS_PY) merge --self-test --report-dir $(REPORT_DIR) $(MERGE_OPTIONS) $(SESSIONS)

# SRAM CLOCK LEAD
LEAD_CHECK = $(REPORTS_PY) lead --corner $(SLOW_CORNER) --min $(SRAM_LEAD_MIN) --max $(SRAM_LEAD_MAX) \
	$(REPORT_DIR)/sram_lead.tsv

clock-lead-check:
	@$(REPORT_MAKE) $(REPORT_DIR)/summary.txt
	$(LEAD_CHECK)

clock-lead-check-selftest:
	@$(REPORT_MAKE) $(REPORT_DIR)/summary.txt
	$(LEAD_CHECK) --self-test

# CLOCK TREES
# Each tree's mean arrival at its registers and the register furthest from that mean, at the
# slow corner, against the targets that the physical notes derive: 2% of the period from the mean.
TREE_LIMITS := rx_clk=2.0,0.17 hclk=1.0,0.4
TREE_CHECK = $(REPORTS_PY) tree --corner $(SLOW_CORNER) $(addprefix --limit ,$(TREE_LIMITS)) \
	$(REPORT_DIR)/clock_summary.tsv

clock-tree-check:
	@$(REPORT_MAKE) $(REPORT_DIR)/summary.txt
	$(TREE_CHECK)

clock-tree-check-selftest:
	@$(REPORT_MAKE) $(REPORT_DIR)/summary.txt
	$(TREE_CHECK) --self-test

# UTILIZATION
# Report checks read the sign-off's export of the layout. The ECO's own checks run before its
# sign-off, so they read its routed DEF.
UTILIZATION_LAYOUT ?= $(SIGNOFF_DIR)/layout/final.odb
UTILIZATION_ECO_LAYOUT ?= $(ECO_RESULTS)/6_final.def
UTILIZATION_DIR ?= $(REPORT_DIR)
UTILIZATION_LINES := ^(areas|PASS|FAIL|self-test|utilization self-test)
utilization_run = mkdir -p $(UTILIZATION_DIR) && \
	UBR_LAYOUT=$(abspath $(UTILIZATION_LAYOUT)) UBR_UTILIZATION='$(call flow_setting,UBR_UTILIZATION)' \
	UBR_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(2) \
	timeout 600 openroad -exit -no_init -threads 1 scripts/utilization.tcl > $(UTILIZATION_DIR)/$(1).log 2>&1 \
		|| { grep -E "$(UTILIZATION_LINES)" $(UTILIZATION_DIR)/$(1).log; tail -5 $(UTILIZATION_DIR)/$(1).log; exit 1; }; \
	grep -E "$(UTILIZATION_LINES)" $(UTILIZATION_DIR)/$(1).log

utilization-check: $(UTILIZATION_LAYOUT)
	@$(call utilization_run,utilization)

utilization-check-selftest: $(UTILIZATION_LAYOUT)
	@$(call utilization_run,utilization_selftest,UBR_UTILIZATION_SELF_TEST=1)

utilization-check-eco: $(UTILIZATION_ECO_LAYOUT)
	@$(MAKE) --no-print-directory utilization-check utilization-check-selftest \
		UTILIZATION_LAYOUT=$< UTILIZATION_DIR=$(ECO_CHECK_DIR)
