Release 3.2
===========

Release 3.2 is the 1 GHz speed grade in place of release 3.1: ``clk`` at
1.0 ns and ``axi_clk`` at 2.0 ns in ``func``, in release 2.1's outline, pins,
M9 supply pins and memory placement, with release 3.1's power grid and flow
settings. It changes one thing: the core reset keeps step with ``axi_clk``
(the Tag-matching engine specification, section Resets), so that no port
takes a transfer at an edge at which the logic behind it is in reset. It is
a new layout of every layer, built from commit ``c401b1e``; the release
commit is ``f8b3658``, which adds the renewed ``runs/signoff.csv`` and
documents but no input of the layout. The whole sign-off with the release
bars (``--release``) on the release commit ended SIGNOFF PASS with 29 checks
passed and nothing open, so release 3.2 is signed off at 1.0 ns. A first
``--release`` run passed 28 with the lock not applicable, because the clone's
folder had no lock beside it; the second, with the lock linked, is the
verdict.

Change and test
---------------

In release 3.1, when ``rst_n`` fell after the ``clk`` edge between two
``axi_clk`` edges, the core's registers were cleared at the third ``clk``
edge, itself an ``axi_clk`` edge, at which the AXI4-Lite readies were still
high, because the core reset's closer at that port takes the fall only at an
``axi_clk`` edge after its first stage. A read or a write first presented
there was taken while the core was in reset. The core reset synchronizer's
second stage and the arrival, post and result ports' closer now sample on
``axi_clk``. The core reset asserts at the first ``axi_clk`` edge after the
fall's first ``clk`` edge, the core is cleared at the ``clk`` edge after it,
and the AXI4-Lite readies fall at that same ``axi_clk`` edge:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls after
     - Core reset asserts at
     - Arrival, post and result ports closed from
     - AXI4-Lite port closed from
   * - an ``axi_clk`` edge (case ``core0``)
     - edge 2
     - edge 3
     - edge 4
   * - the ``clk`` edge between two ``axi_clk`` edges (case ``core1``)
     - edge 3
     - edge 4
     - edge 5

The testbench's ``test=reset_edges`` case ``core1`` now presents a read of
``SEQUENCE`` and a write of ``SEED1`` first at edge 3, fails any AXI4-Lite
request taken at an edge at which the arrival and post ports are closed, and
checks the ports from the edges of the table. A top-level assertion fails an
AXI4-Lite ready high at an ``axi_clk`` edge at which the core reset is
asserted. Runs in the simulator, one case each, with the present testbench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - release 3.1 (``1884b93``), ``core1``
     - FAIL: ``AXI4-Lite request taken at edge 3 with arr_ready 0 post_ready 0``
   * - release 3.1 with the new assertion added, ``core1``
     - the same failure, and the assertion fires
   * - release 3.1, ``core0``
     - PASS
   * - release 3.2, every case
     - PASS; in ``core1`` one write and one read are taken at edge 3, before
       the core's clearing edge, and answered

Sign-off's bench and gate-level check passed ``test=resets,reset_edges`` on
the RTL and on the synthesized and final netlists, and the bench with
coverage and mutants (``make bench-full``) passed on the work tree at
``2c23991``.

Run
---

A trial build of the work tree at ``2c23991``'s content passed ``make
signoff-slack`` (setup +12.3 ps at SS, hold +12.6 ps at FF), so no other
attempt was made. Clone A, a fresh clone of ``c401b1e`` at
``/var/cache/rel-3-2a/main`` with an empty build folder, built the layout
and ran the steps below. ``c401b1e`` changes only the proof's recipe over
``2c23991``.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Step
     - Commit
     - Result
   * - trial and A: ``make final``
     - c401b1e
     - DEF, GDS, netlist and synthesized netlist equal in both builds
   * - A: ``signoff run --record``, the whole sign-off
     - c401b1e
     - SIGNOFF PASS: 27 passed, the record not judged while it is written;
       18 figures written to ``runs/signoff.csv``. Lock was not applicable
       in this clone, whose folder has no lock beside it
   * - A: ``make stuck-at``
     - c401b1e
     - finished within 50 minutes on eight threads, beside the record run; figures in Test
   * - A: ``make checks``
     - c401b1e
     - every project check PASS (period check, four-state reset, scan
       shift, Vt, idle power at both clocks, utilization, spares, cells,
       floorplan)
   * - A: ``make equiv-release-2-1``, ``make equiv-release-2-1-broken``
     - c401b1e
     - PASS, equivalent in 22 s; PASS, the ID copy not equivalent (58 s) and
       the pick copy not equivalent (487 s)
   * - A: ``make scan-capture``, ``make mask-faults``
     - c401b1e
     - PASS; 128 of 128 detected
   * - A: ``make views``, ``make pin-check``, ``make views-readback``
     - c401b1e
     - 20 view files; 456 pins and 503 rectangles; read-back FAIL on the
       setup of three output groups in ``func`` (see Views)
   * - A: ``make memory-lead``, ``make ready-timing``, ``make
       hold-correlation``, ``make reset-bound``, ``make idle-power``,
       ``make ir-drop``
     - c401b1e
     - PASS (see below)
   * - A: ``signoff run --release -j 8``, the whole sign-off
     - f8b3658
     - SIGNOFF PASS: 28 passed, the record among them; lock not applicable
       (no lock beside the clone)
   * - A: ``signoff run --release``, the whole sign-off, with the lock
       linked beside the clone
     - f8b3658
     - SIGNOFF PASS: 29 passed, the lock and the record among them, nothing
       open; the release verdict

