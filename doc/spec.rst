Design specification
====================

Rovigo-UXQ is the unexpected-message queue of the NIC's match unit. When a
message arrives before its receive is posted, the packet parser appends the
message header to the queue. Each posted receive then searches the queue
for the oldest header that matches its key under its ignore mask, removes
it and returns its payload descriptor, or reports a miss. The queue holds
16,384 entries. The block is built on ASAP7 for 1.15 GHz (0.8695 ns) at
SS, 0.63 V and 100 C, with the 256x64 SRAM after the 256x128 shape was
withdrawn from the memory release.

What is seen at the ports and registers, and the outcome of every receive,
is given in the interface specification. Figures marked (est.) rest on the
abstract SRAM views, which have a typical corner only, or on a planned cell
count, and are checked again on the first layout.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 28 18 24

   * - Level
     - Module
     - Placed
     - Planned cells
     - Sign-off configuration
   * - Slice partition
     - ``uxq_slice``
     - four times, ``u_slice0`` to ``u_slice3``
     - 33,054 each
     - ``signoff/uxq_slice.toml``
   * - Top
     - ``uxq``
     - once
     - about 16,900 of its own
     - ``signoff/uxq.toml``

The planned cells are those of the synthesis of the frozen RTL, derived
unit by unit under Size below. They replace the estimate of the
requirements (62,000 per slice and 25,000 at the top), which the built
units do not reach.

- Clocks are ``clk`` (core) and ``apb_pclk`` (APB, asynchronous to
  ``clk``). The SDC clock names equal the port names.
- The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
  ``test_mode`` are 1 and both clocks run at 10 ns.
- The sizing parameter is ``RECEIVES_PER_PASS`` (P) in the package
  ``uxq_pkg``, built at 8 and accepted from 4 to 10. A hardened block takes
  no parameter override, so P lives in the package.

P stays at 8 although the cell count leaves room for more. A pass can owe
one removal write per receive, so the pass period is 264 + P cycles at
worst. P = 9 would give 273 cycles and P = 10 would give 274, over the
272-cycle bound of the requirements. A trial synthesis of the slice at
P = 10 gives 42,578 cells (Size, below), still well below the requirements'
62,000, so area does not limit P and the pass period does.


Queue organization
------------------

The queue has 16,384 slots in four slices of 4,096. A slice is a ring of
256 rows by 16 columns. The slot at (row, column) keeps its key in key bank
``column`` at address ``row``, so one read of the sixteen key banks returns
a whole row. Stamp bank k (0 to 3) holds, at address ``row``, the group of
columns 4k to 4k+3 as one 64-bit word of four 16-bit fields
{valid, stamp[14:0]}, field f in bits [16f+15:16f].

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Memory
     - Macro
     - Count
     - Address
   * - Key banks
     - ``fakeram_256x64``
     - 16 per slice
     - row
   * - Stamp banks
     - ``fakeram_256x64``
     - 4 per slice
     - row, one group of four columns each
   * - Descriptors
     - ``fakeram7_2048x39``
     - 8 at the top
     - macro {slice, row[7]}, address {row[6:0], column}

That is 88 macros: 80 in the slices and 8 at the top.

Stamps and allocation
^^^^^^^^^^^^^^^^^^^^^

Every accepted append takes the next value of a 15-bit stamp counter.
Appends go strictly round-robin, so append n goes to slice n mod 4, at that
slice's tail. When the slice next in turn is full, ``arr_ready`` falls even
if other slices have room. As a result the live stamps of the whole queue
span at most 16,383, and the wrap-aware compare is exact between any two
live entries: stamp a is newer than b when (a - b) mod 2^15 lies between 1
and 16,383.

Head and tail
^^^^^^^^^^^^^

Each slice keeps a tail and a head as 13-bit pointers (slot and lap bit).

- The tail advances one slot per append. The first append after reset goes
  to slot 0.
- A removal clears the entry's valid bit.
- The head is group aligned. In the cycle after a pass's claim, before its
  removal writes, it moves past every group that the pass left empty, but
  never past the group of the tail latched when that pass started. This is
  the only order of head movement in the design, and the removal writes
  that follow are made safe by the refilled-group rule below.
- An idle slice reads its head row and moves the head past groups that
  earlier traffic left empty. The head comes to rest without these reads,
  so they are a backstop. An idle read takes three cycles from the read to
  the head update, and no scan row is read until that update has landed.
- A slice is full when tail minus head is 4,096. Because the head is group
  aligned, a new tail group is always entirely free, so an append writes the
  whole stamp word from a tail-group register without a read.

No slot at or beyond the tail takes part in any decision, so the SRAMs need
no initialization after reset. Because the head is group aligned, the slice
reports it to the top as ``head_group[10:0]``, the group pointer with its
lap bit.

Visibility
^^^^^^^^^^

A receive sees exactly the appends accepted before it. Its horizon H is the
stamp counter at its acceptance, that is, the stamp the next append would
get. Append m of slice s takes stamp 4m + s and slot pointer m, so the
number of appends to slice s before the horizon is a 13-bit slot pointer
with lap bit::

    bound = H[14:2] + (H[1:0] > s)        (modulo 8,192)

This holds only because the stamp counter and the slice pointers restart
together at reset. A 15-bit stamp covers 8,192 appends per slice, so the
modulo of the bound matches that of the pointers. The slice subtracts the
base of its head row from the bound at pass start. A difference above 4,108
slots (a full slice whose head sits in the last group of its row) means
that the head has passed the bound, and the receive then sees no slot of
that slice.

The bound is applied as a row compare and a column mask per receive. It is
never a 15-bit stamp compare, because on a full queue the horizon lies
exactly 2^14 past the oldest stamp, where the wrap-aware compare is
ambiguous. Every mask of a row (slot bounds, head and tail columns) is
computed at its read and travels down the pipeline with the row.


Pass pipeline
-------------

Receives are collected into passes of up to P. A pass starts when the
previous pass has committed (at once in an idle engine) and a receive is
waiting, so it does not wait for P receives. It also waits until every
append accepted before its newest receive has been written in its slice,
and until it can reserve P entries of the result FIFO. A reserved entry is
returned when its result leaves or its receive searches again. The top
sends the keys, masks and horizons of the pass to all four slices on one
parallel bus.

Receives that search again keep their lanes of the pass buffer, and the
waiting receives take the lanes left free in age order, the n-th oldest
the n-th free lane counted from lane 0. A waiting receive therefore enters
only with every older waiting one, and a pass is full whenever at least P
receives are undecided.

