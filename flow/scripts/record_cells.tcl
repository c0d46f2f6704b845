# REPAIR RECORDS
# Each repair that may add cells is framed by these two procedures. The cells that stand after the
# repair but not before it are written to hold_cells/STAGE.STEP.txt beside the stage's database, and
# the log gets a line at each end of the frame, so that the repair's own messages can be found.
# A stage first deletes its records of an earlier run, so that a step that a later version of the
# stage no longer has leaves no record behind.
proc record_cells_clear {stage} {
  foreach path [glob -nocomplain $::env(RESULTS_DIR)/hold_cells/$stage.*.txt] {
    file delete $path
  }
}

proc record_cells_begin {step} {
  set ::record_cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::record_cells_before [$inst getName] 1
  }
  puts "cell record $step: begin"
}

proc record_cells_end {stage step kind} {
  set folder $::env(RESULTS_DIR)/hold_cells
  file mkdir $folder
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::record_cells_before [$inst getName]]} {
      lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  set out [open $folder/$stage.$step.txt w]
  puts $out "# stage $stage step $step kind $kind cells [llength $added]"
  foreach line [lsort $added] {
    puts $out $line
  }
  close $out
  puts "cell record $step: end, [llength $added] cells added"
}
