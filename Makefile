PYTHON ?= python3
UXQ_ROOT := $(CURDIR)
UXQ_BUILD ?= $(UXQ_ROOT)/build
PLATFORM_STAMP := $(UXQ_BUILD)/platform/asap7/config.mk

# CONTENT STAMPS
# A stage depends on a stamp of its sources in their place. The stamp holds a hash of each source and
# the value of each make variable that shapes the stage, and is written again only when one of them
# changes, so a new checkout, whose files all carry new dates, rebuilds only what changed in content.
# $(call content_stamp,NAME,FILES,VARIABLES) gives the stamp's path. Stamps are written under make -n
# too, so that a dry run does not list a stage whose sources are unchanged.
STAMPS = $(UXQ_BUILD)/stamps
content_stamp = $(eval STAMP_FILES_$(1) := $(2))$(eval STAMP_VARIABLES_$(1) := $(3))$(eval STAMP_NAMES += $(1))$(STAMPS)/$(1)
stamp_value = $(subst ','\'',$(subst $(UXQ_ROOT)/,,$($(1))))

$(STAMPS)/%: FORCE
	+@mkdir -p $(@D)
	+@( $(foreach variable,$(STAMP_VARIABLES_$*),echo '$(variable) = $(call stamp_value,$(variable))';) \
		sha256sum $(patsubst $(UXQ_ROOT)/%,%,$(STAMP_FILES_$*)) ) > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
		cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

# A build folder made before the stamps has none, so each of its stages would be built once more.
# make seed-stamps writes every stamp from the sources as they stand and dates it back to the
# platform copy, so that the stages in the build folder count as built from these sources. It is
# right only for a build folder that was made from the same sources.
.PHONY: seed-stamps
seed-stamps:
	$(MAKE) --no-print-directory $(addprefix $(STAMPS)/,$(STAMP_NAMES))
	touch -r $(PLATFORM_STAMP) $(addprefix $(STAMPS)/,$(STAMP_NAMES))

include tools/synth.mk
include tools/eqcheck.mk
include tools/flow.mk
include tools/checks.mk
include tools/flat.mk
include tools/handoff.mk
include tools/idle_power.mk
include tools/bench_sizes.mk

.DEFAULT_GOAL := layout
.DELETE_ON_ERROR:
.SECONDEXPANSION:
LEVELS := uxq_slice uxq
PLACED = $(call flow_results,$(1))/3_place.odb
PLACED_DEF = $(UXQ_BUILD)/$(1)/place/$(1).def

# SLICE OUTLINE
# The slice is sized for 63% utilization on the cell area of the routed slice. Release 1.4 takes
# 6,137 um2, the standard cells of the slice routed at commit 7114241 on release 1.3's outline, where
# the scan order by clock-gate group and the margins by class had removed most hold buffers. Release
# 1.3 took 6,490 um2 from commit a6db9cb, at the RTL freeze.
UXQ_SLICE_CELL_AREA ?= 6137

# PLATFORM
.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP):
	$(PYTHON) flow/setup/make_platform.py --out $(@D)

# MEMORY RELEASE
# Every netlist and layout that is built or handed off: synthesized, placed and final netlists and
# DEFs, the GDS of each level and of the slice's view, and every file of the hand-off folder once it
# exists. The hand-off folder is listed when make starts, so it is read as an earlier make left it.
RELEASE_GDS := $(foreach level,$(LEVELS),$(call flow_results,$(level))/6_final.gds) $(UXQ_SLICE_VIEWS)/uxq_slice.gds
RELEASE_FILES += $(foreach level,$(LEVELS),$(call PLACED_DEF,$(level)) \
	$(call flow_results,$(level))/6_final.v $(call flow_results,$(level))/6_final.def) $(RELEASE_GDS)
RELEASE_HANDOFF = $(sort $(shell test -d $(HANDOFF) && find $(HANDOFF) -type f))
.PHONY: check-release
check-release: $(foreach level,$(LEVELS),$(call PLACED,$(level))) $(RELEASE_GDS)
	$(PYTHON) flow/setup/check_release.py --copy $(UXQ_BUILD)/platform/asap7 $(RELEASE_FILES) $(RELEASE_HANDOFF)

# LAYOUT
.PHONY: layout
layout: uxq_slice-place uxq-place

