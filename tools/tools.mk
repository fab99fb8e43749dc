GATESYN := gatesyn
EQCHECK := eqcheck

# the testbench is built by the simulator's Verilator-compatible front end
BENCH_SIMULATOR := poppy verilate

# four-state simulation of the final netlists for the scan shift and reset tests; the runner fills in the braces
SCAN_SIMULATOR := poppy sim --timescale 1ps/1ps --threads 4 --build-threads 4 --seed {seed} -f {files} --top {top}
POWER_SIMULATOR := poppy verilate --threads 1 -j 4

# synthesis
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT
SYNTH_THREADS ?= 4
SYNTH_CELLS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(ASAP7_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*
SLICE_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
TOP_MACROS := fakeram7_2048x39 fakeram_256x64
export SYNTH_THREADS SYNTH_DONT_USE

# the top is synthesized around the slice as an empty box, so that its netlist does not depend on whether the slice
# has been laid out yet; the slice's ports are budgeted by the top's constraints
SLICE_BOX := src_slice

# at most 32% of the cells may be SLVT
define vt_share
	grep -oh '_ASAP7_75t_[A-Z]*\b' $(1) | sort | uniq -c | awk '{ total += $$1; if ($$2 == "_ASAP7_75t_SL") slvt = $$1 } \
	  END { printf "SLVT: %d of %d cells (%.1f%%)\n", slvt, total, 100 * slvt / total; exit slvt > 0.32 * total }'
endef

# each level's netlist from a list of RTL files, into a folder
define synth_level
$(2)/$(1).v: $(3) constraints/$(1)_func.sdc constraints/$(1).sdc tools/synth.tcl
	rm -rf $$(@D)/eqcheck
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$(3)" SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_LIBERTY="$(SYNTH_CELLS) $(4:%=$(ASAP7_LIBRARY)/%.lib)" SYNTH_BLACKBOX=$(5) \
	SYNTH_STAGES=$$(@D)/eqcheck/inputs/stages \
	$(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	grep -h "FLOW-040" $$(@D)/synth.log
	$$(call vt_share,$$@)
endef

$(eval $(call synth_level,src_slice,build/src_slice/synth,$(SLICE_RTL),$(SLICE_MACROS),))
$(eval $(call synth_level,src_top,build/src_top/synth,$(TOP_RTL),$(TOP_MACROS),"$(SLICE_BOX)"))

# equivalence of each netlist with its RTL, run in the real folder with the inputs one level below
EQUIV_REPORTS := $(foreach level,$(LEVELS),build/$(level)/synth/eqcheck/report.json)
EQCHECK_THREADS ?= 4

define eqcheck_level
$(2)/eqcheck/report.json: $(2)/$(1).v tools/eqcheck.yaml
	cp $(2)/$(1).v $(2)/eqcheck/inputs/
	$(GATESYN) ref --top $(1) $(foreach liberty,$(3),--lib $(liberty)) $(if $(4),--blackbox $(4)) \
	  -o $(2)/eqcheck/inputs/reference.v --findings $(2)/eqcheck/inputs/reference.findings \
	  $(5) > $(2)/eqcheck/reference.log 2>&1 || (tail -20 $(2)/eqcheck/reference.log; false)
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach liberty,$(3),'$(liberty)',)|" -e 's|,]|]|' tools/eqcheck.yaml > $(2)/eqcheck/job.yaml
	cd "$$(realpath $(2)/eqcheck)" && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -20 run.log; false)
	grep -h "Verdict" $(2)/eqcheck/run.log
endef

$(eval $(call eqcheck_level,src_slice,build/src_slice/synth,$(SYNTH_CELLS) $(SLICE_MACROS:%=$(ASAP7_LIBRARY)/%.lib),,$(SLICE_RTL)))

$(eval $(call eqcheck_level,src_top,build/src_top/synth,$(SYNTH_CELLS) $(TOP_MACROS:%=$(ASAP7_LIBRARY)/%.lib),$(SLICE_BOX),$(TOP_RTL)))
