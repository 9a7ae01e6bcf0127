Release 3.1
===========

Release 3.1 is the 1 GHz speed grade in place of release 3.0: ``clk`` at
1.0 ns and ``axi_clk`` at 2.0 ns in ``func``, in release 2.1's outline, pins,
M9 supply pins and memory placement, with release 3.0's power grid and flow
settings. It changes two things. Each port closes from the first edge of its
synchronized reset, by a closer for each port and reset (the Tag-matching
engine specification, section Resets). The reset inputs are bounded by
1250 ps instead of one core period (section Reset bound), and
``tb/pending`` holds no row, so sign-off judges every setup endpoint. It is a
new layout of every layer. The whole sign-off with the release bars (``--release``) on the release
commit ``e8ee4d6`` ended SIGNOFF PASS with 29 checks passed and nothing
open, so release 3.1 is signed off at 1.0 ns. Every other target of the
grade is met on the release layout.

Change and test
---------------

Each handshake output was a register that its synchronized reset clears at
the reset's first edge, the third edge of its clock after the pin falls,
while the reset is already asserted in the cycle before. The testbench's new
``test=reset_edges`` offers a transfer at every port across the fall of each
reset, once after an ``axi_clk`` edge and once after the ``clk`` edge between
two ``axi_clk`` edges, keeps a result waiting with ``res_ready`` high only at
the third edge, keeps an AXI4-Lite write or read response waiting on the AXI
reset, and presents each AXI4-Lite request after the last ``axi_clk`` edge
ahead of the one that it checks. It then checks the outputs at every edge
from the third until the walk ends or the AXI reset rises, takes every
response after the reset, and runs each case from a power-on reset of its
own (``+reset_edge=core0``, ``core1``, ``axi0`` or ``axi1`` runs one case).

On release 3.0's RTL (commit ``c19102b``) with the new testbench, each case
run alone in the simulator of sign-off's bench fails:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - First failure on release 3.0's RTL
   * - ``core0``
     - at edge 3 ``arr_ready`` 1, ``post_ready`` 1, ``res_valid`` 1
   * - ``core1``
     - at edge 3 ``arr_ready`` 1, ``post_ready`` 1, ``res_valid`` 1
   * - ``axi0``
     - at A3 ``arready`` 1 and ``bvalid`` 1
   * - ``axi1``
     - at A3 ``awready`` 1, ``wready`` 1 and ``rvalid`` 1

A copy of the present RTL whose AXI4-Lite readies leave out the core reset's
closer fails ``core0`` at edge 4 with ``awready``, ``wready`` and ``arready``
high, and with the RTL assertions in, the assertion on that closer fires
first. The present RTL passes every case, and sign-off's bench passed
``test=resets,reset_edges`` on the RTL and, in its gate-level check, on the
synthesized and the final netlists from four start states each.

Run
---

