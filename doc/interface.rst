Interface
=========

Rovigo-UXQ keeps the headers of messages that arrived before their receive
was posted. The packet parser appends a header (a 64-bit match key and a
39-bit payload descriptor), and each posted receive takes the oldest
matching header out of the queue and returns its descriptor, or a miss. The
queue holds 16,384 entries. Three valid/ready interfaces run on the core
clock ``clk``, and the registers sit on an APB interface clocked by
``apb_pclk``, which is asynchronous to ``clk``. The block is specified at
the nominal clock frequencies.

A number that depends on the sizing parameter is given for the built value,
P = 8 receives per pass (``RECEIVES_PER_PASS`` in ``uxq_pkg``).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 11 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.15 GHz (0.8695 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``arr_valid``
     - in
     - 1
     - ``clk``
     - An append is offered.
   * - ``arr_ready``
     - out
     - 1
     - ``clk``
     - The block can take an append.
   * - ``arr_key``
     - in
     - 64
     - ``clk``
     - Match key of the arrived message, {context[15:0], source[23:0],
       tag[23:0]}. The block treats it as 64 opaque bits.
   * - ``arr_desc``
     - in
     - 39
     - ``clk``
     - Payload descriptor, returned unchanged by the receive that removes
       the entry.
   * - ``rcv_valid``
     - in
     - 1
     - ``clk``
     - A posted receive is offered.
   * - ``rcv_ready``
     - out
     - 1
     - ``clk``
     - The block can take a receive.
   * - ``rcv_key``
     - in
     - 64
     - ``clk``
     - Key of the posted receive.
   * - ``rcv_mask``
     - in
     - 64
     - ``clk``
     - Ignore mask. A 1 ignores that key bit (wildcard).
   * - ``rcv_id``
     - in
     - 16
     - ``clk``
     - Receive ID, returned with the result. The block does not interpret
       it, and two receives may carry the same ID.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is offered.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the result.
   * - ``res_id``
     - out
     - 16
     - ``clk``
     - ``rcv_id`` of the receive.
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - 1 when an entry matched and was removed, 0 on a miss.
   * - ``res_desc``
     - out
     - 39
     - ``clk``
     - Descriptor of the removed entry, 0 on a miss.
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz.
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data. 0 in every cycle that does not complete an access (see
       Accesses).
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error response, 0 outside the cycle that completes an access.
   * - ``apb_irq``
     - out
     - 1
     - ``apb_pclk``
     - Capacity-limit interrupt, active high, a level from a flop (see
       Capacity-limit interrupt).
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode. 0 in functional operation.
   * - ``scan_in``
     - in
     - 9
     - see note
     - Scan chain inputs. Ignored in functional operation.
   * - ``scan_out``
     - out
     - 9
     - see note
     - Scan chain outputs. Driven 0 by the RTL and connected to the chains
       in the layout, so their value in functional operation has no meaning.

Chains 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``) hold ``clk`` flops and
chain 8 holds the ``apb_pclk`` flops. In scan shift both clocks run at
10 ns.

All valid, ready and APB control inputs must be 0 or 1 at every edge of
their clock while the logic behind them is out of reset. Data inputs are
ignored, and can be unknown, when their valid (or ``apb_psel``) is 0.


Handshakes
----------

The three data interfaces use valid/ready. A transfer takes place on a
rising edge of ``clk`` at which valid and ready are both 1. Nothing else
moves data.

- A source must not make valid depend on ready in the same cycle. The block
  meets this on ``res_valid``, and its ``arr_ready`` and ``rcv_ready`` come
  from flops that do not look at ``arr_valid`` or ``rcv_valid`` of the same
  cycle.
- Once ``res_valid`` is 1, the block holds it and ``res_id``, ``res_hit``
  and ``res_desc`` unchanged until the transfer. The only exception is a
  core reset (see Resets). While ``res_valid`` is 0 the result fields carry
  no meaning and can change in any cycle.
- The block does not require the parser or the receive source to hold valid
  until a transfer. It acts on transfers only.
- Ready can fall at any edge, with or without valid. A transfer in a cycle
  in which ready falls is decided by the ready of that cycle.

The APB interface follows AMBA APB with wait states (``apb_pready``) and an
error response (``apb_pslverr``). It has no byte strobes and no protection
signals.


Outcome of receives
-------------------

The testbench checks every result against a sequential reference:

1. Take every accepted append and every accepted receive in acceptance
   order, that is, in the order of their transfer edges. When an append and
   a receive are accepted on the same edge, the append counts as later.