Cycles are counted from the receive's handshake at cycle 0. A step given
for cycle n is the logic of that cycle, and its result is held in a
register from cycle n + 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - Handshake, receive captured in the intake register
   * - 1
     - Pass start, receive in the pass register
   * - 2
     - Receive in the slice receive registers
   * - 3 to 258
     - 256 row reads, one per cycle, from the head
   * - k+1
     - SRAM output register for the row read at k
   * - k+2
     - Masked compare (P x 16) and the shared 16 x 16 age matrix
   * - k+3
     - Per receive, one-hot oldest hit of the row (all-pairs, lowest column
       wins a tie)
   * - k+4
     - Running oldest update, wrap-aware compare and select in one cycle
       (262 for the last row, with ``done_valid``)
   * - 263
     - Every slice output in a capture register at the top
   * - 264
     - Cross-slice oldest select (all-pairs of four, lowest slice wins a
       tie) and winner mux
   * - 265
     - Commit: pairwise equality of winners and pairwise age compares, the
       older duplicates and the decision
   * - 266
     - Claims in the slice claim registers, oldest committed result picked,
       descriptor read request registered
   * - 267
     - Descriptor macro pin registers, first removal write in each slice
   * - 268
     - Descriptor macro read
   * - 269
     - Macro output register at the macro
   * - 270
     - Macro select, result output register
   * - 271
     - ``res_valid`` at the port, result handshake

A single receive into an idle engine on a full queue takes 271 cycles of
the 272 allowed, and the testbench measures 271 (figure
``latency_cycles`` of ``test=workload``). The running registers drive the
slice outputs, and the top captures each of them in a register with no
logic in front of it, because the wire from a slice pin to the centre of
the south strip leaves no time for the select. The descriptor macros stand
at the two ends of the south strip, about 300 um from the top logic, so
the descriptor path has registers at the macro pins and at the macro
outputs. The commit fits in one cycle because its rule can be written
without a chain over the receives (see Post-order commit).

The row select and the cross-slice select follow the highest-threshold
search of "The Sector Logic demonstrator of the Level-1 Muon Barrel Trigger
of the ATLAS Experiment" (section D, "Find 1st track"). Each candidate is
compared with every other, the comparisons are ANDed, and the lowest index
wins a tie. The age matrix depends only on the stamps, so the 120 compares
of a row are shared by all P receives.

Pass period
^^^^^^^^^^^

Passes never overlap. A pass that read rows before the previous pass's
removals were written would find stale winners, and its receives would have
to search again. Under a backlog the next pass is loaded in cycles 266 and
267 while the slices write the removals, and it reads its first row at
267 + w. Here w is the number of removal writes in the busiest slice, one
for each stamp word that holds a winner, so w is at most P. The pass period
is 264 + w, at most 272 cycles at P = 8. The claim cycle and the head
update that follows it take two cycles whatever w is, so the period is
never below 266 cycles.

The pass reserves its P result entries at its start, while up to P results
of the previous pass are still in the FIFO. The result FIFO therefore holds
2P entries (16), or back-to-back passes would wait for the consumer. The
receive intake holds at least P receives besides the running pass, so that
the next pass is full under a backlog.

Each append written into a slice during a scan takes a row-read cycle
(see the port schedule below), so the period grows by the number of appends
the busiest slice takes during the pass. The rates derived in the interface
specification (33.8 million receives per second with distinct winners,
about 4.2 million when all receives share one match) hold for passes
without append writes, as on a full queue.


SRAM port schedule and hazards
------------------------------

Each slice arbitrates its single-port banks per cycle, in this order:

1. Append write. One key bank and one stamp word (from the tail-group
   register) in the same cycle, in the cycle after the append reaches the
   slice input register.
2. Removal writes, between passes only. The first leaves in the claim
   cycle, and the others follow one per cycle.
3. Scan read of the next row. A cycle taken by an append is a bubble in
   which the row counter holds.
4. Idle head reads, when no pass is pending or running and no append is in
   the input register.

Each hazard below has its rule. The refilled group was found in the slice
RTL, the others in the review of the plan.

- Removal after an append in the same word. Each receive's running register
  keeps, beside its winner, the whole stamp word read with it, and the
  removal writes that word with the valid bits of every winner of the pass
  in that word cleared. Appends can change a word after its read only in
  the group of the tail at pass start and in later groups. The slice keeps
  exact copies of the tail group and of the group that held the tail at pass
  start, and a removal there is written from the copy, which it also
  updates. The pass-start copy is taken in the cycle of the scan's first row
  read, after the previous pass's removal writes, and a removal is written
  from the copy as it stands in the cycle of the write, so appends that took
  the port between the claim and the write are kept.
- Tail group equal to head group. In a full slice the tail group and the
  head group are the same physical group one lap apart. A winner is matched
  to the copies by its pointer with the lap bit, never by the slot alone.
- Head past a new entry. A pass can read the tail row as empty, after which
  an append fills the last slot of that group. The head never moves past the
  group of the tail latched at pass start.
- Stale row masks. A pending removal must not be retired while its row is
  still in the pipeline. Every mask of a row is computed at its read and
  travels with the row, and removals do not wait across passes.
- Removal write into a refilled group. The head passes an emptied group at
  the claim, before that group's removal write. In a full slice an append
  can then start that group again while appends hold the port, and the late
  removal write would erase the new entries. The slice drops a pending
  removal write when an append starts its group again, since the append
  writes the whole word.
- Descriptor reuse. In a full slice the group freed by a pass is the next
  tail group, so an append can reuse a slot whose winner's descriptor the
  pass has not yet read. The top holds its copy of the slice heads while
  the descriptors of a pass wait to be read, so the full check keeps such a
  slot closed until its read has reached the macro.
- Descriptor write and read. A write and a read take the same register
  stages to a macro, and a write wins the macro. A read that meets a write
  to its macro waits until the macro is free. A descriptor lands one cycle
  after its key, and no pass can commit that slot and read it back that
  soon.

Macro clocks
^^^^^^^^^^^^

Each SRAM wrapper puts a clock gate of its own between ``clk`` and the
macro's clock pin. The gate's enable is the signal at the macro's chip
enable pin (``ce_in``), so the macro is clocked only in the cycles in which
it makes an access. Its SE pin takes ``scan_en``, as at every other gate.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Macro
     - Chip enable
     - Clocked in the cycle of
   * - Key bank c, 16 per slice
     - ``key_enable[c]`` of ``uxq_slice_port``, a decode
     - an append into column c, and every scan read
   * - Stamp bank k, 4 per slice
     - ``stamp_enable[k]`` of ``uxq_slice_port``, a decode
     - an append into group k, a removal write to bank k (in the claim
       cycle or from the queue), every scan read and every idle head read
   * - Descriptor macro m, 8 at the top
     - ``macro_enable[m]`` of ``uxq_desc_store``, a register
     - a descriptor write or a result read that its pin registers hold
       (cycle 268 for the first read of a pass)

