Release 3.0
===========

Release 3.0 is the 1 GHz speed grade: ``clk`` at 1.0 ns and ``axi_clk`` at
2.0 ns in ``func``, release 2.1's RTL unchanged, in release 2.1's outline,
pins, M9 supply pins and memory placement. It is a new layout of every
layer, with an M5 pair over each meta memory added to the power grid. Every
endpoint meets 1.0 ns at SS, TT and FF except the two reset inputs, whose
bound sign-off counts in a way that no block can meet at 1.0 ns (Reset
bound, below), so the sign-off verdict is SIGNOFF OPEN with one ``tool:``
row in ``tb/pending``, not SIGNOFF PASS. Every other target of the grade is
met on the release layout, the IR drop with 5 mW for each memory among them.

Attempts
--------

Each attempt was judged at the clock tree or global routing against the
class table of run record ``r27a_1ghz_starting_point``, and taken to
detailed routing only when setup was met but for the resets.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Outcome
   * - 0
     - constraints at 1.0 ns alone; repair free to take SLVT
     - after global routing -149.6 ps, TNS -30.3 ns; the worst ends are
       ``scan_en`` into the clock gates' test pins, timed at the functional
       period
   * - A
     - the Vt step, repair kept off SLVT, ``scan_en`` timed over ten periods
       in the flow's constraints
     - after global routing -157.4 ps and TNS -0.53 ns, all of it on the
       resets; hold read -8.9 ns into ``axi_clk``, because the hold
       multicycle counted launch periods
   * - B
     - the hold multicycle counted in capturing periods, synthesis at high
       effort
     - routed; sign-off: setup met at SS but for the 4 reset endpoints
       (-92.0 ps), hold at FF +5.1 ps at the post data inputs, under the
       +6.0 ps target
   * - B2
     - hold padded 3 ps more at input ports in the ECO
     - hold at FF +7.5 ps in func, +8.1 ps in shift and capture; IR drop at
       5 mW and 1.0 ns 2.20%, over 2%; the first release run's layout
       (``baf0f92``), whose figures this record held before
   * - C
     - one M5 pair over each meta memory (run record
       ``r27c_meta_memory_straps``)
     - IR drop at 5 mW and 1.0 ns 1.65%; release run on ``ecd89a6``: every
       check as in D, but 1,547 hold buffers, over the 1,500 allowed
   * - D
     - hold margin after global routing 11 ps in place of 15, from the ends
       within the repair's reach (run record ``r27d_hold_margin``)
     - 1,448 hold buffers, hold at FF +10.3 ps in every mode; the release
       layout

On the hold ECO's own parasitics the post data inputs kept 13.1 ps of hold
where sign-off read 5.1 ps. Only paths from a port feel it: the stage's extraction
puts the ingress registers' deep clock branches 4 to 5 ps early against
sign-off's, and a port has a fixed launch, while a register-to-register
path shifts at both ends. The ECO therefore pads input ports to 17 ps in its
own view (``ECO_HOLD_PORT_GUARD``), which took 42 buffers on layout B2 and
98 on layout D, whose repair after global routing aims 4 ps lower.

Restructurings of the wildcard pick, the checkers' encoders, the dispatch
stall cone, the sequence window, the result queue and the operation queue's
room tests were written and proved equivalent to release 2.1's RTL with every
port compared (53 to 64 s each), and the testbench passed on them. They are
not in the release. Layout B closed every class without them, and their
mutant run caught 26 of 30 (86.7%) against release 2.1's 28 of 30, with two
new survivors in the restructured code, which the locked testbench could not
be given a test for.

Run
---

The first release run, on layout B2 from ``baf0f92``, is superseded by the
IR drop that it missed. The second built layout C from two fresh clones of
``ecd89a6``
(``/tmp/rel30a/main`` and ``/tmp/rel30b/second/main``): DEF, GDS and
netlist equal in both (``f0b4fa5c…``, ``9e224fb6…``, ``f33c2e0e…``), chain
map and both STIL files equal, the whole sign-off SIGNOFF FAIL only on the
record and the open slack row, every project check passed, IR 1.651% at
5 mW and 1.0 ns, and 128 of 128 mask faults. Its hold buffer count, 1,547,
missed the 1,500 allowed, so layout D replaced it (run record
``r27d_hold_margin``), and C is not released.

