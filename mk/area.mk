# CELL AREA BY UNIT AND KIND
# Reads a routed layout's netlist and DEF; any layout folder can be given, for example
# AREA_LAYOUT=build/run5/orfs/results/ihp-sg13g2/ubr/base for release 1.0. AREA_EXPECT, when
# set, is the sign-off's cell area in um2 that the total must round to.
AREA_LAYOUT ?= $(RESULTS)
AREA_DIR ?= build/area/$(subst /,-,$(subst /orfs/results/ihp-sg13g2/$(TOP)/,/,$(patsubst build/%,%,$(AREA_LAYOUT))))
AREA_EXPECT ?=
AREA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
AREA_LEFS := --lef $(AREA_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAM_MASTERS),--lef $(AREA_KIT)/sg13g2_sram/lef/$(sram).lef)
AREA_BREAKDOWN = python3 scripts/area_breakdown.py --def $(AREA_LAYOUT)/6_final.def $(AREA_LEFS) \
	$(if $(AREA_EXPECT),--expect-total $(AREA_EXPECT))
AREA_SELFTEST_DIR = $(AREA_DIR)/selftest

.PHONY: area-breakdown area-breakdown-selftest
area-breakdown: $(AREA_LAYOUT)/6_final.def
	$(AREA_BREAKDOWN) --netlist $(AREA_LAYOUT)/6_final.v --out $(AREA_DIR)

# Each doctored netlist must fail: one cell of an unknown master, a connection without its
# dot, and the first half of the file.
area-breakdown-selftest: $(AREA_LAYOUT)/6_final.def
	@rm -rf $(AREA_SELFTEST_DIR) && mkdir -p $(AREA_SELFTEST_DIR)
	awk '!done && $$1 == "sg13g2_nand2_1" {sub(/sg13g2_nand2_1/, "sg13g2_nand2_7"); done = 1} {print}' \
		$(AREA_LAYOUT)/6_final.v > $(AREA_SELFTEST_DIR)/master.v
	! $(AREA_BREAKDOWN) --netlist $(AREA_SELFTEST_DIR)/master.v --out $(AREA_SELFTEST_DIR)/master \
		> $(AREA_SELFTEST_DIR)/master.log 2>&1
	grep -q "master sg13g2_nand2_7 has no size" $(AREA_SELFTEST_DIR)/master.log
	awk '!done && $$1 == "sg13g2_inv_1" {sub(/\(\./, "("); done = 1} {print}' \
		$(AREA_LAYOUT)/6_final.v > $(AREA_SELFTEST_DIR)/connection.v
	! $(AREA_BREAKDOWN) --netlist $(AREA_SELFTEST_DIR)/connection.v --out $(AREA_SELFTEST_DIR)/connection \
		> $(AREA_SELFTEST_DIR)/connection.log 2>&1
	grep -q "cannot parse the connections" $(AREA_SELFTEST_DIR)/connection.log
	head -n $$(( $$(wc -l < $(AREA_LAYOUT)/6_final.v) / 2 )) $(AREA_LAYOUT)/6_final.v > $(AREA_SELFTEST_DIR)/half.v
	! $(AREA_BREAKDOWN) --netlist $(AREA_SELFTEST_DIR)/half.v --out $(AREA_SELFTEST_DIR)/half \
		> $(AREA_SELFTEST_DIR)/half.log 2>&1
	grep -q "does not end" $(AREA_SELFTEST_DIR)/half.log
	@test ! -e $(AREA_SELFTEST_DIR)/master -a ! -e $(AREA_SELFTEST_DIR)/connection -a ! -e $(AREA_SELFTEST_DIR)/half
	@echo "area-breakdown-selftest: the three doctored netlists fail"
