source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(UXQ_IRQ_PATCH)

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
set rewired {}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc place_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# RELEASED NETS
# A port's net, or the net after the input buffer that the flow put behind it.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the released top"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the top"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${inst_name}_$pin]
    $iterm connect $net
  }
  return $net
}

# A released net and the nets that buffers repeat from it. A new load joins the copy with the
# nearest sink, so that it adds no long wire to the released net.
proc nearest_copy {net place} {
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set gap [distance [place_of $inst] $place]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $current
      }
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# NEW NETS AND CELLS
set new_nets {}
proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $new_nets $name]
}

proc create_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "cell $master is not in the libraries"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

set ties {}
proc reference_net {reference place} {
  global ties
  lassign $reference kind name pin
  switch $kind {
    new { return [new_net $name] }
    port { return [nearest_copy [port_net $name] $place] }
    inst { return [nearest_copy [pin_net $name $pin] $place] }
    tie {
      set cell [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set inst [create_cell eco_irq_tie[llength $ties] $cell]
      lappend ties $inst
      set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_y]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# PLACES
# Each new cell goes to the mean of the released pins that it reaches and of its new neighbours,
# found by repeated averaging. Released pins hold still.
set cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  dict set cells $name [dict create master $master pins $pins]
}
foreach entry $eco_registers {
  lassign $entry name d
  dict set cells $name [dict create master SDFHx1_ASAP7_75t_L pins [list D $d QN [list new ${name}_QN]]]
}
foreach entry $eco_outputs {
  lassign $entry port source
  dict set cells eco_irq_output_[regsub -all {[^a-z0-9]} $port _] [dict create master BUFx4_ASAP7_75t_L \
    pins [list A $source Y [list port_out $port]]]
}
# Register outputs are named by the register, so the copied cones' references to a new register's
# QN pin become references to its new net.
proc resolve {reference} {
  global cells
  lassign $reference kind name pin
  if {$kind eq "inst" && [dict exists $cells $name]} {
    return [list new ${name}_QN]
  }
  return $reference
}
foreach name [dict keys $cells] {
  set pins {}
  foreach {pin reference} [dict get $cells $name pins] {
    lappend pins $pin [resolve $reference]
  }
  dict set cells $name pins $pins
}
set inserted {}
foreach entry $eco_inserted {
  lassign $entry name master port cut_pin pins
  set resolved {}
  foreach {pin reference} $pins {
    lappend resolved $pin [resolve $reference]
  }
  dict set inserted $name [dict create master $master port $port cut_pin $cut_pin pins $resolved]
}

# Released anchors of each cell, and the new nets between cells
set anchors {}
set members {}
# A register anchors its cells at its own place. A port or a named gate anchors them at the middle
# of the loads that its net and the buffers behind it reach, which is where the logic that reads it
# stands.
proc tree_middle {net} {
  set xs {}
  set ys {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lassign [place_of $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc anchor_place {reference} {
  lassign $reference kind name pin
  switch $kind {
    port {
      return [tree_middle [[[ord::get_db_block] findBTerm $name] getNet]]
    }
    inst {
      set inst [[ord::get_db_block] findInst $name]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [place_of $inst]
      }
      return [tree_middle [[$inst findITerm $pin] getNet]]
    }
  }
  return ""
}
foreach name [dict keys $cells] {
  dict set anchors $name {}
  foreach {pin reference} [dict get $cells $name pins] {
    if {[lindex $reference 0] eq "new"} {
      dict lappend members [lindex $reference 1] $name
    } else {
      set place [anchor_place $reference]
      if {$place ne ""} {
        dict lappend anchors $name $place
      }
    }
  }
}
set apb_irq_pin_place {}

# OUTPUT PORT
# The new port takes the free M4 track next to the APB group on the west edge, found from the
# track grid and the pins already there.
foreach entry $eco_outputs {
  lassign $entry port source
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $layer]
  set taken {}
  set apb {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [[$block getDieArea] xMin]} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          dict set taken $centre 1
          if {[string match apb_* [$bterm getName]]} {
            lappend apb $centre
            set width [expr {[$box yMax] - [$box yMin]}]
            set depth [expr {[$box xMax] - [$box xMin]}]
          }
        }
      }
    }
  }
  set apb [lsort -integer $apb]
  set pitch [expr {[lindex $apb 1] - [lindex $apb 0]}]
  set tracks [$grid getGridY]
  set chosen ""
  for {set step 1} {$step < 20 && $chosen eq ""} {incr step} {
    foreach centre [list [expr {[lindex $apb 0] - $step * $pitch}] [expr {[lindex $apb end] + $step * $pitch}]] {
      if {![dict exists $taken $centre] && [lsearch -exact -integer $tracks $centre] >= 0} {
        set chosen $centre
        break
      }
    }
  }
  if {$chosen eq ""} {
    error "no free M4 track beside the APB pins"
  }
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  set x [[$block getDieArea] xMin]
  odb::dbBox_create $bpin $layer $x [expr {$chosen - $width / 2}] [expr {$x + $depth}] [expr {$chosen + $width / 2}]
  $bpin setPlacementStatus FIRM
  puts "port $port on M4 at y [expr {$chosen / 1000.0}] um"
  foreach name [dict keys $cells] {
    foreach {pin reference} [dict get $cells $name pins] {
      if {$reference eq [list port_out $port]} {
        dict lappend anchors $name [place_of $bpin]
      }
    }
  }
}

