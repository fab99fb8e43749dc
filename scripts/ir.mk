# IR drop maps, from the voltage tables of a sign-off run's ir check
IR_LEVELS ?= $(LEVELS)
IR_NETS := VDD VSS
IR_SUPPLY_V ?= 0.7
IR_RUN ?= $(SIGNOFF_OUT)
# red stands at each level's own share of the drop limit (0.8% and 1.6% of 0.7 V), so maps of two runs compare
# colour for colour; set IR_SCALE_MV_LEVEL empty to scale a map to its own worst drop
IR_SCALE_MV_src_slice ?= 5.6
IR_SCALE_MV_src_top ?= 11.2

.PHONY: ir-maps ir-before

define ir_map
python3 scripts/ir_map.py $(IR_RUN)/$(1)/ir/$(2).voltage.csv $(IR_SUPPLY_V) $(IR_RUN)/$(1)/ir_$(2).png 800 \
  $(IR_SCALE_MV_$(1))

endef

ir-maps:
	$(foreach level,$(IR_LEVELS),$(foreach net,$(IR_NETS),$(call ir_map,$(level),$(net))))

# the top laid out again with its grid script as it stood at IR_BEFORE (by default the revision before the last
# change to it), in a folder of its own, then judged for power and ir and mapped; the slice's own views and sign-off
# run are the current ones. About 30 minutes: 5 for the layout, 9 for the power check and 11 for the two ir runs.
# The slices count with the power of a sign-off run of the slice that read its GDS (a whole run under build/signoff),
# so a slice judged only with --only power,ir leaves them at 0 W.
IR_BEFORE ?= $(shell git log -n 1 --format=%H -- flow/scripts/pdn_top.tcl)~1
IR_BEFORE_OUT ?= build/ir_before
IR_BEFORE_DIR := $(abspath $(IR_BEFORE_OUT))

ifdef IR_BEFORE_GRID
src_top_MAKE += PDN_TCL=$(IR_BEFORE_GRID)
endif

ir-before:
	mkdir -p $(IR_BEFORE_OUT)/grid
	git show $(IR_BEFORE):flow/scripts/pdn_top.tcl > $(IR_BEFORE_OUT)/grid/pdn_top.tcl.new
	if cmp -s $(IR_BEFORE_OUT)/grid/pdn_top.tcl.new $(IR_BEFORE_OUT)/grid/pdn_top.tcl; then \
	  rm $(IR_BEFORE_OUT)/grid/pdn_top.tcl.new; \
	else \
	  mv $(IR_BEFORE_OUT)/grid/pdn_top.tcl.new $(IR_BEFORE_OUT)/grid/pdn_top.tcl; \
	  rm -rf $(IR_BEFORE_OUT)/src_top; \
	fi
	$(MAKE) final-src_top src_top_OUT=$(IR_BEFORE_DIR)/src_top IR_BEFORE_GRID=$(IR_BEFORE_DIR)/grid/pdn_top.tcl
	$(SIGNOFF) run signoff/src_top.toml --only power,ir -D results=$(IR_BEFORE_OUT)/src_top/flow/results/asap7/src_top/base \
	  --out $(IR_BEFORE_OUT)/signoff/src_top
	$(MAKE) ir-maps IR_RUN=$(IR_BEFORE_OUT)/signoff IR_LEVELS=src_top
