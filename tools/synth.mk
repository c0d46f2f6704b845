# SYNTHESIS
# gatesyn builds each level from the files of its design JSON. The top takes the slice as a black box, timed by
# the slice's slow view once layout has written it.
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PLATFORM := build/platform/asap7
SYNTH_SLICE_VIEW := build/uxq_slice/views/uxq_slice_slow.lib
SYNTH_NETLISTS := build/uxq_slice/synth/synth.v build/uxq/synth/synth.v

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/uxq_slice.json)
TOP_FILES := $(call design_files,design.json)

build/uxq_slice/synth/synth.v: $(SYNTH_SCRIPT) designs/uxq_slice.json $(SLICE_FILES) $(wildcard constraints/uxq_slice/*.sdc) $(PLATFORM_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	/usr/bin/time -f "%e s wall, %U s user, %M kB" -o $(@D)/time.txt \
	  gatesyn $(SYNTH_SCRIPT) uxq_slice $(@D) constraints/uxq_slice/flow.sdc $(SYNTH_PLATFORM) $(SYNTH_THREADS) "" "" \
	  $(SLICE_FILES) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

build/uxq/synth/synth.v: $(SYNTH_SCRIPT) design.json $(TOP_FILES) $(wildcard constraints/uxq/*.sdc) $(wildcard $(SYNTH_SLICE_VIEW)) $(PLATFORM_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	/usr/bin/time -f "%e s wall, %U s user, %M kB" -o $(@D)/time.txt \
	  gatesyn $(SYNTH_SCRIPT) uxq $(@D) constraints/uxq/flow.sdc $(SYNTH_PLATFORM) $(SYNTH_THREADS) uxq_slice "$(wildcard $(SYNTH_SLICE_VIEW))" \
	  $(TOP_FILES) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)

.PHONY: synth
synth: $(SYNTH_NETLISTS)

check-release: $(SYNTH_NETLISTS)
RELEASE_FILES += $(SYNTH_NETLISTS)
