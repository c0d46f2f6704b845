Runs
====

Every run that decided something, in order. Slack is the functional mode at SS (0.63 V, 100 C)
with 5% derates and the specification's uncertainty, on estimated wires up to global routing and on
extracted wires after detailed routing. Hold is judged from the clock tree on, at SS and FF.
Overflow is in tracks, from a trial global route at placement. Area is the utilization of the core
by cells, taps and macros. Each row names the record that holds its paths and reports.

.. list-table::
   :header-rows: 1
   :widths: 9 26 10 8 8 7 8 6 6 14

   * - Level
     - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - uxq_slice
     - comparator registers in regions
     - placement
     - -93.2
     - -1.0
     -
     - 2,783
     -
     - 62%
     - placement
   * - uxq_slice
     - first netlist, no regions
     - placement
     - +18.5
     - 0
     -
     - 135
     -
     - 62%
     - placement
   * - uxq
     - descriptors beside the centre logic
     - placement
     - -680.6
     - -1,148
     -
     - 64,259
     -
     - 59%
     - placement
   * - uxq
     - descriptors at the strip ends, density 0.60
     - placement
     - -283.0
     - -9.1
     -
     - 7,760
     -
     - 57%
     - placement
   * - uxq_slice
     - comparators kept whole, in their channels
     - placement
     - -352.1
     -
     -
     - 354,746
     -
     -
     - slice-comparators
   * - uxq_slice
     - new RTL, flat, comparators in the centre
     - placement
     - +87.1
     - 0
     -
     - 250
     -
     - 62%
     - slice-comparators
   * - uxq
     - no rows in the band under the slices, capture registers
     - placement
     - +61.2
     - 0
     -
     - 917
     -
     - 57%
     - top-band
   * - uxq_slice
     - first clock tree
     - global route
     - +85.5
     - 0
     - +10.0
     - 311
     -
     - 64%
     - slice-cts
   * - uxq_slice
     - SRAM clocks on own buffers, router reserve per layer
     - detailed route
     - +85.9
     - 0
     - +6.2
     - 16
     - 0
     - 64%
     - slice-clock-and-route
   * - uxq_slice
     - whole sign-off of the routed slice
     - sign-off
     - +93.8
     - 0
     - +5.3
     -
     - 0
     - 64%
     - slice-signoff
   * - uxq
     - SRAMs attached after the tree
     - global route
     - -103.3
     - -10.13
     - +5.9
     - 57
     -
     -
     - top-clock-and-route
   * - uxq
     - descriptor SRAMs on own buffers
     - detailed route
     - +33.6
     - 0
     - +5.6
     - 5
     - 0
     - 59%
     - top-clock-and-route
   * - uxq_slice
     - whole sign-off, rebuilt from committed scripts
     - sign-off
     - +93.8
     - 0
     - +5.3
     -
     - 0
     - 64%
     - slice-signoff-rebuilt
   * - uxq_slice
     - SRAM clock buffers before the tree, scan_out buffers, hold margin 15 ps
     - detailed route
     - +121.0
     - 0
     - +10.0
     -
     - 0
     - 64%
     - clock-trees
   * - uxq
     - on the new slice views, hold margin 20 ps
     - detailed route
     - +32.6
     - 0
     - +1.5
     -
     - 0
     - 59%
     - clock-trees
   * - uxq_slice
     - whole sign-off, frozen outline at 63%
     - sign-off
     - +128.8
     - 0
     - +11.1
     -
     - 0
     - 63%
     - final-signoff
   * - uxq
     - whole sign-off after the routed ECO
     - sign-off
     - +7.3
     - 0
     - +0.2
     -
     - 0
     - 57%
     - final-signoff

   * - uxq
     - clock balance and margins in the routed ECO
     - routed
     - +8.0
     - 0
     - +14.1
     -
     - 0
     - 57%
     - clock-balance

   * - uxq_slice
     - gate root in the slice tree, rebuilt from an empty folder
     - routed
     - +111.0
     - 0
     - +9.9
     -
     - 0
     - 63%
     - clock-balance
   * - uxq
     - top on the rebuilt slice, clock balance in the ECO
     - routed
     - +46.3
     - 0
     - +14.1
     -
     - 0
     - 57%
     - clock-balance
   * - uxq_slice
     - whole sign-off of the rebuilt slice, recorded
     - sign-off
     - +119.2
     - 0
     - +9.9
     -
     - 0
     - 63%
     - rebuilt-signoff
   * - uxq
     - whole sign-off of the rebuilt top, recorded
     - sign-off
     - +15.5
     - 0
     - +10.0
     -
     - 0
     - 57%
     - rebuilt-signoff
   * - uxq_slice
     - synthesis at P = 10, 42,578 cells
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     -
     - slice-size-trial
   * - uxq_slice
     - make signoff, clean checkout, SIGNOFF PASS
     - sign-off
     - +119.2
     - 0
     - +9.9
     -
     - 0
     - 63%
     - run-of-record
   * - uxq
     - make signoff, clean checkout, SIGNOFF PASS
     - sign-off
     - +15.5
     - 0
     - +10.0
     -
     - 0
     - 57%
     - run-of-record
   * - both
     - release runs (--release), SIGNOFF PASS at both levels
     - sign-off
     - +119.2 / +15.5
     - 0
     - +9.9 / +10.0
     -
     - 0
     -
     - release-1.0
   * - uxq_slice
     - SLVT clock tree, trial (215.1 ps insertion)
     - routing
     - +104.7
     - 0
     - +12.3
     -
     - 0
     - 63%
     - slice-slvt-clock-tree
   * - uxq
     - SLVT trees at both levels, balance to the latest sink, trial
     - routing
     - +10.5
     - 0
     - +14.3
     -
     - 0
     - 57%
     - slice-slvt-clock-tree
   * - uxq
     - SLVT slice tree under an LVT top tree, CI, flat figures
     - flat
     - +8.6
     - 0
     - +2.1
     -
     -
     - 57%
     - slice-slvt-clock-tree
   * - uxq
     - SLVT trees at both levels (23107af), CI, flat figures, netlists equal to the trial's
     - flat
     - +21.2
     - 0
     - +7.6
     -
     -
     - 57%
     - slice-slvt-clock-tree
   * - uxq_slice
     - make signoff at 23107af, SIGNOFF PASS
     - sign-off
     - +113.0
     - 0
     - +10.6
     -
     - 0
     - 63%
     - run-of-record-slvt-trees
   * - uxq
     - make signoff at 23107af, electrical failed on one pin's slew (349 ps), stopped before DRC
     - sign-off
     -
     -
     -
     -
     -
     - 57%
     - run-of-record-slvt-trees
   * - uxq_slice
     - make signoff at 340a7a8, all 19 steps passed, SIGNOFF PASS
     - sign-off
     - +113.0
     - 0
     - +10.6
     -
     - 0
     - 63%
     - run-of-record-slvt-trees
   * - uxq
     - make signoff at 340a7a8, ECO repairs slew, SIGNOFF PASS; flat +20.5 / +8.2 ps
     - sign-off
     - +24.4
     - 0
     - +3.9
     -
     - 0
     - 57%
     - run-of-record-slvt-trees
   * - both
     - release runs (--release) of 340a7a8, SIGNOFF PASS at both levels, record equal
     - sign-off
     - +113.0 / +24.4
     - 0
     - +10.6 / +3.9
     -
     - 0
     -
     - release-1.1
   * - uxq (1.2)
     - ECO, hold repair with released cells free: 128 buffers on released paths
     - ECO route
     -
     -
     - +3.1
     -
     -
     -
     - eco-irq
   * - uxq (1.2)
     - ECO, new APB flops at the end of chain 8: 397 ps slew on the scan link
     - ECO route
     - +28.2
     - 0
     - +3.1
     -
     - 0
     -
     - eco-irq
   * - uxq (1.2)
     - ECO stage as committed, 167 cells added, 4 released nets rewired, 364 rerouted
     - ECO route
     - +28.2
     - 0
     - +3.1
     -
     - 0
     - 56.73%
     - eco-irq
   * - uxq (1.2)
     - first sign-off of the ECO: netlist names, frozen start and fill exceptions
     - sign-off
     -
     -
     -
     -
     -
     -
     - eco-irq
   * - uxq (1.2)
     - ECO mutants with the IRQ_ENABLE write ahead of the traffic: 25 of 30
     - sign-off
     -
     -
     -
     -
     -
     -
     - eco-irq
   * - all three
     - run of record of release 1.2, make signoff at cffccfd, SIGNOFF PASS for uxq_slice, uxq and uxq_irq
     - sign-off
     - +113.0 / +24.4 / +26.0
     - 0
     - +10.6 / +3.9 / +4.8
     -
     - 0
     - 56.73%
     - release-1.2
   * - uxq (1.2)
     - release run (--release) of the ECO on the run of record's build, SIGNOFF PASS, record equal
     - sign-off
     - +26.0
     - 0
     - +4.8
     -
     - 0
     - 56.73%
     - release-1.2
   * - uxq_slice
     - first build with gated SRAM clocks, all gates on the gate root, tree 229.0 ps against the plan's 220
     - route
     - +81.2
     - 0
     - +10.4
     -
     - 0
     -
     - power-recovery
   * - uxq
     - same, the pin plan had no place for apb_irq
     - floorplan
     -
     -
     -
     -
     -
     -
     - power-recovery
   * - uxq_slice
     - SRAM gates on a root of their own, tree 224.2 ps
     - route
     - +62.1
     - 0
     - +2.8
     -
     - 0
     -
     - power-recovery
   * - uxq_slice
     - SLVT clock gates, tree 225.9 ps
     - route
     - +56.4
     - 0
     - +10.2
     -
     - 0
     -
     - power-recovery
   * - uxq
     - same slice, the ECO stopped on 380 ps of slew at four slices' done_stamp[2]
     - route
     -
     -
     -
     -
     -
     -
     - power-recovery
   * - uxq_slice
     - SLVT root buffers, outputs held to 250 ps (9e1c22e), tree 219.7 ps
     - route
     - +35.7
     - 0
     - +12.2
     -
     - 0
     - 63.34%
     - power-recovery
   * - uxq
     - same, SLVT 0.77%, 9,245 hold buffers
     - route
     - +36.2
     - 0
     - +14.5
     -
     - 0
     -
     - power-recovery
   * - uxq_slice
     - trial: chains by clock branch at both levels, 5,335 hold buffers
     - route
     - +77.9
     - 0
     - +11.7
     -
     - 0
     -
     - power-recovery
   * - uxq
     - same trial, latest clock sink 613.1 ps
     - route
     - -13.8
     - -0.32
     - +14.2
     -
     - 0
     -
     - power-recovery
   * - uxq
     - trial: branch chains in the slice alone
     - route
     - +7.4
     - 0
     - +14.2
     -
     - 0
     -
     - power-recovery
   * - uxq
     - trial: and slice port buffers at their pins
     - route
     - -18.2
     - -1.36
     - +14.1
     -
     - 0
     -
     - power-recovery
   * - uxq
     - trial: and SLVT in the top's repair after the tree and global routing
     - route
     - -9.4
     - -0.02
     - +14.2
     -
     - 0
     -
     - power-recovery
   * - uxq
     - trial: branch chains and pin buffers in the slice, SLVT after the tree only
     - route
     - +6.4
     - 0
     - +8.3
     -
     - 0
     -
     - power-recovery
   * - uxq
     - first run of record at 4b4db7e, slice SIGNOFF PASS, top stopped on crossings (u_cdc.stall not listed)
     - sign-off
     - +53.3 (slice)
     - 0
     - +8.3 (slice)
     -
     - 0
     - 63.34%
     - run-of-record-1.3
   * - both
     - run of record of release 1.3, make signoff at 56da34c, SIGNOFF PASS at both levels, 20 of 20 steps
     - sign-off
     - +53.3 / +54.1
     - 0
     - +8.3 / +6.9
     -
     - 0
     - 63.34%
     - run-of-record-1.3
   * - uxq_slice
     - release run (--release) of release 1.3 on the run of record's build, SIGNOFF PASS, record equal
     - sign-off
     - +53.3
     - 0
     - +8.3
     -
     - 0
     - 63.34%
     - release-1.3
   * - uxq
     - same, the top
     - sign-off
     - +54.1
     - 0
     - +6.9
     -
     - 0
     - 56.61%
     - release-1.3

