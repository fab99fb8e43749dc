LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SCRIPTS := $(PROJECT_DIR)/flow/scripts
MACROS := fakeram7_64x256 fakeram_256x64 fakeram_256x128

export PLATFORM = asap7
export DESIGN_NAME ?= src_slice
export DESIGN_NICKNAME = src_slice

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/src_slice/synth/src_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/src_slice_func.sdc

# corners: the slow one sets the flow's own timing, both are repaired
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# typical views are written for sign-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# floorplan
export FLOORPLAN_UTILIZATION = 63
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros_slice.tcl
export POST_MACRO_PLACE_TCL = $(SCRIPTS)/lanes_slice.tcl
export MACRO_PLACE_HALO = 2 2
# two microns beside each macro keep its pin edge and its back clear of cells; at one micron the router's
# capacity ran out along the edges of the lists' channels and of the windows
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SCRIPTS)/pdn_slice.tcl
# the top's M7 straps over the slices, as pdn_top.tcl lays them: the slices are placed a whole number of pitches
# apart, so the VSS straps cross every slice 2 um east of its west edge
export POST_PDN_TCL = $(SCRIPTS)/supply_pins_slice.tcl
export TOP_M7_PITCH = 10.368
export TOP_M7_WIDTH = 0.544
export TOP_M7_SPACING = 4.64
export TOP_M7_VSS_OFFSET = 2.0

# placement, with the spare cells fixed on their grid first
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 40
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/pins_slice.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SCRIPTS)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/placed.tcl
export PLACE_DENSITY = 0.63
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# clock tree, with setup and hold repaired after the SDC is read again behind it
export POST_CTS_TCL = $(SCRIPTS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# no BUFx4 in the tree: a BUFx4 leaf at the end of a long branch wire took 100 ps with its slow input edge and put
# four port registers 60 ps after the mean, against the port budgets' 45 ps
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# leaf clusters of at most 20 registers within 20 um: left to itself the tree hung registers up to 40 um apart on one
# leaf, which gave 216 ps of clock slew at the touched flags and 30 to 45 ps of late wire at the window input flops
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# hold margin of the repair on the extracted routes: 11 ps covers the 4 to 6 ps by which hold inside the slice reads
# worse in flat timing than alone, where 8 ps left the slice's hold at FF anywhere from 8.5 to 10.9 ps
export ROUTED_HOLD_MARGIN = 11
export ROUTED_SETUP_MARGIN = 5

# routing
# the routing reserve is changed for global routing only: placed under it as well, the slice came out with 5% more
# wire and 250 tracks over
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_capacity.tcl
# the router's own limit on rounds, where the stock flow gives 30: with the reserve above it still gained at round 30
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_routed.tcl

# final
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/final_timing.tcl
