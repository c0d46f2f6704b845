source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(UXQ_CLOCK_STAGE)
set ::clock_tree_built 1
load_design $stage.odb ${stage}_clock.sdc
set_propagated_clock [all_clocks]
if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set corner $::env(CORNERS)
set latency_limit $::env(UXQ_LATENCY_LIMIT)
set skew_limit $::env(UXQ_SKEW_LIMIT)
set report $::env(UXQ_CLOCK_REPORT)
file delete $report

# CLOCK PINS
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set unique {}
foreach pin $pins {
  dict set unique [get_full_name $pin] $pin
}
set pins [dict values $unique]
if {[llength $pins] == 0} {
  error "no clock pins found"
}

# ARRIVALS
# Late arrivals carry the late derate and early ones the early derate. No common path is credited, so
# the spread is an upper bound on the skew that the timer reports.
set late {}
set early {}
foreach pin $pins {
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {$late_arrival eq "" || $early_arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend late [list $late_arrival [get_full_name $pin]]
  lappend early [list $early_arrival [get_full_name $pin]]
}
set late [lsort -real -decreasing -index 0 $late]
set early [lsort -real -increasing -index 0 $early]
set latest [lindex $late 0 0]
set earliest [lindex $early 0 0]
set skew [expr {$latest - $earliest}]

# REPORT
set file [open $report w]
puts $file "corner $corner, [llength $pins] clock pins"
puts $file [format "insertion %.1f to %.1f ps, limit %.1f" $earliest $latest $latency_limit]
puts $file [format "skew %.1f ps, limit %.1f" $skew $skew_limit]
puts $file "latest"
foreach entry [lrange $late 0 4] {
  puts $file [format "  %7.1f  %s" {*}$entry]
}
puts $file "earliest"
foreach entry [lrange $early 0 4] {
  puts $file [format "  %7.1f  %s" {*}$entry]
}
set failed 0
if {$latest > $latency_limit} {
  puts $file "FAIL insertion"
  set failed 1
}
if {$skew > $skew_limit} {
  puts $file "FAIL skew"
  set failed 1
}
if {!$failed} {
  puts $file "PASS"
}
close $file
puts [read [open $report]]
