Tag-matching engine interface
=============================

The tag-matching engine (``tme``) matches the message arrivals of one NIC port
against the receives that the host has posted. You give it arrival headers on
the arrival port and posted receives on the post port, and it answers on the
result port with the buffer handle of the matching receive, or reports the
arrival as unexpected. Firmware configures and observes the engine over an
AXI4-Lite port. This document states everything that is visible at the ports
and registers, and is the reference for verification.

Ports
-----

Every port except the resets is synchronous to ``clk``, or to ``axi_clk`` for
the AXI4-Lite port. A transfer happens at a rising edge of the port's clock at
which both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz or 1 GHz by speed grade (see Clocks)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - high in each core cycle that ends with a rising edge of ``axi_clk``
   * - ``arr_valid``, ``arr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - arrival handshake
   * - ``arr_data``
     - in
     - 128
     - ``clk``
     - arrival header
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1, 1
     - ``clk``
     - post handshake
   * - ``post_data``
     - in
     - 128
     - ``clk``
     - posted receive
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite write channels: ``awaddr[11:0]``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``bresp[1:0]`` and their valid and ready
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite read channels: ``araddr[11:0]``, ``rdata[31:0]``,
       ``rresp[1:0]`` and their valid and ready
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - ``clk``
     - scan shift enable and scan mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chain ends

Clocks
~~~~~~

The engine is made in two speed grades, which differ only in the core clock.
Release 2.1 runs at 800 MHz and release 3.0 at 1 GHz, and a release 3.0 part
also runs at 800 MHz. Every cycle count in this document holds in both.

``axi_clk`` is made inside the engine by gating ``clk`` with ``axi_phase``.
Drive ``axi_phase`` high in every other core cycle, so that ``axi_clk`` runs at
half the core clock, in phase with the clock of your AXI4-Lite master.
``axi_clk`` rises at the ``clk`` edge that ends a cycle in which ``axi_phase``
was high. Drive and sample the AXI4-Lite signals at those edges only.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``clk`` at 800 MHz
     - ``clk`` at 1 GHz
   * - ``axi_clk``
     - 400 MHz (2.5 ns)
     - 500 MHz (2.0 ns)
   * - ``axi_phase``
     - high in every other core cycle
     - high in every other core cycle
   * - AXI4-Lite master
     - the NIC's 400 MHz control clock, in phase with ``axi_clk``
     - a 500 MHz control clock made from the core clock's source, in phase
       with ``axi_clk``

At 1 GHz a 400 MHz clock lasts 2.5 core cycles, which no ``axi_phase``
pattern gives, so a NIC that runs the engine at 1 GHz runs its control fabric
at 500 MHz. This is the only change of integration between the grades. The
AXI4-Lite port keeps its 1.2 ns budget outside the block at both clocks
(Tag-matching engine integration notes, section Port budgets). At 500 MHz the
block therefore keeps 760 ps of the 2.0 ns cycle inside, after the 40 ps
uncertainty.

Field layouts
-------------

The match key is bits [63:0] of an arrival or a post: context, source rank and
tag, in that order from bit 0.

