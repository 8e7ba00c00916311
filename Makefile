SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := ubr
BUILD := build/flow
RTL_FILES ?= $(shell jq -r '.files[]' design.json 2>/dev/null)
FUNC_SDC := constraints/ubr_func.sdc
FLOW_SDC := constraints/ubr_flow.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/base
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/$(TOP)/base
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(TOP)/base
STAMPS := $(BUILD)/stamps
GRT_DIR := $(BUILD)/grt
EQ_DIR := $(BUILD)/equivalence

include tools/tools.mk

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: all synth floorplan place grt picture check-floorplan equivalence early ci-flow clean-flow FORCE
all: ci-flow

# CONTENT STAMPS
# A stage reruns only when the contents of its inputs change, whatever their dates: the stamp
# file is rewritten only when the checksums differ.
define stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$(sort $(2)) /dev/null; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOORPLAN_INPUTS := flow/config.mk flow/ubr.pinorder flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/macro_blockages.tcl \
	flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl flow/pdn.tcl flow/check_supply.tcl flow/scan_swap.tcl \
	$(CONSTRAINTS)
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/spares.tcl flow/sram_outputs.tcl flow/reset_tree.tcl flow/check_place.tcl $(CONSTRAINTS)
GRT_INPUTS := flow/config.mk flow/global_route.tcl flow/fastroute.tcl

$(eval $(call stamp,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_TOOL_FILES),$(SYNTH_EFFORT) $(RTL_FILES)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS) tools/tools.mk,))
$(eval $(call stamp,place,$(PLACE_INPUTS) tools/tools.mk,))
$(eval $(call stamp,grt,$(GRT_INPUTS) tools/tools.mk,))

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.md5
	@test -n "$(RTL_FILES)" || { echo "no RTL files (design.json)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	$(call run_synthesis,$@,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/synth.log) && \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/time.txt
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# FLOORPLAN
# The flow starts from the project's netlist; its first SDC only points at the committed one,
# so that the shared constraint files are found beside it.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.md5
	@mkdir -p $(RESULTS) $(LOGS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	@start=$$(date +%s); \
	$(FLOW_MAKE) do-1_synth do-floorplan && \
	echo "floorplan: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/floorplan_time.txt
	scripts/check_flow_logs.sh '$(PNR_UNMATCHED)' $(LOGS)/1_synth.log $(LOGS)/2_*.log

# PLACEMENT
place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	@start=$$(date +%s); \
	$(FLOW_MAKE) do-place && \
	echo "place: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/place_time.txt
	scripts/check_flow_logs.sh '$(PNR_UNMATCHED)' $(LOGS)/3_*.log
	@test -s $@

# GLOBAL ROUTE
grt: $(GRT_DIR)/summary.txt $(BUILD)/$(TOP)_congestion.png
$(GRT_DIR)/summary.txt: $(RESULTS)/3_place.def $(STAMPS)/grt.md5
	@mkdir -p $(GRT_DIR)
	@start=$$(date +%s); \
	UBR_GRT_DIR=$(abspath $(GRT_DIR)) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/global_route.tcl) \
		RUN_LOG_NAME_STEM=3_9_global_route > /dev/null && \
	echo "grt: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/grt_time.txt
	@cat $(GRT_DIR)/summary.txt

# PICTURES
PICTURE := QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_init -threads $(TOOL_THREADS) scripts/flow_picture.tcl
picture: $(BUILD)/$(TOP)_layout.png
$(BUILD)/$(TOP)_layout.png: $(RESULTS)/3_place.def scripts/flow_picture.tcl
	UBR_DEF=$(abspath $<) UBR_IMAGE=$(abspath $@) $(PICTURE) > $(BUILD)/picture.log 2>&1
	@test -s $@
# The congestion picture draws the router's own overflow report over the outline.
$(BUILD)/$(TOP)_congestion.png: $(GRT_DIR)/summary.txt scripts/flow_congestion_picture.py
	touch $(GRT_DIR)/congestion.rpt
	python3 scripts/flow_congestion_picture.py $(GRT_DIR)/outline.tsv $(GRT_DIR)/congestion.rpt $@

# CHECKS
# The check reads the flow's own settings, so that a changed setting is held to the layout.
CHECK_SETTINGS := UBR_UTILIZATION UBR_TREE_AND_REPAIR_GROWTH UBR_CHANNEL UBR_BACK_TO_BACK UBR_HALO \
	UBR_SYNC_FIRST_STAGE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CHECK_DEF ?= $(RESULTS)/3_place.def
check-floorplan: $(CHECK_DEF)
	$(foreach setting,$(CHECK_SETTINGS),$(setting)='$(call flow_setting,$(setting))') \
	UBR_PINORDER=flow/ubr.pinorder UBR_SCAN_CHAINS=constraints/ubr_scan_chains.tcl UBR_DEF=$(abspath $(CHECK_DEF)) \
	openroad -exit -no_init -threads $(TOOL_THREADS) scripts/check_floorplan.tcl

equivalence: $(EQ_DIR)/pass
$(EQ_DIR)/pass: $(RESULTS)/3_place.def
	@mkdir -p $(BUILD)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=3_9_write_netlist > /dev/null
	@start=$$(date +%s); \
	( $(call run_equivalence,$(NETLIST),$(RESULTS)/3_place.v,$(EQ_DIR),$(BUILD)/equivalence.log) ) && \
	echo "equivalence: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/equivalence_time.txt
	touch $@

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $< --out build/signoff/early

ci-flow: synth place check-floorplan equivalence early

clean-flow:
	rm -rf $(BUILD)

include mk/route.mk
include mk/eco.mk
include mk/checks.mk
include mk/area.mk
include mk/drc_extra.mk
include mk/ci.mk
include mk/gate_window.mk
include mk/power.mk
include mk/metal_layout.mk
include mk/spares.mk
include mk/metal.mk
include mk/metal_bench.mk
