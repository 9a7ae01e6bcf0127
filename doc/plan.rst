Tag-matching engine specification
=================================

The tag-matching engine (``tme``) pairs the message arrivals of one NIC port
with the receives that the host has posted. The NIC has two ports, so the
engine is built once as a hard macro and placed twice. It is made in ASAP7 in
two speed grades. Release 2.1 runs at 800 MHz and release 3.3 at 1 GHz, with
the same function outside the reset cycles (see Speed grades). Its behaviour at the ports and
registers is given in the Tag-matching engine interface document, which you
should read first. This specification describes how the engine is built to
meet it.

The macro is one level with no hardened block inside it, so flat timing across
a hierarchy does not apply to it. It contains eight memory macros and 45,620
placed standard cells, 845 of them spare cells (run record
``r25_release_2_0``).

Fully specified posts are kept in a hash table of 512 bins with four ways each,
split over two banks. Wildcard posts (any source or any tag) are kept in a
small list in flip-flops. Every arrival looks up its bin and the wildcard list
at once and takes the older of the two best hits. One pipeline per bank does
the lookup speculatively, and an operation that finds its bin changed under it
is replayed.

Pipeline
--------

An operation passes through the stages below. The cycle numbers are those of
an arrival accepted at edge 0 that finds the engine running and nothing ahead
of it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - Valid and ready are high at edge 0, and the operation is written into
       its ingress buffer.
   * - 1
     - HS
     - The key is hashed to a bin, wildcard posts are recognized, and the
       operation is written into the operation queue.
   * - 2
     - DS
     - The dispatcher issues the operation to a lane. SRAM addresses and
       enables are sampled at the end of the cycle.
   * - 3
     - RD
     - SRAM data arrive (218 ps access). The four way keys are compared with
       the arrival key under the valid mask to give the bin hit vector.
   * - 4
     - SL
     - The oldest bin hit is picked by sequence number. A post finds its free
       way and merges its key and entry into the rows it read. The wildcard
       list is compared, and the two lowest-index hits are registered with
       their sequence, handle and index.
   * - 5
     - CM
     - The versions are checked, the wildcard hit is chosen after the removal
       correction, the bin and wildcard winners are compared, the winner is
       removed, a kept post takes its sequence number, the meta row is
       written, and the result enters the result queue.
   * - 6
     - RS
     - ``res_valid`` is driven from the output register of the result queue.

The result of that arrival is therefore presented from edge 6. When the engine
was idle it appears one cycle later, at edge 7, because the root clock gates
open one cycle after an ingress buffer fills. The limit is edge 8, which leaves
room to split one stage if timing needs it.

Operation queue and dispatch
----------------------------

Each port has a two-entry ingress buffer. Beside them, a four-entry order FIFO
records for every accepting edge which ports accepted an operation. HS moves
the operations of the oldest recorded edge into the operation queue, the post
ahead of the arrival, and moves on to the next edge only after both have gone.
The queue order is therefore the port acceptance order. Because each
edge brings at most one post and one arrival and HS has a hash unit for each,
HS keeps pace with the ports.

The operation queue has 16 entries. An operation stays in it from HS until it
commits, so that a replay can restart from it. The dispatcher issues up to two
operations a cycle from the head of the queue, strictly in order:

* A bin operation goes to the lane of its bank (bin bit 8).
* A wildcard post takes lane 0 unless the operation behind it goes to bank 0.
  It does not access the SRAMs.
* At most one arrival is issued in a cycle, because the wildcard list has one
  compare set and removes at most one entry a cycle.

Both lanes have the same depth, so operations commit in queue order. These are
the only reasons that hold the head of the queue:

#. Write buffer. An operation is not issued to a bank whose write buffer is
   full, or to a bin that has a write waiting in that buffer, judged on the
   buffer as it stands in DS. A row that enters the buffer at the edge of the
   read is caught by the version window.
#. Wildcard interlock. An arrival behind a wildcard post is not issued in the
   same cycle as the post or the cycle after, so that its SL compare sees the
   new entry. The same-cycle part is needed for correctness, because CM
   compares the wildcard version as registered at the start of its cycle. The
   next-cycle part only saves a replay.
#. Result credit. An operation is issued only while the result queue has room
   for a result from every operation in flight, so no result is ever dropped.
#. Release, walks and self-test. Dispatch stops while a release waits for its
   comparison, during the initialization and release walks, and from the
   start of a memory self-test until the walk after it ends.

Ordering and replay
-------------------

Among the live posts that match an arrival, the one with the lowest sequence
number wins. The wildcard list is kept in post order, so its oldest hit is the
one with the lowest index. Only the bin winner and the wildcard winner are
compared by sequence number (modulo 2^16) at CM.

An operation commits only if its bin version is still the one it read in RD
and, for an arrival, the wildcard version is still the one it saw in SL.
Otherwise it replays. It and every younger operation in both lanes are
flushed, and the dispatcher restarts from it in the next cycle. A replay costs
four dispatch cycles. The bin version advances with every meta write of a
commit. The wildcard version advances on each insertion and on a clear.
Removals by arrivals do not advance it, because the removal correction below
covers them. Posts do not check the wildcard version, because a post never
reads the list.

The pipeline forwards no key, valid mask or sequence number. It has exactly
two bypasses:

Version window
   Each lane keeps the bin versions written by the commits of the three
   operations ahead of it in the same bank, so CM knows the newest version of
   its bin. The commit that writes the meta memory at the same edge as this
   operation's read is compared by meta row (bin bits 7:1) rather than by bin,
   because that read returns undefined data. Note that this also replays an
   operation whose row-mate bin was written at its read edge.

Removal correction
   SL registers the two lowest-index wildcard hits. If the commit in the cycle
   before removed the first of them, CM takes the second. Any registered index
   above the removed entry is lowered by one, because removal shifts the
   entries above it down. Back-to-back arrivals therefore see each other's
   removals without a replay.

CM uses the hold, the wildcard version and the wildcard overflow bit as
registered at the start of its cycle. The only same-cycle forward is the one
from a post returned in the older lane to a post committing in the younger lane
(see Return hold and release).

The stall and bypass rules above are the whole ordering mechanism. Two protocol
models check them for ownership, data, order and deadlock at the smallest size
at which operations collide. One follows the messages between the ports, the
engine and firmware, and the other follows the commit pipeline cycle by cycle
in both lanes. Both pass. The protocol model notes give their sizes, what they
leave out, and the counterexamples that became testbench cases. The decisions
that the models forced are part of this specification:

* Operations enter the queue in port acceptance order, the post first only at
  one edge.
* The same-cycle wildcard interlock is required, the next-cycle one is not.
* The firmware flag needs no same-cycle forward. A returned post that matches
  an arrival cannot commit in the same cycle as that arrival, because a fully
  specified post shares the arrival's bank and a wildcard post is held off by
  the interlock.
* The write buffer rules under Memories, and the lane choice of a wildcard
  post above.
* Firmware takes every queued result before it posts its held receives again
  (see Return hold and release).

Return hold and release
-----------------------

A post that finds its bin full, or the wildcard list full, is returned to
firmware with a result of kind "post returned", and the return hold is set.
While the hold is set every post is returned. Every post that firmware holds is
then younger than every post in the engine, so a hit in the engine is always
the right one. When the older lane returns a post at CM, a post that commits in
the younger lane in the same cycle is returned as well, for the same reason.

Every returned post sets the overflow flag of its bin in the meta memory, or
the wildcard overflow bit for a wildcard post. That meta write advances the bin
version like any other commit. An unexpected arrival carries the firmware flag
(result bit 51) when the hold is set at its CM, or when the overflow flag of its
bin or the wildcard overflow bit is set. The flags can only be set while the
hold is, so this is the rule of the interface document.

``ERROR`` tells the capacity rules apart (release 1.3). A cycle after each
commit, ``match_commit`` holds the hold as it stood before the commit
(``hold_before``) and the kind of the commit's first returned post
(``first_wildcard``). Only that post can meet a rule other than the hold,
because its return sets the hold for the younger lane. A capacity rule
returned it when the returned count (``returns_done``) is not zero and neither
the window event nor ``hold_before`` is set. ``ERROR`` bit 6 is then set for a
wildcard post and bit 5 for a fully specified one, in the cycle in which the
window event sets bit 4. Both registers have no reset, because the returned
count is zero in reset and masks them.

To release the hold, firmware writes to ``RELEASE`` the number of returned
posts that it has taken. The engine stops dispatch, lets the operations in
flight commit, and only then compares the number with ``RETURNED``. If they are
equal, the hold and ``RETURNED`` are cleared and both lanes walk their 128 meta
rows to clear the overflow flags, with the wildcard overflow bit cleared at the
same time. The walk takes about 130 cycles, with ``STATUS`` bit 3 set and no
dispatch. If the numbers differ, the hold stays set and ``ERROR`` bit 3 is set.
The write response is sent after the comparison.

The release does not need firmware's list to be empty. You recover from a hold
while the host keeps posting with this sequence:

#. Stop new arrivals and posts at their sources.
#. Wait until ``STATUS`` shows the engine idle, and take every result.
#. Write ``RELEASE`` with the number of returned posts taken, and check that
   the hold bit is clear.
