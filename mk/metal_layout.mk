# METAL REVISIONS
# One script, unchanged for both steppings: the delta of Revision 1.3 is mapped onto free
# spares of a routed database and only the nets that it touches are routed again.
METAL_BUILD := build/metal
METAL_RTL = $(shell jq -r '.files[]' $(METAL_BUILD)/design.json 2>/dev/null)
METAL_NETLIST := $(METAL_BUILD)/synth/$(TOP).v
DELTA_DIR := $(METAL_BUILD)/delta
DELTA_RTL := eco/metal_delta.sv
DELTA_TABLE := eco/metal_connections.txt
# The delta maps onto the kinds that every cluster holds three of.
DELTA_MASTERS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_4
METAL_LAYERS := Metal2-Metal4
METAL_PATCH_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
# A drive-1 cell drives at most this span (um, half perimeter) before a spare buffer takes over:
# an XNOR2 of drive 1 reached 0.81 ns over 246 um at the slow corner, against the ECO's 0.8 ns.
METAL_BUFFER_REACH := 200
METAL_SESSION = $(PNR) -exit -no_init -threads $(TOOL_THREADS)
METAL_PLATFORM := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 UBR_SRAM_MASTERS="$(SRAM_MASTERS)"

.PHONY: metal metal-gds eco-metal eco-metal-gds metal-synth metal-delta

# RESYNTHESIS
# The patched RTL through the base's own synthesis, for the equivalence check.
metal-synth: metal-sources
	$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" synth

# DELTA
metal-delta: $(DELTA_DIR)/delta.tcl
$(DELTA_DIR)/delta.v: $(DELTA_RTL) tools/synth_delta.tcl tools/tools.mk mk/metal_layout.mk
	@mkdir -p $(@D)
	$(call run_delta_synthesis,$(DELTA_RTL),ubr_metal_delta,$(DELTA_MASTERS),$@,$(DELTA_DIR)/synth.log)
$(DELTA_DIR)/delta.tcl: $(DELTA_DIR)/delta.v $(DELTA_TABLE) scripts/metal_delta.py
	python3 scripts/metal_delta.py --netlist $< --connections $(DELTA_TABLE) --tcl $@

# $(call metal_layout,variant,start variant,flow config)
define metal_layout
$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/patched.def: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(2)/6_final.def \
		$(DELTA_DIR)/delta.tcl flow/metal_patch.tcl mk/metal_layout.mk
	@mkdir -p $$(@D)
	UBR_METAL_START=$(abspath $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(2)/6_final.odb) \
	UBR_METAL_DELTA=$(abspath $(DELTA_DIR)/delta.tcl) UBR_METAL_TOUCHED=$$(abspath $$(@D))/touched.txt \
	UBR_METAL_EXTENDED=$$(abspath $$(@D))/extended.txt UBR_METAL_PATCH_LAYERS="$(METAL_PATCH_LAYERS)" UBR_METAL_BUFFER_REACH=$(METAL_BUFFER_REACH) \
	UBR_METAL_OUT_DEF=$$(abspath $$@) $(METAL_SESSION) flow/metal_patch.tcl > $$(@D)/patch.log 2>&1 || { tail -5 $$(@D)/patch.log; exit 1; }
	@grep "^METAL delta" $$(@D)/patch.log

# The driver's own via stack is cut out of each extended net whose new loads lie nearer to
# its driver than to any long piece of its wire, so that the branch starts at the driver.
$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/cut.def: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/patched.def scripts/metal_cut.py
	python3 scripts/metal_cut.py --patched $$< --extended $$(@D)/extended.txt \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach lef,$(SRAM_MASTERS),--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef) \
		--out $$@ --taps $$(@D)/driver_taps.txt > $$(@D)/cut.log
	@tail -1 $$(@D)/cut.log

$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/routed.def: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/cut.def flow/metal_route.tcl
	$(METAL_PLATFORM) UBR_METAL_IN_DEF=$$(abspath $$<) UBR_METAL_TOUCHED=$$(abspath $$(@D))/touched.txt \
	UBR_METAL_EXTENDED=$$(abspath $$(@D))/extended.txt UBR_METAL_TAPS=$$(abspath $$(@D))/taps.txt UBR_METAL_DRIVER_TAPS=$$(abspath $$(@D))/driver_taps.txt \
	UBR_METAL_LAYERS=$(METAL_LAYERS) UBR_METAL_OUT_DEF=$$(abspath $$@) \
	$(METAL_SESSION) flow/metal_route.tcl > $$(@D)/route.log 2>&1 || { tail -5 $$(@D)/route.log; exit 1; }
	@grep "^METAL held\|GRT-0014\|DRT-0198\|Total number of violations\|violation" $$(@D)/route.log | tail -4

$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/6_1_fill.odb: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/patch/routed.def scripts/metal_splice.py flow/metal_db.tcl
	python3 scripts/metal_splice.py --patched $$(@D)/patch/cut.def --routed $$< \
		--touched $$(@D)/patch/touched.txt --taps $$(@D)/patch/taps.txt --out $$(@D)/patch/metal.def
	$(METAL_PLATFORM) UBR_METAL_IN_DEF=$$(abspath $$(@D))/patch/metal.def UBR_METAL_OUT_ODB=$$(abspath $$@) \
	$(METAL_SESSION) flow/metal_db.tcl > $$(@D)/patch/db.log 2>&1 || { tail -5 $$(@D)/patch/db.log; exit 1; }
	cp $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(2)/6_final.sdc $$(@D)/6_1_fill.sdc

$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/6_final.def: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/6_1_fill.odb
	@mkdir -p $(ORFS_WORK)/logs/ihp-sg13g2/$(TOP)/$(1) $(ORFS_WORK)/reports/ihp-sg13g2/$(TOP)/$(1)
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(3)) FLOW_VARIANT=$(1) do-6_report
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc

$(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/6_final.gds: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(1)/6_final.def
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(3)) FLOW_VARIANT=$(1) do-gds
endef

$(eval $(call metal_layout,metal,base,flow/config.mk))
$(eval $(call metal_layout,eco_metal,eco,flow/eco_config.mk))

metal: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/metal/6_final.def
metal-gds: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/metal/6_final.gds
eco-metal: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/eco_metal/6_final.def
eco-metal-gds: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/eco_metal/6_final.gds

# CHANGED MASKS
# The masks on which each metal revision's wiring differs from its start, with the nets on each.
METAL_LEFS := $(foreach lef,sg13g2_tech sg13g2_stdcell $(SRAM_MASTERS),--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef)
.PHONY: metal-masks eco-metal-masks
metal-masks: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/metal/6_final.def
	@mkdir -p $(BUILD)/checks/metal
	python3 scripts/metal_masks.py --start $(RESULTS)/6_final.def --final $< $(METAL_LEFS) | tee $(BUILD)/checks/metal/masks.txt
eco-metal-masks: $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/eco_metal/6_final.def
	@mkdir -p $(BUILD)/checks/eco_metal
	python3 scripts/metal_masks.py --start $(ECO_RESULTS)/6_final.def --final $< $(METAL_LEFS) | tee $(BUILD)/checks/eco_metal/masks.txt

# A revision that changed no wire must fail.
.PHONY: metal-masks-selftest
metal-masks-selftest: $(RESULTS)/6_final.def
	! python3 scripts/metal_masks.py --start $< --final $< $(METAL_LEFS) > $(BUILD)/checks/metal_masks_selftest.txt 2>&1
	grep -q "no wiring changed" $(BUILD)/checks/metal_masks_selftest.txt
	@echo "metal-masks-selftest: the base against itself fails"
