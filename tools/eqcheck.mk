# EQUIVALENCE
# eqcheck proves the last netlist of each level equal to the RTL. It refuses paths through a link and inputs in
# its working folder, so each job runs in the real build folder, with its inputs one folder below.
EQUIVALENCE_THREADS := 4
EQCHECK_JOB := tools/eqcheck.yaml
EQCHECK_NETLIST_uxq_slice ?= $(UXQ_BUILD)/uxq_slice/synth/synth.v
EQCHECK_NETLIST_uxq ?= $(UXQ_BUILD)/uxq/synth/synth.v
EQCHECK_DESIGN_uxq_slice := designs/uxq_slice.json
EQCHECK_DESIGN_uxq := design.json
EQCHECK_CLOCKS_uxq_slice := 'clk'
EQCHECK_CLOCKS_uxq := 'clk', 'apb_pclk'
EQCHECK_BOXES_uxq := --blackbox uxq_slice

# Glitches and crossings are left to sign-off, since the job looks for them under one clock only.
EQCHECK_CONTROL_RULE_uxq_slice := on
EQCHECK_CONTROL_RULE_uxq := off

EQCHECK_NLDM := $(SYNTH_PLATFORM)/lib/NLDM
EQCHECK_LIBERTY := $(foreach vt,LVT SLVT,\
  $(EQCHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQCHECK_NLDM)/fakeram_256x64.lib $(EQCHECK_NLDM)/fakeram7_2048x39.lib
eqcheck_comma := ,

# Scan outputs carry the chains only in the netlist, so both sides lose them. The job names x as don't care
# where the reference holds one.
define eqcheck_level
	rm -rf $(UXQ_BUILD)/$(1)/eqcheck$(2)
	mkdir -p $(UXQ_BUILD)/$(1)/eqcheck$(2)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(EQCHECK_BOXES_$(1)) --remove-port scan_out \
	  --findings $(UXQ_BUILD)/$(1)/eqcheck$(2)/in/ref.found -o $(UXQ_BUILD)/$(1)/eqcheck$(2)/in/ref.v $(call design_files,$(EQCHECK_DESIGN_$(1))) \
	  > $(UXQ_BUILD)/$(1)/eqcheck$(2)/ref.log 2>&1 || (tail -n 20 $(UXQ_BUILD)/$(1)/eqcheck$(2)/ref.log; exit 1)
	python3 tools/strip_ports.py $(if $(2),$(EQCHECK_ROUTED_$(1)),$(EQCHECK_NETLIST_$(1))) $(UXQ_BUILD)/$(1)/eqcheck$(2)/in/net.v --top $(1) --port scan_out --bypass "scan_lockup_[0-9]+_[0-9]+"
	cp -r $(UXQ_BUILD)/$(1)/synth/stages $(UXQ_BUILD)/$(1)/eqcheck$(2)/in/stages
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(UXQ_BUILD)/$(1)/eqcheck$(2)/in/ref.found; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(EQCHECK_CLOCKS_$(1))|" -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE_$(1))|" \
	  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBERTY@|$(subst $(eval) ,$(eqcheck_comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(realpath $(lib))'))|" \
	  $(EQCHECK_JOB) > $(UXQ_BUILD)/$(1)/eqcheck$(2)/job.yaml
	cd $$(realpath $(UXQ_BUILD))/$(1)/eqcheck$(2) && /usr/bin/time -f "%e s wall, %M kB" -o time.txt eqcheck --config job.yaml > run.log 2>&1 \
	  || (grep -E 'Verdict|difference|why' run.log | tail -n 5; exit 1)
	grep Verdict $$(realpath $(UXQ_BUILD))/$(1)/eqcheck$(2)/run.log | tail -n 1
endef

# The targets are named after the step, so that nothing outside this folder names the tool.
.PHONY: equivalence equivalence-uxq_slice equivalence-uxq
equivalence: equivalence-uxq_slice equivalence-uxq

equivalence-uxq_slice: $(EQCHECK_NETLIST_uxq_slice) $(UXQ_BUILD)/uxq_slice/synth/synth.v $(EQCHECK_JOB) tools/strip_ports.py
	$(call eqcheck_level,uxq_slice)

equivalence-uxq: $(EQCHECK_NETLIST_uxq) $(UXQ_BUILD)/uxq/synth/synth.v $(EQCHECK_JOB) tools/strip_ports.py
	$(call eqcheck_level,uxq)

# ROUTED NETLISTS
# The final netlist of each level against the RTL, with scan held off as above. Physical cells are
# already left out of the netlist that the finish stage writes.
EQCHECK_ROUTED_uxq_slice := $(UXQ_BUILD)/uxq_slice/results/asap7/uxq_slice/base/6_final.v
EQCHECK_ROUTED_uxq := $(UXQ_BUILD)/uxq/results/asap7/uxq/base/6_final.v

.PHONY: equivalence-routed equivalence-routed-uxq_slice equivalence-routed-uxq
equivalence-routed: equivalence-routed-uxq_slice equivalence-routed-uxq

equivalence-routed-uxq_slice: $(EQCHECK_ROUTED_uxq_slice) $(EQCHECK_JOB) tools/strip_ports.py
	$(call eqcheck_level,uxq_slice,-routed)

equivalence-routed-uxq: $(EQCHECK_ROUTED_uxq) $(EQCHECK_JOB) tools/strip_ports.py
	$(call eqcheck_level,uxq,-routed)
