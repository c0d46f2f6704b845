Verification
============

The testbench ``uxq_tb`` drives the block ``uxq`` at its ports and checks
every output against the interface specification. It keeps its own model of
the expected outcome, a sequential reference written in SystemVerilog, and
reads no signal inside the design. The design stands once, as ``dut``, with
no parameter override. The bench builds in Verilator (``--binary
--timing``) and in the four-state simulator listed in ``tools/README.rst``.

The bench in ``tb/`` is release 1.2's, with the interrupt's cases (Interrupt
tests). It is held unchanged for release 1.3, so that the power of the SRAM
clock gates is judged on the same workload and the same tests.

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
  result under its ID: hit and descriptor, or a miss with descriptor 0. An
  exact receive takes the first live entry of its key from an index kept in
  append order, which is the same entry, so that runs on a full queue do
  not walk thousands of entries for every receive.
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
- ``arr_ready`` and ``rcv_ready`` are 0 at the first nine rising edges
  after ``rst_n`` rises, and both are 1 at the tenth when ENABLE has been 1
  for 20 cycles.

At every rising ``apb_pclk`` edge, ``apb_prdata`` must be 0 unless the
cycle completes an access. A completing write shows ID, the old CTRL or the
old IRQ_ENABLE for those three offsets and 0 for any other. The two edges
after ``apb_presetn`` falls are not judged, since an access that the master
dropped there can still complete.

In ``test=timing`` and ``test=lap`` the bench also predicts the exact
latency of receives placed around the end of a pass, from the rule of the
interface specification (section Start of a pass). It takes the claim from
the previous pass's first result, the removal writes of each slice from the
reference's winners, and the head and tail groups from the reference.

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
     - Between the bench's counts at the start and at the end of the
       access, and between its counts one ``clk`` cycle before and three
       after the request edge, four ``apb_pclk`` cycles before completion
   * - RESEARCHES
     - Never below the previous read within one core reset
   * - STATUS.IDLE
     - 0 while a receive stays in the block through the access, 1 when none
       is in it and none arrives
   * - Offset above 0x024, or ``apb_paddr[1:0]`` not 0
     - No wait state, PSLVERR 1, PRDATA 0, and no effect on CTRL
   * - Any cycle that does not complete an access
     - PSLVERR 0, PRDATA 0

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
  after it rises, ``arr_ready``, ``rcv_ready`` and ``res_valid`` must be 0,
  and the two ready outputs stay 0 up to the ninth edge. The transfers of
  the three edges before are taken, then the reference, the expected
  results and the counts are cleared.
- ``arr_ready`` and ``rcv_ready`` must both be 1 at the tenth edge after
  the release when ENABLE is 1. The sources keep offering through the
  reset, so the first transfer takes place in the first cycle that ready
  allows.
- From the third ``apb_pclk`` edge after ``apb_presetn`` falls until the
  second after it rises, ``apb_pready`` and ``apb_prdata`` must be 0. The
  master drops its access in reset, and an access queued in reset starts
  in the first ``apb_pclk`` cycle after it. CTRL reads 1 afterwards.
- A core-value read that overlaps a core reset, or starts within 4
  ``apb_pclk`` cycles of its release, may end with PSLVERR 1 and PRDATA 0 or
  with a value. A read that starts well inside a core reset must end with
  PSLVERR 1.

Two runs start from random register and memory contents
(``+verilator+rand+reset+2``), with both resets asserted from time 0 at
their minimum length. No output is judged before the reset has acted.


Runs
----

