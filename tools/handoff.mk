# HAND-OFF
# Each level's views for chip integration, from its final database after the ECO. The folder is a
# build product and is never committed.
HANDOFF ?= $(UXQ_BUILD)/handoff
HANDOFF_LEVELS := uxq_slice uxq
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(UXQ_ROOT)/flow/handoff
HANDOFF_SDC_PROCEDURES := /opt/signoff/sdc.tcl
HANDOFF_OPENROAD ?= $(shell command -v openroad)

# The kit ships one rules file with a single model, so the three corners are extracted alike. A kit
# with corner rules needs only these lines changed.
HANDOFF_RCX_RULES_slow := $(UXQ_PLATFORM)/rcx_patterns.rules
HANDOFF_RCX_RULES_typical := $(UXQ_PLATFORM)/rcx_patterns.rules
HANDOFF_RCX_RULES_fast := $(UXQ_PLATFORM)/rcx_patterns.rules
HANDOFF_RCX_MODEL_slow := 0
HANDOFF_RCX_MODEL_typical := 0
HANDOFF_RCX_MODEL_fast := 0

# The top's flow has no typical corner, so its sessions get the typical libraries as its views do.
HANDOFF_LIBS_uxq_slice :=
HANDOFF_LIBS_uxq = $(TOP_TYPICAL_LIBS)

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# COMMIT RECORD
# Every view that is newer than the record gets the commit of this run, with "modified" when the
# work tree differs from it.
define handoff_record
	commit="$$(git -C $(UXQ_ROOT) rev-parse HEAD)" && \
	changes="$$(git -C $(UXQ_ROOT) --no-optional-locks status --porcelain)" && \
	if [ -n "$$changes" ]; then commit="$$commit modified"; fi && \
	touch $@ && \
	for view in $(notdir $?); do \
		grep -v "^$$view " $@ > $@.new; echo "$$view $$commit" >> $@.new; sort -o $@ $@.new; rm $@.new; \
	done
endef

# LEVEL RULES
# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).odb: $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1).%: $(call flow_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$(<D)/6_final.$$* $$@

$(HANDOFF)/$(1)/$(1).gds: $(call flow_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): \
		$(HANDOFF)/$(1)/%: $(UXQ_BUILD)/$(1)/views/%
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: \
		$(call flow_results,$(1))/6_final.odb $(HANDOFF_SCRIPTS)/spef.tcl
	mkdir -p $$(@D)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/spef.tcl RUN_LOG_NAME_STEM=6_handoff_spef_$$* \
		UXQ_RCX_RULES=$$(HANDOFF_RCX_RULES_$$*) UXQ_RCX_MODEL=$$(HANDOFF_RCX_MODEL_$$*) UXQ_HANDOFF_SPEF=$$@

# The mode's constraints are written with every sourced file in place and each port budget's
# reference resolved on the extracted layout. A second session reads the written file alone, and
# the timer's own dump of it must equal that of the source constraints. Both sessions run in
# OpenROAD on the DEF, with the flow's settings, because laypnr counts the SRAM clock pins among the
# registers whose mean arrival sets the reference, where sign-off does not.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: \
		$(HANDOFF)/$(1)/$(1).def $(UXQ_ROOT)/constraints/$(1)/%.sdc \
		$(wildcard $(UXQ_ROOT)/constraints/$(1)/*.sdc) $(HANDOFF_SDC_PROCEDURES) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		$(HANDOFF_SCRIPTS)/load.tcl $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/sdc_check.tcl
	mkdir -p $(UXQ_BUILD)/$(1)/handoff
	$$(call flow_make,$(1)) $$(HANDOFF_LIBS_$(1)) OPENROAD_EXE=$$(HANDOFF_OPENROAD) run \
		RUN_SCRIPT=$(HANDOFF_SCRIPTS)/sdc.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$$* CORNERS='$(HANDOFF_CORNERS)' \
		UXQ_HANDOFF_DEF=$(HANDOFF)/$(1)/$(1).def UXQ_HANDOFF_SOURCE=$(UXQ_ROOT)/constraints/$(1)/$$*.sdc \
		UXQ_HANDOFF_SPEF='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)' \
		UXQ_HANDOFF_SDC=$$@ UXQ_HANDOFF_DUMP=$(UXQ_BUILD)/$(1)/handoff/$$*_source.sdc
	$$(call flow_make,$(1)) $$(HANDOFF_LIBS_$(1)) OPENROAD_EXE=$$(HANDOFF_OPENROAD) run \
		RUN_SCRIPT=$(HANDOFF_SCRIPTS)/sdc_check.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_check_$$* CORNERS='$(HANDOFF_CORNERS)' \
		UXQ_HANDOFF_DEF=$(HANDOFF)/$(1)/$(1).def UXQ_HANDOFF_SDC=$$@ UXQ_HANDOFF_DUMP=$(UXQ_BUILD)/$(1)/handoff/$$*_written.sdc
	diff $(UXQ_BUILD)/$(1)/handoff/$$*_source.sdc $(UXQ_BUILD)/$(1)/handoff/$$*_written.sdc

$(HANDOFF)/$(1)/commit.txt: $(call handoff_views,$(1))
	$$(handoff_record)

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/commit.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff handoff-list
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# LISTING
# Each view with its size and commit. A level without views or record, or a view without the other,
# fails the listing.
handoff-list:
	$(PYTHON) $(HANDOFF_SCRIPTS)/list_views.py $(HANDOFF) $(HANDOFF_LEVELS)
