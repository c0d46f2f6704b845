# SYNTHESIS
# gatesyn builds each level from the files of its design JSON. The top takes the slice as a black box, timed by
# the placed slice's slow view, so the top is synthesized after the slice is placed.
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PLATFORM := $(UXQ_BUILD)/platform/asap7
SYNTH_SLICE_VIEW := $(UXQ_BUILD)/uxq_slice/views/uxq_slice_slow.lib
SYNTH_NETLISTS := $(UXQ_BUILD)/uxq_slice/synth/synth.v $(UXQ_BUILD)/uxq/synth/synth.v

# Modules named here keep their hierarchy, and their cells their instance paths. The slice's comparators
# are flattened, since kept ones placed and routed worse (runs/slice-comparators.rst).
SYNTH_KEPT_uxq_slice :=

# Synthesis depends on the list of files in the design JSON and on their content, not on the JSON
# itself, which also holds the testbench's runs.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/uxq_slice.json)
TOP_FILES := $(call design_files,design.json)

# Arguments: level, SDC, black boxes, their views, kept modules, sources.
define synthesize
	rm -rf $(@D)
	mkdir -p $(@D)
	/usr/bin/time -f "%e s wall, %U s user, %M kB" -o $(@D)/time.txt \
	  gatesyn $(SYNTH_SCRIPT) $(1) $(@D) $(2) $(SYNTH_PLATFORM) $(SYNTH_THREADS) "$(3)" "$(4)" "$(5)" \
	  $(6) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
endef

$(UXQ_BUILD)/uxq_slice/synth/synth.v: $(call content_stamp,uxq_slice/synthesis,$(SYNTH_SCRIPT) $(SLICE_FILES) \
		$(wildcard constraints/uxq_slice/*.sdc),SLICE_FILES SYNTH_KEPT_uxq_slice) $(PLATFORM_STAMP)
	$(call synthesize,uxq_slice,constraints/uxq_slice/flow.sdc,,,$(SYNTH_KEPT_uxq_slice),$(SLICE_FILES))

$(UXQ_BUILD)/uxq/synth/synth.v: $(call content_stamp,uxq/synthesis,$(SYNTH_SCRIPT) $(TOP_FILES) \
		$(wildcard constraints/uxq/*.sdc),TOP_FILES) $(SYNTH_SLICE_VIEW) $(PLATFORM_STAMP)
	$(call synthesize,uxq,constraints/uxq/flow.sdc,uxq_slice,$(SYNTH_SLICE_VIEW),,$(TOP_FILES))

.PHONY: synth
synth: $(SYNTH_NETLISTS)

check-release: $(SYNTH_NETLISTS)
RELEASE_FILES += $(SYNTH_NETLISTS)