The top's list (``design.json``) has twelve runs, and the slice's list
(``designs/uxq_slice.json``) has eleven. The slice list leaves out
``test=timing`` and ``test=commit``, whose cases lie in the top's logic or
are repeated in ``test=lap``, and adds ``test=lap``, whose lap of a slice
is too long for the top's list. Cycles are counted on ``clk``, and the
times are Verilator's wall time for each run on the RTL, four runs at a
time on a shared machine. They vary by about a third with the load. The
cycles and times in the table are those of release 1.1's bench. In
sign-off's bench check (``--only bench``) its top list took 32.8 s in all
and its slice list 37.1 s, under the 40 s that sign-off asks of all runs
together. The interrupt's cases make the runs longer (Interrupt tests).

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
     - 1.7
   * - ``+test=shared +seed=2``
     - A pilot receive, then 2P identical wildcard receives that share their
       oldest match. Figure ``shared_rate_mps``. RESEARCHES must rise by the
       sum of min(P, r) - 1 over r = 1 to 2P, since each pass holds as many
       waiting receives as fit and commits one.
     - 8
     - 7,000
     - 0.4
   * - ``+test=random +seed=3``
     - Twenty rounds of mixed traffic over a small key space with exact,
       tag, source, context, low-bit and all-ones masks. Random gaps,
       withdrawn offers and stalls on every port, ENABLE off in mid-traffic,
       counter reads during traffic, register checks at quiet points.
     - 9
     - 32,000
     - 1.9
   * - ``+test=random +seed=4 +verilator+rand+reset+2``
     - The same from a random start state.
     - 9
     - 35,000
     - 2.2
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
     - 42,000
     - 3.1
   * - ``+test=full +seed=6``
     - Back-to-back fill to 16,384 entries with one more append waiting.
       One removal in the head group of every slice, which blocks the
       queue. STATUS shows FULL and BLOCKED for all slices. All-ones
       receives evict the oldest entries until the waiting append is taken
       (nine evictions), and the next appends land in the physical group of
       the old head group, one lap on. Newest entries removed while appends
       fill their group on the full queue. Sixteen head groups emptied, 2,000
       idle cycles, then 48 appends. Wildcards over the full queue, with ring
       wrap in every slice. Then the stamp-order cases below.
     - 1, 6, 7; case 1, case 3
     - 111,000
     - 7.6
   * - ``+test=reset +seed=8 +verilator+rand+reset+2``
     - Both resets from time 0. First the crossing sweep: a read of
       APPENDS, with ``rst_n`` asserted in each ``clk`` cycle of the read
       and ``apb_presetn`` or both in each half ``apb_pclk`` cycle. After
       each reset the next core-value read must return the exact count.
       Then four rounds of ``rst_n`` alone,
       ``apb_presetn`` alone and both, each asserted in a cycle with a
       transfer on the three data ports and a completing APB access. A core
       reset with results waiting on ``res_ready``, a core-value read at the
       release, ENABLE kept through a core reset and restored by the APB
       reset, an access offered during the APB reset, and both resets
       together. Counters checked after each group. Last, a core reset
       inside a back-to-back fill, then 16,384 appends without a removal,
       after which STATUS must read FULL in every slice and BLOCKED in none,
       and LIVE 16,384.
     - 10; case 4
     - 73,000
     - 3.7
   * - ``+test=registers +seed=10``
     - Reset values, writes to every read-only register, CTRL bits, the
       unmapped and unaligned offsets (every single address bit above 5,
       aliases of CTRL), back-to-back core-value reads, counters read during
       and after traffic with writes to the core values between the reads,
       ENABLE written 0 and 1 in mid-traffic with results
       still leaving, and one search again counted in RESEARCHES. Last,
       ``test_mode`` at 1 with both resets high: ID, CTRL, a core-value read
       and an append with its receive behave as in functional operation.
     - none
     - 20,000
     - 1.1
   * - ``+test=rows +seed=11``
     - Back-to-back fill to 16,384 entries, in which chosen pairs of entries
       share a key. An all-ones receive takes A0 and leaves A4 in its group.
       The refill case below. The head rows of every slice with the head at
       column 8 and then 12, and with the head in row 1 and the ring wrapped,
       each with its newest columns filled one lap on. Every two columns of
       a row as the only hits, in every lane. Running pairs in every lane.
       RESEARCHES must not rise in the last two parts, and their results
       leave in acceptance order.
     - 1, 2; case 3
     - 64,000
     - 4.3
   * - ``+test=commit +seed=12`` (top list)
     - Fill to 16,384 entries, then 42 passes in which lanes d - 1 and d share
       an entry, for d from 1 to P - 2, and each later lane takes an entry
       whose stamp first differs from it in a chosen bit. RESEARCHES is read
       after every pass.
     - 4
     - 40,000
     - 2.3
   * - ``+test=models +seed=13``
     - The counterexamples of the protocol models at full size, listed
       below, and the head moving onto a single entry left in its group.
     - 1, 3, 4, 9
     - 40,000
     - 2.8
   * - ``+test=timing +seed=14`` (top list)
     - Exact latency around the end of a pass (interface specification,
       section Start of a pass). Each slice in turn is the only one whose
       head group differs from its tail group, and six receives that miss
       follow each other so that each new pass reaches the slices from the
       previous claim to three cycles past the head read. Then passes with
       3 to 8 removal writes in one slice, each followed by a receive timed
       to reach the slices one to three cycles after the writes, twice with
       the slice emptied so that it reads no head row.
     - none
     - 30,000
     - 2.0
   * - ``+test=lap +seed=15`` (slice list)
     - The head-read part of ``test=timing``, then a lap of slice 0. An old
       entry in group 1 of a row stays while 16,397 appends come, and every
       other entry of the slice but six singles in groups of their own
       leaves behind it (4,104 removals in 513 passes). STATUS must show
       slice 0 FULL and BLOCKED with eight live entries, the newest in group
       0 of the head row one lap on. One pass takes all eight, the newest in
       lane 0, and a receive two edges after its first result must leave
       271 edges after its transfer.
     - capacity limit
     - 156,000
     - 10.3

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
  from bit 2 to bit 13. It must take the older. Below bit 4 both lie in one
  row, above it in different rows. The lower bits of the pair are random.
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
choice kept, and have no bench run. An entry matched twice (finding 9)
shows as a wrong result in any run, and ``test=models`` builds the case of
the pipeline model.