One trial build of the layout inputs came first, from a copy of the work
tree at ``94cb3af``'s content; its ``make signoff-slack`` passed, with setup
+10.4 ps at SS and hold +11.4 ps at FF, so no other attempt was made. The
release run built the layout from two fresh clones of ``94cb3af`` at two
paths (``/var/cache/rel-3-1a/main`` and ``/var/cache/rel-3-1b/second/main``),
each with an empty build folder. Both ran ``make final`` side by side (about
7 minutes each), then ``make stuck-at``; clone A ran ``make signoff`` and the
other steps below beside its grading, and clone B ran the whole sign-off with
``--record``. Clone B then moved to ``5042db0``, which changes the
proof's recipe against release 2.1 and the interface but no input of the
layout, for the two proofs on the same synthesized netlist. Clone A then
moved in place to the release commit ``e8ee4d6``, which adds these records
and the renewed ``runs/signoff.csv`` but no input of the layout, and ran the
whole sign-off with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Step
     - Commit
     - Result
   * - A and B: ``make final``
     - 94cb3af
     - DEF, GDS and netlist equal in A and B, and equal to the trial build
   * - A and B: ``make stuck-at``
     - 94cb3af
     - A about 3,900 s, B about 3,890 s, side by side with each other and with clone A's sign-off and B's record run; the same figures, and the chain map and both STIL files equal in A and B
   * - A: ``make signoff``
     - 94cb3af
     - SIGNOFF FAIL: 28 passed, record failed (release 3.0's figures: setup
       slack, synthesized cells, the reset bound and the endpoints it
       excepts); every project check passed, idle power at both clocks among
       them
   * - A: ``make views``, ``make pin-check``, ``make views-readback``
     - 94cb3af
     - 20 view files; 456 pins and 503 rectangles; PASS at SS, TT and FF in
       all three modes, func at 1.0 ns
   * - A: hold buffers, ``make memory-lead``, ``make ready-timing``, ``make
       hold-correlation``, ``make reset-bound``
     - 94cb3af
     - 1,272 hold buffers; the rest PASS (Memories and ports)
   * - A: ``make ir-drop``, ``make mask-faults``
     - 94cb3af
     - PASS at 4 and 5 mW at both clocks; 128 of 128 mask faults detected
   * - A: ``make equiv-release-2-1``, whose recipe at this commit holds no
       closer
     - 94cb3af
     - FAIL, not equivalent after 177 s, first at ``arr_ready``, as it must
       be
   * - B: ``make equiv-release-2-1``, ``make equiv-release-2-1-broken``
     - 5042db0
     - PASS, equivalent with every port, no constant and the closers held inactive in 22 s; PASS, the ID copy not equivalent (56 s) and the pick copy without an answer in its budget (514 s)
   * - A: ``make scan-capture``, ``scripts/fault_losses.py``
     - 94cb3af
     - PASS, the first 64 patterns with 0 wrong bits, and fails as it must on a flipped bit, a reversed chain and each of 20 forced faults
   * - B: ``signoff run --record``, the whole sign-off
     - 94cb3af
     - SIGNOFF PASS: 28 passed, the record not judged while it is written; 18 figures written to ``runs/signoff.csv``, which the release commit holds
   * - A: ``signoff run --release``, the whole sign-off
     - e8ee4d6
     - SIGNOFF PASS: 29 passed, the record among them; setup and hold as in
       Timing below in every mode and corner (``runs/r28_signoff_excerpt.txt``)


Checksums in A, B and the trial build::

   dbe29c1c3a4f533f0129f01e473fe945907004f7303aadb20bcb7ea93cffdad0  final.def
   edbc46bbeb27a81c6714dbb3e1ecd7537e98f0cf3cd210d6d2aa8aa0aab2c8a2  final.gds
   1164042f1a887b76a71de5cd1cbe39e3f4a02359592a12a5d7b79fa6e56f0a34  final.v

Timing
------

Sign-off's slack by mode (setup at SS, TT and FF, hold at FF, ps), from
clone A's whole sign-off:

=========  ===========  ===========  ===========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold FF
=========  ===========  ===========  ===========  ==========
func       +10.4        +117.5       +174.7       +11.4
shift      +6,616.3     +6,886.1     +7,032.1     +11.4
capture    +6,589.7     +6,876.9     +7,038.5     +11.4
=========  ===========  ===========  ===========  ==========

Hold at SS is +22.0 ps and at TT +17.6 ps in every mode. The worst setup
endpoint in ``func`` at every corner is a post data register fed by
``post_valid``; hold at FF is worst on a lane's version register into the
commit window. Outputs keep +142.8 ps of setup at SS, the worst being
``post_ready`` from its closer, and +111.7 ps of hold at SS. The mean clock
arrival at the registers is 392.1 ps at SS.

Worst slack at SS by endpoint class at 1.0 ns (``make period-timing`` on
clone A's sign-off parasitics, ps; classes above +300 ps are not listed by
the timing run), with release 3.0's from run record ``r27_release_3_0``:

================================================  =============  =============
Class                                             3.0, 1.0 ns    3.1, 1.0 ns
================================================  =============  =============
memory read to the hit and commit registers       +121.2         +63.7
dispatch to memory address and write data         +53.8          +67.7
self-test checker compare                         +88.3          +54.4
wildcard two-hit pick                             +92.4          +71.5
reset inputs to the synchronizers                 -116.6         +74.9
AXI request registers to the core                 +217.5         +75.6
AXI clock and AXI ports                           > +300         > +300
queue tail to the ready registers                 +77.5          +77.8
clock gate enables                                +76.4          +50.7
result queue                                      +108.6         +44.7
other ports                                       +6.6           +10.4
match and commit                                  +142.9         +72.0
lane registers                                    +60.9          +88.8
ingress buffers                                   +186.4         > +300
other registers                                   +140.3         +32.0
all endpoints, TNS                                -337.0         0
================================================  =============  =============

26 endpoints lie within 25 ps, all post data registers fed by
``post_valid`` (worst +10.4 ps). At 1.25 ns the same layout keeps +74.9 ps
at SS (TT +252.6, FF +349.4), on the reset path, and every class meets.
``make period-check`` judged every class at both periods, the reset inputs
among them.

