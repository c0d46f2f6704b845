# LAYOUT STAGES
UXQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UXQ_BUILD := $(UXQ_ROOT)/build
export UXQ_ROOT UXQ_BUILD

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_CORES ?= 6
PYTHON ?= python3

export UXQ_PLATFORM := $(UXQ_BUILD)/platform/asap7
export UXQ_SLICE_NETLIST ?= $(UXQ_BUILD)/uxq_slice/synth/synth.v
export UXQ_NETLIST ?= $(UXQ_BUILD)/uxq/synth/synth.v
export UXQ_SLICE_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/flow.sdc
export UXQ_SLICE_VIEW_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/views.sdc
export UXQ_SDC ?= $(UXQ_ROOT)/constraints/uxq/flow.sdc
UXQ_SLICE_FUNC_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/func.sdc
UXQ_FUNC_SDC ?= $(UXQ_ROOT)/constraints/uxq/func.sdc
export UXQ_SLICE_VIEWS := $(UXQ_BUILD)/uxq_slice/views

# The stock make flow runs each stage with laypnr as its OpenROAD. Rules here call its do- steps,
# which skip its own dependency checks, so that only these rules decide what is out of date.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(UXQ_ROOT)/flow/$(1)/config.mk WORK_HOME=$(UXQ_BUILD)/$(1) \
	PLATFORM_DIR=$(UXQ_PLATFORM) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES)
flow_results = $(UXQ_BUILD)/$(1)/results/asap7/$(1)/base

define place_reports
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report UXQ_REPORT_MODE=flow
	echo "source $(2)" > $(call flow_results,$(1))/3_place_func.sdc
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report_func UXQ_REPORT_MODE=func
endef

SLICE_RESULTS := $(call flow_results,uxq_slice)
TOP_RESULTS := $(call flow_results,uxq)
HOOKS := $(addprefix $(UXQ_ROOT)/flow/scripts/,floorplan_data.tcl pins.tcl macros.tcl tapcell.tcl \
	scan_swap.tcl pdn_slice.tcl pdn_top.tcl set_rc.tcl)
PLATFORM_LEFS = $(wildcard $(UXQ_PLATFORM)/lef/*.lef)

# FLOORPLAN DATA
# The generators run every time and leave their files alone when nothing changed, because the
# netlist and cell area can be switched from the command line.
$(UXQ_BUILD)/uxq_slice/floorplan/floorplan.dict: $(UXQ_ROOT)/flow/floorplan/uxq_slice.py \
		$(UXQ_ROOT)/flow/floorplan/geometry.py $(UXQ_SLICE_NETLIST) $(UXQ_PLATFORM)/config.mk FORCE
	$(PYTHON) $< --lef $(PLATFORM_LEFS) --netlist $(UXQ_SLICE_NETLIST) \
		$(if $(UXQ_SLICE_CELL_AREA),--cell-area $(UXQ_SLICE_CELL_AREA)) --out $(@D)

$(UXQ_BUILD)/uxq/floorplan/floorplan.dict: $(UXQ_ROOT)/flow/floorplan/uxq.py \
		$(UXQ_ROOT)/flow/floorplan/geometry.py $(UXQ_NETLIST) $(UXQ_SLICE_VIEWS)/uxq_slice.lef FORCE
	$(PYTHON) $< --lef $(PLATFORM_LEFS) $(UXQ_SLICE_VIEWS)/uxq_slice.lef --netlist $(UXQ_NETLIST) \
		$(if $(UXQ_CELL_AREA),--cell-area $(UXQ_CELL_AREA)) --out $(@D)

# CONSTRAINTS
# The flow copies its SDC into the results, where a file that sources its neighbours finds none, so it
# gets a one-line file that sources the constraints where they stand. It is rewritten only when the
# path changes.
$(UXQ_BUILD)/%/floorplan/constraints.sdc: FORCE
	mkdir -p $(@D)
	echo "source $(if $(filter uxq_slice,$*),$(UXQ_SLICE_SDC),$(UXQ_SDC))" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# SLICE
$(SLICE_RESULTS)/2_floorplan.odb: $(UXQ_SLICE_NETLIST) $(UXQ_BUILD)/uxq_slice/floorplan/floorplan.dict \
		$(UXQ_BUILD)/uxq_slice/floorplan/constraints.sdc $(wildcard $(dir $(UXQ_SLICE_SDC))*.sdc) \
		$(UXQ_ROOT)/flow/uxq_slice/config.mk $(HOOKS)
	$(call flow_make,uxq_slice) do-yosys do-1_synth do-floorplan

# The placed block is reported under the flow's constraints and under the functional mode's.
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(call flow_make,uxq_slice) do-place
	$(call place_reports,uxq_slice,$(UXQ_SLICE_FUNC_SDC))

# Each corner's view is written in a session of its own, from the constraints without driving cells,
# so that no view takes another corner's clock-to-output or the clock port's driver.
$(UXQ_SLICE_VIEWS)/uxq_slice.lef: $(SLICE_RESULTS)/3_place.odb $(UXQ_SLICE_VIEW_SDC)
	mkdir -p $(UXQ_SLICE_VIEWS)
	echo "source $(UXQ_SLICE_VIEW_SDC)" > $(SLICE_RESULTS)/3_place_views.sdc
	$(foreach corner,slow typical fast,$(call flow_make,uxq_slice) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/views.tcl \
		RUN_LOG_NAME_STEM=3_views_$(corner) CORNERS=$(corner) &&) true

# TOP
$(TOP_RESULTS)/2_floorplan.odb: $(UXQ_NETLIST) $(UXQ_BUILD)/uxq/floorplan/floorplan.dict \
		$(UXQ_BUILD)/uxq/floorplan/constraints.sdc $(wildcard $(dir $(UXQ_SDC))*.sdc) \
		$(UXQ_ROOT)/flow/uxq/config.mk $(HOOKS) $(UXQ_SLICE_VIEWS)/uxq_slice.lef
	$(call flow_make,uxq) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call flow_make,uxq) do-place
	$(call place_reports,uxq,$(UXQ_FUNC_SDC))

.PHONY: uxq_slice-reports uxq-reports
uxq_slice-reports: $(SLICE_RESULTS)/3_place.odb
	$(call place_reports,uxq_slice,$(UXQ_SLICE_FUNC_SDC))
uxq-reports: $(TOP_RESULTS)/3_place.odb
	$(call place_reports,uxq,$(UXQ_FUNC_SDC))

.PHONY: uxq_slice-floorplan uxq_slice-place uxq_slice-views uxq-floorplan uxq-place
uxq_slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
uxq_slice-place: $(SLICE_RESULTS)/3_place.odb
uxq_slice-views: $(UXQ_SLICE_VIEWS)/uxq_slice.lef
uxq-floorplan: $(TOP_RESULTS)/2_floorplan.odb
uxq-place: $(TOP_RESULTS)/3_place.odb