Head rows and column pairs
^^^^^^^^^^^^^^^^^^^^^^^^^^

Slice s takes the appends s, s + 4, s + 8 and so on, so with the stamp
counter and the tails started together by the reset, stamp bits 13:2 of
an entry are its slot and bit 14 its lap. Two entries of one row differ
only in the column bits and the lap, and a receive that finds two entries
in one row decides between them in the row select, never in the running
compare. We place the cases of ``+test=rows`` with this in mind. Every
entry of its fill has a key of its own, except pairs that one receive must
find together.

- Column pairs. A row of the schedule holds eight pairs of columns, one
  key for each pair, so that the fifteen rounds of a circle schedule give
  every two columns of a row. Lane l searches the rows of its own rounds,
  one pair a pass, so each lane meets every pair as the only two hits of a
  row, the lower column older. This takes 120 passes.
- Running pairs. For every lane and every row bit, two entries of one slice
  in rows that differ in that bit alone. In one case the older entry has the
  higher column, so the column bits disagree with the row bit, and in the
  other they agree.
- Head rows. With the head of every slice at column 8 of row 0, the first
  eight columns of row 0 are filled one lap on. Each new entry takes the
  key of an older entry at or past the head in row 0, or in a row at a
  power of two, and the older one must win. A second receive of the same
  key must then find the new entry alone, which only the wrapped-row mask
  allows. The same follows with the head at column 12 and columns 8 to 11
  filled. Last, row 0 is emptied, so the head moves to row 1 and the ring
  wraps. Columns 12 to 15 of row 0 are filled one lap on and are read last
  in the pass, each with the key of an older entry in rows 1 to 3 at a
  lower column. Each batch goes out in passes behind a pilot. In the head
  rows pass p gives lane l column (l + 2p) mod 8 of slice (l + p) mod 4, so
  every lane meets every slice and half of the wrapped columns. In the
  wrapped ring the first pass gives every lane a pair whose rows differ in
  row bit 0 alone.

The commit compares the winners of a pass pairwise. In ``+test=commit``
lanes d - 1 and d share an entry S, so lane d searches again, and each later
lane j takes an entry whose stamp first differs from S in one chosen bit
below 14. Below that bit the stamp goes the other way where it can, so a
compare that loses or misreads the bit decides on the lower bits.
RESEARCHES must rise by 1 plus the number of later lanes whose entry is
younger than S. Every pair (d, j) meets the seven bits whose parity is that
of 3j + d. S has a 0 in every chosen bit in even passes and a 1 in odd
ones, with a bit of the other value below each, so the later entries are
younger in the even passes and older in the odd ones. The next pass is
posted once the commits have left, while the receives that search again run
their own pass, so its receives take lanes 0 to P - 1.

