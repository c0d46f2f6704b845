Slice clock tree and global route
=================================

The placed slice (+85.4 ps at SS, overflow 225) was taken through clock tree synthesis and global
routing with ``make uxq_slice-grt``. The tree is built from BUFx12 and BUFx8 (LVT), with clock
wires estimated on M5 and the builder's skew bound at 45 ps, which leaves 15 ps of the 60 ps within
a slice for routing. The stock repair after the tree is skipped. Once the tree is built the flow
SDC is read again, so that the port budgets count from the tree's mean arrival, and setup and then
hold are repaired with a 10 ps hold margin. Global routing then runs the stock incremental repairs.
No detailed routing was started.

Results
-------

Latencies are the earliest and latest arrival at the register and macro clock pins of one corner,
with the early and late derates of 5% on them, so the spread between them is about 25 ps wider at
SS than the tree's own skew.

===============================  ================  ================
figure                           after the tree    global route
===============================  ================  ================
latency at SS (ps)               225.5 to 295.1    246.2 to 326.8
spread at SS (ps)                61.5              70.8
latency at FF (ps)               127.5 to 180.6    142.3 to 202.5
setup WNS, both corners (ps)     +9.3              +85.5
hold WNS, both corners (ps)      +10.0             +10.0
hold buffers                     4,932             1,134 more
clock buffers                    436
overflow                                           311
utilization                      63%               64%
===============================  ================  ================

The stage took 23 s for the tree and 18 s for the global route on six threads.

Findings
--------

- The insertion delay misses the plan's 220 ps inside a slice: 327 ps at SS after global route,
  about 311 ps without the late derate. The latest pins are SRAM clock pins (``u_key9.u_macro/clk``)
  and the registers behind the receive clock gate, which sit on branches of their own.
- The spread within a corner, 71 ps with derates, is about 40 ps without them, inside the 60 ps
  of the plan. The widest setup skew that the timer reports (211 ps) runs to the clock pin of the
  clock gate ``u_receive_gate``, which stands near the root and is timed for its enable.
- 2,438 endpoints needed hold repair after the tree, and 4,932 hold buffers were inserted, 11% of the
  cells.

Open
----

- Meeting 220 ps needs a shorter tree: taking the SRAM clock pins off the tree before it is built
  and hanging them on the register tree after, and SLVT clock buffers, which the plan's Vt rule does
  not allow for clock buffers today.
- The hold buffers were not sorted by path. Scan chain links and SRAM inputs are the likely bulk.
- The top was not taken past placement, and the slice's views are still written from the placed
  slice.
