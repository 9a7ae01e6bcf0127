Release 1.4
===========

Release 1.4 is commit ``9753e0a``. It changes neither the RTL nor the layout:
its netlist, DEF and GDS are release 1.3's, byte for byte. It adds the
stuck-at test of the block: the test protocol (Tag-matching engine interface,
section Scan test), the project's own fault grader and pattern generator,
patterns in STIL with the chain map, the coverage with its losses by cause,
and a simulation of load, capture and unload on the routed netlist. The
limits stayed locked, the testbench is locked and unchanged, and no item
stands in ``tb/pending`` or ``signoff/pending``.

Run
---

A fresh clone of commit ``9753e0a`` with an empty build folder was taken through
these steps. ``make stuck-at`` ran beside ``make signoff`` and the steps
after it on the same build, after ``make release-check``, and ``make
scan-capture`` and ``scripts/fault_losses.py`` ran after it. An earlier run of
the same steps on this commit, at the same path, was cut off during its
``--release`` step when its machine stopped; this run repeated it from an
empty build folder and gave the same checksums, verdicts and figures.

==============================================  ============  ==============================================
Step                                            Wall time     Result
==============================================  ============  ==============================================
``make base`` (release 1.2 rebuilt, checked)    7 min 15 s    checksums of ``r22_release_1_2`` match
``make final`` (release 1.3's change on it)     1 min 43 s    the eco layout
``make release-check``                          0 s           netlist, DEF and GDS equal release 1.3's
``make signoff``                                31 min 0 s    SIGNOFF PASS, every project check PASS
``make views``                                  1 min 32 s    14 view files and 2 reports
``make views-readback``                         2 min 51 s    PASS at SS, TT and FF
``scripts/hold_buffers.py``                     26 s          1,225 hold buffers
``make spare-report``                           15 s          PASS, 35 spares used
``make stuck-at`` (beside ``make signoff``)     64 min 11 s   both cases graded, both STIL files read back
``make scan-capture``                           2 min 1 s     PASS, 68 patterns, three failing inputs fail
``signoff run signoff/tme.toml --release``      23 min 3 s    SIGNOFF PASS, frozen, goals and record judged
==============================================  ============  ==============================================

Release 1.3's layout first
--------------------------

``make release-check`` compared the rebuilt layout with
``flow/release_1_3.sha256`` before any other step read it, from the checkout's
root::

   cd build/tme/eco && sha256sum --check ../../../flow/release_1_3.sha256
   final.def: OK
   final.gds: OK
   final.v: OK

The DEF and GDS checksums are those of run record ``r23_release_1_3``. That
record gives no checksum for the netlist, so the file takes it from release
1.3's own release build (``8c14a8dd…ddd6``), which this build equals.

.. list-table::
   :header-rows: 1

   * - File
     - ``r23_release_1_3``
     - Release 1.4 build
   * - ``final.def``
     - ``4929cfdd…efeb``
     - ``4929cfdd…efeb``
   * - ``final.gds``
     - ``d273c1a0…8706``
     - ``d273c1a0…8706``
   * - ``final.v``
     - (release build of 1.3: ``8c14a8dd…ddd6``)
     - ``8c14a8dd…ddd6``

Verdicts
--------

``make signoff`` ended::

   SIGNOFF PASS tme: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``goals 3 of 3``, ``frozen 11 of 11`` (against release 1.2, as in
release 1.3) and ``record 19 of 19``, and the figures line::

   figures: bench_ops_per_cycle=0.994 ... cell_area_um2=6531.9 wire_length_um=3.2626e+05
   power_mw=59.987 period_ns=1.25 setup_slack_ns=0.097694 hold_slack_ns=0.008787

The project's checks on the same build: cell_report PASS (0 excluded, SLVT
3.97%), spare_report PASS (largest distance 16.92 um), utilization PASS
(53.51%), reset_x_check PASS (2 runs), check_floorplan all passed,
scan_shift_check PASS (8 chains, 9,782 flops) and idle_power PASS (8.77%).

``signoff run signoff/tme.toml --release`` on the same build ended::

   PASS  frozen       11 of 11 items passed, 315 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tme: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures line as ``make signoff``.

Stuck-at grading
----------------

