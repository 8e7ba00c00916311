# SPARE CELLS
# Distance from every register to the nearest spare of each class. Gates, buffers and delay
# cells must lie within SPARE_REACH of every register. Spare flops sit in the clusters only,
# so a register in a macro channel is held to SPARE_FLOP_REACH_CHANNEL instead. The bank
# registers at the far end of the lower west channel lie about 867 um from the nearest cluster
# in release 1.3's base, and a cell in the channel's far corner would lie 894 um from it, so
# the figure covers every place in the channels.
SPARE_REACH ?= 150
SPARE_FLOP_REACH_CHANNEL ?= 900
SPARE_DEF ?= $(if $(filter command line environment,$(origin CHECK_DEF)),$(CHECK_DEF),$(RESULTS)/6_final.def)
SPARE_DIR ?= $(BUILD)/checks/spares
SPARE_DISTANCE = python3 -B scripts/spare_distance.py $(AREA_LEFS) --halo $(call flow_setting,UBR_HALO) \
	--reach $(SPARE_REACH) --flop-reach-channel $(SPARE_FLOP_REACH_CHANNEL)

.PHONY: spare-distance spare-distance-selftest check-floorplan-spares-selftest
spare-distance: $(SPARE_DEF)
	$(SPARE_DISTANCE) --def $(SPARE_DEF)

# DISTANCE SELF-TEST
# Three doctored copies must fail with their own message, which the layout's own run lacks:
# the groups of channel 0 (the lower west one) removed, the delay cell of every cluster
# removed, and every spare flop removed.
spare_drop = awk -v pattern='$(2)' '/^COMPONENTS/ {inside = 1; count = $$2; next} \
	inside && /^END COMPONENTS/ {print "COMPONENTS " count - dropped " ;"; for (i = 1; i <= kept; i++) print line[i]; inside = 0} \
	inside {if ($$2 ~ pattern) dropped++; else line[++kept] = $$0; next} {print}' $(SPARE_DEF) > $(SPARE_DIR)/$(1).def
spare_fails = ! $(SPARE_DISTANCE) --def $(SPARE_DIR)/$(1).def > $(SPARE_DIR)/$(1).log 2>&1 && \
	grep -q '$(2)' $(SPARE_DIR)/$(1).log && ! grep -q '$(2)' $(SPARE_DIR)/layout.log

spare-distance-selftest: $(SPARE_DEF)
	@mkdir -p $(SPARE_DIR) && rm -f $(SPARE_DIR)/*.def $(SPARE_DIR)/*.log
	$(SPARE_DISTANCE) --def $(SPARE_DEF) > $(SPARE_DIR)/layout.log 2>&1 || true
	grep -q "^Spare cells by kind" $(SPARE_DIR)/layout.log
	$(call spare_drop,channel,^spare_k0_)
	$(call spare_fails,channel,from a spare gate.*W0 [0-9])
	$(call spare_drop,delay,^spare_c[0-9]+_delay_)
	$(call spare_fails,delay,from a spare delay)
	$(call spare_drop,flop,^spare_.*_flop_)
	$(call spare_fails,flop,no spare of kind flop)
	@rm $(SPARE_DIR)/channel.def $(SPARE_DIR)/delay.def $(SPARE_DIR)/flop.def
	@echo "spare-distance-selftest: the three doctored layouts fail"

# FLOORPLAN CHECK SELF-TEST
# The spare verdicts of check-floorplan pass on the layout and fail on three doctored copies:
# the first spare PLACED rather than FIXED, the first spare flop swapped by name in the nets
# with the last flop of chain 0 (so that it ends the chain), and the same flop cut out of its
# chain, the loads of its Q joined to the net of its SCD.
FLOORPLAN_SPARE_DIR ?= $(BUILD)/checks/spares/floorplan
first_spare_flop = $$(awk '$$1 == "-" && $$2 ~ /^spare_.*_flop_/ {print $$2; exit}' $(CHECK_DEF))
spare_placed = awk '!done && $$1 == "-" && $$2 ~ /^spare_/ && /\+ FIXED/ {sub(/\+ FIXED/, "+ PLACED"); done = 1} {print}'
spare_swap = awk '/^NETS/ {nets = 1} /^END NETS/ {nets = 0} \
	nets {for (i = 2; i <= NF; i++) if ($$(i - 1) == "(" && ($$i == ENVIRON["LAST"] || $$i == ENVIRON["SPARE"])) \
		$$i = $$i == ENVIRON["LAST"] ? ENVIRON["SPARE"] : ENVIRON["LAST"]} {print}'
spare_cut = awk 'FNR == 1 {pass++; output = "( " ENVIRON["SPARE"] " Q )"; input = "( " ENVIRON["SPARE"] " SCD )"} \
	/^NETS/ {nets = 1; if (pass == 2) print; next} /^END NETS/ {nets = 0} !nets {if (pass == 2) print; next} \
	{statement = statement $$0 "\n"} !/;[ \t]*$$/ {next} {text = statement; statement = ""} \
	pass == 1 {if (index(text, output)) {pins = text; sub(/\+.*/, "", pins); \
		while (match(pins, /\( [^ ]+ [^ ]+ \)/)) {pin = substr(pins, RSTART, RLENGTH); if (pin != output) loads = loads " " pin; \
			pins = substr(pins, RSTART + RLENGTH)}} next} \
	index(text, output) {split(text, words, " "); print "    - " words[2] " " output " ;"; next} \
	index(text, input) {at = index(text, input); text = substr(text, 1, at - 1) substr(loads, 2) substr(text, at + length(input))} \
	{printf "%s", text}'
