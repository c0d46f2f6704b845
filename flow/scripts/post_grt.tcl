# REPAIR ON GLOBAL ROUTES
# The stock stage's repair is switched off (SKIP_INCREMENTAL_REPAIR) and run here in the same order,
# each repair framed by a record of the cells that it adds.
source $::env(UXQ_ROOT)/flow/scripts/record_cells.tcl
record_cells_clear 5_1_grt

record_cells_begin design
repair_design_helper
record_cells_end 5_1_grt design design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
record_cells_begin setup
repair_timing_helper -setup
record_cells_end 5_1_grt setup setup
unset_dont_use HB*_ASAP7_75t_L
record_cells_begin hold
repair_timing_helper -hold
record_cells_end 5_1_grt hold hold
set_dont_use HB*_ASAP7_75t_L
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
