Release 1.3
===========

Release 1.3 is commit ``9bda036``. It adds ``ERROR`` bits 5 (bin full) and 6
(wildcard list full) and the revision in ``ID``, and it is release 1.2's
layout changed in metal only: 35 spare cells take the change, no cell is
added, removed, moved or resized, and only M1 to M7 and the vias V1 to V6
differ. The limits stayed locked. The testbench's lock was lifted for this
change, and no item stands in ``tb/pending`` or ``signoff/pending``.

Run
---

A fresh clone of commit ``9bda036`` with an empty build folder was taken
through these steps, each on the build of the one before:

==============================================  ============  ==============================================
Step                                            Wall time     Result
==============================================  ============  ==============================================
``make base`` (release 1.2 rebuilt, checked)    5 min 43 s    checksums of ``r22_release_1_2`` match
``make final`` (synthesis, the change)          1 min 12 s    the eco layout, 71 nets rerouted
``make signoff``                                19 min 6 s    SIGNOFF PASS, every project check PASS
``make views``                                  1 min 12 s    16 views and 2 reports
``make views-readback``                         2 min 17 s    PASS at SS, TT and FF, 0 findings in the LEF
``make memory-lead``                            7 s           leads as in release 1.2
``scripts/hold_buffers.py``                     15 s          1,225 hold buffers in 760 chains
``make spare-report``                           9 s           PASS, 35 spares used
``make picture``                                9 s           the three pictures
``signoff run signoff/tme.toml --release``      13 min 26 s   SIGNOFF PASS
``signoff run signoff/tme.toml --record``       17 min 4 s    SIGNOFF PASS, ``runs/signoff.csv`` renewed
==============================================  ============  ==============================================

``make signoff`` found the base and the change in place by their content, so
its 19 minutes are the whole sign-off and the project's checks. The pictures
in ``doc/images`` were drawn again from the main checkout's build of the same
layout with the floorplan picture's marks of the clusters in use, which came
after the release commit.

