source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# check_setup only prints its findings, so its report is caught and read. It counts an asynchronous
# input that set_max_delay alone bounds, and the flops behind it, as unconstrained, so a port or
# endpoint with a timed path is passed.
with_output_to_variable report { check_setup -verbose }
set finding ""
set listed {}
set bounded {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [string match {\[*} $line]} {
    continue
  }
  if {![string match " *" $line]} {
    set finding $line
    dict set listed $finding 0
    continue
  }
  set name [string trim $line]
  dict incr listed $finding
  if {[string match "*missing set_input_delay*" $finding] && [llength [find_timing_paths -from [get_ports $name]]]} {
    lappend bounded $name
  } elseif {[string match "*unconstrained endpoint*" $finding] &&
            [llength [find_timing_paths -to [concat [get_pins -quiet $name] [get_ports -quiet $name]]]]} {
    continue
  } else {
    lappend faults "constraints: $finding $name"
  }
}
dict for {finding count} $listed {
  if {$count == 0} {
    lappend faults "constraints: $finding"
  }
}
if {[llength $bounded]} {
  puts "bounded by set_max_delay alone: [join $bounded {, }]"
}

# PLACEMENT
with_output_to_variable report { check_placement -verbose }
foreach line [split [string trim $report] "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "placement: [string trim $line]"
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend faults "placement: [$inst getName] is not placed"
  }
}

# MACROS
# Every macro must stand inside the die, on the manufacturing grid, fixed and clear of every other macro.
set die [$block getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend faults "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is whole.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  lappend faults "supply: [expr {$open - 10}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "placement check of $::env(DESIGN_NAME) failed: [llength $faults] faults"
}
puts "placement check of $::env(DESIGN_NAME) passed: constraints, placement, [llength $macros] macros and supplies"