Protocol model counterexamples
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each counterexample of the protocol models (Protocol models, section
Counterexamples) is a sequence at full size in one run. Where its timing
condition needs an event in a given cycle of a pass, we sweep that event
over the cycles around it. The claim reaches slice 0 about 268 cycles after
a receive that enters the idle engine, and an append offered at cycle c is
written in the slice at c + 4.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Counterexample
     - Case
     - Run
   * - Pass before an older append, bound rounded up
     - From the reset, four receives each 0 to 3 cycles behind the append
       of its key
     - ``test=models``
   * - Same winner twice
     - Two exact receives of one entry in one pass, RESEARCHES + 1
     - ``test=models``
   * - Lost winner (finding 4)
     - E0 in slice 0 and E1 in slice 1, then R0 exact on E0, R1 matching
       both and R2 exact on E1 in one pass. R1 takes E1, R2 misses,
       RESEARCHES + 3
     - ``test=models``, ``test=review``
   * - Receive left alone
     - Two receives of a key with two entries, then no input. The second
       searches again alone, RESEARCHES + 1
     - ``test=models``, ``test=shared``
   * - Horizon at half the stamp range
     - All-ones receive on the full queue takes A0
     - ``test=rows``, ``test=full``
   * - Held word (finding 1), copy at the write, tail-group register
     - E1 appended into E0's group at 30 to 290 cycles into the pass that
       removes E0, densely from 258 to 268. E1 must be the next hit
     - ``test=models``
   * - Head past a new entry (finding 2)
     - Appends into a drained slice at eight offsets into a pass
     - ``test=review``
   * - Overlapping pass, removal behind a scan (findings 3 and 9)
     - R1 and R2 take E2 and E0 in two words of slice 0, R3 and E3 arrive
       at five offsets around their claim. R3 must take E1
     - ``test=models``
   * - Full slice (second review, case 3)
     - A0 removed from the full queue while A4 stays in the same physical
       group as the tail group
     - ``test=rows``, ``test=full``
   * - Removal write into a refilled group
     - The refill case below
     - ``test=rows``
   * - Stamp wrap in the select and in the running update
     - Needs 16,384 removals to reach the wrap
     - ``test=wrap`` only
   * - Partial pass
     - As for the receive left alone
     - ``test=models``

Refill. The queue is full and A0, A4 and A8 of slice 0's head group are
removed, so the group holds A12 alone. X is offered and must wait, since
slice 0 is full. Then a pass takes P winners in distinct words of slice 0
with A12 in the last lane, so the word of the head group is the last
removal write. The head passes that group at the claim, X is accepted into
it one lap on, and a receive of X must find it. The case also passes with
the drop of a refilled group's write taken out of the RTL, so X is written
only after the last removal write of the pass. The top holds its copy of
the slice heads while the descriptors of the pass are read, which delays X
that long, and the drop is not exercised at P = 8.

Two more cases stand beside them in ``test=models``. The newest entry of a
slice is the third winner of its pass, so its removal write from the
tail-group copy waits in the queue behind another write, and a second
receive of it must miss. Over three passes these entries take lanes 2 to 7.
In the second case, a single entry is left in the head group in each column
of every slice, and then behind one to three groups that one pass empties,
so the head must move onto the group that it finds as the second to fourth
record of that pass.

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

Every run of both lists passes on the RTL in Verilator, in sign-off's bench
check of each configuration and with no mutant on in its mutant check. The
workload, registers, reset and crossing runs (the crossing sweep now opens
``test=reset``) also passed in the four-state simulator, from unknown
register contents, before the stamp-order cases, the test-mode accesses,
the fill after a reset and the checks below were added, and have not been
repeated there since. ``test=timing`` and ``test=lap`` have not run there.
We first debugged the bench against a behavioural stand-in of ``uxq``, and
it failed as expected when the stand-in kept removed entries valid, ignored
ENABLE, answered an unmapped offset without PSLVERR, or miscounted HITS.

Each of the newer checks was seen to fail on a wrong design:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Wrong design
     - Failure
   * - Counter read against the request edge
     - Top mutant 2: ``uxq_cdc`` takes the value again in every cycle of
       the request
     - ``test=registers``: APPENDS read 153 where 136 to 138 were allowed.
       The mutant check caught it in ``test=random``, seed 3
   * - Exact latency at the start of a pass
     - Top mutant 24: slice 2 never reads its head row. Slice mutant 0:
       lane 0's claim in wrapped group 0 is not seen by the head update
     - ``test=timing``: 271 edges where 273 were due, for slice 2 as the
       only one with a head read. ``test=lap``: 273 where 271 were due
   * - Ready outputs after the core reset
     - Top mutant 92 (control): the core-up flag resets to 1. Spare 144 of
       the top's mutant netlist: the core reset synchronizer's second
       stage is held low
     - ``test=registers``: ready at 1 on edge 4 after the release, and
       still 0 on edge 10
   * - ``apb_prdata`` outside a completing access
     - No mutant of the top's netlist (all 150 candidates, ``test=registers``
       each) reaches it. A copy of ``uxq_apb`` outside the repository, with
       PRDATA left at the last core value instead of 0
     - ``test=registers``: PRDATA 0x00000001 in the idle cycle after a core
       read

Coverage
^^^^^^^^

Sign-off's coverage check over the present lists (``signoff run CONFIG -j 4
--only coverage`` on each configuration) gives the same figures as over the
earlier lists:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration
     - Lines
     - Branches
   * - Top (``uxq`` and everything in it)
     - 98.9% (1,011 of 1,022)
     - 98.1% (317 of 323)
   * - Slice (``uxq_slice`` and its submodules)
     - 100% (477 of 477)
     - 100% (121 of 121)
   * - Required
     - 90%
     - 90%

