source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(UXQ_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set out [file join $::env(UXQ_BUILD) $::env(DESIGN_NAME) $stage]
file mkdir $out

# CLOCK TREE
# Each corner on its own, since the extremes over both set the fast corner's early arrival against
# the slow corner's late one.
file delete $out/latency.rpt $out/skew.rpt
foreach corner $::env(CORNERS) {
  set file [open $out/latency.rpt a]
  puts $file "corner $corner"
  close $file
  report_clock_latency -scenes $corner -digits 1 >> $out/latency.rpt
  report_clock_skew -setup -scenes $corner -digits 1 >> $out/skew.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $out/skew.rpt
}

# TIMING
report_worst_slack -max -digits 1 > $out/slack.rpt
report_tns -max -digits 1 >> $out/slack.rpt
report_worst_slack -min -digits 1 >> $out/slack.rpt
report_tns -min -digits 1 >> $out/slack.rpt
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $out/paths_max_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $out/paths_min_$corner.rpt
}
report_design_area > $out/area.rpt
