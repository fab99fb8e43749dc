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

# one ORFS work area per level; a new netlist, SDC or script starts the level again from its floorplan, because
# make is told that the netlist in the work area is up to date and would otherwise keep every later stage
define layout_level
$(1)_OUT ?= $(PROJECT_DIR)/build/$(1)
$(1)_WORK ?= $$($(1)_OUT)/flow
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_ABSTRACT_STAGE ?= 3_place
$(1)_VIEWS ?= $$($(1)_OUT)/views
$(1)_MAKE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
  SYNTH_NETLIST_FILES=$$($(2)_NETLIST) SDC_FILE=$$($(2)_SDC) NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' OPENROAD_EXE=$(LAYOUT_EXE) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_WORK)/inputs.stamp: $$($(2)_NETLIST) $$($(2)_SDC) $(FLOW_DIR)/$(1)/config.mk $(wildcard $(FLOW_DIR)/scripts/*.tcl)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(2)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	echo 'source $$($(2)_SDC)' > $$($(1)_RESULTS)/1_2_yosys.sdc
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/2_* $$($(1)_RESULTS)/3_* $$($(1)_RESULTS)/4_*
	touch $$@

$$($(1)_RESULTS)/3_place.odb: $$($(1)_WORK)/inputs.stamp
	$$($(1)_MAKE) place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_MAKE) cts

# views for the level above, one session a corner, since a view written with both loaded takes the slow clock to
# output
$$($(1)_VIEWS)/$(1)_slow.lib: $$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).odb
	mkdir -p $$(@D)
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl ABSTRACT_CORNER=fast \
	  ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) ABSTRACT_DIR=$$(@D) RUN_LOG_NAME_STEM=abstract_fast
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl ABSTRACT_CORNER=typical \
	  ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) ABSTRACT_DIR=$$(@D) RUN_LOG_NAME_STEM=abstract_typical
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl ABSTRACT_CORNER=slow \
	  ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE) ABSTRACT_DIR=$$(@D) RUN_LOG_NAME_STEM=abstract_slow

.PHONY: floorplan-$(1) place-$(1) abstract-$(1) cts-$(1)
floorplan-$(1): $$($(1)_WORK)/inputs.stamp
	$$($(1)_MAKE) floorplan

place-$(1): $$($(1)_RESULTS)/3_place.odb
	cp $$($(1)_RESULTS)/3_place.def $$($(1)_OUT)/placed.def
	PICTURE_LEFS=$$($(1)_RESULTS)/3_place.lefs PICTURE_DEF=$$($(1)_OUT)/placed.def \
	  PICTURE_PNG=$$($(1)_OUT)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 $(FLOW_DIR)/scripts/picture.tcl
	CHECK_LEVEL=$(1) CHECK_DEF=$$($(1)_OUT)/placed.def CHECK_LEFS=$$($(1)_RESULTS)/3_place.lefs \
	  openroad -exit -no_init -threads 2 $(PROJECT_DIR)/scripts/check_floorplan.tcl

abstract-$(1): $$($(1)_VIEWS)/$(1)_slow.lib

cts-$(1): $$($(1)_RESULTS)/4_cts.odb
endef

$(eval $(call layout_level,src_slice,SRC_SLICE))
$(eval $(call layout_level,src_top,SRC_TOP))

# the top is laid out around the placed slices' views
$(src_top_WORK)/inputs.stamp: $(src_slice_VIEWS)/src_slice_slow.lib
src_top_MAKE += SLICE_VIEWS=$(src_slice_VIEWS)