In the slice the chip enable is the port schedule's combinational decode,
and the gate takes that decode itself. It is timed by the gate's own
clock-gating setup and hold check, against a gate clock that arrives one
gate delay before the macro's. A register of the decode would lose the
access of its cycle, because an append in the slice input register in
cycle t needs the macro clocked at the end of cycle t. Registering every
macro pin instead would add a cycle to the pass loop, 273 cycles at w = 8
(33.70 million receives per second), over the 272-cycle bound. At the top
the chip enable is already a register beside the macro.

Once its idle head reads stop, a slice clocks no macro until the next
append, pass or removal write, and the descriptor store clocks none without
a write or a read. The design review keeps the findings on the gates
(Power recovery review).


Post-order commit
-----------------

Receives commit in post order, i = 0 to P-1 within a pass, where the
receives that search again come first in the next pass.

- A miss commits at once, because removals only shrink the set an older
  receive could take from.
- A hit commits when no older receive of the pass committed with the same
  winner, and its winner is older (wrap-aware stamp) than the winner of
  every older receive of the pass that searches again.
- Otherwise the receive searches again in the very next pass, ahead of newer
  receives and with its original horizon.

The second condition is needed because a younger receive can take the entry
that an older receive would find on its second search. Every receive that
searches again joins the very next pass, so at each commit all undecided
older receives are in the same pass. Results enter the FIFO in commit
order, so the result of a receive that searched again can follow those of
younger receives.

Written this way, each decision depends on the decisions of the older
receives, a chain of P steps. The commit uses an equivalent form that needs
no chain. A receive with a hit searches again when an older receive of the
pass has the same winner, or when an older receive that itself has an older
duplicate has a winner older than its own. All pairwise equalities of
winners and all pairwise age compares are made in parallel, then "has an
older duplicate" for each receive, then the decision, all in cycle 265.

The two forms agree for this reason. A receive with an older duplicate
always searches again, since its winner was committed by an older receive
or belongs to an older receive that searches again with the same winner.
Any other receive searches again only behind an older one that searches
again with an older winner, so following such receives back always ends
at one with an older duplicate and a still older winner, and testing
against the receives with an older duplicate is enough.

The oldest receive of a pass always commits, so a receive searches at most P
times. The pass-level model in ``tests/model`` runs the rule against the
sequential reference on random traces at P = 4, 8 and 10 and finds the same
outcomes (``test_pass_engine_matches_reference``). Without the second
condition it finds wrong outcomes (``test_weaker_rule_is_caught_by_random_traces``).
At P = 8 some receive of those traces searches exactly eight times, so the
bound is reached (``test_search_bound_is_reached``). The model leaves out
the slices, the SRAM port schedule and the cycle timing.


Capacity-limit interrupt
------------------------

In the blocked state (Capacity limit in the interface specification) the
intake stays stalled until firmware evicts the old entries, and without an
interrupt the stall lasts until firmware next polls STATUS. ``apb_irq`` is a
level interrupt for that state. Release 1.2 added it by a functional ECO
on release 1.1's routed top, a netlist patch of 167 cells that left the
slices and every released cell in place (run record "Functional ECO 1:
capacity-limit interrupt"). From release 1.3 it is part of the RTL,
constraints and testbench (RTL freeze).

Function
^^^^^^^^

- The stall term is a register in the ``clk`` domain (``u_cdc.stall``),
  cleared by the core reset. Its next value is 1 when some STATUS.BLOCKED bit
  is 1 and LIVE is at most 15,360.
- The term crosses to ``apb_pclk`` through ``u_cdc.u_stall_sync``, a two-flop
  ``uxq_sync``. The synchronizer has no reset. It follows the term, and the
  output flop does not pass it while IRQ_ENABLE is 0.
- The output flop ``u_apb.irq`` takes IRQ_ENABLE.BLOCKED AND CTRL.ENABLE AND
  the synchronized term, and drives ``apb_irq``. CTRL.ENABLE is in the
  product because no eviction can enter while the engine is disabled, so
  the state could not end and a level interrupt would call its handler
  again without end.
- IRQ_ENABLE is the register at 0x024 (interface specification). It is
  cleared by the APB reset.

The interrupt is a level. It falls by itself once the state ends, after
evictions or after an application receive that takes the old entry.

Margin of 1,024 entries
^^^^^^^^^^^^^^^^^^^^^^^

A slice reads BLOCKED while it is full and holds fewer than 4,096 live
entries. That also happens in ordinary traffic, so BLOCKED alone cannot
raise the interrupt. When a full queue drains in arrival order while the
parser has appends waiting, the oldest entries sit in the four slices' head
groups, since allocation is round robin. A slice reads BLOCKED from the
first removal in its head group until the group is empty and the intake has
seen the head move.

- The four head groups hold 16 entries, so at most 15 are free because of
  partly emptied head groups.
- The intake samples the slice heads through a register, and not while the
  descriptor walk of a pass holds them. The walk lasts until the last
  descriptor of that pass is read, so at most one pass of P = 8 commits is
  hidden from the intake.
- LIVE follows the commits one cycle later through its registered step.

Fewer than 32 entries are therefore free while any slice reads BLOCKED in an
arrival-order drain. The stall term needs at least 1,024 free entries
(LIVE at most 16,384 - 1,024 = 15,360), 32 times that bound. More entries
are free only when receives take entries younger than a slice's head, which
leaves holes that the head cannot pass. That is the capacity-limit state
that the interrupt reports. We accept the loss of 1,024 entries, one
sixteenth of the capacity, before firmware is called, and with a backlog of
live entries behind a stale one the interrupt rises only once 1,024 entries
have left. The constant is 0x3C00, so the compare reads LIVE bits 14 to 10
and a zero test of bits 9 to 0.

Bound
^^^^^

With IRQ_ENABLE and CTRL.ENABLE at 1, ``apb_irq`` follows a change of the
term's inputs as follows.

- The stall register takes the term at the next ``clk`` edge.
- The first synchronizer stage takes it at the first or second
  ``apb_pclk`` edge after that, the second stage one edge later, and the
  output flop one edge after that.

``apb_irq`` therefore changes at the third or fourth ``apb_pclk`` edge after
the stall register changes, at most one ``clk`` cycle and four ``apb_pclk``
cycles (about 41 ns at the nominal clocks) after its inputs. STATUS.BLOCKED
and LIVE themselves follow the ports with the lag that the interface
specification gives. A write of IRQ_ENABLE or CTRL reaches ``apb_irq`` at the
next ``apb_pclk`` edge after the edge that completes the write. A handler
re-reads STATUS, because ``apb_irq`` can stay high for the bound after the
state has ended.

Resets
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect on the interrupt
   * - ``apb_presetn`` alone
     - IRQ_ENABLE and the output flop are cleared with the rest of the APB
       logic, so ``apb_irq`` is 0 from the fourth ``apb_pclk`` edge after
       ``apb_presetn`` falls (one edge later when the fall meets an edge).
       It stays 0 until firmware sets IRQ_ENABLE again.
   * - ``rst_n`` alone
     - The stall register is cleared when the core reset reaches it, at
       the fourth ``clk`` edge after ``rst_n`` falls (one edge later when the
       fall meets an edge): two synchronizer stages, the one-cycle delay of
       the top's core reset tap, and the register. ``apb_irq`` then falls
       within the bound above. IRQ_ENABLE keeps its value. The queue is
       empty after the reset, so the term stays 0.
   * - Both
     - As ``apb_presetn`` alone, and IRQ_ENABLE reads 0 afterwards.

An access to 0x024 in the first cycle after either reset ends completes as
any other access does then (interface specification, Resets).


Units
-----

Top:

- ``uxq_intake``: arrival and receive intake, stamp counter, round-robin
  distribution, full check.
- ``uxq_pass``: pass buffer, re-search queue, pass start, FIFO reservation.
- ``uxq_select``: cross-slice oldest select and winner registers, behind
  the capture registers of the slice outputs in ``uxq``.
- ``uxq_commit``: one-cycle post-order commit and the claims.
- ``uxq_desc_store``: descriptor macros with registered pins and outputs,
  read arbitration.
- ``uxq_result``: result order, descriptor read requests, result FIFO.
- ``uxq_apb``: registers in the APB domain, interrupt output flop.
- ``uxq_cdc``: request and acknowledge handshake, synchronizers, the
  interrupt's stall register.

Slice:

- ``uxq_slice_port``: port schedule, tail-group register and copies,
  pending removals, head and tail.
- ``uxq_slice_scan``: row counter, slot bounds.
- ``uxq_compare``, ``uxq_age_matrix``, ``uxq_row_select``, ``uxq_running``.

Wrappers: ``uxq_sram_256x64`` and ``uxq_sram_2048x39``, each with its
macro's clock gate, ``uxq_clock_gate`` (the kit's ICG cell with SE on
``scan_en``), ``uxq_sync``, ``uxq_reset_sync``.


