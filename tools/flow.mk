# LAYOUT STAGES
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_CORES ?= 6
PYTHON ?= python3

export UXQ_ROOT UXQ_BUILD
export UXQ_PLATFORM := $(UXQ_BUILD)/platform/asap7
export UXQ_SLICE_NETLIST ?= $(UXQ_BUILD)/uxq_slice/synth/synth.v
export UXQ_NETLIST ?= $(UXQ_BUILD)/uxq/synth/synth.v
export UXQ_SLICE_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/flow.sdc
export UXQ_SLICE_VIEW_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/views.sdc
export UXQ_SDC ?= $(UXQ_ROOT)/constraints/uxq/flow.sdc
UXQ_SLICE_FUNC_SDC ?= $(UXQ_ROOT)/constraints/uxq_slice/func.sdc
UXQ_FUNC_SDC ?= $(UXQ_ROOT)/constraints/uxq/func.sdc
export UXQ_SLICE_VIEWS := $(UXQ_BUILD)/uxq_slice/views
SLICE_VIEW_FILES := $(addprefix $(UXQ_SLICE_VIEWS)/uxq_slice,.lef _slow.lib _typical.lib _fast.lib)

# The stock make flow runs each stage with laypnr as its OpenROAD. Rules here call its do- steps,
# which skip its own dependency checks, so that only these rules decide what is out of date. The
# steps of one call must run in order, also under make -j, so each call takes -j 1.
flow_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(UXQ_ROOT)/flow/$(1)/config.mk WORK_HOME=$(UXQ_BUILD)/$(1) \
	PLATFORM_DIR=$(UXQ_PLATFORM) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES)
flow_results = $(UXQ_BUILD)/$(1)/results/asap7/$(1)/base
flow_logs = $(UXQ_BUILD)/$(1)/logs/asap7/$(1)/base

# The timer only warns of a constraint that matches nothing, so every log of the level is searched
# for those warnings, and one found stops the flow.
flow_sdc_matches = ! grep -HE '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(call flow_logs,$(1))/*.log

# The paths of the functional mode within 10% of the period are also listed by register, with the time
# that logic, buffers and wire take, for the triage script.
TRIAGE_SLACK := 87

define place_reports
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report UXQ_REPORT_MODE=flow
	echo "source $(2)" > $(call flow_results,$(1))/3_place_func.sdc
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=3_report_func UXQ_REPORT_MODE=func
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/tools/failing_paths.tcl \
		RUN_LOG_NAME_STEM=3_failing UXQ_TRIAGE_SLACK=$(TRIAGE_SLACK)
endef

# The placed level must have clean constraints, a legal placement, its macros in the die and every
# supply pin on its grid.
define place_check
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check
	$(call flow_sdc_matches,$(1))
endef

SLICE_RESULTS := $(call flow_results,uxq_slice)
TOP_RESULTS := $(call flow_results,uxq)
HOOKS := $(addprefix $(UXQ_ROOT)/flow/scripts/,floorplan_data.tcl pins.tcl macros.tcl tapcell.tcl regions.tcl \
	scan_swap.tcl scan_stitch.tcl repair_place.tcl pdn_slice.tcl pdn_top.tcl set_rc.tcl)