``make base`` rebuilt release 1.2 from commit ``957e13d`` (``git archive``
into ``build/base``, then that commit's own ``make final``) and checked it
against the checksums of run record ``r22_release_1_2`` before any edit::

   final.def: OK
   final.gds: OK

Two earlier clean runs stopped and were fixed before this one. The run of
commit ``8e05cf5`` made no synthesis of the new RTL, so sign-off's ``equiv``,
``size`` and ``gatesim`` checks and the cell report could not run; the eco
layout now depends on it (``604f1c7``). The run of ``604f1c7`` ended
``SIGNOFF PASS``, but the views read-back found two DEF checksums among
sign-off's inputs, the frozen check's start being the second, and stopped; it
now takes the routed DEF's own entry (``9bda036``). Both runs built the same
DEF and GDS as the release run.

``make final`` then synthesized the present RTL for sign-off and ran the
change, of which the change itself took about 30 s and its reroute under 2 s. ``make signoff`` found both stages in place by
their content and ran the whole sign-off and the project's checks.

Verdicts
--------

``make signoff`` and ``--release`` ended with the same verdict and figures,
the frozen check judged and passing::

   PASS  equiv        6 of 6 items passed, 190 s
   PASS  frozen       11 of 11 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 584 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ops_per_cycle=0.994 bench_idle_start_ns=5910 bench_idle_end_ns=6410 bench_uncontended_latency_cycles=7 synth_cells=36736 die_area_um2=30109 core_area_um2=28598 cell_area_um2=6531.9 wire_length_um=3.2626e+05 power_mw=59.987 period_ns=1.25 setup_slack_ns=0.097694 hold_slack_ns=0.008787 timed_endpoints=43860 exceptions=7 excepted_endpoints=8 max_delays_ns=1.25
   SIGNOFF PASS tme: 30 passed; not applicable: antenna, rebuilt, levels, faults

``--record`` then wrote the same figures to ``runs/signoff.csv``, where the
synthesized cell count (36,335 to 36,736), the timed endpoints and the wire
length move with the change::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved the routed netlist against the synthesis of the new RTL
(9,768 of 9,768 next states, 108 of 108 outputs, 1,126 of 1,126 macro
inputs), and ``rtl`` against the RTL itself (9,761 of 9,761 next states).
Every project check passed, each headed by the checksum of the database it
read and the commit::

   cell_report: PASS          excluded instances 0, SLVT share 3.97 %, SLVT on clock nets 0 of 11448
   spare_report: PASS         832 spare cells in 64 clusters, largest distance 16.92 um
   utilization: PASS          53.51 % against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist, 240 samples of 9 control outputs
   check_floorplan: all checks passed, 9782 of 9782 scan flops stitched
   scan_shift_check: PASS     8 chains, 9782 flops
   idle_power: PASS           full load 8.5004 mW, idle 0.7456 mW, ratio 8.77% (limit 15%)

The scan shift runs through the four spare flip-flops that now hold
registers, each in the place of its chain that release 1.2 gave it.

The change
----------

Firmware could read the hold in ``STATUS`` and the window case in ``ERROR``
bit 4, but not which capacity rule returned a post, and parts of different
revisions read the same ``ID``. A cycle after each commit, two new registers
of the match stage hold the hold as it stood before the commit
(``hold_before``) and the kind of the commit's first returned post
(``first_wildcard``). A capacity rule returned that post when the returned
count is not zero and neither the window event nor ``hold_before`` is set,
and ``ERROR`` bit 5 or 6 is then set in the same cycle as bit 4 would be.

The first form of the change raised the events at the commit itself, from
the window event's next state and the lanes' return terms. Routed on the
spares, its paths missed setup at the slow corner by 80.4 ps in the change's
own extraction: the window event's next state is late, drives from a weak gate
far from the clusters, and three spare gates followed it. The events were
moved a cycle later, into the form above, which the spares reach from
registers. The ports see the same behaviour, and the testbench passed on
both forms. The second form tapped the pending-request net and its complement
for the read data, and their long new wires took the live count's carry path
from +92.3 to +38.5 ps in the same extraction. The read data now taps the
strongly driven select of the read data registers (``_14598_`` and its
complement, pending request or reset), and the change's own check read
+92.6 ps before and after within 0.3 ps. ``runs/runs.csv`` lists the three
attempts as ``eco1`` to ``eco3``, the first two with the change's own
extraction and the third with sign-off's (``--only
frozen,equiv,rtl,slack,electrical``).

The patch
---------

``flow/eco_function_patch.tcl`` is the hand-written table. Its source nets
were found by simulating release 1.2's routed netlist and the synthesis of the
new RTL on the same 8,192 random patterns, with registers, ports and memory
outputs shared by name, and matching signatures
(``scripts/net_signatures.py``). On the routed result the same comparison,
with the four spare flip-flops renamed to the new registers, finds all 9,722
next states and clock enables equal, also with the request address biased
toward the register decodes (``--bias 'request_address\[[2-9]\]=1/16'``).
Against release 1.2, with that bias, it finds read data bits 0, 1, 5 and 6
changed and the four new registers missing; without it, bit 5 is not
reached.