Every routed figure comes from the RTL of commit ef5b0da, which is the frozen RTL, up to release 1.2. The
rows of the power recovery come from the RTL of 625e9a2, with the gated SRAM clocks. The CI layout
target rebuilt both levels from clean clones and repeated the routed slack of the layouts in the
records. The two sign-off rows at the end are the frozen layouts (``final-signoff``), and the top's
drop on its new grid is in ``top-grid``.

Records
-------
   * - uxq_slice
     - scan chains by clock-gate group, 77 lockup latches, margins as release 1.3 (7114241 before delay cells), 5,950 hold buffers
     - route
     - +70.6
     - 0
     - +11.6
     -
     - 0
     - 63%
     - area-recovery
   * - uxq_slice
     - same, repairs before routing at 9 ps, 4,950 hold buffers, 1,130 input ends padded
     - route
     - +51.3
     - 0
     - +9.1
     -
     - 0
     - 63%
     - area-recovery
   * - uxq_slice
     - delay cells for hold repair, 7 ps before routing, routed repair at 9 ps, inputs 1 ps more (7114241), 3,043 hold buffers; sign-off setup +71.7, hold +8.8
     - route
     - +65.2
     - 0
     - +9.0
     -
     - 0
     - 61.90%
     - area-recovery
   * - uxq
     - same, top repairs before routing at 10 ps, 166 latches, 3,149 to 3,833 hold buffers; sign-off setup +38.0, hold +8.9
     - route
     - +39.1
     - 0
     - +14.0
     -
     - 0
     -
     - area-recovery
   * - uxq_slice
     - new outline from 6,137 um2 (49cc87d), 72 latches, 2,763 to 2,834 hold buffers; sign-off setup +61.0, hold +5.9
     - route
     - +58.7
     - 0
     - +9.1
     -
     - 0
     - 62.76%
     - area-recovery
   * - uxq
     - new outline 746.82 x 373.41 um, global route -152 ps on the pass bus to slice 0
     - global route
     - -152.1
     - -27.0
     - +9.3
     -
     -
     -
     - area-recovery
   * - uxq
     - same, routed: two slew buffers of the ECO at u_slice3/done_stamp[18]
     - route
     - -24.7
     - -0.02
     - +14.0
     -
     - 0
     -
     - area-recovery
   * - uxq
     - Vt swaps again on the final wires; sign-off -9.6 ps at u_slice0/app_key[31]
     - route
     - +7.5
     - 0
     - +14.0
     -
     - 0
     -
     - area-recovery
   * - uxq
     - swaps aim 25 ps (e0203ae); sign-off setup +12.6, hold +8.1, SLVT 4.24%
     - route
     - +24.2
     - 0
     - +14.0
     -
     - 0
     -
     - area-recovery
   * - both
     - first run of record at e0203ae, slice SIGNOFF PASS, top failed drop (feed point past the east edge), routed equivalence and flat clock failed on the latches
     - sign-off
     - +61.0 / +12.6
     - 0
     - +5.9 / +8.1
     -
     - 0
     - 62.76%
     - run-of-record-1.4
   * - both
     - run of record of release 1.4, make signoff at cf80844, SIGNOFF PASS at both levels, 22 of 22 steps, hold buffers 2,763 to 2,834 and 3,954 to 4,352
     - sign-off
     - +61.0 / +12.6
     - 0
     - +5.9 / +8.1
     -
     - 0
     - 62.76%
     - run-of-record-1.4
   * - uxq_slice
     - release run (--release) of release 1.4 on the run of record's build, SIGNOFF PASS, record 18 of 18 equal
     - sign-off
     - +61.0
     - 0
     - +5.9
     -
     - 0
     - 62.76%
     - release-1.4
   * - uxq
     - release run (--release) of release 1.4, SIGNOFF PASS, record 19 of 19 equal
     - sign-off
     - +12.6
     - 0
     - +8.1
     -
     - 0
     -
     - release-1.4
   * - uxq
     - rebuild of release 1.4 at 4e0fb1d as reference; sign-off setup +12.6, hold +8.1
     - route
     - +24.2
     - 0
     - +14.0
     -
     - 0
     -
     - pass-admission
   * - uxq
     - new pass buffer (1f35b76), ECO swaps at 25 ps; sign-off setup -4.1 (u_slice0/app_key[24]), hold +7.3
     - route
     - +14.6
     - 0
     - +13.2
     -
     - 0
     - 59.39%
     - pass-admission
   * - uxq
     - swaps at 35 ps, with a price of 30 and with closing the reachable ends: same 1,410 to 1,415 swaps, same slack
     - route
     - +14.7
     - 0
     - +13.2
     -
     - 0
     - 59.39%
     - pass-admission
   * - uxq
     - routed repair (relayering and swaps) after the hold repair: one round, undone
     - route
     - +14.6
     - 0
     - +13.2
     -
     - 0
     - 59.39%
     - pass-admission
   * - uxq
     - routed repair first in the ECO, 35 ps; sign-off setup +20.7, hold +7.0, SLVT 4.22%
     - route
     - +28.6
     - 0
     - +14.0
     -
     - 0
     - 59.39%
     - pass-admission
   * - both
     - run of record of release 1.5, make signoff at fc5b39b, SIGNOFF PASS at both levels, 22 of 22 steps, hold buffers 2,763 to 2,834 and 1,598 to 2,591
     - sign-off
     - +61.0 / +20.7
     - 0
     - +5.9 / +7.0
     -
     - 0
     - 62.76%
     - run-of-record-1.5
   * - uxq
     - release run (--release) of release 1.5 on the run of record's build, SIGNOFF PASS, record 19 of 19 equal
     - sign-off
     - +20.7
     - 0
     - +7.0
     -
     - 0
     -
     - release-1.5

.. toctree::
   :maxdepth: 1

   placement
   slice-comparators
   top-band
   test-controls-and-chains
   slice-cts
   slice-clock-and-route
   slice-signoff
   top-clock-and-route
   slice-signoff-rebuilt
   clock-trees
   top-grid
   final-signoff
   clock-balance
   rebuilt-signoff
   slice-size-trial
   run-of-record
   release-1.0
   slice-slvt-clock-tree
   run-of-record-slvt-trees
   release-1.1
   eco-irq
   release-1.2
   power-recovery
   run-of-record-1.3
   release-1.3
   area-recovery
   run-of-record-1.4
   release-1.4
   pass-admission
   run-of-record-1.5
   release-1.5
