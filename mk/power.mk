# POWER BY UNIT AND KIND
# Reads a sign-off run's power table and the netlist of the layout that the run judged. The run
# and the layout folder may come from another build tree, a release's for example, with
# POWER_NAME naming the output folder.
POWER_RUN ?= build/signoff/$(TOP)
POWER_LAYOUT ?= $(RESULTS)
POWER_NETLIST ?= $(POWER_LAYOUT)/6_final.v
POWER_DEF ?= $(POWER_LAYOUT)/6_final.def
POWER_NAME ?= $(notdir $(POWER_RUN))
POWER_DIR ?= build/power/$(POWER_NAME)
POWER_CLOCKS := rx_clk hclk
POWER_THREADS := 4
POWER_BREAKDOWN = python3 -B scripts/power_breakdown.py --report $(POWER_RUN)/report.json --netlist $(POWER_NETLIST) \
	--def $(POWER_DEF) $(AREA_LEFS) $(addprefix --clock ,$(POWER_CLOCKS))
POWER_SELFTEST_DIR = $(POWER_DIR)/selftest
POWER_TABLE = $(POWER_RUN)/power/instances.tsv

.PHONY: power-breakdown power-breakdown-selftest power-cts
power-breakdown: $(POWER_TABLE) $(POWER_NETLIST)
	$(POWER_BREAKDOWN) --table $(POWER_TABLE) --out $(POWER_DIR)

# SELF-TEST
# Each doctored input must fail with its own message. Five copies of the table have the first
# flop's row doctored: a column dropped, an unknown cell, a total_w that is not the sum of its
# parts, internal and total power raised together so that the sums are off, and the instance
# renamed. A sixth has an instance that the netlist lacks, and a copy of the DEF was not judged.
power_doctor = awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g '!done && $$2 ~ /^sg13g2_sdf/ {$(1); done = 1} {print}' \
	$(POWER_TABLE) > $(POWER_SELFTEST_DIR)/$(2).tsv
power_fails = ! $(POWER_BREAKDOWN) --table $(POWER_SELFTEST_DIR)/$(1).tsv --out $(POWER_SELFTEST_DIR)/$(1) \
	> $(POWER_SELFTEST_DIR)/$(1).log 2>&1 && grep -q "$(2)" $(POWER_SELFTEST_DIR)/$(1).log

power-breakdown-selftest: $(POWER_TABLE) $(POWER_NETLIST)
	@rm -rf $(POWER_SELFTEST_DIR) && mkdir -p $(POWER_SELFTEST_DIR)
	$(call power_doctor,NF = 5,column)
	$(call power_fails,column,cannot parse row)
	$(call power_doctor,$$2 = "sg13g2_nosuch_1",cell)
	$(call power_fails,cell,cannot classify cell sg13g2_nosuch_1)
	$(call power_doctor,$$6 = $$6 + 1e-4,part)
	$(call power_fails,part,is not the sum of its parts)
	$(call power_doctor,$$3 = $$3 + 1e-4; $$6 = $$6 + 1e-4,sum)
	$(call power_fails,sum,adds up to)
	$(call power_doctor,$$1 = $$1 "_renamed",renamed)
	$(call power_fails,renamed,is not in the power table)
	{ cat $(POWER_TABLE); printf 'extra_inverter\tsg13g2_inv_1\t0\t0\t0\t0\n'; } > $(POWER_SELFTEST_DIR)/extra.tsv
	$(call power_fails,extra,in the power table but not in the netlist)
	{ cat $(POWER_DEF); echo "# copy"; } > $(POWER_SELFTEST_DIR)/copy.def
	! $(POWER_BREAKDOWN) --def $(POWER_SELFTEST_DIR)/copy.def --table $(POWER_TABLE) --out $(POWER_SELFTEST_DIR)/copy \
		> $(POWER_SELFTEST_DIR)/copy.log 2>&1
	grep -q "is not the layout that the run judged" $(POWER_SELFTEST_DIR)/copy.log
	@rm $(POWER_SELFTEST_DIR)/copy.def
	@for name in column cell part sum renamed extra copy; do \
		test ! -e $(POWER_SELFTEST_DIR)/$$name || { echo "$$name wrote its tables"; exit 1; }; done
	@echo "power-breakdown-selftest: the seven doctored inputs fail"

# CLOCK-TREE STAGE
# The clock-tree stage's database is written as DEF and netlist, which the power check and the
# breakdown read. POWER_CTS_FLOW picks the flow folder, which may be another build tree's.
# Note that the power check extracts parasitics from routed wires only, and it stops on this
# layout with "extraction found no routed net", so the target fails at that step.
POWER_CTS_FLOW ?= $(BUILD)
POWER_CTS_NAME ?= cts
POWER_CTS_ODB = $(POWER_CTS_FLOW)/orfs/results/ihp-sg13g2/$(TOP)/base/4_cts.odb
POWER_CTS_LAYOUT = build/power/$(POWER_CTS_NAME)/layout
POWER_CTS_RUN = build/signoff/power_$(POWER_CTS_NAME)

power-cts: $(POWER_CTS_ODB)
	@mkdir -p $(POWER_CTS_LAYOUT)
	UBR_ODB=$(abspath $<) UBR_DEF=$(abspath $(POWER_CTS_LAYOUT))/4_cts.def \
	UBR_NETLIST=$(abspath $(POWER_CTS_LAYOUT))/4_cts.v \
	$(PNR) -exit -no_init -threads $(POWER_THREADS) scripts/power_cts_layout.tcl > $(POWER_CTS_LAYOUT)/write.log 2>&1 \
		|| { tail -5 $(POWER_CTS_LAYOUT)/write.log; exit 1; }
	@start=$$(date +%s); \
	signoff run signoff/$(TOP)_cts.toml --only power -j $(POWER_THREADS) -D build=$(POWER_CTS_LAYOUT) \
		--out $(POWER_CTS_RUN) | tee $(POWER_CTS_RUN).log && \
	echo "power check: $$(( $$(date +%s) - start )) s" | tee -a $(POWER_CTS_RUN).log
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_CTS_RUN) POWER_NETLIST=$(POWER_CTS_LAYOUT)/4_cts.v \
		POWER_DEF=$(POWER_CTS_LAYOUT)/4_cts.def POWER_NAME=$(POWER_CTS_NAME)
