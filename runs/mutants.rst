Surviving mutants of the testbench
==================================

The twelve testbench runs passed on the RTL with its assertions, and the
mutant check passed its bars, but seven mutants survived. Three of them change
behaviour that the ports show, and the testbench now catches them. The other
four change nothing that a port or register can show in any reachable state,
and they are listed below as weaknesses.

The mutant check writes a command beside the log of each mutant
(``mutants/runs/NUMBER.log.cmd`` in the sign-off output), which you can use to
repeat it.

Counts
------

===========  ==============  ==============
Draw         Before          After
===========  ==============  ==============
all          27 of 30 (90%)  28 of 30 (93%)
control      16 of 20 (80%)  18 of 20 (90%)
===========  ==============  ==============

Both bars were met before and after (85% and 70%). Every run still passes on
the RTL, and the twelve runs together take about 2 s of simulation. The
mutant check now reports::

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Caught by new checks
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Visible effect
     - Run that catches it
   * - 0
     - ``reserved[1]`` stuck at 1 in ``room_two`` (``rtl/op_queue.sv:252``)
     - With 13 result slots reserved, the second operation of a pair waits
       one cycle
     - ``test=replay``
   * - 94
     - ``grow_valid[1]`` inverted in ``events_any``
       (``rtl/match_commit.sv:656``)
     - The commit logic reports itself busy at idle, so the root clock gates
       never close
     - ``test=latency``
   * - 111
     - ``write_busy_next`` inverted in ``axi_pending``
       (``rtl/axi_slave.sv:125``)
     - The AXI slave reports a pending access at idle, so the root clock gates
       never close
     - ``test=latency``

Idle latency
~~~~~~~~~~~~

Mutants 94 and 111 only keep the root clock gates open. Results stay correct,
but an arrival after a long idle is answered one cycle early, because the
gates no longer need a cycle to open. The Tag-matching engine interface
(section Backpressure and latency) gives the result at edge 7 when the engine
was idle. The latency run now requires exactly 7 cycles for the first arrival
after reset and for every arrival after 150 idle cycles, and at least 6
cycles for every arrival. Both mutants fail at the first arrival::

   BENCH FAIL result 6 cycles after an arrival at idle, expected 7 (edge 199, 248750)

Result credit with room for three
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 refuses the second dispatch slot when exactly three result slots are
free, which the dispatch rules allow (Tag-matching engine specification,
section Operation queue and dispatch). Results stay the same, because the
delayed operation commits well before its result reaches the port. The delay
does show in ``REPLAY_COUNT``.

The replay run now holds 13 unexpected results with ``res_ready`` low. It
sends a post, and three edges later a post to the other bank together with an
arrival of the first post's key. With the post in flight, exactly three slots
remain, so both operations of the pair must be dispatched together. The
arrival then reads its bin at the edge at which the first post writes the
meta row, and it replays once. The case is run for both banks, and the run
fails if the pair is not accepted at the planned edge. Under the mutant the
arrival is dispatched one cycle later, finds the first post's row in the
write buffer, waits, and never replays::

   replay: post pair dispatched with room for three results
     bank 0: 0 replays
   BENCH FAIL arrival of the pair did not replay once with room for three results (edge 10902, 13627500)

Weaknesses
----------

No test can catch the four mutants below. Each one changes logic whose
effect is covered by another mechanism of the design, so no port or register
differs in any state that the engine can reach.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 4
     - ``cm_overflow`` stuck at 0 in the meta write of ``u_bank1``
       (``rtl/bank_lane.sv:176``)
     - A later commit to a bank 1 bin clears its overflow flag. The flag is
       only read for result bit 51, which is already set whenever the hold
       is. A flag is set only together with the hold, and the release walk
       clears every flag before dispatch resumes, so the flag never decides a
       result.
   * - 6
     - bit 0 of the shifted ``entry_sequence`` stuck at 1
       (``rtl/wildcard_list.sv:161``)
     - An entry that moves down on a removal may read one number younger.
       Sequence numbers leave the list only through the eighth (bits 15:13)
       and through the bin-against-wildcard compare modulo 2^16. That
       compare changes only for a bin post with the entry's own number or
       one exactly 32,768 away. Live posts have distinct numbers, and the
       sequence window keeps them within 32,767 of each other.
   * - 103
     - ``i >= remove_index`` stuck at 1 for ``entry_valid``
       (``rtl/wildcard_list.sv:143``)
     - Valid bits below the removed index are shifted as well. The list is
       always compact (entries 0 to count-1 valid), so every bit below the
       removed index receives a 1 from the bit above and keeps its value.
   * - 109
     - ``rst`` inverted for ``version`` (``rtl/wildcard_list.sv:124``)
     - The wildcard version stays at zero, so no arrival replays on it. The
       version check guards an arrival whose SL compare ran before an
       insertion committed, which is an arrival dispatched one cycle after a
       wildcard post. The next-cycle wildcard interlock never dispatches such
       an arrival, and a clear is only applied when no operation is in
       flight, so the check never fires on the RTL either.

The proof of the mutant check leaves all four undecided, since each rests on
an invariant of the reachable states rather than on the logic alone. Mutant 109
would become visible if the next-cycle interlock were removed, and mutant 4
if the hold could be cleared while a flag stays set.

Gate level
----------

The idle-latency and replay checks count exact cycles, so the twelve runs
were repeated on the synthesized and the final netlists of the current build,
from the random and all-ones starts. All 24 items passed. These netlists
predate the assertions, which leave the netlist unchanged. Timing at gate
level with delays was not checked.

Release 2.0
-----------