2. An append adds an entry with its key and descriptor.
3. A receive with key K, mask M and ID I looks at the entries that are
   still live and were appended before it. An entry with key E matches when
   ``((E ^ K) & ~M) == 0``. The receive removes the oldest matching entry,
   the one whose append was accepted first.
4. The receive's result is ``{res_id = I, res_hit = 1, res_desc = descriptor
   of that entry}``, or ``{res_id = I, res_hit = 0, res_desc = 0}`` when no
   entry matches.

Every accepted receive produces exactly one result, and the block's set of
results equals the reference's exactly. A mask of all ones matches any
entry, so such a receive removes the oldest live entry of the queue. A mask
of all zeros asks for the exact key. An append never matches a receive
accepted on the same edge or earlier, even if the receive is still waiting
for its pass.

.. list-table:: Result for each case
   :header-rows: 1
   :widths: 50 12 38

   * - Case
     - ``res_hit``
     - ``res_desc``
   * - A live entry appended before the receive matches
     - 1
     - Descriptor of the oldest such entry
   * - No live entry appended before the receive matches
     - 0
     - 0
   * - The only match was appended on the receive's own edge or later
     - 0
     - 0
   * - The only match was removed by a receive accepted earlier
     - 0
     - 0

Result order
^^^^^^^^^^^^

Results leave in commit order, which can differ from acceptance order.
Receives are searched in passes of up to P. When two receives of a pass
find the same oldest entry, the older receive takes it and the younger one
searches again in the next pass, ahead of every newer receive and with the
same view of the queue as before. Younger receives of the first pass can
then commit ahead of it (see the commit rule in the design specification,
section Post-order commit). The following holds for result order:

- Results of receives that did not search again leave in acceptance order.
- A receive that searched again can leave after receives accepted after it.
- Receives search again only in a pass in which two receives found the same
  oldest entry.
- The oldest receive of every pass commits, so every receive commits within
  P passes of its first.

Results leave in the order that the commit rule (design specification,
Post-order commit) gives for passes formed as in Start of a pass. The
testbench must match results to receives by ``res_id`` (it uses unique IDs
for this), not by position.


Requests that meet
------------------

Each case names the testbench runs that check it.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Case
     - Outcome
     - Run
   * - An append and a receive of the same key on the same edge
     - The append is later. It is not visible to that receive and is
       visible to every receive accepted on a later edge.
     - ``test=review``, ``test=random``
   * - Two receives whose oldest match is the same entry
     - The receive accepted first takes it. The later receive gets its own
       oldest remaining match, or a miss, as in the sequential reference.
       Within one pass the later one searches again.
     - ``test=shared``, ``test=models``, ``test=registers``
   * - A receive that searches again, and younger receives
     - The older receive keeps its view of the queue. A younger receive
       commits ahead of it only with an entry older than the one the older
       receive lost, so it never takes an entry that the older receive
       would get in sequence. Outcomes are those of the reference, and only
       the order of results changes.
     - ``test=review``, ``test=models``, ``test=commit``
   * - A receive that searches again, and receives that arrive while its
       pass runs
     - The next pass holds the receives that search again and, oldest
       first, as many waiting receives as bring it to P (Start of a pass).
     - ``test=research_wait``, ``test=timing``
   * - A removal and an append in the same group of four slots, also when
       the append's write and the removal's write fall in the same cycle
     - Both take effect. The removed entry is gone and the appended one
       stays. No outcome changes.
     - ``test=models``, ``test=review``, ``test=rows``
   * - An append into a slice during a pass
     - Not visible to the receives of that pass, which were accepted
       earlier. The head of the slice does not move past it.
     - ``test=review``, ``test=models``
   * - A result that waits on ``res_ready``
     - No result is lost or reordered by back-pressure. Passes wait for
       room in the result FIFO, and ``rcv_ready`` falls once the intake
       fills.
     - ``test=review``, ``test=random``
   * - ``CTRL.ENABLE`` written 0 during traffic
     - Transfers go on as decided by the ready of each cycle until
       ``arr_ready`` and ``rcv_ready`` fall, which is at most 4 ``clk``
       cycles after the ``apb_pclk`` edge that completes the write.
       Accepted appends are written, accepted receives are searched, and
       results keep leaving.
     - ``test=registers``, ``test=random``
   * - ``CTRL.ENABLE`` written 1
     - Ready can rise from at most 4 ``clk`` cycles after the completing
       ``apb_pclk`` edge.
     - ``test=registers``, ``test=random``
   * - A core-value read and a transfer that changes the value
     - The value is taken at one ``clk`` edge, three edges after the
       request rises (see Accesses). A transfer within a cycle of the
       request edge may or may not be counted.
     - Every run that reads a counter during traffic
   * - An APB write to STATUS, LIVE or a counter while the core updates it
     - The write is ignored with PSLVERR 0 and no wait state. The value
       goes on counting as if no write had come.
     - ``test=registers``
   * - A reset of one domain during a register read of a core value, or
       while ENABLE crosses to the core
     - See Resets.
     - ``test=reset``