.. list-table:: Arrival (``arr_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - context
   * - [31:12]
     - source rank
   * - [63:32]
     - tag
   * - [95:64]
     - header ID, returned in the result
   * - [127:96]
     - reserved, ignored

.. list-table:: Post (``post_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - context
   * - [31:12]
     - source rank, ignored when bit 80 is set
   * - [63:32]
     - tag, ignored when bit 81 is set
   * - [79:64]
     - buffer handle, returned in the result
   * - [80]
     - any source
   * - [81]
     - any tag
   * - [127:82]
     - reserved, ignored

.. list-table:: Result (``res_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - buffer handle of the matched or returned post, zero for an unexpected
       arrival
   * - [47:16]
     - header ID of the arrival, zero for a returned post
   * - [49:48]
     - kind: 0 matched, 1 unexpected, 2 post returned (3 is never issued)
   * - [50]
     - wildcard: for a match, the post was a wildcard post; for a returned
       post, it was a wildcard post; zero for an unexpected arrival
   * - [51]
     - firmware may hold a matching post; set only on unexpected arrivals
   * - [63:52]
     - zero

Matching
--------

Operation order
~~~~~~~~~~~~~~~

Arrivals and posts form one sequence of operations, in the order in which the
ports accepted them. When an arrival and a post are accepted at the same edge,
the post comes first. The engine gives every result as if it processed this
sequence one operation at a time, and it issues the results in that order.
Pipelining, replays and the two banks never change a result.

A post with neither the any source nor the any tag bit is fully specified and
is kept in a bin of the hash table. A post with either bit set is a wildcard
post and is kept in the wildcard list. A post that is kept is live until an
arrival matches it, a firmware clear removes it (wildcard posts only) or the
core is reset.

Posts
~~~~~

Each post is handled by the first rule below that applies:

#. If the return hold is set, the post is returned.
#. If the sequence window is closed (see below), the post is returned, the
   window error bit is set and the hold is set.
#. If the post is a wildcard post and the wildcard list already holds
   ``WILDCARD_DEPTH`` live posts, the post is returned, the list-full error
   bit is set and the hold is set. Otherwise a wildcard post is kept.
#. If the post is fully specified and its bin already holds four live posts,
   the post is returned, the bin-full error bit is set and the hold is set.
   Otherwise it is kept.

Only the rule that returns a post sets its error bit. A post that the hold or
the window returns sets neither the list-full nor the bin-full bit, even when
the list or its bin is full as well. This holds for two posts that finish in
the same cycle too. When the older one is returned, it sets the hold first,
and the younger one is returned by rule 1.

A post that is kept takes the next post sequence number, and the counter
advances by one, modulo 2^16. A returned post takes no number, issues a result
of kind "post returned", and adds one to ``RETURNED``. A kept post issues no
result.

The sequence window is closed when a live post has a sequence number whose
top three bits equal those of the next number plus four, modulo eight. This
keeps every live post within 32,767 numbers of the next one, so the engine can
compare numbers modulo 2^16.

Arrivals
~~~~~~~~

An arrival matches a live post when the contexts are equal, the sources are
equal or the post has the any source bit, and the tags are equal or the post
has the any tag bit. Among the live posts that match, the oldest one (the
lowest sequence number, compared modulo 2^16) wins. It is removed, and the
result is of kind "matched" with the post's handle and the arrival's header
ID. If no live post matches, the result is of kind "unexpected", and bit 51 is
set when the return hold is set at that point of the sequence.

Hash
~~~~

A fully specified post and every arrival go to bin ``hash(key)`` of 512 bins.
``seed`` is the active 72-bit hash seed (``ACTIVE_SEED2:ACTIVE_SEED1:ACTIVE_SEED0``),
and ``rotl(x, n)`` rotates the 64-bit ``x`` left by ``n`` bits::

    m      = key ^ seed[63:0]
    n      = m ^ (rotl(m, 7) & rotl(m, 19))
    f[8:0] = n[8:0] ^ n[17:9] ^ n[26:18] ^ n[35:27] ^ n[44:36]
             ^ n[53:45] ^ n[62:54] ^ {8'b0, n[63]}
    bin    = f ^ {seed[71:64], 1'b0}

Bit 8 of the bin selects the bank, and bits 7:0 the bin within the bank. Bins
that share bits 8:1 share one row of the bank's meta memory.

Return hold and release
~~~~~~~~~~~~~~~~~~~~~~~

The first returned post sets the hold. While it is set, every post is
returned, so every post that firmware holds is younger than every post in the
engine, and a match in the engine is never wrong. Firmware takes the returned
posts from the result port into its own list and matches unexpected arrivals
with bit 51 set against that list.

``STATUS`` shows the hold, and ``ERROR`` shows which rule set it. A full
wildcard list means that ``WILDCARD_DEPTH`` is too small for your traffic, and
wildcard posts must then be kept in software. A full bin points at the hash
seed, which you can change only while no post is live (see Hash seed below).
A post that stays live while 24,577 to 32,768 later posts are kept closes the
sequence window, and wildcard posts count too, so a long-lived any-source
receive can close it. Every later post is then returned until that post is
matched, and releasing the hold does not reopen the window, because the posts
sent again are returned again. To reopen it, stop the sources, take every
result, reset the core, and post every receive that is still outstanding
again, oldest first.
Clear the bits when you release the hold, so that the next return shows its
own cause.

To release the hold, write the number of returned posts that firmware has
taken to ``RELEASE``. The engine stops dispatch, lets the operations already
dispatched finish, and then compares the number with ``RETURNED``. If they are
equal, the hold is cleared, ``RETURNED`` is set to zero and the engine clears
its overflow flags, which takes at most 140 cycles during which no operation
is dispatched. If they differ, the hold stays set and the release error bit is
set. A write to ``RELEASE`` while the hold is clear has no effect. The write
response is sent after the comparison and does not wait for the walk, which
``STATUS`` bit 3 shows.

The release takes effect at one point of the operation sequence. Every
operation whose result was presented (``res_valid`` high) before the write was
accepted lies before
that point, and every operation accepted after the write response lies after
it. Where an operation between those two lies is free.

To recover from a hold while your host keeps posting, use this sequence:

#. Stop new arrivals and posts at their sources.
#. Read ``STATUS`` until the idle bit is set, and take every result.
#. Write ``RELEASE`` with the number of returned posts taken, and check that
   the hold bit in ``STATUS`` is clear.
#. Post firmware's held receives again, oldest first, then resume traffic.

Firmware's list need not be empty for this.

Hash seed
~~~~~~~~~

``SEED0`` to ``SEED2`` are shadow registers. Write them, then write
``CONTROL`` with the apply bit set. The seed is copied to ``ACTIVE_SEED0`` to
``ACTIVE_SEED2`` only if the engine is idle and no post is live
(``LIVE_POSTS`` is zero). Otherwise nothing changes and the seed error bit is
set. The seed is therefore constant whenever a post is live.

Wildcard clear
~~~~~~~~~~~~~~

Writing ``CONTROL`` with the clear bit set removes every wildcard post, only
if the engine is idle. Otherwise nothing changes and the clear error bit is
set. A clear that is applied therefore covers every post accepted before it.
Removed posts issue no result.

The engine is idle when no operation is buffered at a port, queued or in
flight. Results may still wait in the result queue, and a walk may run (the
walks are shown by their own bits in ``STATUS``). When one ``CONTROL`` write
sets several bits, each is judged on the state before the write, so the seed
is refused while a wildcard post that the same write clears is still live.

Memory self-test
~~~~~~~~~~~~~~~~

The engine can test its eight memories in place with a built-in self-test,
which you start over the AXI4-Lite port. A run applies March C- to every
memory, first on a solid and then on a checkerboard background, and then two
mask elements to the meta memories. To run it:

#. Stop new arrivals and posts at their sources, and take every result.
#. Check that ``LIVE_POSTS`` reads zero and that ``STATUS`` shows the engine
   idle. If ``ERROR`` bit 7 is set from an earlier start, clear it.
#. Write ``CONTROL`` with 0x4, and check that ``ERROR`` bit 7 is still clear.
#. Read ``SELF_TEST`` until bit 8 is set. A passing run reads 0x100.
#. If any of bits 7:0 is set, read ``SELF_TEST_FAIL`` for the first failure.
#. Resume traffic.

The run overwrites the bins, so it needs every post to be gone. If posts are
live and you cannot wait for them to match, run it after a core reset.

The start is judged on the state before the write, as the seed apply is. It
is taken only if all of these hold:

* The engine is idle.
* ``LIVE_POSTS`` is zero.
* No result waits in the result queue (``res_valid`` is low).
* No walk runs (``STATUS`` bits 2 and 3 are clear).
* No release waits for its comparison.
* No self-test runs.

Otherwise nothing starts and ``ERROR`` bit 7 is set. The write response is
OKAY in both cases. The hold does not stop a start, and the run leaves it set.

Let edge E be the edge at which the ``CONTROL`` write of a start that is taken
takes effect, and edge F the edge after the one at which the walk after the
run ends. The self-test runs from E to F. The outcome of each request that meets it is given
under Requests that meet.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - ``SELF_TEST`` and ``SELF_TEST_FAIL`` are cleared and ``STATUS`` bit 4
       is set. From here to F, ``STATUS`` bit 1 (idle) reads 0 and no
       operation is dispatched.
   * - E + 1
     - The last edge at which an arrival or a post can be accepted.
       ``arr_ready`` and ``post_ready`` are low after it.
   * - after the last compare
     - Each bank walks its meta memory to zero with ``STATUS`` bit 2 set, as
       after a core reset, and the AXI4-Lite port accepts no request.
   * - F - 1
     - The walk ends and ``STATUS`` bit 2 falls.
   * - F, 5,255 cycles after E
     - ``STATUS`` bit 4 falls and ``SELF_TEST`` bit 8 is set.
   * - F + 1
     - ``arr_ready`` and ``post_ready`` can rise again.

An arrival or post accepted at edge E or E + 1 waits in its ingress buffer or
the operation queue and runs after F. It matches as against an empty engine,
and its result comes after the run. ``res_valid`` stays low from E to F,
because the result queue was empty and nothing is dispatched.

After the run every bin is empty, as after the walk of a core reset. The
wildcard list, the hold, ``RETURNED``, ``SEQUENCE``, the counters, the seeds
and ``ERROR`` keep their values, and matching goes on as after a core reset
with those values.

A core reset during a run stops it and clears ``SELF_TEST`` and
``SELF_TEST_FAIL`` with the rest of the core state, and the reset's own walk
follows. An AXI reset alone does not stop the run.

Every memory takes one operation a cycle, and all eight start together. The
six 256 x 128 memories run over rows 0 to 255 and the two meta memories over
rows 0 to 127, so the meta memories finish first. "Up" runs from row 0 to the
last row and "down" back to row 0. The elements are numbered as
``SELF_TEST_FAIL`` reports them:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each row
     - Background
   * - 0
     - up
     - w0
     - solid
   * - 1
     - up
     - r0, w1
     - solid
   * - 2
     - up
     - r1, w0
     - solid
   * - 3
     - down
     - r0, w1
     - solid
   * - 4
     - down
     - r1, w0
     - solid
   * - 5
     - down
     - r0
     - solid
   * - 6 to 11
     - as 0 to 5
     - as 0 to 5
     - checkerboard
   * - 12 (meta memories only)
     - up
     - w0
     - solid
   * - 13 (meta memories only)
     - up
     - write all ones through the even mask bits, then read and expect
       0x5555...5555 (even bits 1)
     - zero, left by element 12
   * - 14 (meta memories only)
     - up
     - write 0xAAAA...AAAA (odd bits 1) through the odd mask bits, then read
       and expect all ones
     - left by element 13

On the solid background the "0" word is all zeros and the "1" word all ones.
On the checkerboard, bit i of the "0" word of row r is (r bit 0) XOR (i bit 0),
so row 0 takes 0xAAAA...AAAA and row 1 0x5555...5555, and the "1" word is its
complement. Up to element 12 the meta memories are written with the whole
mask. Each read is compared with its expected word one cycle after the read.

.. list-table:: ``SELF_TEST`` (0x01C)
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - bank 0 key memory 0 failed
   * - [1]
     - bank 0 key memory 1 failed
   * - [2]
     - bank 0 entry memory failed
   * - [3]
     - bank 0 meta memory failed
   * - [7:4]
     - the same for bank 1
   * - [8]
     - done
   * - [31:9]
     - zero

.. list-table:: ``SELF_TEST_FAIL`` (0x02C)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - row (0 to 255, or 0 to 127 for a meta memory)
   * - [14:8]
     - lowest failing bit of the word (0 to 127, or 0 to 63 for a meta
       memory)
   * - [18:16]
     - memory, as its bit number in ``SELF_TEST``
   * - [23:20]
     - March element (0 to 14)
   * - [31]
     - a failure is recorded
   * - others
     - zero

A failure bit of ``SELF_TEST`` is set at the first failing compare of its
memory and stays set to the end of the run, so you can read it during the run.
Bit 8 is set at edge F. ``SELF_TEST_FAIL`` holds the run's first failing
compare. When several memories fail in the same compare cycle, it records the
lowest memory number. A refused start leaves both registers as they were.

Backpressure and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The result queue holds 16 results, and the engine dispatches an operation only
when the queue has room for a result from every operation in flight. No
result is ever dropped. While ``res_ready`` is low the queues fill and
``arr_ready`` and ``post_ready`` fall.

If an arrival is accepted at edge 0 and no other operation is waiting, its
result is presented (``res_valid`` high) from just after edge 6, or edge 7
when, in the cycle that ends at edge 0, no other operation was buffered,
queued or in flight, no walk, release or self-test ran, no result waited or
was presented, and no AXI4-Lite request was presented, held or in progress at
an ``axi_clk`` edge without its response presented yet. For example, an
arrival accepted one cycle or more after a waiting result was taken or after
an AXI4-Lite response was presented gets edge 7. The limit is edge 8. The
engine sustains at least 0.9
operations per cycle on uniformly hashed traffic with at most 5% wildcard
posts.

This rate is measured with an arrival offered in every cycle and a post
offered in every cycle in which fewer than about 48 posts are live, a load
that the testbench's workload run (``test=workload``) reaches within the
first 500 of its 4,000 measured cycles and then keeps. The work of an operation and the rules that hold dispatch do
not depend on the number of live posts, so the rate stands for any load at
which every post is kept. The load only has to stay clear of the rules that
return a post. With 48 live posts the bins fill about 2% of their 2,048 ways,
so under uniform hashing a fully specified post finds its bin full about twice
in a million, and the wildcard list holds about two posts. The run aims 95% of
its arrivals at the posts in the order in which they were kept, so no live post
falls more than about 50 numbers behind the next sequence number, far from the
24,577 at which the window can close. The run fails if a post is returned or
the hold is set during the measurement. When both ports are offered in every
cycle, more posts than arrivals are taken, so the live count grows and the
bins fill.

Registers
---------

The AXI4-Lite port has a 12-bit byte address and 32-bit data. Address bits 1:0
and ``wstrb`` are ignored, so every write writes a whole register. A read of an
unmapped address returns zero with SLVERR, a write to one has no effect and
returns SLVERR, and both set the address error bit. A write to a read-only
register has no effect and returns OKAY. The counters from ``ARRIVAL_COUNT``
to ``REPLAY_COUNT`` are 32 bits, wrap, count operations when they finish, and
are cleared by a core reset only. ``RETURNED`` is also cleared by an accepted
release.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x544D0003
     - [15:0] revision (3), [31:16] engine code 0x544D ("TM" in ASCII)
   * - 0x004
     - ``CONFIG``
     - R
     - see text
     - [7:0] ``WILDCARD_DEPTH``, [11:8] ways per bin (4), [27:16] bins (512)
   * - 0x008
     - ``STATUS``
     - R
     - 0x2
     - [0] hold, [1] idle, [2] initialization walk or walk after a self-test
       running, [3] release walk running, [4] self-test running; the value
       after the initialization walk, with no traffic
   * - 0x00C
     - ``ERROR``
     - R/W1C
     - 0x0
     - sticky: [0] address, [1] seed refused, [2] clear refused, [3] release
       refused, [4] window return, [5] bin full, [6] wildcard list full, [7]
       self-test start refused
   * - 0x010
     - ``CONTROL``
     - W
     - 
     - [0] apply seed, [1] clear the wildcard list, [2] start the memory
       self-test; bits 31:3 are ignored; reads zero
   * - 0x014
     - ``RELEASE``
     - W
     - 
     - [31:0] number of returned posts taken, compared with all 32 bits of
       ``RETURNED``; reads zero
   * - 0x018
     - ``RETURNED``
     - R
     - 0x0
     - [31:0] posts returned since the hold was last cleared
   * - 0x01C
     - ``SELF_TEST``
     - R
     - 0x0
     - [7:0] memory failed, [8] done (see Memory self-test)
   * - 0x020
     - ``SEED0``
     - R/W
     - 0x0
     - shadow seed bits 31:0
   * - 0x024
     - ``SEED1``
     - R/W
     - 0x0
     - shadow seed bits 63:32
   * - 0x028
     - ``SEED2``
     - R/W
     - 0x0
     - [7:0] shadow seed bits 71:64, others read zero
   * - 0x02C
     - ``SELF_TEST_FAIL``
     - R
     - 0x0
     - first failure of the last self-test (see Memory self-test)
   * - 0x030
     - ``ACTIVE_SEED0``
     - R
     - 0x0
     - active seed bits 31:0
   * - 0x034
     - ``ACTIVE_SEED1``
     - R
     - 0x0
     - active seed bits 63:32
   * - 0x038
     - ``ACTIVE_SEED2``
     - R
     - 0x0
     - [7:0] active seed bits 71:64
   * - 0x040
     - ``ARRIVAL_COUNT``
     - R
     - 0x0
     - arrivals finished
   * - 0x044
     - ``POST_COUNT``
     - R
     - 0x0
     - posts finished, kept or returned
   * - 0x048
     - ``MATCH_COUNT``
     - R
     - 0x0
     - arrivals matched
   * - 0x04C
     - ``UNEXPECTED_COUNT``
     - R
     - 0x0
     - arrivals unexpected
   * - 0x050
     - ``RETURN_COUNT``
     - R
     - 0x0
     - posts returned since reset
   * - 0x054
     - ``REPLAY_COUNT``
     - R
     - 0x0
     - replays of the commit pipeline
   * - 0x058
     - ``LIVE_POSTS``
     - R
     - 0x0
     - live posts in the bins and the wildcard list
   * - 0x05C
     - ``WILDCARD_LIVE``
     - R
     - 0x0
     - live posts in the wildcard list
   * - 0x060
     - ``SEQUENCE``
     - R
     - 0x0
     - [15:0] next post sequence number

The engine handles one write and one read at a time. A write takes effect
when both its address and data have been accepted, and its response is sent
after that (after the comparison for ``RELEASE``). When a write and a read are
both waiting, the write is done first. A read returns the register's value at
some cycle between the read's acceptance and its response, so a counter that
changes meanwhile may read as either value. In ``ERROR``, a bit that is set
in the cycle of a write that clears it stays set.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted at any time and are synchronized
inside. Keep each low for at least four cycles of its clock.

A core reset alone clears every operation in the ingress buffers, the queues
and the pipelines, every undelivered result, every live post, the hold,
``RETURNED``, the counters, the sequence counter, ``ERROR``, both the
shadow and the active seed, ``SELF_TEST`` and ``SELF_TEST_FAIL``, and it stops
a running self-test. After ``rst_n`` rises the engine walks its meta
memories to zero, and the ports are ready at most 150 cycles after ``rst_n``
rises.

The core reset keeps step with ``axi_clk``. It asserts at the first
``axi_clk`` edge after the first ``clk`` edge after ``rst_n`` falls, and the
core's state is cleared at the ``clk`` edge after that. From that ``clk`` edge
until the walk ends, no arrival or post is taken and ``res_valid`` is low.
The AXI4-Lite port takes no request at any ``axi_clk`` edge after the one at
which the core reset asserts, until the walk ends (``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low). No port therefore takes a
transfer at an edge at which the core is in reset. Counting the ``clk`` edges
from the fall (edge 1 is the first after it):

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls after
     - Core reset asserts at
     - Arrival, post and result ports closed from
     - AXI4-Lite port closed from
   * - an ``axi_clk`` edge
     - edge 2
     - edge 3
     - edge 4
   * - the ``clk`` edge between two ``axi_clk`` edges
     - edge 3
     - edge 4
     - edge 5

An operation taken before the edge from which its port is closed is cleared
with the rest. An AXI4-Lite access that was accepted before the port closed
is still answered; whether a write in it took effect is free. The core reset
ends at the first ``axi_clk`` edge after the first ``clk`` edge after
``rst_n`` rises. Keep ``axi_phase`` toggling while either reset is low, since
both synchronizers take their second stage on ``axi_clk``.

An AXI reset alone clears only the AXI4-Lite protocol state. A response that
was not yet given is lost, and whether its write took effect is free. The
engine keeps matching, a running self-test goes on, and every register keeps
its value. From the third ``axi_clk`` edge after ``axi_rst_n`` falls until it
rises, the AXI4-Lite ready and valid outputs are low.

When either reset ends, the first transfer can be presented in the first
cycle, and is accepted as soon as the port's ready is high.

During scan shift, hold ``rst_n`` and ``axi_rst_n`` high from before
``scan_en`` rises until after it falls. With ``scan_mode`` high the internal
resets follow the reset ports directly, and the shift timing treats both
ports as constant, so a reset edge during shift is not timed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An arrival and a post accepted at one edge
     - The post comes first in the operation sequence.
   * - Operations on one bin, one meta row or one wildcard entry, in any
       spacing
     - As if done one at a time in operation order. Replays are invisible
       except in ``REPLAY_COUNT``.
   * - A fully specified post and a wildcard post that both match an arrival
     - The one with the lower sequence number wins.
   * - A returned post and a ``RELEASE`` write at about the same time
     - The comparison counts every post returned by an operation before the
       release point.
   * - ``CONTROL`` apply seed or clear during traffic
     - Refused, error bit set, nothing changes.
   * - ``CONTROL`` self-test start during traffic, with a post live or with a
       result waiting
     - Refused, ``ERROR`` bit 7 set, nothing changes.
   * - An arrival or post accepted at edge E or E + 1 of a self-test
     - Runs after the walk that ends the self-test, as against an empty
       engine.
   * - Arrivals, posts and ``res_ready`` during a self-test
     - ``arr_ready`` and ``post_ready`` are low after edge E + 1 and
       ``res_valid`` is low, until the walk after the run ends.
   * - An AXI4-Lite read or write during a self-test, before its walk
     - Accepted. Reads return the current values, and writes to ``SEED0`` to
       ``SEED2`` and ``ERROR`` act as at any time.
   * - A ``CONTROL`` write during a self-test
     - Apply seed and clear are refused with ``ERROR`` bits 1 and 2, because
       ``STATUS`` does not read idle, and a start is refused with bit 7.
       Nothing changes.
   * - A ``RELEASE`` write during a self-test
     - Refused and answered at once with OKAY, whether the hold is set or not.
       ``ERROR`` bit 3 is set, and the hold and ``RETURNED`` keep their values.
   * - An AXI4-Lite request during the walk after a self-test
     - Not accepted until the first cycle after the walk ends, and accepted
       from the second ``axi_clk`` edge after F at the latest.
   * - A core reset during a self-test
     - The run stops, its results are cleared with the rest of the core
       state, and the reset's own walk follows.
   * - An AXI reset during a self-test
     - The run goes on. An AXI4-Lite response not yet given is lost.
   * - An AXI4-Lite request during a core reset or walk
     - Not accepted until the walk ends, and taken at no ``axi_clk`` edge after
       the one at which the core reset asserts, the fourth or the fifth
       ``clk`` edge after ``rst_n`` falls being the first (see Resets).
   * - An AXI4-Lite write and read waiting together
     - The write is done first.
   * - ``ERROR`` cleared in the cycle a new error is set
     - The new error stays set.
   * - A counter read while it counts
     - Either value.

Scan test
---------

A stuck-at test runs with ``scan_mode`` high from its start to its end. Each
pattern is loaded into the eight chains, captured with one clock pulse and
unloaded, and the unload of one pattern overlaps the load of the next.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - ``clk``
     - Other inputs and outputs
   * - Load and unload
     - high
     - one pulse a bit, 100 MHz
     - ``rst_n``, ``axi_rst_n`` and ``axi_phase`` high, data and handshake
       inputs low; ``scan_out`` strobed before each pulse
   * - Capture
     - low
     - one pulse at the shift rate (10 ns period)
     - every input set by the pattern after the load; every output strobed
       before the pulse

During capture the block works as in functional operation, with these
differences:

* ``rst_n`` and ``axi_rst_n`` reach the core and AXI resets directly, without
  their synchronizers. A pattern that drives one low resets, in the capture
  cycle, the flip-flops that the reset clears and whose clock is on. Each
  synchronizer's first stage captures 1, its inactive value.
* ``axi_phase`` is the enable of the AXI clock gate, so the flip-flops on
  ``axi_clk`` capture only in patterns that drive it high.
* A clock gate passes the capture pulse only if its enable, held while
  ``clk`` is low, is high. The root gates follow the idle detector's register,
  which the load sets, and the local gates their own enables. A flip-flop
  behind a closed gate keeps its loaded value.

The memories are clocked during load and capture, so a pattern can rely on
no memory content. Each memory has a test collar that acts while
``scan_mode`` is high: the read data that the logic sees is the memory's own
write data of the same cycle, and an observe flip-flop inside the collar
captures the XOR of a group of the memory's other inputs (enables, addresses
and, for the register files, the write mask). The memory's own outputs and
the state it holds play no part in a pattern.

Every flip-flop of the block is on a chain, the reset synchronizers and the
spare flip-flops included. The latches inside the clock gates are the only
state off the chains. Transition (at-speed) faults are not targeted: the
capture pulse comes at the shift rate.

Changes by release
------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Change at the ports and registers
   * - 1.0
     - First release. ``ID`` reads 0x544D0001.
   * - 1.1
     - No change at the ports or registers. ``rst_n`` and ``axi_rst_n`` must
       be held high through scan shift (see Resets).
   * - 1.2
     - No change at the ports or registers.
   * - 1.3
     - ``ERROR`` bits 5 (bin full) and 6 (wildcard list full) are added, and
       ``ID`` carries the revision in bits 15:0 and reads 0x544D0002.
   * - 1.4
     - No change at the ports or registers. The stuck-at test protocol is
       stated (see Scan test).
   * - 2.0
     - No change at the ports or registers in functional operation. In scan
       mode each memory has a test collar, and the reset synchronizers' first
       stages capture their inactive value (see Scan test).
   * - 2.1
     - The memory self-test is added (see Memory self-test). ``CONTROL`` bit 2
       starts it, ``STATUS`` bit 4 shows it running and ``ERROR`` bit 7 a
       refused start. ``SELF_TEST`` (0x01C) and ``SELF_TEST_FAIL`` (0x02C),
       unmapped before, give its result. ``ERROR`` bit 3 is also set by a
       ``RELEASE`` write during a self-test. ``ID`` reads 0x544D0003.
   * - 3.0
     - No change at the ports or registers, and ``ID`` still reads
       0x544D0003. This is the 1 GHz speed grade, where ``axi_clk`` runs at
       500 MHz (see Clocks).
   * - 3.1
     - The ports close at the first edge of each synchronized reset: no
       arrival or post is taken and ``res_valid`` is low from the third
       ``clk`` edge after ``rst_n`` falls, no AXI4-Lite request is taken at an
       ``axi_clk`` edge after it, and the AXI4-Lite ready and valid outputs are
       low from the third ``axi_clk`` edge after ``axi_rst_n`` falls (see
       Resets). ``ID`` still reads 0x544D0003. This is the 1 GHz grade.
   * - 3.2
     - The core reset keeps step with ``axi_clk``: it asserts at the first
       ``axi_clk`` edge after the first ``clk`` edge after ``rst_n`` falls and
       ends at the first after the first ``clk`` edge after it rises. No
       arrival or post is taken and ``res_valid`` is low from the third or the
       fourth ``clk`` edge after ``rst_n`` falls, and the AXI4-Lite port takes
       no request from the fourth or the fifth, so that no port takes a
       transfer at an edge at which the core is in reset (see Resets). ``ID``
       still reads 0x544D0003. This is the 1 GHz grade.
   * - 3.3
     - No change at the ports or registers, and ``ID`` still reads
       0x544D0003. This is the 1 GHz grade, with release 3.2's layout and
       new functional timing models.
