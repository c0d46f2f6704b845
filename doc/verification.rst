Verification
============

The testbench ``uxq_tb`` drives the block ``uxq`` at its ports and checks
every output against the interface specification. It keeps its own model of
the expected outcome, a sequential reference written in SystemVerilog, and
reads no signal inside the design. The design stands once, as ``dut``, with
no parameter override. The bench builds in Verilator (``--binary
--timing``) and in the four-state simulator listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tb/uxq_tb.sv``
     - Top module ``uxq_tb``: clocks, sources and sink, port and register
       checks, the APB master and the tests
   * - ``tb/uxq_reference.sv``
     - Package ``uxq_reference_pkg`` with the class ``uxq_reference``: the
       sequential reference and the occupancy of each slice
   * - ``tb/models/``
     - Plain-write models of the two SRAM macros and of the kit's clock
       gate, for runs outside sign-off


Testbench
---------

Clocks and stimulus
^^^^^^^^^^^^^^^^^^^

``clk`` takes its period from ``+period_ns``, which sign-off appends to
every run, and ``apb_pclk`` runs at 10 ns (``+apb_period_ns`` changes it).
Clock edges are placed from absolute times, so the mean period is exact at
0.8695 ns although a half period is not a whole picosecond.

Each test is selected by ``+test=NAME`` and seeded by ``+seed=N``. The
bench draws its traffic from a generator of its own, so a seed gives the
same traffic in every simulator and under any ``+verilator+seed``.

- The arrival source offers appends from a queue, at most one every two
  cycles or back to back, with random idle cycles and random withdrawal of
  an offer (the interface allows a source to drop valid).
- The receive source does the same for receives. IDs are unique among the
  receives in the block, so results can be matched by ``res_id``.
- The result sink holds ``res_ready`` at 1, stalls at random, or holds it
  at 0 for several passes.
- Inputs change a quarter period after the rising edge, so no clock-gate or
  clock-tree delta of a netlist can race with them. Data inputs are driven
  unknown while their valid is 0.

Reference model
^^^^^^^^^^^^^^^

At every rising edge the monitor takes the transfers of that edge in the
order result, receive, append, which makes an append of the same edge later
than the receive, as the interface specification requires.

- An append adds an entry to the reference. The reference also counts the
  appends of each slice (append n goes to slice n mod 4) and keeps the
  oldest live entry of each slice. From these it derives the head that each
  slice settles on, and FULL, BLOCKED, LIVE and IDLE.
- A receive walks the live entries from the oldest, removes the first one
  with ``((key ^ rcv_key) & ~rcv_mask) == 0`` and records the expected
  result under its ID: hit and descriptor, or a miss with descriptor 0.
- A result must carry an ID that is in the block, and must equal the
  recorded result. Every accepted receive must produce exactly one result
  before the end of the run.

Checks at the ports
^^^^^^^^^^^^^^^^^^^

These hold at every rising ``clk`` edge once the core is out of reset:

- ``arr_ready``, ``rcv_ready`` and ``res_valid`` are known, and the result
  fields are known while ``res_valid`` is 1.
- Once ``res_valid`` is 1 it stays 1, with ``res_id``, ``res_hit`` and
  ``res_desc`` unchanged, until the transfer.
- A miss carries ``res_desc`` 0.
- An append is never accepted while the reference reports the slice in
  turn full. The reference removes an entry at the receive's transfer, before
  the block does, so its head never lags the block's.
- From the fifth ``clk`` edge after the ``apb_pclk`` edge that completes a
  CTRL write of 0, ``arr_ready`` and ``rcv_ready`` are 0 until two edges
  after a write of 1 or an APB reset.
- Where no two receives can share an entry (the workload backlog, exact
  keys of distinct entries), results leave in acceptance order.

Liveness is checked by bounds on every wait: queued appends must be taken
and every result must leave within a limit that suits the test, and a
watchdog ends every run with BENCH FAIL.

Registers
^^^^^^^^^