Size
----

The requirements estimated 62,000 cells per slice and 25,000 at the top,
273,000 with four slices, without a breakdown by unit. The synthesis of the
frozen RTL (``make synth``) gives 33,054 standard cells per slice and
16,912 of the top's own, 149,128 in all, about 55% of the estimate. We plan on
the synthesized counts and derive them here from the units. The top's count
moves with the slice's timing view, which its synthesis reads. The run of
record of release 1.0 (commit 307cfdb) has 16,894 at the top, 149,110 in
all. With the SLVT clock trees, whose slice view has a shorter clock
latency, the run of record at 340a7a8 has 17,474 at the top, 149,647 in all
(run record "Run of record with SLVT clock trees").

These counts and the tables below are of release 1.1's RTL, before the
interrupt and the SRAM clock gates were added (RTL freeze). The pass buffer
of release 1.5 routes each waiting receive into any free lane, a one-hot
select of eight intake registers for each of the 1,272 lane bits, and the
top's synthesis grows to 22,838 standard cells (run record "Pass admission").

The counts below are taken from the two netlists of ``make synth`` with
16,912 cells at the top, ``build/uxq_slice/synth/synth.v`` and ``build/uxq/synth/synth.v``. Both are
flat, and every register keeps the instance path of the RTL. A logic cell
is counted with the unit whose registers or ports it feeds. A cell that
feeds several units, mostly the inverter behind a flop's inverted output,
is counted with the unit of the register that drives it, and the few left
over are shown as shared. Registers include the clock gates.

.. list-table:: Slice, P = 8
   :header-rows: 1
   :widths: 46 14 20 20

   * - Unit
     - Copies
     - Registers
     - Cells
   * - Comparators (``uxq_compare``)
     - 16
     - 1,168
     - 13,186
   * - Receive registers of the pass
     - 1
     - 1,153
     - 1,153
   * - Age matrix (``uxq_age_matrix``)
     - 1
     - 120
     - 3,276
   * - Stamp row registers, k2 to k4
     - 1
     - 769
     - 1,282
   * - Row select (``uxq_row_select``)
     - 8
     - 232
     - 2,706
   * - Running oldest (``uxq_running``)
     - 8
     - 776
     - 4,116
   * - Slice port (``uxq_slice_port``)
     - 1
     - 1,100
     - 5,610
   * - Row scan (``uxq_slice_scan``)
     - 1
     - 329
     - 1,591
   * - Input registers and shared control
     - 1
     - 94
     - 134
   * - Slice
     -
     - 5,741
     - 33,054

- The comparators are 16 x 8 = 128 masked compares of 64 bits, about 75
  cells each (9,604). Each column also holds its 64 key flops and 8 hit
  flops, and 2,414 inverters fan the key and receive bits out to the
  compares.
- The age order is computed once per row and shared by all eight
  receives. Its 120 wrap-aware pair compares take about 26 cells each. One
  matrix per receive would add 7 x 3,276, about 22,900 cells.
- Each receive has its own row select (29 registers, 338 cells) and
  running oldest (97 registers, 515 cells). The running registers hold the
  winner's stamp and slot and the 64-bit stamp word of its removal.
- The slice port holds the removal word of each receive (512 registers),
  the tail-group and pass-start copies (64 each), 64 flags for winners
  that share a stamp word, the head and tail, the records that move the
  head, and the pending removals.
- Per receive, the comparators, the receive registers (144 bits), the row
  select and the running oldest come to about 2,400 cells.

A trial synthesis of the slice at P = 10, with only the package changed in a
copy of the frozen RTL and the same script, gives 42,578 cells, 4,762 per
added receive (run record "Slice size at ten receives a pass"). That is
about twice the 2,400 above. Inverters alone grow by 3,682 (5,902 at P = 8,
9,584 at P = 10) and registers by 856. The growth was not broken down by
unit, and the netlist was not kept.

