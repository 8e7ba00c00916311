# THE KIT'S EXTRA DRC RULE SETS
# Sign-off leaves the kit's extra rule sets out of a release over 10,000 cells. These targets
# run sign-off's drc check with them on one revision's GDS: the configuration is the committed
# one, written to the build folder with only [decks] extra_rules turned on, so that every other
# setting is the release's. The extra deck runs on one core for about two hours a revision and
# holds about 10 GB; start it in the background, apart from a whole sign-off run.
DRC_EXTRA_DIR := $(BUILD)/drc_extra
DRC_EXTRA_JOBS := 4

.PHONY: drc-extra drc-extra-base drc-extra-eco drc-extra-metal drc-extra-eco-metal
drc-extra: drc-extra-base drc-extra-eco drc-extra-metal drc-extra-eco-metal

# $(call drc_extra,configuration name,variant)
# The two substitutions are counted: a configuration that no longer holds the line or the
# include fails here rather than running the main decks alone.
define drc_extra
	@mkdir -p $(DRC_EXTRA_DIR)/$(2)
	sed 's|^extra_rules = false$$|extra_rules = true|' signoff/$(TOP)_design.toml > $(DRC_EXTRA_DIR)/$(2)/$(TOP)_design.toml
	sed 's|"signoff/$(TOP)_design.toml"|"$(DRC_EXTRA_DIR)/$(2)/$(TOP)_design.toml"|' signoff/$(1).toml > $(DRC_EXTRA_DIR)/$(2)/$(1).toml
	@test "$$(grep -c '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(2)/$(TOP)_design.toml)" = 1 || \
		{ echo "drc-extra: no 'extra_rules = false' line to turn on in signoff/$(TOP)_design.toml"; exit 1; }
	@test "$$(grep -c '"$(DRC_EXTRA_DIR)/$(2)/$(TOP)_design.toml"' $(DRC_EXTRA_DIR)/$(2)/$(1).toml)" = 1 || \
		{ echo "drc-extra: signoff/$(1).toml does not include signoff/$(TOP)_design.toml"; exit 1; }
	md5sum $(ORFS_WORK)/results/ihp-sg13g2/$(TOP)/$(2)/6_final.gds | tee $(DRC_EXTRA_DIR)/$(2)/gds.md5
	signoff run $(DRC_EXTRA_DIR)/$(2)/$(1).toml -D build=$(BUILD) --only drc -j $(DRC_EXTRA_JOBS) \
		--out build/signoff/drc_extra_$(2) | tee $(DRC_EXTRA_DIR)/$(2)/result.txt
	@ls build/signoff/drc_extra_$(2)/drc/extra*.lyrdb > /dev/null 2>&1 || \
		{ echo "drc-extra: the extra rule sets did not run (no drc/extra*.lyrdb)"; exit 1; }
	@jq -r '.checks.drc.items[] | select(.name == "deck") | .text' build/signoff/drc_extra_$(2)/report.json | \
		tee $(DRC_EXTRA_DIR)/$(2)/deck.txt | grep -q '^ran [0-9]* KLayout rules' || \
		{ echo "drc-extra: no deck item in the report"; exit 1; }
endef

drc-extra-base: gds
	$(call drc_extra,$(TOP),base)

drc-extra-eco: eco-gds eco-limits
	$(call drc_extra,$(TOP)_eco,eco)

drc-extra-metal: metal-gds
	$(call drc_extra,$(TOP)_metal,metal)

drc-extra-eco-metal: eco-metal-gds eco-limits
	$(call drc_extra,$(TOP)_eco_metal,eco_metal)
