# CLOCK LAYERS
# The tree builder prices trunks on the layers they will be routed on. The flow's layer variables are
# not set in this stage, so the ranges of the configuration are repeated here.
set_routing_layers -signal M2-M6 -clock M5-M6

# PORT BUFFER
# The port's driver would otherwise pull a long wire to the root of the tree, 60 to 90 ps at SS. A strong
# buffer at the port drives the trunk instead, locked so that the tree builder neither moves nor
# copies it.
set block [ord::get_db_block]
set port_net [$block findNet clk]
set clock_net [odb::dbNet_create $block clk_trunk]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_port]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $clock_net
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {$port_x > [$row_box xMin] && $port_x < [$row_box xMax]
      && ($port_row eq "" || [$row_box yMin] < [[$port_row getBBox] yMin])} {
    set port_row $row
  }
}
set row_box [$port_row getBBox]
set site_width [[$port_row getSite] getWidth]
set sites [expr {($port_x - [$row_box xMin] - 1000) / $site_width}]
$port_buffer setOrient [$port_row getOrient]
$port_buffer setLocation [expr {[$row_box xMin] + $sites * $site_width}] [$row_box yMin]
$port_buffer setPlacementStatus LOCKED

# SRAM CLOCK PINS
source $::env(UXQ_ROOT)/flow/scripts/attach_sram_clocks.tcl

# CLOCK GATES
# The wrapper's ICGx1 drives its whole branch from the middle of the tree, so it is sized up here.
# Repair never sizes clock gates, since they are kept off its cell list.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# GATE ROOT
# Every sink behind a clock gate or an SRAM clock buffer takes that cell's stage on top of the leaf
# level, so the receive gate's 1,152 registers set the slice's latest arrival (244.5 ps at SS). The
# gates and SRAM clock buffers hang instead on a net of their own from a second buffer beside the
# port, one level below the root, and the tree builder balances the rest to them.
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_gates]
[$gate_root findITerm A] connect $port_net
[$gate_root findITerm Y] connect $gate_net
lassign [$port_buffer getLocation] port_buffer_x port_buffer_y
$gate_root setOrient [$port_buffer getOrient]
$gate_root setLocation [expr {$port_buffer_x + 40 * $site_width}] $port_buffer_y
$gate_root setPlacementStatus LOCKED
set gated 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} {
    $iterm disconnect
    $iterm connect $gate_net
    incr gated
  }
}
puts "clock gates and SRAM clock buffers on the gate root: $gated"
