Release 1.1
===========

Release 1.1 is commit ``2579121``. It keeps release 1.0's RTL, outline, limits
and testbench, and changes the layout flow and the constraints to take out
hold buffers at their causes (run record ``r19_hold_buffers``): the scan
chains are ordered by the clock tree, the reset ports are constant in scan
shift, the wire estimates follow sign-off's extraction, and hold repair pads
only the ends that miss its target. The testbench of the lock is the
project's own, unchanged, and no item stands in ``tb/pending``.

Run
---

A fresh clone of commit ``2579121`` with an empty build folder was taken
through these steps, each on the build of the one before:

==============================================  ============  ==============================================
Step                                            Wall time     Result
==============================================  ============  ==============================================
``make signoff``                                19 min 28 s   SIGNOFF PASS, every project check PASS
``make views``                                  46 s          16 views and 2 reports
``make views-readback``                         1 min 14 s    PASS, 0 findings in the LEF
``make memory-lead``                            5 s           leads and memory slacks, below
``make hold-correlation``                       15 s          margin supported, 14 ps, below
``scripts/hold_buffers.py``                     13 s          1,388 hold buffers in 821 chains
``make picture``                                about 30 s    the three pictures in ``doc/images``
``signoff run signoff/tme.toml --release``      10 min 40 s   SIGNOFF PASS
``signoff run signoff/tme.toml --record``       9 min 53 s    SIGNOFF PASS, ``runs/signoff.csv`` unchanged
==============================================  ============  ==============================================

The first two whole sign-offs ended with the same verdict and figures, the
outline goal judged among them, and the third wrote the same figures to the
record::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ops_per_cycle=0.994 bench_idle_start_ns=5910 bench_idle_end_ns=6410 bench_uncontended_latency_cycles=7 synth_cells=36335 die_area_um2=30109 core_area_um2=28598 cell_area_um2=6452.6 wire_length_um=3.194e+05 power_mw=59.989 period_ns=1.25 setup_slack_ns=0.10852 hold_slack_ns=0.00467 timed_endpoints=43724 exceptions=7 excepted_endpoints=8 max_delays_ns=1.25
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record had been renewed with ``--record`` on a clean build of the same
layout before the release commit, because the cell area (6,702.6 to
6,452.6 um2) and the count of exceptions (6 to 7, for the reset ports held in
shift) had moved past the record's tolerance. That run ended
``SIGNOFF PASS tme: 28 passed``, the record check not applicable to a run that
writes the record. Every project check passed, each headed by the checksum of
the database it read and the commit::

   cell_report: PASS          excluded instances 0, SLVT share 4.08 %, SLVT on clock nets 0 of 11490
   utilization: PASS          53.18 % of the placed design against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist, 240 samples of 9 control outputs
   check_floorplan: all checks passed
   scan_shift_check: PASS     8 chains, 9718 flops
   idle_power: PASS           full load 8.5024 mW, idle 0.7430 mW, ratio 8.74 % (limit 15 %)

The scan shift check first failed on this layout. The scan_out gates now stand
beside the last flop of each reordered chain, and routing repair put a slew
buffer on ``scan_mode`` ahead of six of them. The check took only the port's
own net as the gate's other input and stopped at chain 2. It now follows that
input back through buffers and inverter pairs, and it still fails a copy of
the netlist in which the buffer is an inverter::

   scan_shift_check: FAIL chain 2 forks or breaks after 1215 flops (0 scan inputs, 0 scan_mode gates on net _02762_)

Hold buffers
------------

From ``scripts/hold_buffers.py`` on both releases' routed netlists:

=====================================  ===========  ===========
Buffers by what the chain drives       Release 1.0  Release 1.1
=====================================  ===========  ===========
scan SI, launched by a flop            2,849        159
scan SI, launched by ``scan_in``       20           18
scan SI and functional D or memory     167          7
functional D, launched by a port       679          649
functional D, launched by a port and   292          203
a flop
functional D, launched by a flop       352          79
memory input                           315          272
output port                            43           0
scan enable or clock-gate enable       2            1
unresolved                             1            0
total                                  4,720        1,388
=====================================  ===========  ===========

Against release 1.0
-------------------

