FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
-include $(PROJECT_DIR)/tools/layout.mk
LAYOUT_EXE ?= $(shell command -v openroad)

LAYOUT_CORES ?= 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

SRC_SLICE_NETLIST ?= $(PROJECT_DIR)/build/src_slice/synth/src_slice.v
SRC_SLICE_SDC ?= $(PROJECT_DIR)/constraints/src_slice_func.sdc
SRC_TOP_NETLIST ?= $(PROJECT_DIR)/build/src_top/synth/src_top.v
SRC_TOP_SDC ?= $(PROJECT_DIR)/constraints/src_top_func.sdc

# scripts by the stage that first runs them
CTS_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,clock_repair.tcl reports.tcl)
ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,route_capacity.tcl global_routed.tcl)
FINAL_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,final_prepare.tcl final_timing.tcl)
VIEW_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,abstract.tcl)
PLACE_SCRIPTS := $(filter-out $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) $(VIEW_SCRIPTS) $(FLOW_DIR)/scripts/picture.tcl,\
  $(wildcard $(FLOW_DIR)/scripts/*.tcl))

# one ORFS work area per level; a new netlist, SDC, setting or placement script starts the level again from its
# floorplan, because make is told that the netlist in the work area is up to date and would otherwise keep every
# later stage. Each later stage starts from the database of the one before, and a new script of its own reruns it
# and every stage after it.
define layout_level
$(1)_OUT ?= $(PROJECT_DIR)/build/$(1)
$(1)_WORK ?= $$($(1)_OUT)/flow
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_ABSTRACT_STAGE ?= 6_final
$(1)_VIEWS ?= $$($(1)_OUT)/views
$(1)_MAKE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
  SYNTH_NETLIST_FILES=$$($(2)_NETLIST) SDC_FILE=$$($(2)_SDC) LEVEL_SDC=$$($(2)_SDC) NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' OPENROAD_EXE=$(LAYOUT_EXE) $(LAYOUT_HOOKS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc
$(1)_PICTURE = PICTURE_LEFS=$$($(1)_RESULTS)/3_place.lefs QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -threads 2 $(FLOW_DIR)/scripts/picture.tcl

# the inputs' checksums change only with their content, so a netlist written again unchanged keeps the layout
$$($(1)_WORK)/inputs.sha256: $$($(2)_NETLIST) $$($(2)_SDC) $(FLOW_DIR)/$(1)/config.mk $(PLACE_SCRIPTS) FORCE
	mkdir -p $$(@D)
	sha256sum $$($(2)_NETLIST) $$($(2)_SDC) $(wildcard $(PROJECT_DIR)/constraints/$(1)*.sdc) $(FLOW_DIR)/$(1)/config.mk \
	  $(PLACE_SCRIPTS) $$($(1)_EXTRA_INPUTS) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_WORK)/inputs.stamp: $$($(1)_WORK)/inputs.sha256
	mkdir -p $$($(1)_RESULTS)
	cp $$($(2)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	echo 'source $$($(2)_SDC)' > $$($(1)_RESULTS)/1_2_yosys.sdc
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[2-6]_*
	touch $$@

$$($(1)_RESULTS)/3_place.odb: $$($(1)_WORK)/inputs.stamp
	$$($(1)_MAKE) place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	rm -f $$($(1)_RESULTS)/[4-6]_*
	$$($(1)_MAKE) cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	rm -f $$($(1)_RESULTS)/[5-6]_*
	$$($(1)_MAKE) grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $(ROUTED_REPAIR)
	rm -f $$($(1)_RESULTS)/5_[2-9]_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$($(1)_MAKE) route

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $$($(1)_RESULTS)/6_*
	$$($(1)_MAKE) finish

# views for the level above, one session a corner, since a view written with both loaded takes the slow clock to
# output
$$($(1)_VIEWS)/$(1)_slow.lib: $$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).gds $(VIEW_SCRIPTS)
	mkdir -p $$(@D)
	for corner in fast typical slow; do \
	  $$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) ABSTRACT_DIR=$$(@D) RUN_LOG_NAME_STEM=abstract_$$$$corner || exit 1; \
	done
	cp $$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).gds $$(@D)/$(1).gds

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) abstract-$(1)
floorplan-$(1): $$($(1)_WORK)/inputs.stamp
	$$($(1)_MAKE) floorplan

place-$(1): $$($(1)_RESULTS)/3_place.odb
	cp $$($(1)_RESULTS)/3_place.def $$($(1)_OUT)/placed.def
	PICTURE_DEF=$$($(1)_OUT)/placed.def PICTURE_PNG=$$($(1)_OUT)/placed.png $$($(1)_PICTURE)
	python3 $(PROJECT_DIR)/scripts/spare_map.py $$($(1)_OUT)/placed.def $$($(1)_RESULTS)/3_place.lefs $$($(1)_OUT)/spares.png
	CHECK_LEVEL=$(1) CHECK_DEF=$$($(1)_OUT)/placed.def CHECK_LEFS=$$($(1)_RESULTS)/3_place.lefs \
	  openroad -exit -no_init -threads 2 $(PROJECT_DIR)/scripts/check_floorplan.tcl

cts-$(1): $$($(1)_RESULTS)/4_cts.odb

grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
	python3 $(PROJECT_DIR)/scripts/congestion_map.py $$($(1)_WORK)/reports/asap7/$(1)/base/congestion.rpt \
	  $$($(1)_RESULTS)/5_1_grt.def $$($(1)_RESULTS)/3_place.lefs $$($(1)_OUT)/congestion.png

route-$(1): grt-$(1) $$($(1)_RESULTS)/5_route.odb

final-$(1): $$($(1)_RESULTS)/6_final.gds
	PICTURE_DEF=$$($(1)_RESULTS)/6_final.def PICTURE_PNG=$$($(1)_OUT)/final.png $$($(1)_PICTURE)

abstract-$(1): $$($(1)_VIEWS)/$(1)_slow.lib
endef

$(eval $(call layout_level,src_slice,SRC_SLICE))
$(eval $(call layout_level,src_top,SRC_TOP))

# the top is laid out around the routed slices' views
src_top_EXTRA_INPUTS = $(src_slice_VIEWS)/src_slice.lef $(src_slice_VIEWS)/src_slice_slow.lib \
  $(src_slice_VIEWS)/src_slice_fast.lib
$(src_top_WORK)/inputs.sha256: $(src_slice_VIEWS)/src_slice_slow.lib

.PHONY: FORCE
FORCE:
src_top_MAKE += SLICE_VIEWS=$(src_slice_VIEWS)
