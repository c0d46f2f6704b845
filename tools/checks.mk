# PROJECT CHECKS ON THE FINAL LAYOUTS
# Poppy runs the simulations in four states from an all-unknown start, with the kit's cell models and
# no timing, and laypnr reads the core box from the finished database. The file also runs on its own
# (make -f tools/checks.mk), as the tests of the checks do.
UXQ_ROOT ?= $(CURDIR)
UXQ_BUILD ?= $(UXQ_ROOT)/build
PYTHON ?= python3
LAYPNR ?= /usr/local/bin/laypnr

.SECONDEXPANSION:
check_comma := ,
CHECKS_BUILD := $(UXQ_BUILD)/checks
CHECK_THREADS := 2
CHECK_SIM_TIMEOUT := 600
CHECK_PLATFORM := $(UXQ_BUILD)/platform/asap7/config.mk
CHECK_MODELS := $(UXQ_BUILD)/platform/asap7/verilog/stdcell
CHECK_LEFS = $(wildcard $(UXQ_BUILD)/platform/asap7/lef/*.lef)
CHECK_SRAMS := $(UXQ_ROOT)/tb/models/fakeram_256x64.sv $(UXQ_ROOT)/tb/models/fakeram7_2048x39.sv
CHECK_CASES := $(UXQ_ROOT)/tests/cases/checks

check_results = $(UXQ_BUILD)/$(1)/results/asap7/$(1)/base
CHECK_SLICE_NETLIST := $(call check_results,uxq_slice)/6_final.v

# The top instantiates the slice as a block, which the slice's own final netlist fills in. Files
# that have rules of their own (databases, views, synthesized netlists) are read by name and are no
# prerequisites, since those rules would rebuild a level whose earlier stages are newer.
CHECK_NETLISTS_uxq_slice := $(call check_results,uxq_slice)/6_final.v
CHECK_NETLISTS_uxq := $(call check_results,uxq)/6_final.v $(CHECK_SLICE_NETLIST)
CHECK_BLOCK_uxq_slice :=
CHECK_BLOCK_uxq := --block $(CHECK_SLICE_NETLIST) uxq_slice
CHECK_BLOCK_LEF_uxq := $(UXQ_BUILD)/uxq_slice/views/uxq_slice.lef

# A missing final file stops the check with its name. The main Makefile's own rules for the
# platform come first where it includes this file.
%/6_final.v %/6_final.def:
	@echo "$@ is missing: the level has not been finished"
	@exit 1

%/platform/asap7/config.mk:
	@echo "$@ is missing: make platform writes the released copy of the kit"
	@exit 1

.PHONY: final-checks
final-checks: $(foreach level,uxq_slice uxq,scan-shift-$(level) reset-unknowns-$(level) utilization-$(level) vt-share-$(level))

# SIMULATION
# Arguments: check script, folder, testbench module, preparation arguments. The simulator's status is
# kept, so that the script can fail a crash or a time-out with the rest of its report.
define check_simulate
	rm -rf $(2)
	mkdir -p $(2)
	$(PYTHON) $(UXQ_ROOT)/flow/checks/$(1).py prepare --out $(2) --models $(CHECK_MODELS) --sram $(CHECK_SRAMS) $(4)
	cd $(2) && /usr/bin/time -f "%e s wall, %M kB" -o time.txt timeout $(CHECK_SIM_TIMEOUT) \
	  poppy sim -f files.f --top $(3) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) > sim.log 2>&1; echo $$? > status.txt
	$(PYTHON) $(UXQ_ROOT)/flow/checks/$(1).py judge --out $(2) --log $(2)/sim.log --status $$(cat $(2)/status.txt)
endef

# SCAN SHIFT
.PHONY: scan-shift-uxq_slice scan-shift-uxq
scan-shift-uxq_slice scan-shift-uxq: scan-shift-%: $$(CHECK_NETLISTS_$$*) $(CHECK_PLATFORM)
	$(call check_simulate,scan_shift,$(CHECKS_BUILD)/$*/scan_shift,scan_shift_tb,\
	  --top $* --netlist $(call check_results,$*)/6_final.v $(CHECK_BLOCK_$*))

# RESET
.PHONY: reset-unknowns-uxq_slice reset-unknowns-uxq
reset-unknowns-uxq_slice reset-unknowns-uxq: reset-unknowns-%: $$(CHECK_NETLISTS_$$*) $(CHECK_PLATFORM)
	$(call check_simulate,reset_unknowns,$(CHECKS_BUILD)/$*/reset_unknowns,reset_unknowns_tb,\
	  --top $* --netlist $(call check_results,$*)/6_final.v $(CHECK_BLOCK_$*))

