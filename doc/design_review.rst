Design review
=============

The specification was checked against the requirements by working concrete
cases through it and recomputing its budgets. Only faults shown with a failing
case were kept. The first nine rows come from that check, and the four after
them from a second check of the corrected specification. The Tag-matching
engine specification already contains the fixes of those thirteen rows. Row 14
comes from the register change of release 1.3, and its fix is stated in the
Tag-matching engine interface, sections Posts and Registers. Row 15 comes from
the test integration of release 1.4, and its fix is stated in the interface,
section Scan test, and in the specification, section Stuck-at test. Rows 16
to 21 come from release 1.4's stuck-at figures and from the layouts of
releases 1.2 and 1.3, and release 2.0, a new layout in the same outline and
pins, holds their fixes (run record ``r25_release_2_0``). Rows 22 to 26 come
from a review of the memory self-test of release 2.1, and their fixes are
stated in the specification and the interface, sections Memory self-test.
Rows 27 to 31 come from a review of the plan for the 1 GHz speed grade
(release 3.0), and their fixes are stated in the specification, section Speed
grades, and in the interface and the integration notes, sections Clocks. The
figures in those rows that name no run are arithmetic from release 2.1's run
record ``r26_release_2_1``. That review did not check utilization in the
fixed outline or hold in scan shift with LVT flip-flops. Rows 32 and 33 come
from a check of release 3.0's resets against the interface and of its
sign-off's open item, and release 3.1 holds their fixes, stated in the
interface and the specification, sections Resets, and in the specification,
section Reset bound. Row 34 comes from a check of release 3.1's reset cycles
at the AXI4-Lite port, and release 3.2 holds its fix. Row 35 comes from
release 3.2's views' read-back, and release 3.3 holds its fix, stated in the
integration notes, section Hand-off views.

