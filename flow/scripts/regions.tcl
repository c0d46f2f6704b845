source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# PLACEMENT REGIONS
# Each region holds the cells of the comparators that it names, found by their instance path. A
# region's cells may not leave it, and other cells stay out of it.
set block [ord::get_db_block]
set groups {}
foreach record [dict get $floorplan regions] {
  set name [dict get $record name]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value [dict get $record box] {floorplan_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach column [dict get $record columns] {
    dict set groups $column $group
  }
}

if {[dict size $groups]} {
  set pattern [dict get $floorplan compare_cells]
  set counts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> column] && [dict exists $groups $column]} {
      [dict get $groups $column] addInst $inst
      dict incr counts $column
    }
  }
  dict for {column group} $groups {
    if {![dict exists $counts $column]} {
      error "no cells of comparator $column for region [$group getName]"
    }
    puts "region [[$group getRegion] getName]: [dict get $counts $column] cells of comparator $column"
  }
}