# UTILIZATION
define check_core
	mkdir -p $(dir $(2))
	cd $(dir $(2)) && CHECK_LAYOUT=$(1) CHECK_CORE=$(2) $(3) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) \
	  -exit $(UXQ_ROOT)/flow/checks/core_area.tcl > $(2).log 2>&1 || (tail -n 5 $(2).log; exit 1)
endef

.PHONY: utilization-uxq_slice utilization-uxq
utilization-uxq_slice utilization-uxq: utilization-%: $$(call check_results,$$*)/6_final.def $(CHECK_PLATFORM)
	$(call check_core,$(call check_results,$*)/6_final.odb,$(CHECKS_BUILD)/$*/utilization/core.txt)
	$(PYTHON) $(UXQ_ROOT)/flow/checks/utilization.py $* --def $(call check_results,$*)/6_final.def \
	  --lef $(CHECK_LEFS) $(CHECK_BLOCK_LEF_$*) --core $(CHECKS_BUILD)/$*/utilization/core.txt

# SLVT SHARE
.PHONY: vt-share-uxq_slice vt-share-uxq
vt-share-uxq_slice vt-share-uxq: vt-share-%: $$(call check_results,$$*)/6_final.v
	$(PYTHON) $(UXQ_ROOT)/flow/checks/vt_share.py $* --netlist final=$(call check_results,$*)/6_final.v \
	  synthesized=$(UXQ_BUILD)/$*/synth/synth.v

# CHECKS ON BAD INPUTS
# Small netlists and layouts under tests/cases/checks, each run like a level. The tests expect the
# faulty ones to fail.
CHECK_SCAN_CASES := $(addprefix scan-shift-case-,scan_good scan_swapped scan_cut scan_loop scan_enable_tied \
  scan_latch scan_latch_ends scan_latch_stray scan_latch_fork scan_latch_load)
.PHONY: $(CHECK_SCAN_CASES)
$(CHECK_SCAN_CASES): scan-shift-case-%: $(CHECK_CASES)/%.v $(CHECK_PLATFORM)
	$(call check_simulate,scan_shift,$(CHECKS_BUILD)/cases/$*,scan_shift_tb,--top scan_case --netlist $<)

CHECK_RESET_CASES := $(addprefix reset-unknowns-case-,reset_good reset_cut)
.PHONY: $(CHECK_RESET_CASES)
$(CHECK_RESET_CASES): reset-unknowns-case-%: $(CHECK_CASES)/%.v $(CHECK_PLATFORM)
	$(call check_simulate,reset_unknowns,$(CHECKS_BUILD)/cases/$*,reset_unknowns_tb,\
	  --top reset_case --netlist $< --outputs ready$(check_comma)busy)

# These cases are named uxq and judged on the top's own list of control outputs.
CHECK_RESET_TOP_CASES := $(addprefix reset-unknowns-case-,reset_irq_good reset_irq_unknown)
.PHONY: $(CHECK_RESET_TOP_CASES)
$(CHECK_RESET_TOP_CASES): reset-unknowns-case-%: $(CHECK_CASES)/%.v $(CHECK_PLATFORM)
	$(call check_simulate,reset_unknowns,$(CHECKS_BUILD)/cases/$*,reset_unknowns_tb,--top uxq --netlist $<)

CHECK_UTILIZATION_CASES := $(addprefix utilization-case-,on_target sparse)
.PHONY: $(CHECK_UTILIZATION_CASES)
$(CHECK_UTILIZATION_CASES): utilization-case-%: $(CHECK_CASES)/%.def $(CHECK_PLATFORM)
	$(call check_core,$<,$(CHECKS_BUILD)/cases/$*/core.txt,CHECK_LEFS="$(CHECK_LEFS)")
	$(PYTHON) $(UXQ_ROOT)/flow/checks/utilization.py uxq_slice --def $< --lef $(CHECK_LEFS) \
	  --core $(CHECKS_BUILD)/cases/$*/core.txt

# The scan layouts carry their flow settings and outline in one file each, and are checked as slices.
CHECK_FLOORPLAN_CASES := $(addprefix floorplan-case-,scan_latch scan_latch_ends scan_latch_stray scan_latch_fork \
  scan_latch_load scan_latch_clock scan_latch_high)
