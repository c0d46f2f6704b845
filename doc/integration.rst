Integration notes
=================

Rovigo-UXQ is delivered as one hardened top (``uxq``) that contains four
copies of the hardened slice partition (``uxq_slice``). The chip sees the
top only, and all that the chip must supply and meet stands at the top's
pins. The port behaviour, registers and reset rules are in the interface
specification, and the design, floorplan and budgets in the design
specification.

The capacity-limit interrupt (``apb_irq`` and IRQ_ENABLE) is part of the
design. Release 1.2 added it by an ECO on release 1.1's routed top, which
kept the outline, the slices and the place of every released cell, and its
views are built by ``make signoff`` at commit 8dc616f. From release 1.3
the interrupt is in the RTL and both levels are built from it, with a clock
gate at every SRAM (Clock). Each figure below is from the run that it
names.


Placement and pins
------------------

From release 1.4 the block is a rectangle of 746.82 x 373.41 um, derived
from the slice's smaller cell area after the area recovery (design
specification, Floorplan and RTL freeze). Up to release 1.3 it was 767.99 x
384.21 um. Pins keep their edges and order. It should be placed with its
south edge facing the packet parser, the receive-command engine and the
result consumer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Edge
     - Note
   * - ``arr_*``, ``rcv_*``, ``res_*``
     - south, middle
     - In the order arrival, receive, result from west to east
   * - ``apb_*``
     - west, near the south
     - In release 1.2 ``apb_irq`` is on M4 at y = 8.892 um, the first free
       track below ``apb_pclk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, near the south
     -
   * - ``clk``, ``rst_n``
     - southwest corner
     - The clock enters here and nowhere else

The top routes signals up to M7. M8 and M9 carry power.


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
for the chip are the M9 straps of its grid, which run from south to north
over the whole block, 2.0 um wide and 25 um apart on each net, with 30
straps of ``VDD`` and 31 of ``VSS``. The chip's bumps or its own grid must
join every strap.

Sign-off stands for the chip's bumps with feed points 50 um apart along
every M9 strap, each over a crossing with an M8 strap of the same net, 240
on ``VDD`` and 248 on ``VSS``. ``make feed-points`` writes them from the
top's final DEF into ``signoff/uxq.feed_points.toml``, and must be run
again whenever the grid or the outline changes. The chip must hold each
rail at its nominal voltage at these points. Where its bumps land
elsewhere, the points must be written from the chip's bump map and the
top's drop measured again.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so we share the limit out as 1.0% inside a slice and 2.0% at the top, each
measured from ideal sources at the level's own supply pins or feed points.
Any drop ahead of the feed points belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Level
     - ``VDD``
     - ``VSS``
     - Power at TT
     - Run
   * - ``uxq_slice``
     - 0.698%
     - 0.699%
     - 59.2 mW
     - Sign-off at 56da34c (run record "Run of record of release 1.3")
   * - ``uxq``
     - 1.004%
     - 0.916%
     - 267.5 mW, slices included
     - Sign-off at 56da34c (run record "Run of record of release 1.3")

Power comes from the testbench's workload, which fills the queue before
its passes, and the SRAMs' share rests on Liberty and the specification's
estimates, so both drops are estimates. Release 1.3 is held to 70 mW for a
slice and 300 mW for the block on that workload (design specification,
Power). Release 1.2 drew 110.4 and 496.9 mW there, with 1.87% of drop on
``VDD``. At rest with a filled queue the block draws 40.444 mW at TT, of
which 11.774 mW is leakage, against 314.050 mW for release 1.2
(``make idle-power``, same run).


Clock
-----

The core clock must reach the ``clk`` pin at the southwest corner, and it
enters the block nowhere else. Inside the block the tree runs along the
south strip on M7 and up to a clock pin on the south edge of each slice.
The insertion delay from the pin to any flop is capped at 650 ps, and the
receive-command engine and the DMA are balanced to the same 650 ps. Skew is
held to 120 ps across the block and to 60 ps within a slice. The block's
Liberty views give its clock latency, and the chip's tree should be built
against that figure, not against zero.

``make flat-clock`` measured the figures below in the run of record of
release 1.3 (commit 56da34c, run record "Run of record of release 1.3"),
over every register and SRAM clock pin of the block, as the spread of the
arrivals without derates.