The third, the release run, built layout D from two fresh clones of ``b9e6396`` at two
paths (``/tmp/rel31a/main`` and ``/tmp/rel31b/second/main``), each with an
empty build folder. Both ran ``make final`` side by side, then ``make
stuck-at``; clone A ran ``make signoff`` first and the other steps below
beside its grading. Clone A then moved in place to ``365360c``, which adds
the records and the ``tb/pending`` row's figures but no input of the layout,
and ran the whole sign-off again with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Step
     - Commit
     - Result
   * - A and B: ``make final``
     - b9e6396
     - DEF, GDS and netlist equal in A and B, and equal to the trial build of
       run record ``r27d_hold_margin``
   * - A and B: ``make stuck-at``
     - b9e6396
     - A 2,766 s, B 2,580 s, side by side with each other and with clone A's other steps; the same figures, and the chain map and both STIL files
       equal in A and B
   * - A: ``make signoff``
     - b9e6396
     - SIGNOFF FAIL: 27 passed, record failed (the figures of release 2.1
       at 1.25 ns), slack open (the ``tb/pending`` row); every project check
       passed, idle power at both clocks among them
   * - A: ``make views``, ``make pin-check``, ``make views-readback``
     - b9e6396
     - 20 view files; 456 pins and 503 rectangles; PASS at SS, TT and FF in
       all three modes, func at 1.0 ns
   * - A: hold buffers, ``make memory-lead``, ``make ready-timing``, ``make
       hold-correlation``
     - b9e6396
     - 1,448 hold buffers; the rest PASS (Memories and ports)
   * - A: ``make ir-drop``, ``make mask-faults``
     - b9e6396
     - PASS at 4 and 5 mW at both clocks; 128 of 128 mask faults detected
   * - A: ``make equiv-release-2-1``, ``make equiv-release-2-1-broken``
     - b9e6396
     - PASS, equivalent with every port and no constant in 11 s; PASS, the ID copy not equivalent (89 s) and the pick copy without an answer in its budget (528 s)
   * - A: ``make scan-capture``, ``scripts/fault_losses.py``
     - b9e6396
     - PASS, the first 64 patterns with 0 wrong bits, and fails as it must on a flipped bit, a reversed chain and each of 20 forced faults
   * - A: ``signoff run --record``, the whole sign-off
     - 365360c
     - SIGNOFF OPEN: 27 passed, slack open (the ``tb/pending`` row), 18
       figures written to ``runs/signoff.csv``, which the release commit
       holds

Checksums in A and B::

   307fc17f465e23e122c81aac1b553066d5b1bbc90ec9e0ae43bf2ad1ae9ebea4  final.def
   8692f4afb37a6fbb7083c7785535fcfb12282a00017c567c4d5dfddc133f203b  final.gds
   cb23df8cf6c7436a9b085484b81b9db25d65a96f92def01e37ba1bc2fd3c1cc6  final.v

Timing by class
---------------

Worst slack at SS by endpoint class (``make period-timing``, ps), with the
failing endpoints at 1.0 ns. Release 2.1's columns are run record
``r27a_1ghz_starting_point``; release 3.0's is clone A's sign-off
parasitics.

================================================  =============  =============  =============  =======
Class                                             2.1, 1.25 ns   2.1, 1.0 ns    3.0, 1.0 ns    Failing
================================================  =============  =============  =============  =======
memory read to the hit and commit registers       +162.6         -87.4          +121.2         0
dispatch to memory address and write data         +118.7         -131.3         +53.8          0
self-test checker compare                         +107.0         -143.0         +88.3          0
wildcard two-hit pick                             +111.7         -138.3         +92.4          0
reset inputs to the synchronizers                 +120.6         -129.4         -116.6         4
AXI request registers to the core                 +168.4         -81.6          +217.5         0
AXI clock and AXI ports                           > +300         +139.4         > +300         0
queue tail to the ready registers                 +252.9         +2.9           +77.5          0
clock gate enables                                +130.3         -119.7         +76.4          0
result queue                                      +175.7         -74.3          +108.6         0
other ports                                       +155.2         -94.8          +6.6           0
match and commit                                  +155.9         -94.1          +142.9         0
lane registers                                    +186.6         -63.4          +60.9          0
ingress buffers                                   +181.2         -68.8          +186.4         0
other registers                                   +182.1         -67.9          +140.3         0
all endpoints, TNS                                0              -66,563.6      -337.0
================================================  =============  =============  =============  =======

23 endpoints lie within 25 ps, all post data registers fed by
``post_valid`` (worst +6.6 ps), whose path inside the block is the post
port's 360 ps. TT keeps +39.0 ps and FF +126.2 ps, both on the reset path.
At 1.25 ns the same layout keeps +133.4 ps at SS (TT +289.0, FF +376.2), on
the reset path, and every class meets.

Sign-off's slack by mode (setup at SS, TT and FF, hold at FF, ps):