What stays unreached at the top is the carry into the upper half of the
32-bit counters (APPENDS, RECEIVES, HITS, MISSES and RESEARCHES), which
needs 65,536 events, and the default arm of the core-value select, since the
APB side sends no index above 6. The slice configuration covers every line
and branch of ``uxq_slice`` and its submodules.

The table is of release 1.1's RTL and bench. With the interrupt in both,
release 1.2's run of record covered 98.9% of the top's lines and 98.2% of
its branches, and caught 26 of 30 mutants and 19 of 20 in control (run
record "Release 1.2").

Mutants
^^^^^^^

Sign-off draws 30 mutants over all modules and 20 more in control logic, at
each level (``signoff run signoff/uxq.toml -j 4 --only mutants`` and the
same with ``signoff/uxq_slice.toml``). At the slice level the mutants lie in
``uxq_slice`` and its submodules, in all four slices at once, tested where
the slices stand in the top's bench. The last row gives the two checks run
with the present lists on the RTL as committed: the top's twelve runs with
``test=timing``, and the slice's eleven with ``test=lap``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Bench
     - Top, all
     - Top, control
     - Slice, all
     - Slice, control
   * - Nine runs, before the stamp-order cases
     - 18 of 30
     - 15 of 20
     - not run
     - not run
   * - Nine runs
     - 23 of 30
     - 16 of 20
     - 20 of 30
     - 13 of 20
   * - Twelve runs, before the start-of-pass and register checks
     - 24 of 30 (80%)
     - 16 of 20 (80%)
     - 25 of 30 (83.3%)
     - 16 of 20 (80%)
   * - Present lists
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 27 of 30 (90%); 26 of 30 (86.7%) where the clock gate proof does
       not decide
     - 16 of 20 (80%)
   * - Required
     - 26 (85%)
     - 14 (70%)
     - 26 (85%)
     - 14 (70%)

In the last slice check the proof showed the key register's clock gate
mutant (column 4) equivalent, and a mutant of the running slot of lane 4
took its place and was caught. In the check before, that proof did not
finish and the mutant counted as a survivor, which would leave 26 of 30.
The run of record of release 1.0 (307cfdb) again proved it equivalent (27
of 30). In the run of record with SLVT clock trees the proof did not decide,
the mutant counted as a survivor, and the slice stood at 26 of 30, at the
bar with no margin (run record "Run of record with SLVT clock trees"). A
later clean ``make signoff`` of release 1.1 (2d4f3c2, empty build folder)
caught 27 of 30 in the slice, because the proof decided in that run. The
slice's count therefore depends on whether that one proof decides within
its time. When it does not, the slice stands on the bar with no margin.

Every mutant that a new run or check catches was first seen to survive
without it, so each of these checks has failed once on a design that was
wrong. The column pairs catch the two row-select mutants, the head rows the
wrapped-row mask, the survivor cases the head record, the queued
tail-group removal a refill drop that fires without an append, the appends
at the claim cycle the claim-cycle write, the ring wrap the running
compare, and the commit passes the commit compare. The counter read against
the request edge catches the capture that is no longer held by the
acknowledge (top mutant 2, first in ``test=random``). ``test=timing``
catches the three mutants that stop the head reads of one slice (top
mutant 24 and controls 98 and 101), and ``test=lap`` the wrapped-group
clear (slice mutant 0). The resets at each edge of a back-to-back append
stream, at the end of ``test=reset``, catch the lost reset of the per-slice
live step (top control 93).

Most remaining survivors cannot change any output, for one of these
reasons:

- Stamp bits 13:2 of an entry are its slot. Two columns of one row share
  the row bits, so an age-matrix compare that fails only in a row bit, or
  in a column bit that lies below the first one in which the two columns
  differ, never decides. The running compare sees two different rows, so a
  fault in its column bits never decides either.
- Two columns of one row always differ in stamp bits 5:2, so a compare
  term that acts only when bits 13:2 are equal never decides there.
- Within a group of four, the columns are always in age order, because an
  append into the first column of a group writes the whole stamp word.
