# SRAM CLOCK GATES
# Each macro's clock comes through a gate of its own, which drives the 25 fF clock pin alone. The
# gate is moved beside that pin before the tree is built, so that the gated net stays a stub and the
# tree builder counts the gate's delay when it balances the macros with the registers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq ""} {
    error "[$inst getName] has no clock gate on its clock pin"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_x [expr {$side < 0 ? $pin_x - 2000 - $gate_width : $pin_x + 2000}]
  $gate setLocation $gate_x [expr {$pin_y - 1000}]
  $gate setPlacementStatus PLACED
  $net setSigType CLOCK
  lappend sram_gates $gate
}
puts "SRAM clock gates beside their pins: [llength $sram_gates]"
