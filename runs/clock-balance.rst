Clock balance and port hold at the top
======================================

The frozen top (layout 467857e, record Final sign-off) met every sign-off check of timing, but the
flat measures of the whole block missed two of the specification's caps and one port budget. The
flat figures come from ``make flat-clock`` and ``make flat-timing``, which link the top's netlist
with the slice netlist in each of its four copies, every copy on its own extracted wires. Clock
figures are nominal arrivals at every register and SRAM clock pin::

    insertion 518.4 to 642.7 ps, earliest u_desc_store.u_desc5.u_macro/clk, latest u_slice3/receive_mask[494]$_DFF_P_/CLK
    block skew 124.3 ps
    pending uxq-flat-hold-func-FF -15.2 ps, limit 0.0
          -15.2  inside   top   u_result.res_desc[7]$_DFF_P_/QN -> res_desc[7]

Cause
-----

We read the arrivals of the routed top by group (SS, nominal, the slices through their models):

=====================  ===============  ===============
group                  after the tree   routed
=====================  ===============  ===============
slice clock pins       340.7 to 359.4   362.2 to 400.9
top's own registers    551.3 to 588.0   521.5 to 574.7
descriptor SRAMs       546.4 to 586.3   518.4 to 563.2
=====================  ===============  ===============

The tree builder balances the top's sinks against the slices' internal latency, 190 to 236 ps in
the slice's slow model, and it did so on estimated wires. On the extracted wires the top's own sinks
came out about 25 ps earlier and the slice pins 20 to 40 ps later. The last stages to slice 3 carry
long, loaded wires (174 ps of slew into the buffer at 507 um), which the estimates priced low. So
the top's registers run 60 to 120 ps ahead of the slices' registers.

The same offset sets the port hold. Port budgets count from the mean clock arrival, and the flat
mean takes in the slices' registers, four fifths of all, at 591 ps against 557 ps for the top's own
at SS. ``res_desc`` is launched by top registers at about 545 ps, so its output hold falls short at
FF.

Slice clock spine
-----------------

We first tried to balance the four slice pins by construction. A hand-placed H of BUFx24 cells from
the port buffer to the middle of the slice row and out to each pin gave every pin the same cells and
the same length of wire. The tree builder then took the spine's root as a sink with the spine and
the slices behind it, and balanced the top's registers to it. The runs were judged at global route
(nominal SS, slices through their models):

==========================================  ==================  ==================
spine                                       slice pins          top's own sinks
==========================================  ==================  ==================
stock tree (frozen top)                     348.4 to 368.4      527.7 to 594.4
branches at y = 186 um, beside the slices   472.4 to 498.9      589.0 to 680.6
branches at y = 160 um                      398.0 to 412.3      601.0 to 658.6
branch buffers drive the pins directly      381.3 to 396.8      589.1 to 671.5
one branch buffer and one leaf per pin      376.6 to 387.7      592.6 to 674.2
fewer, longer segments                      376.3 to 385.8      591.3 to 670.5
==========================================  ==================  ==================

At y = 186 um the spine ran through the crowded band under the slices' pins, and its wires were
priced at twice the capacitance a micron of the stock tree's. Where the spine's nets drove pins or
ran long, the tree builder added buffers of its own. The pins came within 10 to 16 ps of each other,
but never earlier than about 380 ps, since every pin takes the full distance to the farthest slice
(about 870 um) through eight stages of about 50 ps. Routed with the ECO below, the best spine put the
pins at 404.7 to 420.6 ps and the top's sinks at 578.6 to 641.2 ps. That is 657 ps at the latest
slice register, over the 650 ps cap, and setup missed by 3.5 ps, so the spine was dropped.

Clock balance on the routed top
-------------------------------

The fix works where the wires are known. ``flow/scripts/balance_clock.tcl`` runs first in the
top's ECO (``tools/eco.tcl``) on the routed database. It extracts the wires, takes the latest
register of the block from the latency report with the slices' internal latency, and gives every
leaf net whose earliest sink lies more than 100 ps before it a chain of BUFx12f after its driver,
one buffer for each 15 ps it lacks. Registers that launch the core clock's outputs get 80 ps in
place of 100, since output hold counts from the flat mean. Only the touched nets are routed again.
On the frozen top it found 85 leaf nets and added 108 buffers::

    clock balance: latest 642.8 ps, floor 542.8 ps, output registers 59 with floor 562.8 ps, leaf nets below 85
    clock balance: buffers 108, nets routed again 193