#. Post the held receives again, oldest first, then let traffic resume.

This keeps MPI order because the held posts were younger than every post in
the engine and are posted again behind all of them, in their own order. Every
queued result must be taken before the first receive is posted again. A flagged
unexpected result that is still queued could otherwise be paired by firmware
with a receive that it has already posted again. A release written while a
returned post still waits in the result queue is refused, because the counts
differ. If one
of them is returned again, the hold is set again and firmware keeps it and the
posts behind it. A random run with a small key space makes holds frequent
enough to exercise this path.

Sequence window
---------------

A post takes the next 16-bit sequence number at CM, and only when it is kept.
Returned posts take no number. The modulo compare is correct only while every
live post lies within 32,767 numbers of the next one. To ensure this, the
commit stage counts the live posts in each eighth of the number space (eight
12-bit counters). A kept post adds one to its eighth, and a match or a clear
subtracts one.

The window is closed when the eighth four behind the next number (its top
three bits plus four, modulo eight) holds a live post. A post that arrives while
the window is closed is returned without a number, sets ``ERROR`` bit 4 and
sets the hold like any other return. The counter therefore waits at the
boundary of an eighth until the old eighth has emptied. The hardware checks
the rule only when the counter enters an eighth. This gives the same result as
a check at every number, because the eighth four behind can only empty while
the counter stays inside the current one.

Hash seed and wildcard clear
----------------------------

The hash seed is 72 bits and needs three register writes, so firmware writes it
into the shadow registers ``SEED0`` to ``SEED2`` and then sets the apply bit of
``CONTROL``. The shadow value is copied to the active seed only when the engine
is idle and no post is live. Otherwise nothing changes and ``ERROR`` bit 1 is
set. Because the engine is idle, no operation can be hashed with a mixed seed,
and because no post is live, no post becomes unreachable.

A clear of the wildcard list (``CONTROL`` bit 1) is applied only when the
engine is idle, otherwise ``ERROR`` bit 2 is set. An applied clear therefore
covers every post accepted before it, even while the result port is stalled.
The clear advances the wildcard version and takes the removed entries out of
the live-post and sequence-window counts.

When one ``CONTROL`` write sets several bits (apply seed, clear and the
self-test start), each condition is judged on the state before the write. The seed is then refused if a wildcard post was live, even though the
same write removes it.

Memories
--------

Each bank has four memories. Every macro sits inside a wrapper as instance
``u_macro``. The self-test bit is the macro's bit in ``SELF_TEST`` and its
number in ``SELF_TEST_FAIL`` (see Memory self-test).

.. list-table::
   :header-rows: 1

   * - Instance (N = 0, 1)
     - Wrapper and macro
     - Row
     - Self-test bit
   * - ``u_bankN.u_key_ram0``
     - ``sram_256x128``, fakeram_256x128
     - keys of ways 0 and 1 of one bin
     - 4N
   * - ``u_bankN.u_key_ram1``
     - ``sram_256x128``, fakeram_256x128
     - keys of ways 2 and 3
     - 4N + 1
   * - ``u_bankN.u_entry_ram``
     - ``sram_256x128``, fakeram_256x128
     - sequence number (16 bits) and buffer handle (16 bits) of each way
     - 4N + 2
   * - ``u_bankN.u_meta_ram``
     - ``regfile_128x64``, fakeregfile_128x64 (1R1W, bit mask)
     - two bins of 21 bits each: valid mask (4), version (16), overflow flag (1)
     - 4N + 3

The key and entry macros have no write mask, so a post writes whole 128-bit
rows. It reads its rows in DS, finds its free way from the valid mask and
merges its key and entry in SL, and puts its sequence number into the entry row
at CM. The two new rows then enter the bank's write buffer, which has two
entries and writes one at each edge at which the bank's SRAMs are not read.
A full buffer writes its oldest entry and accepts the new one at the same edge,
and the full-buffer stall keeps that edge free of reads, so the buffer never
overflows. A replay at CM does not cancel the SRAM read of the operation in DS
in the same cycle, so the buffer does not write at that edge.
The meta macro has a separate write port and a bit mask, so valid bits,
version and overflow flag are written directly at CM.

A read and a write of the same meta row at one edge return undefined data.
The design never relies on such a read, because the version window replays the
reading operation. The project's own simulation model of fakeregfile_128x64
returns unknown data for such a read, so the testbench catches any commit that
used one. The key and entry macros are written only in cycles without a read,
so they have no such case.

Each wrapper also holds the memory's test collar, which acts only while
``scan_mode`` is high. The read data that the lane sees is then the memory's
own write data, so the logic behind every memory takes values that the
patterns set, the read registers observe the write data, and no scan
flip-flop captures the macro's unknown output. XOR trees take the memory's
other inputs to observe flip-flops inside the wrapper: chip enable, write
enable and the address of each 256 x 128 memory into two, and both enables,
both addresses and one bit of each of the five distinct write-mask functions
of each register file into four. The 20 observe flip-flops load only in scan
mode, hold in functional operation, and are scanned like every other
flip-flop. Kept nets drive each macro input pin together with its tap, and
hold the choice of read data at the macro's output pins, so that synthesis
puts no logic of its own between a tap and its pin. With ``scan_mode`` low
the function is release 1.3's, and an equivalence proof of the synthesized
netlist against release 1.3's RTL shows it (``make equiv-release-1-3``). A
bypass from the write data was chosen over scan flip-flops that load the read
data, because it costs no register for each of the 896 read bits and makes
the write data observable through the existing read registers. The memory's
own pins and the side of each choice cell that takes the macro's data cannot
be reached by scan (Tag-matching engine integration notes, section Test). The
memory self-test reaches them in functional operation.

The choice is one AO22 cell on each read bit. Against release 1.3,
synthesis gives 1,841 more cells, 20 of them flip-flops, and 145.7 um2 more
cell area (38,585 cells and 14,187.3 um2 with the macros). On the worst read
path of each memory at SS the choice cell takes 40 to 66 ps, and against
release 1.4's layout those paths lost 62 to 228 ps beyond the change of their
memory's clock lead (lane 1's meta memory gained 38 ps), because synthesis
and placement rebuilt the compares behind them. Every read path still meets
setup at SS by 275 ps or more (run record ``r25_release_2_0``).

After a core reset each lane walks its 128 meta rows to zero while the ports
are not ready. The walk, including the reset synchronizer, takes about 140
cycles, with ``STATUS`` bit 2 set.

The wildcard list holds ``WILDCARD_DEPTH`` entries in flip-flops. The depth is
24, the top of the accepted range of 12 to 24. The engine was first planned at
about 48,000 placed instances. At this depth release 1.0 placed 44,656 (run
record ``r18_release_1_0``), and that is its planned size: every function of the
interface is built, the list cannot grow past its range, and the rest of the
shortfall lies in the first estimate, not in missing logic
(run record ``r05_wildcard_depth``). Release 1.1 places 41,681, with 3,332
fewer hold buffers and 357 more other cells from repair (run record
``r20_release_1_1``). Release 1.2 places 42,511, of which 832 are spare cells
(run record ``r22_release_1_2``), and release 2.0, with the memory collars,
45,620, of which 845 are spare cells (run record ``r25_release_2_0``). A new post is written at the tail at CM. A removal shifts the entries above it
down by one, which keeps the list in post order. The list has one compare set.
It takes its search key from the lane that holds the cycle's arrival, which is
enough because at most one arrival is dispatched a cycle.

Memory self-test
----------------

The memory built-in self-test checks the eight macros in place, through the
pins that the functional logic uses. Firmware starts it over the AXI4-Lite
port. The registers and the firmware procedure are given in the Tag-matching
engine interface, section Memory self-test. The controller ``memory_bist``
sits in the control region on ``clk``, and each memory wrapper
(``sram_256x128``, ``regfile_128x64``) holds the checker of its macro.

March sequence
~~~~~~~~~~~~~~

The controller runs March C- on a solid background, then again on a
checkerboard, and ends with two mask elements on the meta memories. Every
memory takes one operation a cycle over its own rows, the six 256 x 128
memories over rows 0 to 255 and the two meta memories over rows 0 to 127, so
no row is visited twice in one element. The three 256 x 128 memories of a bank
see the same address and data, and both banks run the same sequence. The
element numbers are those that ``SELF_TEST_FAIL`` reports.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 14 13 13

   * - Element
     - Order
     - Operations on each row
     - Background
     - Operations, 256 rows
     - Operations, 128 rows
   * - 0
     - up
     - w0
     - solid
     - 256
     - 128
   * - 1
     - up
     - r0, w1
     - solid
     - 512
     - 256
   * - 2
     - up
     - r1, w0
     - solid
     - 512
     - 256
   * - 3
     - down
     - r0, w1
     - solid
     - 512
     - 256
   * - 4
     - down
     - r1, w0
     - solid
     - 512
     - 256
   * - 5
     - down
     - r0
     - solid
     - 256
     - 128
   * - 6 to 11
     - as 0 to 5
     - as 0 to 5
     - checkerboard
     - 2,560
     - 1,280
   * - 12
     - up
     - w0 with the whole mask
     - solid
     -
     - 128
   * - 13
     - up
     - write all ones through the even mask bits, then read and expect
       0x5555...5555
     - zero
     -
     - 256
   * - 14
     - up
     - write 0xAAAA...AAAA through the odd mask bits, then read and expect
       all ones
     - as left by 13
     -
     - 256
   * - total
     -
     -
     -
     - 5,120
     - 3,200

