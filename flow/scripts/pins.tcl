source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# PORTS
set block [ord::get_db_block]
set wanted {}
foreach pin [dict get $floorplan pins] {
  dict set wanted [dict get $pin name] 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wanted [$bterm getName]]} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

foreach pin [dict get $floorplan pins] {
  place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] \
    -location [list [dict get $pin x] [dict get $pin y]] -force_to_die_boundary
}