The first trial (skew goal 100 ps, hold margin 14 ps) met the clock but missed flat setup by 1.0 ps
on ``res_ready`` into ``u_result.res_id``. A second with a goal of 85 ps met hold at the ports and
missed setup by 23.2 ps on the same inputs. The later capture registers made the flow's hold repair
pad the ``res_ready`` net (a delay cell of 71 ps at SS), and the flow judges ports against the top's
own mean, about 34 ps earlier at SS than the flat one. Hold repair now keeps 35 ps of setup, so it
cannot spend the ports' setup that only the flat reference sees.

Sign-off gap and ECO margins
----------------------------

The frozen top was timed twice in one session of the flow, on the flow's constraints: once on the
flow's own extraction and once on sign-off's parasitics of the same database. Sign-off's own run
adds its constraints and port model:

===========================================  ============  ===============  ==========
end (ps)                                     flow          sign-off's SPEF  sign-off
===========================================  ============  ===============  ==========
worst hold, FF                               +9.2          +4.4
hold, rcv_mask[27] into g_shadow[1], FF      +9.6          +6.1             +0.2
worst setup, SS                              +8.0          +7.2             +7.3
setup, done_stamp[77] into done_stamp_q, SS  +11.2         +7.2             +7.3
===========================================  ============  ===============  ==========

Sign-off thus reads hold up to 9.4 ps and setup up to 4.0 ps worse than the flow. The ECO's margins
are that gap and 4 ps more: 14 ps of hold (was 9) and 8 ps of setup (unchanged).

Results
-------

The top was taken again from its routed database before the ECO with the committed scripts. The
new netlist equals that of the trial run, bit for bit. Flat figures, nominal, in ps:

==========================================  ================  ================  ========
measure                                     frozen top        balanced top      limit
==========================================  ================  ================  ========
block skew SS / TT / FF                     124.3 / 108.1 /   99.9 / 92.4 /     120
                                            100.3             88.2
insertion at any register, SS               642.7             642.7             650
slice skew, flat, SS                        36.6              36.6              60
setup, functional mode, SS                  +4.8              +4.4              0
hold, functional mode, FF                   -15.2             +4.8              0
hold, shift mode, FF                        -15.2             +4.8              0
mean arrival, all / top's own, SS           not kept          591.3 / 557.6
flow setup / hold after the ECO             +8.0 / +9.2       +8.0 / +14.1
hold buffers added by the ECO                                  358
==========================================  ================  ================  ========

Block skew now has at least 10 ps in hand at every corner, and the ports meet flat. Insertion is
unchanged at 642.7 ps, 7.3 ps under the cap, where 10 ps were asked. The latest register is in
slice 3 behind the slice's receive clock gate, whose group of 1,152 registers takes four stages
after the gate (244.5 ps inside the slice against a median of 219.6 ps). That stays open, with the
slice's own insertion against the plan's 220 ps.

Sign-off's own timing of the balanced top (``signoff run signoff/uxq.toml --only
slack,electrical,clocks``, with the slices through their views) passed all three groups::

    PASS  electrical   13 of 13 items passed, 346 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 601 s
    figures: period_ns=0.8695 setup_slack_ns=0.007273 hold_slack_ns=0.007702

Hold at sign-off rose from +0.2 ps to +7.7 ps, and setup stayed at +7.3 ps.

The per-level clock check of the top (``flow/checks/clock_tree.tcl``, slices through their models)
reads 120.2 ps of skew at SS, since it takes the earliest early arrival (522.5 ps) against the
latest late one, and early arrivals run up to 20 ps ahead of late ones at one pin without derates.
A trial with a skew goal of 85 ps would bring that figure to about 105 ps and met every flat check
(84.8 ps of skew, +12.2 ps of port hold at FF), but left the flow's hold at +9.5 ps, which the gap
above would spend at sign-off, so the goal stays at 100 ps and that row stays open.

Slice tree
----------

