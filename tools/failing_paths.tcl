source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_func.sdc
estimate_parasitics -placement

# Each register's worst late path at the slow corner, with its time split into launch, logic, buffers
# and wire, and the wire that the best route would take. The triage script reads it.
set out [file join $::env(UXQ_BUILD) $::env(DESIGN_NAME) place func]
report_failing_paths -format tsv -scene slow -slack_max $::env(UXQ_TRIAGE_SLACK) -file $out/failing_slow.tsv
