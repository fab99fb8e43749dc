# the changed RTL and bench: a copy of rtl/ and tb/ with the change's patch applied
ECO_PATCH = eco/$(ECO).patch

$(ECO_SOURCES)/patched: $(ECO_PATCH) $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/cells/*.sv))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_TOP_RTL): $(ECO_SOURCES)/patched ;

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

# the release's layouts, views and flows, which the hand-off and the project's own checks read
define release_level
ifneq ($(ECO),)
$(1)_RELEASE_RESULTS = $$($(1)_ECO_RESULTS)
$(1)_RELEASE_VIEWS = $$($(1)_ECO_VIEWS)
$(1)_RELEASE_MAKE = $$($(1)_ECO_MAKE)
else
$(1)_RELEASE_RESULTS = $$($(1)_RESULTS)
$(1)_RELEASE_VIEWS = $$($(1)_VIEWS)
$(1)_RELEASE_MAKE = $$($(1)_MAKE)
endif
endef
$(foreach level,$(LEVELS),$(eval $(call release_level,$(level))))

# the change's bench on release 1.3's final and synthesized netlists, in the sign-off's gate-level build: its
# drop_status run must fail there on both netlists of each level; runs that read ID fail there too
ECO_BASE_OUT ?= $(SIGNOFF_OUT)/base_gatesim

.PHONY: eco-base-gatesim
eco-base-gatesim: $(ECO_SOURCES)/patched
	mkdir -p $(ECO_BASE_OUT)
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(RELEASE_SUFFIX).toml --only gatesim \
	    -D results=build/$$level/flow/results/asap7/$$level/base -D synth_dir=build/$$level/synth \
	    $$([ $$level = src_top ] && echo -D slice_views=build/src_slice/views) \
	    --out $(ECO_BASE_OUT)/$$level > $(ECO_BASE_OUT)/$$level.log 2>&1 || true; \
	  python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["gatesim"]["items"]; \
	    failed = sorted(item["name"] for item in items if item["status"] != "pass"); print(sys.argv[2], "fails:", failed); \
	    sys.exit(not all(any(name.startswith(kind) and "drop_status" in name for name in failed) for kind in ("synth/", "final/")))' \
	    $(ECO_BASE_OUT)/$$level/report.json $$level || status=1; \
	done; \
	exit $$status
