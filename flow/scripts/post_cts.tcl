# LOCKUP LATCHES
source $::env(UXQ_ROOT)/flow/scripts/lockup_clocks.tcl
lockup_attach [ord::get_db_block]

# TIMING AFTER THE TREE
# The port budgets count from the tree's mean arrival, which the constraints set only once the tree
# is built, so they are read again before setup and hold are repaired. Repair takes no SLVT cell.
set ::clock_tree_built 1
set_dont_use *_ASAP7_75t_SL
read_sdc $::env(UXQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(UXQ_ROOT)/flow/scripts/record_cells.tcl
record_cells_clear 4_1_cts
record_cells_begin setup
repair_timing_helper -setup
record_cells_end 4_1_cts setup setup
# Hold repair alone may take the kit's delay cells, which the platform's bar on weak cells keeps from
# every other step. One HB4 gives about 30 ps at FF, as much as three BUFx2.
unset_dont_use HB*_ASAP7_75t_L
record_cells_begin hold
repair_timing_helper -hold
record_cells_end 4_1_cts hold hold
set_dont_use HB*_ASAP7_75t_L

detailed_placement
estimate_parasitics -placement
