# CLOCK LAYERS
# Trunks are priced and routed on the top's upper layers, M6 across and M7 up. The flow's layer
# variables are not set in this stage, so the ranges are repeated here.
set_routing_layers -signal M2-M7 -clock M6-M7

# CLOCK TREE CELLS
# The configuration bars SLVT from repair, but the tree is built of the SLVT buffers that its
# arguments name. The bar is taken off the list for this stage alone, and post_cts.tcl sets it again
# before repair.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# LOCKUP LATCHES
source $::env(UXQ_ROOT)/flow/scripts/lockup_clocks.tcl
lockup_detach [ord::get_db_block]

# PORT BUFFER
# The core clock enters at the southwest corner. A locked BUFx24 beside the port drives the trunk, so
# that the tree builder neither moves nor copies the root.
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
set sites [expr {max(0, ($port_x - [$row_box xMin] - 1000) / $site_width)}]
$port_buffer setOrient [$port_row getOrient]
$port_buffer setLocation [expr {[$row_box xMin] + $sites * $site_width}] [$row_box yMin]
$port_buffer setPlacementStatus LOCKED

# DESCRIPTOR SRAM CLOCK GATES
# The slices stay on the tree as sinks, and their models' internal latency sets the time that the top's
# registers are balanced to. Note that rows stop 13 um short of the descriptor macros, so their clock
# gates stand as near the pins as rows allow.
source $::env(UXQ_ROOT)/flow/scripts/attach_sram_clocks.tcl

# CLOCK GATES
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}