.. list-table:: Top, own cells, P = 8
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Registers
     - Cells
   * - Intake (``uxq_intake``)
     - 1,737
     - 2,856
   * - Pass buffer (``uxq_pass``)
     - 1,318
     - 3,850
   * - Capture registers of the slice outputs
     - 949
     - 951
   * - Cross-slice select (``uxq_select``)
     - 246
     - 2,712
   * - Commit (``uxq_commit``)
     - 111
     - 2,052
   * - Descriptor store (``uxq_desc_store``)
     - 597
     - 1,104
   * - Result (``uxq_result``)
     - 1,281
     - 2,702
   * - APB registers (``uxq_apb``)
     - 40
     - 209
   * - Clock-domain crossing (``uxq_cdc``)
     - 42
     - 249
   * - Reset synchronizers (``uxq_reset_sync``)
     - 18
     - 44
   * - Shared between units
     -
     - 183
   * - Top
     - 6,339
     - 16,912

- The intake's receive shadow and the pass buffer's lanes each hold the
  key, mask, horizon and ID of eight receives (1,272 registers). The
  inverters that drive the 1,144-bit pass bus to the slices count with the
  pass buffer.
- The capture registers take every slice output, 237 bits per slice.
- The cross-slice select compares the four slices' winners all-pairs for
  each receive (about 340 cells per receive), and the commit compares the
  winners of the 28 pairs of receives for equality and age.
- The result unit holds the 16 result entries of 56 bits, 15 of them in
  the FIFO and one in the output register.


Floorplan
---------

The slice's outline is derived by its floorplan generator from the cell
area of a routed slice at 63% utilization, and the top follows from the
slice's width. Release 1.4 derives both again from the cell area left
after the area recovery and freezes them at commit 49cc87d (RTL freeze,
below). Release 1.3's outlines came from the RTL freeze.

Slice
^^^^^

Six macro columns face three channels. Key banks 0 to 7 stand in two
columns of four around the west channel, key banks 8 to 15 around the east
channel, and the four stamp banks in the upper two rows of two columns
around the centre channel. The macro pins are on one edge, so the column
west of each channel is mirrored to face it. The macros stand on a south
band that holds the port registers and buffers, and the slice ports are on
the south edge, facing the top logic.

