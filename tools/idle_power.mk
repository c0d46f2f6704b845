# IDLE POWER
# Poppy runs the harness of tests/cases/idle on both final netlists. OpenSTA then reads the dump of
# the idle window once for each slice copy and once for the top, at each corner, with the level's
# parasitics. The file also runs on its own (make -f tools/idle_power.mk). Run it with -j 4, since the
# simulation takes four threads and each power session one.
UXQ_ROOT ?= $(CURDIR)
UXQ_BUILD ?= $(UXQ_ROOT)/build
PYTHON ?= python3
STA ?= sta

IDLE_OUT ?= $(UXQ_BUILD)/idle
IDLE_PLATFORM ?= $(UXQ_BUILD)/platform/asap7
IDLE_SLICE_RESULTS ?= $(UXQ_BUILD)/uxq_slice/results/asap7/uxq_slice/base
IDLE_TOP_RESULTS ?= $(UXQ_BUILD)/uxq/results/asap7/uxq/base
IDLE_SLICE_NETLIST ?= $(IDLE_SLICE_RESULTS)/6_final.v
IDLE_SLICE_SPEF ?= $(IDLE_SLICE_RESULTS)/6_final.spef
IDLE_TOP_NETLIST ?= $(IDLE_TOP_RESULTS)/6_final.v
IDLE_TOP_SPEF ?= $(IDLE_TOP_RESULTS)/6_final.spef
IDLE_SLICE_VIEWS ?= $(UXQ_BUILD)/uxq_slice/views
IDLE_COPIES := u_slice0 u_slice1 u_slice2 u_slice3
IDLE_SCRIPT := $(UXQ_ROOT)/flow/checks/idle_power.py
IDLE_SRAMS := $(UXQ_ROOT)/tb/models/fakeram_256x64.sv $(UXQ_ROOT)/tb/models/fakeram7_2048x39.sv
IDLE_SCOPE := idle_tb/dut
IDLE_APPENDS := 4000
IDLE_WINDOW := 2000
IDLE_SIM_THREADS := 4
IDLE_SIM_TIMEOUT := 900
IDLE_POWER_TIMEOUT := 900

# Warning 1212 is the kit's own, on timing groups of output pins in the SIMPLE libraries. Any other
# warning or error fails a session.
IDLE_ALLOWED_WARNINGS := 1212

# BASELINE
# Release 1.2's block idle power in mW, measured by this check on release 1.2's build from cffccfd
# (make -j 4 -f tools/idle_power.mk idle-power UXQ_BUILD=<that build> IDLE_TOP_RESULTS=<its
# uxq/results/asap7/uxq/irq>): top's own 31.672 mW and 70.594 mW in each slice copy. The block
# must use at most a fifth of it.
IDLE_BASELINE := 314.050
IDLE_FRACTION := 0.2

# LIBRARIES
# The kit's LVT and SLVT cells at each corner. The SRAMs have one typical view, which serves both.
IDLE_NLDM = $(IDLE_PLATFORM)/lib/NLDM
idle_libs = $(wildcard $(IDLE_NLDM)/asap7sc7p5t_*_LVT_$(1)_nldm_2*) \
	$(wildcard $(IDLE_NLDM)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*) \
	$(IDLE_NLDM)/fakeram_256x64.lib $(IDLE_NLDM)/fakeram7_2048x39.lib
IDLE_VIEW_TT := uxq_slice_typical.lib
IDLE_VIEW_SS := uxq_slice_slow.lib

.PHONY: idle-power idle-power-simulation idle-power-judge