Flow control and rates
----------------------

``arr_ready`` is 0:

- while the core is in reset, and after it until every slice has left
  reset,
- while ``CTRL.ENABLE`` is 0 (as seen through its synchronizer),
- while the slice next in turn is full. Append n (counted from the core
  reset) goes to slice n mod 4. A slice is full when its tail is 4,096
  slots past its head. ``arr_ready`` stays 0 even when other slices have
  room.

The block can also hold ``arr_ready`` at 0 for a cycle after an accepted
append. It sustains one append every two cycles while the slice in turn
has room, and it can take appends back to back. The full check uses the
head as the top last saw it, which can lag the reference, so ``arr_ready``
can be 0 after room appears, for at most 7 ``clk`` cycles after the result
of the receive that empties the slice's head group has left. The reverse
never happens. An append accepted while the reference model reports the
slice in turn full is an error.

``rcv_ready`` is 0 while the core is in reset and until every slice has
left reset, while ``CTRL.ENABLE`` is 0, and while the receive intake is
full. The intake holds at least P receives besides those of the running
pass.

``res_valid`` is 1 whenever the result FIFO holds a result and the core is
out of reset. ``CTRL.ENABLE`` has no effect on it.

Latency
^^^^^^^

A single receive posted into an idle engine, on a full queue (16,384
entries) with no appends in flight and ``res_ready`` held at 1, completes
its result transfer at most 272 ``clk`` edges after its own transfer. The
design takes 271 (figure ``latency_cycles`` of ``test=workload``).

Start of a pass
^^^^^^^^^^^^^^^

The latency of a receive that starts a pass is exact. The rule below holds
with ``res_ready`` at 1 and no append accepted while the previous pass and
the new one run.

- A receive that finds no pass running starts one, and the pass reads its
  first row in each slice three cycles after the receive's transfer. A
  receive that arrives while the previous pass is still running waits for
  it, and its pass reaches the slices in the claim cycle of that pass.
- The next pass holds the receives of the running pass that search again
  and, oldest first, as many waiting receives as bring it to P. A receive
  accepted two or more edges before the claim of the running pass joins the
  next pass if it fits. One accepted later waits for that pass, or, when
  none was loaded at the claim, starts a pass as a receive that finds no
  pass running.
- The claim of a pass comes four edges before the pass's first result.
  From the claim, each slice is busy for two cycles, or for its removal
  writes if there are more, one cycle for each stamp word that holds a
  winner of the pass in that slice.
- After that, a slice whose head group is not its tail group reads its
  head row, which keeps it busy for three more cycles. It skips the read
  when the read would start after cycle 2 of the next pass, counted from
  the transfer of the receive that starts it. The head group is the group
  of four slots that holds the slice's oldest live entry, or the tail group
  when the slice is empty. The tail group is the group of the slot that the
  slice's next append takes.
- A slice that is busy when the pass reaches it reads its first row once
  it is free. The result leaves 268 edges after the first row read of the
  last slice to start.

A receive into a quiet engine thus takes 271 edges, and one whose pass meets
a head read takes 272 or 273. ``test=timing`` checks the rule for every
slice as the only one with a head read, at every offset from the claim to
past the read, and after passes with 3 to 8 removal writes in one slice,
with and without the head read that follows them. ``test=lap`` checks it
once more after the pass that empties a slice whose ring has gone once round
(see Capacity limit).

Pass rate
^^^^^^^^^

With a backlog of receives, ``res_ready`` at 1 and no append written during
a pass, a pass starts at most 272 cycles after the previous one. The pass
period is 264 + w cycles, where w (up to P) is the number of removal writes
in the busiest slice, one per group of four slots that holds a winner. The
period is never below 266 cycles.

- When the receives of a pass find different winners, all P commit, which
  gives at least 8 x 1.15 GHz / 272 = 33.8 million receives per second.