Each row names what covers it now. Tests are the testbench runs
(``test=NAME``, given as ``+test=NAME`` on the simulator's command line). For
rows 1 to 21 they pass on the RTL in the sign-off bench check and again on
the synthesized and the routed netlists; the runs of rows 22 to 26 did so on
release 2.1's release build (run record ``r26_release_2_1``). Rows 27 to 31
are covered by runs on release 3.0's layout, and each stays open until its
run has passed there; rows 32 and 33 by runs on release 3.1's. Several tests share one bench run, each from its own power-on reset, because sign-off's
bench takes at most twelve runs; each can also be run alone. The assertions in the RTL
are checked in every testbench run. Layout figures come from the run records
named, and their limits are given in the Tag-matching engine specification,
section Results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 24 23 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Root clock gates close at idle, and every flip-flop has a synchronous
       reset. A core reset at idle then reaches nothing behind a closed gate.
       Live wildcard entries and the hold survive it, the meta walk never
       advances, and an AXI write at idle is lost while the slave answers
       OKAY.
     - serious
     - Root gates are held open through the synchronized core reset and the
       walk after it, while an AXI access or a write-buffer entry is pending,
       and the idle detector resets to busy.
     - ``test=resets`` (core reset at idle with live wildcard entries and the
       hold set, seed write and release after a long idle), the assertion on
       the ports in reset, the four-state reset check of the routed netlist
       (``r10_first_signoff``)
     - passes
   * - 2
     - With the hold set by a full bin, a post to a bin with free ways is
       returned only because of the hold and marks nothing. Its matching
       arrival then reports unexpected without the firmware flag, and the
       pair is never made. An arrival just behind a returning post also read
       the flag before it was written.
     - serious
     - Every returned post sets its bin's overflow flag or the wildcard
       overflow bit, that write advances the bin version, and an unexpected
       arrival also carries the flag whenever the hold is set at its CM.
     - ``test=hold`` (an arrival for a post returned only because of the
       hold, an arrival a few cycles behind the returning post),
       ``test=random`` with a small key space
     - passes
   * - 3
     - A post to bin 2r+1 writes meta row r at the edge where an arrival to bin
       2r, three slots behind in the same bank, reads that row. The window
       compared bins, so the arrival committed on undefined data, about once
       in 650 operations.
     - serious
     - The window entry that shares the read edge is compared by meta row
       (bin bits 7:1).
     - ``test=replay`` (bin 2r+1, then bin 2r a few slots behind),
       ``test=ordering`` (row-mates alternating), ``test=workload`` with the
       regfile model that returns unknown data on a collision, the assertions
       on the collided meta read and the replay flush
     - passes
   * - 4
     - Returned posts advanced the sequence counter. During a long hold it
       lapped a live post, so a younger post with the same key compared as
       older and was matched first. A window return also failed to set the
       hold.
     - serious
     - A post takes its number at CM and only when kept. A post that would
       enter an eighth while the eighth four behind it is live is returned
       without a number and sets the hold.
     - ``test=window``, the assertions on the sequence-window counts, the
       pipeline protocol model with a four-bit sequence
     - passes
   * - 5
     - A post returned in the older lane set the hold while a post in the
       younger lane, committing in the same cycle, was kept, so firmware held
       a post older than one in the engine. A release written in the cycle of
       a return compared against the old count and cleared the hold while
       firmware held that post.
     - serious
     - A return in the older lane also returns the younger lane's post of that
       cycle. A release stops dispatch, lets the operations in flight commit,
       and only then compares the counts.
     - ``test=hold`` (full bin beside a wildcard post, full list beside a bin
       post, release swept around a return), the two-lane pipeline protocol
       model
     - passes
   * - 6
     - With the wildcard pick, sequence select, modulo compare and enable
       fanout all in CM, the cone was about 22 gate levels, 1.1 to 1.3 ns at
       SS with OCV, longer than the cycle.
     - serious
     - SL picks the two lowest-index wildcard hits and registers them. CM
       chooses between them after the removal correction and compares one
       sequence pair.
     - placed timing (``r04_placed_timing``, +95.5 ps), routed timing at SS
       with OCV (``r10_first_signoff``, +93.0 ps), ``test=wildcard``
       (back-to-back arrivals with removals), the assertion on the removal
       correction
     - passes, with the SRAM paths on their typical view
   * - 7
     - Charging the full clock insertion delay against the output budgets left
       ``post_ready`` about 80 ps short.
     - none as charged
     - No fault, because port budgets count from the mean clock arrival at the
       port registers. Each port interface hangs on one clock branch to keep
       the spread about that mean small.
     - the sign-off clocks check (port register spread 26.4 ps in ``func``
       at SS against 62.5 ps allowed, 26.8 ps in ``shift``) and its sdc check
       of every port budget (``r10_first_signoff``)
     - passes
   * - 8
     - An LVT default was estimated to leak about 0.5 mW at SS and 100 C,
       most of the 0.5 to 0.7 mW that idle power was then thought to allow.
     - minor (serious with an LVT default)
     - Flip-flops, clock gates and clock buffers are RVT, logic is RVT by
       default, and LVT and SLVT come only from timing repair.
     - the idle power check on the routed netlist with the activity of
       ``test=workload`` (idle 0.771 mW, 8.98% of the 8.59 mW full load,
       ``r11_idle_power``), the
       cell report (SLVT 2.25%, ``r10_first_signoff``)
     - passes
   * - 9
     - A post issued just after a wildcard post saw the wildcard version change
       and replayed with everything behind it, about 5% of throughput lost,
       although a post never reads the list.
     - minor
     - Only arrivals check the wildcard version.
     - ``test=wildcard`` (two fully specified posts behind each wildcard
       post, replay count unchanged), ``test=workload`` (0.994 operations a
       cycle)
     - passes
   * - 10
     - Posts P1 and P2 are accepted at edges 10 and 11, and arrival A, which
       matches only P2, at edge 12. The two ingress buffers drained on their
       own, so P1 and A entered the queue together and P2 after them. A was
       reported unexpected.
     - serious
     - Operations enter the queue in port acceptance order, the post first
       only when both were accepted at one edge.
     - ``test=ordering`` (post and arrival at one edge, arrival one edge
       ahead of its post, full ingress buffers), the message protocol model
     - passes
   * - 11
     - Release required firmware's list to be empty while the host kept
       posting. With 300 receives outstanding (0.59 per bin), about 0.3% of
       posts find a full bin, so one full bin or a full wildcard list stopped
       hardware matching for good.
     - serious
     - A recovery sequence (pause the sources, wait for idle, release with the
       count taken, post the held receives again oldest first, resume). The
       release no longer needs an empty list.
     - ``test=hold`` (recovery while firmware still holds posts),
       ``test=random``, both protocol models
     - passes
   * - 12
     - Writing the hash seed while posts were live made them unreachable, and
       the 72-bit seed takes three writes, so a hash could also use a mix of
       old and new words.
     - serious
     - Shadow seed registers, copied by a ``CONTROL`` bit only while the
       engine is idle with no live post, otherwise refused with an error bit.
     - ``test=registers`` (seed refused with a live post and with a queued
       operation, applied at idle, bins filled with the old and the new
       seed), the message protocol model
     - passes
   * - 13
     - A firmware clear of the wildcard list missed posts already accepted but
       still queued behind a stalled result port.
     - serious
     - A clear is applied only while the engine is idle, otherwise refused with
       an error bit. Removed entries leave the sequence-window counts.
     - ``test=wildcard`` (clear refused while an operation is queued, clear
       at idle), the assertion that the wildcard counts equal the list
       length, both protocol models
     - passes
   * - 14
     - A returned post sets the hold, and firmware can read the hold and the
       window bit, but not which capacity rule returned the post. A full
       wildcard list calls for keeping wildcard posts in software, a full bin
       for a new hash seed. Parts of different revisions also read the same
       ``ID``.
     - minor
     - ``ERROR`` bit 5 is set when a full bin returns a post and bit 6 when a
       full wildcard list does, and neither when the hold or the window
       returns it first. ``ID`` carries the revision in bits 15:0 and reads
       0x544D0002.
     - ``test=hold`` (bin-full and hold returns), ``test=wildcard`` (full
       wildcard list), ``test=window`` (window returns set neither bit),
       ``test=registers`` (each bit cleared alone by a write of 1, a bit set in
       the cycle of a clearing write, ``ID``), ``test=resets`` (core reset
       clears both), the equivalence and ``[frozen]`` checks of the
       metal-only change (``r23_release_1_3``)
     - passes
   * - 15
     - Only the scan shift was simulated. Nothing showed that capture works
       through the root and local clock gates, the AXI gate and the reset
       bypass, what the memories do in capture was not stated, and the block
       had no stuck-at patterns or coverage figure for the NIC's test.
     - serious
     - The test protocol is stated, with the memories as unknown outputs and
       unobserved inputs. The project's own grader makes stuck-at patterns
       and coverage from the routed netlist, and the patterns are simulated
       through load, capture and unload on the routed netlist. The layout is
       unchanged; the losses and their fixes are proposals for a later
       release.
     - ``make stuck-at`` and ``make scan-capture`` (run record
       ``r24_release_1_4``), the grader's tests on hand-counted netlists, the
       capture simulation's three failing inputs
     - passes; coverage aim missed
   * - 16
     - 7.98% of all faults were ATPG-untestable around the memories: their
       outputs were unknown and their inputs unobserved in the test, so the
       logic fed by the read data, the logic that reaches only memory inputs
       and the memory pins could not be tested.
     - serious
     - A test collar in each memory wrapper: in scan mode the read data is
       the memory's write data, and XOR trees take the enables, addresses and
       mask to 20 observe flip-flops. Kept nets hold the collar's taps and
       choice at the macro's pins. The function with ``scan_mode`` low is
       release 1.3's.
     - ``make stuck-at`` (losses by cause), ``make equiv-release-1-3`` and
       its inverted-bypass check, the locked bench
     - passes; coverage 97.13%, aim of 98% missed (run record ``r25_release_2_0``)
   * - 17
     - 1.62% of all faults, scan enables stuck low on scan flip-flops and
       clock gates, were counted ATPG-untestable though a chain test shows
       them.
     - minor
     - The grader classes faults that the chain test breaks as detected by
       implication (DI): a scan enable stuck at its capture value, the
       scan-in pins and the chain nets, except where the chain still shifts
       correctly.
     - the grader's hand-counted netlists, one of which fails when the rule
       over-credits; the former strict xfail passes by the rule
     - passes
   * - 18
     - The banks' 584 read registers captured the memories' unknown read data
       in about half of the capture patterns (671,892 unknown unload bits).
     - serious
     - The collar's bypass (row 16).
     - the grader's count of unknown unload bits in every pattern
     - passes; no unknown unload bit with the ports accessible
   * - 19
     - No sign-off mode had ``scan_mode`` high and ``scan_en`` low, so the
       reset bypass, the clock gates' test enables, the AXI gate and the
       collars were never timed in capture.
     - serious
     - A third sign-off mode, ``capture``, at 10 ns with the resets and
       ``axi_phase`` driven by the patterns. It found the reset ports missing
       hold at their first synchronizer stages, so the flow's constraints now
       keep that hold check and pad those paths.
     - sign-off slack in the ``capture`` mode at SS, TT and FF
     - passes; capture setup +6.57 ns at SS, hold +9.2 ps at FF
   * - 20
     - The memory clock leads were off their derivation: lane 0's meta memory
       by -13 to -14 ps and lane 1's memories by +12 to +18 ps.
     - minor
     - The leads were derived again on release 2.0's trial layouts, and the
       search for each memory's feeder times sixteen tree nets and every
       buffer size on the nearest early and late ones.
     - ``make memory-lead`` on the release layout
     - open; no pin lands within 10 ps of the release layout's derivation, each listed with its reason in ``r25_release_2_0``
   * - 21
     - After release 1.3 took 35 spares, a logic cell around the control
       registers and the match stage could be 28 to 33 um from a free spare
       of some types.
     - minor
     - The new layout places all 65 clusters afresh, with every spare free.
     - ``make spare-report``, largest distance to a free spare of each type
     - passes; 16.4 um to a free cell of every type
   * - 22
     - With the hold set, no post live and the engine idle, a self-test start
       was taken and ``STATUS`` still read idle. Firmware following the hold
       recovery wrote ``RELEASE``, and the release walk took the meta write
       port for 128 cycles in the middle of the March, so a good part failed
       both meta memories. A second start during the run was also taken.
     - serious
     - From the start until the walk after the run ends, ``STATUS`` idle
       reads 0, ``RELEASE`` is refused with ``ERROR`` bit 3 and a start is
       refused with bit 7.
     - Test: ``+test=selftest_events`` (hold set, start, ``RELEASE`` 100
       cycles into the run, ``SELF_TEST`` 0x100 and the hold still set after
       the walk), ``+test=selftest_refused`` (second start during the run sets
       bit 7)
     - passes; ``RELEASE`` 104 cycles into the run answered OKAY in 4 cycles with ``ERROR`` bit 3, ``SELF_TEST`` 0x100 and the hold still set after the walk; the second start refused
   * - 23
     - The mask element ran after the checkerboard pass, whose ones in the
       even rows failed 64 rows of each meta memory on a good part. On a zero
       background alone no element wrote an even bit with its mask bit low,
       so mask bit 0 stuck at 1 passed. The 128-row meta memories on the
       256-row sequence visited rows twice in one element.
     - serious
     - The meta memories run their own 128-row sequence, with two mask
       elements on a zero background after it (elements 12 to 14). Every
       expected word is derived from the background and the element.
     - Test: ``+test=selftest`` (fault-free, ``SELF_TEST`` 0x100),
       ``+test=selftest_faults +fault=mask`` (mask bit 0 forced to 1 fails
       its meta memory), the stuck-at grader's DB class (every mask pin fault
       detected)
     - passes in the testbench (mask fault: ``SELF_TEST`` 0x180, element 14, row 0, bit 0); open in the grader: the meta memories' 128 write-mask faults stuck at 0 stay unknown in its three-valued simulation and are not credited (run record ``r26_release_2_1``)
   * - 24
     - With the ports closed at the start edge, the start decision
       (``CONTROL`` decode, write data, idle, live posts, walks) had to reach
       the ``arr_ready`` and ``post_ready`` port registers in one cycle, from
       the AXI slave's request address, where release 2.0's worst path
       begins, to the north and upper west edges about 90 um away. An
       estimate by reasoning, without a timing run, put the cost at tens of
       picoseconds against 5.4 ps of slack above the +94.0 ps floor.
     - serious
     - The decision is registered and the ports close one edge later.
       Operations accepted at both start edges wait and run after the walk.
     - Routed timing of both ready registers at SS (``make ready-timing``;
       sign-off's parasitics stand in for the placed estimate). Test:
       ``+test=selftest_traffic`` (arrivals and posts offered at both start
       edges)
     - passes; routed at SS the ready registers keep +320.3 ps (arrival) and +252.9 ps (post), +529.8 and +528.0 ps from the self-test's state (``make ready-timing``); the operations accepted at both edges run after the walk
   * - 25
     - With ``res_ready`` low and one result queued the engine was idle, so a
       start was taken. The walk after the run then set ``STATUS`` bit 2
       while ``res_valid`` was high, against the interface's walk rule, and
       pulling ``res_valid`` low would have withdrawn a presented result.
     - minor
     - A start also needs the result queue empty.
     - Test: ``+test=selftest_refused`` (start with a result waiting is
       refused, ``ERROR`` bit 7 set)
     - passes; refused with ``ERROR`` bit 7
   * - 26
     - Each checker registered one reduced bit, so ``SELF_TEST_FAIL`` could
       not name the failing bit it promised, and the specification listed the
       memories in pairs, so the bit order of ``SELF_TEST`` had two readings.
     - minor
     - Each checker also registers the index of its lowest differing bit, and
       the specification's Memories table names the ``SELF_TEST`` bit of each
       of the eight memories.
     - Test: ``+test=selftest_faults +fault=data`` (a stuck read data bit
       forced in simulation, ``SELF_TEST_FAIL`` read back)
     - passes; ``SELF_TEST`` 0x120, ``SELF_TEST_FAIL`` 0x80152500 (element 1, memory 5, bit 37, row 0)
   * - 27
     - With ``axi_phase`` high in every other cycle, ``axi_clk`` runs at
       500 MHz at 1 GHz. The edges of a 400 MHz control clock (0, 2.5, 5 and
       7.5 ns) meet it only every 10 ns, so a request launched at 7.5 ns was
       captured 0.5 ns later and a ready was sampled at the edge at which it
       changed. The testbench makes ``axi_phase`` from its own core clock, so
       it cannot show this.
     - serious
     - ``axi_clk`` stays ``clk`` divided by two and synchronous. At 1 GHz the
       NIC runs its control fabric at 500 MHz from the core clock's source,
       which is the grade's one change of integration. At 800 MHz nothing
       changes.
     - ``func`` timed with ``axi_clk`` at 2.0 ns in sign-off, the interface's
       clock table with both grades
     - closed: release 3.0's sign-off times ``func`` with ``axi_clk`` at
       2.0 ns; the AXI clock and AXI port paths keep more than +300 ps and
       the AXI requests into the core +217.5 ps at SS
       (``r27_release_3_0``)
   * - 28
     - The closure plan counted on moving the memory clock leads. Each lane's
       lead is the smallest that keeps the macros' 50 ps hold at FF, and hold
       does not depend on the period, so at 1.0 ns the derivation returns the
       same 67.0 and 50.0 ps. Lane 0's key memory 1 stands at -131 ps into
       the memory and -88 ps out of it, so a lead moved either way only
       trades one side for the other, and an attempt spent there would be one
       of the three.
     - serious
     - The leads stay as derived. Both memory classes close by restructuring,
       cells placed at the macro pins and Vt.
     - ``make memory-lead`` at 1.0 ns, with the setup into and out of every
       memory (run record ``r27a_1ghz_starting_point`` on release 2.1's
       layout, then ``r27_release_3_0``)
     - open: on release 3.1's layout every memory meets setup, by +67.5 ps
       or more into and +64.1 ps or more out of the memories at SS, with
       the leads as the flow derived them, but derived again on that layout
       they come to 77.3 and 68.0 ps and only 3 of the 10 pins lie within
       10 ps (``r28_release_3_1``); on release 3.0's, 32.9 and 48.4 ps with
       4 of 10 within 10 ps; on release 2.1's the leads derive to 67.0 and 50.0 ps as at
       1.25 ns, with setup into the memories from -42.0 to -131.4 ps at SS
   * - 29
     - Added leakage is the same at both clocks, while full load is a fifth
       lower at 800 MHz. With release 2.1's 0.726 mW idle and 9.456 mW full
       load, 1.0 mW of added leakage gives 13.5% at 1 GHz but 16.5% at
       800 MHz, over the 15% limit, and sign-off measures power only at the
       constraints' period. About 10,000 SLVT cells add that much within the
       25% share.
     - serious
     - The leakage budget is set by the 800 MHz case, at most 0.81 mW, and
       the project's idle-power check runs at 1.0 and 1.25 ns. The Vt step
       reports the cells moved by class and the leakage added.
     - the idle-power check at 1.0 and 1.25 ns on every layout that changes
       the Vt mix (``make checks``), the Vt step's leakage report
     - closed: 7.47% at 1.0 ns and 7.76% at 1.25 ns on release 3.0's
       layout, 0.030 mW of leakage above RVT against 0.81 mW, SLVT 0.01%
       (``r27_release_3_0``)
   * - 30
     - Sign-off feeds the grid at the block's M9 pins, which the pin check
       holds, so straps added on M9 between the bumps would change the
       abstract and leave the figure as it was. Scaled from release 2.1's
       1.69%, the drop at 1 GHz is about 1.9% with 4 mW for each memory and
       2.1% with the 5 mW that a memory draws there.
     - moderate
     - Margin comes from M5 to M8 straps, near the memories first, with the
       signal tracks that they cost. The NIC is given the block's current at
       both clocks.
     - the project's IR run at 5 mW for each memory (``make ir-drop``) on
       every trial layout, beside sign-off's at 4 mW
     - closed: with an M5 pair over each meta memory, which takes 8 of
       the 174 M5 tracks over each, release 3.0 has 1.44% on VDD and 1.35%
       on VSS in sign-off at 4 mW, and 1.65% and 1.59% in the project's run
       at 5 mW and 1 GHz (1.48% and 1.42% at 1.25 ns); the integration
       notes give the supply current at both clocks
       (``r27c_meta_memory_straps``, ``r27_release_3_0``)
   * - 31
     - The fallback released the grade at 1.05 or 1.111 ns as signed off.
       That relaxed the grade, and its ``axi_clk`` would match no NIC clock.
     - moderate
     - After three different, well-founded attempts, each named in its run
       record, a missed 1.0 ns stays listed with its best slack and cause,
       the release goes on from the best routed database, and the README
       says that it is not signed off at 1.0 ns. A shorter closing period is
       a figure only.
     - the rule in the specification, section Speed grades, and the README's
       status
     - closed: release 3.0 met 1.0 ns at every endpoint but the two reset
       inputs, was not signed off there, and the README said so; release 3.1
       meets 1.0 ns at every endpoint in sign-off (row 33), and no shorter
       period was released (``r27_release_3_0``, ``r28_release_3_1``)
   * - 32
     - Each handshake output is a register that its synchronized reset clears
       at the reset's first edge, the third edge of its clock after the pin
       falls, while the reset is already asserted in the cycle before. At
       that edge ``arr_ready``, ``post_ready`` and ``res_valid`` were still
       high, so an arrival and a post were taken and lost and a waiting
       result was delivered, and on an AXI reset the AXI4-Lite readies and
       valids were high. On a core reset alone the AXI readies followed
       ``core_ready`` at the next ``axi_clk`` edge, so a request was taken at
       the fourth ``clk`` edge and answered while the core was in reset. The
       top-level assertion started one cycle after the reset and allowed it.
     - serious
     - A closer for each port and reset, a two-flop synchronizer of its own,
       holds the outputs low from the reset's first edge, and the
       handshakes inside use the gated outputs. The core reset's closer at
       the AXI4-Lite port takes its second stage on ``axi_clk`` and closes
       the readies from the first ``axi_clk`` edge after the third ``clk``
       edge; the case in which the third edge is itself an ``axi_clk`` edge
       is row 34. The assertion starts with the reset.
     - ``test=reset_edges`` (each reset at two phases of ``axi_clk``, with a
       result and an AXI4-Lite response waiting), the top-level assertions,
       ``make equiv-release-2-1`` with the closers held inactive
     - closed: ``test=reset_edges`` passes on release 3.1's RTL
       and on its synthesized and final netlists, and fails on release 3.0's
       RTL in all four cases; the proof against release 2.1 passes with the
       closers held inactive and fails without the holds
       (``r28_release_3_1``)
   * - 33
     - The reset inputs were bounded by one core period, and their 600 ps
       budget counts from the registers' mean clock arrival (441 ps at SS),
       so at 1.0 ns they failed before the block on any layout (-116.6 ps on
       release 3.0). Sign-off's setup item of ``func`` at SS stood open under
       a ``tool:`` row whose key covered all 22,442 endpoints of the item, so
       sign-off judged no setup at SS, and the hold ECO's setup guard left
       the reset paths out.
     - serious
     - The bound is 1250 ps in both grades, the largest maximum delay that
       the limits allow; the row is taken out of ``tb/pending``, and the
       guard covers every path.
     - sign-off's setup item of ``func`` at SS, the guard's test of a late
       reset path
     - closed: sign-off judges every setup endpoint of ``func`` at
       SS on release 3.1's layout, +10.4 ps at worst, with the reset inputs
       at +74.9 ps (``rst_n``) and +158.8 ps (``axi_rst_n``) against their
       bound (``r28_release_3_1``)
   * - 34
     - When ``rst_n`` fell after the ``clk`` edge between two ``axi_clk``
       edges, the core's registers were cleared at the third ``clk`` edge,
       itself an ``axi_clk`` edge, at which the AXI4-Lite readies were still
       high: the core reset's closer at that port takes the fall only at an
       ``axi_clk`` edge after its first stage, and the readies cannot fall
       sooner within the port's 1.2 ns output budget. A read or a write first
       presented there was taken while the core was in reset.
     - serious
     - The core reset's synchronizer and the arrival, post and result ports'
       closer take their second stage on ``axi_clk``, so the core reset
       asserts at the ``axi_clk`` edge at which the AXI4-Lite readies fall,
       the core is cleared at the ``clk`` edge after it, and the port takes
       nothing from the next ``axi_clk`` edge. The core reset also ends at an
       ``axi_clk`` edge.
     - ``test=reset_edges`` case ``core1`` (a read and a write first presented
       at the third ``clk`` edge, and no AXI4-Lite request taken at an edge
       at which the arrival and post ports are closed), the top-level
       assertion that no AXI4-Lite ready is high at an ``axi_clk`` edge in
       the core reset, ``make equiv-release-2-1`` against release 2.1's RTL
       with the same synchronizer change
     - closed: ``test=reset_edges`` passes on release 3.2's RTL and, in
       sign-off's bench and gate-level check, on its synthesized and final
       netlists; case ``core1`` fails on release 3.1's RTL at edge 3, where
       the new assertion fires too. The proof against release 2.1 passes
       with the change in its reference and is not equivalent without it
       (``r29_release_3_2``)
   * - 35
     - The functional Liberty models gave ``arr_ready``, ``post_ready`` and
       ``res_valid``, which registers on ``clk`` and the core reset's closer
       on ``axi_clk`` both launch, only the arc of the ``clk`` registers, so
       a NIC timed on them saw up to 43.6 ps more setup slack at SS than the
       block has.
     - serious
     - The functional models are written against ``clk`` alone, with the
       AXI4-Lite registers timed by ``clk`` through the AXI clock gate, so
       each output's arc holds its later launch.
     - ``make views-readback``, which fails a port group whose slack in the
       model is more than 10 ps better than in flat timing, and lists each
       output that two clocks launch with its arrivals and the model's arcs
     - closed: ``make views-readback`` passes in every mode and corner on
       release 3.3's views, the model within 1.0 ps of flat timing at the
       three outputs, and fails at them on release 3.2's
       (``r30_release_3_3``)