=========  ===========  ===========  ===========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold FF
=========  ===========  ===========  ===========  ==========
func       -116.6       +39.0        +126.2       +10.3
shift      +6,604.2     +6,862.4     +7,009.5     +10.3
capture    +6,733.0     +6,967.1     +7,099.3     +10.3
=========  ===========  ===========  ===========  ==========

Hold at SS is +28.6 ps and at TT +21.0 ps in every mode. The scan-enable
tree is met in shift: its worst setup is +6,604.2 ps, to a clock gate's test
pin. Outputs keep +171.8 ps of setup at SS and +38.3 ps of hold at FF.

Reset bound
-----------

The four failing endpoints are the two resets' paths to their first
synchronizer stages and to the scan-mode bypass gates. ``make reset-bound``
on clone A's sign-off run::

   reset_bound: rst_n     to u_clock_reset.u_core_reset_sync.first_stage$_SDFF_PP1_/D   inside   41.7 ps, sign-off slack  -116.6 ps, slack from the port   324.4 ps
   reset_bound: rst_n     to _045913_/A                                                 inside   26.8 ps, sign-off slack   -67.7 ps, slack from the port   373.2 ps
   reset_bound: axi_rst_n to u_clock_reset.u_axi_reset_sync.first_stage$_SDFF_PP1_/D    inside   34.1 ps, sign-off slack   -98.3 ps, slack from the port   336.0 ps
   reset_bound: axi_rst_n to _048247_/B                                                 inside   20.1 ps, sign-off slack   -54.4 ps, slack from the port   379.9 ps
   reset_bound: PASS

Sign-off's path report launches ``rst_n`` from the clock arrival of the
register that its port budget takes as the reference, 440.9 ps at SS, so
the reset reaches its port at 1,040.9 ps, after the 1.0 ns bound. The
``tool:`` row was tried again with this layout and signoff 1.6d and stays.

Threshold voltages and leakage
------------------------------

``make vt-report`` on the routed layout::

   vt_report: build/tme/full/final.def: 121440 instances, 1864 driving clock nets
   vt_report: RVT   40301 cells (83.44%), 11323 sequential, leakage added above RVT 0.0000 mW
   vt_report: LVT    7992 cells (16.55%), 0 sequential, leakage added above RVT 0.0301 mW
   vt_report: SLVT      6 cells ( 0.01%), 0 sequential, leakage added above RVT 0.0003 mW
   vt_report: standard-cell leakage at SS 0.0768 mW, of which 0.0304 mW above RVT (budget 0.81 mW)
   vt_report: step cts lvt: 48 cells standing
   vt_report: step grt lvt: 3 cells standing
   vt_report: step grt slvt: 6 cells standing
   vt_report:   dispatch to memory address and write data    LVT     18  SLVT      0
   vt_report:   wildcard two-hit pick                        LVT     25  SLVT      0
   vt_report:   reset inputs to the synchronizers            LVT      0  SLVT      6
   vt_report:   AXI request registers to the core            LVT      3  SLVT      0
   vt_report:   other ports                                  LVT      3  SLVT      0
   vt_report:   match and commit                             LVT      1  SLVT      0
   vt_report:   other registers                              LVT      1  SLVT      0
   vt_report: PASS

Repair's own resizing and the Vt step gave LVT to logic on setup paths; no
flip-flop, clock gate or clock buffer is LVT or SLVT, and the 6 SLVT cells
are on the reset paths, which no Vt can mend. The added leakage is the
Liberty state mean at SS above the same cells in RVT.

Power and IR drop
-----------------

The project's idle-power check at both clocks, in ``make signoff``'s checks
on the sign-off parasitics::

   idle_power: at 1000 ps: full load 11.8445 mW, idle 0.8844 mW (leakage 0.1512), ratio 7.47% (limit 15%), added leakage allowed 1.0497 mW
   idle_power: at 1250 ps: full load 9.5020 mW, idle 0.7378 mW (leakage 0.1512), ratio 7.76% (limit 15%), added leakage allowed 0.8089 mW
   idle_power: PASS