- When receives share their oldest match, only one of them commits per
  pass. In the worst case, with all waiting receives sharing one match, a
  single receive commits per pass, which gives 1.15 GHz / 272 = 4.2 million
  receives per second. With one removal write the pass lasts 266 cycles and
  the rate is 4.3 million.

Each append written into a slice during its scan costs that slice one
cycle, because the row read of that cycle is held. At the parser's full
rate of one append every two cycles, each slice receives one append in
eight cycles, so the 256 row reads stretch to about 293 cycles and a pass
of eight with distinct winners lasts about 301 + w cycles (about 30 million
receives per second). On a full queue with a fixed head no append enters,
and the 272-cycle period holds.


Capacity limit
--------------

Slots are reclaimed only at the head of a slice, in whole groups of four,
and the 15-bit arrival stamp orders at most 16,384 appends. An entry that
stays in the queue while about 16,380 later appends come and go (16,371 to
16,383, depending on its column within its group) therefore fills its
slice. The head cannot move past it, ``arr_ready`` falls when that slice is
next in turn, and it stays 0 although almost every slot is free. The limit
follows from the stamp width and holds for any allocation.

``STATUS.BLOCKED[s]`` is 1 while slice s is full and holds fewer than 4,096
live entries. The intake stays stalled until firmware acts, because nothing
in the block moves or drops an entry. Firmware recovers as follows:

1. Read STATUS and find a BLOCKED bit set while appends wait.
2. Post one receive with ``rcv_mask`` all ones and an ID kept for recovery.
   It removes the oldest live entry of the queue and returns its
   descriptor. Post no other receive until this result has been read.
3. Read the evicted message's key from the header stored with its payload,
   which the descriptor points to, and add the key and the descriptor to
   the end of the firmware's own list of evicted entries.
4. Repeat from step 2 until ``arr_ready`` rises and BLOCKED falls. No entry
   younger than the last live entry of the blocked slice's head group is
   taken.

Every entry in the firmware's list is older than every entry left in the
block, because each eviction takes the oldest live entry, and appends
accepted later are newer still. The order of matches is therefore kept when
firmware serves each receive of the application from its list first, with
the oldest listed entry that matches under the receive's mask, and posts
the receive to the block only when the list holds no match. No evicted
message then loses its key or its place in that order.

The wait in step 2 is required. A receive posted while an eviction's result
is outstanding searches the block after the evicted entry has left it but
before that entry is in the list. It can take a newer entry with the same
key, and the older one then reaches the list unmatched. Receives posted
before the eviction are safe, because they commit ahead of it in post
order.

The block returns only the descriptor of an evicted entry and offers no
way to read an entry's key. The recovery therefore relies on the packet
parser storing the full header with every payload (integration notes,
Capacity limit and firmware recovery).


Registers
---------

The registers sit in the ``apb_pclk`` domain at 12-bit byte offsets. Every
register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5558_0001
     - Block identifier and version.
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - Bit 0 ENABLE. When 0, ``arr_ready`` and ``rcv_ready`` are held at 0.
       Bits 31:1 read 0 and ignore writes.
   * - 0x008
     - STATUS
     - RO, core
     - 0x0000_0001
     - Bit 0 IDLE: every accepted receive has its result out of the block
       (no receive in the intake or a pass, result FIFO empty). Bits 7:4
       FULL[3:0]: slice s full. Bits 11:8 BLOCKED[3:0]: slice s full with
       fewer than 4,096 live entries. Other bits read 0.
   * - 0x00C
     - LIVE
     - RO, core
     - 0
     - Live entries in the queue, 0 to 16,384.
   * - 0x010
     - APPENDS
     - RO, core
     - 0
     - Accepted appends, counted at the transfer. Wraps at 2^32.
   * - 0x014
     - RECEIVES
     - RO, core
     - 0
     - Accepted receives, counted at the transfer. Wraps.
   * - 0x018
     - HITS
     - RO, core
     - 0
     - Results with ``res_hit`` = 1, counted at the result transfer. Wraps.
   * - 0x01C
     - MISSES
     - RO, core
     - 0
     - Results with ``res_hit`` = 0, counted at the result transfer. Wraps.
   * - 0x020
     - RESEARCHES
     - RO, core
     - 0
     - Searches again, one per receive per extra pass. Wraps.
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - Bit 0 BLOCKED: enables ``apb_irq`` (see Capacity-limit interrupt).
       Bits 31:1 read 0 and ignore writes.

