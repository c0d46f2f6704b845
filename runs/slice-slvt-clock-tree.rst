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
the clock pin of the descriptor SRAM ``u_desc7``, so the balance has no target and stops.

Top balanced to the latest sink of the block
--------------------------------------------

In a second trial the balance took as its target the latest sink in the latency report, whether a
slice's register (through the slice's model) or one of the top's own pins, derated back in the same
way. It found no leaf net more than 100 ps early and added no buffer. The top then routed, and the
per-level and flat checks ran on it::

    clock balance: latest 547.9 ps, floor 447.9 ps, output registers 59 with floor 467.9 ps, leaf nets below 0
    latest block clock pin 341.2 ps, limit 380.0
    insertion 547.9 ps, limit 650.0 (derated 575.3)
    skew 87.8 ps, limit 120.0 (earliest 460.1)
    PASS

==========================================  ======================  ======================
flat, extracted wires                       run of record           SLVT slice tree
==========================================  ======================  ======================
insertion SS / TT / FF (ps), cap 650        609.1 / 487.9 / 419.2   547.9 / 452.2 / 402.9
block skew SS / TT / FF (ps), cap 120       98.0 / 89.4 / 87.2      73.0 / 62.4 / 56.8
slice skew SS / FF (ps), cap 60             28.6 / 28.3             36.4 / 21.4
latest slice pin, SS (ps), plan 380         387.0                   341.2
setup, functional mode, SS (ps)             +41.8                   +21.2
hold, functional mode, FF (ps)              +10.7                   +7.6
top after the ECO, flow setup / hold (ps)   +46.3 / +14.1           +10.5 / +14.3
==========================================  ======================  ======================

Both parts of the plan's split are met, and every cap has more room than before. The latest sink is
now the clock pin of the descriptor SRAM ``u_desc7``. Setup margin moved to the ports: the worst
flat path runs from the ``res_ready`` input to the result registers (+21.2 ps), since the mean
arrival that the port budgets count from is about 60 ps earlier. The flow's top setup of +10.5 ps
is close to the 8 ps ECO margin, and sign-off was not run on these layouts.

Same flow at CI's thread count
------------------------------

Both changes went into the flow after the release, and CI built both levels from a clean clone on
two threads a stage, where the trial had four. The top came out differently. Its own registers were
now the latest sinks, and the balance found 11 early leaf nets::

    clock balance: latest 625.2 ps, floor 525.2 ps, output registers 59 with floor 545.2 ps, leaf nets below 11
    insertion 516.7 to 625.2 ps, earliest u_slice1/u_key2.u_macro/clk, latest done_slot_q[87]$_DFF_P_/CLK
    block skew 108.5 ps
    setup worst 8.6 ps (flat, SS)
    hold worst 2.1 ps (flat, FF), rcv_mask[0] -> u_intake.g_shadow[0].mask_q[0]$_DFF_P_/D

Every cap still held, but insertion, block skew and both flat margins were worse than in the
release. The slices' registers ended at 608.0 ps (slice 3) and the top's own at 625.2 ps. The tree
builder balances the top's registers to the slices' models' internal latency, and in both runs on
SLVT slices it left the top's own sinks as the latest ones, by 0.3 ps with four threads and by
17.2 ps with two. Why the top's tree moved by some 77 ps with the thread count was not found.

Outcome
-------

The SLVT buffer list went back out of the flow, and the flow is the release's again but for the
balance's target, which the release's slices leave unchanged (their registers stay the latest
sinks). CI then built commit 709a594 on two threads and repeated the release's flat figures
exactly (insertion 609.1 ps, block skew 98.0 ps, setup +41.8 ps, hold +10.7 ps). The two pending
rows of the plan's split stay open. The next step is to find why the top's
tree depends on the thread count with the faster slices, pin the flow to one thread count from CI
to sign-off if need be, and judge the result on a whole sign-off.