floorplan_fails = ! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOORPLAN_SPARE_DIR)/$(1).def \
	> $(FLOORPLAN_SPARE_DIR)/$(1).log 2>&1 && grep -q '$(2)' $(FLOORPLAN_SPARE_DIR)/$(1).log

check-floorplan-spares-selftest: $(CHECK_DEF)
	@rm -rf $(FLOORPLAN_SPARE_DIR) && mkdir -p $(FLOORPLAN_SPARE_DIR)
	$(MAKE) --no-print-directory -o $(CHECK_DEF) check-floorplan CHECK_DEF=$(CHECK_DEF) \
		> $(FLOORPLAN_SPARE_DIR)/layout.log 2>&1 || true
	grep -q "^PASS spare_fixed" $(FLOORPLAN_SPARE_DIR)/layout.log
	grep -q "^PASS spare_chains" $(FLOORPLAN_SPARE_DIR)/layout.log
	$(spare_placed) $(CHECK_DEF) > $(FLOORPLAN_SPARE_DIR)/placed.def
	$(call floorplan_fails,placed,^FAIL spare_fixed .* is PLACED)
	LAST=$$(sed -n 's/^ *chain 0: .* last //p' $(FLOORPLAN_SPARE_DIR)/layout.log) SPARE=$(first_spare_flop) \
		$(spare_swap) $(CHECK_DEF) > $(FLOORPLAN_SPARE_DIR)/end.def
	$(call floorplan_fails,end,^FAIL spare_chains .*spare flop spare_[^ ]* ends chain 0)
	SPARE=$(first_spare_flop) $(spare_cut) $(CHECK_DEF) $(CHECK_DEF) > $(FLOORPLAN_SPARE_DIR)/cut.def
	$(call floorplan_fails,cut,^FAIL spare_chains .*spare flop spare_[^ ]* is in no chain)
	@rm $(FLOORPLAN_SPARE_DIR)/placed.def $(FLOORPLAN_SPARE_DIR)/end.def $(FLOORPLAN_SPARE_DIR)/cut.def
	@echo "check-floorplan-spares-selftest: the three doctored layouts fail"

# LAYOUT PICTURE
# The routed base with every spare group marked, as the README shows it.
.PHONY: layout-picture
layout-picture: $(BUILD)/$(TOP)_layout_spares.png
$(BUILD)/$(TOP)_layout_spares.png: $(RESULTS)/6_final.def scripts/flow_picture.tcl scripts/picture_marks.py
	UBR_DEF=$(abspath $<) UBR_IMAGE=$(abspath $(BUILD))/$(TOP)_layout_plain.png UBR_IMAGE_WIDTH=800 \
		$(PICTURE) > $(BUILD)/picture_final.log 2>&1
	python3 scripts/picture_marks.py --png $(BUILD)/$(TOP)_layout_plain.png --def $< --out $@