The comparators are placed in the centre with the age matrix, row select,
running oldest and slice control, not at the pins of their key columns.
Kept at the key columns, they drew the 1,024 bits of receive keys and masks
across the macro columns, where only M5 and M6 are left, and the trial
route overflowed on nearly the whole slice (run record "Comparators beside
the key banks").

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Value
   * - Macros, 20 x 16.72 x 42.0 um2
     - 14,045 um2
   * - Standard cells of the slice routed at commit 7114241 on release
       1.3's outline, with scan flops, lockup latches, port, hold and
       repair buffers and the clock tree
     - 6,137 um2
   * - Taps, the generator's estimate
     - about 155 um2
   * - Core at 63% utilization
     - 32,280 um2
   * - Height: key column 4 x 42.0 um and three 0.58 um gaps, plus the
       12.42 um south band
     - 182.15 um core
   * - Width: 32,280 / 182.15, with the channels rounded to the site
     - 177.22 um core
   * - Channels, 177.22 - 6 x 16.72 = 76.90 um
     - west and east 22.41 um, centre 32.08 um
   * - Outline with the die margins of 0.54 um
     - 178.30 x 183.23 um

The south band holds the port registers and buffers at the slice's mean
cell density, and the macros start on a grid of 2.16 um, where the rows
meet the M4 tracks. The narrower and sparser slice needs a little more
band, which takes it one step of that grid above release 1.3's 10.26 um.
The slice is therefore 5.29 um narrower and 2.16 um taller than release
1.3's 183.59 x 181.07 um, which came from 6,490 um2 of cells at commit
a6db9cb, and its die is 32,669 um2 against 33,242 um2.

Utilization is standard cells, taps and macros over the core, measured on
the routed slice. Slices route on M1 to M6 with supply pins on M6.

Top
^^^

The top is a rectangle of 2:1. The four slices stand in a row along the
north edge, slice 0 at the west, with plain channels of 10.8 um. The
eight descriptor macros stand in two groups of four at the two ends of the
south strip, pins facing their channels, the west group behind an 18 um
strip of rows for the APB and test logic. The middle of the strip is left
to the top logic and to the wires between it and the slices. With the
groups beside the centre logic, those wires had to cross the macros on M6
and the trial route overflowed (run record "First placement of the slice
and the top"). The data ports are in the middle of the south edge, in the
order arrival, receive, result. APB and test ports are on the west edge
near the south, and ``clk`` enters at the southwest corner.

The pass bus (P x 143 = 1,144 bits) runs to all four slices along the
band between the descriptor macros and the slices. Rows stop 12.96 um
short of the slices' south edge and of the macros, so a band of about 13 um
under the slices, and the whole band over the macro groups, carries only
wires. The repeaters and registers stand below it, in the open middle of
the strip (run record "Congestion below the slices").

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Value
   * - Slice row, 4 x 178.30 + 3 x 10.82 um
     - 745.66 um, 746.82 um with the edge margins
   * - Height, half the width, on the row grid
     - 373.41 um
   * - Outline
     - 746.82 x 373.41 um
   * - Descriptor macros, 8 x 20.33 x 166.6 um2
     - 27,100 um2
   * - Band between the macros and the slices, from 168.76 um to the
       slices' south edge at 189.64 um
     - 20.88 um
   * - Top cells, the generator's estimate
     - about 3,600 um2
   * - Strip utilization, (27,100 + 3,600) / (746.82 x 189.64)
     - about 22%, sparse

The top is 278,873 um2 against release 1.3's 295,070 um2 (767.99 x
384.21 um). Its band under the slices is 20.88 um against 33.84 um, and
the pass bus crosses it to every slice. On the narrower top that bus to
slice 0 read -152 ps of setup at global route in a development run, and
the routed top needs a routed setup repair in its ECO with a larger margin
(Vt mix, and run records "Area recovery" and "Pass admission").

The least height for a tapped row band under the slices is 369 um, so the
2:1 outline sets the height. The top routes up to M7, and M8 and M9 carry
power.


Slice port budgets
------------------

Every crossing between the top and a slice has a register at each end. The
slice registers every input at its boundary and drives every output
straight from a flop. The top drives every slice input from a flop and
captures every slice output in a register with no logic in front of it. A
crossing is therefore one full period, shared between the top's wire and
the slice's own path. We give each side of the slice 45% of the period from
the mean clock arrival (391 ps) as its input and output delay, which leaves
the slice 55% (478 ps) for its own part.

The top's share is set by the longest wire. The top logic sits at the
centre of the south strip, and the farthest slice pin lies at the south
west corner of slice 0. That is about 375 um across and 100 um up, so about
480 um of wire. At about 55 ps per 100 um for a repeated M5 to M7 wire at
the slow corner (est.), the wire takes about 265 ps, and with the launching
flop's clock-to-output (about 50 ps) the top's side needs about 315 ps, 36%
of the period. The slice's share covers at most 100 um from its south edge
to the centre channel (about 55 ps), setup, the 26 ps uncertainty and up to
120 ps of skew between a top register and a slice register, about 220 ps
in all. The top's side keeps about 75 ps of margin, and the slice's side
more than 250 ps, which lets the slice place its boundary registers toward
the centre channel.

The plan had the cross-slice select right behind this wire. At the first
placement that path missed setup by 283 ps, and with the capture registers
the worst slice-to-top path has +85 ps (run record "First placement of the
slice and the top").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice port group
     - Direction
     - Delay budget
   * - ``app_*``, ``pass_*``, ``claim_*``, ``rst_n``
     - input
     - 45% (391 ps)
   * - ``done_*``, ``head_group``, ``ready``
     - output
     - 45% (391 ps)
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 40% of 10 ns


Hold margins
------------

Hold is repaired at each level after the clock tree, on the global routes
and once more on the extracted wires after detailed routing: the slice's
routed hold repair and the top's routed ECO. Each repair times its ends
with the flow's own parasitics and port model, and sign-off reads some of
them worse. A repair's margin is therefore the largest loss that a class
of its ends shows from the repair's timing to sign-off, plus 4 ps, the
allowance that set the top's routed ECO margin in release 1.3. The routed
repairs are the last at each level, so the repairs before routing need
cover only the loss up to the extracted wires.

Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the
platform otherwise keeps out of use. One HB4xp67 gives about 30 ps at FF,
as much as three BUFx2, in 0.102 um2 against 0.073 um2 for one BUFx2.

The classes are scan hops, register to register, input ports and SRAM
pins. The loss of a class is measured by ``tools/hold_classes.py`` on one
routed database, at FF in both modes: the worst difference between the
flow's slack at the repair and sign-off's slack at the same end, over the
ends with less than 30 ps of slack in the flow. Nearly all of the loss
arises in the flow's extraction, which leaves out the resistance that
sign-off gives every via cut, and at the ports in the reference register
of the mean clock arrival, which sign-off picks 4.0 ps (top) and 3.2 ps
(slice) earlier (run record "Area recovery").

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Repair
     - Measured loss, largest class
     - Need
     - Margin
   * - Slice, after the tree and on global routes
     - About 3 ps from global route to the extracted wires, at the 95th
       percentile of the ends near the margin (release 1.3)
     - 7 ps
     - 7 ps
   * - Slice, routed repair
     - Registers 4.7 ps, inputs 6.0 ps (release 1.3, routed slice)
     - 8.7 ps, inputs 10.0 ps
     - 9 ps, inputs 10 ps
   * - Top, after the tree and on global routes
     - Not measured
     -
     - 10 ps
   * - Top, routed ECO
     - SRAM pins 10.5 ps (development top at commit e0203ae)
     - 14.5 ps
     - 14 ps

One repair call takes one margin for every end that it times, so where
the classes of a call differ, the largest need serves them all, and the
other classes are repaired beyond their own need:

- In the slice's routed repair the scan hops need 8.1 ps and the SRAM
  pins 8.0 ps, and both get 9 ps. The inputs get 1 ps more than the rest
  from an input delay 1 ps lower in the slice's flow constraints alone,
  which sign-off does not read.
- In the top's ECO the registers need 11.1 ps, the inputs 9.7 ps and the
  scan hops 7.9 ps, and all get 14 ps. The SRAM pins' worst end
  (``u_desc_store.u_desc4`` ``wd_in[10]``) needs 14.5 ps, 0.5 ps more than
  the margin, and sign-off's hold check covers it.
- The top's repairs before routing keep 10 ps without a measurement,
  because the ECO repairs every end again on the extracted wires.

Release 1.3's top lost 12.2 ps on its registers and 10.4 ps on its scan
hops, gathered on ends behind the clocks of ``u_desc_store`` and the
``done_*`` capture flops, which arrive 17 to 29 ps later on sign-off's
wires. The new top loses 7.1 ps on its registers, and its margin follows
the database that it repairs. Sign-off must read no negative hold slack
in either mode at SS and FF at either level, and the flat timing must
read none either, which covers a class that loses more in a later build.


Clocks
------

The core clock runs from the southwest corner along the south strip on M7,
with a double-width rule, and up to a clock pin on the south edge of each
slice. Each slice's Liberty view gives its internal latency, and the top
tree balances its own flops and the descriptor macros to it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - Value
   * - Port to the clock pin of the farthest slice (slice 3)
     - at most 380 ps
   * - Inside a slice, pin to flop
     - at most 220 ps
   * - Insertion delay, planned
     - at most 600 ps
   * - Insertion delay, cap at any flop
     - 650 ps
   * - Skew within a slice
     - 60 ps
   * - Skew across the block
     - 120 ps

The farthest flop is about 1,140 um from the port (the block's width plus
its height), so the M7 trunk is built and timed at the first placement.
Skew and insertion delay are measured flat on extracted parasitics by a
script of our own.

As built, the trunk's nets run on M6 and M7 with double width and
spacing, M7 being vertical only. Inside each slice the clock gates hang on a
net of their own from a second buffer beside the clock pin, one level below
the root, and the registers are balanced to them. At the top, the tree
builder balances on estimated wires, so the routed top gets a clock balance
as the first step of its ECO: every leaf net whose sinks arrive more than
100 ps before the block's latest sink (80 ps for registers that launch
outputs) gets buffers after its driver.

Each SRAM clock pin is driven by its macro's own gate alone (SRAM port
schedule, Macro clocks). The flow finds the pin by query and places the
gate beside it before the tree is built, so the tree builder counts the
gate's delay and balances the macros with the registers through it. Up to
release 1.2 a clock buffer of the macro's own stood in that place.

In the slice the SRAMs' gates hang on a third net, from a buffer beside the
gate root. With all 39 gates on the gate root, the data gate's registers
arrived last, at 229.0 ps at SS against the plan's 220 ps. The slice's
gates and its three root buffers are SLVT like the rest of its tree, which
brought the slice's own tree to 219.7 ps (run record "Power recovery").

