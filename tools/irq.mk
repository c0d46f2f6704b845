# FUNCTIONAL ECO 1: CAPACITY-LIMIT INTERRUPT
# Release 1.2 changes the released top by a netlist patch on its routed database. The RTL, bench and
# constraints of release 1.1 stay as they are; eco/irq.patch is applied to a copy of them, whose design
# JSON names the copy. The patched RTL is synthesized as the reference for equivalence and for the
# cones that the patch copies.
IRQ_PATCH_FILE := eco/irq.patch
IRQ_BUILD := $(UXQ_BUILD)/irq
IRQ_SRC := $(IRQ_BUILD)/src
IRQ_SYNTH := $(IRQ_BUILD)/synth/synth.v
IRQ_NETLIST_PATCH := $(IRQ_BUILD)/patch.tcl
IRQ_RESULTS := $(UXQ_BUILD)/uxq/results/asap7/uxq/irq
IRQ_LOGS := $(UXQ_BUILD)/uxq/logs/asap7/uxq/irq
IRQ_REPORTS := $(UXQ_BUILD)/uxq/reports/asap7/uxq/irq
IRQ_SOURCES := $(TOP_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	$(wildcard constraints/uxq/*.sdc) $(wildcard tb/models/*.sv) design.json

# The sign-off configuration reads the copy under build/, so the JSON names it from there.
$(IRQ_SRC)/design.json: $(call content_stamp,irq/source,$(IRQ_PATCH_FILE) $(IRQ_SOURCES))
	rm -rf $(IRQ_SRC)
	mkdir -p $(IRQ_SRC)
	cp -r rtl tb constraints design.json $(IRQ_SRC)/
	cd $(IRQ_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(UXQ_ROOT)/$(IRQ_PATCH_FILE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + name for name in design["bench"]["files"]]; \
	  design["flow"]["sdc"] = [sys.argv[2] + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ build/irq/src/

IRQ_TOP_FILES := $(addprefix $(IRQ_SRC)/,$(TOP_FILES))

$(IRQ_SYNTH): $(IRQ_SRC)/design.json $(call content_stamp,irq/synthesis,$(SYNTH_SCRIPT)) $(SYNTH_SLICE_VIEW) \
		$(PLATFORM_STAMP)
	$(call synthesize,uxq,$(IRQ_SRC)/constraints/uxq/flow.sdc,uxq_slice,$(SYNTH_SLICE_VIEW),,$(IRQ_TOP_FILES))

# NETLIST PATCH
IRQ_REGISTERS := u_cdc.stall$$_DFF_P_ u_cdc.u_stall_sync.stage1$$_DFF_P_ u_cdc.u_stall_sync.stage2$$_DFF_P_ \
	u_apb.irq_enable$$_DFFE_PP_ u_apb.irq$$_DFF_P_

$(IRQ_NETLIST_PATCH): $(IRQ_SYNTH) $(call content_stamp,irq/patch,flow/irq/patch.py,IRQ_REGISTERS)
	$(PYTHON) flow/irq/patch.py --netlist $< --lef '$(UXQ_PLATFORM)/lef/*.lef' $(UXQ_SLICE_VIEWS)/uxq_slice.lef \
		$(foreach register,$(IRQ_REGISTERS),--register '$(register)') --output apb_irq --out $@

# LAYOUT
# The stage starts from the released top's final database and its constraints as written, and
# writes the patched, routed and filled database. The finish stage then reports it and writes its
# netlist, DEF and parasitics.
IRQ_FILL_WINDOW ?= 8
IRQ_HOLD_MARGIN ?= 14

# The netlist patch cuts four released nets: the PSLVERR and PRDATA[0] nets at their inserted gates,
# and the scan link of each chain that takes new flops. Sign-off has no figure for them, so the stage
# bounds them itself.
IRQ_REWIRED_LIMIT := 4

$(IRQ_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(IRQ_NETLIST_PATCH) \
		$(call content_stamp,irq/layout,flow/irq/layout.tcl,IRQ_FILL_WINDOW IRQ_HOLD_MARGIN IRQ_REWIRED_LIMIT)
	rm -rf $(IRQ_RESULTS) $(IRQ_LOGS) $(IRQ_REPORTS)
	mkdir -p $(IRQ_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(IRQ_RESULTS)/6_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(IRQ_RESULTS)/6_start.sdc
	$(call flow_make,uxq) FLOW_VARIANT=irq run RUN_SCRIPT=$(UXQ_ROOT)/flow/irq/layout.tcl RUN_LOG_NAME_STEM=6_irq \
		UXQ_IRQ_PATCH=$(IRQ_NETLIST_PATCH) UXQ_IRQ_SDC=$(IRQ_SRC)/constraints/uxq/flow.sdc \
		UXQ_IRQ_FILL_WINDOW=$(IRQ_FILL_WINDOW) UXQ_IRQ_HOLD_MARGIN=$(IRQ_HOLD_MARGIN) \
		UXQ_IRQ_REWIRED_LIMIT=$(IRQ_REWIRED_LIMIT)
	echo "source $(IRQ_SRC)/constraints/uxq/flow.sdc" > $(IRQ_RESULTS)/6_1_fill.sdc
	cp $(IRQ_RESULTS)/6_1_fill.sdc $(IRQ_RESULTS)/6_final.sdc

$(IRQ_RESULTS)/6_final.odb: $(IRQ_RESULTS)/6_1_fill.odb
	$(call flow_make,uxq) FLOW_VARIANT=irq do-6_report
	! grep -HE '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(IRQ_LOGS)/*.log

$(IRQ_RESULTS)/6_final.gds: $(IRQ_RESULTS)/6_final.odb $(UXQ_SLICE_VIEWS)/uxq_slice.gds
	$(call flow_make,uxq) FLOW_VARIANT=irq do-gds

.PHONY: irq-source irq-synth irq-layout irq-final irq-gds
irq-source: $(IRQ_SRC)/design.json
irq-synth: $(IRQ_SYNTH)
irq-layout: $(IRQ_RESULTS)/6_1_fill.odb
irq-final: $(IRQ_RESULTS)/6_final.odb
irq-gds: $(IRQ_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as the released levels are proved.
IRQ_EQCHECK := $(IRQ_BUILD)/eqcheck

.PHONY: equivalence-irq
equivalence-irq: $(IRQ_RESULTS)/6_final.odb $(IRQ_SYNTH) $(EQCHECK_JOB) tools/strip_ports.py
	rm -rf $(IRQ_EQCHECK)
	mkdir -p $(IRQ_EQCHECK)/in
	gatesyn ref --top uxq $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(EQCHECK_BOXES_uxq) --remove-port scan_out \
	  --findings $(IRQ_EQCHECK)/in/ref.found -o $(IRQ_EQCHECK)/in/ref.v $(IRQ_TOP_FILES) \
	  > $(IRQ_EQCHECK)/ref.log 2>&1 || (tail -n 20 $(IRQ_EQCHECK)/ref.log; exit 1)
	python3 tools/strip_ports.py $(IRQ_RESULTS)/6_final.v $(IRQ_EQCHECK)/in/net.v --top uxq --port scan_out
	cp -r $(IRQ_BUILD)/synth/stages $(IRQ_EQCHECK)/in/stages
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(IRQ_EQCHECK)/in/ref.found; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|uxq|g" -e "s|@CLOCKS@|$(EQCHECK_CLOCKS_uxq)|" -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE_uxq)|" \
	  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBERTY@|$(subst $(eval) ,$(eqcheck_comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(realpath $(lib))'))|" \
	  $(EQCHECK_JOB) > $(IRQ_EQCHECK)/job.yaml
	cd $$(realpath $(IRQ_EQCHECK)) && /usr/bin/time -f "%e s wall, %M kB" -o time.txt eqcheck --config job.yaml > run.log 2>&1 \
	  || (grep -E 'Verdict|difference|why' run.log | tail -n 5; exit 1)
	grep Verdict $$(realpath $(IRQ_EQCHECK))/run.log | tail -n 1

# ROUTED CHECK
# The stage stops on unrouted nets and negative slack itself. The router's report must be empty.
.PHONY: route-check-irq
route-check-irq: $(IRQ_RESULTS)/6_1_fill.odb
	test -f $(IRQ_REPORTS)/6_irq_drc.rpt
	test ! -s $(IRQ_REPORTS)/6_irq_drc.rpt || (head -n 20 $(IRQ_REPORTS)/6_irq_drc.rpt; exit 1)

# OWN CHECKS ON THE ECO
# The checks of the released top, on the ECO's final files. The reset check adds apb_irq to the
# top's control outputs.
IRQ_CHECKS := $(CHECKS_BUILD)/irq
IRQ_CONTROL_OUTPUTS := arr_ready$(check_comma)rcv_ready$(check_comma)res_valid$(check_comma)apb_pready$(check_comma)apb_pslverr$(check_comma)apb_irq
IRQ_FLAT := FLAT_OUT=$(IRQ_BUILD)/flat FLAT_TOP_NETLIST=$(IRQ_RESULTS)/6_final.v FLAT_TOP_SPEF=$(IRQ_RESULTS)/6_final.spef \
	FLAT_SDC_uxq_func=$(IRQ_SRC)/constraints/uxq/func.sdc FLAT_SDC_uxq_shift=$(IRQ_SRC)/constraints/uxq/shift.sdc

.PHONY: scan-shift-irq reset-unknowns-irq utilization-irq vt-share-irq flat-timing-irq flat-clock-irq check-release-irq
scan-shift-irq: $(CHECK_PLATFORM)
	$(call check_simulate,scan_shift,$(IRQ_CHECKS)/scan_shift,scan_shift_tb,\
	  --top uxq --netlist $(IRQ_RESULTS)/6_final.v $(CHECK_BLOCK_uxq))

reset-unknowns-irq: $(CHECK_PLATFORM)
	$(call check_simulate,reset_unknowns,$(IRQ_CHECKS)/reset_unknowns,reset_unknowns_tb,\
	  --top uxq --netlist $(IRQ_RESULTS)/6_final.v $(CHECK_BLOCK_uxq) --outputs $(IRQ_CONTROL_OUTPUTS))

utilization-irq: $(CHECK_PLATFORM)
	$(call check_core,$(IRQ_RESULTS)/6_final.odb,$(IRQ_CHECKS)/utilization/core.txt)
	$(PYTHON) $(UXQ_ROOT)/flow/checks/utilization.py uxq --def $(IRQ_RESULTS)/6_final.def \
	  --lef $(CHECK_LEFS) $(CHECK_BLOCK_LEF_uxq) --core $(IRQ_CHECKS)/utilization/core.txt

vt-share-irq:
	$(PYTHON) $(UXQ_ROOT)/flow/checks/vt_share.py uxq --netlist final=$(IRQ_RESULTS)/6_final.v synthesized=$(IRQ_SYNTH)

flat-timing-irq flat-clock-irq: flat-%-irq:
	$(MAKE) --no-print-directory flat-$* $(IRQ_FLAT)

check-release-irq:
	$(PYTHON) flow/setup/check_release.py --copy $(UXQ_BUILD)/platform/asap7 $(IRQ_SYNTH) $(IRQ_RESULTS)/6_final.def

# CONTINUOUS INTEGRATION
# The ECO through detailed routing and its proof, after the released top is finished.
.PHONY: ci-irq
ci-irq: $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -o $< route-check-irq equivalence-irq

# VIEWS AND HAND-OFF
# Release 1.2's views of the top, written as release 1.1's are, one corner a session from the
# patched view constraints, and handed off in their own folder beside release 1.1's.
IRQ_VIEWS := $(IRQ_BUILD)/views
IRQ_VIEW_FILES := $(addprefix $(IRQ_VIEWS)/uxq,.lef _slow.lib _typical.lib _fast.lib)
IRQ_HANDOFF := $(HANDOFF)/uxq-1.2
IRQ_HANDOFF_VIEWS := $(addprefix $(IRQ_HANDOFF)/uxq,.odb .def .gds .v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$(IRQ_VIEW_FILES) &: $(IRQ_RESULTS)/6_final.odb $(call content_stamp,irq/views,flow/scripts/views.tcl)
	mkdir -p $(IRQ_VIEWS)
	echo "source $(IRQ_SRC)/constraints/uxq/views.sdc" > $(IRQ_RESULTS)/6_final_views.sdc
	$(foreach corner,slow typical fast,$(call flow_make,uxq) FLOW_VARIANT=irq $(TOP_TYPICAL_LIBS) run \
		RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=6_final_views_$(corner) CORNERS=$(corner) \
		UXQ_VIEW_STAGE=6_final UXQ_VIEW_FOLDER=$(IRQ_VIEWS) &&) true

$(addprefix $(IRQ_HANDOFF)/uxq,.odb .def .gds .v): $(IRQ_HANDOFF)/uxq.%: $(IRQ_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(IRQ_RESULTS)/6_final.$* $@

$(IRQ_HANDOFF)/uxq.lef $(foreach corner,$(HANDOFF_CORNERS),$(IRQ_HANDOFF)/uxq_$(corner).lib): $(IRQ_HANDOFF)/%: $(IRQ_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(IRQ_HANDOFF)/uxq_$(corner).spef): $(IRQ_HANDOFF)/uxq_%.spef: \
		$(IRQ_RESULTS)/6_final.odb $(HANDOFF_SCRIPTS)/spef.tcl
	mkdir -p $(@D)
	$(call flow_make,uxq) FLOW_VARIANT=irq run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/spef.tcl RUN_LOG_NAME_STEM=6_handoff_spef_$* \
		UXQ_RCX_RULES=$(HANDOFF_RCX_RULES_$*) UXQ_RCX_MODEL=$(HANDOFF_RCX_MODEL_$*) UXQ_HANDOFF_SPEF=$@

$(foreach mode,$(HANDOFF_MODES),$(IRQ_HANDOFF)/uxq_$(mode).sdc): $(IRQ_HANDOFF)/uxq_%.sdc: \
		$(IRQ_HANDOFF)/uxq.def $(IRQ_SRC)/design.json $(HANDOFF_SDC_PROCEDURES) \
		$(foreach corner,$(HANDOFF_CORNERS),$(IRQ_HANDOFF)/uxq_$(corner).spef) \
		$(HANDOFF_SCRIPTS)/load.tcl $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/sdc_check.tcl
	mkdir -p $(IRQ_BUILD)/handoff
	$(call flow_make,uxq) FLOW_VARIANT=irq $(HANDOFF_LIBS_uxq) OPENROAD_EXE=$(HANDOFF_OPENROAD) run \
		RUN_SCRIPT=$(HANDOFF_SCRIPTS)/sdc.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$* CORNERS='$(HANDOFF_CORNERS)' \
		UXQ_HANDOFF_DEF=$(IRQ_HANDOFF)/uxq.def UXQ_HANDOFF_SOURCE=$(IRQ_SRC)/constraints/uxq/$*.sdc \
		UXQ_HANDOFF_SPEF='$(foreach corner,$(HANDOFF_CORNERS),$(IRQ_HANDOFF)/uxq_$(corner).spef)' \
		UXQ_HANDOFF_SDC=$@ UXQ_HANDOFF_DUMP=$(IRQ_BUILD)/handoff/$*_source.sdc
	$(call flow_make,uxq) FLOW_VARIANT=irq $(HANDOFF_LIBS_uxq) OPENROAD_EXE=$(HANDOFF_OPENROAD) run \
		RUN_SCRIPT=$(HANDOFF_SCRIPTS)/sdc_check.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_check_$* CORNERS='$(HANDOFF_CORNERS)' \
		UXQ_HANDOFF_DEF=$(IRQ_HANDOFF)/uxq.def UXQ_HANDOFF_SDC=$@ UXQ_HANDOFF_DUMP=$(IRQ_BUILD)/handoff/$*_written.sdc
	diff $(IRQ_BUILD)/handoff/$*_source.sdc $(IRQ_BUILD)/handoff/$*_written.sdc

$(IRQ_HANDOFF)/commit.txt: $(IRQ_HANDOFF_VIEWS)
	$(handoff_record)

.PHONY: handoff-irq handoff-list-irq
handoff-irq: $(IRQ_HANDOFF)/commit.txt
handoff: handoff-irq

handoff-list-irq:
	$(PYTHON) $(HANDOFF_SCRIPTS)/list_views.py $(HANDOFF) $(HANDOFF_LEVELS) uxq-1.2