``make stuck-at`` ran ``scripts/fault_grade.py`` with seed 1 on eight threads
in 64 min 11 s (ports accessible 49 min 48 s, of which 38 min 37 s for the chain test while sign-off ran; ports held 12 min 44 s with the chain test reused, while a CI run of the same commit shared the machine; the STIL writing and read-back 50 s). The model, the fault list and the class rules are those of
the Tag-matching engine specification, section Stuck-at test. The netlist has
42,519 instances and 170,856 fault sites (ports and pins), so 341,712
uncollapsed faults, which collapse to 218,555. 13,109 sites lie on the clock
network, where either stuck value stops the pulse. All 9,782 flip-flops are on
the eight chains; no flip-flop is left out of the scan.

.. list-table::
   :header-rows: 1

   * - Faults, uncollapsed (collapsed)
     - Ports accessible
     - Ports held
   * - faults
     - 341,712 (218,555)
     - 341,712 (218,555)
   * - detected (DT)
     - 301,765 (191,019)
     - 294,051 (188,268)
   * - untestable (UT)
     - 5,587 (4,244)
     - 5,587 (4,244)
   * - ATPG-untestable (AU)
     - 34,287 (23,243)
     - 42,001 (25,994)
   * - not detected (ND)
     - 73 (49)
     - 73 (49)
   * - fault coverage, DT / all
     - 88.31% (87.40%)
     - 86.05% (86.14%)
   * - test coverage, DT / (all - UT)
     - 89.78% (89.13%)
     - 87.48% (87.85%)
   * - patterns (chain test, random, top-off)
     - 2,321 (2, 75, 2,244)
     - 2,356 (2, 87, 2,267)
   * - longest chain
     - 1,223
     - 1,223
   * - shift cycles
     - 2,839,806
     - 2,882,611
   * - test time at 100 MHz (shift and capture cycles)
     - 28.4 ms
     - 28.9 ms
   * - scan and port data
     - 46.5 Mbit
     - 47.2 Mbit
   * - non-scan flip-flops
     - none
     - none

Uncollapsed faults by class and reason:

.. list-table::
   :header-rows: 1

   * - Class and reason
     - Ports accessible
     - Ports held
   * - AU held
     - 0
     - 7,714
   * - AU memory
     - 28,068
     - 28,068
   * - AU shift
     - 6,201
     - 6,201
   * - AU test_mode
     - 14
     - 14
   * - AU undecided
     - 4
     - 4
   * - DT capture
     - 229,257
     - 221,543
   * - DT chain
     - 72,508
     - 72,508
   * - ND aborted
     - 73
     - 73
   * - UT redundant
     - 977
     - 977
   * - UT tied
     - 242
     - 242
   * - UT unused
     - 4,368
     - 4,368

The chain test covered the 63,316 collapsed faults that change the shift and
showed 57,477 (72,508 uncollapsed) of them; the good machine unloaded all 9,782 compared bits
as loaded. Random patterns came first (64 batches of 64, with fault dropping),
then the SAT top-off, whose patterns merge the assignments of compatible
faults, then reverse-order compaction (7,194 patterns to 2,319 capture patterns with the ports accessible, 7,094 to 2,354 with them held).

Spares are classed apart: the 35 used spares have 828 faults detected and 260 untestable, the free spares 3,776 faults, all untestable. The free spares' faults are all untestable
(their outputs are open), and they are 1.11% of all faults.

Losses
~~~~~~

``scripts/fault_losses.py`` on the accessible case, causes above 0.2% of all
faults marked::

   341712 faults, 39947 not detected (11.69%)
   
   class reason     where                    faults   share
   AU    memory     logic                     22164   6.49% *
   AU    shift      scan flop SE               4610   1.35% *
   UT    unused     free spare                 3776   1.11% *
   AU    memory     memory input               2208   0.65% *
   AU    memory     memory output              1704   0.50% *
   AU    memory     scan flop D                1168   0.34% *
   UT    redundant  logic                       977   0.29% *
   AU    shift      clock gate SE               935   0.27% *
   AU    shift      logic                       656   0.19%
   AU    memory     scan flop SE                584   0.17%
   UT    unused     logic                       332   0.10%
   UT    unused     port                        172   0.05%
   AU    memory     clock gate ENA              160   0.05%
   UT    tied       logic                       123   0.04%
   UT    unused     memory output                88   0.03%
   AU    memory     clock gate SE                80   0.02%
   ND    aborted    logic                        73   0.02%
   UT    tied       scan flop D                  63   0.02%
   UT    tied       memory input                 44   0.01%
   AU    test_mode  logic                        14   0.00%
   UT    tied       port                         12   0.00%
   AU    undecided  logic                         3   0.00%
   AU    undecided  port                          1   0.00%

