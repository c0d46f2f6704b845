proc floorplan_data {} {
  set file [open $::env(FLOORPLAN_DATA)]
  set lines [split [read $file] "\n"]
  close $file
  return [join [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}] " "]
}

proc floorplan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