With LVT clock trees (release 1.0), insertion measured flat at SS was
609.1 ps, skew 98.0 ps across the block and 28.6 ps in a slice, and the split
above was missed: the slice's own tree took 231.5 ps and the latest slice pin
was reached at 387.0 ps (run record "Clock balance and port hold at the
top"). Both trees are now built from SLVT buffers, and the top's balance
aims at the block's latest sink, a slice's register or one of the top's own
pins. Measured flat at SS in the run of record at 340a7a8 (release 1.1),
insertion is 547.9 ps, skew 73.0 ps across the block and 36.4 ps in a
slice. The slice's own tree takes 215.1 ps and the latest slice pin is
reached at 341.2 ps, so the split is met (run record "Run of record with
SLVT clock trees").

Port budgets count from the mean clock arrival at this block's registers
(``at_mean_arrival`` in the SDC). The mean arrival stands for partner blocks
balanced to the same insertion delay, so insertion delay does not count
against the budgets. Every port register must sit near the mean arrival,
within the port skew that sign-off allows on ASAP7 (5% of the period, or
30 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Budget in ``func``
     - Edge
   * - Arrival (``arr_*``)
     - 435 ps, both directions
     - south
   * - Posted receive (``rcv_*``)
     - 350 ps, both directions
     - south
   * - Result (``res_*``)
     - 390 ps, both directions
     - south
   * - APB (``apb_*``)
     - 4 ns, both directions
     - west
   * - Test in ``shift``
     - 4 ns (40% of 10 ns)
     - west

The outputs of an interface (``arr_ready``, ``rcv_ready`` and the
``res_*`` outputs) are held to that interface's budget, and so is its
input ``res_ready``. Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded
with 5 fF. The setup uncertainty is 26 ps and the hold uncertainty 8 ps.


Power
-----

Static IR drop is at most 3% of the supply per rail. The drops of the two
levels add, so we share the limit out as 1.0% inside a slice and 2.0% at
the top. The top is fed at points 50 um apart on every M9 strap of each
rail, which stand for the chip's bumps. At the top, each slice counts with
the power of its own run, and the top configuration does not override it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power goal
     - ``uxq_slice``
     - ``uxq``
   * - Sign-off's workload at TT, slices included at the top
     - at most 70 mW
     - at most 300 mW
   * - Release 1.2 on that workload
     - 110.4 mW
     - 496.9 mW
   * - Idle
     -
     - at most one fifth of release 1.2's

Idle power is that of the whole block, slices included, with entries in
the queue, both clocks running and no transfer at any port. A check of our
own measures it on the final netlists, against release 1.2's idle power as
the baseline.

The macros' Liberty views charge 1.345 pJ at the clock pin on every rising
and every falling edge, whether the chip enable is set or not. At 1.15 GHz
that is 3.1 mW a macro and 272 mW for the 88 macros, with or without
traffic, more than half of release 1.2's 496.9 mW. Each macro is now
clocked only in the cycles in which its chip enable is set (SRAM port
schedule, Macro clocks), so macro clock power follows the chip enable, and
a block at rest clocks no macro.

Macro power is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power each (est.)
     - Count
     - Total (est.)
   * - ``fakeram_256x64``, read every cycle of a scan
     - 1.8 mW
     - 80
     - 144 mW
   * - ``fakeram7_2048x39``
     - 2.5 mW
     - 8
     - 20 mW

A slice carries 36 mW of macro power (est.).


Test
----

The design is full scan with SDFH flops and clock gating. The clock gates
take SE from ``scan_en``. A gate in front of registers that have a reset is
enabled during reset, so that the synchronous reset reaches every such flop.
The gates of the slice's data registers (receive keys and masks, stamps, key
rows and removal words) keep their functional enable, because those registers
have no reset and are always loaded before they are read.

The SRAM clock gates take SE from ``scan_en`` too. In ``shift`` every gate
passes every edge, so the macros are clocked in every cycle with their pins
driven from flops that are shifting, and their contents are not kept. In
capture, with ``scan_en`` at 0, each gate follows its macro's chip enable as
in functional operation (SRAM port schedule, Macro clocks).

- Each slice has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``),
  declared in its RTL and stitched in its layout.
- Top chain k (0 to 7) runs through slice 0 to slice 3 and then through
  the top's own ``clk`` segment to its port. Slice 3 stands 600 um from
  the scan ports on the west edge, and with the top's segment first the
  path from slice 3 to ``scan_out`` missed its functional-mode budget by
  802 ps (run record "Test controls and scan chains in the flow").
- Chain 8 holds the ``apb_pclk`` domain and lies in the top alone.
- The interrupt's flops are scan flops like every other. ``u_cdc.stall``
  lies in a core chain, and ``u_apb.irq_enable``, the two stages of
  ``u_cdc.u_stall_sync`` and ``u_apb.irq`` lie in chain 8. No clock gate
  stands in front of them, so the synchronizer and the output flop take
  every ``apb_pclk`` edge while the bus is idle.
- No chain mixes clocks, and no chain ends on a synchronizer's first stage.
- With ``test_mode`` at 1 the internal resets come straight from ``rst_n``
  and ``apb_presetn``, so that scan capture controls them.

Chain order
^^^^^^^^^^^

The chains are stitched after global placement and before the clock tree
is built, at both levels. The flops of each clock are cut into wedges of
equal length around the mean of the chains' end points, one wedge a
chain, so that each chain stays in one region of its level. Inside a wedge
the flops are grouped by their clock net before the tree: one group for
each clock gate and one for the ungated tree. Each group is ordered along
a Hilbert curve over the core (a grid of 1,024 by 1,024), so that
neighbours in the chain tend to share a leaf of the tree. From the
chain's start (``scan_in[k]`` in the slice, ``u_slice3/scan_out[k]`` at
the top) the groups are joined nearest end first. The group that holds
the flop nearest the chain's output port comes last, turned so that this
flop ends the chain, because the scan outputs are timed against the core
clock in ``func`` too. A group is split only where a wedge ends. Up to
release 1.3 the chains were stitched by location alone, and many hops
joined two branches that part high in the tree.

Lockup latches
^^^^^^^^^^^^^^

Where a hop inside a level joins two clock-gate groups, a lockup latch
(``DLLx1_ASAP7_75t_L``, named ``scan_lockup_CHAIN_N``) stands in the hop.
Its D pin takes the launching flop's QN net and its Q drives the next
flop's SI. It is transparent while its clock is low, so it holds the
launched bit for the half cycle after the launching edge. The hop then
needs no hold buffer, and the chain keeps its length in shift cycles.

The latch is placed beside the launching flop and clocked from that
flop's own leaf net, so that it sees the launch clock itself. A latch on
another leaf could fail hold at its own input by the skew between the
two leaves. The tree builder would cluster a latch with whatever sinks lie
near it, so the latch's clock pin is left open while the tree is built and
is then connected to the launching flop's leaf. Repair does not touch the
latches. A latch may stand only in a scan hop, launched by a scan flop on
its own clock net and driving nothing but the next scan input. The
floorplan check and the scan shift trace fail on any other latch, and the
scan shift simulation runs through every chain with its latches.

