Run of record of release 1.3
============================

Release 1.3 rebuilds both levels with a clock gate in every SRAM wrapper, the interrupt in the RTL
and a flow whose repair takes no SLVT cell (run record "Power recovery"). The bench is release
1.2's, unchanged.

Run
---

``make signoff`` ran once, as one command, on a clean clone of commit 56da34c with an empty build
folder and ``SIGNOFF_RECORD=1``. It rebuilt both levels from the RTL, signed off the slice and then
the top, ran the project's own checks on the final layouts and wrote the hand-off views.

.. code-block:: text

    PASS layout-uxq_slice (152 s)
    PASS layout-uxq (206 s)
    PASS signoff-uxq_slice (1586 s)
    PASS signoff-uxq (3593 s)
    PASS release (3 s)
    PASS equivalence (18 s)
    PASS clock-uxq_slice (9 s)
    ...
    PASS flat-timing (61 s)
    PASS flat-clock (45 s)
    PASS idle-power (290 s)
    PASS handoff (450 s)
    20 passed, 0 failed

    SIGNOFF PASS uxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uxq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 1 h 48 min. The final netlists are byte for byte those of the development build at six
threads. The hand-off listing names 26 views with commit 56da34c and "modified", because the
record had just written ``runs/signoff.csv`` in the work tree. The record wrote 16 figures of the slice and 17 of the top into ``runs/signoff.csv``,
replacing release 1.2's rows of both levels. A first run at 4b4db7e stopped in the top's sign-off
on one unlisted crossing, from ``u_cdc.stall`` into ``u_cdc.u_stall_sync.stage1``, which release
1.2's configuration of the ECO had listed and the top's had not. The entry is in
``signoff/uxq.toml`` from 56da34c.

From the top's report:

.. code-block:: text

    PASS  crossings    11 of 11 items passed, 65 s
    PASS  slack        36 of 36 items passed, 401 s
    PASS  bench        16 of 16 items passed, 1138 s
    PASS  power        4 of 4 items passed, 1179 s
    PASS  clocks       16 of 16 items passed, 1233 s
    PASS  gatesim      24 of 24 items passed, 1431 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 2562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=267.47 period_ns=0.8695 setup_slack_ns=0.054055 hold_slack_ns=0.006931

The slice's power is 59.173 mW, under its goal of 70 mW, and the block's 267.47 mW, under 300 mW.
Sign-off times the clock gates' enables as ends of its slack check: the slice's worst setup end at
FF is ``u_receive_gate.u_cell/ENA``.

The project's own checks
------------------------

.. code-block:: text

    uxq_slice clock, SS: insertion 219.7 ps, limit 220.0; skew 38.0 ps, limit 60.0
    uxq clock, SS: insertion 510.0 ps, limit 650.0; skew 82.5 ps, limit 120.0
                   latest block clock pin 302.0 ps, limit 380.0
    flat, func SS: setup worst 35.7 ps; FF: hold worst 12.7 ps
    flat clock: insertion 509.9 / 420.4 / 377.9 ps at SS / TT / FF, block skew 66.6 / 61.8 / 62.8 ps
    uxq: 6301 scan flops of its own, 9 chains, 7424 shift cycles
    final netlist: 50842 standard cells (50547 LVT, 295 SLVT), SLVT share 0.58%
    final netlist: 46685 standard cells (46327 LVT, 358 SLVT), SLVT share 0.77%
    utilization: 63.34% (slice), 56.61% (top, no target)
    slice idle power: u_slice0 8.514, u_slice1 8.513, u_slice2 8.513, u_slice3 8.513, sum 34.053 mW
    top's own idle power: 6.390 mW, slices counted as zero
    leakage at SS: u_slice0 3.339, ..., uxq 2.050, block 15.405 mW
    target: at most 62.810 mW (0.2 of release 1.2's 314.050 mW), block 40.444 mW, met

Every SLVT cell of both levels is a cell of the clock network, by the recovery step's count. The
step found no other SLVT cell in the slice and two at the top, and swapped both to LVT.

Before and after
----------------

================================  ============  ============  ============  ============
figure                            1.2 slice     1.3 slice     1.2 block     1.3 block
================================  ============  ============  ============  ============
power, TT workload                110.4 mW      59.2 mW       496.9 mW      267.5 mW
of it macros                      100.7 mW      49.5 mW       487.6 mW      259.0 mW
of it clock tree                  3.0 mW        2.9 mW        3.1 mW        2.8 mW
of it leakage, own cells          2.67 mW       2.66 mW       1.35 mW       1.13 mW
idle power, TT                    70.594 mW     8.514 mW      314.050 mW    40.444 mW
leakage at SS, idle run           3.346 mW      3.339 mW      17.056 mW     15.405 mW
SLVT share                        1.01%         0.58%         29.75%        0.77%
setup, sign-off                   +113.0 ps     +53.3 ps      +26.0 ps      +54.1 ps
hold, sign-off                    +10.6 ps      +8.3 ps       +4.8 ps       +6.9 ps
clock latency, skew (sign-off)    191.7, 28.7   199.7, 29.8   530.5, 69.8   468.9, 48.8
flat insertion, block skew, SS                                547.9, 73.0   509.9, 66.6
static drop, VDD and VSS          0.69, 0.85%   0.70, 0.70%   1.87, 1.71%   1.00, 0.92%
cells placed                      49,452        50,842        51,196        46,685
cells synthesized                 33,054        34,997        16,956        16,958
hold buffers                      9,355         8,577         12,960        9,245
slew and load buffers             57            109           11,530        10,188
mutants, all and control          27/30, 16/20  27/30, 16/20  26/30, 19/20  26/30, 19/20
================================  ============  ============  ============  ============

The block's columns count the top with its four slices, as sign-off does, except the cells and
buffers, which are the top's own. Release 1.2's figures come from its run of record at cffccfd,
and its idle and leakage figures from this project's idle check on that build. The workload fills
the queue before its passes, so its power includes the fill's appends.

What was not run or not met
---------------------------

- The release runs are in ``runs/release-1.3.rst``.
- The hold buffers of the scan hops remain. The chain order that keeps each clock branch together
  halved the slice's but moved the top's setup by tens of ps, and did not land (run record "Power
  recovery").
- The slice's own tree is at 219.7 ps against the plan's 220 ps, with 0.3 ps to spare.
- The SRAMs' power, timing and drop rest on their typical views.