The memory collars change the RTL, so the mutant check draws some mutants
anew. On release 2.0's release build it caught 27 of 30 (90%, one proved
equivalent, one set aside) and 18 of 20 in the control draw (90%, one proved
equivalent); both bars are met. Four survivors are those above (4, 6, and 103
and 109 now numbered 104 and 110). One is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port or register of the runs shows it
   * - 10
     - bit 4 of ``collar_read_data`` of lane 0's meta memory stuck at 1
       (``rtl/regfile_128x64.sv:52``)
     - Bit 4 is bit 0 of the version of lane 0's even bins. The version
       counts commits to a bin and only decides whether the sequence window
       replays an arrival whose bin changed after its read. With the bit
       stuck, every version read of such a bin is odd, so a commit writes
       back an even number that reads odd again, and two versions one apart
       can read the same. By this reading the window misses a change only
       when two commits to one even bin of lane 0 fall inside one
       operation's window with versions one apart, which the runs do not
       produce. The reading was not checked by a proof or a run of its own.

A better test for mutant 10 needs a testbench run that commits twice to one
bin of lane 0 while an arrival to the same bin waits in the window, with
version numbers that differ only in bit 0. The testbench is locked, so this
release cannot add the run, and the mutant stays a listed weakness. The
mutant check sets aside by rule the mutants that change only scan mode; the
collars' scan-mode behaviour is covered by the stuck-at grader, the capture
simulation and the equivalence proof with ``scan_mode`` low, not by the
testbench.

Release 2.1
-----------

Release 2.1 adds the memory self-test, so the mutant check draws again. On
the testbench of release 2.1 it caught 28 of 30 (93.3%) and 18 of 20 in the
control draw (90%, one proved equivalent); both bars are met. The survivors
are the four listed above (numbered 6, 16, 103 and 110 in this draw; 16 is
the former mutant 4). Mutant 10 of this draw is a different change, the
lowest-bit encoder of bank 1's key memory 1 checker, and the data fault run
now takes that memory so that the run reports the bit it names.

Mutant 10 of release 2.0 (bit 4 of ``collar_read_data`` of lane 0's meta
memory stuck at 1) was made by hand in a copy of the RTL outside the
repository and run with the release 2.1 testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Mutant
   * - ``test=selftest``
     - BENCH PASS
     - BENCH FAIL: ``SELF_TEST`` reads 0x008 mid-run, ``SELF_TEST_FAIL``
       0x80130400 (meta memory of bank 0, element 1, bit 4, row 0)
   * - ``test=version_window``
     - BENCH PASS
     - BENCH PASS

The self-test kills the mutant, because it compares the meta memory's read
data after the collar. The version run was written as planned: it sends
matching arrivals to one even bin of lane 0, or to its row-mate, one to five
cycles apart, then three arrivals that commit to one bin back to back and
three spaced four slots apart, and checks the exact replay counts. It does
not kill the mutant, and by reasoning no functional run can. With the
bit stuck every version read is odd and every version written back is even,
so a read never equals a later write. In the RTL, a commit to the bin inside
an arrival's window always lands after the arrival's read, so the versions
differ there too, and a second commit to the same bin inside one window
replays before it commits. The reading in the Release 2.0 section above, that
two versions one apart could read the same, does not hold. This rests on
reasoning and on the runs above, not on a proof.

Release 3.1
-----------

Release 3.1 adds the port closers, so the mutant check draws again. On its
release build's whole sign-off it caught 27 of 30 (90%) and 19 of 20 in the
control draw (95%, one proved equivalent); both bars are met. The closers'
own mutants are caught by ``test=reset_edges``: mutant 15 (the AXI4-Lite
closer's second stage stuck at 1) and mutant 91 (the core reset's AXI4-Lite
closer stuck at 1). Three survivors are weaknesses listed above (numbered
5, 17 and 104 in this draw). One is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port or register of the runs shows it
   * - 4
     - ``rst`` stuck at 0 in ``core_ready`` as the AXI4-Lite slave takes it
       (``rtl/control_registers.sv:112``)
     - The AXI4-Lite readies follow ``core_ready`` at ``axi_clk`` edges, and
       the core reset's closer at that port now holds them low from the first
       ``axi_clk`` edge after the reset's first stage until two edges after
       ``rst_n`` rises. ``init_walk`` is set at the reset's first or second
       edge, once the root gates are open, and stays set until the walk ends, which is long
       after the closer opens, since ``rst_n`` stays low for at least four
       cycles. With ``rst`` left out, ``core_ready`` is high only in the
       cycles in which the closer already holds the readies low.

This rests on reasoning about the RTL, not on a proof or a run of its own.
The ``rst`` term stays in ``core_ready``; no test can kill the mutant while
the closer works, and mutant 91 shows that the closer itself is tested.

Release 3.2
-----------

Release 3.2 moves the core reset synchronizer's second stage and the arrival,
post and result ports' closer to ``axi_clk``. The mutant check drew the same
mutants as on release 3.1 and gave the same verdicts on the work tree's
``make bench-full`` and on the release run's whole sign-off: 27 of 30 (90%)
and 19 of 20 in the control draw (95%, one proved equivalent), with
survivors 4, 5, 17 and 104. Survivor 4's reasoning holds as before, since
the core reset and the closer at the AXI4-Lite port now assert and end at
the same ``axi_clk`` edges; it still rests on reasoning, not on a proof.

Release 3.3
-----------

Release 3.3's RTL is release 3.2's. The whole sign-off with ``--record`` on
its clean clone drew the same mutants and gave the same verdicts: 27 of 30
(90%) and 19 of 20 in the control draw (95%, one proved equivalent), with
survivors 4, 5, 17 and 104 (run record ``r30_release_3_3``).
