# mre_top in OpenROAD-flow-scripts

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/mre_top

export DESIGN_NAME = mre_top
export DESIGN_NICKNAME = mre_top
export PLATFORM = asap7
export WORK_HOME = $(TOP_BUILD)/orfs

# Netlist from synthesis, with each slice a black box of its views
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/mre_top.v
export SDC_FILE = $(TOP_ROOT)/constraints/mre_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
TOP_SLICE_VIEWS = $(TOP_BUILD)/slice
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/mre_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/mre_slice_ss.lib
export ADDITIONAL_GDS = $(TOP_SLICE_VIEWS)/mre_slice.gds

# Setup at SS, hold at SS and FF. Flops and clock buffers are RVT, logic
# RVT and LVT; SLVT is read in but barred until timing repair after the
# clock tree (rules.mk sets the cells barred at each stage).
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mre_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mre_slice_ff.lib

# Die from the slice's abstract: strips of 6 um, two slice columns and the
# 60 um spine across; 8 um north, four slice rows with 4 um channels and
# 14 um south
TOP_SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_SLICE_VIEWS)/mre_slice.lef 2>/dev/null)
ifeq ($(words $(TOP_SLICE_SIZE)),2)
TOP_DIE_WIDTH := $(shell echo $(TOP_SLICE_SIZE) | awk '{ print 2 * 6 + 2 * $$1 + 60 }')
TOP_DIE_HEIGHT := $(shell echo $(TOP_SLICE_SIZE) | awk '{ print 8 + 4 * $$2 + 3 * 4 + 14 }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)
endif

# Floorplan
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

# Spares after global placement: clusters of 22 cells, one in each bin of a
# 2 x 8 grid over the spine that holds logic and four more at the control
# registers (doc/plan.rst, section Spare cells)
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_DIR = $(TOP_BUILD)/spares
export SPARE_PLAN = $(TOP_ROOT)/scripts/spare_plan.py
export SPARE_GRID = 2 8
export SPARE_EXTRA = 4
export SPARE_CLOCK = clk
export SPARE_CLOCK_BUFFER_UM = 15
export SPARE_MIX = NAND2x1_ASAP7_75t_R:nand:3 NOR2x1_ASAP7_75t_R:nor:2 INVx1_ASAP7_75t_R:inverter:3 \
                   BUFx2_ASAP7_75t_R:buffer:1 BUFx6f_ASAP7_75t_R:strong_buffer:1 AOI21x1_ASAP7_75t_R:aoi:2 \
                   OAI21x1_ASAP7_75t_R:oai:2 AO22x1_ASAP7_75t_R:mux:2 XOR2x2_ASAP7_75t_R:xor:1 \
                   DFFHQNx1_ASAP7_75t_R:flop:3 TIEHIx1_ASAP7_75t_R:tie_high:1 TIELOx1_ASAP7_75t_R:tie_low:1
ifeq ($(words $(TOP_SLICE_SIZE)),2)
export SPARE_REGION := $(shell echo $(TOP_SLICE_SIZE) | awk '{ print 6 + $$1, 0, 6 + $$1 + 60, 8 + 4 * $$2 + 3 * 4 + 14 }')
endif
export PYTHON ?= python3
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Settings of the later stages, kept apart so that a change there leaves
# the placement standing
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