On the solid background the "0" word is all zeros and the "1" word all ones.
On the checkerboard, bit i of the "0" word of row r is (r bit 0) XOR (i bit 0),
so row 0 takes 0xAAAA...AAAA and row 1 0x5555...5555, and the "1" word is the
complement. Up to element 12 the meta memories are written through their
write port with the whole mask set, and every meta read uses the read port.
The expected word of every read is derived from the background and the
element, and it is compared one cycle after the read with the read data as
the logic sees it, after the collar with ``scan_mode`` low.

The mask elements find the mask faults that whole-mask writes cannot show. A
mask bit stuck at 1 on an odd bit lets element 13 write a one where the
alternating word expects a zero, and one on an even bit lets element 14 write
a zero where all ones are expected. Element 12 first restores the zero
background, because the checkerboard pass leaves ones in the odd bits of the
even rows and element 13 would then fail a good part. The faults that the
testbench forces give these first failures:

.. list-table::
   :header-rows: 1

   * - Fault
     - Element
     - Row
     - Bit
   * - read data bit k of a 256 x 128 memory stuck at 1
     - 1
     - 0
     - k
   * - address bit k of a 256 x 128 memory stuck at 0 (row r reads and
       writes row r with bit k cleared)
     - 1, because row 0 already holds ones when row 2^k is read
     - 2^k
     - 0
   * - write-mask bit 0 of a meta memory stuck at 1
     - 14, the first element that writes with mask bit 0 low
     - 0
     - 0

The meta sequence ends first and waits. One cycle after the last read of the
256-row sequence its compare is made, and then each lane walks its 128 meta
rows to zero with ``STATUS`` bit 2 set, as after a reset. ``STATUS`` bit 4
then falls, ``SELF_TEST`` bit 8 is set, and the ports open one edge later.
From the edge at which the start takes effect to the edge at which ``STATUS``
bit 4 falls, the run takes 5,255 cycles (6.6 us at 800 MHz, 5.3 us at 1 GHz),
as the testbench measures it.

The run leaves every meta row zero, so every bin is empty, as after the walk
of a reset. The key and entry memories keep the last March data, which no bin
refers to. The wildcard list, the hold, ``RETURNED``, the sequence counter,
the event counters, the seeds and ``ERROR`` are not touched.

Start and refusal
~~~~~~~~~~~~~~~~~

A start (``CONTROL`` bit 2) is judged on the state before the write, like the
seed apply. It is taken only if the engine is idle, ``LIVE_POSTS`` is zero,
the result queue is empty, no walk runs, no release waits for its comparison
and no self-test runs. Otherwise nothing starts and ``ERROR`` bit 7 is set.
The conditions keep the run clear of other work:

* An idle engine and no walk leave the memories to the run.
* No post may be live, because the run overwrites every bin.
* The result queue must be empty, because the walk after the run sets
  ``STATUS`` bit 2, which the interface allows only while ``res_valid`` is
  low, and a presented result cannot be withdrawn.
* A waiting release and a running self-test would both need the meta write
  port.

The decision is registered in ``memory_bist`` at edge E, the edge at which
the ``CONTROL`` write takes effect, and ``STATUS`` bit 4 is set from that
edge. ``arr_ready`` and ``post_ready`` close one edge later, at E + 1, so
that the decision never reaches the port registers in the cycle in which it
is made. An arrival or post accepted at E or E + 1 waits in its ingress buffer
or the operation queue and runs after the walk, against empty bins.

From E until the walk after the run ends, dispatch stops (see Operation queue
and dispatch), the idle detector reports busy and the root gates stay open,
and ``STATUS`` does not read idle. A seed apply or a clear is therefore
refused as during traffic, and a second start is refused with ``ERROR``
bit 7. A ``RELEASE`` write is refused with ``ERROR`` bit 3 and answered at
once, because the release walk would take the meta write port in the middle
of the March. The AXI4-Lite slave serves accesses during the March, and it
accepts none during the walk after the run, as during the walk after a reset.
A core reset stops the run and clears ``SELF_TEST`` and ``SELF_TEST_FAIL``,
and the reset's own walk follows. An AXI reset alone does not stop the run.

Attach points
~~~~~~~~~~~~~

Stimulus reaches each 256 x 128 memory through the leg of its address, data
and enable multiplexers that the write buffer already drives. A read takes
that leg with the write enable low, so the read-address path from dispatch
gains no gate. The meta memories are driven through the multiplexer in front
of their write port, which the walks already use, and through a leg of their
own on the read address.

Each checker compares the collar's output with the expected word one cycle
after the read. With ``scan_mode`` low the collar passes the macro's read
data, so the compare also covers the collar's functional side and its select.
The checker registers a mismatch bit and the index of the lowest differing
bit, and ``memory_bist`` keeps each macro's failure bit and the first failure
with its row and element, the lowest macro number when several fail in one
cycle. The checker's inputs, the read data through AND gates and the expected
word, are held while the self-test is off, so the checker does not toggle
with functional reads.

In scan mode the flip-flops of ``memory_bist`` and of the checkers are on the
chains, and the collars work as in release 2.0. The stuck-at grader credits
the faults that a fault simulation of the run on the routed netlist detects
as a class of their own (DB), and gives test coverage with and without them.

Timing and cost
~~~~~~~~~~~~~~~

