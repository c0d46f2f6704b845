source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# MACRO PLACES
set places {}
foreach record [dict get $floorplan macros] {
  dict set places [dict get $record role],[dict get $record index] $record
}

# Macros are found by master and by the bank number in their name, whatever the hierarchy above.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set key ""
  dict for {role pattern} [dict get $floorplan roles] {
    if {[regexp $pattern $name -> index]} {
      set key $role,[scan $index %d]
      break
    }
  }
  if {$key eq "" || ![dict exists $places $key]} {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
  set record [dict get $places $key]
  if {[dict get $record master] ne [$master getName]} {
    error "macro $name is a [$master getName], the floorplan expects [dict get $record master]"
  }
  $inst setOrient [dict get $record orient]
  $inst setLocation [floorplan_dbu [dict get $record x]] [floorplan_dbu [dict get $record y]]
  $inst setPlacementStatus FIRM
  puts "placed $name at [dict get $record x] [dict get $record y] [dict get $record orient]"
  dict unset places $key
}

if {[dict size $places]} {
  error "no macro found for [join [dict keys $places] {, }]"
}
