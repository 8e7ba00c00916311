# CLOCK TREE, ROUTING AND FINISH
# The same content stamps as the earlier stages: a stage reruns when its inputs' contents change.
CTS_INPUTS := flow/config.mk flow/cts_sram_clocks.tcl flow/fastroute.tcl flow/post_cts.tcl $(CONSTRAINTS)
ROUTE_INPUTS := flow/config.mk flow/fastroute.tcl
FINISH_INPUTS := flow/config.mk

$(eval $(call stamp,cts,$(CTS_INPUTS) tools/tools.mk,))
$(eval $(call stamp,route,$(ROUTE_INPUTS) tools/tools.mk,))
$(eval $(call stamp,finish,$(FINISH_INPUTS) tools/tools.mk,))

.PHONY: cts route finish gds layout power-sources
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.def $(STAMPS)/cts.md5
	@start=$$(date +%s); \
	$(FLOW_MAKE) do-cts && \
	echo "cts: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/cts_time.txt
	scripts/check_flow_logs.sh '$(PNR_UNMATCHED)' $(LOGS)/4_1_cts.log

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.md5
	@start=$$(date +%s); \
	$(FLOW_MAKE) do-route && \
	echo "route: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/route_time.txt

finish: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(STAMPS)/finish.md5
	@start=$$(date +%s); \
	$(FLOW_MAKE) do-finish && \
	echo "finish: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/finish_time.txt

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

layout: gds

# FEED POINTS FOR THE STATIC DROP
CHIP_STRAP_PITCH := 100
CHIP_STRAP_OFFSET := 25
power-sources: $(BUILD)/signoff_power.toml
$(BUILD)/signoff_power.toml: $(RESULTS)/6_final.def scripts/power_sources.tcl
	UBR_ODB=$(abspath $(RESULTS)/6_final.odb) UBR_POWER_TOML=$(abspath $@) \
	UBR_CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) UBR_CHIP_STRAP_OFFSET=$(CHIP_STRAP_OFFSET) \
	$(PNR) -exit -no_init scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 || { tail -5 $(BUILD)/power_sources.log; exit 1; }

# HAND-OFF VIEWS
# make views VARIANT=<revision> packs the final layout of a revision into $(BUILD)/views/<revision>.
# It takes the flow's results as they stand and never runs the flow.
VARIANT ?= base
VIEWS := $(BUILD)/views/$(VARIANT)
VIEWS_LOGS := $(BUILD)/views_logs/$(VARIANT)
VIEWS_FROM := $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(VARIANT)
VIEWS_ODB := $(abspath $(VIEWS_FROM)/6_final.odb)
VIEWS_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SESSION = $(PNR) -exit -no_init -threads $(TOOL_THREADS)

# CORNERS
# The SRAMs have no fast view at -40 C, so the fast corner takes theirs at -55 C.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
sram_corner = $(if $(filter fast_%,$(1)),fast_1p32V_m55C,$(1))
corner_liberty = $(VIEWS_KIT)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(SRAM_MASTERS),$(VIEWS_KIT)/lib/$(sram)_$(call sram_corner,$(1)).lib)

# PARASITICS
# The platform has a single extraction rule set (rcx_patterns.rules links to
# IHP_rcx_patterns.rules), taken as the typical corner. The slow and fast SPEFs copy it with
# every capacitance scaled by 1.12 and 0.88 through C_UNIT and the resistances unchanged, the
# ratios of sign-off's corner SPEFs from the same rules (sign-off run 5: 914.8, 816.8 and
# 718.8 pF of wire capacitance).
# The extraction runs in OpenROAD on the final DEF, where it gives sign-off's typical SPEF
# exactly. The place-and-route tool's own extraction leaves out the via cuts' resistance
# (20 ohm each) and gives the clock tree's wires about a third of the delay, so its fast models
# came out 34 to 119 ps early on the clock-to-output arcs and asked 26 to 86 ps less hold.
VIEWS_RCX_RULES := $(VIEWS_KIT)/rcx_patterns.rules
VIEWS_LEFS := $(VIEWS_KIT)/lef/sg13g2_tech.lef $(VIEWS_KIT)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAM_MASTERS),$(VIEWS_KIT)/lef/$(sram).lef)
capacitance_scale_slow_1p08V_125C := 1.12
capacitance_scale_typ_1p20V_25C := 1
capacitance_scale_fast_1p32V_m40C := 0.88
VIEWS_NOMINAL := typ_1p20V_25C
VIEWS_NOMINAL_SPEF := $(VIEWS)/$(TOP)_$(VIEWS_NOMINAL).spef
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