The table below is the change's report (``6_eco_function.rpt``), with every
signal pin of each instance and its net after the change. Pins of a used spare
that the change does not need stay on the cluster's tie (``spare_cNN_tie0_out``
or ``tie1_out``), and every other spare stays tied with its output open.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Instance
     - Cell
     - Function
     - Pins and nets
   * - ``spare_c18_inv0``
     - INVx2
     - a post of lane 0 is returned, driven again
     - A ``_16953_``, Y ``eco_lane0_returned``
   * - ``spare_c18_nand0``
     - NAND2x1
     - lane 1 does not hold an older returned post
     - A ``_22838_``, B ``_16955_``, Y ``eco_lane0_may_lead``
   * - ``spare_c18_nand1``
     - NAND2x1
     - lane 0 holds the first returned post, inverted
     - A ``eco_lane0_returned``, B ``eco_lane0_may_lead``, Y ``eco_lane0_first_n``
   * - ``spare_c52_nand0``
     - NAND2x1
     - lane 0 does not hold an older returned post
     - A ``net5695``, B ``_16952_``, Y ``eco_lane1_may_lead``
   * - ``spare_c52_nand1``
     - NAND2x1
     - lane 1 holds the first returned post, inverted
     - A ``_16955_``, B ``eco_lane1_may_lead``, Y ``eco_lane1_first_n``
   * - ``spare_c18_oai22``
     - OAI22x1
     - first returned post is a wildcard post, next state
     - A1 ``eco_lane0_first_n``, A2 ``_12189_``, B1 ``eco_lane1_first_n``, B2 ``_12121_``, Y ``eco_first_wildcard_next``
   * - ``spare_c18_flop``
     - SDFHx1
     - first_wildcard register
     - CLK ``clknet_leaf_36__10619_``, QN ``spare_c18_scan``, D ``eco_first_wildcard_next``, SE ``net4808``, SI ``_02415_``
   * - ``spare_c52_inv0``
     - INVx2
     - hold, next state of hold_before
     - A ``_01208_``, Y ``eco_hold_before_next``
   * - ``spare_c52_flop``
     - SDFHx1
     - hold_before register
     - CLK ``clknet_leaf_78__10617_``, QN ``spare_c52_scan``, D ``eco_hold_before_next``, SE ``net4817``, SI ``_02849_``
   * - ``spare_c13_nand0``
     - NAND2x1
     - the window or the hold returned the posts of the last commit
     - A ``_01237_``, B ``spare_c52_scan``, Y ``eco_window_or_hold``
   * - ``spare_c13_aoi22``
     - AOI22x1
     - capacity event: a post returned by a capacity rule in the last commit
     - A1 ``_00512_``, A2 ``_00513_``, B1 ``eco_window_or_hold``, B2 ``eco_window_or_hold``, Y ``eco_capacity_event``
   * - ``spare_c13_inv0``
     - INVx2
     - capacity event, inverted
     - A ``eco_capacity_event``, Y ``eco_capacity_event_n``
   * - ``spare_c06_nor0``
     - NOR2x1
     - a write of 1 to ERROR bit 5
     - A ``net3345``, B ``_00481_``, Y ``eco_error5_clear``
   * - ``spare_c06_nand0``
     - NAND2x1
     - bin full event, inverted
     - A ``eco_capacity_event``, B ``spare_c18_scan``, Y ``eco_bin_full_n``
   * - ``spare_c06_oai22``
     - OAI22x1
     - ERROR bit 5 set or kept, before reset; A2 tied
     - A1 ``eco_bin_full_n``, A2 ``spare_c06_tie1_out``, B1 ``spare_c06_scan``, B2 ``eco_error5_clear``, Y ``eco_error5_kept``
   * - ``spare_c06_inv0``
     - INVx2
     - ERROR bit 5 set or kept, inverted
     - A ``eco_error5_kept``, Y ``eco_error5_kept_n``
   * - ``spare_c06_nor1``
     - NOR2x1
     - ERROR bit 5, next state
     - A ``net4987``, B ``eco_error5_kept_n``, Y ``eco_error5_next``
   * - ``spare_c06_flop``
     - SDFHx1
     - ERROR bit 5 register
     - CLK ``clknet_leaf_8__10616_``, QN ``spare_c06_scan``, D ``eco_error5_next``, SE ``net4427``, SI ``_01020_``
   * - ``spare_c60_nor0``
     - NOR2x1
     - a write of 1 to ERROR bit 6
     - A ``net3345``, B ``_00482_``, Y ``eco_error6_clear``
   * - ``spare_c60_oai22``
     - OAI22x1
     - ERROR bit 6 set or kept, before reset: wildcard list full event or kept
     - A1 ``eco_capacity_event_n``, A2 ``spare_c18_scan``, B1 ``spare_c60_scan``, B2 ``eco_error6_clear``, Y ``eco_error6_kept``
   * - ``spare_c60_inv0``
     - INVx2
     - ERROR bit 6 set or kept, inverted
     - A ``eco_error6_kept``, Y ``eco_error6_kept_n``
   * - ``spare_c60_nor1``
     - NOR2x1
     - ERROR bit 6, next state
     - A ``net4987``, B ``eco_error6_kept_n``, Y ``eco_error6_next``
   * - ``spare_c60_flop``
     - SDFHx1
     - ERROR bit 6 register
     - CLK ``clknet_leaf_39__10619_``, QN ``spare_c60_scan``, D ``eco_error6_next``, SE ``net4466``, SI ``_00493_``
   * - ``spare_c17_nor0``
     - NOR2x1
     - a pending request or the reset, with the address of ERROR
     - A ``_14598_``, B ``_14531_``, Y ``eco_error_selected``
   * - ``spare_c06_nand1``
     - NAND2x1
     - ERROR is read out of reset, inverted
     - A ``eco_error_selected``, B ``_14595_``, Y ``eco_error_read_n``
   * - ``spare_c06_inv1``
     - INVx2
     - read data bit 5 of release 1.2, inverted
     - A ``_14738_``, Y ``eco_rdata5_base_n``
   * - ``spare_c13_oai22``
     - OAI22x1
     - read data bit 5, next state: adds ERROR bit 5; A2 tied
     - A1 ``eco_rdata5_base_n``, A2 ``spare_c13_tie1_out``, B1 ``eco_error_read_n``, B2 ``spare_c06_scan``, Y ``eco_rdata5_next``
   * - ``spare_c60_inv1``
     - INVx2
     - read data bit 6 of release 1.2, inverted
     - A ``_14757_``, Y ``eco_rdata6_base_n``
   * - ``spare_c17_oai22``
     - OAI22x1
     - read data bit 6, next state: adds ERROR bit 6; A2 tied
     - A1 ``eco_rdata6_base_n``, A2 ``spare_c17_tie1_out``, B1 ``eco_error_read_n``, B2 ``spare_c60_scan``, Y ``eco_rdata6_next``
   * - ``spare_c60_nand0``
     - NAND2x1
     - a pending request or the reset, with the address of ID, inverted
     - A ``net3030``, B ``_14556_``, Y ``eco_id_read_n``
   * - ``spare_c60_nand1``
     - NAND2x1
     - read data bit 0 of release 1.2 outside ID reads, inverted
     - A ``_14600_``, B ``eco_id_read_n``, Y ``eco_rdata0_kept_n``
   * - ``spare_c13_inv1``
     - INVx2
     - read data bit 0, next state: bit 0 of the ID revision is 0
     - A ``eco_rdata0_kept_n``, Y ``eco_rdata0_next``
   * - ``spare_c13_nor0``
     - NOR2x1
     - ID is read out of reset
     - A ``eco_id_read_n``, B ``net4987``, Y ``eco_id_read``
   * - ``spare_c13_nor1``
     - NOR2x1
     - read data bit 1, next state, inverted
     - A ``_14629_``, B ``eco_id_read``, Y ``eco_rdata1_next_n``
   * - ``spare_c17_inv0``
     - INVx2
     - read data bit 1, next state: bit 1 of the ID revision is 1
     - A ``eco_rdata1_next_n``, Y ``eco_rdata1_next``
   * - ``u_control_registers.response_rdata[0]$_DFFE_PP_``
     - SDFHx1
     - read data bit 0 register
     - CLK ``clknet_leaf_5__10616_``, QN ``_00037_``, D ``eco_rdata0_next``, SE ``net4504``, SI ``_00051_``
   * - ``u_control_registers.response_rdata[1]$_DFFE_PP_``
     - SDFHx1
     - read data bit 1 register
     - CLK ``clknet_leaf_9__10616_``, QN ``_00038_``, D ``eco_rdata1_next``, SE ``net4505``, SI ``_01203_``
   * - ``u_control_registers.response_rdata[5]$_DFFE_PP_``
     - SDFHx1
     - read data bit 5 register
     - CLK ``clknet_leaf_9__10616_``, QN ``_00042_``, D ``eco_rdata5_next``, SE ``net4505``, SI ``_01042_``
   * - ``u_control_registers.response_rdata[6]$_DFFE_PP_``
     - SDFHx1
     - read data bit 6 register
     - CLK ``clknet_leaf_5__10616_``, QN ``_00043_``, D ``eco_rdata6_next``, SE ``net4504``, SI ``_00054_``