The self-test runs on the core clock and is timed in the ``func`` mode with
the rest of the logic. In the 800 MHz grade the functional paths keep the
setup floor of +94.0 ps at SS (see Results). The checkers, the held checker
inputs, the stimulus legs and the controller were planned at about 3,000
cells. Synthesis gives 40,348
cells, 10,004 of them flip-flops, and 14,526.8 um2 with the memories, against
release 2.0's 38,585 cells, 9,742 flip-flops and 14,187.3 um2: 1,763 cells,
262 flip-flops and 339.5 um2 more. In the routed layout the utilization check
counts 4,791 cells and 455 um2 (1.59 points of the core) as the self-test's,
which takes in every cell that feeds only the self-test's flip-flops. The
worst setup path of the whole layout at SS is a checker's compare, from its
registered enable to its lowest-bit register, with +107.0 ps; the worst
functional path keeps more (run record ``r26_release_2_1``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``tme``
     - top level, scan ports, instances
   * - ``clock_reset``
     - AXI clock gate, reset synchronizers, root clock gates, idle detector
   * - ``clock_gate``, ``reset_sync``
     - wrappers of ICGx1_ASAP7_75t_R and of the two-flop synchronizer
   * - ``ingress_buffer`` (two)
     - skid buffers of the arrival and post ports
   * - ``key_hash`` (two)
     - keyed hash of the 64-bit key with the 72-bit seed
   * - ``op_queue``
     - order FIFO, operation queue, dispatch, stalls, replay restart
   * - ``bank_lane`` (``u_bank0``, ``u_bank1``)
     - memory wrappers with their collars and self-test checkers, way
       compare, oldest hit in the bin, free way, row merge, write buffer,
       meta walk
   * - ``wildcard_list``
     - entries, insertion, removal with compaction, one compare set for the
       arrival of either lane
   * - ``match_commit``
     - version checks, wildcard hit choice, final winner, sequence numbers,
       hold and release, sequence-window counts
   * - ``result_queue``
     - 16 results, two writes and one read a cycle
   * - ``axi_slave``
     - AXI4-Lite protocol on ``axi_clk``
   * - ``control_registers``
     - seed, counters, status, error bits, release, self-test registers, on
       ``clk``
   * - ``memory_bist``
     - memory self-test controller in the control region: start decision,
       March addresses and data for both banks, expected words, first
       failure

Clocks
------

``clk`` is the core clock. It runs at 1.0 ns in the 1 GHz grade and at
1.25 ns in the 800 MHz grade. The functional constraints take the period from
``::clk_period``, which is 1,000 ps unless a script sets it to 1,250 before
the constraints are read, so one set of constraints times a layout for either
grade.

``axi_clk`` is made inside ``u_clock_reset`` by the AXI clock gate, whose
enable is the input ``axi_phase``. It is declared as a clock generated from
``clk`` with edges 1, 2 and 5, so its period is two core periods and it is
high during the first half of every other core cycle. ``axi_phase`` is
sampled on ``clk`` and must be high in the core cycle that ends with a rising
edge of the NIC's control clock, so the AXI port sees that clock's phase at
the boundary. The control clock therefore runs at half the core clock, 400 MHz
in the 800 MHz grade and 500 MHz in the 1 GHz grade.

The AXI4-Lite port is timed to ``axi_clk``. The control registers live on
``clk``, and the AXI slave reaches them over synchronous paths of one core
cycle, so no synchronizer is needed between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Mode
     - 800 MHz grade (release 2.1)
     - 1 GHz grade (release 3.3)
   * - ``func``
     - ``clk`` at 1.25 ns, ``axi_clk`` at 2.5 ns
     - ``clk`` at 1.0 ns, ``axi_clk`` at 2.0 ns
   * - ``shift``
     - ``clk`` at 10 ns. ``scan_en`` opens every clock gate, the AXI gate
       included, so every flip-flop shifts on ``clk``.
     - as in the 800 MHz grade
   * - ``capture``
     - ``clk`` at 10 ns, with ``scan_mode`` high and ``scan_en`` low. The
       patterns drive ``rst_n``, ``axi_rst_n`` and ``axi_phase``, so the reset
       bypass, the AXI gate, the clock gates' test enables and the memory
       collars are timed in this mode.
     - as in the 800 MHz grade

Both grades take 40 ps of setup and 8 ps of hold uncertainty on ``clk`` and
``axi_clk``.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and synchronized inside by two-flop synchronizers (``reset_sync``).
In ``scan_mode`` the synchronized reset follows the port directly and the
first stage loads its inactive value, so scan capture, which drives the reset
ports as clocked inputs, times no hold into the first stage. The path from
each reset port to its first stages is bounded to 1250 ps in functional
operation in both grades (see Reset bound) and needs no hold buffer. Every
flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous one. No port accepts a transfer while the logic
behind it is in reset.

The AXI reset's synchronizer runs on ``axi_clk``. The core reset's takes its
first stage on ``clk`` and its second on ``axi_clk``, so that the core enters
and leaves reset in step with ``axi_clk``: the core reset asserts at the first
``axi_clk`` edge after the first ``clk`` edge after ``rst_n`` falls, which is
the second ``clk`` edge after the fall when that is an ``axi_clk`` edge and
the third otherwise, and ends at the first ``axi_clk`` edge after the first
``clk`` edge after ``rst_n`` rises. Keep ``axi_phase`` toggling while either
reset is low.

Each handshake output (``arr_ready``, ``post_ready``, ``res_valid`` and the
AXI4-Lite readies and valids) is a register that its synchronized reset
clears at the reset's first edge: for the core reset the ``clk`` edge after
the ``axi_clk`` edge at which it asserts, the third or the fourth ``clk``
edge after the fall, and for the AXI reset the third ``axi_clk`` edge after
``axi_rst_n`` falls. A closer for each port and reset (``port_reset_sync``),
a two-flop synchronizer with stages of its own, asserts with its reset and
holds the outputs low from that edge: one on ``axi_clk`` for the AXI4-Lite
outputs on the AXI reset, and for the core reset two with the first stage on
``clk`` and the second on ``axi_clk``, one for the arrival, post and result
ports and one for the AXI4-Lite readies. The AXI4-Lite readies thus change
only at ``axi_clk`` edges, which keeps that port's 1.2 ns output budget, and
fall at the ``axi_clk`` edge at which the core reset asserts. The port takes
no request at any later ``axi_clk`` edge, the first of which comes after the
core's first reset edge, so no port takes a transfer at an edge at which the
logic behind it is in reset. The handshakes inside the engine use the gated
outputs, so a transfer that the port refuses is not taken inside either.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Clears the ingress buffers, queues, pipelines and undelivered results,
       every live post, the hold, ``RETURNED``, the counters, the sequence
       counter, ``ERROR``, both seeds and the self-test registers, and stops
       a memory self-test, then walks the meta memories.
       ``arr_ready``, ``post_ready`` and ``res_valid`` are low from the
       reset's first edge until the walk ends. The AXI side keeps running and
       answers an access that it had already accepted, but it accepts no new
       one at an ``axi_clk`` edge after that first edge until the walk ends.
   * - AXI (``axi_rst_n``)
     - Clears only the AXI protocol state, and a pending response is lost. The
       engine keeps matching, a memory self-test goes on, and every register
       keeps its value. The AXI ready and valid outputs are low from the
       reset's first edge while the reset lasts.

Clock gating and idle
---------------------

Every region has a root clock gate placed next to the clock entry, so that the
trunk below it stops when the engine is idle. The regions are the operation
queue and dispatch, each lane with its SRAM clock pins, the wildcard list, the
result queue and the control registers. The idle detector closes the gates
when no operation is buffered or in flight, the queues and write buffers are
empty, no walk or memory self-test runs and no AXI access is pending. Leaf
gates are inferred from register enables. At idle 162 flip-flops stay clocked:
143 in the AXI slave on ``axi_clk``, 14 in the ingress control and 5 in the
clock and reset control (run record ``r11_idle_power``). The trunk from the clock entry to the root
gates also keeps running.

A synchronous reset reaches no flip-flop behind a closed gate. To avoid this,
every root gate is held open while the synchronized core reset is asserted and
until the meta walk after it ends, and the idle detector resets to busy. The
gates also stay open during the release walk, from the start of a memory
self-test until the walk after it ends, while an AXI access is pending and
while a write buffer holds an entry.

Scan
----

Full scan uses eight chains of 1,225 or 1,226 flip-flops, 9,807 in all, of which
65 are the spare flip-flops and 20 the memory collars' observe flip-flops. The chains are first stitched by location
after the first global placement, and ``scan_out`` is tied low in the RTL
until then. Each spare flip-flop is stitched in after the second global
placement, ahead of its nearest chain member and on its scan enable, up to a
quota for each chain that keeps the lengths within one flip-flop. A spare
taken into use is still scanned. A chain loads in about 12 us at
100 MHz. Each ``scan_out`` is then driven by an AND of the chain's last output
and ``scan_mode``, through a buffer of its own, so it reads 0 in functional
operation even where the chain ends on a flip-flop without reset (run record
``r06_scan_out_gate``). Every clock gate has its test pin on ``scan_en``. In
``scan_mode`` the synchronized resets follow ``rst_n`` and ``axi_rst_n``
directly, so the tester controls them. The tester and the level above hold
both resets high from before ``scan_en`` rises until after it falls, and the
``shift`` constraints set them constant to match, so no reset input needs a
hold buffer.

Once the clock tree is built, each chain is put in a new order among its own
flip-flops and stitched again, before hold repair. The order follows the tree.
A chain takes its flip-flops leaf buffer by leaf buffer, and under each leaf
clock net by clock net (a leaf clock gate's output or the leaf buffer's), in
falling order of clock arrival at FF. Within a tolerance of 2 ps of the latest
arrival left, the nearest candidate comes first. A hop inside one clock net
shares the whole clock path, so it needs no hold buffer. A hop between nets
captures no later than it launches, apart from the tolerance and the spread
inside a net. The first synchronizer stages are kept off both chain ends, the
scan_out gates move beside the new last flip-flops, and the scan pins stay
where they are. On the release layout the chains hold 1,665 hops between clock
nets, against 7,019 in the order by location, for 30,314 um of scan wire
against 28,003 um. A shift through every chain is simulated on the routed
netlist (run record ``r22_release_1_2``).

Stuck-at test
-------------

The test protocol is given in the Tag-matching engine interface, section Scan
test. Patterns come from the project's own grader (``make stuck-at``), which
reads the routed netlist and takes every cell's function from the kit's
Liberty files. It grades one capture cycle of the full-scan design: the scan
flip-flops are pseudo-inputs and pseudo-outputs, tie cells are constants, a
flip-flop captures only when every clock gate on its clock path is open (the
gate's latch holds ``ENA`` or ``SE`` while ``clk`` is low, from the
statetable), the memory outputs are unknown and the memory inputs are not
observed. With ``scan_mode`` high the memory collars give the logic the
memories' write data in place of their outputs, so no unknown value reaches a
flip-flop when every port is accessible. Simulation is three-valued, so a
fault counts as detected only where an observed point has a known good value
and the opposite known faulty value.

The fault list holds stuck-at 0 and 1 on every pin of every instance, the
memories and spares included, and on every port bit. Two faults of one cell
are equivalent when the cell's faulty functions are the same, and a net with
one load makes its driver's fault equivalent to the load's. Random patterns
with fault dropping come first, then a SAT top-off on each remaining fault's
cone, which merges compatible assignments into one pattern, and then
reverse-order compaction. A fault that changes the shift (a scan path, a clock,
a scan enable at the value the shift does not hold) is credited to the chain
test alone, because the capture model takes the load and unload as working.
The chain test loads a ``0011`` stream twice from an unknown start, and its
shift cycles are simulated in three values with the data inputs unknown. A
flip-flop whose clock never pulses holds its unknown start value, so a fault
that stops a clock counts where one chain shows it from both an all-0 and an
all-1 start. A fault on the scan enable tree at its capture value, or on a
scan path, that the chain test's simulation shows as an unknown unload bit is
detected by implication (DI) where it breaks the shift. The Tag-matching
engine integration notes, section Test, give the rule and its exclusions. DI
faults count as detected and are reported apart.

A fault is untestable (UT) when it has no path to an observed point, its site
is held at the stuck value by ties, every path is blocked by ties, or SAT
proves that no pattern detects it in a wider model with every port free and
the memory outputs known. A fault that is not untestable and that no pattern
detects is ATPG-untestable (AU). Its cause is found by relaxing one constraint
at a time: the memories (``memory``), the held ports (``held``), or, where
neither serves, the capture constants ``scan_mode`` = 1 and ``scan_en`` = 0
(``test_mode``). A fault that changes the shift and that the chain test does
not show is AU with the cause ``shift``. A SAT call that reaches its conflict
budget or a cone of more than 60,000 nodes leaves the fault not detected (ND).

On release 2.0 the stuck-at test coverage is 97.13% with every port
accessible (4,531 faults detected by implication among the detected) and
95.10% with the data, handshake and AXI4-Lite ports held, in 3,366 and
3,362 patterns (run record ``r25_release_2_0``). With the ports accessible
no pattern has an unknown unload bit. The 98% aim is missed: the memories'
own pins and the collar cells' sides that take the macro's data or hold the
scan-mode value cost 2.81% of all faults, which a single-capture scan test
with the memories as black boxes cannot reach. Release 1.4 reached 89.78%
and 87.48%. The Tag-matching engine integration notes, section Test, give the
losses by cause.

Library and threshold voltages
------------------------------

The yield-approved cell list is derived by a script from the installed Liberty
files at build time. It removes these cells:

* AND-OR and OR-AND cells with a three-input term, inverting or not (AO32,
  AO331, AOI33, OA31, OAI333 and the like).
* Inverters and buffers with a drive below one (the xp33 and xp67 cells),
  which includes the HB hold buffers. Hold repair must use full-drive buffers.
* Every SLVT flip-flop (scan flip-flops included), clock gate and clock buffer
  or inverter (CKINVDC among them).

No excluded cell may appear anywhere in the netlist, clock tree and hold fixes
included. SLVT combinational cells are allowed up to 25% of instances.

Flip-flops, clock gates and clock buffers are RVT. Logic is RVT by default,
and LVT and SLVT cells come only from timing repair. The clock tree uses RVT
buffers only. The reason is idle leakage, measured under Budgets below. The
layout flow also bars the LVT flip-flops and clock gates and ``DFFHQx4``, which
has no scan twin. The routed layout holds no excluded cell, and SLVT cells make
up 3.97% of instances, none of them on a clock net (run record
``r22_release_1_2``).

These are the rules of the 800 MHz grade. The 1 GHz grade also allows LVT
flip-flops, and its LVT and SLVT logic comes from a scripted step under a
leakage budget (see Speed grades).

Floorplan
---------

The outline is a 3:2 rectangle with the long side vertical, fixed at RTL freeze
for a utilization of 54% ((cell area + macro area) / core area). The macro area
follows from the LEF sizes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 6
     - 8,426.9
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 561.8
   * - total
     -
     - 8
     - 8,988.7

Synthesis at a wildcard depth of 24 gives 5,215 um2 of cells. Scan flops,
repair buffers and taps are added after synthesis, and at detailed placement
the cells and taps cover 6,372 um2, 1.22 times the synthesized area (run record
``r09_placed_outline``). The core area is therefore (6,372 + 8,988.7) / 0.54,
about 28,450 um2. A width w and a height of 1.5 w give w = 137.7 um and a
height of 206.6 um. The height is rounded to steps of 2.16 um (eight rows, 45
M4 pitches), so that the memory pins flush with the north and south core edges
lie on M4 tracks (run record ``r08_macro_pin_tracks``). The factor of 1.23
measured at a depth of 16 put the width at 137.916 um after it was snapped to
the 0.054 um site. From release 2.0 the floorplan script keeps this outline
and places every signal pin on the layer and rectangle of release 1.2's
abstract, so that a new netlist keeps the NIC's placement of the two macros
and its routing to them.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
   * - core
     - 137.916 x 207.360
   * - margin between core and die, each side
     - 2.16
   * - die
     - 142.236 x 211.680

The clock tree and hold repair add about 6% of cell area after placement, so
sign-off reads 54.8% on the routed layout against 53.5% at detailed placement
(run record ``r22_release_1_2``).

Bank 0's four macros form a group in the north-east corner and bank 1's in the
south-east corner, flush with the core edges. Every macro is placed in R0 with
its pins (M4, west edge) facing west. In each group the two key macros and the
entry macro stand side by side along the north or south edge, from the east
corner westwards, each with a channel on its west side that holds the lane's
RD logic. A channel keeps at least 14 um of placement rows after the 1 um
macro halo on each side, because narrower rows beside a macro get no well taps,
so it is 16.092 um wide. The meta macro sits at the west end of the group
against the group's inner edge, nearest the commit logic, and faces the west
strip.

.. list-table::
   :header-rows: 1

   * - Extent
     - Size (um)
   * - one 256x128 macro with its channel
     - 16.72 + 16.092 = 32.812 wide, 84 high
   * - one group
     - 3 x 32.812 + 8.36 = 106.796 wide, 84 high
   * - west strip beside the groups
     - 137.916 - 106.796 = 31.12 wide
   * - band between the groups
     - 207.36 - 2 x 84 = 39.36 high

The west strip and the central band hold the rest of the logic. Post ingress is
in the north-west, arrival ingress, hash, operation queue and dispatch along the
upper west edge, the wildcard list and the commit logic at the centre between
the lanes, the result queue on the lower west edge, and the control registers,
the clock entry and the root gates in the south-west. The arrival key register
is duplicated for its two kinds of destination (way compares and wildcard
compares) to split its fanout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``arr_valid``, ``arr_data[127:0]``, ``arr_ready``, ``res_valid``,
       ``res_data[63:0]``, ``res_ready``
     - 196
   * - north
     - ``post_valid``, ``post_data[127:0]``, ``post_ready``
     - 130
   * - south
     - AXI4-Lite (106), ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 128

West pins use M4 and north and south pins M5, both at a 48 nm track pitch.
The west edge has about 4,300 tracks for 196 pins. On the north and south
edges the pins are kept over the west strip, where their logic sits, because a
pin over a macro group must be reached over the macro on M5 to M7. The 31 um
strip alone holds about 650 tracks. The pin placer puts the reserved bits that
the engine never reads at the ends of their edges. Their positions are given
in the Tag-matching engine integration notes, section Placement.

Spare cells
-----------

The block carries clusters of spare cells so that a functional change after
tape-out can be made in metal only. A cluster is 13 RVT cells in one row:
two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``BUFx4``, one scan flip-flop ``SDFHx1`` and two ``TIELOx1``.
That covers a change of a few gates and one register. The clusters are placed
after the timing-driven global placement, where a greedy cover of the logic
cells and of the free core puts them, so that every cell lies within 16 um of a
cluster's centre. The 4 um left of the 20 um target allow for the 2 um bins of
the cover and for a cluster's shift to a free row span. No cluster stands in a
macro or its halo. The total follows from that reach rather than from a
share of the cells: a 16 um cover of the core took 64 clusters (832 cells,
1.96% of the placed standard cells, within the usual 1 to 2%) and a largest
distance of 16.9 um on release 1.2's layout, and 65 clusters (845 cells,
1.85%) with a largest distance of 16.4 um to a free cell of every type on
release 2.0's. A cover of the logic
alone took 51 clusters but left a clock buffer that the tree builder placed
later 21 um from every cluster (run record ``r21_eco_base``).

