LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SCRIPTS := $(PROJECT_DIR)/flow/scripts
MACROS := fakeram7_2048x39 fakeram_256x64
SLICE_VIEWS ?= $(PROJECT_DIR)/build/src_slice/views

export PLATFORM = asap7
export DESIGN_NAME = src_top
export DESIGN_NICKNAME = src_top

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/src_top/synth/src_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/src_top_func.sdc

# corners, with the slices' placed views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/src_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/src_slice_fast.lib
# typical views are written for sign-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/src_slice_typical.lib
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_VIEWS)/src_slice.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_VIEWS)/src_slice_slow.lib

# floorplan
export FLOORPLAN_UTILIZATION = 63
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 2.16
export TOP_M7_PITCH = 10.368
export TOP_BUMP_PITCH = 50
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_top.tcl
export POST_MACRO_PLACE_TCL = $(SCRIPTS)/regions_top.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SCRIPTS)/pdn_top.tcl

# placement, with the spare cells fixed on their grid first
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 40
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/pins_top.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SCRIPTS)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/placed.tcl
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# clock tree, balanced against the insertion delay that the slices' views carry, with setup and hold repaired after
# the SDC is read again behind it
export POST_CTS_TCL = $(SCRIPTS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# hold margin of the repair on the extracted routes: at 11 ps its hold buffers on the pkt_ inputs cost up to 24 ps of
# setup in flat timing at SS (five pkt_ paths, worst -24.1 ps)
export ROUTED_HOLD_MARGIN = 8
export ROUTED_SETUP_MARGIN = 5

# routing, with the slice's reserve on M2 to M6 and the stock 25% on M7
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_capacity.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_routed.tcl

# final, with the slices' own layout merged into the GDS
export ADDITIONAL_GDS = $(SLICE_VIEWS)/src_slice.gds
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/final_timing.tcl