35 spares in 6 clusters took the change: c06, c13, c17, c18, c52 and c60.

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Free
     - Largest distance to a cluster with a free one
   * - NAND2
     - 9
     - 119
     - 28.2 um
   * - NOR2
     - 7
     - 121
     - 29.2 um
   * - inverter
     - 9
     - 119
     - 29.2 um
   * - AOI22
     - 1
     - 63
     - 19.7 um
   * - OAI22
     - 5
     - 59
     - 33.4 um
   * - XOR2
     - 0
     - 64
     - 16.9 um
   * - buffer
     - 0
     - 64
     - 16.9 um
   * - flip-flop
     - 4
     - 60
     - 28.2 um

Frozen and changed layers
-------------------------

Sign-off's ``[frozen]`` check started from the rebuilt release 1.2 DEF and
kept ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``,
with the layers V7, M8, V8, M9, V9 and Pad held, and no ``except`` entry::

   frozen pass: base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                clock_tree 0 changes, layer/V7, M8, V8, M9, V9 and Pad 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 71

The change's round reported the same 71 nets, 0 router violations, no
antenna rule on any layer (the ASAP7 LEFs carry none), no open net and no
instance changed before or after routing. ``scripts/gds_layer_diff.py`` on
the two GDS files finds these layers changed, and every other layer of the
kit's layer table unchanged (well, fin, gate, active, selects, LIG, LISD, V0,
the Vt layers, V7, M8, V8, M9)::

   19/0     M1 drawing             changed      placements of VIA_VIA12: 144060 before, 144092 after
   20/0     M2 drawing             changed      top shapes: 217 removed, 284 added
   21/0     V1 drawing             changed
   25/0     V2 drawing             changed
   30/0     M3 drawing             changed      top shapes: 166 removed, 303 added
   35/0     V3 drawing             changed
   40/0     M4 drawing             changed      top shapes: 87 removed, 212 added
   45/0     V4 drawing             changed
   50/0     M5 drawing             changed      top shapes: 38 removed, 153 added
   55/0     V5 drawing             changed
   60/0     M6 drawing             changed      top shapes: 9 removed, 42 added
   65/0     V6 drawing             changed
   70/0     M7 drawing             changed      top shapes: 1 removed, 10 added
   gds_layer_diff: done: 13 of 42 layers changed