Every input is tied low by the cluster's two tie cells and every output is
open. The spares are fixed and ``dont_touch``, so no repair sizes, buffers or
removes them. Each spare flip-flop hangs on a region clock and sits in a scan
chain (see Scan and Clock tree). Release 1.3 took 35 of them, 31 gates and 4
flip-flops in 6 clusters (see Metal-only change). Release 2.0 places every
cluster afresh, so all its spares are free.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry only the supplies.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the macros to reach their M4 supply pins;
       over each meta memory a third pair midway between the two
     - 0.12
     - 5.4 (2.7 over the meta memories)
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - sparse vertical straps joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.8
     - 5.6
   * - M9
     - vertical straps, the block's supply pins
     - 1.8
     - 5.6

M6 and M8 both run horizontally in ASAP7, so no via can join them directly,
and the M7 straps are needed for that (run record ``r01_power_grid``). The M8
and M9 straps are just under the 2 um width limit and close together, because
1.6 um straps on a 21.6 um pitch left a static drop of 4.5% of the supply at
the meta memories (run record ``r10_first_signoff``).

Clock tree
----------

The clock enters on the south edge at 30% of the die width. The six region
root gates and the AXI clock gate are placed in the second row above the entry
and fixed there, because the tree builder would otherwise move them towards
their regions and leave the long wires in front of them toggling at idle. The
tree is built from RVT buffers only (``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12``) with a 30 ps skew bound. The trunk is routed at the default width.
An earlier rule of double width and spacing on it was never built by the
router, which tapered every segment to the default, while the flow's
estimates still counted it. At sign-off the mean clock arrival at the port
registers is 360 ps at SS, the skew of the whole tree is 44 ps and the largest
clock slew is 29.4 ps at TT (run record ``r22_release_1_2``).

