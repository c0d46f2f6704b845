Area recovery
=============

Release 1.4 rebuilds both levels of release 1.3 with the scan chains stitched by clock-gate group,
a lockup latch at each hop between two groups, hold margins set for each repair from a measurement
by class of end, and a slice outline derived again from the smaller cell area (design
specification, Test, Hold margins and Floorplan). RTL, ports, registers and the bench are release
1.3's. These are the measurements and development runs that set the flow. Hold figures are at FF
and the flow's own unless a line names sign-off.

Release 1.3's hold buffers
--------------------------

We first counted the hold buffers of release 1.3's build (966d474) with ``make hold-cells-LEVEL``.
The count takes every buffer or delay cell that a hold repair inserted, from the cells each repair
records and the stage logs, and keeps those still in the final netlist. Global route at both levels
and the top's tree and ECO stages were replayed to get the records, and each replay gave release
1.3's database exactly. The check fails at both levels, as it must:

- slice 8,563 (5,132 BUFx2, 3,429 BUFx4, 2 BUFx3), over the bar of 4,288
- top 9,203, and up to 29 more from the tree stage's setup call, whose hold pass the log cannot
  separate, over the bar of 4,622

The count by instance name in the run record "Power recovery" (8,577 and 9,245) also took in
buffers of other repairs, 14 of them from the slew repair on the slice's global routes.