M1 changes only where new VIA12 placements land on it. The release build's
DEF and GDS match those of the build in the main checkout::

   4929cfdd5c1c5eecb322e47faaf3da645dc75225303ea016b6a3140f57e9efeb  build/tme/eco/final.def
   d273c1a028ff80321085f8b0f6d62cbb8573631db88d43bca7102b19105b8706  build/tme/eco/final.gds

Testbench
---------

The bench keeps its twelve runs, and every new check sits in an existing
one. Against release 1.2's bench:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Change
   * - all
     - The bench's model sets bit 5 or 6 only when a capacity rule returns the
       post, after the hold and the window, clears bits 6:0 on a write of 1,
       and reads ``ID`` as 0x544D0002. The release-placement check compares
       ``ERROR`` bits 6:0 instead of 4:0.
   * - ``test=hold``
     - A fifth post to a full bin sets bit 5 and not bit 6. A write of 1 to
       every other bit leaves it set, and a write of 0x20 clears it. A post
       to the full bin while the hold is set, and one paired in the same cycle
       behind a list-full return in either lane, set neither bit. A sweep of
       17 start times of a bin-full return against a clearing write first
       finds the return's cycle by reading ``RETURN_COUNT`` and then checks
       that the bit stays set for a write in that cycle or before it, and is
       clear after it.
   * - ``test=wildcard``
     - A wildcard post to a full list sets bit 6 and not bit 5, the clear of
       bit 6 alone, and the mirror cases of the hold and of a paired bin-full
       return.
   * - ``test=window``
     - With the window closed and the hold clear, a post to a full bin and a
       wildcard post to a full list set bit 4 alone. Once the window has
       reopened, the same posts set bits 5 and 6.
   * - ``test=resets``
     - Both bits set survive an AXI reset and are clear after a core reset.
   * - ``test=registers``
     - ``ID`` reads 0x544D0002.

