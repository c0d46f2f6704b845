source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# SCAN CHAINS
# The last flop of each chain stands near its end, because the output port is timed against the core
# clock in the functional mode too. SDFH has QN only, so each flop inverts the chain.
set block [ord::get_db_block]

proc scan_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in wedges around the point where the chains end, one wedge a chain, all of one length.
proc scan_wedges {flops count centre} {
  lassign $centre cx cy
  set keyed {}
  foreach flop $flops {
    lassign [scan_place $flop] x y
    lappend keyed [list [expr {atan2($y - $cy, $x - $cx)}] $flop]
  }
  set keyed [lsort -real -index 0 $keyed]
  set size [expr {([llength $keyed] + $count - 1) / $count}]
  set wedges {}
  for {set index 0} {$index < $count} {incr index} {
    lappend wedges [lmap item [lrange $keyed [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $item 1}]
  }
  return $wedges
}

# Position on a Hilbert curve over a grid of n by n, so that flops close on the curve are close on
# the die and the tree's leaf clusters follow the chain.
proc scan_hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc scan_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# CHAIN ORDER
# The flops behind one clock gate, or on the ungated tree, follow each other, along the Hilbert curve
# inside the group. Each group after the first is entered at its end nearest the last flop. The group
# that holds the flop nearest the chain's end comes last, turned so that this flop ends the chain.
proc scan_order {piece source end core} {
  lassign $core x0 y0 x1 y1
  set cell [expr {max($x1 - $x0, $y1 - $y0) / 1024.0 + 1}]
  set groups [dict create]
  foreach flop $piece {
    lassign [scan_place $flop] x y
    set index [scan_hilbert 1024 [expr {int(($x - $x0) / $cell)}] [expr {int(($y - $y0) / $cell)}]]
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
  }
  dict for {group keyed} $groups {
    dict set groups $group [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }

  set nearest ""
  foreach flop $piece {
    set distance [scan_distance [scan_place $flop] $end]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  set last_group [[[$nearest findITerm CLK] getNet] getName]
  set last [dict get $groups $last_group]
  set at [lsearch -exact $last $nearest]
  set last [concat [lrange $last [expr {$at + 1}] end] [lrange $last 0 $at]]
  dict unset groups $last_group

  set order {}
  set here $source
  while {[dict size $groups]} {
    set choice ""
    dict for {group flops} $groups {
      foreach turn {0 1} {
        set first [expr {$turn ? [lindex $flops end] : [lindex $flops 0]}]
        set distance [scan_distance $here [scan_place $first]]
        if {$choice eq "" || $distance < $best} {
          set choice [list $group $turn]
          set best $distance
        }
      }
    }
    lassign $choice group turn
    set flops [dict get $groups $group]
    if {$turn} {
      set flops [lreverse $flops]
    }
    lappend order {*}$flops
    set here [scan_place [lindex $flops end]]
    dict unset groups $group
  }
  return [concat $order $last]
}

# The net that a port or an instance pin puts on the chain, with a net made for a port that has
# none. A buffer that placement put behind an input port is passed, so the chain starts after it.
proc scan_source_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan chain source $name is neither a port nor a pin"
  }
  return [$iterm getNet]
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The chain's last flop drives its end, an output port or a block's scan input. Whatever drove the end
# before (a tie, a port buffer or a wire from the chain's source) is cut off, and a tie that then
# drives nothing is removed.
proc scan_end {block name net} {
  set target [$block findBTerm $name]
  if {$target eq "NULL"} {
    set target [$block findITerm $name]
    if {$target eq "NULL"} {
      error "scan chain end $name is neither a port nor a pin"
    }
  } else {
    set target [scan_port_buffer $block $target]
  }
  set cut [$target getNet]
  $target disconnect
  $target connect $net
  if {[$block findBTerm $name] ne "NULL"} {
    [$target getInst] setDoNotTouch 1
  }
  if {$cut ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$cut getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$cut getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $cut
    }
  }
}

# The last flop also feeds logic, so an output port gets a buffer of its own between them. Ports are
# buffered before the chains exist, and a tied port or one wired to an input port gets none then. The
# old net keeps the name of the input port that stays on it, so that netlist and parasitics agree.
# The new buffer takes over the port's net and drives the port on a net of the port's name. Once
# wired it is kept from repair, which would take it out again.
proc scan_port_buffer {block port} {
  set name [$port getName]
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
    $port disconnect
    set others [$net getBTerms]
    if {[llength $others] > 0} {
      $net rename [[lindex $others 0] getName]
    } else {
      $net rename ${name}_tied
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
    scan_out_buffer_[regsub -all {[^0-9]} $name {}]]
  set port_net [odb::dbNet_create $block $name]
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net
  if {$net ne "NULL"} {
    [$buffer findITerm A] connect $net
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc scan_end_place {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    lassign [[$block findITerm $name] getAvgXY] found x y
    return [list $x $y]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set chains [dict get $floorplan chains]
set clocks [lsort -unique [lmap chain $chains {dict get $chain clock}]]
set first_stages [dict get $floorplan scan_first_stages]
foreach clock $clocks {
  set flops {}
  foreach inst [all_registers -clock $clock -edge_triggered] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$db_inst getMaster] getName]]} {
      lappend flops $db_inst
    }
  }
  set members [lmap chain $chains {expr {[dict get $chain clock] eq $clock ? $chain : [continue]}}]
  set count [llength $members]
  if {$count == 0 || [llength $flops] < $count} {
    error "clock $clock has [llength $flops] scan flops for $count chains"
  }
  set ends [lmap chain $members {scan_end_place $block [dict get $chain to]}]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 0}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap end $ends {lindex $end 1}]] / double($count)}]]
  set wedges [scan_wedges $flops $count $centre]

  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  foreach chain $members piece $wedges {
    set name [dict get $chain name]
    set source_net [scan_source_net $block [dict get $chain from]]
    set piece [scan_order $piece [scan_end_place $block [dict get $chain from]] \
      [scan_end_place $block [dict get $chain to]] $core]

    # A synchronizer's first stage never ends a chain, so the flop after it is always a scan flop.
    set last [lindex $piece end]
    foreach pattern $first_stages {
      if {[string match $pattern [$last getName]] && [llength $piece] > 1} {
        set piece [concat [lrange $piece 0 end-2] [list $last [lindex $piece end-1]]]
        break
      }
    }

    # LOCKUP LATCHES
    # A hop from one clock-gate group to another passes a latch that is open while the clock is low,
    # clocked like the launching flop and placed beside it. The next flop then sees the bit half a
    # cycle after the launch, so the hop needs no hold buffer. post_cts.tcl moves the latch onto the
    # launching flop's own leaf.
    set net $source_net
    set previous ""
    set latches 0
    foreach flop $piece {
      if {$previous ne "" && [[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${name}_$latches]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_${name}_${latches}_q]
        [$latch findITerm Q] connect $net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $latch setDoNotTouch 1
        incr latches
      }
      [$flop findITerm SI] connect $net
      set net [scan_output_net $block $flop]
      set previous $flop
    }
    scan_end $block [dict get $chain to] $net
    puts "scan chain $name: [llength $piece] flops and $latches lockup latches on $clock from [dict get $chain from] to [dict get $chain to]"
  }
}

# SUPPLIES OF THE NEW BUFFERS
global_connect