=============================================  ==================  ==================
Figure                                         Release 1.0         Release 1.1
=============================================  ==================  ==================
Placed cells                                   44,656              41,681
Cell area                                      6,702.6 um2         6,452.6 um2
Utilization, routed                            55.4%               54.5%
Power at SS, workload (estimate)               59.99 mW            59.99 mW
Full-load standard-cell power, workload, SS    8.507 mW            8.502 mW
Idle standard-cell power, ratio                0.707 mW, 8.31%     0.743 mW, 8.74%
SLVT share of instances                        1.39%               4.08%
Setup, func, SS / TT / FF                      +94.0 / +268.6 /    +108.5 / +327.0 /
                                               +361.8 ps           +399.2 ps
Hold, func, SS / TT / FF                       +36.6 / +21.1 /     +25.7 / +13.5 /
                                               +11.5 ps            +4.7 ps
Setup, shift, SS / FF                          +6.62 / +7.03 ns    +6.68 / +7.07 ns
Hold, shift, SS / TT / FF                      +36.5 / +21.2 /     +25.7 / +13.5 /
                                               +11.1 ps            +4.7 ps
Clock arrival at the port registers, SS /      366 / 258 / 197 ps  352 / 246 / 187 ps
TT / FF
Skew of the tree, SS                           33.9 ps             42.8 ps
Port register spread, func, SS                 14.7 ps             16.9 ps
Largest clock slew, TT                         29.1 ps             30.7 ps
Wire length                                    313.7 mm            319.4 mm
Static IR drop, VDD / VSS (estimate)           1.69% / 1.54%       1.68% / 1.54%
Scan hops between clock nets                   6,977               1,660
=============================================  ==================  ==================

Release 1.0's scan hop count is that of the order by location on release
1.1's placement, from the scan order stage's report. The worst functional
setup end is no longer a reset input, and every worst figure passes its
limit. Hold at FF fell to +4.7 ps, which the 15 ps margin and its correlation
with sign-off allow (run record ``r19_hold_buffers``). The tree's skew rose by
9 ps, because the tree is now built against the fitted wire values. The idle
ratio rose by 0.4 points and stays under its 15% limit.

Hold margin on the release layout
---------------------------------

``make hold-correlation`` on the release build, against sign-off's
parasitics::

   grt: 773 buffered endpoints matched (769 with a hold buffer on sign-off's worst path too), ps
   kind                count    mean     p99     max     min  so min  so mean
   scan SI               158    -0.1     9.6    11.0   -12.2     8.4     23.6
   functional D          474    -2.2    10.5    10.9   -10.0     5.0     24.2
   memory input          141    -0.7     2.3     2.7    -4.0    16.6     26.0
   all                   773    -1.5    10.4    11.0   -12.2     5.0     24.4
   margin from the grt view: M 11.0 ps plus a guard of 2.5 ps, rounded up, gives 14 ps beyond the uncertainty

The largest overstatement is 11.0 ps here, against the 12.1 ps from which the
15 ps margin was derived, so the margin stands.

Views and memory leads
----------------------

``make views`` wrote 16 views and the two reports, and ``make
views-readback`` read them back with PASS and 0 findings in the LEF. The
Liberty models agree with flat timing within -5.6 to +3.5 ps in every port
group but two. ``s_axi_in`` reads 35.7 ps (SS) and 17.1 ps (FF) less in the
model, for the clock-reconvergence credit that a model cannot carry, and the
functional resets are bounded by a maximum delay that no arc can carry. In the
``shift`` models the resets are constant and untimed. From the read-back::

   func   s_axi_in    SS               +486.3   +522.0    -35.7            +44.0    +79.8    -35.8
   func   res_in      SS               +282.5   +282.9     -0.4            +52.0    +57.6     -5.6
   flat func FF: worst setup +399.2 ps, hold +4.7 ps; sign-off +399.2 ps, +4.7 ps

``make memory-lead`` gives the leads of the memory clock pins at SS. Lane 0
leads by 23.2 to 71.9 ps against the 45 ps derived for release 1.0, and lane 1
by 70.1 to 76.6 ps against 72 ps. With the new wire estimates the feeder
choice found no edge near 45 ps for ``u_key_ram0`` (23.2 ps) and ``u_key_ram1``
(71.9 ps) of lane 0. Every memory pin meets setup and hold, the worst hold
into a memory being +13.9 ps at FF, and the derivation on this layout gives
31.7 ps for lane 0 and 62.6 ps for lane 1::

   lane 0: derived lead 31.7 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.536
   lane 1: derived lead 62.6 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.519
   worst setup 201.5 ps at SS, worst hold 13.9 ps at FF

``make picture`` drew the three pictures in ``doc/images`` from this build.

Not checked
-----------

The leads were not set again to the derivation on this layout. The typical
Liberty models were written but not read back, as in release 1.0.