The SRAM clock pins are taken off the clock net before the tree is built. Each
is then driven by an RVT buffer of its own (``BUFx2`` to ``BUFx12``) placed
beside the macro, and the feeder in the lane's tree and the buffer size are
chosen together to bring the edge nearest the lane's lead ahead of the lane's
registers. A branch on an early tree net also delays the registers below that
net, so each candidate is judged against the lane's mean arrival with the
candidate in place.

The lead gives the paths out of a memory (read data into the RD and SL
registers) time that it takes from the paths into it (address, enable, write
data and mask, captured at the memory clock). On the routed layout, setup out
of the memories has more than twice the slack of setup into them, so the two
would balance only with the memories clocked after their lanes. Hold at the
memory inputs cannot take that, because the memories need 50 ps of hold and
their fastest inputs come straight from a register through one gate, and any
hold buffer added there takes back the setup that a smaller lead gives. Each
lane's lead is therefore the smallest at which no memory input of the lane
falls below the flow's 15 ps hold margin at FF with its hold buffers taken out,
as ``make memory-lead`` measures it on the routed layout. Up to release 1.1 the
derivation added the delay of the hold buffers instead of taking it out, which
gave too small a lead on a layout with many buffers (run record
``r21_eco_base``). The search times the sixteen tree nets whose estimated
arrival comes nearest the aim with a middle buffer size, then every size on
the three nearest that arrive early and the two nearest that arrive late.
Release 2.0's leads are 56.0 ps for lane 0 and 62.0 ps for lane 1, from the
derivations on its trial layouts. On the release layout's placement estimate
every pin lands within 11 ps of its set lead, and on the routed layout lane
0's pins lead by 47.1 to 67.2 ps and lane 1's by 44.9 to 64.2 ps. Derived
again on the release layout the leads come to 35.6 ps and 81.3 ps, so no pin
lands within 10 ps of its derivation (run record ``r25_release_2_0``). One
input of each lane's entry memory sets the derivation, and its hold without
buffers, taken against its lead, moved by up to 13 ps at FF between layouts
of the same netlist, so the derivation moved by up to 25 ps. A lead set from
one layout therefore cannot be held to 10 ps on the next; it would have to
be trimmed on the routed layout itself. Every memory pin meets setup and
hold.

The spare flip-flops hang on the tree from the start. Each takes the region
clock of its nearest chain member, the net below the region's root gate (or
``clk`` itself for the post buffer), never a local clock gate's output, so it
stops at idle with its region and a change that uses it moves no clock.

The registers of each port interface hang on one clock branch, because the port
budgets count from their mean clock arrival and sign-off allows them only a
small spread about it.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, and only where an end misses its target. After the
tree, the target is the 8 ps hold uncertainty alone, because placement
estimates read hold 6 to 14 ps worse than sign-off on average at the ends
that take hold buffers. After global routing, the target is the uncertainty
plus a margin of 11 ps. The wire estimates take the extracted resistance of
each layer and a capacitance fitted to sign-off's extraction, so at that point
the flow reads hold within about a picosecond of sign-off on average. The
margin is the largest amount by which the flow overstated sign-off's hold at
an end with hold buffers, plus a guard of 2.5 ps, rounded up. Only the ends
whose flow slack is at most 40 ps count, since the repair aims at none above
it: on release 3.0's layout with the memory straps, a scan enable pin 63 ps
clear of any repair, whose buffer belongs to the scan-enable tree, had set
the margin at 15 ps, and the ends within reach give 7.9 ps, so 11 ps. That
took the layout's hold buffers from 1,547 to 1,448, with sign-off's hold at
FF at +10.3 ps (run records ``r19_hold_buffers`` and ``r27d_hold_margin``).

Hold ECO
~~~~~~~~

A last repair runs on the routed layout, where the flow would put metal fill.
It extracts the layout, repairs hold at FF only where an end is below 6 ps
plus a guard of 8 ps, legalizes only the new and resized cells, destroys the
wires of each touched net, routes them again and fills again, in up to three
rounds. It fails on router DRC or antenna violations, unrouted nets, an end
left below its target, or setup lost below zero. The layout's own extraction
reads about 10% more capacitance than sign-off's, and the guard is the largest
amount by which it overstated sign-off's hold near the target, 7.4 ps, rounded
up (run record ``r21_eco_base``). The 6 ps are the margin that the NIC's flat
timing needs (see the Tag-matching engine integration notes, section Hold
margin). On release 2.0's layout the ECO added 7 buffers and resized 2 cells,
and sign-off's worst hold at FF is +9.9 ps in the func mode and +9.2 ps in the
shift and capture modes.

The hold buffers that remain stand mostly between the input ports and their
registers. An input's hold check compares the budget's reference register,
early, with the capturing register, late, and credits no common clock path,
so the derates alone put about 20 ps of the requirement there. The memories
need 50 ps of hold at their inputs.

Metal-only change
-----------------

Release 1.3 was release 1.2's layout with the register change in metal only,
made as a stage of its own on the routed database (the ``eco`` variant of the
flow at commit ``9bda036``): a hand-written patch moved pins onto free
spares, one ECO round of ``flow/eco_route.tcl`` that keeps every cell in
place rerouted the touched nets, and sign-off's ``[frozen]`` check compared
the result with the rebuilt release 1.2. Release 2.0 lays out every layer
again, so ``[frozen]`` no longer applies and the sign-off configuration holds
no frozen start. Its base is ECO-ready as release 1.2's was: the hold ECO
runs as a scripted stage on the routed database, every spare is free, and the
grader classes the spares apart. A later metal-only change takes the same
steps on release 2.0's routed database.

Budgets
-------

The timing budgets below were drawn for the 800 MHz grade, at SS (0.63 V,
100 C) with 5% OCV and 40 ps setup uncertainty, against the 1,250 ps core
cycle. The 1 GHz grade is planned instead from the timing of a routed layout
by endpoint class (see Speed grades). Figures that involve the SRAMs rest on
their typical-only timing model, with a 10% derate, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Path
     - Budget (ps)
     - Total (ps)
   * - SRAM read to hit register (estimate)
     - 240 access + 40 wire + 150 compare + 25 setup + 40 uncertainty
     - 495
   * - SL wildcard cone
     - 80 clock to output + 45 compare + 200 match tree + 220 two-hit pick +
       180 select + 65 setup and uncertainty, plus 5% OCV
     - about 830
   * - CM cone (estimate)
     - 80 clock to output + 90 hit choice + 270 sequence compare + 90 winner +
       180 enable fanout + 155 meta write setup, uncertainty and early SRAM
       clock, plus 5% OCV
     - about 910

After placement, at a depth of 16 and with ideal clocks, the worst setup slack
was +95.5 ps and no pipeline stage had less than 117 ps (run record
``r04_placed_timing``). The routed layout of release 1.2 has a worst setup
slack of +97.7 ps at SS, on the carry chain of the match commit's live count
(run record ``r22_release_1_2``).

Every port is registered at the port. The time left inside the block is the
period less the external delay and the uncertainty, counted from the mean clock
arrival at the port registers. The external delays are the same in both
grades, so at 1 GHz a port on ``clk`` keeps 250 ps less inside the block and
a port on ``axi_clk`` 500 ps less.

.. list-table::
   :header-rows: 1

   * - Port path
     - External delay (ps)
     - Inside at 800 MHz (ps)
     - Inside at 1 GHz (ps)
   * - ``arr_valid``, ``arr_data`` in, ``arr_ready`` out
     - 450
     - 760
     - 510
   * - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - 550
     - 660
     - 410
   * - ``post_valid``, ``post_data`` in, ``post_ready`` out
     - 600
     - 610
     - 360
   * - ``axi_phase`` in
     - 600
     - 610
     - 360
   * - ``s_axi_*`` in and out, on ``axi_clk``
     - 1,200
     - 1,260
     - 760
   * - scan ports in ``shift``, ``clk`` at 10 ns
     - 2,500
     - 7,460
     - 7,460

A cycle model of the dispatch rules (``model/throughput.py``) gave 1.07
operations a cycle with uniform keys, equal numbers of arrivals and posts, 5%
of posts wildcard and every arrival counted as a meta write. In the model about
0.8% of operations replay, the head of the queue waits on a full write buffer
in about 17% of cycles, and the second slot is lost mostly to two operations
for one bank. The rate measured by the testbench's workload run is given
under Results.

Idle leakage decides the threshold voltages, because idle standard-cell power
may be only 15% of full load. An LVT netlist was estimated to leak about 0.5 mW
at SS and 100 C. Measured on the routed netlist with the workload's
activity, full load takes 8.50 mW and idle 0.746 mW, so idle is 8.77% (run
record ``r22_release_1_2``). In the earlier layout of run record
``r11_idle_power`` (8.98%), leakage was 0.199 mW of the idle figure, and the
1,018 SLVT cells from timing repair leaked 0.103 mW of it, more than the
43,161 RVT cells together (0.084 mW).