# MODES
# Each mode reads the files that its sign-off configuration lists, in that order: the mode's SDC,
# then the revision's settings. The check holds these lists to the configuration.
VIEWS_MODES := func shift
VIEWS_SIGNOFF := signoff/$(TOP)$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).toml
VIEWS_SETTINGS_eco := constraints/eco/$(TOP)_eco.sdc
VIEWS_SETTINGS_eco_metal := $(VIEWS_SETTINGS_eco)
mode_sdc = constraints/$(TOP)_$(1).sdc $(VIEWS_SETTINGS_$(VARIANT))
VIEWS_SDC_SOURCES := $(filter-out $(FLOW_SDC),$(CONSTRAINTS)) $(VIEWS_SETTINGS_$(VARIANT))

# Each mode has an SDC view for each corner, named by the pair (func_typ_1p20V_25C).
VIEWS_PAIRS := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))
pair_mode = $(firstword $(subst _, ,$(1)))
pair_corner = $(patsubst $(call pair_mode,$(1))_%,%,$(1))
VIEWS_SDC := $(foreach pair,$(VIEWS_PAIRS),$(VIEWS)/$(TOP)_$(pair).sdc)

VIEWS_ABSTRACT := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_READS := $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_LOGS)/read_$(pair).log)
VIEWS_PORT_SLACK := $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_LOGS)/ports_$(pair)_constraints.tsv $(VIEWS_LOGS)/ports_$(pair)_view.tsv)
VIEWS_ALL := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).def $(VIEWS_ABSTRACT) $(VIEWS_SPEF) $(VIEWS_SDC) \
	$(VIEWS)/$(TOP).pinorder $(VIEWS_MODELS) $(VIEWS_READS) $(VIEWS_PORT_SLACK)

# STAMPS
VIEWS_STAMP_NAMES := gds def abstract spef $(addprefix sdc_,$(VIEWS_PAIRS)) pinorder $(addprefix model_,$(VIEWS_CORNERS)) \
	$(addprefix read_,$(VIEWS_PAIRS))
VIEWS_STAMPS := $(foreach name,$(VIEWS_STAMP_NAMES),$(STAMPS)/views_$(VARIANT)_$(name).md5)
VIEWS_SESSION_INPUTS := $(VIEWS_ODB) tools/tools.mk
$(eval $(call stamp,views_$(VARIANT)_gds,$(VIEWS_FROM)/6_final.gds,))
$(eval $(call stamp,views_$(VARIANT)_def,$(VIEWS_FROM)/6_final.def,))
$(eval $(call stamp,views_$(VARIANT)_abstract,$(VIEWS_SESSION_INPUTS) scripts/views_abstract.tcl,))
$(eval $(call stamp,views_$(VARIANT)_spef,$(VIEWS_FROM)/6_final.def $(VIEWS_LEFS) $(VIEWS_RCX_RULES) scripts/views_extract.tcl,\
	$(foreach corner,$(VIEWS_CORNERS),$(corner) $(capacitance_scale_$(corner)))))
VIEWS_ARRIVAL_HELPER := /opt/signoff/sdc.tcl
views_timing_inputs = $(VIEWS_FROM)/6_final.def $(VIEWS_LEFS) $(call corner_liberty,$(1)) $(VIEWS)/$(TOP)_$(1).spef \
	scripts/views_port_slack.tcl tools/tools.mk
$(foreach pair,$(VIEWS_PAIRS),$(eval $(call stamp,views_$(VARIANT)_sdc_$(pair),\
	$(call views_timing_inputs,$(call pair_corner,$(pair))) $(VIEWS_SDC_SOURCES) $(VIEWS_ARRIVAL_HELPER) \
	scripts/views_sdc_resolve.tcl,$(call mode_sdc,$(call pair_mode,$(pair))))))
$(eval $(call stamp,views_$(VARIANT)_pinorder,flow/$(TOP).pinorder,))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call stamp,views_$(VARIANT)_model_$(corner),\
	$(VIEWS_SESSION_INPUTS) $(call corner_liberty,$(corner)) $(VIEWS)/$(TOP)_$(corner).spef \
	$(VIEWS_SDC) $(VIEWS_SDC_SOURCES) scripts/views_model.tcl,)))
$(foreach pair,$(VIEWS_PAIRS),$(eval $(call stamp,views_$(VARIANT)_read_$(pair),\
	$(call views_timing_inputs,$(call pair_corner,$(pair))) $(VIEWS)/$(TOP)_$(pair).sdc scripts/views_sdc.tcl,)))

# The stamps of the sessions that read other views are taken once those views are written.
$(VIEWS_STAMPS): | views-inputs
$(filter $(STAMPS)/views_$(VARIANT)_sdc_%,$(VIEWS_STAMPS)): | $(VIEWS_SPEF)
$(filter $(STAMPS)/views_$(VARIANT)_model_% $(STAMPS)/views_$(VARIANT)_read_%,$(VIEWS_STAMPS)): | $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views views-inputs views-check views-selftest
views: $(VIEWS_ALL)
	$(VIEWS_CHECK)

