Slice clock tree on SLVT buffers
================================

The plan gives the slice's own tree 220 ps at SS, and the run of record of release 1.0 read
231.5 ps. The tree's depth is set by the leaf and trunk buffers, which are LVT because LVT is the
first threshold of the slice's flow, and by the SRAM clock buffers and gates, which hang on a root
of their own beside the clock pin (run record "Clock balance and port hold at the top"). SLVT
buffers switch faster and the tree holds only a few hundred of them, so the trial built the tree
from the SLVT versions of the same three buffers and left everything else as it was.

The trial ran on a clean clone of 307cfdb with its own build folder, on four threads a stage. The
buffer lists of both trees, the slice's and the top's, went from ``BUFx24_ASAP7_75t_L
BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L`` to the ``_SL`` cells of the same sizes. The first version
of this record named only the slice's list; the trial's final top netlist holds 386 SLVT clock
buffers (368 ``BUFx12f``, 14 ``BUFx16f``, 4 ``BUFx24``), which shows that the top's list had
changed too. The slice was built from synthesis to its final database, and the per-level clock
check ran on that database (``check-clock-uxq_slice`` at ``6_final``).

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
flat, extracted wires                       release 1.0             SLVT trees, trial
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
is close to the 8 ps ECO margin. Sign-off was not run on the trial's layouts; the flow at 23107af
builds the same ones (below).

Slice tree alone on SLVT
------------------------

The flow first took only the slice's list over (daf962e) and kept the top's tree on LVT. CI built
that flow from a clean clone on two threads a stage. The top came out differently from the trial:
its own registers were now the latest sinks, and the balance found 11 early leaf nets::

    clock balance: latest 625.2 ps, floor 525.2 ps, output registers 59 with floor 545.2 ps, leaf nets below 11
    insertion 516.7 to 625.2 ps, earliest u_slice1/u_key2.u_macro/clk, latest done_slot_q[87]$_DFF_P_/CLK
    block skew 108.5 ps
    setup worst 8.6 ps (flat, SS)
    hold worst 2.1 ps (flat, FF), rcv_mask[0] -> u_intake.g_shadow[0].mask_q[0]$_DFF_P_/D

Every cap still held, but insertion, block skew and both flat margins were worse than in the
release. The slices' registers ended at 608.0 ps (slice 3) and the top's own at 625.2 ps. This
difference was first put down to the thread count, and the SLVT list went back out of the flow
(3920d3b). That reading was wrong. The trial and the CI build differed in the top's tree, LVT in
one and SLVT in the other, and the LVT tree's larger stage delay left the top's own registers
latest.

Both trees on SLVT
------------------

The flow at 23107af builds both trees from the SLVT buffers, as the trial did. The final netlists
of both levels are byte-identical across three builds from clean clones of 23107af or of the trial's
sources, each with an empty build folder:

==========================================  ==================================  ===========================
build                                       threads a stage                     final netlists
==========================================  ==================================  ===========================
trial, 307cfdb with both SLVT lists         4                                   reference
CI (``.ci/run``) on 23107af                 2                                   equal to the trial's
``make signoff`` on 23107af                 6, 8 for the slice's routing        equal to the trial's
==========================================  ==================================  ===========================

The flow therefore does not depend on its thread count here. The flat checks of the CI build at
23107af repeat the trial's figures (insertion 547.9 / 452.2 / 402.9 ps, block skew 73.0 / 62.4 /
56.8 ps, flat setup +21.2 ps at SS, flat hold +7.6 ps at FF), and the per-level clock checks pass
on its final databases::

    uxq_slice, corner slow: insertion 215.1 ps, limit 220.0 (derated 225.8)
                            skew 44.9 ps, limit 60.0 (earliest 170.1)
                            PASS
    uxq, corner slow:       insertion 547.9 ps, limit 650.0 (derated 575.3)
                            skew 87.8 ps, limit 120.0 (earliest 460.1)
                            latest block clock pin 341.2 ps, limit 380.0
                            PASS

CI on 23107af passed all 8 steps in 916 s. The whole sign-off of these layouts is the run
record "Run of record with SLVT clock trees".
