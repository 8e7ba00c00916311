export DESIGN_NAME = ubr
export DESIGN_NICKNAME = ubr
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# NETLIST AND CONSTRAINTS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/ubr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ubr_flow.sdc
export UBR_SDC_FILE = $(SDC_FILE)
export UBR_SCAN_CHAINS = $(PROJECT_DIR)/constraints/ubr_scan_chains.tcl
export UBR_PINORDER = $(FLOW_DIR)/ubr.pinorder

# MACROS
UBR_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(UBR_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(UBR_SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(UBR_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(UBR_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(UBR_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# FLOORPLAN
# The outline was sized from the synthesized area by the PRE_FLOORPLAN hook up to release 1.1.1.
# The chip's floorplan holds release 1.1's outline since, so the hook takes the frozen core and
# only reports the size that the area would have given.
export UBR_CORE_WIDTH = 2679.36
export UBR_CORE_HEIGHT = 1674.54
export UBR_UTILIZATION = 0.56
export UBR_ASPECT = 1.6
export UBR_TREE_AND_REPAIR_GROWTH = 0.07
export UBR_CHANNEL = 80
export UBR_CHANNEL_FENCE = 0
export UBR_CHANNEL_SCREEN_ROWS = 4
export UBR_BACK_TO_BACK = 7.56
export UBR_HALO = 10
export MACRO_PLACE_HALO = 0 0
export UBR_CORE_MARGIN_X = 2.4
export UBR_CORE_MARGIN_Y = 3.78
export UBR_MIN_CANYON = 400
export UBR_MIN_BAND = 150
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_blockages.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export UBR_STRAP_WIDTH = 4.0
export UBR_STRAP_PITCH = 100.0
export UBR_SRAM_STRIPE_WIDTH = 1.6
export UBR_SRAM_STRIPE_PITCH = 15.0
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5: Metal1 carries only cell pins and rails, Metal2 up is routed,
# and only Metal5 crosses the SRAMs. TopMetal1 holds the grid and TopMetal2 stays empty.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export UBR_PIN_LAYER_SIDES = Metal3
export UBR_PIN_LAYER_NORTH = Metal2
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare clusters on a grid of at most 215 um, so that every register is within about 150 um
# of one, and groups every 200 um along the macro channels. The physical notes derive both.
export UBR_SPARES_TCL = $(FLOW_DIR)/spares.tcl
export UBR_SPARE_PITCH = 215
export UBR_SPARE_CHANNEL_PITCH = 200
export PRE_RESIZE_TCL = $(FLOW_DIR)/sram_outputs.tcl
export UBR_RESET_TREE_TCL = $(FLOW_DIR)/reset_tree.tcl
export UBR_SRAM_OUTPUT_REACH = 40
export UBR_SYNC_FIRST_STAGE = *sync_stage1_q*
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# CLOCK TREE
# Leaves of at most 8 registers within 60 um, for the kit's fan-out limit of 8. The trunk runs
# on Metal4 and Metal5 (FASTROUTE_TCL) from a sg13g2_buf_16 root with up to 800 um between its
# cells, which are drive 4 and larger: drive 2 and 1 cells, and 400 um, gave a tree 0.7 ns
# later. The physical notes derive the targets.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 800 \
	-root_buf sg13g2_buf_16 -max_skew 0.2 \
	-buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"
export UBR_CLOCK_TRUNK_LAYERS = Metal4-Metal5
export UBR_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export UBR_SRAM_CLOCK_LEVELS = 2
export UBR_CLOCK_MAX_FANOUT = 8
export UBR_CLOCK_TRUNK_SPAN = 200
export UBR_SRAM_CLOCK_BUFFER = sg13g2_buf_8
export UBR_SRAM_CLOCK_REACH = 150
# The SRAM input hold paths read up to 0.1 ns worse after extraction than the repair's
# estimate: with 0.1 ns the spare-cell base left u_bcoef A_ADDR[5] 0.9 ps short at the fast
# corner (runs r13-base-1 and -2), with 0.12 ns every end holds (r13-hold-1).
export HOLD_SLACK_MARGIN = 0.12
# Repair aims 20% under the slew and load limits, so that extraction after routing stays within them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