The insertion delay had 7.3 ps in hand, and the latest register sat in slice 3 behind the
receive clock gate. In the slice the tree builder put every clock gate and SRAM clock buffer under
a leaf buffer, so their own stage came on top of the leaf level::

    receive_mask[494]$_DFF_P_/CLK   244.5  <- clkbuf_leaf_19 <- clkbuf_2_4__f <- clkbuf_0
                                           <- u_receive_gate (103.7) <- clkbuf_leaf_1 (68.9) <- clkbuf_0_clk_trunk

``pre_cts.tcl`` now hangs the 39 gates and SRAM clock buffers on a net of their own, driven by a
second BUFx24 beside the port buffer. The tree builder builds a short tree on that net and
balances the registers to it. On the same placement (routed slice, SS, nominal, flow extraction):

=====================  ==============  ==============
slice                  before          gate root
=====================  ==============  ==============
earliest sink          207.9           202.9
median                 219.6           212.8
latest sink            244.5           231.5
setup / hold           +115.1 / +11.2  +111.0 / +9.9
=====================  ==============  ==============

The latest pin is now the clock of ``u_key0``, whose SRAM buffer sits on a leaf net of the gate
tree that runs 80 um, with 103 ps of slew at its input.

Rebuilt layouts
---------------

Both levels were then built again from an empty build folder in a clean clone of commit 665d8f5
(``make uxq-handoff``, 5 min 43 s), with the slice's gate root and the top's clock balance. The top's
tree now lands near the slices' registers by itself, and the balance found only 4 leaf nets to
delay::

    clock balance: latest 609.2 ps, floor 509.2 ps, output registers 59 with floor 529.2 ps, leaf nets below 4
    clock balance: buffers 4, nets routed again 8
    worst slack min 14.07
    worst slack max 46.31

Flat figures on the rebuilt layouts, nominal, in ps (``make flat-clock flat-timing``):

==========================================  ================  ================  ========
measure                                     frozen top        rebuilt           limit
==========================================  ================  ================  ========
block skew SS / TT / FF                     124.3 / 108.1 /   98.0 / 89.4 /     120
                                            100.3             87.2
insertion at any register SS / TT / FF      642.7 / 514.0 /   609.1 / 487.9 /   650
                                            440.4             419.2
slice skew SS / TT / FF                     36.6 / 27.2 /     28.6 / 26.4 /     60
                                            23.4              28.3
setup, functional mode, SS                  +4.8              +41.8             0
hold, functional and shift mode, FF         -15.2             +10.7             0
output hold of res_desc, FF                 -15.2             +13.8             0
mean arrival, all / top's own, SS                             555.3 / 547.4
==========================================  ================  ================  ========

Every cap now has at least 10 ps in hand at every corner. The per-level checks, which time the top
through the slices' models, read skew 116.4 ps and insertion 609.1 ps at SS at the top (met). Their
skew is the latest late arrival less the earliest early arrival, with derates removed, while the
flat check takes late arrivals only, on the slices' own trees. The two skews are therefore not the
same measure, and the flat one is the figure held against the cap. The plan's split inside the
block is still missed. The slice's own tree takes 231.5 ps against 220 ps, and the latest slice pin
is reached at 387.0 ps against 380 ps. Both stand in the pending list. The routed checks, the
equivalence of both routed netlists, the scan shift and four-state reset checks, utilization
(63.14%) and the SLVT share (slice 0.58%, top 23.92%) passed on these layouts.

Paths through the descriptor macros
-----------------------------------

The descriptor SRAMs stand at the two ends of the south strip, up to about 350 um from the result
port. On the balanced top (SS, extracted wires, flow constraints) the worst paths through them are
far from limiting::

    u_desc_store.u_desc7.u_macro/wd_in[14]                 slack 156.9 (into the macros)
    u_desc_store.g_capture[3].data_q[1]$_DFF_P_/D          slack 290.6 (from a macro's read port)
    done_slot_q[309]$_DFF_P_/D                             slack   8.1 (worst of the block)
    u_select.win_slot[55]$_DFF_P_/D                        slack   8.6

The read path from ``u_desc3`` spends 220 ps in three repeaters to its capture registers and still
has 290 ps in hand, so the macro positions do not limit the top. The top's worst paths are the
slices' winners captured in ``done_slot_q`` and ``done_stamp_q`` and the cross-slice select behind
them, which cross from the slice row into the strip. The next step there would be to place those
capture registers in a band along the slices' south edges, not to move the macros.

Not run here: the whole sign-off of the balanced top.