Checksums in A and the trial build::

   b790b0d3c98abec2f6e6e537a181cef555888b7a274643e9adfebbe12f6ff955  final.def
   a26a85fc8077c5cc21f6553a6fe025bf97d6372e5cd1dda69a93d23a4eea855d  final.gds
   a7cb2f05f6f5e2f0f90de2b3fbb69364d8890436d4f45a05c5fec2ce4296efbb  final.v

Timing
------

Sign-off's slack by mode (setup at SS, TT and FF, hold at FF, ps), from the
record run (``runs/r29_signoff_excerpt.txt``):

=========  ===========  ===========  ===========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold FF
=========  ===========  ===========  ===========  ==========
func       +12.3        +121.6       +177.8       +12.6
shift      +6,412.0     +6,717.5     +6,884.0     +12.6
capture    +6,643.8     +6,917.2     +7,064.2     +12.6
=========  ===========  ===========  ===========  ==========

Hold at SS is +36.3 ps in ``func`` and ``capture`` and +26.8 ps in
``shift`` (``scan_en`` to a spare flip-flop), and at TT +24.0 ps in every
mode. The worst setup endpoint in ``func`` is a post data register fed by
``post_valid``; hold at FF is worst on a scan input of the self-test's
checker. Outputs keep +145.9 ps of setup at SS, the worst being
``post_ready`` from its closer, now launched on ``axi_clk``.

Worst slack at SS by endpoint class at 1.0 ns (``make period-timing``,
ps), with release 3.1's from run record ``r28_release_3_1``:

================================================  =============  =============
Class                                             3.1            3.2
================================================  =============  =============
memory read to the hit and commit registers       +63.7          +58.6
dispatch to memory address and write data         +67.7          +86.7
self-test checker compare                         +54.4          +52.1
wildcard two-hit pick                             +71.5          +58.8
reset inputs to the synchronizers                 +74.9          +78.2
AXI request registers to the core                 +75.6          +145.9
AXI clock and AXI ports                           > +300         > +300
queue tail to the ready registers                 +77.8          +64.1
clock gate enables                                +50.7          +58.4
result queue                                      +44.7          +43.2
other ports                                       +10.4          +12.3
match and commit                                  +72.0          +115.2
lane registers                                    +88.8          +71.6
ingress buffers                                   > +300         > +300
other registers                                   +32.0          +103.1
all endpoints, TNS                                0              0
================================================  =============  =============

9 endpoints lie within 25 ps, all post data registers fed by
``post_valid``. At 1.25 ns the layout keeps +78.2 ps at SS (TT +255.4,
FF +353.3), on the reset path. ``make reset-bound``: ``rst_n`` +78.2 ps and
``axi_rst_n`` +173.3 ps against the bound, 482.0 ps and 570.4 ps from the
ports. Sign-off's crossing check found 5 reset crossings of ``rst_n`` and
passed.

Views
-----

