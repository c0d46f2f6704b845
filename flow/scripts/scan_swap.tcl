# SCAN FLOPS
# Every plain flop is replaced by its scan twin, under the same name, with SE on scan_en. The twin
# has more pins, so odb cannot swap the master in place. SI stays open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> cell flavor]} {
    continue
  }
  if {![dict exists $twins $cell]} {
    if {[regexp {^(DFF|DHL|DLL)} $cell]} {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $cell]_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $twins $cell]_$flavor is loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
if {[llength $plain]} {
  error "[llength $plain] storage cells have no scan twin: [join [lrange $plain 0 9] {, }]"
}
