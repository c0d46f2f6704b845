PYTHON ?= python3
PLATFORM_STAMP := $(CURDIR)/build/platform/asap7/config.mk

include tools/synth.mk
include tools/eqcheck.mk
include tools/flow.mk

.DEFAULT_GOAL := layout
.SECONDEXPANSION:
LEVELS := uxq_slice uxq
PLACED = $(call flow_results,$(1))/3_place.odb

# PLATFORM
$(PLATFORM_STAMP):
	$(PYTHON) flow/setup/make_platform.py --out $(@D)

RELEASE_FILES += $(foreach level,$(LEVELS),build/$(level)/place/$(level).def)
.PHONY: check-release
check-release:
	$(PYTHON) flow/setup/check_release.py $(RELEASE_FILES)

# LAYOUT
.PHONY: layout
layout: uxq_slice-place uxq-place

# FLOORPLAN AND SCAN CHECK
LEVEL_LEFS = $(wildcard build/platform/asap7/lef/*.lef) $(if $(filter uxq,$(1)),build/uxq_slice/views/uxq_slice.lef)

.PHONY: $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%: $$(call PLACED,$$*)
	$(PYTHON) flow/checks/floorplan_check.py $* --def build/$*/place/$*.def --config flow/$*/config.mk \
		--outline build/$*/floorplan/outline.mk --lef $(call LEVEL_LEFS,$*)

# TIMING TRIAGE
.PHONY: $(addprefix triage-,$(LEVELS))
$(addprefix triage-,$(LEVELS)): triage-%: $$(call PLACED,$$*)
	$(PYTHON) flow/triage/paths.py build/$*/place/func/paths_slow.rpt --endpoints build/$*/place/func/endpoints_slow.rpt

# PICTURES
# Standard cells are drawn only where a row is over a pixel high, so the slice is drawn at 0.25 um a
# pixel. At the top's scale they are not drawn, and its picture shows the floorplan.
PICTURE_RESOLUTION_uxq_slice := 0.25
PICTURE_RESOLUTION_uxq := 0.75

runs/%-place.png: $$(call PLACED,$$*) flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=build/$*/place/$*.def \
		PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) openroad -no_init -no_splash -exit flow/scripts/picture.tcl

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)-place.png)

# EARLY SIGN-OFF
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(call PLACED,$$*)
	signoff run signoff/$*.toml --early build/$*/place/$*.def --out build/flow/early-$*