``make views-readback`` compares the Liberty views with flat timing per port
group and failed: in ``func`` the model's setup slack of ``arr_ready``,
``post_ready`` and ``res_valid`` is optimistic by 35.7, 19.9 and 43.6 ps at
SS (24.2, 12.6 and 29.7 at TT; 17.8 and 20.7 at FF for ``arr_ready`` and
``res_valid``). Flat timing gives these outputs +249.2, +145.9 and
+152.4 ps at SS. These outputs are now launched by the closer's second
stage on ``axi_clk``. The slow view holds two ``rising_edge`` arcs from
``clk`` for ``post_ready``, the second about 25 ps later than the first
(549.1 against 524.6 ps at the table's first point), which is about the
model's optimism; that the read-back times the output on the earlier arc,
and why the model gives the closer's launch an arc of its own, was read off
the view but not verified. Every other group, mode and corner agrees within the check's
tolerance, and the models are pessimistic on the AXI4-Lite inputs as
before.

Power, Vt and IR drop
---------------------

``make vt-report``: RVT 45,142 cells (94.84%), LVT 2,455 (5.16%), no SLVT;
every flip-flop, clock gate and clock buffer RVT; 0.0095 mW above RVT,
against 0.81 mW. Idle power (``make checks``): 7.42% at 1.0 ns (0.907 of
12.229 mW) and 7.63% at 1.25 ns (0.748 of 9.803 mW); release 3.1 had 6.46%
and 6.66%, and the rise was not traced. Sign-off's power is 68.39 mW and its
IR drop 1.442% on VDD and 1.345% on VSS. The project's own run
(``make ir-drop``, an estimate):

=====================  ==============  ==============
Case                   VDD             VSS
=====================  ==============  ==============
1.0 ns, 4 mW           1.503%          1.436%
1.0 ns, 5 mW           1.654%          1.583%
1.25 ns, 4 mW          1.327%          1.270%
1.25 ns, 5 mW          1.478%          1.418%
=====================  ==============  ==============

Memories, ports and cells
-------------------------

``make memory-lead``: setup into the memories +86.0 ps or more and out of
them +59.5 ps or more at SS, hold into them +22.8 ps or more at FF. The leads
as built are 53.7 to 65.0 ps (lane 0) and 57.1 to 61.0 ps (lane 1); derived
again on this layout they come to 73.4 and 74.9 ps, so 1 of the 10 pins
(lane 0's entry memory, 65.0 ps) lies within 10 ps of its derivation.
``make ready-timing``: the arrival ready register keeps +160.1 ps and the
post ready register +64.1 ps at SS, both more than +479 ps from the
self-test's state. ``make hold-correlation`` proposes 11 ps, the flow's
margin. Hold buffers (``scripts/hold_buffers.py``): 913 in 602 chains.
Spares: 767 cells in 59 clusters, largest distance 16.48 um. Utilization
55.62% placed and 56.55% routed, 53.54% and 54.47% without the cells added
since RTL freeze; 47,605 placed instances with the memories.

Test
----

``make stuck-at`` seed 1, eight threads, 387,378 faults (collapsed
250,514):

=====================================  ======================  ======================
Figure                                 Ports accessible        Ports held
=====================================  ======================  ======================
DT (DI included)                       371,793 (DI 4,771)      364,409 (DI 4,771)
DB, detected by the self-test run      7,850                   8,254
UT                                     4,724                   4,724
AU after DB                            2,948                   9,929
ND                                     63                      62
test coverage with DB                  99.21%                  97.39%
test coverage without DB               97.16%                  95.23%
collapsed, with and without DB         99.0%, 97.0%            97.68%, 95.59%
patterns                               4,804                   4,741
unknown unload bits                    0                       282,547
=====================================  ======================  ======================

Every unknown unload bit of the held case comes from a held input. ``make
scan-capture`` applied the first 64 patterns to the routed netlist: PASS,
and it failed as it must with a flipped bit, a reversed chain and each of 20
forced faults. The STIL files read back with 4,804 and 4,741 patterns.
``make mask-faults``: 128 of 128 write-mask faults detected.

Chain map and STIL files of clone A::

   0ea91561d4d31f3a288b318290e1b76e751ebb70fcc84c63dadf0a4d652c0bda  chain_map.json
   8f7e5905f588bfe54cad261ea40f3a8b087e229491d1e5d9492023fe581ad271  tme_held.stil.gz
   a29fe216644999b7206cf9ca8cd5f0bf8325e0183a7662132275b5179ce79d8f  tme_ports.stil.gz

Equivalence
-----------

``make equiv-release-2-1`` now takes as its reference release 2.1's RTL with
the core reset synchronizer's second stage on ``axi_clk``, made by two sed
edits whose lines are counted, and holds the closers' second stages at 1 as
before. It proved the synthesized netlist equivalent with every port and no
constant in 22 s. The same proof against the unedited reference, on the
trial build's equal netlist, ended not equivalent after 35 s at
``post_ready``, so the synchronizer's clock is the one change of function
besides the closers. ``make equiv-release-2-1-broken`` passed: both bad
copies ended not equivalent.

Not checked
-----------

- The views' read-back failed on three output groups (see Views); the
  views were written at 1.0 ns only.
- The release was built once from a clean clone; the second build of the
  same content is the trial build in the work tree, not a second clone.
- Power and IR drop rest on the memories' typical-only model and an assumed
  extra power, and are estimates.
- The project's chain-end check still finds 0 first synchronizer stages (as
  in release 3.1); sign-off's crossing check passed.