By unit (over 0.05% of all faults)::

   unit                   class reason       faults  of unit
   u_bank0                AU    memory        14066   21.61%
   u_bank1                AU    memory        14002   31.80%
   top                    UT    unused         3942   69.35%
   u_wildcard_list        AU    shift          1496    1.59%
   u_bank0                AU    shift          1244    1.91%
   u_bank1                AU    shift          1072    2.43%
   u_result_queue         UT    redundant       823    2.69%
   u_op_queue             AU    shift           749    1.72%
   u_control_registers    AU    shift           433    2.90%
   u_match_commit         AU    shift           261    1.44%
   u_arrival_buffer       AU    shift           232    3.64%
   u_result_queue         AU    shift           188    0.61%
   u_post_buffer          AU    shift           180    3.61%
   ports                  UT    unused          172   18.94%

Proposed fixes, none built in this release:

* Memory read-data bypass in scan mode: each memory's read data takes its own
  write data through a 2:1 multiplexer while ``scan_mode`` is high, 896
  multiplexers on the read paths (SRAM read to hit register, an estimated
  495 ps of the 1,250 ps cycle). Of the 28,068 AU ``memory`` faults, 14,452 sit
  on logic fed by the read data and 10,440 on logic that reaches only memory
  inputs; the bypass serves the first and the write data of the second.
* Observe points for the memories' addresses and enables: one added scan
  flip-flop per memory behind an XOR of its address and enable bits, 8
  flip-flops and about 150 XOR gates, one more load on those nets.
* Scan enables stuck low (6,201 AU ``shift``): no design change. A grader rule
  that tracks the start value that such a flip-flop or gate holds while
  shifting as one unknown constant, as the rule for stopped clocks does,
  would credit them.
* Wrapper cells on the data, handshake and AXI4-Lite ports for the held case
  (7,714 AU ``held``): a scan flip-flop and a multiplexer for each of 324
  input and 108 output bits, one multiplexer on every port path.
* The free spares (UT, 1.11% of all faults) and the redundant logic (UT,
  0.29%, 823 faults in the result queue) do not count against test coverage
  and need no fix.

Together the first two would leave at most the 3,176 faults that need a known
memory output elsewhere and the memory pins to the memories' own test; the
grader has not been run on such a design, so no figure is given for it.

