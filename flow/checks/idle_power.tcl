foreach name {IDLE_LEVEL IDLE_NETLIST IDLE_SPEF IDLE_SDC IDLE_LIBERTY IDLE_VCD IDLE_SCOPE IDLE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
set block_liberty [expr {[info exists ::env(IDLE_BLOCK_LIBERTY)] ? $::env(IDLE_BLOCK_LIBERTY) : ""}]
foreach path [concat $::env(IDLE_LIBERTY) $block_liberty $::env(IDLE_NETLIST) $::env(IDLE_SPEF) $::env(IDLE_SDC) \
                $::env(IDLE_VCD)] {
  if {![file isfile $path]} {
    puts "error: $path is missing"
    exit 1
  }
}

# LIBRARIES
# The kit's cells come first, so that the constraints take their units. The slice's timing view
# carries no power, so the slices count as zero at the top.
foreach path [concat $::env(IDLE_LIBERTY) $block_liberty] {
  read_liberty $path
}

# DESIGN
read_verilog $::env(IDLE_NETLIST)
link_design $::env(IDLE_LEVEL)
read_spef $::env(IDLE_SPEF)
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
puts "scope $::env(IDLE_SCOPE) corner $::env(IDLE_CORNER)"
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation
report_power -digits 6
