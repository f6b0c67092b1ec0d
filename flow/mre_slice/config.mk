# mre_slice in OpenROAD-flow-scripts

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW = $(REPO)/flow/mre_slice
COMMON_FLOW = $(REPO)/flow/common

export DESIGN_NAME = mre_slice
export DESIGN_NICKNAME = mre_slice
export PLATFORM = asap7

# Netlist from synthesis, constraints of the functional mode
export SYNTH_NETLIST_FILES = $(REPO)/build/mre_slice/synth/mre_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO)/constraints/mre_slice_func.sdc

# Libraries: SS, flops and clock buffers in RVT, repair may also take LVT and SLVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan: outline and core, pins, scan swap
export DIE_AREA = 0 0 111.9 132
export CORE_AREA = 1.08 1.08 110.82 130.92
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl

# Every macro side that faces the cells sideways is a pin edge, and the rows
# stop 6.5 um short of it. A 64x256 has 256 data pins on 256 adjacent M4
# tracks. M3 and M5 give 48.6 vertical tracks per um, less 8 M5 tracks for
# the strap pair in the keep-out, so 5.5 um would hold a turn for each of the
# 256 and no more; at 5.5 um global routing ran out of reserve where the
# two payload macros meet, and 6.5 um leave 52 tracks for other wires.
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 6.5 1

# Power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Routing: M1 to M5 only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement: scan chains stitched after a first global placement. The
# cells fill under a third of the room outside the macros, and a density of
# 0.5 spreads them enough that global routing keeps its reserve.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place_post.tcl
# Spare flops on the clock root from detailed placement to the tree
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/spare_clock_root.tcl
export PLACE_DENSITY = 0.5
export COMMON_FLOW

# Spares after global placement: clusters of 17 cells, one in each bin of a
# 4 x 5 grid that holds logic and four more at the control registers
# (doc/plan.rst, section Spare cells)
export SPARE_DIR = $(REPO)/build/mre_slice/spares
export SPARE_PLAN = $(REPO)/scripts/spare_plan.py
export SPARE_GRID = 4 5
export SPARE_EXTRA = 4
export SPARE_CLOCK = clk
export SPARE_MIX = NAND2x1_ASAP7_75t_R:nand:3 NOR2x1_ASAP7_75t_R:nor:2 INVx1_ASAP7_75t_R:inverter:2 \
                   BUFx2_ASAP7_75t_R:buffer:1 BUFx6f_ASAP7_75t_R:strong_buffer:1 AOI21x1_ASAP7_75t_R:aoi:1 \
                   OAI21x1_ASAP7_75t_R:oai:1 AO22x1_ASAP7_75t_R:mux:1 XOR2x2_ASAP7_75t_R:xor:1 \
                   DFFHQNx1_ASAP7_75t_R:flop:2 TIEHIx1_ASAP7_75t_R:tie_high:1 TIELOx1_ASAP7_75t_R:tie_low:1
export PYTHON ?= python3

# Corners for repair: SS for setup and hold, FF for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Settings of the later stages, kept apart so that a change there leaves
# the placement standing
include $(SLICE_FLOW)/cts.mk
include $(SLICE_FLOW)/route.mk
