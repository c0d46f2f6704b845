source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_3_route_before_eco.odb

if {$::env(UXQ_ECO_BALANCE)} {
  source $::env(UXQ_ROOT)/flow/scripts/balance_clock.tcl
}

# PARASITICS
# Hold is judged on the extracted wires of the routed block, which sign-off reads too.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# SETUP REPAIR ON THE ROUTED WIRES
# Ends that miss the setup margin on the extracted wires are mended by swapping cells of their paths
# to SLVT, which keeps the footprint, the pins and every wire, and by laying late long nets again on
# faster layers. laypnr's routed repair routes and extracts after each round and undoes a round that
# loses. Swaps alone stopped short of the margin on the long nets to the end slices, where each
# relayered net let later rounds swap more. This is the only repair that may take SLVT cells, so the
# bar is lifted for it alone. It adds no cell.
source $::env(UXQ_ROOT)/flow/scripts/record_cells.tcl
record_cells_clear 5_4_eco
if {$::env(UXQ_ECO_SETUP_MARGIN) ne ""} {
  unset_dont_use *_ASAP7_75t_SL
  record_cells_begin setup
  repair_routed_timing -setup_margin $::env(UXQ_ECO_SETUP_MARGIN) -skip_hold -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args {-sequence vt_swap -verbose}
  record_cells_end 5_4_eco setup setup
  set_dont_use $::env(DONT_USE_CELLS)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# SLEW AND HOLD REPAIR
# Repair before the tree and at global route holds every endpoint with margin on estimated wires,
# and a few lose it on the extracted ones (the descriptor SRAM inputs at the top lost 7 ps). Only
# those endpoints get delay buffers here. A routed wire can also be slower than its estimate: on
# SLVT clock trees a 144 um net on M2 and M4 reached 385 ps of slew against the libraries' 320 ps
# (run record "Run of record with SLVT clock trees"). Nets over the slew or load limit, less 10%,
# get buffers first. The other cells are locked, so that only the new ones move.
set margin $::env(UXQ_ECO_HOLD_MARGIN)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source $::env(UXQ_ROOT)/flow/scripts/record_cells.tcl
record_cells_begin design
repair_design -slew_margin 10 -cap_margin 10 -verbose
record_cells_end 5_4_eco design design
unset_dont_use HB*_ASAP7_75t_L
record_cells_begin hold
repair_timing -hold -hold_margin $margin -setup_margin $::env(UXQ_ECO_HOLD_SETUP_KEEP) -hold_missed_only -hold_beyond 0 -verbose
record_cells_end 5_4_eco hold hold
set_dont_use HB*_ASAP7_75t_L
detailed_placement

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "slew and hold buffers added: [llength $added]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THE TOUCHED NETS
# The wires of every net at a new buffer are taken off, so that the router lays them again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max
if {![design_is_routed]} {
  error "the block has unrouted nets after the hold repair"
}
report_check_types -max_slew -max_capacitance -violators -digits 1
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
if {$slew_violations || $load_violations} {
  error "$slew_violations pins over the slew limit and $load_violations over the load limit after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