The hops between levels have no latch. There are 32 of them: slice n
into slice n + 1 and slice 3 into the top's segment, for each of the
eight core chains. Their launching flop and its leaf are inside a slice,
so the top cannot clock a latch from that leaf. These hops keep hold
buffers at the top where they need them (design review R2), and so do
the hops from the scan input ports and into the scan output ports.

.. list-table:: Chains of release 1.5
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
   * - ``uxq_slice``
     - 0 to 7, ``clk``
     - 716 and 710
     - 72
   * - ``uxq``
     - 0 to 7, ``clk``
     - 782 and 777
     - 152
   * - ``uxq``
     - 8, ``apb_pclk``
     - 50
     - none

As built, top chain k runs from ``scan_in[k]`` through ``u_slice0`` to
``u_slice3`` and then through the top's own segment to ``scan_out[k]``,
so it shifts through four slice chains and one top chain
(3,646 cycles). The integration
notes give each chain's counts. The latches follow placement: the
development run at commit 7114241 placed 77 in the slice and 166 at the
top, the run of the new outline at 49cc87d placed 72 and 159, and release 1.5's run of record
72 and 152.

Vt mix
------

Flops are LVT. The clock trees of both levels are built from SLVT buffers,
which keep the slice's tree within its 220 ps (run record "Slice clock tree
on SLVT buffers"), and the slice's clock gates are SLVT too. Repair in the
flow takes no SLVT cell, neither for slew and load buffers nor for setup at
placement and after the tree. Only the top's routed ECO swaps cells to SLVT,
in the rounds of its routed setup repair on the paths that miss its margin
of 35 ps, between which late long nets are laid again on faster layers. A
recovery step after routing then swaps SLVT cells back to LVT wherever
every path keeps the step's margin (80 ps in the slice, 35 ps at the top).
The lockup latches are LVT.

Sign-off reads the top's long nets to the end slices slower than the flow's
extraction: 17.1 ps on a slice's append input in release 1.4, and 30.5 ps
with the pass buffer of release 1.5, where swaps alone at a 25 ps margin
left that input at -4.1 ps. The repair therefore aims 35 ps. In the run of
record of release 1.5 this left 4.22% SLVT at the top, with sign-off setup
+20.7 ps (run record "Pass admission").

SLVT must be at most 10% of the cells at each level, clock trees included.
The limit was 35% up to release 1.2, whose top used SLVT in repair and
ended with 29.75% (run record "Release 1.2"). 10,739 of those SLVT cells
were BUFx2 and BUFx3, nearly all of them slew, load and setup repair
buffers, and few lay in the row select or the running oldest, which had
been named as the expected users. In release 1.3's run of record every
SLVT cell of both levels is in the clock network: 295 of 50,842 cells in
the slice (0.58%) and 358 of 46,685 at the top (0.77%), and the recovery
step found two other SLVT cells at the top and swapped both (run record
"Run of record of release 1.3"). In release 1.5's run of record the share
is 0.68% in the slice and 4.22% at the
top.


Memory release
--------------

The 256x128 shape is withdrawn. The technology set-up copies the installed
ASAP7 platform to a folder under ``build/`` without the ``fakeram_256x128``
views, and the flow runs only on that copy. A check holds every other file
of the copy equal to the installed kit and finds no ``fakeram_256x128`` in
any netlist or layout. The keys and stamps that the architecture placed in
256x128 banks now use 256x64 banks at the same latency, which is one read
cycle and an output register before any logic.

The SRAM views are abstract and typical only (0.7 V, 25 C). A read takes
218 ps from the clock and the pins need 50 ps of setup (est.). Timing at SS
takes them as given, with sign-off's 10% derate on instances that have only
a typical view.


RTL freeze
----------

The RTL is frozen from 2026-12-24, as ``rtl/`` stands at the commit that
adds this section. The first full pass through layout and sign-off called
for no RTL change. Both levels route with positive slack, the routed
netlists are proved equal to the RTL, and the open items lie in the layout
and the testbench. A later change to ``rtl/`` needs a reason from a report,
a review finding or a failing test, named in its commit message, and
repeats the runs that the change touches.

The outlines were frozen with it (run record "Sign-off of the frozen
layouts"), and release 1.4 freezes new ones at
commit 49cc87d, derived from 6,137 um2 of standard cells in the slice
routed at commit 7114241 (Floorplan). Utilization is measured on the
routed slice. The locked die-area goals are release 1.3's outlines, as
ceilings.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Release
     - Die
     - Core
     - Utilization
   * - ``uxq_slice``
     - 1.4
     - 178.30 x 183.23 um
     - 177.22 x 182.15 um
     - 63% (62.76% routed)
   * - ``uxq``
     - 1.4
     - 746.82 x 373.41 um
     - 745.74 x 372.33 um
     - no target
   * - ``uxq_slice``
     - 1.0 to 1.3
     - 183.59 x 181.07 um
     - 182.51 x 179.99 um
     - 63% (63.05% routed at the freeze, 63.34% in release 1.3)
   * - ``uxq``
     - 1.0 to 1.3
     - 767.99 x 384.21 um
     - 766.91 x 383.13 um
     - no target

Changes after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 changes the RTL twice.

- The capacity-limit interrupt enters the RTL, the constraints and the
  testbench exactly as release 1.2's patch had them (Capacity-limit
  interrupt). The SRAM clock gates below rebuild both levels from the RTL,
  and release 1.2's ECO applies only to release 1.1's routed top, so the
  interrupt must come from the RTL. Release 1.2 is still built by ``make
  signoff`` at commit 8dc616f.
- Every SRAM wrapper gains its own clock gate (SRAM port schedule, Macro
  clocks), 20 in each slice and 8 at the top, for the power goals (Power).
  By their Liberty views the macros' clock pins took 272 mW of release
  1.2's 496.9 mW, whether or not they made an access, against a goal of
  300 mW for the whole block.

Neither change alters the function of release 1.2. The bench is release
1.2's, held unchanged for release 1.3, so that the power of the gates is
judged on the same workload and tests.

Release 1.4 changes no RTL. It changes the layout alone: the chain order,
the lockup latches, the hold margins and the outlines (Test, Hold margins,
Floorplan), with the bench still locked.

Release 1.5 changes the pass buffer alone: waiting receives enter the lanes
that the decision leaves free, in age order (Pass pipeline). Ports,
registers and the slice are unchanged. The bench gains the re-search
sequences and the resets in an append stream (verification notes, Release
1.5).