- Every stamp of slice s has bits 1:0 equal to s.
- A slice takes at most one append in four cycles.
- After every claim the head stands on the first occupied group or on the
  group of the tail at pass start, so a head read never moves it (the
  protocol models found the same, Protocol models, section Rules for the
  specification). A mutant that adds or drops head reads changes only the
  cycle in which the next pass can start, which the start-of-pass rule
  fixes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no run catches it
   * - Slice: ``uxq_age_matrix``, equality of stamp bits 13:12 of columns 6
       and 11
     - Row bits, equal for two columns of one row
   * - Slice: ``uxq_age_matrix``, equality of stamp bit 14 of columns 0 and
       4 taken as 0
     - It acts only when bits 13:2 are equal, and the two columns differ
       in bit 4
   * - Slice: ``uxq_clock_gate``, scan enable inverted at the key
       register's clock gate of column 4
     - Proved equivalent by sign-off's proof in the run of record of
       release 1.0; undecided, and so a survivor, in the run of record with
       SLVT clock trees. No run drives ``scan_en``
   * - Slice: ``uxq_row_select``, column 11 no longer removes column 10 in
       lane 1
     - Columns 10 and 11 lie in one group, so column 11 is never the older
   * - Slice: ``uxq_running``, column bit 3 of lane 1, the equal-stamp term
       of lane 4 and the merge of bits 2 and 3 in lane 0 (control)
     - The running compare never sees two entries of one row
   * - Slice: ``uxq_running``, reset of the update enable of lane 1 lost
       (control)
     - The enable follows the row valid, which the reset clears in its
       first cycle, 31 cycles before the minimum reset ends
   * - Top: ``uxq_intake``, bit 7 of the upper half of RECEIVES
     - Needs 65,536 receives, about 2.2 million cycles at eight a pass
   * - Top: ``uxq_slice_port``, queued removal write of lane 0 in slice 0
       dropped when an append takes the port
     - Lane 0 is queued only when an append takes the claim cycle, and it
       is written in the next cycle unless another append comes, which a
       slice never takes in two cycles running
   * - Top: ``uxq_select``, bit 1 of slice 1's stamp forced to 0
     - Every stamp of slice 1 has bit 1 at 0
   * - Top: ``uxq_age_matrix``, stamp bit 2 of columns 2 and 15 in slice 0
     - The two columns first differ in stamp bit 5
   * - Top: ``uxq_running``, stamp bit 13 of slice 0, lane 7, forced
       towards "older" (control)
     - Shows only when the running winner and a later hit both lie in rows
       128 to 255 and the later one was appended a lap on. The head must
       first pass row 128, which takes 8,192 removals in each slice

The top cannot reach 27 of 30 in its draw. Of its four survivors,
RECEIVES needs 65,536 receives and the other three cannot change a port.
The top therefore stands at the bar with no margin.

Not covered:

- Scan: ``scan_en`` stays 0, and ``test_mode`` is set only with both resets
  high. The scan shift simulation covers the chains.
- Any P other than 8, except for the two re-search sequences of
  ``test=research_wait``, which ``make bench-sizes`` runs at P = 4 and 8.
  The bench takes P from ``uxq_pkg`` and its expected figures follow it,
  but its other runs were run at P = 8 alone; ``test=timing`` fails at
  P = 4 (7 errors), since its removal-write cases need up to eight winners
  in one pass.
- The pass rate with appends arriving during the passes.
- Receives that share an ID, which the interface allows. The bench keeps
  IDs unique to match results.
- The depth at which ``rcv_ready`` falls. The interface gives only its
  lower bound (P receives besides the running pass), which the workload
  checks through full passes.
- Result order beyond the acceptance order of receives that cannot share
  an entry.
- The stamp wrap outside the long run. Stamp compares across the wrap
  are covered only as far as the half of the range (bit 14), which the
  full-queue run crosses. The blocked state reached by appends that come
  and go is reached in ``test=lap``, which runs only in the slice list.
- The exact start of a pass only in the directed cases of ``test=timing``
  and ``test=lap``, with ``res_ready`` at 1 and no append near the pass.
  Elsewhere only the bounds of 272 cycles are checked. The slice list
  leaves out the removal-write cases of ``test=timing``.
- The value of the result fields while ``res_valid`` is 0, which the
  interface leaves free.
- The drop of a pending removal write when an append starts its group
  again. The refill case builds the sequence of the pipeline model, but it
  also passes with the drop taken out of the RTL, because X reaches the
  slice only after the last removal write of the pass.
- The wrapped-row mask and the row select across the lap for half of the
  pairs of lane and column, and the running compare across the ring wrap
  only with the head in row 1.
- The commit compare for seven of the fourteen low stamp bits of each pair
  of lanes, each in one direction.
- The head moving onto its fifth to ninth record of a pass.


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

The compiler options matter, because with Verilator's default optimization
of the generated code the runs take three times as long. ``+test=crossing``
runs the crossing sweep of ``test=reset`` alone.

The last line is BENCH PASS or BENCH FAIL, and each error is printed with
its time, cycle and the values seen.


