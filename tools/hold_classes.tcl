proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_classes: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "hold_classes: cannot read $path"
  }
  return $path
}

set database [readable [setting UXQ_HOLD_DB]]
set constraints [readable [setting UXQ_HOLD_SDC]]
set wires [setting UXQ_HOLD_WIRES]
set settings [setting UXQ_HOLD_SETTINGS]
set mode [setting UXQ_HOLD_MODE]
set output [setting UXQ_HOLD_OUT]
set detail_count 3

# LIBRARIES AND LAYOUT
# One corner a session, so that no delay or driving cell comes from another corner's library.
foreach library [setting UXQ_HOLD_LIBS] {
  read_liberty [readable $library]
}
read_db $database
set block [ord::get_db_block]

# WIRES
# The flow times the routed level on its own extraction, and the repair on global routes on the
# layer estimates. Sign-off's wires come from its SPEF.
source [readable $::env(PLATFORM_DIR)/setRC.tcl]
source [readable $::env(UXQ_ROOT)/flow/scripts/set_rc.tcl]
if {$wires eq "global_route"} {
  read_guides [readable [setting UXQ_HOLD_GUIDES]]
}

proc load_wires {wires} {
  switch -glob -- $wires {
    extract {
      extract_parasitics -for_timing -ext_model_file [readable $::env(RCX_RULES)]
    }
    global_route {
      estimate_parasitics -global_routing
    }
    spef:* {
      read_spef [readable [string range $wires 5 end]]
    }
    default {
      error "hold_classes: unknown wires $wires"
    }
  }
}

load_wires $wires

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which is found on the
# wires just read, so the constraints come after them. Sign-off's session also checks removal and
# clock gating and names its corner and mode to the constraints.
set ::clock_tree_built 1
if {$settings eq "signoff"} {
  foreach {name value} [list SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
} elseif {$settings ne "flow"} {
  error "hold_classes: unknown settings $settings"
}
source $constraints
if {$settings eq "signoff"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
} else {
  set_propagated_clock [all_clocks]
}

# Once the constraints have asked for an arrival, the timer keeps each net's reduced model, and the
# port loads set after that reach no net. The wires are read again, as sign-off does.
load_wires $wires

# ENDPOINT CLASSES
proc master_of {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

proc side {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [master_of $pin]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      return sram
    }
    return partition
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

proc end_class {end} {
  set pin [$end pin]
  set start [get_property $end startpoint]
  set start_side [side $start]
  set end_side [side $pin]
  if {$end_side eq "port"} {
    return output
  }
  if {$start_side eq "port"} {
    return input
  }
  if {[$end check_role] in {removal recovery}} {
    return reset
  }
  switch $end_side {
    sram { return macro }
    partition { return partition }
    gate { return gate }
  }
  if {$start_side in {sram partition}} {
    return "from_$start_side"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return register
}

proc clock_name {clock} {
  if {$clock eq "NULL"} {
    return ""
  }
  return [sta::get_full_name $clock]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# HOLD BY ENDPOINT
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold_classes: no hold check found"
}
set table [open $output.tsv w]
puts $table [join {end class start slack arrival required capture_latency launch_latency crpr role capture} \t]
set worst {}
foreach end $ends {
  set class [end_class $end]
  set pin [sta::get_full_name [$end pin]]
  set slack [$end slack]
  puts $table [join [list $pin $class [sta::get_full_name [get_property $end startpoint]] [ps $slack] \
    [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end target_clk_delay]] \
    [ps [$end source_clk_latency]] [ps [$end check_crpr]] [$end check_role] \
    [clock_name [$end target_clk]]] \t]
  dict lappend worst $class [list $slack $pin]
}
close $table
puts "hold_classes: [llength $ends] ends written to $output.tsv"

# WORST PATHS IN FULL
# The worst ends of each class, and the ends that the list file names, so that the same paths
# can be set side by side across views.
set detailed {}
dict for {class found} $worst {
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$detail_count - 1}]] {
    dict set detailed [lindex $item 1] $class
  }
}
if {[info exists ::env(UXQ_HOLD_DETAIL)] && $::env(UXQ_HOLD_DETAIL) ne ""} {
  set list [open [readable $::env(UXQ_HOLD_DETAIL)]]
  foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
      dict set detailed [string trim $line] listed
    }
  }
  close $list
}
close [open $output.paths w]
dict for {pin class} $detailed {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    set found [get_ports -quiet $pin]
  }
  if {![llength $found]} {
    error "hold_classes: no pin or port $pin for the path report"
  }
  set report [open $output.paths a]
  puts $report "=== $class $pin"
  close $report
  report_checks -path_delay min -to $found -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 -no_line_splits >> $output.paths
}
puts "hold_classes: [dict size $detailed] paths written to $output.paths"
