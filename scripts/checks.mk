FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_RESULTS ?= $(CURDIR)/build/src_top/flow/results/asap7/src_top/base
FLAT_SLICE_RESULTS ?= $(CURDIR)/build/src_slice/flow/results/asap7/src_slice/base
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

.PHONY: flat $(FLAT_RUNS)

# flat timing and clock tree of the top through its slices, one timer session a mode and corner; each session
# takes about 6 GB and 4 threads, so run them one at a time unless the machine has room
flat: $(FLAT_RUNS)

$(FLAT_RUNS): flat-%:
	FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_SLICE_RESULTS=$(FLAT_SLICE_RESULTS) \
	  scripts/flat_timing.sh $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*))

# each level's routed setup at SS and hold at FF, in every mode of its final timing report, and the router's
# violations; a miss passes only where signoff/pending lists it with its figure under routed_setup_LEVEL,
# routed_hold_LEVEL or routed_drc_LEVEL
ROUTED_CHECKS := $(LEVELS:%=routed-%)

.PHONY: routed $(ROUTED_CHECKS)
routed: $(ROUTED_CHECKS)

$(ROUTED_CHECKS): routed-%:
	python3 scripts/routed_check.py $* $($*_WORK)/reports/asap7/$*/base signoff/pending

# at most 32% of the design's cells may be SLVT, counted flat: the slice's netlist once for each of its instances at
# the top
SLVT_SLICE_NETLIST ?= build/src_slice/flow/results/asap7/src_slice/base/6_final.v
SLVT_TOP_NETLIST ?= build/src_top/flow/results/asap7/src_top/base/6_final.v

.PHONY: slvt
slvt:
	copies=$$(grep -c '^ *src_slice ' $(SLVT_TOP_NETLIST)); \
	test "$$copies" -gt 0; \
	{ grep -oh '_ASAP7_75t_[A-Z]*\b' $(SLVT_TOP_NETLIST) | sed 's/^/1 /'; \
	  grep -oh '_ASAP7_75t_[A-Z]*\b' $(SLVT_SLICE_NETLIST) | sed "s/^/$$copies /"; } | \
	awk '{ total += $$1; if ($$2 == "_ASAP7_75t_SL") slvt += $$1 } \
	  END { if (total == 0) exit 1; printf "SLVT: %d of %d cells, %.1f%% (at most 32%%)\n", slvt, total, 100 * slvt / total; \
	  exit slvt > 0.32 * total }'

# virus against sustained standard-cell power on each level's final netlist, two gate-level runs a level
POWER_OUT ?= build/power

.PHONY: power-ratio
power-ratio:
	POWER_SIMULATOR='$(POWER_SIMULATOR)' POWER_OUT=$(POWER_OUT) POWER_BUILD=$(abspath build) \
	  python3 scripts/power_ratio.py $(LEVELS)
