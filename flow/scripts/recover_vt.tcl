source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_vt.odb

# PARASITICS
# The swaps keep every wire, so one extraction serves the whole step.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup_margin $::env(UXQ_VT_SETUP_MARGIN)
set hold_margin $::env(UXQ_VT_HOLD_MARGIN)

# CELLS AND SLACK
proc is_logic {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

proc vt_counts {} {
  set cells 0
  set slvt 0
  set clock 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
      incr clock [on_clock_network $inst]
    }
  }
  puts [format "SLVT cells: %d of %d (%.2f%%), %d of them on the clock network" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] $clock]
}

proc report_slack {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "worst slack at %s: setup %.2f ps, hold %.2f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# The worst late slack through the cell's outputs, very large where no output is timed.
proc cell_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Every cell on a net of the path, so that a swapped load beside the path is found too.
proc path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $cells
}

# ENDPOINT FLOORS
# An endpoint under the floor may stay only where it stood before the step. The cells of every other
# path under the floor are added to the culprits, before the next search frees its paths.
proc misses {side floor {before ""} {culprits_name ""}} {
  if {$culprits_name ne ""} {
    upvar $culprits_name culprits
  }
  set found {}
  set faults 0
  foreach end [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $found $name] && [dict get $found $name] <= $slack} continue
    dict set found $name $slack
    if {$culprits_name eq ""} continue
    if {[dict exists $before $name] && $slack >= [dict get $before $name] - 0.01} continue
    incr faults
    lappend culprits {*}[path_cells $end]
  }
  if {$culprits_name ne ""} {
    return $faults
  }
  return $found
}

# Pins over the slew or load limit, by name, read from the violator report.
proc limit_pins {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators -digits 2 }
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "unparsed line in the limit report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc limit_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Setup, hold and limit faults that the swaps made, and the cells that may have caused them.
proc faults {culprits_name} {
  global setup_margin hold_margin setup_before hold_before limits_before
  upvar $culprits_name culprits
  set culprits {}
  set count [misses max $setup_margin $setup_before culprits]
  incr count [misses min $hold_margin $hold_before culprits]
  if {[limit_count] > $limits_before} {
    set pins [limit_pins]
    if {[llength $pins] < [limit_count]} {
      error "[limit_count] pins over a limit, [llength $pins] found in the limit report"
    }
    foreach name $pins {
      incr count
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
        lappend culprits [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return $count
}

# BEFORE
puts "before the Vt recovery:"
vt_counts
report_slack
set setup_before [misses max $setup_margin]
set hold_before [misses min $hold_margin]
set limits_before [limit_count]
puts [format "endpoints under %.1f ps of setup: %d, under %.1f ps of hold: %d, pins over a limit: %d" \
  $setup_margin [dict size $setup_before] $hold_margin [dict size $hold_before] $limits_before]

# PORT PATHS
# A partition's port paths are timed in full only at the top, through its timing views, so with
# UXQ_VT_KEEP_PORTS set the cells after an input or before an output keep their flavour.
set port_cells {}
if {$::env(UXQ_VT_KEEP_PORTS)} {
  foreach cell [get_fanout -flat -only_cells -from [all_inputs -no_clocks]] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -flat -only_cells -to [all_outputs]] {
    dict set port_cells [get_full_name $cell] 1
  }
}

# CANDIDATES
# Cells of the clock network stay on SLVT, and a cell whose own path is already under the margin
# is left alone.
set queue {}
set tight 0
set clock 0
set ports 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master] || ![string match *_SL [$master getName]] || [$inst isDoNotTouch]} continue
  if {[on_clock_network $inst]} {
    incr clock
    continue
  }
  if {[dict exists $port_cells [$inst getName]]} {
    incr ports
    continue
  }
  set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL"} {
    error "[$master getName] has no LVT twin"
  }
  set slack [cell_slack $inst]
  if {$slack < $setup_margin} {
    incr tight
    continue
  }
  lappend queue [list $slack $inst $master $twin]
}
puts "candidates: [llength $queue], on the clock network: $clock, on port paths: $ports, under the setup margin: $tight"

# SWAPS
# Cells go to LVT in batches, those with most slack first. A cell on or beside a path that falls
# under a floor goes back to SLVT and is tried again in a smaller batch, down to one at a time.
set kept 0
foreach size {1000 100 10 1} {
  set queue [lsort -real -decreasing -index 0 $queue]
  set rejected {}
  set round_kept 0
  for {set first 0} {$first < [llength $queue]} {incr first $size} {
    set batch {}
    foreach entry [lrange $queue $first [expr {$first + $size - 1}]] {
      lassign $entry slack inst master twin
      $inst swapMaster $twin
      dict set batch [$inst getName] $entry
    }
    while {[dict size $batch] && [faults culprits]} {
      set undone 0
      foreach name [lsort -unique $culprits] {
        if {![dict exists $batch $name]} continue
        set entry [dict get $batch $name]
        [lindex $entry 1] swapMaster [lindex $entry 2]
        lappend rejected $entry
        dict unset batch $name
        incr undone
      }
      # A fault with no swapped cell on or beside its path takes back the whole batch.
      if {!$undone} {
        foreach entry [dict values $batch] {
          [lindex $entry 1] swapMaster [lindex $entry 2]
          lappend rejected $entry
        }
        set batch {}
      }
    }
    incr round_kept [dict size $batch]
  }
  incr kept $round_kept
  puts "batches of $size: [llength $queue] tried, $round_kept kept on LVT, [llength $rejected] back on SLVT"
  set queue $rejected
}

# CHECK
# The swaps were judged on incremental timing, so the final cells are timed again from the start.
sta::delays_invalid
set count [faults culprits]
if {$count} {
  error "the Vt recovery left $count endpoints under a floor or pins over a limit that were not there before"
}

# AFTER
puts "after the Vt recovery, [expr {[clock seconds] - $start}] s, $kept cells to LVT:"
vt_counts
report_slack
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
