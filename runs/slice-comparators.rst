Comparators beside the key banks
================================

The plan puts each key column's comparator at its bank's pins, so that only the hit bits and the
stamps travel to the centre of the slice. The first placement tried this with regions for the
comparator registers alone and lost 93 ps, because the compare logic, which synthesis had flattened
without names, stayed in the centre. We now keep every ``uxq_compare`` instance whole in synthesis,
so that each of its cells carries the path ``g_column[c].u_compare``, and hold the comparators of
the two banks of each key row in a region that fills their channel beside that row (eight regions,
each 20.6 um wide and one bank high).

All runs use the same flow: scan flops stitched by place, the flow SDC with the test controls timed
against the shift period, 5% derates and the specification's uncertainty, ideal clocks. Slack is the
functional mode at SS on estimated wires, and the overflow comes from a trial global route of the
placed cells. The first three rows come from the slice RTL before its timing fixes and the
``head_group`` port. The last two come from the new RTL, with setup repair after detailed placement
added to the flow.

Results
-------

======  =====================================  ========  ========  =========  ======  ========
RTL     run                                    WNS (ps)  overflow  wire (um)  cells   outcome
======  =====================================  ========  ========  =========  ======  ========
before  flat netlist, comparators in centre    +3.6      147       640,965    33,625  reference
before  kept comparators, in their channels    -352.1    354,746   1,738,396  41,030  dropped
before  kept comparators, in centre            +36.5     2,611     657,648    41,030  compared
new     flat netlist, comparators in centre    +87.1     250       643,573    33,540  kept
new     kept comparators, in centre            +60.4     3,340     679,300    41,113  dropped
======  =====================================  ========  ========  =========  ======  ========

The cell counts are those of synthesis. Keeping the comparators whole adds 7,500 cells, nearly all
inverters on the receive keys and masks at each comparator's inputs, and 1.6% of area (macros
included).

Cause
-----

The regions move the problem instead of solving it. A comparator tests its bank's key against every
receive of the pass, so the 1,024 bits of receive keys and masks go from the receive registers to
all sixteen comparators, in both key channels. On their way they cross a stamp column and a key
column, where the macros leave only M5 and M6, and the trial route overflowed on nearly every gcell
of the slice (67% of the die above what detailed routing can fill). Every failing path is of that
kind::

    from                       to                         paths  worst   negative sum
    (own)                      g_column[*].u_compare      128    -352.1  -10191.0
    g_column[*].u_compare      g_receive[*].u_row_select  160    -13.7   -40.9

    Startpoint: receive_key[236]$_DFF_P_
    Endpoint: g_column[7].u_compare.hit[3]$_DFF_P_
                         -352.1   slack (VIOLATED)

With the comparators in the centre the same bus stays inside the centre channel, and only the
1,024 key bits of the banks cross the macro columns, once each, on their way in.

Kept comparators without regions gave more slack than the flat netlist on the old RTL and less on
the new one. Either way they overflow more than ten times as much, on M6 over the east stamp column
(2,567 of 3,340 on the new RTL), where the key bits of banks 8 to 15 cross to the centre, and they
cost the extra inverters.

Decision
--------

We keep the flat netlist and the centre placement. The synthesis script still keeps any module
that the make rules name, and the floorplan generator can still write the comparator regions
(``--compare-regions``), so that the comparison can be repeated when the RTL changes the width of
the receive bus.

Not checked
-----------

- Each configuration was placed once, with one seed. The spread of one placement to the next is
  1 to 2% of the period, far below the differences here.
- The kept runs have a die 5 um wider than the flat one, since the outline follows the cell area.
