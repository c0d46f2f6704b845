Power recovery
==============

Release 1.3 rebuilds both levels from the RTL with a clock gate in every SRAM wrapper, the
interrupt of release 1.2 in the RTL, and a flow whose repair takes no SLVT cell (design
specification, SRAM port schedule and Vt mix). These are the runs that shaped the flow, in order,
the failed ones first. Each built both levels from an empty stage folder at six threads (four for
the trials at the end). Figures are the flow's own, on extracted wires at SS, unless a line names
sign-off.

Release 1.2, measured
---------------------

Three of the new checks were first run on release 1.2's final netlists and layouts (its build from
cffccfd). Each fails there, as it must:

- Idle power (``make idle-power``): top's own 31.672 mW, 70.594 mW in each slice, 314.050 mW for
  the block, of which the 88 macros' clock pins take 3.094 mW each. Leakage is 12.030 mW at TT
  and 17.056 mW at SS. The check fails against a fifth of that figure::

      fault: block idle power 314.050 mW is over 62.810 mW
      FAIL

- SLVT share (``flow/checks/vt_share.py``, now at 10%)::

      final netlist: 51196 standard cells (35963 LVT, 15233 SLVT), SLVT share 29.75%
      fault: final netlist has 29.75% SLVT cells, over 10%

- The Vt recovery step (``flow/scripts/recover_vt.tcl``) on a copy of the routed top took SLVT
  from 29.85% to 1.46% at an 8 ps margin, with the flow's hold unchanged (+14.34 ps at FF). Sign-off
  then read setup +9.7 ps against +24.4 ps. At a 40 ps margin it kept 3.06% and +18.5 ps. On the
  slice, a margin of 8 ps took sign-off setup from +113.0 to +32.0 ps for 267 cells, so the slice
  keeps 80 ps.

Hold and slew buffers of release 1.2's top
------------------------------------------

The top's 51,041 placed cells other than fill and taps hold 12,960 hold buffers and 11,525 slew and
load buffers against 17,474 synthesized cells. Each hold buffer was traced to the endpoints it
serves and timed at FF on the routed top:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Paths
     - Buffers
     - Share
     - Without the buffers (median)
   * - Scan hops (QN to SI, scan ports)
     - 9,445
     - 72.9%
     - +6.4 ps
   * - Top register to register, mostly shadow to lane
     - 1,633
     - 12.6%
     - +7.4 ps
   * - ``arr_`` inputs to ``u_intake.app_*``
     - 683
     - 5.3%
     - -55.7 ps
   * - Top registers to descriptor SRAM pins
     - 576
     - 4.4%
     - -30.7 ps
   * - ``rcv_`` inputs to ``u_intake.g_shadow[*]``
     - 536
     - 4.1%
     - +0.9 ps
   * - Slice outputs, ``res_ready``
     - 87
     - 0.7%
     - +50 ps

The ``rcv_`` paths have the worst slacks but few buffers. Most buffers sit on scan hops between
flops of different clock branches: the chains are cut in wedges by place, and every wedge mixes
the registers of several gates, whose branches part high in the tree. Hops inside one leaf have
+13 to +17 ps without buffers, so the 20 ps hold margin of the top's flow buffers them too. Of the
slew and load buffers, 8,978 serve the pass bus, each bit of which reaches all four slices over
about 580 um.

Development runs
----------------

The first build with gated SRAM clocks missed the plan's slice split. All 39 gates hung on the
slice's gate root, and the data gate's registers arrived last::

    insertion 229.0 ps, limit 220.0 (derated 240.5)
        229.0  u_port.write_row[3][7]$_DFF_P_/CLK

The top stopped in its floorplan, whose pin plan had no place for ``apb_irq``. The pin now stands
one pitch below the west group, where release 1.2's ECO put it.