Interrupt tests
---------------

The interrupt's cases are in ``tb/uxq_tb.sv`` and ``tb/uxq_reference.sv``,
where release 1.2 put them. The twelve runs keep their names, and the new
cases sit in five of them.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Case
     - Run
     - Check
   * - IRQ_ENABLE map (E1)
     - ``test=registers``
     - Reset value, bits 31:1 read 0, read-back of 1 and 0, PRDATA of a
       write, PSLVERR 0 at 0x024. PSLVERR 1 at 0x025 to 0x027, 0x028 to
       0x03C, 0xFFC, 0xFFF and at 0x024 with a high address bit set. Writes
       to every other offset leave IRQ_ENABLE alone, and a read with write
       data driven does not write it.
   * - Stall term with the bus idle (E2)
     - ``test=full``
     - In the blocked state at LIVE 15,361 ``apb_irq`` reads 0. After the
       IRQ_ENABLE write the bus stays idle, one more removal brings LIVE to
       15,360, and ``apb_irq`` must be 1 one ``clk`` edge and four
       ``apb_pclk`` edges after that result. The case also checks that no
       access took place.
   * - Arrival-order drain (E4)
     - ``test=commit``
     - 64 appends wait while the 64 oldest entries are removed in arrival
       order. STATUS must show BLOCKED at some point, and ``apb_irq`` never
       rises.
   * - Engine disabled (E5)
     - ``test=full``
     - CTRL.ENABLE and IRQ_ENABLE each go to 0 and back to 1 in the blocked
       state, and ``apb_irq`` is checked at the completing edge and the next.
   * - Blocked state, recovery
     - ``test=full``
     - Evictions with an all-ones mask, re-reading STATUS until BLOCKED
       falls, then ``apb_irq`` must be 0. Separately, application receives
       take the old entries and ``apb_irq`` must fall.
   * - Resets with the interrupt high
     - ``test=full``, ``test=rows``
     - APB reset alone and core reset alone in mid-traffic (``full``), both
       together (``rows``), each at its minimum length, with an access to
       0x024 in the first cycle after the reset ends. The twelve resets of
       ``test=reset`` also read IRQ_ENABLE at the core release.
   * - Stall term against the reference
     - every run
     - The reference computes the term from its own BLOCKED and LIVE. A
       monitor checks that ``apb_irq`` is 0 whenever IRQ_ENABLE or ENABLE was
       0 when the output flop took them, 0 from the fourth ``apb_pclk`` edge
       of an APB reset and four edges after a core reset clears the stall
       register, 1 only when the reference recently had a blocked slice and
       LIVE at most 15,360, and equal to the enables and the term wherever
       STATUS and LIVE read equal to the reference with no transfer since.

Each new check was seen to fail on an RTL copy with one fault, built in a
scratch folder outside the project: the interrupt not gated by ENABLE, the
compare at 15,361, PSLVERR still given at 0x024, IRQ_ENABLE stuck at 1 in
the product, the stall input stuck at 1, the compare inverted, the output
flop's reset lost, the alignment check dropped, the output flop updated
only during an access, a read that also writes IRQ_ENABLE, and the BLOCKED
term stuck at 1. Every one gave BENCH FAIL.

Weaknesses of these tests, as they stand:

- The blocked state is not built from the stale-entry case. That case
  needs about 16,380 appends to pass one entry, some 560,000 cycles, and
  lives only in ``test=wrap``, which is not among the twelve runs. At the
  end of ``test=full`` the queue has about 1,000 holes, each slice's head
  group is cut down to its oldest entry and the slices are refilled in
  turn, so all four read BLOCKED with LIVE near 15,360. That takes the same
  rise and fall paths, but it is not the stale-entry case.
- Between settled points the monitor is one-sided, with a window of
  2 x 8,192 cycles for BLOCKED and about 70 ``clk`` cycles for LIVE, because
  the interface specification bounds their lag only when the ports are
  quiet. A fault that only delays the term in traffic passes the monitor,
  and only the timed cases catch it at the edges they test.
- A lost core reset of the stall register would clear a few ``clk`` cycles
  later anyway, within the four-edge bound that the bench checks, so such
  a mutant can survive.
- The interrupt is high only in ``test=full`` and ``test=rows``, and
  ``test=reset`` goes through its resets with the interrupt low.
- The runs take 51 s together on the RTL, over the 40 s that the sign-off
  command advises.


Release 1.3
-----------

