source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(UXQ_REPORT_MODE)
load_design 3_place.odb [expr {$mode eq "flow" ? "3_place.sdc" : "3_place_$mode.sdc"}]
estimate_parasitics -placement

set out [file join $::env(UXQ_BUILD) $::env(DESIGN_NAME) place $mode]
file mkdir $out

# TIMING AND AREA
report_design_area > $out/area.rpt
report_worst_slack -max -digits 1 > $out/slack.rpt
report_tns -max -digits 1 >> $out/slack.rpt
report_worst_slack -min -digits 1 >> $out/slack.rpt
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $out/endpoints_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance} -digits 1 > $out/paths_$corner.rpt
}

# LAYOUT AND CONGESTION
# A trial global route of the placed cells, ahead of the clock tree, shows where the channels fill.
if {$mode eq "flow"} {
  write_def [file dirname $out]/$::env(DESIGN_NAME).def
  global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
}
