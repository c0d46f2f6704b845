# SRAM CLOCK PINS
# A macro clock pin loads 25 fF, as much as a leaf cluster, so each gets a BUFx12f of its own beside
# the pin. The buffer hangs on the parent net of the leaf buffer of the nearest ungated flop, so the
# macro is clocked with the registers around it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach flop $::ungated_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set leaf_driver [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  set parent_net [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, on the side of the channel
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "SRAM clock pins on buffers of their own: $index"
