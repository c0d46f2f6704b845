# CLOCK LAYERS
# The tree builder prices trunks on the layers they will be routed on. The flow's layer variables are
# not set in this stage, so the ranges of the configuration are repeated here.
set_routing_layers -signal M2-M6 -clock M5-M6

# CLOCK TREE CELLS
# The configuration bars SLVT from repair, but the tree is built of the SLVT buffers that its
# arguments name. The bar is taken off the list for this stage alone, and post_cts.tcl sets it again
# before repair.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# LOCKUP LATCHES
source $::env(UXQ_ROOT)/flow/scripts/lockup_clocks.tcl
lockup_detach [ord::get_db_block]

# PORT BUFFER
# The port's driver would otherwise pull a long wire to the root of the tree, 60 to 90 ps at SS. A strong
# buffer at the port drives the trunk instead, locked so that the tree builder neither moves nor
# copies it. The root buffers are SLVT like the tree's own.
set block [ord::get_db_block]
set port_net [$block findNet clk]
set clock_net [odb::dbNet_create $block clk_trunk]
$clock_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_net
}
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set port_buffer [odb::dbInst_create $block $root_master clkbuf_port]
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

# SRAM CLOCK GATES
source $::env(UXQ_ROOT)/flow/scripts/attach_sram_clocks.tcl

# CLOCK GATES
# The wrapper's ICGx1 drives its whole branch from the middle of the tree, so it is sized up here,
# and it is SLVT like the tree's buffers. With LVT gates the data gate's registers arrived last, at
# 224.2 ps at SS. Repair never sizes clock gates, since they are kept off its cell list.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# GATE ROOT
# Every sink behind a clock gate takes the gate's stage on top of the leaf level, so the receive
# gate's 1,152 registers set the slice's latest arrival (244.5 ps at SS). The gates, the SRAMs' own
# among them, hang instead on a net of their own from a second buffer beside the port, one level
# below the root, and the tree builder balances the rest to them.
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
set gate_root [odb::dbInst_create $block $root_master clkbuf_gates]
[$gate_root findITerm A] connect $port_net
[$gate_root findITerm Y] connect $gate_net
lassign [$port_buffer getLocation] port_buffer_x port_buffer_y
$gate_root setOrient [$port_buffer getOrient]
$gate_root setLocation [expr {$port_buffer_x + 40 * $site_width}] $port_buffer_y
$gate_root setPlacementStatus LOCKED
set gated 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    $iterm disconnect
    $iterm connect $gate_net
    incr gated
  }
}
puts "clock gates on the gate root: $gated"

# SRAM ROOT
# An SRAM's gate drives its macro alone, where the other gates feed trees of up to three levels.
# With all 39 gates on the gate root, the data gate's registers arrived last, at 229.0 ps at SS. The
# SRAMs' gates hang instead on a third net, from a buffer beside the gate root.
set sram_net [odb::dbNet_create $block clk_srams]
$sram_net setSigType CLOCK
set sram_root [odb::dbInst_create $block $root_master clkbuf_srams]
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm Y] connect $sram_net
$sram_root setOrient [$port_buffer getOrient]
$sram_root setLocation [expr {$port_buffer_x + 80 * $site_width}] $port_buffer_y
$sram_root setPlacementStatus LOCKED
foreach gate $sram_gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $sram_net
}
