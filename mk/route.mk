# CLOCK TREE, ROUTING AND FINISH
# The same content stamps as the earlier stages: a stage reruns when its inputs' contents change.
CTS_INPUTS := flow/config.mk flow/cts_sram_clocks.tcl flow/post_cts.tcl $(CONSTRAINTS)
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
# The routed database as DEF, the GDS, the final netlist, SPEF, the SDC of each mode, the pin
# order, and the abstract (LEF and Liberty), written one corner a session.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.def $(VIEWS)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	cp constraints/*.sdc constraints/*.tcl flow/ubr.pinorder $(VIEWS)/
	for corner in fast slow; do \
		$(FLOW_MAKE) do-generate_abstract CORNERS=$$corner > $(BUILD)/abstract_$$corner.log 2>&1 || exit 1; \
		cp $(RESULTS)/$(TOP).lib $(VIEWS)/$(TOP)_$$corner.lib; \
	done
	cp $(RESULTS)/$(TOP).lef $(VIEWS)/$(TOP).lef