.PHONY: $(CHECK_FLOORPLAN_CASES)
$(CHECK_FLOORPLAN_CASES): floorplan-case-%: $(CHECK_CASES)/%.def $(CHECK_CASES)/%.mk $(CHECK_PLATFORM)
	$(PYTHON) $(UXQ_ROOT)/flow/checks/floorplan_check.py uxq_slice --def $< --config $(CHECK_CASES)/$*.mk \
	  --outline $(CHECK_CASES)/$*.mk --lef $(CHECK_LEFS)

CHECK_VT_CASES := vt-share-case-slvt_heavy
.PHONY: $(CHECK_VT_CASES)
$(CHECK_VT_CASES): vt-share-case-%: $(CHECK_CASES)/%.v
	$(PYTHON) $(UXQ_ROOT)/flow/checks/vt_share.py vt_case --netlist final=$<

# HOLD BUFFERS
# Hold buffers still in the final netlist, taken from the records of each repair that the flow framed.
# The bars are half of release 1.3's counts (8,577 in the slice and 9,245 at the top).
HOLD_CELLS_MAX_uxq_slice := 4288
HOLD_CELLS_MAX_uxq := 4622

.PHONY: hold-cells-uxq_slice hold-cells-uxq
hold-cells-uxq_slice hold-cells-uxq: hold-cells-%: $$(call check_results,$$*)/6_final.v
	$(PYTHON) $(UXQ_ROOT)/tools/hold_cells.py $* $(call check_results,$*) $(UXQ_BUILD)/$*/logs/asap7/$*/base \
	  $(call check_results,$*)/6_final.v --max $(HOLD_CELLS_MAX_$*) --report $(UXQ_BUILD)/$*/hold_cells.rpt \
	  --list $(UXQ_BUILD)/$*/hold_cells.txt

# HOLD BUFFER TRACE
# Each counted hold buffer is traced to the worst hold path through it at FF, in both modes, on the
# hand-off's fast parasitics where they exist and on the router's extraction otherwise.
TRACE_NLDM = $(UXQ_BUILD)/platform/asap7/lib/NLDM
TRACE_CELL_LIBS = $(wildcard $(TRACE_NLDM)/asap7sc7p5t_*_LVT_FF_nldm_2*) \
	$(wildcard $(TRACE_NLDM)/asap7sc7p5t_*_SLVT_FF_nldm_2*)
TRACE_LIBS_uxq_slice = $(TRACE_CELL_LIBS) $(TRACE_NLDM)/fakeram_256x64.lib
TRACE_LIBS_uxq = $(TRACE_CELL_LIBS) $(TRACE_NLDM)/fakeram7_2048x39.lib $(UXQ_BUILD)/uxq_slice/views/uxq_slice_fast.lib

.PHONY: hold-trace-uxq_slice hold-trace-uxq
hold-trace-uxq_slice hold-trace-uxq: hold-trace-%: $$(call check_results,$$*)/6_final.def $(CHECK_PLATFORM)
	@test -s $(UXQ_BUILD)/$*/hold_cells.txt || { echo "no list of hold buffers: make hold-cells-$* writes it"; exit 1; }
	mkdir -p $(UXQ_BUILD)/$*/hold_trace
	for mode in shift func; do \
	  TRACE_LEVEL=$* TRACE_MODE=$$mode TRACE_OUT=$(UXQ_BUILD)/$*/hold_trace \
	  TRACE_DB=$(call check_results,$*)/6_final.odb \
	  TRACE_LIBS='$(TRACE_LIBS_$*)' TRACE_SPEF='$(wildcard $(UXQ_BUILD)/handoff/$*/$*_fast.spef)' \
	  TRACE_RCX=$(UXQ_BUILD)/platform/asap7/rcx_patterns.rules TRACE_SDC=$(UXQ_ROOT)/constraints/$*/$$mode.sdc \
	  TRACE_CELLS=$(UXQ_BUILD)/$*/hold_cells.txt $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	    $(UXQ_ROOT)/tools/hold_trace.tcl > $(UXQ_BUILD)/$*/hold_trace/$$mode.log 2>&1 || \
	    { tail -n 20 $(UXQ_BUILD)/$*/hold_trace/$$mode.log; exit 1; }; \
	done
	$(PYTHON) $(UXQ_ROOT)/tools/hold_trace.py $* $(UXQ_BUILD)/$*/hold_trace --report $(UXQ_BUILD)/$*/hold_trace.rpt