Release 1.3 keeps release 1.2's bench unchanged, so the SRAM clock gates are
judged by the tests that exist. A gate whose enable came a cycle late would
lose an append's key write, a removal write or a scan read, and every run
would then miss a result against the reference model. In the run of record
of release 1.3 (56da34c) the bench passed on the RTL at both levels (16 of
16 and 14 of 14), and on both final netlists in ``gatesim`` (24 of 24 at the
top, 22 of 22 in the slice), with 271 and 272 cycles and 33.826 million
receives per second. The top caught 26 of 30 mutants and 19 of 20 in
control, and the slice 27 of 30 and 16 of 20. The survivors are release
1.2's, and none lies in the wrappers or their gates.

Weaknesses, as they stand:

- No case drives a gate's enable on its own. A fault that opens a gate in a
  cycle without an access is invisible to the bench, since the macro then
  samples a chip enable of 0. Only sign-off's power figure and the idle
  power check would show it.
- The bench runs at the RTL clock, so the gates' enable timing is covered by
  sign-off's setup and hold checks alone.

Release 1.4
-----------

Release 1.4 changes no RTL and keeps the locked bench, so its checks are on
the layout. In the run of record of release 1.4 (cf80844) the bench passed
on the RTL at both levels (16 of 16 and 14 of 14) and on both final
netlists in ``gatesim`` (24 of 24 at the top, 22 of 22 in the slice), with
the same figures as release 1.3. The mutant scores are release 1.3's (top
26 of 30 and 19 of 20, slice 27 of 30 and 16 of 20).

The lockup latches are the only new cells with state. The scan shift check
shifts every chain through its latches in simulation and checks that each
latch ends with a known value (447 in the block), and the floorplan check
and the scan shift trace fail on a latch outside a scan hop, as their
bad-input cases show. The equivalence proofs hold ``scan_en`` at 0 and pass
each latch's D to Q in their netlist copy, so they do not cover the latches
themselves.

Weaknesses, as they stand:

- Capture followed by a return to shift through a latch on a gated leaf is
  not simulated. The scan shift check runs shift alone.
- The hold-buffer count tells a setup call's own buffers from its hold pass
  only by the log's counts, so where both are present it gives a range and
  judges its upper end.

Release 1.5
-----------

Release 1.5 changes the pass buffer, so that waiting receives enter any lane
that the decision leaves free, in age order (design specification, Pass
pipeline). The bench had no check of which pass a waiting receive joins:
outcomes were right either way, and only the result edges showed that
receives behind a receive that searches again went one pass late. Two
sequences now check every transfer and result edge from the rules of the
interface specification (Latency, Start of a pass, Result order) and the
design specification (Pass period, Pass pipeline):

- ``research_wait_passes``: one receive that searches again in a full
  pass, and two receives that arrive while that pass runs, which must join
  the next pass behind it.
- ``research_overflow_passes``: two receives that search again, and P
  receives that arrive while the pass runs, more than the P - 2 lanes left
  free: the next pass holds both and the P - 2 oldest, the pass after it the
  last two, and RESEARCHES rises by 2.

``test=research_wait`` runs both, and ``test=timing`` runs both first, so
sign-off's bench covers them at P = 8 within its twelve runs. ``make
bench-sizes`` runs ``test=research_wait`` at P = 4 and 8 on a copy of the
RTL with the package changed, and CI runs it. On the RTL of release 1.4 both
sequences fail at P = 4, 8 and 10 (the waiting receives leave a pass late),
and on release 1.5's RTL both pass at all three sizes.

With the new pass buffer, control mutant 93 (the lost reset of slice 3's
live step) survived the mutant check: it shows only as a false BLOCKED bit
once the slice is full, and only when an append is taken at the second edge
after ``rst_n`` falls, which ``test=reset`` reached by chance.
``reset_in_append_stream`` now puts each slice on each of the three edges
after the fall, fills the queue and compares STATUS and LIVE, and catches
it for every slice and any random start. It adds about 66,000 cycles to
``test=reset``.

The reset check of the final netlists samples ``apb_irq`` with the other
APB outputs, and fails on a case whose interrupt flop has no reset
(``reset_irq_unknown``), which the list of release 1.4 passed. The release
check reads every netlist and layout built or handed off, and fails on a
netlist and a packed file that name the withdrawn macro.

Weaknesses, as they stand:

- The re-search sequences cover one arrangement each: the kept lanes are
  always those of receives 2 and 4, with no append in flight, ``res_ready``
  at 1, one seed, and waiting receives from edge 268 on. The random runs
  check outcomes only.
- The bench runs take about 66 s together in Verilator, over the 40 s that
  the sign-off command advises, which slows its netlist simulation and
  mutant check.
