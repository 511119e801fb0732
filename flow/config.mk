# Cottonwood-FMS, ORFS design configuration (read by flow/flow.mk)

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PLATFORM = asap7
export DESIGN_NAME = cottonwood_fms
export DESIGN_NICKNAME = cottonwood_fms

# Sources
FILE_LIST ?= $(PROJECT_DIR)/rtl/files.f
FILE_LIST_DIR := $(dir $(FILE_LIST))
FILE_LIST_ENTRIES := $(shell sed -e 's/\#.*//' -e 's://.*::' $(FILE_LIST))
export VERILOG_FILES = $(foreach file,$(FILE_LIST_ENTRIES),$(if $(wildcard $(PROJECT_DIR)/$(file)),$(PROJECT_DIR)/$(file),$(FILE_LIST_DIR)$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/cottonwood_fms.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Cell flavours and corners. LVT comes first, so flops and clock buffers are
# LVT, and SLVT is left to repair (flow.mk keeps it out of synthesis).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_wrappers.tcl

# Floorplan: the outline is computed from the synthesized netlist
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/reset_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/supplies.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Slew grows after routing, so repair aims below the limit: route_2 left 636
# pins over 320 ps at SS that placement parasitics had passed.
export SLEW_MARGIN = 20

# Clock tree: the register files join the register tree after it is built,
# and the port budgets are read again from the built tree before repair
# The tree's buffers are BUFx16f below a BUFx24 root. The stock choice,
# BUFx24 throughout, took 19.0 mW of clock power at SS in the tree stage's
# estimate, BUFx16f 16.5 mW, and its registers need 3,417 hold cells in
# place of 3,746 (runs/release_1_1.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx16f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FMS_FLOW_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/drt_pre.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/layer_rc.tcl