# SIMULATION
# The simulator's status is kept, so that the harness's log is judged with it.
idle-power-simulation:
	rm -rf $(IDLE_OUT)/simulation
	mkdir -p $(IDLE_OUT)/simulation
	$(PYTHON) $(IDLE_SCRIPT) prepare --out $(IDLE_OUT)/simulation --top-netlist $(IDLE_TOP_NETLIST) \
	  --slice-netlist $(IDLE_SLICE_NETLIST) --copies $(IDLE_COPIES) --models $(IDLE_PLATFORM)/verilog/stdcell \
	  --sram $(IDLE_SRAMS) --testbench $(UXQ_ROOT)/tests/cases/idle/idle_tb.sv
	cd $(IDLE_OUT)/simulation && /usr/bin/time -f "%e s wall, %M kB" -o time.txt timeout $(IDLE_SIM_TIMEOUT) \
	  poppy sim -f files.f --top idle_tb -nospecify --timescale 1ns/1ps --threads $(IDLE_SIM_THREADS) \
	  --build-threads $(IDLE_SIM_THREADS) +appends=$(IDLE_APPENDS) +window=$(IDLE_WINDOW) > sim.log 2>&1; \
	  echo $$? > status.txt
	$(PYTHON) $(IDLE_SCRIPT) simulation --out $(IDLE_OUT)/simulation --appends $(IDLE_APPENDS) \
	  --window $(IDLE_WINDOW)

# POWER SESSIONS
# $(1) level, $(2) netlist, $(3) parasitics, $(4) dump scope, $(5) corner, $(6) timing view of the slice.
# A session keeps its status beside its log, and the judge reads both.
define idle_session
	mkdir -p $(@D)
	rm -f $@ $(@:.log=.status)
	cd $(@D) && IDLE_LEVEL=$(1) IDLE_NETLIST=$(2) IDLE_SPEF=$(3) IDLE_SCOPE=$(4) IDLE_CORNER=$(5) \
	  IDLE_BLOCK_LIBERTY=$(6) IDLE_LIBERTY='$(call idle_libs,$(5))' IDLE_VCD=$(IDLE_OUT)/simulation/idle.vcd \
	  IDLE_SDC=$(UXQ_ROOT)/constraints/$(1)/func.sdc \
	  /usr/bin/time -f "%e s wall, %M kB" -o $(@:.log=.time) timeout $(IDLE_POWER_TIMEOUT) \
	  $(STA) -no_init -no_splash -threads 1 -exit $(UXQ_ROOT)/flow/checks/idle_power.tcl > $@ 2>&1; \
	  echo $$? > $(@:.log=.status)
endef

IDLE_SLICE_LOGS := $(foreach copy,$(IDLE_COPIES),$(foreach corner,TT SS,$(IDLE_OUT)/power/$(copy)-$(corner).log))
IDLE_TOP_LOGS := $(IDLE_OUT)/power/uxq-TT.log $(IDLE_OUT)/power/uxq-SS.log

$(IDLE_SLICE_LOGS): $(IDLE_OUT)/power/%.log: idle-power-simulation
	$(call idle_session,uxq_slice,$(IDLE_SLICE_NETLIST),$(IDLE_SLICE_SPEF),$(IDLE_SCOPE)/$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),)

$(IDLE_TOP_LOGS): $(IDLE_OUT)/power/uxq-%.log: idle-power-simulation
	$(call idle_session,uxq,$(IDLE_TOP_NETLIST),$(IDLE_TOP_SPEF),$(IDLE_SCOPE),$*,$(IDLE_SLICE_VIEWS)/$(IDLE_VIEW_$*))

# VERDICT
# idle-power-judge reads the logs in IDLE_OUT as they stand, as the tests of the check do.
define idle_judge
	$(PYTHON) $(IDLE_SCRIPT) judge --simulation $(IDLE_OUT)/simulation --power $(IDLE_OUT)/power \
	  --scope $(IDLE_SCOPE) --copies $(IDLE_COPIES) --appends $(IDLE_APPENDS) --window $(IDLE_WINDOW) \
	  --baseline $(IDLE_BASELINE) --fraction $(IDLE_FRACTION) --allowed-warnings $(IDLE_ALLOWED_WARNINGS)
endef

idle-power: $(IDLE_SLICE_LOGS) $(IDLE_TOP_LOGS)
	$(idle_judge)

idle-power-judge:
	$(idle_judge)
