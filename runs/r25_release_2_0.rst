Release 2.0
===========

Release 2.0 is commit ``0d5a3c1``. It is a new layout of every layer in
release 1.2's outline and pins, of an RTL that adds a test collar at each of
the eight memories and loads the reset synchronizers' first stages with their
inactive value in scan mode. With ``scan_mode`` low the function is release
1.3's. The grader gains a class for faults that the chain test detects by
implication (DI), and sign-off gains a third mode, ``capture``. The locked
limits now hold the capture mode's clock and port entries; the testbench is
locked and unchanged, and no item stands in ``tb/pending`` or
``signoff/pending``.

Run
---

Two fresh clones of the repository, at two different paths and each with an
empty build folder of its own, were taken through the steps below. Clone A
is the release build; clone B built the layout, sign-off's parasitics (slack
and electrical only), the project's checks and the views, so that their
bytes could be compared with A's. Both ran at the same time on the one
machine, so the wall times are those of a shared machine.

The clones started at commit ``0820418``. Three later commits were made
while the run went on, each from what a step of the run found, and none of
them changes an input of the layout, of the grader or of sign-off's checks:
``a0ed367`` names escaped nets correctly in the idle-power activity (the
check failed in clone B with 1,496 nets without a driver, the memory
collars' kept nets), ``f49b8f2`` renews the sign-off record, and ``0d5a3c1``
reads the abstract's pin sides from release 1.2's pin table (the read-back
stopped on ``flow/pins.tcl``, which no longer holds pin constraints). Both
clones were moved to each commit in place, and the steps that the change
concerns ran again there. The release commit is ``0d5a3c1``; the layout, the
sign-off runs and the stuck-at patterns of ``0820418`` are its own.

=================================================  =======  ============  ==============================================
Step                                               Commit   Wall time     Result
=================================================  =======  ============  ==============================================
A and B: ``make final``                            0820418  10 min 6 s    DEF, GDS and netlist equal in A and B
A: ``make signoff``                                0820418  56 min        SIGNOFF FAIL, record only; checks run again below
B: sign-off slack and electrical                   0820418  8 min 42 s    parasitics for B's views
B: ``make checks``                                 0820418  12 min 54 s   idle power FAIL (escaped names), fixed in ``a0ed367``
A: ``signoff run ... --record``                    0820418  42 min 48 s   SIGNOFF PASS, 28 passed; record in ``f49b8f2``
A: ``make stuck-at`` (beside the steps above)      0820418  113 min 59 s  both cases graded, both STIL files read back
B: ``make stuck-at``                               0820418  stopped       after 78 min, to leave the machine to A
A: ``make checks``, ``make views``                 f49b8f2  12 min 1 s    PASS; 19 views and 2 reports
A: ``make pin-check``                              f49b8f2  1 s           PASS
A: ``make views-readback``                         f49b8f2  3 min 36 s    FAIL on the pin constraints, fixed in ``0d5a3c1``
A: ``scripts/hold_buffers.py``                     f49b8f2  40 s          1,190 hold buffers
A: ``make spare-report``, ``make memory-lead``     f49b8f2  37 s          PASS; leads as below
A: ``make scan-capture``                           f49b8f2  2 min 46 s    PASS, 68 patterns, three failing inputs fail
A: ``scripts/fault_losses.py``                     f49b8f2  12 s          losses by cause
A and B: ``make checks``, ``make views``           0d5a3c1  12 min 39 s   PASS in A and B; 21 view files each
A: ``make pin-check``, ``make views-readback``     0d5a3c1  6 min 32 s    PASS, at SS, TT and FF
A: ``signoff run signoff/tme.toml --release``      0d5a3c1  29 min 41 s   SIGNOFF PASS, 29 passed; goals and record judged
=================================================  =======  ============  ==============================================

Layout
------

The floorplan keeps release 1.2's die (142.236 x 211.680 um) and core
(137.916 x 207.360 um), the memory placement and the power grid, and places
every signal pin from the table of release 1.2's abstract
(``flow/pins_release_1_2.txt``). ``make pin-check`` compared the release's
abstract with that table::

   pin_check: PASS 456 pins and 503 rectangles as in flow/pins_release_1_2.txt

The DEF, GDS and netlist of the two clones are equal, byte for byte, and equal
to those of a development build of the same commit at a third path::

   cb43f466f520a3cd55b59fa0f4fd026249fe604b4d2ba6d463226802e69f21d8  final.def
   5b765a06326568cedb285b04c34ba881ffd9d05e6724608eb6c00c8c7b80537c  final.gds
   841230fc901a193e67df7a0cc16bbcbf9dd66975493fc88d76542e700ccf98cf  final.v

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
   * - placed standard cells, spares among them
     - 45,620, 845 (65 clusters of 13)
   * - utilization, placed and routed (``scripts/utilization.py``)
     - 54.25% and 55.25%
   * - hold buffers, spares not counted (``scripts/hold_buffers.py``)
     - 1,190 in 755 chains
   * - hold ECO on the routed layout
     - 7 ends below 14 ps at FF, 7 buffers added, 2 cells resized, 18 nets rerouted, 0 router DRC
   * - SLVT share; SLVT flops, gates, clock cells
     - 0.94%; none
   * - excluded cells
     - 0
   * - largest distance from a logic cell to a free spare of each type
     - 16.43 um for all eight types
   * - scan chains
     - 8: seven of 1,226 flip-flops, one of 1,225 (inverting); 9,807 in all
   * - idle to full-load standard-cell power at SS
     - 6.71% (0.621 of 9.253 mW)
   * - power at SS, workload (estimate)
     - 60.73 mW, memories 52.28 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.69% and 1.54%

Memory clock leads
------------------

The leads were derived again on six trial layouts of release 2.0, which
differ in the RTL's collar (folded or held at the pins) and, for the same RTL,
only from the clock tree on. The derivation is each lane's smallest lead at
which every memory input keeps 15 ps of hold at FF without hold buffers. It moved
by up to 25 ps between trial layouts, mostly with the entry memories' shortest
input path, and for lane 1 it fell as the lane's lead rose:

================  ===================  ======================
Trial layout      Leads set (ps)       Derived lanes 0 / 1 (ps)
================  ===================  ======================
1, folded choice  64.5 / 82.6          60.1 / 59.9
2                 60.1 / 59.9          47.6 / 69.1
3                 47.6 / 69.1          60.3 / 70.9
4                 56.0 / 66.6          58.4 / 57.2
6, held choice    56.0 / 62.0          52.5 / 75.5
release           56.0 / 62.0          35.6 / 81.3
================  ===================  ======================

The search for each memory's feeder now times sixteen tree nets and tries
every buffer size on the three nearest early and the two nearest late ones;
on the release layout's placement estimate every pin landed within 11 ps of
its set lead (45.5 to 67.0 ps for lane 0, 47.4 to 64.5 ps for lane 1). Against
the release layout's own derivation, every pin is more than 10 ps away
(``make memory-lead``)::

   pin                                           lead SS  lead FF   in SS  out SS hold in FF unbuffered  balanced hold limit
   u_bank0.u_entry_ram.u_macro/clk                  55.9     18.3   129.6   338.7       15.4       14.5     -48.6       35.6
   u_bank0.u_key_ram0.u_macro/clk                   47.1     20.9   130.7   331.7       19.0       19.0     -53.4       32.0
   u_bank0.u_key_ram1.u_macro/clk                   67.2     34.1   109.6   437.4       37.3       37.3     -96.7       22.3
   u_bank0.u_meta_ram.u_macro/rclk                  51.0     17.5   214.7   276.4       68.4       68.4      20.2      -67.9
   u_bank0.u_meta_ram.u_macro/wclk                  54.4     30.7   271.0       -       36.6       36.6         -       17.2
   u_bank1.u_entry_ram.u_macro/clk                  44.9     22.5   118.6   358.1       18.2       -4.8     -74.9       81.3
   u_bank1.u_key_ram0.u_macro/clk                   48.9     26.1   107.9   363.2       25.7       25.7     -78.8       29.6
   u_bank1.u_key_ram1.u_macro/clk                   56.4     22.9    99.2   377.5       22.4       22.4     -82.8       29.8
   u_bank1.u_meta_ram.u_macro/rclk                  51.0     26.7   271.0   419.8       65.3       65.3     -23.4      -45.4
   u_bank1.u_meta_ram.u_macro/wclk                  64.2     30.4   274.9       -       28.7       28.7         -       32.1
   lane 0: derived lead 35.6 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.529
   lane 1: derived lead 81.3 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.520
   worst setup 113.6 ps at SS, worst hold 15.3 ps at FF

Every memory pin meets setup and hold at SS and FF. The pins are listed with
their reason: the derivation rests on the single shortest input path of one
memory of each lane (the entry memories), whose hold without buffers, taken against its lead, moved by
up to 13 ps at FF between layouts, so a lead set from one
layout lands off the derivation of the next. Landing within 10 ps needs the
lead to be set on the routed layout that it is judged on, for example by
resizing the memory clock buffers in the routed database, which this release
does not do.

Verdicts
--------

``make signoff`` ran the whole sign-off on the release build before the
record of its figures was renewed, and ended::

   SIGNOFF FAIL tme (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``,
which held release 1.4's (cell area 6,531.9 um2, 36,736 synthesized cells,
43,860 timed endpoints, seven exceptions). Every other check passed. The
clone had no sibling folder with the locked files in that run, so the lock
check was not applicable there. A second whole run with ``--record`` on the
same build, with the locked files beside it, passed and wrote the figures::

   SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The renewed record is commit ``f49b8f2``, and the release run on the release
commit ``0d5a3c1`` ended::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``[frozen]`` is removed from the sign-off configuration, because release 2.0
is a new base; the pins that the NIC routes to are checked against release
1.2's abstract by ``make pin-check`` instead.

Timing by mode
--------------

================  ============  ============  ============  =========  =========  =========
Mode              setup SS      setup TT      setup FF      hold SS    hold TT    hold FF
================  ============  ============  ============  =========  =========  =========
func (1.25 ns)    +99.4 ps      +278.1 ps     +367.9 ps     +19.5 ps   +15.1 ps   +9.9 ps
shift (10 ns)     +6,701.7 ps   +6,956.7 ps   +7,093.0 ps   +19.6 ps   +13.0 ps   +9.2 ps
capture (10 ns)   +6,573.8 ps   +6,864.6 ps   +7,027.7 ps   +19.6 ps   +13.0 ps   +9.2 ps
================  ============  ============  ============  =========  =========  =========

The worst functional setup paths run from ``u_axi_slave.request_address[8]``
to the match commit's live count (CM, commit) and from
``u_op_queue.dispatch[0]`` to lane 1's key memory address (DS, memory
address), both at +99.4 ps. The capture mode has no
exception: ``scan_mode`` and ``scan_en`` are held by case analysis and every
other port, the resets and ``axi_phase`` included, has the 2.5 ns budget.

