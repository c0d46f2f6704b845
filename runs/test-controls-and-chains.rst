Test controls and scan chains in the flow
=========================================

The flow SDC leaves scan_en and test_mode free, so that the scan_en tree is built and the shift
paths get hold repair. It timed scan_en at 40% of the core period, which no sign-off mode does
(the functional mode holds it at 0, and shift runs at 10 ns), and the top failed by 525 ps into its
5,586 flops and the four slices. Both levels now give the two test controls an input delay of 4 ns,
40% of the shift period, and one bound written on the ports::

    set_max_delay $shift_period -from $test_controls

A first try with a multicycle of 11 core cycles (the number that fits in the shift period) failed
by 7.9 ns, because the bounds between clk and apb_pclk are written on the clocks and win over a
multicycle. Paths from the test controls into the APB domain then had one core period. A bound on
the ports is more specific than the bounds on the clocks, so it wins in both directions. After the
change the flow's slack equals the functional mode's at both levels.

Chain order
-----------

The chains are stitched after global placement. The top's first stitching put its own flops ahead
of slice 0, as the plan orders them, so each chain left slice 3 for its output port on the west
edge, 600 um away. The scan outputs keep their 40% budget in the functional mode too, and that path
missed by 802 ps::

    from          to                    paths  worst   negative sum
    u_slice*      port scan_out         8      -801.7  -5800.0

The top's segment now comes after slice 3: each core chain runs through the slices, which the RTL
already chains from slice 0 to slice 3, then through the top's flops to its port. The flops of one
clock are cut into wedges around the chains' output ports, and each wedge is run out and back, so
that its last flop is the one nearest the port. The worst scan output path of the top now has
+98.7 ps, and the slice's scan outputs are not among its 2,000 worst paths.

Checks
------

After placement each level is checked for clean constraints (check_setup, with inputs that
set_max_delay alone bounds passed, as sign-off passes them), a legal placement, its macros inside
the die and fixed, every supply pin on its net and both grids whole. Every log of the level is
searched for a constraint that matches nothing. The floorplan check now follows each chain from
its scan_in port to its scan_out port through flops, repeaters and slices.

Each check was seen to fail on a bad input:

- the placement check on macros that overhang the last row (it now judges the die, as sign-off
  does), on the two asynchronous resets, and on the top's grid, which has no supply ports
- the floorplan check on a DEF with one SI connection taken out (chain 0 stopped after 101 flops
  and 620 flops were left on no chain)
- the log search on a log with a port that was not found

Not checked
-----------

- The chains are not flushed in simulation.
- The order of the chains at the top differs from the plan, whose text puts the top's segment
  ahead of the slices.