Static IR drop is limited to 2% of the supply on each rail (12.6 mV at
0.63 V), measured from the block's M9 supply pins. The drop of the chip grid
down to those pins adds to it, so the level above owns the rest of the chip's
budget. If the chip holds the 5% that sign-off allows, the level above gets 3%
(18.9 mV) to the block's pins. The memories dominate the load. Each is assumed
to draw 4 mW beyond its Liberty power, so every power and IR figure below that
includes them is an estimate. Sign-off takes the 4 mW in both grades, although
a memory draws about a quarter more at 1 GHz (see Speed grades).

Speed grades
------------

The engine is made in two speed grades. Release 2.1 is the 800 MHz grade and
stays buildable from its own commit. Release 3.3 is the 1 GHz grade, in
place of release 3.2, whose RTL and layout it keeps. It keeps release 2.1's
function cycle for cycle at every port outside the reset cycles, in which
its core reset keeps step with ``axi_clk`` and its ports close from the
first edge of each synchronized reset (see Resets), and it keeps the latency
of 7 cycles at idle and the rate of at least 0.9 operations a cycle, and it
is laid out in release 2.1's outline, pins, M9 supply pins and memory
placement. A part closed at 1 GHz also runs at 800 MHz, so release 3.3
can take the place of release 2.1 in the NIC. The tests of release 2.1's
testbench hold the function, the latency and the rate in both grades.

Only the core clock differs between the grades (see Clocks). The ports keep
their external delays (see Budgets), the reset bound stays at 1250 ps, and
the uncertainties, the 5% OCV and the memories' 10% derate are unchanged. At
1.0 ns every path timed over one core period loses 250 ps, and the paths from
``axi_clk`` to ``axi_clk`` and the AXI4-Lite port paths lose 500 ps.

An RTL change in the 1 GHz grade is a restructuring inside a stage. It keeps
the same registers with the same next-state functions, and the equivalence
checker proves it against release 2.1's RTL. The port closers and the core
reset's step with ``axi_clk`` are the one change of function. The proof holds
each closer's second stage at its inactive value, so that the closers gate
nothing, and its reference is release 2.1's RTL with the core reset
synchronizer's second stage on ``axi_clk``, so that both sides enter and leave
reset at the same edges. It shows the function equal outside the cycles in
which a closer is asserted. Where a register moves, a
sequential proof at the ports shows the function unchanged. No change adds a
pipeline stage or a cycle.

Starting point
~~~~~~~~~~~~~~

Release 2.1's routed layout was timed at 1.0 ns in the ``func`` mode on
sign-off's parasitics (``make period-timing``, run record
``r27a_1ghz_starting_point``). At SS 2,065 endpoints fail, with a worst slack
of -143.0 ps and a total negative slack of -66,563.6 ps. Setup is met at TT
(+26.4 ps) and FF (+110.9 ps). Hold is met at every corner, with +10.3 ps at
FF as at 800 MHz, because hold does not depend on the period. Timed the same
way at 1.25 ns, the layout keeps +107.0 ps at SS, which is sign-off's figure
for release 2.1.

Each endpoint is counted once, in the first class of the table that its worst
path fits. A path that ends where a worse path ends is therefore counted in
the worse path's class. The memory read class, for example, holds only the
endpoints whose worst path starts at a memory, and the worst path out of each
memory is given under Memory clock leads.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class, SS
     - Worst slack at 1.25 ns (ps)
     - Worst slack at 1.0 ns (ps)
     - Failing endpoints at 1.0 ns
     - Total negative slack at 1.0 ns (ps)
   * - memory read to the hit and commit registers
     - +162.6
     - -87.4
     - 4
     - -203.7
   * - dispatch to memory address and write data
     - +118.7
     - -131.3
     - 98
     - -7,251.3
   * - self-test checker compare
     - +107.0
     - -143.0
     - 11
     - -920.0
   * - wildcard two-hit pick
     - +111.7
     - -138.3
     - 776
     - -28,467.8
   * - reset inputs to the synchronizers
     - +120.6
     - -129.4
     - 4
     - -320.7
   * - AXI request registers to the core
     - +168.4
     - -81.6
     - 3
     - -126.4
   * - AXI clock and AXI ports
     - not listed
     - +139.4
     - 0
     - 0
   * - queue tail to the ready registers
     - +252.9
     - +2.9
     - 0
     - 0
   * - clock gate enables
     - +130.3
     - -119.7
     - 436
     - -11,813.6
   * - result queue
     - +175.7
     - -74.3
     - 459
     - -9,495.0
   * - other ports
     - +155.2
     - -94.8
     - 65
     - -2,622.2
   * - match and commit
     - +155.9
     - -94.1
     - 49
     - -1,887.6
   * - lane registers
     - +186.6
     - -63.4
     - 90
     - -1,732.1
   * - ingress buffers
     - +181.2
     - -68.8
     - 52
     - -1,110.9
   * - other registers
     - +182.1
     - -67.9
     - 18
     - -609.2

The report lists only endpoints below a slack bound, and at 1.25 ns no AXI
clock or AXI port endpoint is among them, because these paths keep at least
250 ps more there than at 1.0 ns. Release 2.1's worst paths pointed at the
memories, the checkers, the wildcard pick and the AXI request registers.
Timing every endpoint also shows the clock gate enables and the result queue,
which hold 895 of the failing endpoints, and the reset inputs and the other
port paths, whose time inside the block shrinks with the period.

Levers
~~~~~~

Each class is closed with the levers below, in the order given. Restructuring
and placement come first because they add little or no leakage, and Vt comes
last, LVT before SLVT (see Threshold voltages and leakage).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Class
     - Levers, in order
   * - memory read to the hit and commit registers
     - The compare and select cones after the memories restructured, cells
       placed at the macro pins, then LVT and SLVT.
   * - dispatch to memory address and write data
     - The address multiplexer's select decoded a stage earlier where it is a
       register's function, cells placed at the macro pins, then LVT and SLVT.
   * - self-test checker compare
     - A lowest-bit encoder of log depth in each checker, then LVT and SLVT.
   * - wildcard two-hit pick
     - A pick of log depth, then LVT and SLVT.
   * - reset inputs to the synchronizers
     - None in the block: the bound is 1250 ps (see Reset bound).
   * - AXI request registers to the core
     - Placement, then LVT and SLVT. These paths launch on ``axi_clk`` and
       capture on ``clk`` one core period later, so they lose the whole
       250 ps.
   * - AXI clock and AXI ports
     - None needed.
   * - queue tail to the ready registers
     - Watched. The post ready register keeps +2.9 ps and the arrival ready
       register +70.3 ps, each 250 ps below its slack at 1.25 ns.
   * - clock gate enables, result queue
     - The worst paths of both classes start at the sequence-window register
       ``u_match_commit.grow_eighth``, and the cone behind it in CM is
       restructured first, then LVT and SLVT on the logic. The clock gates
       stay RVT.
   * - other ports
     - Port registers placed at their pins, then LVT and SLVT. The post
       inputs keep 360 ps inside the block.
   * - match and commit, lane registers, ingress buffers, other registers
     - Placement, then LVT and SLVT.

Release 3.2's layout, which release 3.3 keeps, closes every class without an
RTL change for timing. Synthesis at high effort, timing repair, which may take LVT, and the Vt step (see
Threshold voltages and leakage) leave the worst functional endpoint at
+12.3 ps at SS (a post data input register), with 9 endpoints within 25 ps,
the reset inputs at +78.2 ps and the memory classes at +52.1 ps and more
(run record ``r29_release_3_2``). Restructurings of the wildcard pick, the checkers'
encoders, the dispatch cone, the sequence window and the result queue were
written and proved equivalent to release 2.1's RTL, but are not taken: the
layout closes without them, and with the testbench held at release 2.1's, a
mutant that survived in a restructured unit could not be answered by a
better test.

Reset bound
~~~~~~~~~~~

Both reset inputs enter two-flop synchronizers, whose first stages resolve a
fall or rise that lands at any time, so their paths are not timed to an edge.
``set_max_delay 1250 -ignore_clock_latency`` bounds them in both grades, to
keep the wire from the port short. 1250 ps is the largest maximum delay that
the specification's limits allow. The reset ports' 600 ps budget counts from
the mean clock arrival at the registers, about 440 ps at SS, while the bound
leaves out only the capturing clock's latency, so the reset reaches the port
at about 1040 ps: a bound of one 1.0 ns period would fail before the path
enters the block, whatever the block holds. The path inside the block, from
the port through the input buffer and the scan-mode bypass to a first stage,
takes under 80 ps. Sign-off judges the bound in its setup item of ``func`` at
SS.

Memory clock leads
~~~~~~~~~~~~~~~~~~

The memory clock leads stay as derived. Each lane's lead is the smallest at
which every memory input keeps the flow's 15 ps hold margin at FF (see Clock
tree), and hold does not depend on the period. ``make memory-lead`` at 1.0 ns
on release 2.1's layout therefore derives the same leads as at 1.25 ns,
67.0 ps for lane 0 and 50.0 ps for lane 1 (run record
``r27a_1ghz_starting_point``).

A larger lead gives the read side time that it takes from the address side,
and a smaller one does the reverse and also takes the memory inputs below
their hold margin. At 1.0 ns the address side fails at every memory and the
read side at every key and meta memory, so moving a lead only trades one side
for the other. Both memory classes are closed by restructuring, placement at
the macro pins and Vt instead.