On a trial layout the capture mode found the reset ports missing hold at
their synchronizers' first stages by 16.8 and 42.8 ps at SS. Padding those
paths in the flow cost the functional one-period bound from ``axi_rst_n``
down to +70.3 ps, so the RTL instead loads each first stage with its
inactive value in scan mode, and capture times no hold into it.

Collar cost
-----------

Against release 1.3's RTL, synthesis gives 38,577 cells where it gave
36,736 (sign-off's count), and 14,187.3 um2 with the macros against 14,041.6
um2; the 20 observe flip-flops are among the new cells. Each read bit's
choice is one ``AO22x1`` cell. On the worst read path of each memory at SS,
with sign-off's parasitics and ideal clocks, that cell takes 40 to 66 ps,
and the paths keep 275 to 436 ps of setup (propagated clocks, ``make
memory-lead``). Against release 1.4's layout the worst read path of each
memory lost 62 to 228 ps beyond the change of its clock lead; lane 1's meta
memory gained 38 ps. Placed standard cells rose from 42,511 to 45,620, with
845 spares in place of 832, and the placed utilization from 53.5% to 54.3%.

Equivalence with release 1.3
----------------------------

``make equiv-release-1-3`` proved the synthesized netlist of the release
RTL, with ``scan_en`` and ``scan_mode`` held at 0, equivalent to the RTL of
commit ``9bda036`` (release 1.3) in 23 s, on a development build of commit
``b5f0a33``, whose RTL and synthesis script are the release commit's. The
proof fails, as it must, on a copy with the memory bypass inverted
(``make equiv-release-1-3-inverted``). The locked bench passed unchanged in
the sign-off runs.

Stuck-at grading
----------------

``make stuck-at`` graded the routed netlist of the release build (seed 1,
eight threads) with the ports accessible and with them held, wrote the STIL
and read it back. Uncollapsed (collapsed) faults by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Ports accessible
     - Ports held
   * - all faults
     - 361,482 (227,871)
     - 361,482 (227,871)
   * - detected (DT)
     - 346,175 (217,434)
     - 338,929 (214,672)
   * - of these by implication (DI)
     - 4,531 (4,289)
     - 4,531 (4,289)
   * - untestable (UT)
     - 5,083 (3,853)
     - 5,083 (3,853)
   * - ATPG-untestable (AU)
     - 10,196 (6,561)
     - 17,441 (9,322), 7,245 of them held ports
   * - not detected (ND)
     - 28 (23)
     - 29 (24)
   * - fault coverage
     - 95.77% (95.42%)
     - 93.76% (94.21%)
   * - test coverage
     - 97.13% (97.06%)
     - 95.10% (95.83%)
   * - patterns (chain, random, top-off)
     - 3,366 (2, 73, 3,291)
     - 3,362 (2, 54, 3,306)
   * - unknown unload bits
     - 0
     - 404,524 in 3,151 patterns

Every fault that the chain test credits by implication (``DI``) sits on the
scan enable tree (4,531 uncollapsed: 3,120 on scan flip-flops' SE pins, 953 on
clock gates' SE pins, 458 on the tree's buffers); none on a scan path, where
the chain test's simulation already detects every fault. One fault that
changes the shift is left AU, on the AXI clock gate's test enable, whose
functional enable ``axi_phase`` is high while shifting.

Losses with the ports accessible, by cause (``scripts/fault_losses.py``,
over 0.05% of all faults)::

   class reason     where                    faults   share
   AU    test_mode  logic                      4352   1.20% *
   UT    unused     free spare                 4030   1.11% *
   AU    memory     memory input               2208   0.61% *
   AU    memory     logic                      1908   0.53% *
   AU    test_mode  memory output              1704   0.47% *
   UT    unused     logic                       298   0.08% *
   UT    redundant  logic                       247   0.07% *

The five largest losses that count against the test coverage are the
collars' choice cells and scan-mode logic (4,352), the memory input pins
(2,208), logic that reaches only memory inputs (1,908), the memory output
pins (1,704) and the SAT calls left undecided or aborted (49). The first four
are the memory boundary, 10,172 faults against the 7,128 that 98% allows.

Attempts at the aim:

=====================================================  ================  ===================
Attempt                                                Layout            Test coverage
=====================================================  ================  ===================
none (release 1.4)                                     release 1.3's     89.78%
collar, choice folded into the logic by synthesis,     trial layout 1    96.04%
DI class
collar held at the macro pins by kept nets, observe    release           97.13%
flip-flops kept through the floorplan, DI class
=====================================================  ================  ===================

On the first attempt's layout the floorplan's removal of dead logic had taken
the 20 observe flip-flops and their XOR trees, and synthesis had given the
macros' write-data pins inverters of their own and moved the choice behind
logic on the macro's data; the second attempt fixed both. No third attempt
was made. What limits the figure is the memory boundary: each read bit's
choice cell takes the unknown macro data on one side and the constant
``scan_mode`` on the other, and the macro's own pins are sinks and sources
that the test cannot see. A memory self-test at the macro pins, or patterns
that write a memory and read it back over two capture cycles with a model of
the memory in the grader, would be needed to go further.

With the ports accessible no pattern has an unknown unload bit, and 3,360 of
the 3,364 capture patterns capture through a memory collar (852 bypass cells
and the 20 observe flip-flops take part; no flip-flop takes read data
without a bypass). With the ports held, 404,524 unload bits in 3,151 patterns are unknown, each
named with its cause, and every cause is a held input (``arr_valid`` 98,866,
``post_valid`` 81,212, ``arr_data`` with ``arr_valid`` 70,866 and so on); no
memory is among them.

The accessible case has 3,366 patterns: 2 chain test, 73 random and 3,291
top-off after compaction. With chains of 1,226 flip-flops that is 4,127,942
shift cycles and 4,131,306 test cycles, 41.3 ms at 100 MHz, and 67.5 Mbit of
scan and port data. The held case has 3,362 patterns, 4,123,038 shift cycles, 41.3 ms and 67.5
Mbit.

Capture simulation
------------------

``make scan-capture`` applied 68 of the 3,366 patterns of the accessible case
(2 chain test, 62 random, 4 top-off) to the routed netlist, without delays,
with cell models written from the kit's Liberty: serial load of the eight
chains at 100 MHz, inputs, output strobe, one capture pulse, serial unload.
All 66 capture patterns capture through a memory collar (20,498 read-data
bits from a bypass, 633 new values in the 20 observe flip-flops; the floor is
16)::

   scan_capture_sim: good run: 68 loads, 66 captures in 13 s; unload bits 666876 compared, 0 wrong; output bits 7656 compared, 0 wrong; cells after load 666876 compared, 0 wrong
   scan_capture_sim: PASS 68 patterns, good run, flip check, reverse check, fault check (166 s)

It failed, as it must, on its three bad inputs:

* one expected bit flipped (pattern 2, chain 0, position 1225): 1 unload bit
  wrong, the flipped one;
* chain 0's order reversed in a copy of the chain map: 67,135 mismatches
  (40,420 cell values wrong after the load);
* 20 detected faults drawn with seed 1, each forced: 20 of 20 mismatch —
  ``_38081_/B1`` sa0 p29; ``_40190_/B2`` sa0 p7; ``_42758_/A1`` sa0 p2;
  ``_45054_/A`` sa1 p340; ``_46728_/B`` sa1 p1634; ``_47869_/A1`` sa0 p1716;
  ``_53098_/B2`` sa0 p56; ``_56331_/A2`` sa1 p40; ``_56993_/A1`` sa1 p45;
  ``_64366_/A`` sa0 p68; ``_65115_/B`` sa1 p585; ``rebuffer2753/Y`` sa0 p5;
  ``rebuffer5080/A`` sa0 p127; ``rebuffer6292/Y`` sa1 p2; ``remap9381/Y`` sa0
  p56; ``u_bank0.buffer_key[0][106]/SE`` sa1 p138;
  ``u_bank0.cm_entry_row[79]/QN`` sa0 p0; ``u_op_queue.entry_key[0][20]/CLK``
  sa1 p0; ``u_result_queue.entry[7][18]/SI`` sa1 p0;
  ``u_wildcard_list.entry_sequence[17][13]/SI`` sa1 p0.

It does not cover timing, the memories' contents, the 3,298 other patterns of
the accessible case or the held case.

Views
-----

``make views`` wrote 19 view files and the two reports, and ended with its
search for build paths and dates (``build_paths: PASS``). ``make pin-check``
found every pin of the abstract as in release 1.2's table, and the abstract
is byte for byte release 1.2's::

   pin_check: macro tme, 142.236 x 211.68 um, 456 pins, 503 rectangles
   pin_check: PASS 456 pins and 503 rectangles as in flow/pins_release_1_2.txt

``make views-readback`` (on ``0d5a3c1``) read the views back as an
integrator would: the LEF against release 1.2's pin table and the die, and
the func and shift Liberty models against flat timing of the routed block
at SS, TT and FF, port group by port group, and passed::

   view_readback: PASS

It does not read back the capture models. On ``f49b8f2`` the read-back had
stopped before any comparison, on the pin constraints that ``flow/pins.tcl``
no longer holds::

   view_readback: FAIL flow/pins.tcl has no set_io_pin_constraint

The STIL files were read back against the routed DEF's chains and the
netlist's connectivity::

   stil_readback: PASS 8 chains, 3366 patterns, 3364 captures
   stil_readback: PASS 8 chains, 3362 patterns, 3360 captures

Checksums at two paths
----------------------

The layout's three files are equal in both clones (see Layout). The views of
both clones, written at commit ``0d5a3c1``, compare as follows (sha256, first
and last digits)::

   d943cbba…1c2c  cell_report.txt
   differs     idle_power.txt
   5b765a06…537c  tme.gds
   d3fc209f…dbb5  tme.lef
   841230fc…98cf  tme.v
   5f6188a9…97ca  tme_capture.sdc
   04b5b1d0…b5cf  tme_capture_fast.lib
   78f30a3e…5adc  tme_capture_slow.lib
   d4890506…9a36  tme_capture_typical.lib
   3e60b69c…fa62  tme_fast.lib
   e2aa3e0d…d851  tme_fast.spef
   19a8fea2…394b  tme_func.sdc
   01d39d80…580a  tme_shift.sdc
   684ebc56…ad5b  tme_shift_fast.lib
   a517e1fa…411c  tme_shift_slow.lib
   f013128c…7a9a  tme_shift_typical.lib
   0756a4ca…45b4  tme_slow.lib
   e2aa3e0d…d851  tme_slow.spef
   beca2cf2…32cc  tme_typical.lib
   e2aa3e0d…d851  tme_typical.spef

Twenty of the 21 files are equal. ``idle_power.txt`` differs only in its
second line, the checksum that it records of sign-off's ``SS.spef``: that
file is sign-off's own output and carries the time of its extraction in its
``*DATE`` line (18:03:50 in A, 18:03:39 in B), and without that line the two
SPEF files are equal. The report names no build path; the views' own SPEF
files are written without the date and are equal.

The chain map is equal in both clones, each written by its own grader at the
start of ``make stuck-at``. Clone B's grading was stopped, so its STIL files
were written by ``scripts/stil_write.py`` at B's path from A's pattern files,
which name no build path; they equal A's::

   4bfaefb603f9a15b3acb164dea7117ce5806a872b3bcbaa2298a78283b4be8e4  chain_map.json
   3d0ae06117925d94ef10afa64d73eef105c655ded8a391f29177cbd3a02917fb  tme_ports.stil.gz
   9ba4aa862c8354b7fa42304f3809107a4cf976d54f59f1abe0ed7fecd81942f8  tme_held.stil.gz

The pattern files themselves were graded once, in A. The grader was not run
at a second path to the end.


Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r24_release_1_4``
     - ``r25_release_2_0``
   * - layout
     - release 1.3's, metal-only change on release 1.2
     - every layer new, release 1.2's outline and pins
   * - worst setup, ``func``, SS
     - +97.7 ps
     - +99.4 ps (0.099405 ns)
   * - worst hold, FF
     - +8.8 ps, func and shift
     - +9.2 ps (0.009201 ns), every mode; capture +9.2 ps
   * - capture mode
     - not timed
     - setup +6.57 ns, hold +9.2 ps
   * - power at SS (estimate), idle ratio
     - 59.99 mW, 8.77%
     - 60.73 mW, 6.71%
   * - hold buffers
     - 1,225
     - 1,190
   * - spares, largest distance to a free one of each type
     - 832 in 64 clusters, 35 used; up to 33.4 um
     - 845 in 65 clusters, all free; 16.4 um
   * - placed standard cells, utilization placed and routed
     - 42,511; 53.5% and 54.8%
     - 45,620; 54.3% and 55.3%
   * - sign-off verdict on the release commit
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed (``--release``)
   * - stuck-at test coverage, ports accessible and held
     - 89.78% and 87.48%
     - 97.13% and 95.10%
   * - unknown unload bits, ports accessible
     - 671,892
     - 0
   * - patterns, test time at 100 MHz (ports accessible)
     - 2,321, 28.4 ms
     - 3,366, 41.3 ms

Open and unchecked
------------------

* Test coverage with the ports accessible is 97.13%, against an aim of 98%.
  Two attempts were built and graded, and no third was made; what limits
  the figure is the memory boundary (see Stuck-at grading).
* The memories have no test access; no port or register reaches them.
* No memory clock pin lands within 10 ps of its lane's derivation on the
  release layout (see Memory clock leads).
* The second build's grading was stopped before it ended, to leave the
  machine to the release build; its STIL files were written from the first
  build's patterns (see Checksums at two paths).
* A fifth surviving mutant is listed in ``runs/mutants.rst``; the locked
  testbench cannot take a new run.
* Gate-level simulation with delays, transition faults and a third-party
  STIL reader were not run.

