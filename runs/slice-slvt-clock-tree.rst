Slice clock tree on SLVT buffers
================================

The plan gives the slice's own tree 220 ps at SS, and the run of record reads 231.5 ps (pending
list). The tree's depth is set by the leaf and trunk buffers, which are LVT because LVT is the
first threshold of the slice's flow, and by the SRAM clock buffers and gates, which hang on a root
of their own beside the clock pin (run record "Clock balance and port hold at the top"). Since
SLVT buffers switch faster and the tree holds only a few hundred of them, we built the tree from
the SLVT versions of the same three buffers and left everything else as it was.

The trial ran on a clean clone of 307cfdb with its own build folder. The only change was the
buffer list of the slice's tree, from ``BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L``
to the ``_SL`` cells of the same sizes. The slice was built from synthesis to its final database,
and the per-level clock check ran on that database (``check-clock-uxq_slice`` at ``6_final``).

Slice
-----

========================================  ======================  ======================
slice, final database                     LVT tree (307cfdb)      SLVT tree
========================================  ======================  ======================
insertion SS / TT / FF (ps), plan 220     231.5 / 180.1 / 151.8   215.1 / 167.9 / 142.6
skew SS / FF (ps), cap 60                 39.5 / 34.9             44.9 / 27.4
setup after routing, SS (ps)              +111.0                  +104.7
hold after routing (ps)                   +9.9                    +12.3
SLVT share of the final netlist           0.58%                   1.01%
========================================  ======================  ======================

The slice meets the plan's 220 ps with 4.9 ps to spare, and the SRAM clocks, which were the latest
sinks, now arrive early (170.1 ps at SS against the latest register at 215.1 ps), so the skew grows
by 5.4 ps and stays well under its cap.

Top
---

The top's ECO stopped on the new slice views::

    Error: eco.tcl, 8 no slice clock pin as the latest in .../5_4_eco_clock_latency.rpt
      437.1         network latency u_intake.append_total[27]$_SDFFE_PP0P_/CLK
              575.3 network latency u_desc_store.u_desc7.u_macro/clk

The clock balance at the top assumes that the latest register of the block is inside a slice, and
buffers the top's early leaf nets up to that arrival. With a faster slice tree the latest sink is
the clock pin of the descriptor SRAM ``u_desc7``, so the balance has no target and stops. No top
layout, flat check or sign-off ran with the SLVT slice.

Outcome
-------

The change is not taken into the flow of the signed-off release, since the top would need its own
balance reworked and both levels signed off again. The next step is to let the top's balance take
the latest sink of the block, slices or top, as its target, to route the top on the new slice
views, and to see whether its tree then reaches the slice pins within the plan's 380 ps.
