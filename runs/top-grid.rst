Top power grid and static IR drop
=================================

The top's grid was judged by ``signoff run signoff/uxq.toml --only grid,power,ir``. It gives the
power at TT on the final netlist with the top's workload (``test=workload,seed=1``, ``clk`` at
0.8695 ns), and the static drop of each rail at that power. The specification shares the 3% limit out as 1.0% inside a
slice and 2.0% at the top (Power section). Each slice counts with the power of its own sign-off
run, and each descriptor SRAM with its Liberty power plus the specification's 2.5 mW.

Feed points
-----------

The top is fed at points 50 um apart on every M9 strap of each rail. ``flow/power/feed_points.py``
reads the M9 straps from the top's final DEF and writes ``signoff/uxq.feed_points.toml``, which
``signoff/uxq.toml`` includes. ``make feed-points`` runs it on ``build/uxq``.

Each strap gets as many points as fit at 50 um, centred on its length. With ``--align-layer M8``
every point must also lie on a crossing with an M8 strap of its own net, as a bump lands on its
via stack. Of the phases that allow this, the one with the most points is taken, then the one
best centred, and the script fails where no phase does. It also fails on a DEF with no M9 strap
on a supply net (``tests/grid``). Sign-off turns each point into a square of the strap's width.
The file must be generated again whenever the top's grid or outline changes. On the frozen outline
there are 240 points on VDD (30 straps) and 248 on VSS (31 straps), the same from ``build/uxq`` as
from the trial layouts in ``build/grid``.

Slice load at the top
---------------------

Sign-off takes a slice's power from a run of the slice on the same GDS, found under
``build/signoff/`` or beside the top's own output folder. The first top run found only a slice run
without a power figure, so the slices counted nothing and the drop looked harmless::

    PASS  power        4 of 4 items passed
            note: the power of fakeram7_2048x39, uxq_slice is only what Liberty and power.macro_mw state
    figures: power_mw=54.886 ir_drop_pct=0.75043

Once a slice run with power stood beside it, the report reads
``note: each uxq_slice counts with the 110.1 mW of its own run`` and the total is 495 mW. A top
run is only valid with that note, so we read it in every run below.

The drop analysis of the final top (``build/grid/signoff-uxq-final``, on the regenerated feed
points) was read to confirm where that power is drawn. Its script for each rail gives every instance
its power by name before the grid is solved, and the four slice copies carry the slice run's figure::

    "u_slice0" "0.11007033402828008"   ...   "u_slice3" "0.11007033402828008"

The grid analysis places an instance's current where its own supply pins join the grid, which for a slice are the
M6 pins of its abstract, so each copy loads the top's grid with 110.07 mW where it stands. The
descriptor SRAMs carry 5.73 mW each from their Liberty view and the activity of the run, above the
requirements' estimate of 2.5 mW a macro. That run read 1.867% on VDD and 1.704% on VSS against
2.0% (last table).

Cause
-----

At 495 mW the first grid dropped 4.45% on VDD and 4.74% on VSS, worst at the slices::

    fail drop/VDD: 4.4489 % (at most 2), 31.1 mV at u_slice2 (468.21, 280.449)
    fail drop/VSS: 4.7436 % (at most 2), 33.2 mV at u_slice3 (657.426, 280.065)

Sign-off draws a hardened block's current at the middle of each of its supply pin shapes. The
slice's M6 pins run its full width, so its 157 mA a rail enter at the middle of every pin. The
nearest core M7 straps stood 9.5 and 12.1 um from that point, and each pin strap carried about
2.3 mA from either side over 0.288 um of M6 (1.3 ohm/um), which is about 29 of the 33 mV. Most of
the rest was spreading from each feed point into M9 and M8 straps 25 um apart.

Fix
---

- Over the slices, M7 straps stand at 10.8 um a net in the slices' macro grid, twice the core's
  21.6 um, and a VDD and VSS pair straddles the middle of every slice (0.544 um either side). The
  routed top has no signal wire on M7 over the slices, so no routing resource is lost. The core's
  M7 straps, where the top's signals route, are unchanged.
