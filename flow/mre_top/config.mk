# mre_top in OpenROAD-flow-scripts

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/mre_top

export DESIGN_NAME = mre_top
export DESIGN_NICKNAME = mre_top
export PLATFORM = asap7
export WORK_HOME = $(TOP_BUILD)/orfs

# Netlist from synthesis, with each slice a black box of its placed views
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/mre_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/mre_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_BUILD)/slice/mre_slice.lef
export ADDITIONAL_LIBS = $(TOP_BUILD)/slice/mre_slice_ss.lib

# Setup at SS. Flops and clock buffers are RVT, logic RVT and LVT; SLVT is
# kept for timing repair after the clock tree.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Floorplan
export DIE_AREA = 0 0 304 562
export CORE_AREA = 0 0 304 562
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement: spine scan chains stitched after a first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export COMMON_FLOW = $(TOP_ROOT)/flow/common
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