Reset bound
-----------

The reset inputs now meet their 1250 ps bound in sign-off: +74.9 ps for
``rst_n`` and +158.8 ps for ``axi_rst_n`` at SS. ``make reset-bound``, which
times them from their ports' own arrival, gives::

   reset_bound: rst_n     to u_clock_reset.u_core_reset_sync.first_stage$_SDFF_PP1_/D   inside   98.6 ps, sign-off slack    74.9 ps, slack from the port   499.4 ps
   reset_bound: rst_n     to u_clock_reset.u_axi_core_reset_sync.first_stage$_SDFF_PP1_/D inside   93.8 ps, sign-off slack    81.9 ps, slack from the port   506.4 ps
   reset_bound: rst_n     to u_clock_reset.u_core_port_reset_sync.first_stage$_SDFF_PP1_/D inside   93.7 ps, sign-off slack    82.0 ps, slack from the port   506.5 ps
   reset_bound: rst_n     to _44158_/B                                                  inside   42.3 ps, sign-off slack   183.2 ps, slack from the port   607.7 ps
   reset_bound: axi_rst_n to u_clock_reset.u_axi_reset_sync.first_stage$_SDFF_PP1_/D    inside   50.8 ps, sign-off slack   158.8 ps, slack from the port   571.7 ps
   reset_bound: axi_rst_n to u_clock_reset.u_axi_port_reset_sync.first_stage$_SDFF_PP1_/D inside   50.8 ps, sign-off slack   158.8 ps, slack from the port   571.7 ps
   reset_bound: axi_rst_n to _44562_/B                                                  inside   31.8 ps, sign-off slack   205.3 ps, slack from the port   618.2 ps
   reset_bound: PASS

The three core first stages share one gate of ``rst_n`` and ``scan_mode``,
and so do the two AXI ones. Sign-off's crossing check found 5 reset
crossings of ``rst_n`` and passed.

Threshold voltages, power and IR drop
-------------------------------------

``make vt-report``: RVT 45,739 cells (96.49%), LVT 1,662 (3.51%), SLVT none;
every flip-flop, clock gate and clock buffer RVT; 0.0066 mW of leakage above
the same cells in RVT, against 0.81 mW. The Vt step left 21 cells in LVT
after the tree and 2 after global routing, and repair took the rest.

The project's idle-power check (in ``make signoff``'s checks): 6.46% at
1.0 ns (0.778 of 12.038 mW) and 6.66% at 1.25 ns (0.643 of 9.649 mW), with
0.104 mW of standard-cell leakage at SS.

Sign-off's power is 68.2 mW on the workload at SS and 1.0 ns, and its IR drop
with 4 mW for each memory is 1.439% on VDD and 1.347% on VSS. The project's own run (``make ir-drop``), on the
saturated workload's power from the feed points on M9, gives (an estimate):

=====================  ==============  ==============  ==============  ==============
Case                   Cells (mW)      Memories (mW)   VDD             VSS
=====================  ==============  ==============  ==============  ==============
1.0 ns, 4 mW           12.036          60.012          1.500%          1.438%
1.0 ns, 5 mW           12.036          68.012          1.651%          1.586%
1.25 ns, 4 mW          9.649           54.616          1.325%          1.272%
1.25 ns, 5 mW          9.649           62.616          1.476%          1.420%
=====================  ==============  ==============  ==============  ==============

The worst point of each rail is at a meta memory, as on release 3.0.

Memories and ports
------------------

``make memory-lead`` on clone A: setup into the memories +67.5 ps or more
and out of them +64.1 ps or more at SS, and hold into them +11.6 ps or more
at FF. The leads as built are 45.0 to 62.5 ps (lane 0) and 55.4 to 64.6 ps
(lane 1); derived again on this layout they come to 77.3 and 68.0 ps, so 3
of the 10 pins lie within 10 ps of their derivation, all in lane 1.

``make ready-timing``: the arrival ready register keeps +207.4 ps and the
post ready register +77.8 ps at SS, and both keep more than +447 ps from the
self-test's state. ``make hold-correlation`` proposes a margin of 10 ps from
the ends within the repair's reach; the flow keeps 11 ps. Hold buffers
(``scripts/hold_buffers.py``): 1,272 in 684 chains, 932 of them on paths
launched at an input port (636 from a port alone, 296 from a port and a
register). The repair inserted 714 after the tree, 399 after global routing
and 83 in the hold ECO. ``make pin-check`` on the views' LEF: 456 pins and
503 rectangles as in release 1.2. ``make spare-report``: 819 spare cells in
63 clusters, largest distance 16.37 um. Utilization 55.51% placed and 56.55%
routed, 53.44% and 54.48% without the cells added since RTL freeze; 47,401
placed instances.