- M8 straps are 2.0 um wide (the layer's maximum) at 12.5 um a net, a quarter of the feed point
  pitch, so every feed point lands on a crossing with its own net's M8. M9 straps are 2.0 um wide
  at the same 25 um pitch, so the number of feed points does not change.
- Via arrays above M6 keep their cut pitch: 0.078 um on V6 and V7 (46 nm between cuts, against
  45 nm for V6 in the deck and 46 nm for V7 in the LEF) and 0.114 um on V8 (74 nm, against 57 nm).

Trial-a below had the doubled M7 with no pair placed at the slices' middle, and at 12.5 um its
centred feed points lay over M8 straps of the other net, so they had to move onto their own.

On the frozen outline the VDD straps came out 12.5 um shorter than the VSS straps. With the
points first set by rounding the strap's length to the pitch, VDD got 7 points a strap against 8
on VSS, its rows stopped 49 um short of the slices' north edge, and VDD read 2.08%. Filling each
strap with as many points as fit gave both rails 8 a strap.

Results
-------

=======  ====================================  =================  ========  ========  ========
run      grid                                  feed points        power     VDD       VSS
=======  ====================================  =================  ========  ========  ========
ir0      first, slices not counted             centred            54.9 mW   0.714%    0.750%
ir2      first                                 centred            495.3 mW  4.449%    4.744%
trial-a  M7 doubled over slices, M8 12.5 um    centred            495.5 mW  2.247%    2.374%
trial-b  final                                 on own M8          495.2 mW  1.749%    1.693%
trial-c  final, frozen outline                 on own M8          494.9 mW  2.081%    1.704%
trial-d  final, frozen outline                 on own M8, filled  494.9 mW  1.867%    1.704%
final    final, frozen outline, ``build/uxq``  on own M8, filled  494.9 mW  1.867%    1.704%
=======  ====================================  =================  ========  ========  ========

The runs are ``build/grid/signoff-uxq-ir0`` and ``-uxq-ir2`` (``signoff/uxq.toml`` on
``build/uxq``, and the whole sign-off run of the top read the same 4.449% and 4.744%), and
``build/grid/signoff-trial-a`` to ``-trial-d``, where a copy of the configuration read the top
rebuilt in ``build/grid`` from its floorplan with the grid under test. The first four are on the
outline before RTL freeze (747.3 x 373.7 um), the rest on the frozen one (768.0 x 384.2 um), with
the frozen slice's 110.1 mW. The last row is ``signoff/uxq.toml`` on the top rebuilt in
``build/uxq`` with the committed grid and feed points (``build/grid/signoff-uxq-final``)::

    PASS  power        4 of 4 items passed
            note: each uxq_slice counts with the 110.1 mW of its own run
    drop/VDD pass 1.8673 % (at most 2), 13.1 mV at u_slice3 (675.57, 293.139)
    drop/VSS pass 1.7044 % (at most 2), 11.9 mV at u_slice1 (286.77, 292.755)
    figures: power_mw=494.91

The hottest spot is the middle of a slice, where sign-off draws its current. The top's own cells
see at most 3.3 mV on VDD (``u_desc_store.u_desc7.u_macro``) and 3.7 mV on VSS
(``clkbuf_5_0__f_clk_trunk``). Every trial routed with no router violation, and sign-off's
routing check passed on trial-c's layout.

The frozen slice draws 110.1 mW and drops 0.765% on VDD and 0.626% on VSS (both at
``clkbuf_sram_3``), within its 1.0%, fed over its M6 pins, in its whole sign-off run
(``build/signoff/uxq_slice``). The slice before freeze read 0.648% and 0.734% at the same power
(``build/grid/signoff-uxq_slice-ir2``).

Not checked
-----------

- The DRC deck was not run on the new grid. Sign-off's routing check, which runs the router's
  checker with the LEF's rules on the supply wires too, passed on trial-c.
- The trials in ``build/grid`` ran the top's flow as it stood before its setup ECO, and their
  flow report read -3.5 ps of setup slack on two endpoints. Timing is judged on ``build/uxq``,
  not here.
- Sign-off feeds a slice over all its M6 pins as ideal, and at the top it draws the slice's
  current at the middle of those pins. Neither level sees the M6 drop between the M7 straps as
  the chip has it. With the load spread along the pins it is well under 1 mV.
- Current density is not judged, since ASAP7 states no limit.
- SRAM power is Liberty's plus the specification's estimate, and the activity comes from a run
  without cell delays, so glitch power is left out. The figures are estimates.