"RO, core" marks a value held in the core domain. Its reset value is the
value after a core reset, and a core reset alone sets it back. IDLE follows
the receive and result transfers without lag. LIVE counts an append from the
second ``clk`` edge after its transfer and uncounts an entry before the
first result of the pass that removes it leaves. LIVE, FULL and BLOCKED
follow the ports with a delay and can lag the reference while traffic flows.
When the arrival and receive ports have had no transfer for 8,192 ``clk``
cycles and IDLE is 1, they equal the reference model. That wait covers an
idle slice reading one group of four per four cycles across all 1,024
groups, twice over.

Accesses
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Access
     - PSLVERR
     - PRDATA
     - Wait states
   * - Read or write of ID, CTRL or IRQ_ENABLE
     - 0
     - value
     - none
   * - Write to STATUS, LIVE or a counter (ignored)
     - 0
     -
     - none
   * - Read of a core value, core out of reset
     - 0
     - value
     - up to 7
   * - Read of a core value while the core is in reset
     - 1
     - 0
     - up to 7
   * - Read of a core value during which the core enters reset
     - 1, or 0 with a value
     - 0 or value
     - up to 7
   * - Any access to an offset above 0x024, or with ``apb_paddr[1:0]``
       not 0
     - 1
     - 0
     - none

A write to ID is ignored with PSLVERR 0. An erroneous write changes
nothing.

A read of a core value crosses to ``clk`` by a four-phase request and
acknowledge handshake, with the value held in the core domain while the
request is high. The request rises at the first ``apb_pclk`` edge at which
``apb_psel`` and ``apb_penable`` are both 1 and the handshake of the
previous access has returned to zero, and the core takes all 32 bits at the
third rising ``clk`` edge after that request edge. Each counter steps one
``clk`` edge after its transfer, so the value counts the transfers up to the
first ``clk`` edge after the request edge and none later. At the nominal
clocks the read completes exactly four ``apb_pclk`` cycles after the request
edge, and its access phase lasts 5 ``apb_pclk`` cycles, with no wait for the
previous handshake. ``clk`` must run during such an access. ``apb_pclk`` may
stop between accesses, and ``apb_irq`` then keeps its value.

``apb_prdata`` is 0 in every ``apb_pclk`` cycle except the one that
completes an access. In that cycle it carries the value of a read (0 with
PSLVERR 1), and for a write the register as it stood before the write for
ID, CTRL and IRQ_ENABLE, and 0 for every other offset. The one exception
follows an APB reset. The APB logic enters reset two edges after
``apb_presetn`` falls, and in those two cycles an access that the master
dropped can still complete and drive its data. The testbench checks this
rule in every run.

ENABLE reaches the core through a two-flop synchronizer. The ready outputs
follow it at most 4 ``clk`` cycles after the ``apb_pclk`` edge that
completes the write (one cycle of sampling uncertainty, two synchronizer
stages and the ready register).


Resets
------

Both resets are asynchronous inputs and active low. Each enters a two-flop
synchronizer in its own clock domain, and every other flop resets
synchronously, so every flop can be a scan flop. While a domain is in
reset, none of its ports accepts a transfer. A transfer that completes
before its ready (or valid) output falls is discarded by the reset. A
result that the consumer took before ``res_valid`` fell has left the block
and counts as delivered.

Core reset
^^^^^^^^^^

- Assertion. ``arr_ready``, ``rcv_ready`` and ``res_valid`` are 0 as sampled
  at the fourth rising ``clk`` edge after ``rst_n`` falls (one edge later
  when the fall meets an edge). The two synchronizer stages and the output
  register, which resets first, take one edge each. Outputs never change
  within a cycle because of the reset. Transfers on the three edges before
  can still complete, and the appends and receives among them are lost with
  the rest of the queue.
- During reset every core flop is cleared. The queue becomes empty, the
  stamp counter and the round-robin pointer return to 0 (the next append
  goes to slice 0), the counters and LIVE read 0, and STATUS reads
  0x0000_0001. The SRAMs are not cleared, and need not be, because no slot
  beyond a slice's tail is used for any decision.
- Release. The ports stay 0 until every slice has left reset.
  ``arr_ready`` and ``rcv_ready`` are 0 at the first nine rising ``clk``
  edges after ``rst_n`` rises, and when ENABLE is 1 both are 1 at the
  tenth (one edge later when the rise meets an edge). The path has nine
  registers: two synchronizer stages, the slice reset pipeline of two, the
  slice's own reset register and ready flop, the top's register of the
  slice ready, the core-up flag and the output register. The testbench
  checks both edges after every core reset of every run.