# FLOORPLAN AND SCAN CHECK
LEVEL_LEFS = $(wildcard $(UXQ_BUILD)/platform/asap7/lef/*.lef) $(if $(filter uxq,$(1)),$(UXQ_SLICE_VIEWS)/uxq_slice.lef)

.PHONY: $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%: $$(call PLACED,$$*)
	$(PYTHON) flow/checks/floorplan_check.py $* --def $(call PLACED_DEF,$*) --config flow/$*/config.mk \
		--outline $(UXQ_BUILD)/$*/floorplan/outline.mk --lef $(call LEVEL_LEFS,$*)

# TIMING TRIAGE
.PHONY: $(addprefix triage-,$(LEVELS))
$(addprefix triage-,$(LEVELS)): triage-%: $$(call PLACED,$$*)
	$(PYTHON) flow/triage/paths.py $(UXQ_BUILD)/$*/place/func/paths_slow.rpt \
		--endpoints $(UXQ_BUILD)/$*/place/func/endpoints_slow.rpt \
		--failing $(UXQ_BUILD)/$*/place/func/failing_slow.tsv

# PICTURES
# Standard cells are drawn only where a row is over a pixel high, so the slice is drawn at 0.25 um a
# pixel. At the top's scale they are not drawn, and its placed picture shows the floorplan. The final
# pictures show the routed wires too. Sixteen colours keep the files small.
PICTURE_RESOLUTION_uxq_slice := 0.25
PICTURE_RESOLUTION_uxq := 0.75

runs/%-place.png: $$(call PLACED,$$*) flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=$(call PLACED_DEF,$*) \
		PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	convert $@ -colors 16 $@

FINAL_DEF = $(UXQ_BUILD)/$(1)/results/asap7/$(1)/base/6_final.def

runs/%-final.png: $$(call FINAL_DEF,$$*) flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call LEVEL_LEFS,$*)" PICTURE_DEF=$(call FINAL_DEF,$*) \
		PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	convert $@ -colors 16 $@

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)-place.png runs/$(level)-final.png)

# EARLY SIGN-OFF
# The sign-off configurations name their files under build/, so these checks run only on that folder.
EARLY_CORES ?= $(FLOW_CORES)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(call PLACED,$$*)
	@test "$$(realpath $(UXQ_BUILD))" = "$$(realpath build)" || \
		(echo "early sign-off reads build/, but the layout is in $(UXQ_BUILD)"; exit 1)
	signoff run signoff/$*.toml -j $(EARLY_CORES) --early $(call PLACED_DEF,$*) --out $(UXQ_BUILD)/$*/early

# CONTINUOUS INTEGRATION
# Meant for make -j, which runs the checks beside the flow. The checks of a finished level read its
# files by name and have no prerequisite on its database, so each group of them waits for the
# database and then runs in a make of its own, which takes the database as it stands (-o).
.PHONY: ci-layout ci-final-uxq_slice ci-final-uxq ci-flat
ci-layout: equivalence-uxq_slice equivalence-uxq check-uxq_slice check-uxq check-release \
	early-uxq_slice early-uxq ci-final-uxq_slice ci-final-uxq ci-flat

ci-final-uxq_slice ci-final-uxq: ci-final-%: $$(call flow_results,$$*)/6_final.odb
	$(MAKE) --no-print-directory -o $< route-check-$* equivalence-routed-$* \
		scan-shift-$* reset-unknowns-$* utilization-$* vt-share-$* hold-cells-$*

ci-flat: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flat-timing flat-clock

# ROUTED CHECK
# Router violations, unrouted nets, and routed slack below zero that signoff/pending does not list,
# fail the level.
.PHONY: $(addprefix route-check-,$(LEVELS))
$(addprefix route-check-,$(LEVELS)): route-check-%: $$(call flow_results,$$*)/6_final.odb
	$(PYTHON) flow/checks/route_check.py $* --metrics $(UXQ_BUILD)/$*/logs/asap7/$*/base/5_2_route.json \
		--slack $(UXQ_BUILD)/$*/5_route/slack.rpt --def $(call flow_results,$*)/6_final.def --pending signoff/pending

# TESTS
.PHONY: check
check:
	bash scripts/check.sh

# FEED POINTS
# The top's power.sources stand for the chip's bumps, one point every 50 um along each M9 strap, over
# a crossing with the net's own M8 strap. They are generated from the final DEF and committed.
.PHONY: feed-points
feed-points: $(call flow_results,uxq)/6_final.def
	$(PYTHON) flow/power/feed_points.py $< --layer M9 --pitch 50 --align-layer M8 \
		--out signoff/uxq.feed_points.toml --source-name build/uxq/results/asap7/uxq/base/6_final.def

# SIGN-OFF
# The sign-off configurations name their files under build/, so this runs only on that folder.
.PHONY: signoff
signoff:
	@test "$$(realpath $(UXQ_BUILD))" = "$$(realpath build)" || \
		(echo "sign-off reads build/, but the layout is in $(UXQ_BUILD)"; exit 1)
	bash scripts/signoff.sh

# PROTOCOL MODELS
# Model checking runs outside CI.
.PHONY: model
model:
	bash model/murphi/run.sh
