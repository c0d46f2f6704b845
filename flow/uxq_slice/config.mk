export DESIGN_NAME = uxq_slice
export DESIGN_NICKNAME = uxq_slice
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(UXQ_SLICE_NETLIST)
export SDC_FILE = $(UXQ_BUILD)/uxq_slice/floorplan/constraints.sdc

# LIBRARIES
# LVT comes first, so flops are LVT, and the clock trees take SLVT buffers by name (CTS_ARGS in
# tools/flow.mk). Scan twins, clock gates and lockup latches are placed by script, never by repair,
# and DFFHQx4 has no scan twin. The platform sets its own list after this
# file is read, so ours is an override.
# Repair takes no SLVT cell, since slew and load buffers gain nothing from it and a top repaired
# with both flavours ended with 29.8% SLVT (release 1.2). The clock tree takes its SLVT buffers by
# name in pre_cts.tcl, and at the top the routed ECO swaps cells to SLVT only on paths that miss.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
include $(UXQ_BUILD)/uxq_slice/floorplan/outline.mk
export FLOORPLAN_DATA = $(UXQ_BUILD)/uxq_slice/floorplan/floorplan.dict
export FOOTPRINT_TCL = $(UXQ_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(UXQ_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(UXQ_ROOT)/flow/scripts/macros.tcl
export TAPCELL_TCL = $(UXQ_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(UXQ_ROOT)/flow/scripts/pdn_slice.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(UXQ_ROOT)/flow/scripts/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(UXQ_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(UXQ_ROOT)/flow/scripts/repair_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The port budgets count from the tree's mean arrival, so the stock repair after the tree is left
# out, and post_cts.tcl reads the constraints again and repairs. Clock wires are estimated on M5, and
# trunks are kept to M5 and M6 (M6 has 40% less resistance than M4).
export PRE_CTS_TCL = $(UXQ_ROOT)/flow/scripts/pre_cts.tcl
export MIN_CLK_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(UXQ_ROOT)/flow/scripts/set_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UXQ_ROOT)/flow/scripts/post_cts.tcl
export UXQ_FLOW_SDC = $(UXQ_SLICE_SDC)
export SETUP_SLACK_MARGIN = 0

# The routed hold repair (tools/flow.mk) is the slice's last, so the repairs after the tree and on
# global routes keep only what ends near the margin lose from global route to the extracted wires,
# about 3 ps at the 95th percentile, and 4 ps more (design specification, Hold margins).
export HOLD_SLACK_MARGIN = 7

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(UXQ_ROOT)/flow/scripts/pre_grt.tcl
# Repair on the global routes runs in the stage's last hook, so that each repair's cells are recorded.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(UXQ_ROOT)/flow/scripts/post_grt.tcl