views-inputs:
	@for file in $(addprefix $(VIEWS_FROM)/6_final.,odb def gds) $(VIEWS_SIGNOFF) $(VIEWS_SDC_SOURCES); do \
		test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)

# GDS, DEF AND PIN ORDER
$(VIEWS)/$(TOP).gds: $(STAMPS)/views_$(VARIANT)_gds.md5
	@start=$$(date +%s); cp $(VIEWS_FROM)/6_final.gds $@ && \
	echo "views gds: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/gds_time.txt

$(VIEWS)/$(TOP).def: $(STAMPS)/views_$(VARIANT)_def.md5
	@start=$$(date +%s); cp $(VIEWS_FROM)/6_final.def $@ && \
	echo "views def: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/def_time.txt

$(VIEWS)/$(TOP).pinorder: $(STAMPS)/views_$(VARIANT)_pinorder.md5
	cp flow/$(TOP).pinorder $@

# LEF AND NETLISTS
$(VIEWS_ABSTRACT) &: $(STAMPS)/views_$(VARIANT)_abstract.md5
	@start=$$(date +%s); \
	UBR_ODB=$(VIEWS_ODB) UBR_LEF=$(abspath $(VIEWS)/$(TOP).lef) UBR_NETLIST=$(abspath $(VIEWS)/$(TOP).v) \
	UBR_POWER_NETLIST=$(abspath $(VIEWS)/$(TOP)_pg.v) $(VIEWS_SESSION) scripts/views_abstract.tcl \
		> $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }; \
	echo "views abstract: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/abstract_time.txt

# SPEF
$(VIEWS_SPEF) &: $(STAMPS)/views_$(VARIANT)_spef.md5
	@start=$$(date +%s); \
	UBR_LEFS="$(VIEWS_LEFS)" UBR_DEF=$(abspath $(VIEWS_FROM)/6_final.def) UBR_RCX_RULES=$(VIEWS_RCX_RULES) \
	UBR_SPEF=$(abspath $(VIEWS_NOMINAL_SPEF)) openroad -exit -no_init -threads $(TOOL_THREADS) scripts/views_extract.tcl \
		> $(VIEWS_LOGS)/extract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }; \
	echo "views extraction: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/extract_time.txt
	@start=$$(date +%s); \
	$(foreach corner,$(filter-out $(VIEWS_NOMINAL),$(VIEWS_CORNERS)), \
		sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(capacitance_scale_$(corner)) PF/' $(VIEWS_NOMINAL_SPEF) \
			> $(VIEWS)/$(TOP)_$(corner).spef && \
		test "$$(grep -m1 '^\*C_UNIT' $(VIEWS)/$(TOP)_$(corner).spef)" = '*C_UNIT $(capacitance_scale_$(corner)) PF' || \
			{ echo "views: no C_UNIT of 1 PF to scale in $(VIEWS_NOMINAL_SPEF)"; exit 1; };) \
	echo "views corner SPEF: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/spef_time.txt

# SDC
# Each mode has a view for each corner, because the register nearest the mean clock arrival
# differs from corner to corner. A session reads the layout with the mode's constraint files and
# the sign-off helper, as sign-off does, and writes the view as one file with the helper's
# answers written out.
# These sessions run in OpenROAD, which sign-off runs, because the place-and-route tool's copy of
# the helper picks other registers (at typical a u_lane flop for rx_clk, where sign-off has
# u_egress.fifo_mem[17][24]). OpenROAD reads the layout as LEF and DEF.
# The earlier views, which sourced copies of the constraint files, are removed.
VIEWS_TIMING_SESSION = openroad -exit -no_init -threads $(TOOL_THREADS)
views_timing_layout = UBR_LEFS="$(VIEWS_LEFS)" UBR_DEF=$(abspath $(VIEWS_FROM)/6_final.def) \
	UBR_LIBERTY="$(call corner_liberty,$(1))" UBR_SPEF=$(abspath $(VIEWS)/$(TOP)_$(1).spef)

$(VIEWS)/$(TOP)_%.sdc $(VIEWS_LOGS)/ports_%_constraints.tsv: $(STAMPS)/views_$(VARIANT)_sdc_%.md5
	@rm -rf $(VIEWS)/constraints $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
	@start=$$(date +%s); \
	$(call views_timing_layout,$(call pair_corner,$*)) UBR_CONSTRAINTS="$(call mode_sdc,$(call pair_mode,$*))" \
	UBR_ARRIVAL_HELPER=$(VIEWS_ARRIVAL_HELPER) UBR_MODE=$(call pair_mode,$*) UBR_REVISION=$(VARIANT) \
	UBR_CORNER=$(call pair_corner,$*) UBR_VIEW=$(abspath $(VIEWS)/$(TOP)_$*.sdc) \
	UBR_PORT_SLACK=$(abspath $(VIEWS_LOGS)/ports_$*_constraints.tsv) \
	$(VIEWS_TIMING_SESSION) scripts/views_sdc_resolve.tcl > $(VIEWS_LOGS)/resolve_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_LOGS)/resolve_$*.log; exit 1; }; \
	echo "views sdc $*: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/resolve_$*_time.txt