Sign-off measured 68.07 mW at SS on the workload at 1.0 ns (release 2.1:
61.07 mW at 1.25 ns) and an IR drop of 1.44% on VDD and 1.35% on VSS with
4 mW for each memory (layout B2: 1.89% and 1.74%). The project's own IR run
(``make ir-drop``)::

   ir_drop: 1000 ps: solving 2 memory powers on both rails (build/ir-drop/period_1000ps/ir_drop.log)
   ir_drop: 1000 ps: activity on 49020 nets (8 without a driver), standard cells 11.843 mW, 8 memories 28.012 mW at the timer
   ir_drop: period 1000 ps VDD: worst 9.450 mV, 1.500% of 0.63 V (1.350% of 0.7 V), limit 2%: PASS
   ir_drop: period 1000 ps VSS: worst 9.072 mV, 1.440% of 0.63 V (1.296% of 0.7 V), limit 2%: PASS
   ir_drop: period 1000 ps VDD: worst 10.401 mV, 1.651% of 0.63 V (1.486% of 0.7 V), limit 2%: PASS
   ir_drop: period 1000 ps VSS: worst 10.003 mV, 1.588% of 0.63 V (1.429% of 0.7 V), limit 2%: PASS
   ir_drop: 1250 ps: solving 2 memory powers on both rails (build/ir-drop/period_1250ps/ir_drop.log)
   ir_drop: 1250 ps: activity on 49020 nets (8 without a driver), standard cells 9.502 mW, 8 memories 22.616 mW at the timer
   ir_drop: period 1250 ps VDD: worst 8.346 mV, 1.325% of 0.63 V (1.192% of 0.7 V), limit 2%: PASS
   ir_drop: period 1250 ps VSS: worst 8.027 mV, 1.274% of 0.63 V (1.147% of 0.7 V), limit 2%: PASS
   ir_drop: period 1250 ps VDD: worst 9.297 mV, 1.476% of 0.63 V (1.328% of 0.7 V), limit 2%: PASS
   ir_drop: period 1250 ps VSS: worst 8.958 mV, 1.422% of 0.63 V (1.280% of 0.7 V), limit 2%: PASS

Each pair of lines is 4 mW, then 5 mW for each memory. Block power, with the
memories at the timer's figure plus the extra, is 71.9 and 79.9 mW at 1.0 ns
and 64.1 and 72.1 mW at 1.25 ns, 114 to 127 mA and 102 to 114 mA at the SS
supply of 0.63 V. The worst point is ``u_bank0.u_meta_ram`` on VDD and
``u_bank1.u_meta_ram`` on VSS in every case. The M5 pairs over the meta
memories take 8 of the 174 M5 tracks over each of them (run record
``r27b_power_both_clocks``).

Memories and ports
------------------

``make memory-lead`` on clone A (setup into and out of each memory at SS,
hold into it at FF, ps)::

   pin                                           lead SS  lead FF   in SS  out SS hold in FF unbuffered  balanced hold limit
   u_bank0.u_entry_ram.u_macro/clk                  69.2     30.1    62.5   146.0       29.6       29.6      27.5       29.2
   u_bank0.u_key_ram0.u_macro/clk                   66.4     27.2    53.0   145.8       31.3       31.3      20.0       20.5
   u_bank0.u_key_ram1.u_macro/clk                   65.3     26.0    62.5   127.2       28.5       28.5      32.9       23.5
   u_bank0.u_meta_ram.u_macro/rclk                  57.1     33.3    76.9   177.5       53.7       53.7       6.8      -10.2
   u_bank0.u_meta_ram.u_macro/wclk                  56.9     33.2   109.3       -       37.5       37.5         -       20.1
   u_bank1.u_entry_ram.u_macro/clk                  53.0     31.9    92.7   121.6       26.6       26.6      38.6       38.8
   u_bank1.u_key_ram0.u_macro/clk                   57.5     29.5    83.6   114.7       29.9       29.9      41.9       27.9
   u_bank1.u_key_ram1.u_macro/clk                   67.8     31.8    70.3   111.1       31.2       31.2      47.4       29.8
   u_bank1.u_meta_ram.u_macro/rclk                  54.4     28.7   130.6   142.5       33.8       33.8      48.4       18.9
   u_bank1.u_meta_ram.u_macro/wclk                  55.2     29.3   180.9       -       23.6       23.6         -       39.6
   lane 0: derived lead 32.9 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.531
   lane 1: derived lead 48.4 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.523
   worst setup -118.2 ps at SS, worst hold 15.3 ps at FF

The leads were built by the flow's derivation as in release 2.1, and no
lead was moved for timing. Every memory meets setup on both sides, by
+53.0 ps or more, and hold into every memory is +23.6 ps or more at FF.
Derived again on this layout, lane 0's lead comes to 32.9 ps, against 56.9
to 69.2 ps built, and lane 1's to 48.4 ps, against 53.0 to 67.8 ps: four
of the ten pins lie within 10 ps of their derivation. The derivation rests
on each lane's shortest memory input path, which moves between layouts of
the same netlist.