The APB master follows AMBA APB with wait states. Every access is checked
when it completes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Check
   * - ID, CTRL
     - No wait state, PSLVERR 0, ID 0x5558_0001, CTRL equal to the bench's
       own ENABLE
   * - Write to STATUS, LIVE or a counter
     - No wait state, PSLVERR 0, value unchanged on the next read
   * - Read of a core value
     - 1 to 7 wait states, PSLVERR 0, reserved STATUS bits 0, LIVE at most
       16,384
   * - APPENDS, RECEIVES, HITS, MISSES
     - Between the bench's counts at the start and at the end of the access
   * - RESEARCHES
     - Never below the previous read within one core reset
   * - STATUS.IDLE
     - 0 while a receive stays in the block through the access, 1 when none
       is in it and none arrives
   * - Offset above 0x020, or ``apb_paddr[1:0]`` not 0
     - No wait state, PSLVERR 1, PRDATA 0, and no effect on CTRL
   * - Any cycle that does not complete an access
     - PSLVERR 0

LIVE, FULL and BLOCKED can lag the ports. At a quiet point the bench reads
STATUS and LIVE until they equal the reference, and fails if they do not by
8,192 cycles after the last transfer. It then reads every counter and
compares it with its own count.

Resets
^^^^^^

The bench asserts a reset away from both clocks' edges and releases
``rst_n`` at a falling ``clk`` edge. The minimum lengths are those of the
interface specification: ``rst_n`` for the longer of 32 ``clk`` and 4
``apb_pclk`` cycles (40 ns, held to the next falling ``clk`` edge, which
gives 46 to 47 ``clk`` cycles at the nominal clocks), and ``apb_presetn``
for 4 ``apb_pclk`` cycles.

- From the fourth rising ``clk`` edge after ``rst_n`` falls until the third
  after it rises, ``arr_ready``, ``rcv_ready`` and ``res_valid`` must be 0.
  The transfers of the three edges before are taken, then the reference,
  the expected results and the counts are cleared.
- ``arr_ready`` and ``rcv_ready`` must both be seen at 1 within 16 cycles of
  the release. The sources keep offering through the reset, so the first
  transfer takes place in the first cycle that ready allows.
- From the fourth ``apb_pclk`` edge after ``apb_presetn`` falls until the
  second after it rises, ``apb_pready`` must be 0. The master drops its
  access in reset, and an access queued in reset starts in the first
  ``apb_pclk`` cycle after it. CTRL reads 1 afterwards.
- A core-value read that overlaps a core reset, or starts within 4
  ``apb_pclk`` cycles of its release, may end with PSLVERR 1 and PRDATA 0 or
  with a value. A read that starts well inside a core reset must end with
  PSLVERR 1.

Three runs start from random register and memory contents
(``+verilator+rand+reset+2``), with both resets asserted from time 0 at
their minimum length. No output is judged before the reset has acted.


Runs
----

