# CLOCK
set clock [get_clocks $::env(FLAT_CLOCK)]
if {![llength $clock]} {
  error "no clock $::env(FLAT_CLOCK) in $::env(FLAT_SDC)"
}
# Lockup latches are open while the clock is low, so they count as registers of the falling edge. Each
# hangs on its launching flop's leaf, which is measured, and is left out here.
set falling {}
set latches 0
foreach register [all_registers -fall_clock $clock] {
  if {[string match DLL* [get_property $register ref_name]] && [string match *scan_lockup_* [get_full_name $register]]} {
    incr latches
  } else {
    lappend falling [get_full_name $register]
  }
}
if {[llength $falling]} {
  error "[llength $falling] registers on the falling edge of [get_full_name $clock], which this check does not measure, [lindex $falling 0] first"
}
puts "lockup latches left out: $latches"

# CLOCK PINS
# Clock gates have no clock-to-output arc, so they are no registers here. Every SRAM's clock pin must
# be among the register pins.
set pins {}
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  dict set pins [get_full_name $pin] $pin
}
set srams 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]/clk
  if {![dict exists $pins $name]} {
    error "the SRAM clock pin $name is not clocked by [get_full_name $clock]"
  }
  incr srams
}
if {![dict size $pins]} {
  error "no register clocked by [get_full_name $clock]"
}

# ARRIVALS
# First with the mode's derates and no common path credited, then nominal with every derate removed.
proc arrivals {pins side} {
  set found {}
  dict for {name pin} $pins {
    set time [get_property $pin arrival_${side}_rise]
    if {$time eq "" || abs($time) > 1e20} {
      error "no clock arrival at $name"
    }
    dict set found $name $time
  }
  return $found
}

proc spread {times} {
  set low 1e30
  set high -1e30
  set count 0
  dict for {name time} $times {
    if {$time < $low} {
      set low $time
      set earliest $name
    }
    if {$time > $high} {
      set high $time
      set latest $name
    }
    incr count
  }
  list $low $high $earliest $latest $count
}

set late [arrivals $pins max]
set early [arrivals $pins min]
set derated_spread [expr {[lindex [spread $late] 1] - [lindex [spread $early] 0]}]

unset_timing_derate
set nominal [arrivals $pins max]
set nominal_early [arrivals $pins min]
set gap 0
dict for {name time} $nominal {
  set gap [expr {max($gap, abs($time - [dict get $nominal_early $name]))}]
}

# REPORT
lassign [spread $nominal] low high earliest latest count
puts $file [format "clock %s, %d register and %d SRAM clock pins" [get_full_name $clock] [expr {$count - $srams}] $srams]
puts $file [format "insertion %.1f to %.1f ps, earliest %s, latest %s" $low $high $earliest $latest]
puts $file [format "block skew %.1f ps" [expr {$high - $low}]]
puts $file [format "block spread with derates and no common path credit %.1f ps" $derated_spread]
puts $file [format "largest early and late gap without derates %.1f ps" $gap]
judge $top-flat-insertion-$corner $high $::env(FLAT_INSERTION_LIMIT) [expr {$high > $::env(FLAT_INSERTION_LIMIT)}]
judge $top-flat-skew-$corner [expr {$high - $low}] $::env(FLAT_BLOCK_SKEW_LIMIT) \
  [expr {$high - $low > $::env(FLAT_BLOCK_SKEW_LIMIT)}]

# Each slice copy on its own, and the top's own registers for information. The port budgets count
# from the mean arrival at the registers, SRAMs left out, which the slices' registers pull earlier.
set groups {}
set registers {}
dict for {name pin} $pins {
  set group [scope $pin]
  dict set groups $group $name [dict get $nominal $name]
  dict set groups $group,late $name [dict get $late $name]
  dict set groups $group,early $name [dict get $early $name]
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend registers all [dict get $nominal $name]
    dict lappend registers $group [dict get $nominal $name]
  }
}
foreach group [concat $copies top] {
  if {![dict exists $groups $group]} {
    error "no clock pin in $group"
  }
  lassign [spread [dict get $groups $group]] low high earliest latest count
  set derated [expr {[lindex [spread [dict get $groups $group,late]] 1] - [lindex [spread [dict get $groups $group,early]] 0]}]
  puts $file [format "%s %d pins, insertion %.1f to %.1f ps, skew %.1f ps, derated spread %.1f ps, latest %s" \
    $group $count $low $high [expr {$high - $low}] $derated $latest]
  if {$group ne "top"} {
    judge $top-flat-slice-skew-$corner [expr {$high - $low}] $::env(FLAT_SLICE_SKEW_LIMIT) \
      [expr {$high - $low > $::env(FLAT_SLICE_SKEW_LIMIT)}] $group
  }
}
foreach group {all top} {
  set times [dict get $registers $group]
  puts $file [format "mean register arrival, %s %.1f ps" \
    [dict get {all "all registers" top "top's own registers"} $group] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