Run against release 1.2's RTL (``git archive 957e13d`` with the new ``tb/``),
the bench check failed 8 of 12 runs::

   fail run/test=hold: BENCH FAIL hold: ERROR bit 5 not set by a bin-full return (ERROR 00000000)
   fail run/test=wildcard: BENCH FAIL wildcard: ERROR bit 6 not set by a list-full return (ERROR 00000000)
   fail run/test=window: BENCH FAIL read 00c gave 00000010, expected 00000030
   fail run/test=registers: BENCH FAIL registers: ID reads 544d0001, expected 544d0002 (revision 2)
   fail run/test=resets: BENCH FAIL read across the core reset
   fail run/test=replay: BENCH FAIL read 00c gave 00000000, expected 00000020
   fail run/test=random,seed=1: BENCH FAIL read 00c gave 00000000, expected 00000020
   fail run/test=random,seed=2: BENCH FAIL read 00c gave 00000000, expected 00000020

The bench stops at its first error, so the same runs were repeated with
``+verilator+error+limit+1000`` to see every new check fail on release 1.2::

   hold: ERROR bit 5 not set by a bin-full return (ERROR 00000000)
   hold: ERROR bit 6 not set by a list-full return (ERROR 00000000)              (twice, one per lane)
   hold: ERROR bit 5 cleared by a write of 1 to the other bits (ERROR 00000000)
   hold: ERROR bit 5 clear after a write in the cycle of a bin-full return
   hold: ERROR bit 5 clear after a write 1 cycles ahead of a bin-full return     (and 2 to 6)
   wildcard: ERROR bit 6 not set by a list-full return (ERROR 00000000)
   wildcard: ERROR bit 5 not set by a bin-full return (ERROR 00000000)           (twice, one per lane)
   wildcard: ERROR bit 6 cleared by a write of 1 to the other bits (ERROR 00000000)
   window: ERROR bit 5 not set by a bin-full return with the window open (ERROR 00000000)
   resets: ERROR bit 5 not set by a bin-full return (ERROR 00000000)
   resets: ERROR bit 6 not set by a list-full return (ERROR 00000000)
   resets: ERROR bit 5 cleared by an AXI reset (ERROR 00000000)
   resets: ERROR bit 6 cleared by an AXI reset (ERROR 00000000)
   registers: ID reads 544d0001, expected 544d0002 (revision 2)