The sign-off list has nine runs. Cycles are counted on ``clk``, and the
times are Verilator's processor time for each run on the RTL in the bench
check, 25.2 s in all. They vary by about a third with the load of the
machine, and reached 38.6 s in all on a busy machine.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 8 8

   * - Run
     - Content
     - Review finding or case
     - Cycles
     - Time (s)
   * - ``+test=workload +seed=1``
     - Fill to 16,384 entries with distinct keys at one append every two
       cycles, which must take at most 32,868 cycles. One receive into the
       idle engine on the full queue, then a backlog of 193 receives whose
       winners lie in distinct stamp words of slice 0. Figures
       ``latency_cycles``, ``pass_cycles``, ``receive_rate_mps``.
       RESEARCHES must not rise.
     - 3, 12
     - 41,000
     - 2.1
   * - ``+test=shared +seed=2``
     - A pilot receive, then 2P identical wildcard receives that share their
       oldest match. Figure ``shared_rate_mps``. RESEARCHES must rise by the
       sum of min(P, r) - 1 over r = 1 to 2P, since each pass holds as many
       waiting receives as fit and commits one.
     - 8
     - 7,000
     - 0.8
   * - ``+test=random +seed=3``
     - Twenty rounds of mixed traffic over a small key space with exact,
       tag, source, context, low-bit and all-ones masks. Random gaps,
       withdrawn offers and stalls on every port, ENABLE off in mid-traffic,
       counter reads during traffic, register checks at quiet points.
     - 9
     - 34,000
     - 2.9
   * - ``+test=random +seed=4 +verilator+rand+reset+2``
     - The same from a random start state.
     - 9
     - 34,000
     - 2.7
   * - ``+test=review +seed=5``
     - Append and matching receive on the same edge, and a receive accepted
       before its append. Removal of the newest entry of every slice while
       appends fill the same group, at random offsets in the pass. Append
       into a drained slice whose tail group was read empty, at eight
       offsets from 1 to 270 cycles into the pass. The R1, R2, Y sequence in
       three variants, with RESEARCHES rising by exactly 3, 2 and 1.
       ``res_ready`` held at 0 for six passes with STATUS.IDLE read 0, then
       90% stalls.
     - 1, 2, 4, 5
     - 41,000
     - 3.1
   * - ``+test=full +seed=6``
     - Back-to-back fill to 16,384 entries with one more append waiting.
       One removal in the head group of every slice, which blocks the
       queue: STATUS shows FULL and BLOCKED for all slices. All-ones
       receives evict the oldest entries until the waiting append is taken
       (nine evictions), and the next appends land in the physical group of
       the old head group, one lap on. Newest entries removed while appends
       fill their group on the full queue. Sixteen head groups emptied, 2,000
       idle cycles, then 48 appends. Wildcards over the full queue, with ring
       wrap in every slice. Then the stamp-order cases below.
     - 1, 6, 7; case 1, case 3
     - 111,000
     - 7.5
   * - ``+test=reset +seed=8 +verilator+rand+reset+2``
     - Both resets from time 0. Four rounds of ``rst_n`` alone,
       ``apb_presetn`` alone and both, each asserted in a cycle with a
       transfer on the three data ports and a completing APB access. A core
       reset with results waiting on ``res_ready``, a core-value read at the
       release, ENABLE kept through a core reset and restored by the APB
       reset, an access offered during the APB reset, and both resets
       together. Counters checked after each group. Last, a core reset
       inside a back-to-back fill, then 16,384 appends without a removal:
       STATUS must read FULL in every slice and BLOCKED in none, and LIVE
       16,384.
     - 10; case 4
     - 38,000
     - 3.1
   * - ``+test=crossing +seed=9 +verilator+rand+reset+2``
     - A read of APPENDS, with ``rst_n`` asserted in each ``clk`` cycle of
       the read and ``apb_presetn`` or both in each half ``apb_pclk``
       cycle. After each reset the next core-value read must return the
       exact count.
     - case 4
     - 32,000
     - 1.7
   * - ``+test=registers +seed=10``
     - Reset values, writes to every read-only register, CTRL bits, the
       unmapped and unaligned offsets (every single address bit above 5,
       aliases of CTRL), back-to-back core-value reads, counters read during
       and after traffic, ENABLE written 0 and 1 in mid-traffic with results
       still leaving, and one search again counted in RESEARCHES. Last,
       ``test_mode`` at 1 with both resets high: ID, CTRL, a core-value read
       and an append with its receive behave as in functional operation.
     - none
     - 20,000
     - 1.4

Stamp order
^^^^^^^^^^^

The choice of the oldest match rests on wrap-aware compares of 15-bit
stamps in three places: between the sixteen columns of a row, between a
row's winner and the running winner of the pass, and between the slices.
The commit compares the winners of a pass in the same way. A compare that
is wrong in one bit shows only for two candidates whose stamps first differ
in that bit, so the full-queue run places its matches at chosen distances.
After its fill, append n holds stamp n and sits at position n / 4 of slice
n mod 4, and its key carries the position in the source field and n in the
tag.

- Pairs. For every slice, every position bit from 0 to 11 and every lane of
  a pass, one receive leaves the tag and that one source bit open, so it
  matches exactly two live entries whose stamps differ in a single bit,
  from bit 2 to bit 13. It must take the older. Below bit 4 both lie in one row, above it
  in different rows. The lower bits of the pair are random.
- Rows. Two whole rows of every slice are drained oldest first, one entry
  of each row per pass, so that every pair of columns of a row meets with
  the older one as the row's candidate.
- Open bits. 128 receives leave one to four random source bits open, so up
  to sixteen entries compete within a row or across rows.
- Commit. In 40 passes, lanes d - 1 and d take the same entry (d from 1 to
  P - 2 in turn), so lane d searches again. Every later lane takes an entry
  whose stamp first differs from the shared one in a chosen bit from 0 to
  14, which changes from lane to lane and pass to pass. Below that bit the
  stamp is random, or one step the other way, so that the low bits disagree
  with the deciding bit. Bit 14 pairs an entry of the fill with one appended
  after it, which crosses the half of the stamp range. RESEARCHES must rise
  by exactly 1 plus the number of later lanes with a younger entry.
