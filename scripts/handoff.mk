HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF_SCRIPT := $(abspath scripts/handoff_spef.tcl)

# the kit's extraction rules hold a single process corner (model 0), which the final report writes to 6_final.spef
# and sign-off reads at every corner; the slow and fast files are extracted again with that model
HANDOFF_RC_MODELS := slow 0 fast 0

define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_VIEWS := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib))
$(1)_HANDOFF_SPEF := $$(addprefix $$($(1)_HANDOFF)/$(1),$(HANDOFF_CORNERS:%=_%.spef))
$(1)_HANDOFF_FILES := $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF)/$(1).v \
  $(HANDOFF_MODES:%=$$($(1)_HANDOFF)/$(1)_%.sdc)

# layout and timing views
$$($(1)_HANDOFF_VIEWS) &: $$($(1)_VIEWS)/$(1)_slow.lib
	mkdir -p $$($(1)_HANDOFF)
	cp $$(addprefix $$($(1)_VIEWS)/,$$(notdir $$($(1)_HANDOFF_VIEWS))) $$($(1)_HANDOFF)/

$$($(1)_HANDOFF)/$(1).v: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.v $$@

# parasitics
$$($(1)_HANDOFF_SPEF) &: $$($(1)_RESULTS)/6_final.gds $(HANDOFF_SPEF_SCRIPT)
	mkdir -p $$($(1)_HANDOFF)
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_HANDOFF)/$(1)_typical.spef
	$$($(1)_MAKE) run RUN_SCRIPT=$(HANDOFF_SPEF_SCRIPT) RUN_LOG_NAME_STEM=handoff_spef \
	  HANDOFF_RC_MODELS='$(HANDOFF_RC_MODELS)' HANDOFF_SPEF_DIR=$$(abspath $$($(1)_HANDOFF)) > /dev/null

# constraints of each mode with the shared file read in, as for synthesis
$$($(1)_HANDOFF)/$(1)_%.sdc: constraints/$(1)_%.sdc constraints/$(1).sdc
	mkdir -p $$(@D)
	sed -e '/^source .*info script/r constraints/$(1).sdc' -e '/^source .*info script/d' $$< > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(LEVELS),$($(level)_HANDOFF_FILES))

$(HANDOFF_DIR)/README.rst: $(HANDOFF_FILES) scripts/handoff_readme.py
	python3 scripts/handoff_readme.py $(HANDOFF_DIR) $(LEVELS) > $@

# the flow names the netlists by absolute path, so synthesis is brought up to date first
handoff: synth
	$(MAKE) $(HANDOFF_DIR)/README.rst
