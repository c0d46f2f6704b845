# LAYOUT AND PARASITICS
source [file join [file dirname [info script]] load.tcl]
foreach corner $::env(CORNERS) spef $::env(UXQ_HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

# SOURCE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(UXQ_HANDOFF_SOURCE)

# MEAN CLOCK ARRIVAL
set reference {}
set means {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set words [at_mean_arrival $clock]
  if {[lindex $words 2] ne "-reference_pin"} {
    error "$clock reaches no register with a propagated arrival, so its port budgets have no reference"
  }
  dict set reference $clock [list -clock $clock -reference_pin [get_full_name [lindex $words 3]]]
  set arrivals [lmap corner $::env(CORNERS) { format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner }]
  lappend means "# $clock: [join $arrivals {, }]"
}
write_sdc -no_timestamp $::env(UXQ_HANDOFF_DUMP)

# SOURCED FILES IN PLACE
# The port budgets' procedure is replaced by the means that it found and by the register clock pin
# nearest the mean at every corner.
proc resolve {path} {
  set folder [file dirname [file normalize $path]]
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set text ""
  foreach line $lines {
    if {[string trim $line] eq {set constraints [file dirname [info script]]}} continue
    if {[regexp {^\s*source\s+\$constraints/(\S+)\s*$} $line -> name]} {
      if {[regexp {[^\n]\n$} $text] && ![regexp {(^|\n)#[^\n]*\n$} $text]} {
        append text \n
      }
      append text [resolve $folder/$name] \n
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> helper]} {
      set channel [open $helper]
      set helper_text [read $channel]
      close $channel
      if {![string match "*proc at_mean_arrival *" $helper_text]} {
        error "$path sources $helper, which is neither a neighbouring file nor the port budgets' procedures"
      }
      append text "# The port budgets count from the mean clock arrival at the registers of the routed layout.\n"
      append text "# Each reference pin is the register clock pin nearest that mean at every corner.\n"
      append text "[join $::means \n]\n"
    } else {
      foreach {clock words} $::reference {
        set line [string map [list "\[at_mean_arrival $clock\]" "{$words}"] $line]
      }
      append text $line\n
    }
  }
  return $text
}

set text [regsub -all {\n{3,}} [resolve $::env(UXQ_HANDOFF_SOURCE)] "\n\n"]
set text "[string trimright $text \n]\n"
if {[regexp {(at_mean_arrival|mean_clock_arrival|\$constraints|info script)} $text match]} {
  error "the written constraints still hold '$match'"
}
set channel [open $::env(UXQ_HANDOFF_SDC) w]
puts -nonewline $channel $text
close $channel