Findings in the scan design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the release build's ``faults_ports.tsv`` and ``patterns_ports.json``
(the X bits of the expected unloads counted per chain cell, and each
flip-flop's clock traced to its gate in ``final.v``); none is fixed in this
release.

* Unknown values reach scan cells: 584 scan flip-flops, the read registers of
  the two banks (292 each: ``sl_key_row`` 128, ``sl_entry_row`` 128,
  ``sl_version`` 16, and ``sl_order``, ``sl_mask``, ``sl_hit``, ``sl_free``,
  ``sl_key_sel``, ``sl_overflow``), capture the memories' unknown read data
  in 1,133 to 1,168 of the 2,319 capture patterns, those where their clock
  gate opens. No flip-flop unloads ``X`` in every pattern. 671,892 of the
  22,684,458 expected unload bits are ``X``. 80 of the 88 clock gates in
  front of these registers clock nothing else, and both faults on each of
  their enables are AU (160); the faults on the registers' D pins (1,168)
  and their scan enables stuck at 1 (584) are AU. Cause: no memory bypass in
  scan mode. Fix: the read-data bypass above.
* Every flip-flop captures: the faults on all 9,782 clock pins are detected,
  and those on the D pins are detected in capture except the 1,168 above
  and 63 at tied inputs (60 of them on spare flip-flops).
* The resets and the AXI gate are under the patterns' control: ``rst_n``,
  ``axi_rst_n`` and ``axi_phase`` are each detected stuck at 0 and at 1 in
  capture (first by patterns 2 to 8); ``scan_mode`` stuck at 1 is the one
  test port fault left, AU ``undecided``.

Capture simulation
------------------

``make scan-capture`` applied 68 patterns of the accessible case to the
routed netlist (2 chain-test, 62 random and 4 top-off patterns, the first top-off patterns among them), with cell models written from the kit's Liberty
and a latch model for the clock gates, through the whole protocol: serial
load of the eight chains at 100 MHz, inputs, output strobe, one capture pulse,
serial unload overlapped with the next load. The testbench also compares every
scan cell's value by name after each load.

::

   scan_capture_sim: good run: simulating 68 patterns on final.v
   scan_capture_sim: good run: 68 loads, 66 captures in 6 s; unload bits 644736 compared, 0 wrong; output bits 7656 compared, 0 wrong; cells after load 665176 compared, 0 wrong
   scan_capture_sim: good run: PASS
   scan_capture_sim: flip check: PASS the simulation failed at the flipped bit
   scan_capture_sim: reverse check: PASS the simulation failed with the reversed chain

It must fail on three inputs, and did:

* one expected bit flipped in a copy of the pattern file (pattern 2, chain 0, position 1222: 1 unload bit wrong, the flipped one);
* chain 0's cell order reversed in a copy of the chain map (41,344 cell values wrong after the load). Chain
  0 has an odd number of inverting cells, so its reversal unloads the same
  bits; the check after the load finds it;
* 20 faults drawn with seed 1 from those the grader calls DT, each switched on
  in a copy of the netlist and run with the pattern that the grader says
  detects it:

   ===  ====================================================  =====  =======  ================================
   No.  Fault                                                 Stuck  Pattern  First mismatch
   ===  ====================================================  =====  =======  ================================
     1  _37392_/B                                             0      24       chain 1 pos. 936: 0, got 1
     2  _40139_/A                                             1      25       chain 1 pos. 538: 1, got 0
     3  _42697_/A                                             1      722      chain 2 pos. 626: 0, got 1
     4  _44830_/Y                                             0      2        chain 2 pos. 202: 1, got 0
     5  _45472_/Y                                             1      2        chain 1 pos. 908: 1, got 0
     6  _47873_/Y                                             0      4        chain 3 pos. 56: 1, got 0
     7  _48988_/A                                             1      147      chain 0 pos. 647: 1, got 0
     8  _53846_/B2                                            0      50       chain 6 pos. 627: 1, got 0
     9  _55065_/B2                                            0      12       chain 2 pos. 332: 1, got 0
    10  _56760_/B2                                            1      14       chain 5 pos. 124: 1, got 0
    11  _57381_/A1                                            1      65       chain 5 pos. 128: 0, got 1
    12  rebuffer3755/A                                        1      6        chain 3 pos. 303: 0, got 1
    13  rebuffer6433/Y                                        0      92       chain 1 pos. 691: 0, got 1
    14  u_bank0.sl_key[52]$_DFFE_PP_/D                        0      4        chain 7 pos. 937: 0, got 1
    15  u_bank1.cm_data[9]$_DFFE_PP_/CLK                      1      0        chain 2 pos. 1222: 1, got x
    16  u_bank1.cm_key[50]$_DFFE_PP_/SI                       0      0        chain 3 pos. 1222: 1, got 0
    17  u_match_commit.wild_live[4][0]$_DFF_P_/SI             1      0        chain 1 pos. 1220: 0, got 1
    18  u_op_queue.entry_key[0][51]$_DFFE_PP_/SI              1      0        chain 6 pos. 1221: 0, got 1
    19  u_op_queue.entry_key[1][10]$_DFFE_PP_/D               1      6        chain 4 pos. 987: 0, got 1
    20  u_wildcard_list.entry_sequence[23][13]$_DFFE_PP_/CLK  0      0        chain 2 pos. 1222: 1, got x
   ===  ====================================================  =====  =======  ================================

Faults 15 and 20 stop a flip-flop's clock. The simulation starts from unknown
values, so the stopped flip-flop unloads ``x`` where the grader expects a known
value, and the testbench counts that as a mismatch. The grader's rule for a
stopped clock (a detection from both an all-0 and an all-1 start) is what
covers both values; the simulation shows only that the unload differs from
the expected stream.

What this covers: the root clock gates (the idle detector's register is
loaded), the local gates, the AXI gate on ``axi_phase``, the reset bypass
(patterns drive ``rst_n`` and ``axi_rst_n``), the logic around the memories,
and the serial load and unload through every chain, in zero-delay simulation
of the routed netlist. What it does not cover: timing (no delays; the capture
at 100 MHz rests on the ``func`` mode's static timing), the memories' own
contents, the 2,253 patterns not simulated, and the held case's patterns.

Views
-----

``make stuck-at`` wrote and read back both STIL files::

   stil_write: PASS 2321 patterns, 8 chains
   stil_readback: PASS 8 chains, 2321 patterns, 2319 captures
   stil_write: PASS 2356 patterns, 8 chains
   stil_readback: PASS 8 chains, 2356 patterns, 2354 captures

Checksums of the views, with their sizes (``build/stuck_at/checksums.sha256``)::

   ac37d0d0fac10e19a37902406352c5f06d0825b27b89e9ba6d638290138b6848  chain_map.json     (1.7 MB)
   daf92428233962e7a68bd30dea41d0bf3d4e7a0e8cee76fb52fc765bad4c57a5  tme_ports.stil.gz  (7.8 MB)
   e31d6f81cf12e9bbff43f3961d9d1b1c5cc8c2c9300228e8e5bb0daa3c01c8a3  tme_held.stil.gz   (7.9 MB)

Each file names its inputs by their absolute paths in the release clone's
build folder, so these bytes repeat only in a checkout at the same path. The pattern file of the accessible case equals, field by field apart
from those paths, the one that the main checkout's build gave from the same
code.

The STIL and pattern files are built by ``make stuck-at`` and not committed;
the grading is deterministic at seed 1 and eight threads, so a rebuild gives
these bytes. The grader's development run on the main checkout's build, with
the release's code, gave the same counts for the accessible case.

Grader tests
------------

``tests/test_fault_grade.py`` runs five small netlists whose classes were
worked out by hand (a redundant fault, a tied net, flip-flops behind an open
and a closed clock gate, a memory output that masks a path, reconvergent
fanout needing a top-off pattern) and three bad inputs (an unknown cell, an
unparsed line, a DEF whose chain order differs). One hand count stays as a
failing test (``xfail``, strict): in the closed-gate case ``scan_en`` stuck at
0 shuts the gate while shifting and the flip-flops after it copy its start
value, which a tester sees, but the grader's chain-test rule does not prove
it and counts it AU ``shift``. The chain map, STIL and capture simulation have
tests of their own on small cases, each with inputs that must fail; all run in
CI.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r23_release_1_3``
     - ``r24_release_1_4``
   * - RTL, netlist, DEF, GDS
     - as built
     - the same bytes
   * - worst setup, ``func``, SS
     - +97.7 ps
     - +97.7 ps (0.097694 ns)
   * - worst hold, FF, both modes
     - +8.8 ps
     - +8.8 ps (0.008787 ns)
   * - power at SS (estimate), idle ratio
     - 59.99 mW, 8.77%
     - 59.987 mW, 8.77%
   * - hold buffers, spares used
     - 1,225, 35
     - 1,225, 35
   * - sign-off verdict of ``make signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - scan simulated on the routed netlist
     - shift through every chain
     - shift through every chain; load, capture and unload of 68 patterns
   * - stuck-at test coverage, ports accessible and held
     - not measured
     - 89.78% and 87.48%
   * - patterns, test time at 100 MHz
     - none
     - 2,321, 28.4 ms (ports accessible)

Open and unchecked
------------------

* Test coverage with the ports accessible is 89.78%, against an aim of 98%.
* Transition (at-speed) faults are not graded.
* Faults that change the shift are credited only where the chain test shows
  them in three-valued simulation from an unknown start (stopped clocks from
  both constant starts), which undercounts scan enables stuck low.
* The memories are black boxes in the test; their own test is the NIC's.
* The STIL was read back by the project's own reader; no third-party STIL
  tool read it.
* The capture simulation has no delays.