# The patched constraints name the new port, so they are read once it stands.
read_sdc $::env(UXQ_IRQ_SDC)
set_propagated_clock [all_clocks]

# Inserted gates sit at the released net that they cut
foreach name [dict keys $inserted] {
  set port [dict get $inserted $name port]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set first [$driver getInst]
    set net [[$first findITerm A] getNet]
  }
  dict set inserted $name cut [list $net [$first findITerm A]]
  dict set inserted $name place [place_of $first]
}

set places {}
foreach name [dict keys $cells] {
  set points [dict get $anchors $name]
  if {[llength $points] == 0} {
    set points [list [place_of [$block findInst u_apb.enable\$_DFFE_PP_]]]
  }
  dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach name [dict keys $cells] {
    set points [dict get $anchors $name]
    foreach {pin reference} [dict get $cells $name pins] {
      if {[lindex $reference 0] eq "new"} {
        foreach other [dict get $members [lindex $reference 1]] {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $places $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set places $next
}
foreach name [dict keys $inserted] {
  dict set places $name [dict get $inserted $name place]
}

# A place inside a macro or a slice goes to the nearest point beyond its edge.
set edge_gap 2000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach name [dict keys $places] {
    lassign [dict get $places $name] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set options [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $edge_gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $edge_gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $edge_gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $edge_gap}]]]
      set nearest [lindex [lsort -real -index 0 $options] 0]
      dict set places $name [lrange $nearest 1 2]
    }
  }
}

# CELLS AND CONNECTIONS
# Global routing follows every change from here on, and routes the changed nets at its end.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set added {}
foreach name [dict keys $cells] {
  set inst [create_cell $name [dict get $cells $name master]]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set added $name $inst
}
foreach name [dict keys $cells] {
  set inst [dict get $added $name]
  foreach {pin reference} [dict get $cells $name pins] {
    if {[lindex $reference 0] eq "port_out"} {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
    } else {
      set net [reference_net $reference [dict get $places $name]]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
foreach name [dict keys $inserted] {
  set inst [create_cell $name [dict get $inserted $name master]]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set added $name $inst
  lassign [dict get $inserted $name cut] net load
  set out [odb::dbNet_create $block ${name}_out]
  lappend rewired [$net getName]
  $load disconnect
  $load connect $out
  [$inst findITerm Y] connect $out
  [$inst findITerm [dict get $inserted $name cut_pin]] connect $net
  foreach {pin reference} [dict get $inserted $name pins] {
    set source [reference_net $reference [dict get $places $name]]
    [$inst findITerm $pin] connect $source
    touch $source
  }
  touch $net
  touch $out
  puts "inserted $name at [$net getName] of [dict get $inserted $name port]"
}
foreach tie $ties {
  dict set added [$tie getName] $tie
}

# CLOCKS
# Each new flop hangs on a leaf of its own domain's tree that no clock gate feeds: a gated leaf runs
# only while its enable is set. The leaves are found by walking the tree from the clock port
# through buffers alone, and the one with the nearest sink is taken.
proc ungated_leaves {port} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set domains [dict create]
foreach name [dict keys $added] {
  set inst [dict get $added $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [expr {[string match u_cdc.stall* $name] ? "clk" : "apb_pclk"}]
  dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
  set leaves [ungated_leaves $port]
  foreach inst [dict get $domains $port] {
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set gap [distance [place_of [$iterm getInst]] [place_of $inst]]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $leaf
        }
      }
    }
    [$inst findITerm CLK] connect $best
    touch $best
    puts "[$inst getName] clocked from [$best getName] ([expr {$best_distance / 1000.0}] um to its nearest sink)"
  }
}

# SCAN
# Each new flop joins a chain of its own clock at the nearest released flop, between that flop and
# the next one. The APB flops go in one run, with the synchronizer's stages in order, so that no
# chain ends on its first stage.
proc nearest_flop {place clock_port filter} {
  set best ""
  set best_distance inf
  foreach leaf [ungated_leaves $clock_port] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {![{*}$filter $inst]} {
        continue
      }
      set gap [distance [place_of $inst] $place]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $inst
      }
    }
  }
  return $best
}

