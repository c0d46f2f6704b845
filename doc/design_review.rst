Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. The first table keeps each finding and the second the
cases of a later review of the fixed plan. The third keeps the changes
made to the architecture since, each reviewed in the same way. Runs of the
testbench are named ``test=NAME`` as in the verification notes, and the
models are those of the protocol models document.

The last column gives the latest result of each cover and the commit or
run record it comes from. A bench result comes from sign-off's bench
check (``--only bench``) of both configurations, which runs the top's list
and the slice's list on the RTL. ``test=wrap`` is in neither list and was
run by hand on the top's bench build. ``make model`` runs both protocol
models with every variant.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - 1
     - A removal in the tail group writes back the stamp word the scan read,
       after an append has filled another slot of that group. The new entry
       is lost.
     - high
     - Removals write the word held with the winner. In the tail group, and
       in the group that held the tail at pass start, they write from exact
       copies that appends keep up to date.
     - ``test=review``, ``test=full``, pipeline model
     - pass, bench and ``make model`` (307cfdb)
   * - 2
     - A pass reads the tail row of a drained slice as empty, and an append
       then fills the last slot of that group. The head moves past the new
       entry.
     - high
     - The head never moves past the group of the tail latched at pass
       start.
     - ``test=review``, pipeline model
     - pass, bench and ``make model`` (307cfdb)
   * - 3
     - Overlapping passes read head rows before the previous winners are
       cleared. Receives take stale winners and search again, and a slice
       can owe 2P removal writes, so the pass grows to 280 cycles.
     - high
     - Passes do not overlap. Removals are written between passes from the
       held words, one write per word, so the period is 264 + w, at most 272
       at P = 8.
     - Figure ``pass_cycles`` of ``test=workload``, with all winners of a
       pass in distinct words of one slice (272), pipeline model
     - 272 cycles, bench, and pass, ``make model`` (307cfdb)
   * - 4
     - R1 and R2 both win E1 and R2 must search again. Y, posted later,
       takes E2 in an overlapping pass, although R2 would find E2 on its
       second search.
     - high
     - Every receive that searches again joins the very next pass, and a
       hit commits only if it is older than the lost winner of every older
       receive that searches again.
     - ``test=review``, the message model, and
       ``test_research_sequence`` and
       ``test_younger_receive_waits_for_lost_winner`` in ``tests/model``
     - pass, bench, ``make model`` and ``tests/model`` (307cfdb)
   * - 5
     - With ``res_ready`` low and exactly P free result entries, two passes
       start and 2P results arrive. Some are lost.
     - high
     - A pass reserves P result entries at its start. An entry returns when
       its result leaves or its receive searches again.
     - ``test=review``
     - pass, bench (307cfdb)
   * - 6
     - The oldest groups of a full queue are emptied and traffic stops. The
       head never moves, so the intake stays blocked with free slots.
     - high
     - An idle slice reads its head row and moves the head.
     - ``test=full``
     - pass, bench (307cfdb)
   * - 7
     - One old entry stays while 16,384 later appends come and go. Its slice
       cannot reclaim past it, and the intake stops with almost every slot
       free.
     - high
     - No fix in the block, because a 15-bit stamp orders only 16,384
       appends whatever the allocation. The intake stays stalled until
       firmware acts, and nothing in the block moves entries. STATUS
       reports the state, and firmware evicts the oldest entries one at a
       time with all-ones-mask receives into its own list, which it
       searches before the block (interface specification, Capacity
       limit).
     - ``test=full`` and the long run ``test=wrap`` for the block's part,
       ``test_blocked_state_and_recovery`` and
       ``test_firmware_recovery_keeps_match_order`` in ``tests/model``
     - pass, bench, ``test=wrap`` run by hand and ``tests/model`` (307cfdb)
   * - 8
     - Eight receives with the same key and mask all win the oldest entry.
       One commits per pass, about 4.2 million receives per second.
     - high
     - No change, because each receive keeps one running oldest. The
       interface specification states this rate beside the 33.8 million for
       distinct winners. The overlap that halved it again is gone (finding
       3).
     - Figure ``shared_rate_mps`` of ``test=shared``
     - 4.324 million receives per second, bench (307cfdb)
   * - 9
     - A pending removal is retired at its write-back while its row is still
       in the pipeline without a mask. The entry is matched twice.
     - high
     - Every mask of a row is computed at its read and travels with the row.
       Removals do not wait across passes.
     - Pipeline model, and any run, where a double match shows as a wrong
       result
     - pass, ``make model`` and bench (307cfdb)
   * - 10
     - ``rst_n`` falls in a cycle with ``arr_valid`` and ``arr_ready`` high.
       The parser sees the append accepted while the intake is cleared.
       Flops behind a closed clock gate miss the synchronous reset.
     - medium
     - Ready and valid outputs are registered and reset first, after a
       synchronous assertion (second-review case 4, which replaced the
       asynchronously asserted gating). They stay low until every slice is
       out of reset. Clock gates in front of registers with a reset are enabled
       during reset.
     - ``test=reset``
     - pass, bench (307cfdb)
   * - 11
     - With the port flops at the block's insertion delay (530 ps or more),
       ``arr_ready`` misses its 435 ps budget by about 250 ps.
     - high
     - Port budgets count from the mean clock arrival
       (``at_mean_arrival``), which stands for partner blocks balanced to
       ours. The insertion plan is 600 ps, with the M7 trunk built first.
     - Sign-off port items in ``func``, and the insertion delay and skew
       check of the clock tree (``flow/checks/clock_tree.tcl``)
     - pass at sign-off (slack 36 of 36, clocks 16 of 16, 530.5 ps latency,
       69.7 ps skew, port skew 41.8 ps) in the run record "Run of record
       with SLVT clock trees" (340a7a8). The clock tree checks passed there,
       the plan's split included, and the flat insertion was 547.9 ps.
   * - 12
     - A one-cycle post-order commit chains P decisions after the age
       compares, about 950 ps against 720 ps.
     - medium
     - The plan split the commit over two cycles. It now takes one, with
       the decision written without a chain over the receives (change 1
       below), and the freed cycle went to the capture registers.
     - Placed timing at SS (run record "First placement of the slice and
       the top"), figure ``latency_cycles`` of ``test=workload``
     - 271 cycles, bench (307cfdb and at sign-off in 340a7a8). Placed timing
       not rerun. The routed top has +24.4 ps of setup slack at SS (run
       record "Run of record with SLVT clock trees", 340a7a8)
   * - 13
     - Within a slice, slot order already gives age order, so the age matrix
       and the wrap-aware running compare could go.
     - low
     - Kept, because the requirements fix a wrap-aware stamp compare for the
       running oldest.
     - None needed
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - 1
     - The all-ones receive that recovers a blocked intake returns only the
       descriptor. The evicted message's key is lost, so the firmware cannot
       match or re-queue that message from the block alone.
     - medium
     - The key is read from the full header that the packet parser must
       store with the payload, at the descriptor (integration notes).
       Firmware keeps each evicted key and descriptor in its own list and
       searches it before it posts a receive. It posts no other receive
       while an eviction's result is outstanding, or a receive can take a
       newer entry with the same key. The block still returns only the
       descriptor, nothing in it moves entries, and its intake stays
       stalled until firmware acts.
     - ``test=full`` (eviction returns the descriptor only), and
       ``test_firmware_recovery_keeps_match_order`` and
       ``test_eviction_race_breaks_match_order`` (the race with the rule
       broken) in ``tests/model``
     - pass, bench and ``tests/model`` (307cfdb)
   * - 2
     - The top's IR analysis needs the power drawn inside each slice. A
       figure given in the top configuration would replace it and misstate
       the drop that the two levels share.
     - medium
     - Sign-off takes each hardened slice's power from its own run, and the
       top configuration does not override it. The top's drop analysis
       gives each slice copy the slice run's 110.07 mW, drawn at the copy's
       own supply pins.
     - Top IR analysis at sign-off on the final top (run record Top power
       grid, section Slice load at the top), with 1.867% on VDD and 1.704%
       on VSS against 2.0%
     - pass, 1.87% on VDD and 1.71% on VSS at sign-off (run record "Run of
       record with SLVT clock trees", 340a7a8)
   * - 3
     - In a full slice the tail group and the head group are the same
       physical group, one lap apart. A winner matched to the tail copy by
       slot alone writes its removal from the wrong copy.
     - high
     - Winners are matched to the copies by pointer with the lap bit.
     - ``test=full``
     - pass, bench (307cfdb)
   * - 4
     - ``rst_n`` falls within a cycle of a handshake. An output that drops
       asynchronously gives the partner and the block different views of
       whether the transfer took place.
     - high
     - The reset asserts synchronously, and the ready and valid outputs come
       from registers that reset first, so a port never changes within a
       cycle. Transfers completed before ready fell are discarded, as the
       interface specification states.
     - ``test=reset`` (its first part sweeps a reset over each cycle of a transfer between the clocks)
     - pass, bench (307cfdb)

Changes since the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - 1
     - The path from the slices' running registers through the cross-slice
       select to its registers, with the long wire from the slice pins and
       the all-pairs select in one cycle, missed setup by 283 ps at the
       first placement.
     - high
     - Every slice output is captured in a register at the top, and the
       select and winner mux take the next cycle. The commit takes one
       cycle in a form without a chain, so the latency is 271 cycles.
     - Placed timing (run record "First placement of the slice and the
       top", +85 ps on that crossing), figures ``latency_cycles`` (271) and
       ``pass_cycles`` (272) of ``test=workload``
     - 271 and 272 cycles, bench (307cfdb and at sign-off in 340a7a8).
       Placed timing not rerun. The routed top has +24.4 ps of setup slack
       at SS (run record "Run of record with SLVT clock trees", 340a7a8)
   * - 2
     - The head passes an emptied group at the claim, before that group's
       removal write. An append refills the group while appends hold the
       port, and the late removal write erases the new entries.
     - high
     - The slice drops a pending removal write when an append starts that
       group again.
     - Open. ``test=rows`` builds the event sequence of the pipeline
       model's counterexample at full size, and it passes, but it also
       passes with the drop taken out of the RTL. At P = 8 the top holds
       its copy of the slice heads until the pass's descriptors are read,
       which delays the append past the last removal write, so the drop is
       not reached. The pipeline model's ``pipeline_drop_refilled_write``
       variant is the only check that fails without it.
     - open. ``test=rows`` passes, bench (307cfdb), and the
       ``pipeline_drop_refilled_write`` variant fails as expected,
       ``make model`` (307cfdb)


Review of functional ECO 1
--------------------------

The capacity-limit interrupt of release 1.2 (design specification,
Capacity-limit interrupt) was reviewed against the requirements and its plan. The
findings below are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - E1
     - Firmware writes 1 to 0x024 and reads it back. Cells taken from a
       resynthesis cannot change the released decoder, so the ECO netlist
       still answers with PSLVERR and has no read path for the new
       register.
     - high
     - The layout change is a netlist patch on the released top: new
       cells, and one inserted gate at each released net that must change
       (an AND at the PSLVERR net, an OR at the PRDATA[0] net). The patched
       netlist is proved equal to the patched RTL.
     - ``make equivalence-irq`` and sign-off's ``equiv`` on the ECO
       netlist, and ``test=registers`` (read-back, PRDATA of a write,
       PSLVERR at 0x024 to 0x03C) on the ECO netlist in sign-off's
       ``gatesim``
     - pass: equivalence and sign-off's ``equiv`` and ``gatesim`` of the ECO, release 1.2 run of record (cffccfd)
   * - E2
     - A new synchronizer flop is hung on a leaf below the clock gate of an
       APB register. BLOCKED rises while the bus is idle, the flop is not
       clocked, and ``apb_irq`` stays 0 until some access.
     - high
     - Every new flop is clocked from a leaf of its own clock's tree that no
       clock gate feeds, found by walking the tree from the clock port
       through buffers alone.
     - ``test=full``: the term rises with the APB bus idle after the
       IRQ_ENABLE write, and ``apb_irq`` must rise within its bound; on the
       ECO netlist in ``gatesim``
     - pass, ``gatesim`` on the ECO netlist, release 1.2 run of record (cffccfd)
   * - E3
     - The routed top has every free site filled, so the new cells cannot
       be legalized. Removing the fill makes the frozen comparison fail on
       released instances.
     - medium
     - Fill is taken out only in a window around the new cells and placed
       again after legalization, with every released cell locked. The
       frozen comparison's placement item leaves fill out, so fill needs no
       listed exception (a first run that listed it failed on names that
       matched no change), and fill does not count as cells added.
     - Sign-off's ``frozen`` and ``placement`` checks on the ECO database
     - pass: ``frozen`` 0 changes to outline, placement and pins, 167 cells added, 0 moved; ``placement`` pass (cffccfd)
   * - E4
     - A full queue drains in arrival order with a parser backlog. Each
       slice reads as blocked after its oldest removal until its head group
       empties, so the interrupt fires in ordinary traffic and firmware
       evicts the entries that the next receives would match.
     - medium
     - The stall term also needs LIVE at most 15,360 (16,384 less 1,024),
       derived in the design specification.
     - ``test=commit``: 64 oldest entries removed in arrival order with 64
       appends waiting, BLOCKED seen, ``apb_irq`` 0 throughout;
       ``test=full``: the term at LIVE 15,361 and 15,360
     - pass, bench and ``gatesim`` (cffccfd)
   * - E5
     - Firmware clears CTRL.ENABLE with the interrupt enabled in the
       blocked state. No eviction can enter, the state cannot end, and the
       level interrupt calls its handler again without end.
     - medium
     - The output flop's input includes CTRL.ENABLE, so the interrupt is
       held low while the engine is disabled.
     - ``test=full``: ENABLE cleared and set again in the blocked state,
       ``apb_irq`` checked at the next edge
     - pass, bench and ``gatesim`` (cffccfd)

Review of the power recovery
----------------------------

The power recovery of release 1.3 (design specification, SRAM port
schedule, Macro clocks) was reviewed against the requirements and the plan,
for ordinary operation, limits, mode changes and the budgets. The findings
below are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - P1
     - The gate's enable is a register of the chip enable. In the slice the
       chip enables are the port schedule's decode, so an append in slice
       0's input register in cycle t needs its macro clocked at the end of
       cycle t, while the registered copy is still 0. The edge is gated
       away and the key is lost, and so are the first removal write and the
       head row's read in cycle 3. Registering every macro pin instead adds
       a cycle to the pass loop: 273 cycles at w = 8 and 33.70 million
       receives per second.
     - high
     - Each gate's enable is the signal at its macro's chip enable pin: a
       register at the top, the decode in the slice. The decode is timed by
       the gate's clock-gating check, against a gate clock that arrives
       about one gate delay before the macro's.
     - The unchanged bench on the RTL and on the final netlists of both
       levels (a lost append, removal or scan read changes a result), and
       sign-off's gating setup and hold at every corner
     - pass: ``bench`` 16 of 16 and 14 of 14 on the RTL, ``gatesim`` 24
       of 24 on the top's final netlist and 22 of 22 on the slice's,
       ``slack`` 36 of 36 at both levels with the gates' enables among its
       ends, run of record of release 1.3 (56da34c)
   * - P2
     - With a gate in each macro branch, each macro clock arrives about
       34 ps later. At the top the latest sink moves from 547.9 to about
       582 ps, and the top's own skew reaches about 122 ps unless the
       balance step lifts the early leaves after the gates are placed.
     - low
     - The gates are placed at their macros' clock pins before the tree is
       built, so the tree builder balances through them, and the top's
       balance step runs after them on the routed top, aimed at the latest
       sink as in release 1.1.
     - The own insertion and skew checks per level and flat, and sign-off's
       clock checks
     - pass: slice tree 219.7 ps at SS (plan 220), latest slice pin
       302.0 ps (plan 380), flat insertion 509.9 ps and block skew 66.6 ps
       at SS, sign-off ``clocks`` 10 of 10 and 16 of 16, run of record of
       release 1.3 (56da34c)

Review of the area recovery
---------------------------

The area recovery of release 1.4 (design specification, Test, Hold
margins and Floorplan) was reviewed against the requirements and the plan,
at limits, errors and mode changes: shift, functional and capture, chain
ends, hops between levels, latch paths at SS and FF, margins by class, and
the outline against the floorplan's fixed parts. The review found the
lockup latch's timing sound in both modes (half of the 10 ns shift period,
435 ps in ``func``, and at least half a cycle of hold at FF), and capture
and the return to shift sound through latches on gated leaves. R1, R2, R4
and R5 are fixed in the plan, and R3 is not a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 26 18 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Last result
   * - R1
     - The receive inputs lose 9.4 ps of hold from the routed flow to
       sign-off. Repaired to their loss alone, and every other end to the
       extraction gap plus an unstated few ps, they read about 0 ps of hold
       in sign-off at the top, or less where the loss was measured at an
       earlier stage.
     - medium
     - A repair's margin is the largest measured loss of its classes from
       the repair's timing to sign-off, plus 4 ps: 7 ps and 9 ps in the
       slice (inputs 10 ps by a flow-only offset), 10 ps and 14 ps at the
       top. The top's routed ECO stays its last hold repair, and the slice
       gets a routed hold repair of its own.
     - Sign-off hold at SS and FF in ``func`` and ``shift`` at both levels,
       ``make flat-timing``, and the table of loss and margin by class in
       run record "Area recovery"
     - Sign-off hold +5.9 ps and
       +7.0 ps, flat +8.4 ps, run of
       record of release 1.5 (fc5b39b); +5.9 ps, +8.1 ps and +8.0 ps in
       release 1.4's (cf80844). Development runs: slice +5.9 ps
       (49cc87d), top +8.1 ps (e0203ae)
   * - R2
     - Top chain k runs through slices 0 to 3 and then the top's segment.
       On the hop from slice n into slice n + 1 the launching flop and its
       leaf are inside the slice, so the top cannot clock a lockup latch
       from that leaf. A latch on a top leaf that arrives 20 ps after
       slice n's leaf, within the 120 ps skew cap, fails hold at its own
       input.
     - medium
     - The 32 hops between levels have no latch and keep hold buffers at
       the top where they need them. The specification gives the chain
       order as built.
     - Sign-off hold in ``shift`` at the top, ``make flat-timing`` in
       ``shift`` at FF, ``make scan-shift-uxq``, and the hop table in run
       record "Area recovery"
     - Top hold in ``shift`` +32.8 ps at SS and +7.0 ps at FF, flat +8.4 ps, scan shift
       PASS, 29,189 flops and 440 latches on 9 chains, run of record of
       release 1.5 (fc5b39b); 447 latches in release 1.4's (cf80844). Hops
       between levels and at the scan ports: 50, 9 buffered, worst
       +17.3 ps in ``shift`` at FF (49cc87d)
   * - R3
     - The SLVT cap is a share of cells, so removing hold buffers raises
       the share with the same SLVT cells. The review took the top to
       have about 25,000 cells.
     - none
     - Not a fault. Release 1.3's top has 46,685 placed cells with 0.77%
       SLVT and the slice 50,842 with 0.58%, so the cut takes the shares
       to about 0.9% and 0.6%, against 10%.
     - ``make vt-share-uxq_slice`` and ``make vt-share-uxq``
     - 0.68% and 4.22%, run of record of release 1.5 (fc5b39b); 4.24% at
       the top in release 1.4's (cf80844). The top's share rose from 0.77%
       because its routed ECO swaps to SLVT the paths under its setup
       margin (design specification, Vt mix)
   * - R4
     - The outline joined the locked limits at the RTL freeze. A smaller
       die could fail a locked outline, and the locked files cannot be
       changed.
     - low
     - The locked die-area goals are ceilings (release 1.3's outlines), so
       a smaller die meets them. The new outline is frozen with the cell
       area and commit it comes from (6,137 um2, 7114241). The hold-buffer
       bar is the project's own check, not a locked entry.
     - Sign-off's ``die_area_um2`` goal at both levels, and
       ``make utilization-uxq_slice``
     - Dies 32,669 and 278,873 um2 against 33,242 and 295,070 um2,
       sign-off goals PASS at both levels, slice
       utilization 62.76%, runs of record of releases 1.4 (cf80844) and
       1.5 (fc5b39b)
   * - R5
     - The estimate did not net the latches' area out of the saving. The
       review also took the top's height to be fixed by the slice and the
       strip, but the least height is about 367 um, under the 2:1 height,
       so the height follows the width.
     - low
     - Estimates corrected: about 310 um2 saved in a slice after the
       latches, 495 um2 of core, 2.7 um of slice width, 11 um of top width,
       and about 286,500 um2 for the top.
     - The outline generator's figures, and the outline tables of the
       specification and the README
     - The generator at 49cc87d: slice 5.29 um narrower and 2.16 um taller
       (one step of the macro grid), top 21.17 um narrower, 278,873 um2
