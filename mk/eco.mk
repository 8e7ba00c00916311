# ECO REVISION
# A scripted stage on a copy of the base's routed database: repair to the ECO's targets, reroute
# the changed nets, then the flow's own final report and GDS in the variant's folder.
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(TOP)/eco
ECO_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/eco_config.mk) FLOW_VARIANT=eco
ECO_INPUTS := flow/eco.tcl flow/eco_config.mk flow/config.mk constraints/eco/ubr_eco.sdc $(CONSTRAINTS)

$(eval $(call stamp,eco,$(ECO_INPUTS) tools/tools.mk,))

.PHONY: eco eco-gds eco-limits
eco: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

# START
# The base's routed database under the variant's own name, timed by the ECO's constraints.
$(ECO_RESULTS)/5_eco_start.odb: $(RESULTS)/6_final.def $(STAMPS)/eco.md5
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $@
	printf '%s\n' "set ::clock_tree_built 1" "source $(abspath $(FLOW_SDC))" "source $(abspath constraints/eco/ubr_eco.sdc)" \
		> $(ECO_RESULTS)/5_eco_start.sdc

# REPAIR AND REROUTE
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_eco_start.odb
	@start=$$(date +%s); \
	UBR_ECO_IN=5_eco_start UBR_ECO_OUT=6_1_fill UBR_ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > /dev/null && \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/eco_time.txt
	scripts/check_flow_logs.sh '$(PNR_UNMATCHED)' $(ECO_LOGS)/6_0_eco.log
	@grep "^ECO " $(ECO_LOGS)/6_0_eco.log
	@test -s $@

# FINAL REPORT AND GDS
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

# LIMITS
# The ECO's limits file is the locked one with its two targets; the committed copy must equal this.
eco-limits: $(BUILD)/ubr_eco.limits.toml
$(BUILD)/ubr_eco.limits.toml: signoff/ubr.limits.toml scripts/eco_limits.py
	@mkdir -p $(@D)
	python3 scripts/eco_limits.py $< $@

# HOLD CELLS AND MOVED CELLS
# Two targets that the sign-off command does not measure: the hold cells' share of the cell
# area, and the share of the base's placed cells that the ECO moved.
ECO_LEFS := $(foreach lef,sg13g2_stdcell $(SRAM_MASTERS),--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef)
ECO_FIGURES = python3 scripts/eco_figures.py --base $(RESULTS)/6_final.def $(ECO_LEFS)
ECO_CHECK_DIR := $(BUILD)/checks/eco

.PHONY: eco-figures eco-figures-selftest
eco-figures: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_CHECK_DIR)
	$(ECO_FIGURES) --eco $< | tee $(ECO_CHECK_DIR)/figures.txt

# Each bad layout must fail: one with every twentieth cell shifted by two sites, one with
# every fifth cell swapped for a delay cell, one with a single spare shifted by one site.
eco-figures-selftest: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_CHECK_DIR)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && match($$0, / PLACED \( [0-9]+/) && ++count % 20 == 0 \
		{x = substr($$0, RSTART + 11, RLENGTH - 11) + 960; sub(/ PLACED \( [0-9]+/, " PLACED ( " x)} {print}' \
		$< > $(ECO_CHECK_DIR)/moved.def
	! $(ECO_FIGURES) --eco $(ECO_CHECK_DIR)/moved.def > $(ECO_CHECK_DIR)/moved.txt 2>&1
	grep -q "of the start cells moved" $(ECO_CHECK_DIR)/moved.txt
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && /^ *- / && $$3 !~ /fill|RM_IHP/ && ++count % 5 == 0 {$$3 = "sg13g2_dlygate4sd3_1"} {print}' \
		$< > $(ECO_CHECK_DIR)/hold.def
	! $(ECO_FIGURES) --eco $(ECO_CHECK_DIR)/hold.def > $(ECO_CHECK_DIR)/hold.txt 2>&1
	grep -q "hold cells take" $(ECO_CHECK_DIR)/hold.txt
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && !done && /^ *- spare_/ && match($$0, / FIXED \( [0-9]+/) \
		{x = substr($$0, RSTART + 9, RLENGTH - 9) + 480; sub(/ FIXED \( [0-9]+/, " FIXED ( " x); done = 1} {print}' \
		$< > $(ECO_CHECK_DIR)/spare.def
	! $(ECO_FIGURES) --eco $(ECO_CHECK_DIR)/spare.def > $(ECO_CHECK_DIR)/spare.txt 2>&1
	grep -q "spares moved, removed or resized" $(ECO_CHECK_DIR)/spare.txt
	@echo "eco-figures-selftest: the three bad layouts fail"