- Kept lanes. In 16 passes the two top lanes match an entry E1 and a
  younger entry W of one slice, and both lose E1 to the lane below them.
  They search again and stay in their lanes for the next pass, where they
  are older than the receives admitted into the lower lanes and both take
  W. Each lower lane must then search again exactly when its winner is
  younger than W, so RESEARCHES must rise by 3 plus that number.

The stamp wrap itself needs 32,768 appends and 16,384 removals at eight per
pass, so only the long run below reaches it.

Findings 11, 12 and 13 and second-review case 2 concern timing, power or a
choice kept, and have no bench run. Finding 9 has no run of its own: an
entry matched twice shows as a wrong result in any run.

Long run
^^^^^^^^

``+test=wrap +seed=7`` is not in the list. It keeps one entry while 16,383
later appends come and go, reads STATUS with BLOCKED set and LIVE at 1,
evicts with one all-ones receive, then refills the queue past the stamp wrap
(32,784 appends in all) and sends wildcard receives whose matches straddle
the wrap. Every slice's ring wraps twice. The removals alone need 2,048
passes, so the run takes 580,000 cycles, about 19 s on its own, which would
double the time of the list and exceed the limits of the gate-level runs.


Figures
-------

The bench sees only the ports, so we derive each figure from transfer
edges. The bench counts rising ``clk`` edges and stamps every result
transfer with its edge number and its time.

- ``latency_cycles``: edges from the receive's transfer to its result's
  transfer, for the single receive into the idle engine on the full queue,
  with ``res_ready`` at 1 and no append for 400 cycles before.
- ``pass_cycles``: with ``res_ready`` at 1, the results of one pass leave on
  consecutive edges at a fixed distance from the pass start. The bench
  splits the backlog's results into groups wherever two results lie more
  than 32 edges apart, and takes the distance between the first results of
  consecutive groups as a pass period. The figure is the largest. Every
  group but the first (a lone receive into the idle engine) and the last
  must hold P results.
- ``receive_rate_mps``: the results of the second to the last but one
  group, divided by the time from the first result of the second group to
  the first result of the last, in microseconds of bench time at the
  applied period.
- ``shared_rate_mps``: 2P - 1 divided by the time from the first to the last
  result of the shared batch.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 32

   * - Figure
     - Goal
     - RTL
     - Run
   * - ``latency_cycles``
     - at most 272
     - 271
     - ``test=workload,seed=1``
   * - ``pass_cycles``
     - at most 272
     - 272
     - ``test=workload,seed=1``
   * - ``receive_rate_mps``
     - at least 33.8
     - 33.826
     - ``test=workload,seed=1``
   * - ``shared_rate_mps``
     - none (4.2 planned)
     - 4.324
     - ``test=shared,seed=2``

The RTL figures are those of the last bench check. The pass period meets
its goal with no cycle to spare, and the receive rate follows from it (8
receives in 272 cycles of 0.8695 ns). The passes of the backlog lie 266 to
272 cycles apart, the shorter figure for the first pass, whose single
winner needs one removal write.


Results and gaps
----------------

Every run of the list passes on the RTL in Verilator. The workload,
registers, reset and crossing runs also passed in the four-state simulator,
from unknown register contents, before the stamp-order cases, the test-mode
accesses and the fill after a reset were added, and have not been repeated
there since. We first debugged the bench against a behavioural stand-in of
``uxq``, and it failed as expected when the stand-in kept removed entries
valid, ignored ENABLE, answered an unmapped offset without PSLVERR, or
miscounted HITS.

Over the nine runs as they stood before those additions, sign-off's
coverage check reached 99.9% of the RTL's lines and 98.5% of its branches.
It has not been repeated since.

Mutants
^^^^^^^

Sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/uxq.toml --only mutants``). The pair, commit,
kept-lane and test-mode cases were each seen to fail with one of the
earlier survivors switched on. The rows, the open bits and the fill after a
reset caught none of this draw.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - All modules
     - Control logic
     - Required
   * - Before the stamp-order cases
     - 18 of 30 (60%)
     - 15 of 20 (75%)
     - 85% and 70%
   * - With them
     - 23 of 30 (76.7%)
     - 16 of 20 (80%)
     - 85% and 70%