With the SRAMs' gates on a root of their own the slice reached 224.2 ps, and with SLVT gates
225.9 ps: the SLVT gates saved 22 ps each, but the tree builder spent two buffer levels on the
gate root to reach the data and stamp gates at the north. The root buffers were LVT BUFx24. Made
SLVT, they brought the slice to 219.7 ps at SS (skew 38.0 ps), 175.6 ps at TT and 156.3 ps at FF.

That top stopped in its ECO on slew at four slices' ``done_stamp[2]``::

    u_slice2/done_stamp[2]                320.0  380.3  -60.3 (VIOLATED)

The top's wire from the pin to its first buffer was 14 um. The slice's output buffer for that pin
stood 100 um inside the slice, so its view gave the pin 29.98 fF of its own (1.34 fF in release
1.2). The slice's flow now holds its outputs to 250 ps, and the view gives that pin 4.0 fF.

That build (commit 9e1c22e) closed both levels in the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``uxq_slice``
     - ``uxq``
   * - Setup, hold (routed, flow)
     - +35.7 ps, +12.2 ps
     - +36.2 ps, +14.5 ps
   * - Cells, SLVT
     - 50,842, 0.58% (all clock)
     - 46,685, 0.77%
   * - Hold buffers
     - 8,577 (release 1.2: 9,355)
     - 9,245 (release 1.2: 12,960)
   * - Slew and load buffers
     - 109
     - 10,188 (release 1.2: 11,530)
   * - Own clock check at SS
     - 219.7 ps, skew 38.0 ps
     - 510.0 ps, skew 82.5 ps, latest slice pin 302.0 ps

Flat, the block read setup +35.7 ps at SS and hold +12.7 ps at FF, insertion 509.9, 420.4 and
377.9 ps and block skew 66.6, 61.8 and 62.8 ps at SS, TT and FF. The slice's sign-off on that
layout passed every check but ``record``, whose figures are release 1.2's: power 59.173 mW,
setup +53.3 ps, hold +8.3 ps, ``gatesim`` 22 of 22 on the gated netlist, mutants at the bar.

Trials on the hold buffers
--------------------------

These trials ran in a scratch build and did not land.

- Chains through one clock branch after another (the wedges kept, each branch entered at its last
  flop in the wedge's order). In the slice, hold buffers fell from 8,577 to 5,335 and routed setup
  rose from +35.7 to +77.9 ps. At the top the hops grew long across the block and closed routing
  layers: routed setup -13.8 ps (TNS -322.2 ps), 14,455 slew buffers, and the latest clock sink
  at 613.1 ps against 510.0.
- The same in the slice alone. The top then read +7.4 ps after its ECO's SLVT swaps (2.62% SLVT),
  with 11,334 hold buffers and 14,754 slew buffers. The slice's new views gave its inputs 3.73 fF
  at the median, against 1.60 fF in release 1.2, as its port buffers stood far from their pins.
- Port buffers moved to their pins after global placement, in the slice. Its inputs fell to
  1.24 fF at the median, its tree to 217.3 ps and its setup stayed +75.5 ps, but the top missed
  by 18.2 ps, from ``u_slice0/done_slot[6]`` through seven BUFx2 stages, and by 15.6 ps from
  ``rcv_valid`` to the enable of a shadow bank's clock gate.
- SLVT allowed in setup repair after the tree and after global routing. The top's global-route
  step then made its hold buffers SLVT too, and missed by 9.4 ps from ``res_ready`` through 12
  hold buffers into ``u_result.res_id[9]``. SLVT stood at 41.31% before the recovery and 2.59%
  after it (20,508 cells back to LVT).

- Branch-ordered chains and port buffers at their pins in the slice, with SLVT allowed in setup
  repair after the tree only. The top read +6.4 ps of setup and +8.3 ps of hold after its ECO,
  under the ECO's 14 ps hold margin, with its latest clock sink at 619.6 ps.

The top's routed setup moved by 20 to 50 ps between these runs, on paths that the slice's views
and its placement shape, so no trial is taken into the flow until it closes the top as well.
