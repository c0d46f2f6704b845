set level $::env(TRACE_LEVEL)
set mode $::env(TRACE_MODE)
set out_folder $::env(TRACE_OUT)
file mkdir $out_folder

# DESIGN
read_db $::env(TRACE_DB)
foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The port budgets' reference register is chosen from the arrivals when the SDC is read, so the
# parasitics are read both before and after it, as the flat timing does.
proc load_parasitics {} {
  if {$::env(TRACE_SPEF) ne ""} {
    read_spef $::env(TRACE_SPEF)
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(TRACE_RCX)
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
load_parasitics
report_worst_slack -min

# HOLD BUFFERS
set hold_cells [dict create]
set stream [open $::env(TRACE_CELLS)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    error "unparsed line in $::env(TRACE_CELLS): $line"
  }
  dict set hold_cells [lindex $line 0] [lindex $line 2]
}
close $stream

# CLOCK LEAVES AND GATE GROUPS
# A register's group is the clock gate that its leaf net descends from, through buffers and
# inverters, or the port at the root of the ungated tree.
set group_of_net [dict create]
proc clock_group {net_name} {
  if {[dict exists $::group_of_net $net_name]} {
    return [dict get $::group_of_net $net_name]
  }
  set net [$::block findNet $net_name]
  set group ""
  set steps 0
  while {$group eq ""} {
    if {$net eq "NULL" || [incr steps] > 64} {
      set group "unknown"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set group [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven"}]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$driver getName]
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      set group "driver [$driver getName]"
      break
    }
    set net [lindex $inputs 0]
  }
  dict set ::group_of_net $net_name $group
  return $group
}

proc register_leaf {instance_name} {
  set inst [$::block findInst $instance_name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        return [$net getName]
      }
    }
  }
  return ""
}

# PIN KINDS
# port, macro (a hardened block or SRAM), register or cell, with the instance, pin and master names.
proc pin_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [list port $name $name port]
  }
  set slash [string last / $name]
  set instance [string range $name 0 [expr {$slash - 1}]]
  set pin [string range $name [expr {$slash + 1}] end]
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "pin $name has no instance in the database"
  }
  set master [$inst getMaster]
  set kind cell
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind register
  }
  return [list $kind $instance $pin [$master getName]]
}

# PATH RECORD
# Slack, and the delay that the listed hold buffers add to the data path: each run of hold buffers
# counts from the first one's input to the last one's output.
proc path_row {path_end} {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set buffer_delay 0.0
  set buffers 0
  set chain_start ""
  set previous ""
  foreach point [$path_end points] {
    set pin [get_full_name [$point pin]]
    set arrival [expr {[$point arrival] * 1e12}]
    set slash [string last / $pin]
    set instance [expr {$slash > 0 ? [string range $pin 0 [expr {$slash - 1}]] : ""}]
    if {$instance ne "" && [dict exists $::hold_cells $instance]} {
      if {$chain_start eq ""} {
        set chain_start $arrival
      }
      if {$instance ne $previous} {
        incr buffers
      }
      set chain_end $arrival
      set previous $instance
    } else {
      if {$chain_start ne ""} {
        set buffer_delay [expr {$buffer_delay + $chain_end - $chain_start}]
        set chain_start ""
      }
      set previous ""
    }
  }
  if {$chain_start ne ""} {
    set buffer_delay [expr {$buffer_delay + $chain_end - $chain_start}]
  }
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set launch_leaf ""
  set launch_group ""
  set capture_leaf ""
  set capture_group ""
  if {[lindex $start_kind 0] eq "register"} {
    set launch_leaf [register_leaf [lindex $start_kind 1]]
    set launch_group [clock_group $launch_leaf]
  }
  if {[lindex $end_kind 0] eq "register"} {
    set capture_leaf [register_leaf [lindex $end_kind 1]]
    set capture_group [clock_group $capture_leaf]
  }
  return [join [list $start {*}$start_kind $end {*}$end_kind $launch_leaf $launch_group $capture_leaf \
    $capture_group [format %.2f $slack] [format %.2f $buffer_delay] $buffers] \t]
}

set columns [join {start start_kind start_instance start_pin start_master end end_kind end_instance end_pin \
  end_master launch_leaf launch_group capture_leaf capture_group slack buffer_delay buffers} \t]

# PATHS THROUGH EACH BUFFER
set rows [open $out_folder/$level.$mode.buffers.tsv w]
puts $rows "buffer\tstatus\t$columns"
set untimed 0
dict for {name status} $hold_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold buffer $name is not in the database"
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $name/[[$iterm getMTerm] getName]
    }
  }
  set path_ends [find_timing_paths -through [get_pins $input] -path_delay min -group_path_count 1]
  if {![llength $path_ends]} {
    puts $rows "$name\t$status\tuntimed"
    incr untimed
    continue
  }
  puts $rows "$name\t$status\t[path_row [lindex $path_ends 0]]"
}
close $rows
puts "buffers traced: [dict size $hold_cells], untimed in $mode: $untimed"

# SCAN HOPS
# Every scan input of a register, every scan output port and, at the top, every scan input of a
# hardened block ends one hop.
set hop_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "SI" || ([$master getType] eq "BLOCK" && [string match scan_in* $pin_name])} {
      if {[$iterm getNet] ne "NULL"} {
        lappend hop_ends [$inst getName]/$pin_name
      }
    }
  }
}
foreach port [get_ports -quiet scan_out*] {
  lappend hop_ends [get_full_name $port]
}
set rows [open $out_folder/$level.$mode.hops.tsv w]
puts $rows $columns
set untimed 0
foreach end $hop_ends {
  set object [get_ports -quiet $end]
  if {![llength $object]} {
    set object [get_pins $end]
  }
  set path_ends [find_timing_paths -to $object -path_delay min -group_path_count 1]
  if {![llength $path_ends]} {
    incr untimed
    continue
  }
  puts $rows [path_row [lindex $path_ends 0]]
}
close $rows
puts "scan hop ends: [llength $hop_ends], untimed in $mode: $untimed"
