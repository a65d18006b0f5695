FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = barite_srch
export DESIGN_NICKNAME = barite_srch
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/constraints/flow.sdc
SRAM_MASTERS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/wire_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_memories.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export FLOORPLAN_UTILIZATION = 0.53
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/pins.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MACRO_HALO = 5
export MACRO_CHANNEL = 12.96
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
# Rows stop half a channel from the banks' sides, so that no row is left in
# a pin channel. Above and below the banks the halo is the plain 5 um.
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export SCAN_CHAINS = 16

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/connect_supplies.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
# SDC_FILE is unset by the time the tree is built
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
