# GATE-LEVEL CHECKS
# Both checks run on the routed netlist, in the simulator of tools/sim.mk.
include tools/sim.mk

CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_DIR ?= $(BUILD)/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach sram,$(SRAM_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-check scan-check-selftest xcheck xcheck-selftest

# SCAN SHIFT
SCAN_CHECK = python3 scripts/scan_check.py --netlist $(CHECK_NETLIST) --models $(GATE_MODELS) \
	--testbench tests/scan_shift_tb.sv --simulator '$(call gate_sim,scan_shift_tb)' \
	--first-stage '$(call flow_setting,UBR_SYNC_FIRST_STAGE)' --chain-clocks constraints/ubr_scan_chains.tcl

scan-check: $(CHECK_NETLIST)
	$(SCAN_CHECK) --work $(CHECK_DIR)/scan

scan-check-selftest: $(CHECK_NETLIST)
	$(SCAN_CHECK) --work $(CHECK_DIR)/scan_selftest --self-test

# X AFTER RESET
X_CHECK = python3 scripts/xcheck.py --netlist $(CHECK_NETLIST) --models $(GATE_MODELS) \
	--testbench tests/xcheck_tb.sv --simulator '$(call gate_sim,xcheck_tb)'

xcheck: $(CHECK_NETLIST)
	$(X_CHECK) --work $(CHECK_DIR)/xcheck

xcheck-selftest: $(CHECK_NETLIST)
	$(X_CHECK) --work $(CHECK_DIR)/xcheck_selftest --self-test