.. list-table:: Clock of release 1.3
   :header-rows: 1
   :widths: 16 24 20 20

   * - Corner
     - Insertion delay
     - Skew, block
     - Skew, each slice
   * - SS
     - 443.3 to 509.9 ps
     - 66.6 ps
     - 27.0 ps
   * - TT
     - 358.6 to 420.4 ps
     - 61.8 ps
     - 24.5 ps
   * - FF
     - 315.1 to 377.9 ps
     - 62.8 ps
     - 27.6 ps

- The latest clock pin at every corner is a register of slice 0. The
  earliest are the top's descriptor pin registers at SS and its receive
  counters at TT and FF.
- The plan's split inside the block is met at SS: the slice's own tree takes
  219.7 ps against 220 ps, and the slices' clock pins are reached at up to
  302.0 ps against 380 ps (``make check-clock-uxq_slice`` and ``make
  check-clock-uxq``).
- Release 1.1 and 1.2, with SLVT trees and no SRAM gates, had insertion
  547.9 ps and block skew 73.0 ps at SS (run record "Run of record with
  SLVT clock trees"). Release 1.0 (307cfdb), with LVT clock trees, had
  609.1 ps and 98.0 ps, and missed the plan's split (231.5 ps and
  387.0 ps).

From release 1.3 each SRAM clock pin is driven by a clock gate of its own,
which passes the clock only in the cycles in which the macro makes an access
(design specification, SRAM port schedule). The gates are placed beside
their macros before the tree is built, and the tree is balanced through
them, and the caps above apply to the macros' clock pins as before. Nothing
changes at the block's pins. The chip still supplies one ``clk`` at the
southwest corner, and the release 1.3 Liberty views carry the clock latency
of the new trees.

``apb_pclk`` (100 MHz) is asynchronous to ``clk`` and needs no balancing.
Every crossing between the two domains is inside the block, behind a
two-flop synchronizer or the request and acknowledge handshake.

Port budgets
^^^^^^^^^^^^

The budgets are input and output delays outside the block, counted from
the mean clock arrival at the block's own registers, so that the delay of
the block's tree does not count against them. This holds on the chip only
if the partner blocks' registers are clocked at about the same insertion
delay, which is why they are balanced to 650 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Delay outside the block
     - Mode
   * - Arrival (``arr_*``)
     - 435 ps
     - ``func``
   * - Posted receive (``rcv_*``)
     - 350 ps
     - ``func``
   * - Result (``res_*``)
     - 390 ps
     - ``func``
   * - APB (``apb_*``)
     - 4 ns
     - ``func``
   * - Scan chains 0 to 7
     - 347.8 ps (40% of the ``clk`` period)
     - ``func``
   * - Scan chain 8
     - 4 ns (40% of the ``apb_pclk`` period)
     - ``func``
   * - Every data, APB and scan port
     - 4 ns (40% of the 10 ns shift period)
     - ``shift``

Each figure holds in both directions, on the interface's inputs and on its
outputs (``arr_ready``, ``rcv_ready`` and the ``res_*`` outputs, and the
input ``res_ready``). The block assumes that a ``BUFx4_ASAP7_75t_L`` drives
each input and that each output sees 5 fF. A partner that is farther away
or more heavily loaded must add a register stage on its own side.

The port budgets count from the mean clock arrival over the top's own
registers, which moves with the clock tree. The hand-off run measures it on
the extracted layout at the slow, typical and fast corners, and the top's
hand-off constraints carry the figures, one line for ``clk`` and one for
``apb_pclk``, in the comment under ``PORT BUDGETS`` in
``build/handoff/uxq/uxq_func.sdc``.

For a partner block whose registers are clocked at this mean arrival, the
budgets work out as follows:

- Data into the block must settle no later than the budget after the clock
  edge, and must not change before the edge.
- Data out of the block leaves the budget for the partner's path to its
  register, setup included, and the partner's register may need no hold
  time after the edge.

