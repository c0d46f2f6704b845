# LOCKUP LATCH CLOCKS
# The tree builder would cluster a lockup latch with whatever sinks lie near it, so its clock pin is
# left open while the tree is built. Once the tree stands, the latch takes the clock net of the flop
# that launches into it, found by walking back from its D pin through buffers and inverters. The
# latch is kept from repair, which would otherwise size it, so that mark is lifted while it is rewired.
proc lockup_detach {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      [$inst findITerm CLK] disconnect
      incr count
    }
  }
  puts "lockup latches off the clock for the tree: $count"
}

proc lockup_attach {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set launch ""
    for {set step 0} {$step < 20 && $launch eq ""} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        set launch [$driver getInst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
    if {$launch eq ""} {
      error "lockup latch [$inst getName] is not fed by a scan flop"
    }
    $inst setDoNotTouch 0
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect [[$launch findITerm CLK] getNet]
    $inst setDoNotTouch 1
    incr count
  }
  puts "lockup latches on their launching flops' leaves: $count"
}
