source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# The top balances its own tree to the block's latency, so the model holds none from the source.
set corner $::env(CORNERS)
set folder $::env(UXQ_SLICE_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $folder/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "fast"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