RECORD_SCRIPTS := $(addprefix $(UXQ_ROOT)/flow/scripts/,record_cells.tcl lockup_clocks.tcl)
PLATFORM_LEFS = $(wildcard $(UXQ_PLATFORM)/lef/*.lef)

# FLOORPLAN DATA
# The generators run every time, under make -n too, and leave their files alone when nothing
# changed, because the netlist and cell area can be switched from the command line.
$(UXQ_BUILD)/uxq_slice/floorplan/floorplan.dict: $(UXQ_ROOT)/flow/floorplan/uxq_slice.py \
		$(UXQ_ROOT)/flow/floorplan/geometry.py $(UXQ_SLICE_NETLIST) $(PLATFORM_STAMP) FORCE
	+$(PYTHON) $< --lef $(PLATFORM_LEFS) --netlist $(UXQ_SLICE_NETLIST) $(if $(filter 1,$(UXQ_SLICE_REGIONS)),--compare-regions) \
		$(if $(UXQ_SLICE_CELL_AREA),--cell-area $(UXQ_SLICE_CELL_AREA)) --out $(@D)

$(UXQ_BUILD)/uxq/floorplan/floorplan.dict: $(UXQ_ROOT)/flow/floorplan/uxq.py \
		$(UXQ_ROOT)/flow/floorplan/geometry.py $(UXQ_NETLIST) $(UXQ_SLICE_VIEWS)/uxq_slice.lef FORCE
	+$(PYTHON) $< --lef $(PLATFORM_LEFS) $(UXQ_SLICE_VIEWS)/uxq_slice.lef --netlist $(UXQ_NETLIST) \
		$(if $(UXQ_CELL_AREA),--cell-area $(UXQ_CELL_AREA)) $(if $(UXQ_PIN_KEEPOUT),--pin-keepout $(UXQ_PIN_KEEPOUT)) --out $(@D)

# CONSTRAINTS
# The flow copies its SDC into the results, where a file that sources its neighbours finds none, so it
# gets a one-line file that sources the constraints where they stand. It is rewritten only when the
# path changes, and under make -n too.
$(UXQ_BUILD)/%/floorplan/constraints.sdc: FORCE
	+mkdir -p $(@D)
	+echo "source $(if $(filter uxq_slice,$*),$(UXQ_SLICE_SDC),$(UXQ_SDC))" > $@.new
	+cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# SLICE
$(SLICE_RESULTS)/2_floorplan.odb: $(UXQ_SLICE_NETLIST) $(UXQ_BUILD)/uxq_slice/floorplan/floorplan.dict \
		$(UXQ_BUILD)/uxq_slice/floorplan/constraints.sdc $(call content_stamp,uxq_slice/floorplan,$(wildcard \
		$(dir $(UXQ_SLICE_SDC))*.sdc) $(UXQ_ROOT)/flow/uxq_slice/config.mk $(HOOKS),UXQ_SLICE_NETLIST)
	rm -rf $(call flow_logs,uxq_slice)
	$(call flow_make,uxq_slice) do-yosys do-1_synth do-floorplan

# The placed block is reported under the flow's constraints and under the functional mode's.
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call content_stamp,uxq_slice/place,\
		$(UXQ_ROOT)/flow/scripts/report_place.tcl $(UXQ_ROOT)/flow/scripts/check_place.tcl)
	$(call flow_make,uxq_slice) do-place
	$(call place_reports,uxq_slice,$(UXQ_SLICE_FUNC_SDC))
	$(call place_check,uxq_slice)

# Each corner's view is written in a session of its own, from the constraints without driving cells,
# so that no view takes another corner's clock-to-output or the clock port's driver. The views come
# from the finished slice, with its tree and extracted wires.
SLICE_VIEW_STAGE ?= 6_final

$(SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(call content_stamp,uxq_slice/views,\
		$(UXQ_SLICE_VIEW_SDC) $(UXQ_ROOT)/flow/scripts/views.tcl,SLICE_VIEW_STAGE)
	mkdir -p $(UXQ_SLICE_VIEWS)
	echo "source $(UXQ_SLICE_VIEW_SDC)" > $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE)_views.sdc
	$(foreach corner,slow typical fast,$(call flow_make,uxq_slice) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/views.tcl \
		RUN_LOG_NAME_STEM=$(SLICE_VIEW_STAGE)_views_$(corner) CORNERS=$(corner) UXQ_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
		UXQ_VIEW_FOLDER=$(UXQ_SLICE_VIEWS) &&) true

# SLICE CLOCK TREE AND GLOBAL ROUTE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Clusters of up to 40 flops
# under BUFx12f leaves, at a 55 ps slew, gave the shortest tree (runs/slice-clock-and-route.rst). The
# builder puts every sink under a leaf buffer, also the SRAM buffers and clock gates, so their own
# delay comes on top of the leaf level (run record Clock trees and scan outputs). SLVT buffers bring
# the tree within the plan's 220 ps (run record "Slice clock tree on SLVT buffers").
SLICE_CTS_ARGS := -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-sink_clustering_size 40 -max_slew 55 -max_skew 30 -no_gate_clones -repair_clock_nets

define clock_reports
	$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/report_clock.tcl \
		RUN_LOG_NAME_STEM=$(2)_report UXQ_REPORT_STAGE=$(2)
endef

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call content_stamp,uxq_slice/cts,$(UXQ_ROOT)/flow/scripts/pre_cts.tcl \
		$(UXQ_ROOT)/flow/scripts/post_cts.tcl $(UXQ_ROOT)/flow/scripts/attach_sram_clocks.tcl $(RECORD_SCRIPTS) \
		$(UXQ_ROOT)/flow/scripts/report_clock.tcl,SLICE_CTS_ARGS)
	$(call flow_make,uxq_slice) do-cts CTS_ARGS='$(SLICE_CTS_ARGS)'
	$(call clock_reports,uxq_slice,4_cts)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(call content_stamp,uxq_slice/grt,$(UXQ_ROOT)/flow/scripts/pre_grt.tcl \
		$(UXQ_ROOT)/flow/scripts/post_grt.tcl $(RECORD_SCRIPTS))
	$(call flow_make,uxq_slice) do-5_1_grt
	$(call clock_reports,uxq_slice,5_1_grt)

# SLICE DETAILED ROUTE
# The router runs on eight threads, the most a single flow run may take on this machine.
ROUTE_CORES ?= 8

# Vt recovery follows (flow/scripts/recover_vt.tcl): SLVT cells off the clock network go back to
# LVT wherever every path keeps the margin. The slice keeps 80 ps of its own setup, since on release
# 1.2's slice a margin of 8 ps took its setup from +113.0 to +32.0 ps at sign-off for 267 cells, and
# the cells of its port paths keep their flavour, because only the top times those paths in full.
SLICE_VT_SETUP_MARGIN := 80
SLICE_VT_HOLD_MARGIN := 15

# The routed slice then gets the top's hold repair on its extracted wires (TOP ECO below), without
# the clock balance and the threshold swaps.
SLICE_ECO_HOLD_MARGIN := 9
SLICE_ECO_HOLD_SETUP_KEEP := 35

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(call content_stamp,uxq_slice/route,$(UXQ_ROOT)/tools/eco.tcl \
		$(UXQ_ROOT)/flow/scripts/recover_vt.tcl $(RECORD_SCRIPTS),SLICE_VT_SETUP_MARGIN SLICE_VT_HOLD_MARGIN \
		SLICE_ECO_HOLD_MARGIN SLICE_ECO_HOLD_SETUP_KEEP)
	$(call flow_make,uxq_slice) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_make,uxq_slice) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(UXQ_ROOT)/tools/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco UXQ_ECO_BALANCE=0 UXQ_ECO_SETUP_MARGIN= UXQ_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
		UXQ_ECO_HOLD_SETUP_KEEP=$(SLICE_ECO_HOLD_SETUP_KEEP)
	$(call flow_make,uxq_slice) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/recover_vt.tcl RUN_LOG_NAME_STEM=5_5_recover_vt \
		UXQ_VT_SETUP_MARGIN=$(SLICE_VT_SETUP_MARGIN) UXQ_VT_HOLD_MARGIN=$(SLICE_VT_HOLD_MARGIN) UXQ_VT_KEEP_PORTS=1
	$(call clock_reports,uxq_slice,5_route)

# SLICE FINISH AND GDS
# The GDS is the flow's merge of the cells' layouts into the routed DEF. The SRAMs have no layout
# in the kit and stay as empty cells of the right name.
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(call flow_make,uxq_slice) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(call flow_make,uxq_slice) do-gds

.PHONY: uxq_slice-cts uxq_slice-grt uxq_slice-route uxq_slice-final uxq_slice-gds uxq_slice-handoff
uxq_slice-cts: $(SLICE_RESULTS)/4_cts.odb
uxq_slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
uxq_slice-route: $(SLICE_RESULTS)/5_route.odb
uxq_slice-final: $(SLICE_RESULTS)/6_final.odb
uxq_slice-gds: $(SLICE_RESULTS)/6_final.gds
uxq_slice-handoff: $(SLICE_VIEW_FILES) $(SLICE_RESULTS)/6_final.gds

# CLOCK TREE CHECK
# Insertion delay and skew at every register and macro clock pin, one corner a session, judged on the
# arrivals without derates. The derated spread is reported beside them. A corner whose report is
# missing or does not end in PASS fails the check. The constraints are read from their source, since
# the copy that the flow writes names the slow library in its driving cells.
SLICE_LATENCY_LIMIT := 220
SLICE_SKEW_LIMIT := 60
CLOCK_CHECK_STAGE ?= 4_cts
CLOCK_CHECK_CORNERS_uxq_slice := slow typical fast
CLOCK_CHECK_CORNERS_uxq := slow fast
clock_report = $(UXQ_BUILD)/$(1)/$(CLOCK_CHECK_STAGE)/clock_$(2).rpt

define clock_check
	mkdir -p $(UXQ_BUILD)/$(1)/$(CLOCK_CHECK_STAGE)
	echo "source $(4)" > $(call flow_results,$(1))/$(CLOCK_CHECK_STAGE)_clock.sdc
	$(foreach corner,$(CLOCK_CHECK_CORNERS_$(1)),$(call flow_make,$(1)) run RUN_SCRIPT=$(UXQ_ROOT)/flow/checks/clock_tree.tcl \
		RUN_LOG_NAME_STEM=$(CLOCK_CHECK_STAGE)_clock_$(corner) CORNERS=$(corner) UXQ_CLOCK_STAGE=$(CLOCK_CHECK_STAGE) \
		UXQ_LATENCY_LIMIT=$(2) UXQ_SKEW_LIMIT=$(3) UXQ_BLOCK_PIN_LIMIT=$(5) \
		UXQ_CLOCK_REPORT=$(call clock_report,$(1),$(corner)) ;) true
	for report in $(foreach corner,$(CLOCK_CHECK_CORNERS_$(1)),$(call clock_report,$(1),$(corner))); do \
		test "$$(tail -n 1 $$report)" = PASS || { echo "clock tree check failed: $$report"; exit 1; }; \
	done
endef

.PHONY: check-clock-uxq_slice
check-clock-uxq_slice: $(SLICE_RESULTS)/$(CLOCK_CHECK_STAGE).odb $(UXQ_ROOT)/flow/checks/clock_tree.tcl
	$(call clock_check,uxq_slice,$(SLICE_LATENCY_LIMIT),$(SLICE_SKEW_LIMIT),$(UXQ_SLICE_SDC))

# At the top the cap on insertion counts inside the slices, by their models, and the slices' clock
# pins have a limit of their own. The top has no typical corner.
TOP_LATENCY_LIMIT := 650
TOP_SKEW_LIMIT := 120
TOP_BLOCK_PIN_LIMIT := 380

.PHONY: check-clock-uxq
check-clock-uxq: $(TOP_RESULTS)/$(CLOCK_CHECK_STAGE).odb $(UXQ_ROOT)/flow/checks/clock_tree.tcl
	$(call clock_check,uxq,$(TOP_LATENCY_LIMIT),$(TOP_SKEW_LIMIT),$(UXQ_SDC),$(TOP_BLOCK_PIN_LIMIT))

# TOP
$(TOP_RESULTS)/2_floorplan.odb: $(UXQ_NETLIST) $(UXQ_BUILD)/uxq/floorplan/floorplan.dict \
		$(UXQ_BUILD)/uxq/floorplan/constraints.sdc $(call content_stamp,uxq/floorplan,$(wildcard $(dir $(UXQ_SDC))*.sdc) \
		$(UXQ_ROOT)/flow/uxq/config.mk $(HOOKS),UXQ_NETLIST) $(SLICE_VIEW_FILES)
	rm -rf $(call flow_logs,uxq)
	$(call flow_make,uxq) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content_stamp,uxq/place,\
		$(UXQ_ROOT)/flow/scripts/report_place.tcl $(UXQ_ROOT)/flow/scripts/check_place.tcl)
	$(call flow_make,uxq) do-place
	$(call place_reports,uxq,$(UXQ_FUNC_SDC))
	$(call place_check,uxq)

# TOP CLOCK TREE AND GLOBAL ROUTE
# The same cells, cluster size and slew as in the slice. With SLVT trees in the slices, an LVT tree
# here leaves the top's own registers as the block's latest sinks, 17 ps after the slices' (run
# record "Slice clock tree on SLVT buffers"). The skew bound leaves the slices' own 45 ps and the
# spread of their clock pins within the block's 120 ps. The trunk rule is set before global
# routing, so the tree builder sets none.
TOP_CTS_ARGS := -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-sink_clustering_size 40 -max_slew 55 -max_skew 40 -no_gate_clones -repair_clock_nets -apply_ndr none

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content_stamp,uxq/cts,$(UXQ_ROOT)/flow/scripts/pre_cts_top.tcl \
		$(UXQ_ROOT)/flow/scripts/post_cts.tcl $(UXQ_ROOT)/flow/scripts/attach_sram_clocks.tcl $(RECORD_SCRIPTS) \
		$(UXQ_ROOT)/flow/scripts/report_clock.tcl,TOP_CTS_ARGS)
	$(call flow_make,uxq) do-cts CTS_ARGS='$(TOP_CTS_ARGS)'
	$(call clock_reports,uxq,4_cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content_stamp,uxq/grt,$(UXQ_ROOT)/flow/scripts/pre_grt_top.tcl \
		$(UXQ_ROOT)/flow/scripts/post_grt.tcl $(RECORD_SCRIPTS))
	$(call flow_make,uxq) do-5_1_grt
	$(call clock_reports,uxq,5_1_grt)

# TOP ECO
# The routed top is timed once more on its extracted wires. First the clock is balanced, and leaf nets
# whose sinks arrive more than 100 ps before the latest register of the block, or 80 ps for the
# registers that launch outputs, get buffers after their driver (flow/scripts/balance_clock.tcl).
# Then ends that miss the setup margin are mended on the routed wires by laypnr's routed repair,
# which swaps cells of their paths to SLVT and lays late long nets again on faster layers, routing and
# extracting after each round; swaps alone, which keep every wire, stopped short of the margin on the
# long nets to the end slices. Nets over the slew or load limit get buffers, and ends that miss the
# hold margin get delay buffers, whose nets alone are routed again. A pin still over a limit after the
# ECO stops the flow. Sign-off reads the long nets slower than the flow's extraction: 17.1 ps on
# u_slice0/app_key[31] in release 1.4, and 30.5 ps on u_slice0/app_key[24] with the pass buffer of
# release 1.5, where the swaps' 25 ps left that input at -4.1 ps. The repair therefore aims 35 ps.
# The hold margin is the largest that a class of ends needs (design specification, Hold margins).
# Hold repair keeps 35 ps of setup, because the flat timing of the ports counts from the mean over
# the slices' registers too, which lay about 34 ps later at SS than the top's own in release 1.1. The
# routed database before the ECO is kept as 5_3_route_before_eco.odb. The Vt recovery then keeps the
# repair's setup margin at every end and the ECO's hold margin.
ECO_SETUP_MARGIN := 35
ECO_HOLD_MARGIN := 14
ECO_HOLD_SETUP_KEEP := 35
ECO_SKEW_GOAL := 100
ECO_OUTPUT_SKEW_GOAL := 80
TOP_VT_SETUP_MARGIN := 35

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call content_stamp,uxq/route,$(UXQ_ROOT)/tools/eco.tcl $(UXQ_ROOT)/flow/scripts/balance_clock.tcl \
		$(UXQ_ROOT)/flow/scripts/recover_vt.tcl $(RECORD_SCRIPTS),ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
		ECO_HOLD_SETUP_KEEP ECO_SKEW_GOAL ECO_OUTPUT_SKEW_GOAL TOP_VT_SETUP_MARGIN)
	$(call flow_make,uxq) NUM_CORES=$(FLOW_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_make,uxq) NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(UXQ_ROOT)/tools/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco UXQ_ECO_BALANCE=1 UXQ_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) UXQ_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		UXQ_ECO_HOLD_SETUP_KEEP=$(ECO_HOLD_SETUP_KEEP) UXQ_ECO_SKEW_GOAL=$(ECO_SKEW_GOAL) \
		UXQ_ECO_OUTPUT_SKEW_GOAL=$(ECO_OUTPUT_SKEW_GOAL)
	$(call flow_make,uxq) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/recover_vt.tcl RUN_LOG_NAME_STEM=5_5_recover_vt \
		UXQ_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) UXQ_VT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) UXQ_VT_KEEP_PORTS=0
	$(call clock_reports,uxq,5_route)

.PHONY: uxq-cts uxq-grt uxq-route
uxq-cts: $(TOP_RESULTS)/4_cts.odb
uxq-grt: $(TOP_RESULTS)/5_1_grt.odb
uxq-route: $(TOP_RESULTS)/5_route.odb

# TOP FINISH AND GDS
# The slices' layout comes from the copy of the slice GDS beside its views, so the top and the
# slice's own sign-off read one file.
$(UXQ_SLICE_VIEWS)/uxq_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call flow_make,uxq) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(UXQ_SLICE_VIEWS)/uxq_slice.gds
	$(call flow_make,uxq) do-gds

.PHONY: uxq-final uxq-gds
uxq-final: $(TOP_RESULTS)/6_final.odb
uxq-gds: $(TOP_RESULTS)/6_final.gds

# TOP VIEWS
# The chip's views of the block, written as the slice's are, one corner a session from the
# functional constraints without driving cells. The top's flow has no typical corner, so the
# typical session is given the kit's typical cells and the slice's typical view here.
export UXQ_VIEW_SDC ?= $(UXQ_ROOT)/constraints/uxq/views.sdc
TOP_VIEWS := $(UXQ_BUILD)/uxq/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/uxq,.lef _slow.lib _typical.lib _fast.lib)
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(UXQ_SLICE_VIEWS)/uxq_slice_typical.lib'

$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.odb $(call content_stamp,uxq/views,$(UXQ_VIEW_SDC) \
		$(UXQ_ROOT)/flow/scripts/views.tcl)
	mkdir -p $(TOP_VIEWS)
	echo "source $(UXQ_VIEW_SDC)" > $(TOP_RESULTS)/6_final_views.sdc
	$(foreach corner,slow typical fast,$(call flow_make,uxq) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(UXQ_ROOT)/flow/scripts/views.tcl \
		RUN_LOG_NAME_STEM=6_final_views_$(corner) CORNERS=$(corner) UXQ_VIEW_STAGE=6_final \
		UXQ_VIEW_FOLDER=$(TOP_VIEWS) &&) true

.PHONY: uxq-views uxq-handoff
uxq-views: $(TOP_VIEW_FILES)
uxq-handoff: $(TOP_VIEW_FILES) $(TOP_RESULTS)/6_final.gds

.PHONY: uxq_slice-reports uxq-reports uxq_slice-check uxq-check
uxq_slice-reports: $(SLICE_RESULTS)/3_place.odb
	$(call place_reports,uxq_slice,$(UXQ_SLICE_FUNC_SDC))
uxq-reports: $(TOP_RESULTS)/3_place.odb
	$(call place_reports,uxq,$(UXQ_FUNC_SDC))
uxq_slice-check: $(SLICE_RESULTS)/3_place.odb
	$(call place_check,uxq_slice)
uxq-check: $(TOP_RESULTS)/3_place.odb
	$(call place_check,uxq)

.PHONY: uxq_slice-floorplan uxq_slice-place uxq_slice-views uxq-floorplan uxq-place
uxq_slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
uxq_slice-place: $(SLICE_RESULTS)/3_place.odb
uxq_slice-views: $(SLICE_VIEW_FILES)
uxq-floorplan: $(TOP_RESULTS)/2_floorplan.odb
uxq-place: $(TOP_RESULTS)/3_place.odb