In the hand-off SDC each budget names a reference pin, the register clock
pin nearest the mean at all three corners. A timer that reads
the block's netlist and SPEF counts from that pin. The block's Liberty
views do not show the pin, and a chip that times the block by them needs
no budget, because the views hold the block's own part of every port path.


Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous and active low. Each enters
a two-flop synchronizer in its own clock domain, and both clocks must run
while a reset is held. The chip must hold each reset low for at least the
length below, which the interface specification derives (Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 14 42 26

   * - Reset
     - Domain
     - Minimum length
     - At the nominal clocks
   * - ``rst_n``
     - ``clk``
     - The longer of 32 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - 40 ns (46 ``clk`` cycles)
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 ``apb_pclk`` cycles
     - 40 ns

We recommend this sequence at power-up:

1. Start both clocks with both resets asserted.
2. Hold both resets for at least 40 ns, then release them in either order.
3. Leave CTRL.ENABLE at its reset value of 1, or clear it before releasing
   the parser if the firmware must prepare first.
4. Wait for ``arr_ready`` and ``rcv_ready``, which rise within 16 ``clk``
   cycles once the core has left reset.

Either reset can also be applied alone. A core reset empties the queue and
clears the counters but keeps CTRL. An APB reset leaves the traffic alone
and sets ENABLE back to 1. Transfers that complete in the few cycles before
the ready outputs fall are dropped by the reset, so the parser and the
receive-command engine should be quiet or reset together with the block.


APB
---

The registers occupy a 4 KB window (``apb_paddr[11:0]``). The interface is
AMBA APB with wait states and PSLVERR, and without byte strobes or
protection signals. ID, CTRL and IRQ_ENABLE answer without wait states. A
read of a core value takes a few ``apb_pclk`` cycles, and ``clk`` must run
for it to complete. Unmapped or unaligned offsets, and core-value reads
while the core is in reset, end with PSLVERR. The interrupt ``apb_irq``
comes from a flop in the ``apb_pclk`` domain and keeps the APB budget. The
firmware must also watch for the capacity limit and recover from it
(Capacity limit and firmware recovery, below).


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Use
   * - ``scan_en``
     - 1 in scan shift. Tie to 0 in functional operation.
   * - ``test_mode``
     - 1 throughout scan test, which routes ``rst_n`` and ``apb_presetn``
       straight to the flops. Tie to 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chains 0 to 7, on ``clk``. Each runs through slices 0 to 3 and then
       through the top's own segment to its port.
   * - ``scan_in[8]``, ``scan_out[8]``
     - Chain 8, on ``apb_pclk``.

In the ``shift`` mode both clocks run at 10 ns, and every data, APB and
scan port has 4 ns outside the block in each direction. ``scan_en`` and
``test_mode`` change only at the 10 ns shift clock, with the same 4 ns
outside the block. The mode constraints hold them by case analysis, and
the layout times a change of either against one shift period. No chain
mixes clocks, and no chain ends on a synchronizer's first stage.

The chains are stitched before the clock tree, by clock-gate group: the
flops behind one gate, or on the ungated tree, follow each other in the
order of their places (design specification, Test). Where a hop inside a
level passes from one group to another, a lockup latch (``DLLx1``,
transparent while its clock is low) stands in the hop, beside the
launching flop and on that flop's own clock leaf. A latch adds no shift
cycle, and no latch stands anywhere but in a scan hop.

.. list-table:: Scan chains of release 1.5's layouts
   :header-rows: 1
   :widths: 10 12 13 13 13 13 26

   * - Chain
     - Clock
     - Flops in a slice
     - Latches in a slice
     - Flops in the top
     - Latches in the top
     - Order
   * - 0
     - ``clk``
     - 716
     - 9
     - 782
     - 25
     - Slice 0 to slice 3, then the top
   * - 1
     - ``clk``
     - 716
     - 6
     - 782
     - 20
     - same
   * - 2
     - ``clk``
     - 716
     - 2
     - 782
     - 19
     - same
   * - 3
     - ``clk``
     - 716
     - 8
     - 782
     - 19
     - same
   * - 4
     - ``clk``
     - 716
     - 15
     - 782
     - 18
     - same
   * - 5
     - ``clk``
     - 716
     - 18
     - 782
     - 17
     - same
   * - 6
     - ``clk``
     - 716
     - 12
     - 782
     - 17
     - same
   * - 7
     - ``clk``
     - 710
     - 2
     - 777
     - 17
     - same
   * - 8
     - ``apb_pclk``
     -
     -
     - 50
     - 0
     - The top only

The netlist trace of the scan shift check (``make scan-shift-uxq``)
counted these on the final netlists, 29,189 scan flops
in all, with 72 latches in each slice and
152 at the top, in release 1.5's run of record. A core chain shifts through four
slices and the top's segment, so its length in shift cycles is four times
its flops in a slice plus its flops in the top. Every flop inverts and a
latch does not, so chain 7, with 3,617 flops, inverts, and the others do
not.

The 32 hops between levels, from each slice into the next and from slice 3
into the top's segment, have no latch, because their launching flop and its
clock leaf lie inside a slice. They keep hold buffers at the top where they
need them, and their hold in ``shift`` is timed flat as well (Flat timing).
In a development run of the new outline the worst of these hops and of
those at the scan ports had +17.3 ps of hold in ``shift`` at FF (run
record "Area recovery").

Up to release 1.3 the chains were stitched by location after placement,
without latches. Release 1.3's chains held 716 flops in each slice for
chains 0 to 6 and 710 for chain 7, 782 and 777 in the top, and 50 in
chain 8. The interrupt added five flops, ``u_cdc.stall`` to a core chain
and ``u_apb.irq_enable``, the two stages of ``u_cdc.u_stall_sync`` and
``u_apb.irq`` to chain 8. The chain ports do not change.

In ``shift`` every clock gate passes every edge, the SRAMs' own included,
so every macro is clocked in each shift cycle and its contents are lost.
In capture the SRAM gates follow the macros' chip enables as in functional
operation.


Capacity limit and firmware recovery
------------------------------------

The queue can block its intake with almost every slot free. This happens
when one old entry stays while about 16,380 later appends come and go. The
15-bit arrival stamp can order only 16,384 appends, so a slice cannot
reclaim slots past its oldest live entry, and the intake stops when that
slice is next in turn. Nothing in the block moves or drops an entry, so
the intake stays stalled until the firmware acts. The interface
specification gives the exact condition.

The packet parser must store the full header of each message, which holds
its 64-bit match key (context, source rank and tag), beside the payload
that the descriptor points to. The result of an all-ones receive carries
only the descriptor, and the block has no other way to return an entry's
key, so the firmware reads the key of an evicted message from that stored
header.

The firmware watches for the blocked state and recovers:

1. When ``arr_ready`` stays low with appends waiting, read STATUS. A set
   bit in BLOCKED[3:0] (bits 11:8) marks a slice that is full but holds
   free slots.
2. Post one receive with ``rcv_mask`` all ones and a receive ID reserved
   for recovery. It removes the oldest live entry of the whole queue and
   returns its descriptor. Post no other receive until this result has
   been read.
3. Read the key from the header stored at the descriptor, and add the key
   and the descriptor to the end of the firmware's own list of evicted
   entries.
4. Repeat from step 2 until BLOCKED clears and ``arr_ready`` rises.

Each eviction takes the oldest live entry, so every entry in the list is
older than every entry left in the block. The firmware keeps the order of
matches by searching its list before it posts any receive to the block. A
receive that matches a listed entry under its mask takes the oldest such
entry from the list and is not posted. Only a receive with no listed match
goes to the block. With the stored header and these rules the recovery is
complete in this build, and no evicted message loses its key or its place
in the order of matches.

The rule in step 2 closes a race. A receive posted while an eviction's
result is outstanding searches the block after the evicted entry has left
it but before the entry is in the list, so it can take a newer entry with
the same key while the older match is on its way out.

The reference model's tests run the whole procedure at full size
(``test_firmware_recovery_keeps_match_order``) and the race with the rule
broken (``test_eviction_race_breaks_match_order``).


Interrupt handling
^^^^^^^^^^^^^^^^^^

Firmware sets IRQ_ENABLE.BLOCKED once after each APB reset, because that
reset clears it. A core reset alone leaves it set. On the interrupt the
handler reads STATUS, and if a BLOCKED bit is set it runs the recovery
above from step 2, with the same rule of one eviction at a time. The
interrupt falls by itself once the state ends. It can stay high for up to
one ``clk`` cycle and four ``apb_pclk`` cycles after that, so the handler
re-reads STATUS before each further eviction and returns once BLOCKED is
clear. While CTRL.ENABLE is 0 the
interrupt is held low, because no eviction can enter the block then.


Flat timing
-----------

Sign-off times the top with the slices' Liberty views, so a slice is seen
there only at its pins. We also time the whole block flat. The top's routed
netlist is linked with the slice's routed netlist in each of the four
copies, every copy reads the slice's own extracted parasitics, and the mode
constraints are read as they stand, one mode and corner a session.
``make flat-timing`` checks setup at SS and hold at SS and FF in both modes.
``make flat-clock`` measures the core clock at every register and SRAM
clock pin of the block, the slices' own included, at SS, TT and FF, against
the caps on insertion delay and skew of the requirements (650 ps at any
flop, 120 ps of skew across the block and 60 ps within a slice). Skew there
is the spread of the nominal arrivals, without derates, and the derated
spread is printed beside it. A miss fails its target unless the pending
list names its check, for example ``uxq-flat-setup-func``,
``uxq-flat-hold-shift-FF``, ``uxq-flat-insertion-SS``, ``uxq-flat-skew-TT``
or ``uxq-flat-slice-skew-FF``.

The figures below come from ``make flat-timing`` in the run of record at
340a7a8 (run record "Run of record with SLVT clock trees"), and the clock
figures of the same layouts are under Clock. Paths through the SRAMs rest on their typical-only models and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +20.5 ps
     - +22.5 ps
     - +8.2 ps
   * - ``shift``
     - +1,448.9 ps
     - +22.5 ps
     - +8.2 ps

- Hold between two registers of a slice reads the same flat as with the
  slice timed alone, because the top's part of the clock path is common to
  both ends of such a path.
- The worst setup path comes from ``res_ready`` into the result
  registers (+20.5 ps), and the worst across a slice boundary from the
  pass lanes into slice 3's receive keys (+33.6 ps).
- The worst hold path comes from ``arr_desc[36]`` into the intake
  registers (+8.2 ps at FF).
- The ``res_desc`` outputs keep +39.0 ps of hold at FF against the mean
  over every register of the block. Their launching registers are held
  within 80 ps of the latest sink by the top's clock balance.


Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/uxq_slice`` and ``build/handoff/uxq``, and ``make
handoff-uxq_slice`` or ``make handoff-uxq`` writes one level. Every view
comes from the level's final database, which at the top is after the ECO.
The chip needs the top's views. The slice's views serve flat timing of the
block, with its netlist and SPEF read once for each of ``u_slice0`` to
``u_slice3``. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - View
     - File
     - Source
     - Corner, mode
   * - Database
     - ``LEVEL.odb``
     - The final database (``6_final.odb``), copied
     -
   * - DEF
     - ``LEVEL.def``
     - The final DEF, copied
     -
   * - GDS
     - ``LEVEL.gds``
     - The final GDS, copied. The top's holds the four slices merged.
     -
   * - LEF
     - ``LEVEL.lef``
     - Abstract written in the fast session of the views rule
       (``flow/scripts/views.tcl``)
     -
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model from the views rule, one corner a session
     - SS, TT, FF, ``func``
   * - Netlist
     - ``LEVEL.v``
     - The final Verilog netlist without physical-only cells, copied
     -
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extraction of the final database, one corner a session
       (``flow/handoff/spef.tcl``)
     - SS, TT, FF
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/LEVEL/func.sdc`` and ``shift.sdc`` written out whole
       (``flow/handoff/sdc.tcl``)
     - ``func``, ``shift``

.. list-table:: Corners
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

- The database is written by the flow's layout tool (Tools, Placement) in
  a schema newer than OpenROAD reads. The DEF holds the same layout for
  other tools.
- The SRAMs have no layout in the kit, so they stay empty cells of their
  own names in both GDS files.
- The Liberty views are written from the functional constraints without
  driving cells (``constraints/LEVEL/views.sdc``), because the timing model
  would count a driving cell's delay into every arc. Each corner has a
  session of its own, because with several corners loaded the fast view
  takes the slow clock-to-output. The shift mode has no view. Paths through
  the SRAMs rest on their typical-only models and are estimates.
- The kit ships one set of extraction rules, with a single model, and
  sign-off uses it at every corner as well. The three SPEF files of a level
  are therefore extracted alike, and in the hand-off run on the frozen
  layouts of commit 467857e they were the same byte for byte. Nothing in
  the parasitics tells the corners apart, only the cells' Liberty does. The
  rules file of each corner is one line in ``tools/handoff.mk``.
- Each SDC is the mode's file with every file that it sources written in
  place, so that it reads on its own. The port budgets' procedure
  (``at_mean_arrival``) is replaced by the reference pins and mean arrivals
  that it gave in OpenROAD, which sign-off also uses, on the hand-off DEF
  and SPEF with the three corners loaded (Port budgets, above). Sign-off
  reads one corner a session and may pick another register at each corner,
  but the pins that the hand-off run chose at the top in ``func`` were
  within 0.6 ps of the mean at every corner. A second session reads the
  written file alone, and the rule fails unless the timer writes out the
  same constraints from it as from the source files.

Each level's folder also holds ``commit.txt``, with a line for each view
that gives the commit at which it was written, followed by ``modified``
where the work tree differed from that commit. ``make handoff-list`` lists
every view with its size in bytes and its commit. It fails on a level
without views or record, and on a view without its line or a line without
its view.

The set-up script that copies the kit without the 256x128 views (``make
platform``) stays in the repository, so that the chip can reproduce the
memory release from the installed kit.