Test
----

``make stuck-at`` seed 1, eight threads, 384,506 faults (collapsed
248,540); release 3.0's figures in brackets:

=====================================  ======================  ======================
Figure                                 Ports accessible        Ports held
=====================================  ======================  ======================
DT (DI included)                       367,426 (DI 4,846)      359,989 (DI 4,846)
DB, detected by the self-test run      8,118 (8,024)           8,500 (8,420)
UT                                     5,018                   5,018
AU after DB                            3,817 (2,968)           10,873
ND                                     127                     126
test coverage with DB                  98.96% (99.21%)         97.10% (97.15%)
test coverage without DB               96.82% (97.12%)         94.86% (94.96%)
collapsed, with and without DB         98.64%, 96.58%          97.58%, 95.44%
patterns                               4,713                   4,660
unknown unload bits                    0                       267,952
=====================================  ======================  ======================

Every unknown unload bit of the held case comes from a held input. The
largest losses with the ports accessible (``scripts/fault_losses.py``) are
the free spares' unused inputs (3,906, 1.02%), the collars' test-mode logic
(1,856, 0.48%), logic behind the memories (1,048, 0.27%) and scan flops'
enables in shift (674, 0.18%); 127 faults ended with the solver's conflict
budget spent (ND). Coverage with DB is 0.25 points below release 3.0's,
and about 850 more faults end undecided after DB; the losses were not traced
further. ``make scan-capture`` applied the first 64 patterns of the accessible case
to the routed netlist: 65 loads, 63 captures, 62 through a memory collar, 0
wrong bits, and it failed as it must with a flipped bit, a reversed chain
and each of 20 forced faults. The STIL files read back with 4,713 and 4,660
patterns.

Chain map and STIL files of clone A::

   27301b0d94ff3d2d7230e70c48218bfa31919afcc3039961eab8f474a79ff505  chain_map.json
   a5cf14ec71f39134dcb401e5baceb8e12b5c68f3f13f9a8a2822b7914a3b1087  tme_held.stil.gz
   16ae150f55b8b4f25d22b3652d07fc3019463ddd8151ace6e995598b01b2bb14  tme_ports.stil.gz

Clone B's chain map and STIL files are byte-equal to A's, and its grading
gave the same figures in both cases.

``make mask-faults`` on release 3.1's netlist held each of the meta
memories' 128 write-mask pins at 0 in a gate-level self-test run of its
own, with the memories filled with 0 and then with 1: 128 of 128 detected,
each failing its own memory at the pin's bit (258 runs, 223 s on three
simulator threads). The grader's figures leave these faults out.

Equivalence
-----------

The RTL is release 2.1's but for the port closers. ``make
equiv-release-2-1`` holds the second stage of each of the three closers at
1, its inactive value, in a copy of the synthesized netlist, and proved the
copy equivalent to release 2.1's RTL with every port compared and no
constant in 22 s (clone B at ``5042db0``; the netlist's checksum is clone
A's). The same proof without the holds, at ``94cb3af``, whose recipe had
none, ended not equivalent after 177 s, with the first difference at
``arr_ready``, so the closers are the one change of function. ``make
equiv-release-2-1-broken`` ran the held proof on two bad copies and passed:
the ID copy ended not equivalent after 56 s and the pick copy without an
answer in its 600 s budget (514 s). The rule passes when neither copy is
proved equivalent; a found difference shows the proof failing on a broken
copy, and an undecided proof shows only that it does not pass one.

Not checked
-----------

- The views were written and read back at 1.0 ns only; at 1.25 ns the
  layout was timed (``make period-check``) but no view was written.
- Power and IR drop rest on the memories' typical-only model and an assumed
  extra power, and are estimates.
- The project's chain-end check (``scripts/check_floorplan.py``) and the
  flow's stitching look for first synchronizer stages whose D comes from a
  reset port through buffers alone. Each first stage takes the reset through
  a gate with ``scan_mode``, so both find none, and the check passes with 0
  first stages found. Sign-off's crossing check, which fails a chain that
  ends on a first stage, passed.