# TIMING MODELS
# One session a corner, with only that corner's libraries and SPEF: with several corners
# loaded, the fast model takes the slow corner's clock-to-output.
$(VIEWS_MODELS): $(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views_$(VARIANT)_model_%.md5
	@start=$$(date +%s); \
	UBR_ODB=$(VIEWS_ODB) UBR_LIBERTY="$(call corner_liberty,$*)" UBR_SPEF=$(abspath $(VIEWS)/$(TOP)_$*.spef) \
	UBR_SDC=$(abspath $(VIEWS)/$(TOP)_func_$*.sdc) UBR_LIBRARY=$(TOP)_$* UBR_MODEL=$(abspath $@) \
	$(VIEWS_SESSION) scripts/views_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }; \
	echo "views model $*: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/model_$*_time.txt

# Each SDC view is read on its own at its corner, where the helper cannot be read, and gives
# the table of port slacks that the check holds to the one of the constraint files.
$(VIEWS_LOGS)/read_%.log $(VIEWS_LOGS)/ports_%_view.tsv: $(STAMPS)/views_$(VARIANT)_read_%.md5
	@start=$$(date +%s); \
	$(call views_timing_layout,$(call pair_corner,$*)) UBR_SDC=$(abspath $(VIEWS)/$(TOP)_$*.sdc) \
	UBR_PORT_SLACK=$(abspath $(VIEWS_LOGS)/ports_$*_view.tsv) $(VIEWS_TIMING_SESSION) scripts/views_sdc.tcl \
		> $(VIEWS_LOGS)/read_$*.log.tmp 2>&1 || { tail -20 $(VIEWS_LOGS)/read_$*.log.tmp; exit 1; }; \
	mv $(VIEWS_LOGS)/read_$*.log.tmp $(VIEWS_LOGS)/read_$*.log; \
	echo "views read $*: $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/read_$*_time.txt

# CHECKS
VIEWS_CHECK = python3 scripts/views_check.py --views $(VIEWS) --logs $(VIEWS_LOGS) --top $(TOP) \
	--pinorder flow/$(TOP).pinorder --signoff $(VIEWS_SIGNOFF) --modes $(VIEWS_MODES) --warnings '$(PNR_UNMATCHED)' \
	--corners $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(capacitance_scale_$(corner)))

views-check:
	$(VIEWS_CHECK)

# The checks must fail on damaged copies of the views, and the model session on an input
# that keeps a driven edge. Damaged SDC views are read again at the typical corner.
VIEWS_SELFTEST := $(BUILD)/views_selftest/$(VARIANT)
views-selftest: $(VIEWS_ALL)
	$(VIEWS_CHECK) --self-test $(VIEWS_SELFTEST) --corner-session $(VIEWS_NOMINAL) \
		'$(call views_timing_layout,$(VIEWS_NOMINAL)) $(VIEWS_TIMING_SESSION) scripts/views_sdc.tcl'
	echo 'set_input_transition 0.1 [get_ports hclk]' > $(VIEWS_SELFTEST)/driven_clock.sdc
	@if UBR_ODB=$(VIEWS_ODB) UBR_LIBERTY="$(call corner_liberty,$(VIEWS_NOMINAL))" UBR_SPEF=$(abspath $(VIEWS_NOMINAL_SPEF)) \
		UBR_SDC="$(abspath $(VIEWS)/$(TOP)_func_$(VIEWS_NOMINAL).sdc $(VIEWS_SELFTEST)/driven_clock.sdc)" UBR_LIBRARY=selftest \
		UBR_MODEL=$(abspath $(VIEWS_SELFTEST)/driven_clock.lib) $(VIEWS_SESSION) scripts/views_model.tcl \
		> $(VIEWS_SELFTEST)/driven_clock.log 2>&1; then \
		echo "self-test FAILED: the model session took a driven clock input"; exit 1; \
	fi
	@grep "driver is still counted" $(VIEWS_SELFTEST)/driven_clock.log
	@echo "self-test passed: the model session refused a driven clock input"