Each buffer was then traced to the worst hold path through it at FF (``make hold-trace-LEVEL``),
in ``shift`` where that mode times it. The right-hand columns are the development run of the new
outline (commit 49cc87d, with the top's second Vt swap of e0203ae at its former 8 ps margin).

.. list-table:: Hold buffers by path, slice
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - 1.3
     - Share
     - 49cc87d
     - Share
   * - Scan hop, same leaf
     - 232
     - 2.7%
     - 0
     - 0.0%
   * - Scan hop, same group, other leaf
     - 286
     - 3.3%
     - 89
     - 3.2%
   * - Scan hop, between groups
     - 2,887
     - 33.7%
     - none, latches
     -
   * - Scan hop, between levels
     - 8
     - 0.1%
     - 9
     - 0.3%
   * - Register to register
     - 867
     - 10.1%
     - 882
     - 31.9%
   * - Input ports
     - 3,416
     - 39.9%
     - 1,492
     - 54.0%
   * - SRAM pins
     - 864
     - 10.1%
     - 289
     - 10.5%
   * - Untimed
     - 3
     - 0.0%
     - 2
     - 0.1%
   * - Total
     - 8,563
     -
     - 2,763
     -

.. list-table:: Hold buffers by path, top
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - 1.3
     - Share
     - 49cc87d
     - Share
   * - Scan hop, same leaf
     - 919
     - 10.0%
     - 155
     - 3.9%
   * - Scan hop, same group, other leaf
     - 432
     - 4.7%
     - 317
     - 8.0%
   * - Scan hop, between groups
     - 5,616
     - 61.0%
     - none, latches
     -
   * - Scan hop, between levels
     - 4
     - 0.0%
     - 3
     - 0.1%
   * - Register to register
     - 865
     - 9.4%
     - 2,484
     - 62.9%
   * - Input ports
     - 809
     - 8.8%
     - 573
     - 14.5%
   * - Output ports
     - 109
     - 1.2%
     - 0
     - 0.0%
   * - SRAM pins
     - 382
     - 4.2%
     - 379
     - 9.6%
   * - Slice pins
     - 67
     - 0.7%
     - 41
     - 1.0%
   * - Total
     - 9,203
     -
     - 3,952
     -

In release 1.3 the hops between groups held 33.7% of the slice's buffers and 61.0% of the top's,
and the slice's inputs another 39.9%, nearly all on ``pass_key`` and ``pass_mask``. Where one
repair call inserts setup and hold buffers together, the count is a range and its bar is judged on
the upper end. The development run's counts are 2,763 to 2,834 in the slice and 3,952 to 4,350 at
the top, and the trace shows the lower end.

Hold loss by class
------------------

The margin that a repair needs is what its ends lose between the repair's own timing and sign-off.
The hold-loss measurement (``tools/hold_classes.py``) times every end of a routed database three
ways at FF in both modes: (a) the flow's timing at its last repair, (b) the flow's timer on
sign-off's SPEF, and (c) sign-off's own table of slack by end. The loss of a class is the worst
a - c over its ends near the margin, those with less than 30 ps of slack in the flow. On release
1.3's databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Slice, routed (extraction)
     - Top, after the ECO
   * - Scan hops
     - 4.1 ps
     - 10.4 ps
   * - Register to register
     - 4.7 ps
     - 12.2 ps
   * - Input ports
     - 6.0 ps
     - 9.9 ps
   * - SRAM pins
     - 4.0 ps
     - 2.0 ps

From the slice's repair on global routes the same ends lose more: 11.6 ps on scan hops, 5.3 ps on
registers and 14.4 ps on inputs. Views b and c agree within 0.3 ps at every end except the outputs,
which sign-off reads 5 to 6 ps better, because the two timers remove clock reconvergence pessimism
differently. So nearly all of the loss lies in the flow's own timing:

- Extraction. Sign-off sets a resistance on every via cut, which the flow's extraction leaves out,
  and its capacitance model differs. At the top the gap gathers on the clock of ``u_desc_store``
  and of the ``done_*`` capture flops, whose capture clocks arrive 17 to 29 ps later on sign-off's
  wires.
- Port reference pin. The flow picks the register nearest the mean clock arrival in a session with
  two corners and writes that pin into its SDC. Sign-off picks one whose clock arrives 4.0 ps
  earlier at the top and 3.2 ps earlier in the slice.
- Global-route estimates. Against the extracted wires they read 2 to 3 ps better at the 95th
  percentile, and about 10 ps better at the worst end near the margin.

The top's worst register end shows the extraction gap, with nothing lost inside sign-off
(columns a_extract, a_repair, b_flow, b_func, b_shift, signoff)::

    func  register  u_desc_store.g_group[1].data_q[35]$_DFF_P_/D  u_desc_store.write_data[35]$_DFF_P_/QN
          +23.4  +23.4  +11.5  +11.5  +11.5  +11.5
    func  input     u_intake.g_shadow[1].key_q[12]$_DFF_P_/D  rcv_key[12]
          +11.3  +15.3  +9.2  +9.2  +9.2  +9.4
    func  output    scan_out[2]  u_desc_store.taken[1]$_DFF_P_/QN
          +42.5  +36.8  +45.7  +45.7  +45.7  +60.4

Class margins
-------------

Each margin is the largest loss of a class that its repair sets, plus 4 ps (design specification,
Hold margins). One repair call takes one margin, so every class of that call gets the largest.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Repair
     - Margin
     - From
   * - Slice, after the tree and on global routes
     - 7 ps
     - About 3 ps lost from global route to the extracted wires (95th percentile of the ends near
       the margin), plus 4 ps
   * - Slice, routed repair on extracted wires (new)
     - 9 ps, inputs 10 ps
     - Release 1.3's register class, 4.7 + 4 = 8.7 ps. Inputs 6.0 + 4 ps, by a flow-only 1 ps on
       the slice's inputs. Scan hops (8.1 ps) and SRAM pins (8.0 ps) take the 9 ps
   * - Top, after the tree and on global routes
     - 10 ps
     - Not measured, since the routed ECO is the top's last repair
   * - Top, routed ECO
     - 14 ps
     - The development top at e0203ae, SRAM pins 10.5 + 4 = 14.5 ps. Registers (11.1 ps), inputs
       (9.7 ps) and scan hops (7.9 ps) take the 14 ps

We measured again on the development runs, at the ends within 8 ps above each repair's margin,
which are the ends that the repair sets:

- Slice at 7114241 (routed repair at 9 ps): scan hops 1.5 ps, inputs 2.6 ps (1.6 ps in the flow's
  view and the 1 ps offset). No register or SRAM end lay in that window, and the worst under 30 ps
  lost 2.8 and 3.1 ps.
- Top at e0203ae (ECO at 14 ps): scan hops 3.9 ps, registers 7.1 ps, inputs 5.7 ps, SRAM pins
  10.5 ps, at ``u_desc_store.u_desc4`` ``wd_in[10]``.

Release 1.3's top lost 12.2 ps on its registers, at ends such as those behind the descriptor
store's clock. By that figure the ECO would need 16 ps. The new top loses 7.1 ps there, and the margin follows the
database that it repairs.

Scan hops by kind
-----------------

Hold slack of every scan hop in ``shift`` at FF, with the hold buffers and without their delay.
Release 1.3 against the development run at 49cc87d (top with the second Vt swap of e0203ae).

.. list-table:: Slice
   :header-rows: 1
   :widths: 24 10 10 8 8 10 10 10 10

   * - Kind
     - Hops 1.3
     - Hops 1.4
     - Buffered 1.3
     - Buffered 1.4
     - Worst 1.3
     - Worst 1.4
     - Worst without 1.3
     - Worst without 1.4
   * - Same leaf
     - 2,762
     - 4,649
     - 237
     - 26
     - +14.9
     - +11.9
     - +11.7
     - +11.9
   * - Same group, other leaf
     - 904
     - 993
     - 281
     - 90
     - +13.6
     - +9.1
     - -1.2
     - -6.0
   * - Between groups
     - 2,048
     -
     - 1,558
     -
     - +12.7
     -
     - -23.6
     -
   * - Through a latch
     -
     - 72
     -
     - 0
     -
     - +4,984.4
     -
     - +4,984.4
   * - Between levels (scan ports)
     - 16
     - 16
     - 6
     - 5
     - +14.4
     - +17.6
     - -14.4
     - -34.0

.. list-table:: Top
   :header-rows: 1
   :widths: 24 10 10 8 8 10 10 10 10

   * - Kind
     - Hops 1.3
     - Hops 1.4
     - Buffered 1.3
     - Buffered 1.4
     - Worst 1.3
     - Worst 1.4
     - Worst without 1.3
     - Worst without 1.4
   * - Same leaf
     - 2,058
     - 5,133
     - 1,021
     - 277
     - +18.8
     - +14.0
     - +10.0
     - +9.9
   * - Same group, other leaf
     - 540
     - 1,000
     - 376
     - 333
     - +17.9
     - +14.1
     - -17.1
     - -21.6
   * - Between groups
     - 3,694
     -
     - 3,565
     -
     - +14.7
     -
     - -22.8
     -
   * - Through a latch
     -
     - 159
     -
     - 0
     -
     - +4,996.3
     -
     - +4,996.3
   * - Between levels
     - 50
     - 50
     - 2
     - 9
     - +18.2
     - +17.3
     - -34.5
     - +17.3

Slack in ps. The medians of the same-leaf hops without buffers are +24.3 and +23.8 ps in the slice
and +20.5 and +17.9 ps at the top, so those hops are now left alone. A hop through a latch has half
of the 10 ns shift period. The development run has 72 latches in the slice and 159 at the top, each
in one hop of the trace. The earlier run at 7114241, on release 1.3's outline, placed 77 and 166,
since the wedges and groups follow placement. The top's 50 hops between levels are the 32 hops out
of a slice and the 18 at its scan ports. They keep hold buffers where they need them (design
review R2): 9 of them are buffered, and the worst without buffers has +17.3 ps.

Development runs
----------------

Runs are of the slice, at six to eight threads, unless a line names the top.

- With the chains by group and their latches, margins of 15 ps and then 9 ps in the repairs after
  the tree and on global routes, and the routed repair at 9 ps, before the delay cells were
  allowed. The slice kept about 5,950 and then about 4,950 hold buffers (routed setup +70.6 and
  +51.3 ps, hold +11.6 and +9.1 ps). At 9 ps the trace put 4,039 of them on paths into register D
  pins, about 1,130 of these on ends fed by inputs (``receive_mask`` 476, ``receive_key`` 474,
  ``receive_horizon`` 114, ``append_key`` 64), 314 on macro pins and 180 on scan hops.
- Commit 7114241. Hold repair may take the delay cells HB1xp67 to HB4xp67, which the platform's
  list of unused cells otherwise keeps out. One HB4xp67 gives about 30 ps at FF, as much as three
  BUFx2, in 0.102 um2 against 0.073 um2 for one BUFx2. With 7 ps before routing, the routed repair
  at 9 ps and the inputs 1 ps harder, the slice kept 3,043 hold buffers. Sign-off (slack) read
  setup +71.7 ps and hold +8.76 ps. The routed standard cells took 6,136.6 um2, 61.90% utilization
  on release 1.3's outline, and gave the new outline. The top, at 10 and 14 ps, kept 3,149 to 3,833 and read
  +38.0 ps of setup and +8.9 ps of hold in sign-off (slack, electrical, structure), with its
  166 latches listed by the structure check.
- Commit 49cc87d, the new outline (design specification, Floorplan). The slice routed at 62.76%
  with 6,059.6 um2 of cells and 2,763 to 2,834 hold buffers. Sign-off (slack) read setup +61.0 ps
  and hold +5.9 ps.

The narrower top moved its timing, as release 1.3's trials had warned. Its band under the slices is
20.88 um against 33.84 um, and at global route the pass bus to slice 0 read -152 ps, through chains
of 14 buffers. The global-route estimate there treats some layers as closed and is pessimistic, so
we routed in detail. After the ECO one path missed::

    u_slice3/done_stamp[18] -> done_stamp_q[378]    -24.7 ps

The ECO's slew repair had put two buffers at that pin after the Vt swaps. The ECO now swaps once
more on the final wires, which gave the flow +7.5 ps of setup and +14.0 ps of hold, and flat
timing +7.5 ps of setup at SS and +8.0 ps of hold at FF. Sign-off (slack) then read -9.6 ps from
``u_intake.app_key[31]`` into ``u_slice0/app_key[31]``, 17.1 ps worse than the flow on that path.
In commit e0203ae the swaps therefore aim 25 ps (the gap and the
former 8 ps), and the Vt recovery keeps 25 ps instead of 20. That top read setup +24.2 ps and hold
+14.0 ps in the flow, and +12.6 ps and +8.1 ps in sign-off, with 4.24% SLVT.

Before and after
----------------

Release 1.3 from its run of record at 56da34c and sign-off's recorded figures, release 1.4 from its
run of record at cf80844. The block's columns count the top with its four slices, as sign-off
does, except the counts of cells, buffers and latches, which are the top's own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3 slice
     - 1.4 slice
     - 1.3 block
     - 1.4 block
   * - Hold buffers (own count)
     - 8,563
     - 2,763 to 2,834
     - 9,203
     - 3,954 to 4,352
   * - Lockup latches
     - 0
     - 72
     - 0
     - 159
   * - Cells placed
     - 50,842
     - 44,495
     - 46,685
     - 48,690
   * - Standard cell area (sign-off)
     - 6,607.8 um2
     - 6,059.6 um2
     - 5,976.5 um2
     - 6,067.8 um2
   * - Die
     - 183.59 x 181.07 um, 33,242 um2
     - 178.30 x 183.23 um, 32,669 um2
     - 767.99 x 384.21 um, 295,070 um2
     - 746.82 x 373.41 um, 278,873 um2
   * - Utilization, routed
     - 63.34%
     - 62.76%
     - 56.61%
     - 59.10%
   * - Power at TT, workload
     - 59.2 mW
     - 58.8 mW
     - 267.5 mW
     - 266.5 mW
   * - Idle power at TT
     - 8.514 mW
     - 8.372 mW
     - 40.444 mW
     - 40.211 mW
   * - Leakage at SS, idle run
     - 3.339 mW
     - 3.183 mW
     - 15.405 mW
     - 14.932 mW
   * - SLVT share
     - 0.58%
     - 0.68%
     - 0.77%
     - 4.24%
   * - Setup, worst (sign-off)
     - +53.3 ps
     - +61.0 ps
     - +54.1 ps
     - +12.6 ps
   * - Setup, ``func`` at SS and FF
     - not recorded
     - +61.0 ps, +267.3 ps
     - not recorded
     - +12.6 ps, +192.7 ps
   * - Setup, ``shift`` at SS and FF
     - not recorded
     - +4,756.3 ps, +4,832.6 ps
     - not recorded
     - +1,425.6 ps, +1,654.6 ps
   * - Hold, worst (sign-off)
     - +8.3 ps
     - +5.9 ps
     - +6.9 ps
     - +8.1 ps
   * - Hold, ``func`` at SS and FF
     - not recorded, +8.3 ps
     - +28.4 ps, +6.4 ps
     - not recorded, +6.9 ps
     - +35.4 ps, +8.1 ps
   * - Hold, ``shift`` at SS and FF
     - not recorded, +8.3 ps
     - +28.4 ps, +5.9 ps
     - not recorded, +6.9 ps
     - +35.4 ps, +8.1 ps
   * - Flat setup at SS, hold at FF
     -
     -
     - +35.7 ps, +12.7 ps
     - +17.1 ps, +8.0 ps
   * - Own tree at SS, skew
     - 219.7 ps, 38.0 ps
     - 214.1 ps, 41.5 ps
     - 510.0 ps, 82.5 ps
     - 546.3 ps, 102.7 ps
   * - Latest slice clock pin at SS
     -
     -
     - 302.0 ps
     - 339.3 ps
   * - Clock latency, skew (sign-off)
     - 199.7 ps, 29.8 ps
     - 192.9 ps, 33.6 ps
     - 468.9 ps, 48.8 ps
     - 484.8 ps, 81.9 ps
   * - Flat insertion, block skew at SS
     -
     -
     - 509.9 ps, 66.6 ps
     - 546.3 ps, 88.4 ps
   * - Flat insertion at TT and FF
     -
     -
     - 420.4 ps, 377.9 ps
     - 447.8 ps, 401.3 ps
   * - Static drop, VDD and VSS
     - 0.70%, 0.70%
     - 0.47%, 0.45%
     - 1.00%, 0.92%
     - 0.83%, 0.78%

Release 1.3's hold at FF in each mode is sign-off's table of slack by end from the hold-loss
measurement. Its setup and its hold at SS were recorded only as the worst over modes and corners.

What was not run or not met
---------------------------

- The trace and the hold-loss measurement were taken on release 1.3's build and on the development
  runs, not on the run of record.
- The top's repairs before routing keep 10 ps without a measurement, since the ECO repairs after
  them on the extracted wires.
- One margin serves every class of a repair call, so the slice's scan hops and SRAM pins and the
  top's registers, inputs and scan hops are repaired beyond their own need.
- The top's ECO margin of 14 ps is 0.5 ps under the SRAM class's 14.5 ps on the development top,
  and under the 16 ps that release 1.3's register class would need. Sign-off's hold check, which
  must read no negative slack in either mode, covers both.
- The top's SLVT share rose to 4.24% in the development run with the 25 ps swaps, against about
  0.9% in the review's estimate (design review R3). The cap is 10%.
- The SRAMs' timing and power rest on their typical views, so every path through them and the
  power figures are estimates.