proc is_released {inst} {
  global released
  return [dict exists $released [$inst getName]]
}

proc next_in_chain {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc has_next_in_chain {inst} {
  return [expr {[is_released $inst] && [next_in_chain $inst] ne ""}]
}

foreach name [dict keys $added] {
  set inst [dict get $added $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set neighbour [nearest_flop [place_of $inst] [expr {[string match u_cdc.stall* $name] ? "clk" : "apb_pclk"}] is_released]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    touch [[$neighbour findITerm SE] getNet]
  }
}

set runs {
  clk {u_cdc.stall$_DFF_P_}
  apb_pclk {u_apb.irq_enable$_DFFE_PP_ u_cdc.u_stall_sync.stage1$_DFF_P_ u_cdc.u_stall_sync.stage2$_DFF_P_ u_apb.irq$_DFF_P_}
}
foreach {clock_port names} $runs {
  set first [dict get $added [lindex $names 0]]
  set before [nearest_flop [place_of $first] $clock_port has_next_in_chain]
  set after [next_in_chain $before]
  set net [[$before findITerm QN] getNet]
  touch $net
  foreach name $names {
    set inst [dict get $added $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  lappend rewired [[$after getNet] getName]
  $after disconnect
  $after connect $net
  touch $net
  puts "scan: [$before getName] -> [join $names { -> }] -> [[$after getInst] getName]"
}

# PLACEMENT
# Fill is taken out only in a window around each new cell, the released cells are locked, and the
# new ones are legalized into the holes. Fill goes back afterwards.
set fill_masters $::env(FILL_CELLS)
proc remove_fill {window} {
  global added fill_masters places
  set block [ord::get_db_block]
  set buckets {}
  foreach name [dict keys $added] {
    lassign [dict get $places $name] x y
    dict set buckets [expr {int($x) / $window}],[expr {int($y) / $window}] 1
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [place_of $inst] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
          set near 1
        }
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}


set window [expr {int($::env(UXQ_IRQ_FILL_WINDOW) * 1000)}]
set removed [remove_fill $window]
set locked {}
foreach inst [$block getInsts] {
  if {[is_released $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
set moved 0
set farthest ""
foreach name [dict keys $added] {
  set gap [distance [place_of [dict get $added $name]] [dict get $places $name]]
  if {$gap > $moved} {
    set moved $gap
    set farthest $name
  }
}
puts "fill cells removed: $removed; new cells legalized at most [expr {$moved / 1000.0}] um from their places ($farthest)"

# TIMING REPAIR
# Slew, load and hold of the new paths are repaired with the released cells and nets kept from
# repair, so that repair adds buffers on new nets alone and only new cells move.
set kept {}
foreach inst [$block getInsts] {
  if {[is_released $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(UXQ_IRQ_HOLD_MARGIN) -hold_missed_only -verbose
detailed_placement
foreach inst [$block getInsts] {
  if {![is_released $inst] && ![dict exists $added [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $kept {
  $object setDoNotTouch 0
}

# ROUTING
foreach name [dict keys $added] {
  foreach iterm [[dict get $added $name] getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells added: [dict size $added], released nets rewired: [llength $rewired], nets routed again: [dict size $touched]"
if {[llength $rewired] > $::env(UXQ_IRQ_REWIRED_LIMIT)} {
  error "[llength $rewired] released nets rewired, over the patch's [set ::env(UXQ_IRQ_REWIRED_LIMIT)]: [join $rewired {, }]"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_irq_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
set file [open $::env(REPORTS_DIR)/6_irq_patch.txt w]
puts $file "cells added [dict size $added]"
puts $file "released nets rewired [llength $rewired]: [join $rewired {, }]"
puts $file "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $added]] {
  puts $file "cell $name [[[dict get $added $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "net $name"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_irq_unchecked.odb
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max
set ends [get_ports apb_irq]
foreach name [dict keys $added] {
  set inst [dict get $added $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {D SI} {
      lappend ends [get_pins $name/$pin]
    }
  }
}
report_checks -to $ends -path_delay min -format end -group_path_count 40
report_checks -to $ends -path_delay max -format end -group_path_count 40
report_checks -to $ends -path_delay min -group_path_count 1
if {![design_is_routed]} {
  error "the block has unrouted nets after the ECO"
}
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0} {
  error "negative slack after the ECO"
}
report_check_types -max_slew -max_capacitance -violators -digits 1
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
if {$slew_violations || $load_violations} {
  error "$slew_violations pins over the slew limit and $load_violations over the load limit after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