.. list-table::
   :header-rows: 1

   * - Memory and clock pin
     - Lead at SS (ps)
     - Setup into the memory at SS (ps)
     - Setup out of the memory at SS (ps)
     - Hold into the memory at FF (ps)
   * - ``u_bank0.u_entry_ram``, ``clk``
     - 50.3
     - -114.3
     - +39.3
     - +20.4
   * - ``u_bank0.u_key_ram0``, ``clk``
     - 64.7
     - -129.8
     - -78.0
     - +41.3
   * - ``u_bank0.u_key_ram1``, ``clk``
     - 63.5
     - -131.4
     - -87.9
     - +39.1
   * - ``u_bank0.u_meta_ram``, ``rclk``
     - 52.7
     - -74.5
     - -103.1
     - +35.7
   * - ``u_bank0.u_meta_ram``, ``wclk``
     - 53.6
     - -80.2
     -
     - +23.7
   * - ``u_bank1.u_entry_ram``, ``clk``
     - 53.2
     - -111.3
     - +16.9
     - +20.4
   * - ``u_bank1.u_key_ram0``, ``clk``
     - 66.9
     - -131.0
     - -97.1
     - +40.0
   * - ``u_bank1.u_key_ram1``, ``clk``
     - 50.3
     - -122.3
     - -101.0
     - +35.7
   * - ``u_bank1.u_meta_ram``, ``rclk``
     - 58.9
     - -83.4
     - -56.8
     - +40.1
   * - ``u_bank1.u_meta_ram``, ``wclk``
     - 67.5
     - -42.0
     -
     - +29.3

All figures through a memory rest on its typical-only timing model and are
estimates.

Threshold voltages and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Faster cells leak more, and the idle-to-full ratio must hold at both clocks,
because the NIC may run a 1 GHz part at either. At SS and 100 C an
``INVx1`` leaks 0.7 nW in RVT, 4.8 nW in LVT and 31 nW in SLVT, and SLVT is
about 15% faster than LVT. Cells are chosen by these rules:

* Flip-flops are RVT or LVT, never SLVT.
* Clock gates and clock buffers stay RVT.
* Logic is RVT by default, LVT where setup needs it, and SLVT last, only on
  paths that LVT does not close.

The budget is the tighter of two bars. SLVT cells may make up at most 25% of
instances, and idle standard-cell power may be at most 15% of full load at
both 1.0 and 1.25 ns. Added leakage is the same at both clocks while full load
is lower at 800 MHz, so the 800 MHz case binds. With release 2.1's 0.726 mW
idle and 9.456 mW full load (run record ``r26_release_2_1``), the ratio
(0.726 + x) / (9.456 + x) stays within 0.15 only for an added leakage x of at
most 0.81 mW. At 1 GHz full load is about 9.456 x 1.25 = 11.8 mW, and the
same leakage gives a lower ratio there.

The SLVT cells of run record ``r11_idle_power`` leaked about 0.1 uW each
(1,018 cells, 0.103 mW), and 0.81 mW is therefore about 8,000 SLVT cells.
That is fewer than the 25% share, about 11,400 of release 2.1's 45,502
instances, and the leakage bar binds first.

Vt assignment is a scripted step (``flow/vt_assign.tcl``). After the clock
tree it gives LVT to the logic of every path within 10 ps of failing at SS,
ahead of timing repair. Repair keeps off SLVT and may itself take LVT when it
sizes a cell. After global routing the step gives LVT again to paths within
10 ps, then SLVT only to the logic of paths that still fail, and the hold ECO
stage repeats both on extracted wires with a 3 ps margin. Flip-flops, clock
gates, clock buffers, macros and spare cells are never moved, and the layout
still bars LVT flip-flops. ``make vt-report`` gives the Vt mix of the routed
layout, the step's moves by endpoint class and the leakage above the same
cells in RVT (Liberty state means at SS) against the 0.81 mW budget. The
project's idle-power check runs at 1.0 and 1.25 ns on every layout that
changes the Vt mix (``make checks``).

Hold
~~~~

Faster cells on short paths cost hold buffers at FF. The cap stays 1,500
hold buffers in the routed netlist, and the hold ECO keeps its +6 ps margin
for the NIC's flat timing (see Hold ECO).

Power and IR drop
~~~~~~~~~~~~~~~~~

Standard-cell dynamic power rises with the clock. Sign-off's IR drop takes
the 4 mW of extra power for each memory and feeds the grid at the block's M9
pins under the NIC's bumps. At 1 GHz a memory draws about a quarter more, so
the project's own IR run (``make ir-drop``) also states the drop with 5 mW
for each memory. Scaled from release 2.1's 1.69% on VDD (run record
``r26_release_2_1``), the drop at 1 GHz comes to about 1.9% with 4 mW and
2.1% with 5 mW, against the 2% limit. These figures rest on the memories' typical-only
model and are estimates.

The M9 straps are the block's supply pins, which the pin check holds, so a
strap added on M9 would change the abstract. Margin comes from M5 to M8
straps instead, near the memories first, and the run record of a layout that
adds them states the signal tracks that they cost. The 1 GHz grade adds one
M5 pair over each meta memory, midway between the grid's two pairs there, in a
macro grid of their own joined to the memory's M4 supply stripes and to the
M6 straps (``flow/pdn.tcl``). It takes 8 of the 174 M5 tracks across a meta
memory, and brings the project's drop at 5 mW and 1 GHz from 2.20% to 1.65%
on VDD and from 2.06% to 1.59% on VSS, and sign-off's at 4 mW from 1.89% to
1.44% (run records ``r27c_meta_memory_straps`` and ``r27_release_3_0``).
The integration notes give
the NIC the block's supply current at both clocks, because each of the two
copies draws more at 1 GHz.

If 1.0 ns is missed
~~~~~~~~~~~~~~~~~~~

The target is not relaxed. If 1.0 ns does not close with the function
unchanged after three different, well-founded attempts, each named in its run
record, then 1.0 ns stays listed with its best slack and what limits it. The
release goes on from the best routed database, and the README states that it
is not signed off at 1.0 ns. The shortest period at which that layout closes
may be given as a figure only. A release signed off at such a period would
not be the 1 GHz grade, and its ``axi_clk`` would match no NIC clock.

Results
-------

Every figure below belongs to the 800 MHz grade, was measured on the routed
layout or its netlist and passes its limit. The stuck-at coverage has no limit and misses its aim, and the
memory clock leads miss their 10 ps window (see Clock tree and run record
``r25_release_2_0``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Figure
     - Limit
     - Measured
     - Run record
   * - throughput, uniform keys, 5% wildcard posts
     - at least 0.9 operations a cycle
     - 0.994 (``test=workload``)
     - ``r25_release_2_0``
   * - arrival to result, engine idle
     - at most 8 cycles
     - 7 (``test=latency``)
     - ``r25_release_2_0``
   * - worst setup slack, ``func``, SS
     - 0, with a target of release 1.0's +94.0 ps
     - +99.4 ps
     - ``r25_release_2_0``
   * - worst hold slack at FF, ``func``, ``shift`` and ``capture``
     - 0, with a target of +6.0 ps for flat timing at the NIC
     - +9.9, +9.2 and +9.2 ps
     - ``r25_release_2_0``
   * - worst setup slack, ``capture``, SS
     - 0 at 10 ns
     - +6.57 ns
     - ``r25_release_2_0``
   * - hold buffers in the routed netlist
     - 1,500
     - 1,190
     - ``r25_release_2_0``
   * - spread of the port registers about their mean clock arrival, SS
     - 62.5 ps (5% of the period)
     - 31.2 ps
     - ``r25_release_2_0``
   * - largest distance from a logic cell to a free spare of each type
     - 20 um
     - 16.4 um (845 spares, all free)
     - ``r25_release_2_0``
   * - static IR drop, VDD and VSS (estimate)
     - 2% of the supply
     - 1.69% (10.6 mV), 1.54% (9.7 mV)
     - ``r25_release_2_0``
   * - power at SS, workload (estimate)
     - none
     - 60.73 mW, memories 52.28 mW
     - ``r25_release_2_0``
   * - idle to full-load standard-cell power, SS
     - 15%
     - 6.71% (0.621 of 9.253 mW)
     - ``r25_release_2_0``
   * - placed standard cells
     - 96,000
     - 45,620 (845 spare; 38,577 synthesized)
     - ``r25_release_2_0``
   * - SLVT share of instances
     - 25%
     - 0.94%
     - ``r25_release_2_0``
   * - excluded cells
     - 0
     - 0
     - ``r25_release_2_0``
   * - stuck-at test coverage, every port accessible
     - none; the aim is 98%
     - 97.13% (missed; see Stuck-at test)
     - ``r25_release_2_0``
   * - unknown unload bits, every port accessible
     - 0, or each named with its cause
     - 0
     - ``r25_release_2_0``
   * - utilization, cells, taps and macros
     - 54% at RTL freeze
     - 54.3% placed, 55.3% routed
     - ``r09_placed_outline``, ``r25_release_2_0``
