# CLOCK BALANCE
# The tree is balanced on estimated wires, and the extracted wires put the top's own sinks earlier
# and the slices' clock pins later than the estimates did, by 20 to 40 ps. On the routed top every
# leaf net whose earliest sink arrives more than the skew goal before the latest register of the
# block, inside the slices included, gets a chain of buffers after its driver, one for each 15 ps
# that it lacks. Only those nets are routed again.
set block [ord::get_db_block]
set skew_goal $::env(UXQ_ECO_SKEW_GOAL)
set buffer_step 15.0
set delay_master BUFx12f_ASAP7_75t_L
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# LATEST REGISTER
# The latest sink is either a slice's register or one of the top's own pins, such as a descriptor
# SRAM's clock. The slices' registers are reached through their models' clock tree paths, which only
# the latency report adds to the clock pin's arrival. Arrivals are compared without the
# constraints' late derate, which scales every cell and wire of the top's tree but not a model's
# internal latency.
set late_derate 1.05
set latency_report $::env(REPORTS_DIR)/5_4_eco_clock_latency.rpt
report_clock_latency -include_internal_latency -scenes slow -clocks clk -digits 1 > $latency_report
set latest ""
set stream [open $latency_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s{8,}([0-9.]+)\s+network latency (\S+)$} $line -> value pin_name]} {
    if {[string match u_slice* $pin_name]} {
      set pin_arrival [get_property [get_pins $pin_name] arrival_max_rise]
      set latest [expr {$value - $pin_arrival + $pin_arrival / $late_derate}]
    } else {
      set latest [expr {$value / $late_derate}]
    }
    break
  }
}
close $stream
if {$latest eq ""} {
  error "no latest clock pin in $latency_report"
}
set floor [expr {$latest - $skew_goal}]

# OUTPUT REGISTERS
# Output hold is timed against the mean arrival over every register of the block, and the slices'
# registers, four fifths of them, arrive later than the top's own. The registers that launch the
# core clock's outputs are therefore held closer to the latest register.
set output_floor [expr {$latest - $::env(UXQ_ECO_OUTPUT_SKEW_GOAL)}]
set output_registers {}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_out* [get_full_name $port]] || [string match apb_* [get_full_name $port]]} {
    continue
  }
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    dict set output_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

# EARLY LEAF NETS
set early {}
set pins [all_registers -clock_pins -clock clk]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend pins [get_pins [$inst getName]/clk]
  }
}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $name"
  }
  set arrival [expr {$arrival / $late_derate}]
  set pin_floor $floor
  if {[dict exists $output_registers [get_full_name [get_cells -of_objects $pin]]]} {
    set pin_floor $output_floor
  }
  if {$arrival >= $pin_floor} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set lack [expr {$pin_floor - $arrival}]
  if {![dict exists $early $net_name] || $lack > [dict get $early $net_name]} {
    dict set early $net_name $lack
  }
}
puts [format "clock balance: latest %.1f ps, floor %.1f ps, output registers %d with floor %.1f ps, leaf nets below %d" \
  $latest $floor [dict size $output_registers] $output_floor [dict size $early]]

# BUFFERS
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set added 0
dict for {net_name lack} $early {
  set count [expr {int(ceil($lack / $buffer_step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [get_nets $net_name] -buffer_cell $delay_master -buffer_name clkbal -net_name clkbal
    incr added
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THE TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  $net setSigType CLOCK
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock balance: buffers $added, nets routed again [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_balance_drc.rpt -verbose 1