The second row comes from the RTL as it stood when the bench was last
changed, so a few mutants were drawn at other lines. The full-queue run
catches the commit and running-compare mutants, and the registers run the
raw reset path that ``test_mode`` selects. The control figure passes and
the figure over all modules does not. Of the eleven survivors, only two can
change what the ports show:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Survivor
     - Why no run catches it
   * - ``uxq_commit``: equality of stamp bit 3 between lanes 1 and 4 ignored
     - Reachable. Lane 1 must repeat lane 0's winner while lane 4 takes an
       entry that is younger in bit 3, equal in bit 2 and older in bits 1
       and 0. The commit cases give that about one chance in ten per seed.
   * - ``uxq_running``: bit compare of slice 0, lane 7, forced towards
       "older" (control)
     - Reachable only when the running winner and a later hit of the pass
       lie almost 16,384 stamps apart, the older one in the lower half of
       the stamp range. That needs a match on the oldest entry of a slice
       and on one appended nearly a full ring later. No run builds it.
   * - ``uxq_intake``: bit 7 of the upper half of RECEIVES
     - Needs 65,536 receives, about 2.2 million cycles at eight receives a
       pass.
   * - ``uxq_cdc``: capture no longer held by the acknowledge
     - The value is taken again in every ``clk`` cycle while the request is
       high. A read still returns the value of one ``clk`` edge within the
       access, which is all that the ports can show. The crossings check
       has to find this one.
   * - ``uxq_slice_port``: queued removal write of lane 0 in slice 0 dropped
       when an append takes the port
     - The write is queued only when an append takes the claim cycle, and
       goes out in the next cycle. A slice takes at most one append in four
       cycles, so that cycle is always free.
   * - ``uxq_select``: bit 1 of slice 1's stamp forced to 0
     - Every stamp of slice 1 has bit 1 at 0.
   * - ``uxq_age_matrix``: stamp bit 2 compare of columns 2 and 15 in
       slice 0
     - The two columns first differ in stamp bit 5, in one lap and across
       laps, so bit 2 never decides between them.
   * - ``uxq_slice_scan`` and ``uxq_slice_port``: idle head reads never
       start (three mutants, two in control logic)
     - After every claim the head already stands at the first occupied
       group, or at the tail group of the pass, so an idle read never moves
       it. Without idle reads a pass can start a few cycles earlier, which
       the interface's bounds allow.
   * - ``uxq_intake``: reset of the per-slice live step lost (control)
     - The step is rebuilt from the append and removal strobes, which the
       reset clears in its first cycle, long before the minimum reset
       length ends.

With nine of the eleven out of reach of any port test, this draw cannot
reach 85%. Catching both reachable ones would give 24 of 30.

Not covered:

- Scan: ``scan_en`` stays 0, and ``test_mode`` is set only with both resets
  high. The scan shift simulation covers the chains.
- Any P other than 8. The bench takes P from ``uxq_pkg`` and its expected
  figures follow it, but only P = 8 was run.
- The pass rate with appends arriving during the passes.
- Receives that share an ID, which the interface allows. The bench keeps
  IDs unique to match results.
- The depth at which ``rcv_ready`` falls. The interface gives only its
  lower bound (P receives besides the running pass), which the workload
  checks through full passes.
- Result order beyond the acceptance order of receives that cannot share
  an entry.
- The blocked state reached by appends that come and go, and the stamp
  wrap, outside the long run. Stamp compares across the wrap are covered
  only as far as the half of the range (bit 14), which the full-queue run
  crosses.


Running the bench
-----------------

Sign-off builds and runs the list (``signoff run signoff/uxq.toml --only
bench``). By hand, from the repository root:

.. code-block:: sh

   verilator --binary --timing -j 2 --top-module uxq_tb -Wno-fatal \
       --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       tb/models/*.sv tb/uxq_reference.sv tb/uxq_tb.sv
   obj_dir/bench +test=wrap +seed=7 +period_ns=0.8695

The compiler options matter: with Verilator's default optimization of the
generated code the runs take three times as long.

The last line is BENCH PASS or BENCH FAIL, and each error is printed with
its time, cycle and the values seen.