The checks that a hold or window return sets neither bit, and that a core
reset clears both, pass on release 1.2 because it never sets the bits; each
sits in a section whose positive check fails above. A copy of the RTL with
the hold term of the younger lane taken out failed both paired checks in both
lanes (``hold: ERROR bit 5 set by a hold return in the cycle of a list-full
return (ERROR 00000060)``), and one whose clear wins over a set failed the
sweep (``hold: ERROR bit 5 clear after a write in the cycle of a bin-full
return``). On the new RTL every run passes in the sign-off bench, coverage is
100% of lines and 99.7% of branches, and 28 of 30 mutants and 18 of 20 in
control logic are caught, with the same four survivors as before
(``runs/mutants.rst``). The runs take 194,362 cycles in all, against
180,856, and sign-off timed the twelve RTL runs at 1.2 s together, well under
its 40 s.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, SS / TT / FF
     - +97.7 / +315.9 / +383.7 ps
     - +97.7 / +315.7 / +383.7 ps
   * - Hold, func, SS / TT / FF
     - +38.9 / +21.9 / +8.8 ps
     - +38.9 / +21.9 / +8.8 ps
   * - Setup, shift, SS / TT / FF
     - +6.80 / +7.02 / +7.13 ns
     - +6.80 / +7.02 / +7.13 ns
   * - Hold, shift, SS / TT / FF
     - +38.6 / +21.9 / +8.8 ps
     - +38.1 / +21.9 / +8.8 ps
   * - Power at SS, workload (estimate)
     - 59.99 mW
     - 59.99 mW
   * - Full-load standard-cell power, workload, SS
     - 8.500 mW
     - 8.500 mW
   * - Idle standard-cell power, ratio
     - 0.746 mW, 8.77%
     - 0.746 mW, 8.77%
   * - Placed cells, cell area
     - 42,511, 6,531.9 um2
     - 42,511, 6,531.9 um2
   * - Synthesized cells, registers
     - 36,335, 9,718
     - 36,736, 9,722
   * - Spare cells used, free
     - 0, 832
     - 35, 797 (669 gates and flip-flops, 128 ties)
   * - Hold buffers
     - 1,225
     - 1,225
   * - Wire length
     - 325.3 mm
     - 326.3 mm
   * - Clock insertion at the port registers, SS; port register spread
     - 360 ps; 24.4 ps
     - 360 ps; 24.4 ps
   * - Memory clock leads, lane 0 / lane 1, SS
     - 55.1 to 68.7 / 78.5 to 84.8 ps
     - 55.1 to 68.7 / 78.5 to 84.8 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.68% / 1.54%
     - 1.68% / 1.54%

The worst setup end is still the carry chain of the match commit's live
count, at the same slack, and the worst hold at FF is +8.8 ps in both modes,
over the +6.0 ps target. The TT setup figure moved by 0.2 ps and shift hold at
SS by 0.5 ps. Power, the idle ratio and the memory leads are those of release
1.2 to the digits shown.

Views
-----

``make views`` wrote the 16 views and two reports, and ``make
views-readback`` read them back with PASS and 0 findings in the LEF. The LEF
and both SDC files are byte for byte release 1.2's; the Liberty models differ
only in the last digits of some tables (for example a load index of 318.073
against 318.043). The models agree with flat timing within -5.7 to +5.7 ps
outside ``s_axi_in`` (-34.1, -23.2 and -17.3 ps at SS, TT and FF, the clock
reconvergence credit that a model cannot carry) and the resets, as in release
1.2.

The all-layer flow
------------------

``make final LAYOUT=full`` built every layer of the new RTL once, in the main
checkout from the sources of commit ``8e05cf5``, in 5 min 21 s. Sign-off's
slack and electrical checks alone passed on it (setup +114.7 ps at SS, hold
+9.1 ps at FF). It was not signed off as a whole, and it is not the release.

Open and unchecked
------------------

* The largest distance from a logic cell to a free cell of a type rose to
  33.4 um for OAI22 and to 28 to 29 um for NAND2, NOR2, the inverter and the
  flip-flop, around the control registers and the match stage, where the
  change took the nearest spares. No limit applies to free spares.
* The ECO round's antenna check finds nothing on this kit, because its LEFs
  carry no antenna rule; its test adds a rule of its own.
* The change's own extraction reads setup about 5 ps lower than sign-off's
  (+92.6 against +97.7 ps); its bars are the hold ECO's.
* No gate-level simulation with delays was run, as in earlier releases.
