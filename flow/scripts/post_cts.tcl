# TIMING AFTER THE TREE
# The port budgets count from the tree's mean arrival, which the constraints set only once the tree
# is built, so they are read again before setup and hold are repaired. Repair takes no SLVT cell.
set ::clock_tree_built 1
set_dont_use *_ASAP7_75t_SL
read_sdc $::env(UXQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