- Minimum length. ``rst_n`` must stay low for the longer of 32 ``clk``
  cycles and 4 ``apb_pclk`` cycles, with both clocks running. The core
  itself needs 6 cycles: three to the synchronized reset, one for the top's
  flops, two for the slice reset pipeline. We round that up to 32 so that
  the figure holds if the reset tree gains stages at layout. The APB term
  lets the APB side see the core in reset before the core leaves it, so
  that a core-value access in progress ends with an error and not with the
  value of a core that restarted. The flag needs two ``apb_pclk`` edges to
  be caught for certain, one more through its second stage and one to end
  the access. At the nominal clocks the APB term sets the length at 40 ns,
  or 46 ``clk`` cycles.

APB reset
^^^^^^^^^

- ``apb_pready`` and ``apb_prdata`` are 0 from the third ``apb_pclk`` edge
  after ``apb_presetn`` falls through the second edge after it rises (one
  edge later at either end when the change meets an edge). An access
  offered during that time waits and then completes normally.
- CTRL returns to 0x0000_0001, so ENABLE is 1 again and the ready outputs
  can rise 4 ``clk`` cycles later. A CTRL write that completed before the
  reset took effect is overwritten.
- Minimum length. ``apb_presetn`` must stay low for 4 ``apb_pclk`` cycles
  (two synchronizer stages, one edge of sampling uncertainty, one edge for
  the synchronous reset).

One domain alone
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on the other domain
   * - ``rst_n`` alone
     - CTRL keeps its value, and ID and CTRL accesses go on normally. A
       core-value read ends with PSLVERR 1 and PRDATA 0 while the core is
       in reset. A read in progress when ``rst_n`` falls ends with PSLVERR
       1, unless its value had already crossed, in which case it returns
       that value (the order is free in that window). A core-value read whose
       request edge (Accesses) comes within 4 ``apb_pclk`` cycles after
       ``rst_n`` rises returns either a value or PSLVERR 1. Later reads
       return values.
   * - ``apb_presetn`` alone
     - The core's traffic goes on, and its counters and status keep
       counting. The only effect is that ENABLE returns to 1. A core-value
       read in progress is abandoned with the APB master's own reset, and
       the core side of the handshake returns to zero by itself. The first
       core-value read after the reset completes normally.

With ``test_mode`` at 1 the internal resets come straight from ``rst_n``
and ``apb_presetn``, bypassing the synchronizers, so that scan capture
controls them. ``test_mode`` and ``scan_en`` are 0 in functional operation.


Capacity-limit interrupt
------------------------

``apb_irq`` reports the blocked state (Capacity limit). Release 1.2 added
the output and IRQ_ENABLE by an ECO on release 1.1's routed top, and both
are part of the design from release 1.3.

``apb_irq`` is 1 while IRQ_ENABLE.BLOCKED and CTRL.ENABLE are 1 and the stall
term, as the block last synchronized it, is 1. The stall term is 1 when some
STATUS.BLOCKED bit is 1 and LIVE is at most 15,360, both as the core holds
them. The design specification (Capacity-limit interrupt) derives the
margin of 1,024 entries.

- Timing. ``apb_irq`` changes at the third or fourth rising ``apb_pclk`` edge
  after the stall register changes, and that register follows its inputs at
  the next rising ``clk`` edge. A write of IRQ_ENABLE or CTRL reaches
  ``apb_irq`` at the next ``apb_pclk`` edge after the edge that completes the
  write.
- APB reset. IRQ_ENABLE returns to 0, and ``apb_irq`` is 0 from the fourth
  ``apb_pclk`` edge after ``apb_presetn`` falls (one edge later when the fall
  meets an edge).
- Core reset alone. IRQ_ENABLE keeps its value. ``apb_irq`` falls within the
  bound above once the core reset has cleared the stall register, at most
  four ``clk`` edges after ``rst_n`` falls (one edge later when the fall
  meets an edge), and stays 0 while the queue is empty.
- Engine disabled. While CTRL.ENABLE is 0, ``apb_irq`` is 0.
- Scan shift. ``apb_irq`` follows the scan data of its flop, like every
  output.

The interrupt does not change the recovery (Capacity limit). On the
interrupt, firmware reads STATUS, and if a BLOCKED bit is set it runs the
recovery from step 2. ``apb_irq`` falls by itself once the state ends,
either after the evictions or because an application receive took the old
entry. It can stay high for the synchronizer's bound after the state has
ended, so the handler re-reads STATUS before it evicts again.