``make ready-timing``::

   ready_timing: u_arrival_buffer.in_ready  worst                      setup   178.4 ps from u_op_queue.tail[0]$_DFF_P_/QN
   ready_timing: u_arrival_buffer.in_ready  from the self-test state   setup   471.4 ps from u_memory_bist.state[1]$_DFFE_PP_/QN
   ready_timing: u_post_buffer.in_ready     worst                      setup    77.5 ps from post_valid
   ready_timing: u_post_buffer.in_ready     from the self-test state   setup   486.7 ps from u_memory_bist.state[1]$_DFFE_PP_/QN
   ready_timing: PASS

``make pin-check`` on the views' LEF: 456 pins and 503 rectangles as in
release 1.2's table. The memories stand where release 2.1 put them; no
macro was moved. ``scripts/hold_buffers.py``: 1,448 hold buffers (release
2.1: 1,141), of which 1,144 stand on functional paths launched at an input
port (766 from a port alone, 378 from a port and a register). ``make spare-report``: 806 spare cells in 62 clusters,
the largest distance from a logic cell to a free spare of each type
16.94 um. ``make hold-correlation``: over the buffered ends within 40 ps,
global routing's view overstates sign-off's hold by at most 6.0 ps and the
tree's by 7.1 ps, which with the guard would give 9 ps. The margin stays at
11 ps, derived on layout C (run record ``r27d_hold_margin``), and the
layout keeps +10.3 ps at FF.

Test
----

``make stuck-at`` seed 1, eight threads, 388,454 faults (collapsed
249,449); release 2.1's figures in brackets:

=====================================  ======================  ======================
Figure                                 Ports accessible        Ports held
=====================================  ======================  ======================
DT (DI included)                       372,488 (DI 4,585)      364,210 (DI 4,585)
DB, detected by the self-test run      8,024 (7,880)           8,420 (8,275)
UT                                     4,908                   4,908
AU after DB                            2,968 (2,902)           10,850
ND                                     66                      66
test coverage with DB                  99.21% (99.21%)         97.15% (97.40%)
test coverage without DB               97.12% (97.12%)         94.96% (95.20%)
collapsed, with and without DB         98.98%, 96.95%          97.92%, 95.81%
patterns                               4,545                   4,515
unknown unload bits                    0                       545,299
=====================================  ======================  ======================

Every unknown unload bit of the held case comes from a held input. The
largest losses with the ports accessible (``scripts/fault_losses.py``) are
the free spares' unused inputs (3,844, 0.99%), the collars' test-mode logic
(1,720, 0.44%) and logic behind the memories (1,038, 0.27%). ``make
scan-capture`` applied the first 64 patterns of the accessible case to the
routed netlist: 67 loads, 65 captures, 62 through a memory collar, 0 wrong
bits, and it failed as it must with a flipped bit, a reversed chain and each
of 20 forced faults. The STIL files read back with 4,545 and 4,515 patterns.

Chain map and STIL files of clone A::

   7f039246a1b156fad2ad1ad124f45770e53f1f7d6390ad40ffb8c7f248349fe4  chain_map.json
   d896dcb819d85377d4d1cc4e22a221aaf37f990c6fee0383b2465cf97aff7e96  tme_held.stil.gz
   cdbacf67aa2713ddf14810cc47b4432d8b7ea109d242b42bc647b5be8a45d06d  tme_ports.stil.gz

Clone B's chain map and STIL files are byte-equal to A's, and its grading gave
the same figures in both cases.

``make mask-faults`` on release 3.0's netlist held each of the meta
memories' 128 write-mask pins at 0 in a gate-level self-test run of its
own, with the memories filled with 0 and then with 1: 128 of 128 detected,
each failing its own memory at the pin's bit (258 runs, 352 s on three
simulator threads). The grader's figures leave these faults out.

Equivalence
-----------

The RTL is release 2.1's. ``make equiv-release-2-1`` proved the synthesized
netlist of the present RTL equivalent to release 2.1's RTL with every port
compared and no constant in 11 s. ``make equiv-release-2-1-broken`` ran the
same proof on two bad copies, one whose wildcard pick inverts bit 0 of the
second hit's handle and one with another revision in ``ID``, and passed: the
ID copy ended not equivalent after 89 s and the pick copy without an answer
in its 600 s budget (528 s). The rule passes when neither copy is proved
equivalent; a found difference shows the proof failing on a broken copy,
and an undecided proof shows only that it does not pass one.

Not checked
-----------

- ``--release`` was not run: with the ``tb/pending`` row open it cannot
  pass.
- The views were written and read back at 1.0 ns only; at 1.25 ns the
  layout was timed (``make period-check``) but no view was written.
- Power and IR drop rest on the memories' typical-only model and an assumed
  extra power, and are estimates.
