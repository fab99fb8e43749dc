SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
LEVELS := src_slice src_top

CONFIGS := $(LEVELS)

include tools/tools.mk
include scripts/checks.mk
-include flow/flow.mk
include scripts/ir.mk

SIGNOFF := signoff
SIGNOFF_OUT ?= build/signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RECORD ?=
LAYOUT_TARGETS ?= $(foreach level,$(LEVELS),place-$(level) final-$(level) abstract-$(level))

.PHONY: all synth place layout handoff bench check early equiv scan signoff ci clean

all: handoff

# synthesis, with the constraints beside each netlist for the layout flow
synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v build/$(level)/synth/$(level).sdc)

define constraints_copy
build/$(1)/synth/$(1).sdc: constraints/$(1)_func.sdc constraints/$(1).sdc
	mkdir -p $$(@D)
	sed -e '/^source .*info script/r constraints/$(1).sdc' -e '/^source .*info script/d' $$< > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call constraints_copy,$(level))))

# the top is laid out around the routed slice's views, so placing the top routes the slice first
place: $(foreach level,$(LEVELS),place-$(level))

# the flow names the netlists by absolute path, so synthesis is brought up to date first
layout: synth
	$(MAKE) $(LAYOUT_TARGETS)

include scripts/handoff.mk

equiv: $(EQUIV_REPORTS)

BENCH_JOBS ?= 4

bench:
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_JOBS=$(BENCH_JOBS) python3 scripts/run_bench.py \
	  designs/src_top.json build/ci_scratch/bench

check:
	status=0; \
	for config in $(CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$$config.check \
	    || status=1; \
	done; \
	exit $$status

# a level that is not placed yet is judged on its netlist, without taps
early: synth
	status=0; \
	for level in $(LEVELS); do \
	  database=$$(ls build/$$level/placed.def 2>/dev/null || echo build/$$level/synth/$$level.v); \
	  $(SIGNOFF) run signoff/$$level.toml --early $$database --out $(SIGNOFF_OUT)/$$level.early || status=1; \
	done; \
	exit $$status

# scan shift through every chain and a four-state reset, on the final netlists of both levels
scan: layout
	SCAN_SIMULATOR='$(SCAN_SIMULATOR)' SCAN_ROUTE_DIR=$(abspath build) python3 scripts/scan_sim.py shift \
	  --work build/scan
	SCAN_SIMULATOR='$(SCAN_SIMULATOR)' SCAN_ROUTE_DIR=$(abspath build) python3 scripts/scan_sim.py reset \
	  --work build/scan

# every check of the sign-off at each level and the project's own checks, the slice first, since the top's levels
# check reads the slice's run; the routed check, flat timing and the power ratio run in the recipe, so that a miss
# there does not stop the rest
signoff: handoff scan slvt
	status=0; \
	$(MAKE) -k routed || status=1; \
	$(MAKE) -k flat || status=1; \
	$(MAKE) power-ratio || status=1; \
	for config in $(CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) ir-maps IR_RUN=$(SIGNOFF_OUT) IR_LEVELS='$(CONFIGS)' || status=1; \
	exit $$status

ci: synth equiv bench check layout routed scan early

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth $(SIGNOFF_OUT)/$(level).check $(SIGNOFF_OUT)/$(level).early) build/ci_scratch/bench
