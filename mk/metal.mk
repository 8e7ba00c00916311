# METAL REVISION SOURCES
# The base's RTL, model and testbench stay locked. The metal revision is a copy of them under
# build/metal/src with the patches of eco/ applied, and a design description that points into
# the copy. The testbench patch and the list of added bench runs are taken once they exist.
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)
METAL_RUNS := eco/bench_runs.txt
METAL_INPUTS := $(shell find rtl model tb -type f) $(METAL_PATCHES) $(wildcard $(METAL_RUNS)) design.json \
	scripts/metal_design.py mk/metal.mk

$(eval $(call stamp,metal_sources,$(METAL_INPUTS),))

# $(call metal_patch,folder,patch): applies the patch with no fuzz, so that a hunk whose
# context has moved fails instead of landing in the wrong place
metal_patch = patch -p1 -s -N --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2))

.PHONY: metal-sources metal-sources-selftest
metal-sources: $(METAL)/design.json

# The old description is removed first, so that a failed patch leaves none that points at a
# half-patched copy.
$(METAL)/design.json: $(STAMPS)/metal_sources.md5
	rm -rf $@ $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb $(METAL_SRC)/
	$(foreach patch,$(METAL_PATCHES),$(call metal_patch,$(METAL_SRC),$(patch)) && ) true
	python3 scripts/metal_design.py design.json --source $(METAL_SRC) --runs $(METAL_RUNS) -o $@

# SELF-TEST
# A patch with a changed context line, a run list with a bad name and a design that names a
# file missing from the copy must each stop the target.
METAL_SELFTEST := $(METAL)/selftest

metal-sources-selftest:
	rm -rf $(METAL_SELFTEST)
	mkdir -p $(METAL_SELFTEST)/src
	cp -r rtl model tb $(METAL_SELFTEST)/src/
	sed '0,/^ .*format_count;$$/s/format_count;$$/format_counter;/' eco/rtl.patch > $(METAL_SELFTEST)/moved.patch
	! grep -q "format_counter" eco/rtl.patch && grep -q "format_counter" $(METAL_SELFTEST)/moved.patch
	! $(call metal_patch,$(METAL_SELFTEST)/src,$(METAL_SELFTEST)/moved.patch) > $(METAL_SELFTEST)/moved.log 2>&1
	grep -q "FAILED" $(METAL_SELFTEST)/moved.log
	printf 'metal_clear\n+test=metal_clear\n' > $(METAL_SELFTEST)/runs.txt
	! python3 scripts/metal_design.py design.json --source $(METAL_SELFTEST)/src --runs $(METAL_SELFTEST)/runs.txt \
		-o $(METAL_SELFTEST)/design.json 2> $(METAL_SELFTEST)/runs.log
	grep -q "not a run name" $(METAL_SELFTEST)/runs.log
	rm $(METAL_SELFTEST)/src/rtl/ubr_ctl.sv
	! python3 scripts/metal_design.py design.json --source $(METAL_SELFTEST)/src --runs /dev/null \
		-o $(METAL_SELFTEST)/design.json 2> $(METAL_SELFTEST)/missing.log
	grep -q "ubr_ctl.sv: not in the patched copy" $(METAL_SELFTEST)/missing.log
	@echo "metal-sources-selftest: a moved hunk, a bad run name and a missing file each failed"
