Release 1.0
===========

Release 1.0 is commit ``6ada64e``. It carries the memory clock leads derived
from the paths (run record ``r15_lead_from_paths``), the workload run that
fails on a returned post or a set hold, the shift-mode views with sign-off's
parasitics, and the outline goal of at most 30,110 um2 in the limits. The RTL
is the frozen RTL of commit ``2a8fc7c``.

Run
---

A fresh clone of commit ``6ada64e`` with an empty build folder was taken
through these steps, each on the build of the one before:

==========================================  ============  =================
Step                                        Wall time     Result
==========================================  ============  =================
``make signoff``                            18 min 18 s   SIGNOFF PASS, every project check PASS
``make views``                              50 s          16 views and 2 reports
``signoff run signoff/tme.toml --release``  10 min 23 s   SIGNOFF PASS
``make memory-lead``                        9 s           leads of ``r15_lead_from_paths``
``scripts/worst_paths.py``                  45 s          run record ``r16_worst_paths``
``make views-readback``                     1 min 35 s    PASS, run record ``r17_views_readback``
``make picture``                            8 s           the three pictures in ``doc/images``
``signoff run ... --record``                11 min        SIGNOFF PASS, figures written
==========================================  ============  =================

Both whole sign-offs ended with the same verdict and figures, the outline
goal judged among them::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ops_per_cycle=0.994 bench_idle_start_ns=5910 bench_idle_end_ns=6410 bench_uncontended_latency_cycles=7 synth_cells=36335 die_area_um2=30109 core_area_um2=28598 cell_area_um2=6702.6 wire_length_um=3.137e+05 power_mw=59.991 period_ns=1.25 setup_slack_ns=0.094049 hold_slack_ns=0.011129 timed_endpoints=43726 exceptions=6 excepted_endpoints=8 max_delays_ns=1.25
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals item reads ``die_area_um2: 30109 (at most 30110)``. A third whole
run on the same build with ``--record`` wrote its figures to
``runs/signoff.csv``, renewing the cell area, slacks, power and wire length of
the earlier record (``SIGNOFF PASS tme: 28 passed``, the record check not
applicable to a run that writes the record). Every project
check passed, each headed by the checksum of the database it read and the
commit::

   cell_report: PASS          excluded instances 0, SLVT share 1.39 %, SLVT on clock nets 0
   utilization: PASS          53.16 % of the placed design against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist, 240 samples of 9 control outputs
   check_floorplan: all checks passed
   scan_shift_check: PASS     8 chains, 9718 flops
   idle_power: PASS           full load 8.5074 mW, idle 0.7070 mW, ratio 8.31 % (limit 15 %)

The workload run in the testbench, on the RTL, printed its window's counts::

   FIGURE ops_per_cycle 0.994
     window of edges 455 to 4454: 1945 posts and 2029 arrivals accepted
     posts kept 1945 (100 wildcard), posts returned 0
     arrivals matched by a bin post 1824, matched by a wildcard post 95, unexpected 110
     live posts 21 at the start of the window, 47 at the end, at most 49

Views
-----

``make views`` wrote ``tme.gds``, ``tme.lef``, ``tme.v``, ``tme_func.sdc``,
``tme_shift.sdc``, ``tme_slow.lib``, ``tme_typical.lib``, ``tme_fast.lib``,
``tme_shift_slow.lib``, ``tme_shift_typical.lib``, ``tme_shift_fast.lib``,
``tme_slow.spef``, ``tme_typical.spef`` and ``tme_fast.spef``, and copied
``cell_report.txt`` and ``idle_power.txt`` beside them after checking that
both passed on the same ``final.def``, ``final.v`` and SS SPEF. Sizes and
the read-back are in run record ``r17_views_readback``.

Against the release before
--------------------------

==========================================  ======================  ====================
Figure                                      r14_memory_clock_lead   This run
==========================================  ======================  ====================
Setup slack, func SS / TT / FF              +84.9 / +260.3 /        +94.0 / +268.6 /
                                            +359.2 ps               +361.8 ps
Setup slack, shift SS                       +6.61 ns                +6.62 ns
Hold slack, func FF / SS                    +10.3 / +36.6 ps        +11.5 / +36.6 ps
Hold slack, shift FF                        +10.3 ps                +11.1 ps
Memory clock leads, lane 0 / lane 1, SS     50 to 62 / 78 to 83     44 to 50 / 77 to 82
Clock latency, tree skew, port spread, SS   368, 35.7, 18.2 ps      366, 33.9, 14.7 ps
Placed cells                                44,206                  44,656
Cell area without fill and taps             6,687.3 um2             6,702.6 um2
Utilization, cells, taps and macros         55.4%                   55.4%
SLVT share                                  1.45%                   1.39%
Idle to full standard-cell power            8.01%                   8.31%
IR drop, VDD / VSS (estimate)               1.69% / 1.54%           1.69% / 1.54%
Power at SS (estimate)                      59.97 mW                59.99 mW
DRC, router violations, LVS                 0, 0, 0                 0, 0, 0
Die area (goal at most 30,110 um2)          30,108.5 um2            30,108.5 um2, judged
==========================================  ======================  ====================

Of the 450 more placed cells, 374 are hold buffers (4,720 against 4,346).
The hold buffers that drive memory inputs rose from 41 to 116 as lane 0's
lead came down by about 10 ps (run record ``r15_lead_from_paths``); the rest
of the change was not traced. The r14 figures for leads, hold buffers and
shift hold come from the layout of commit ``5175979`` rebuilt in a folder of
its own, whose slack equalled the record's.

What was not checked
--------------------

DRC ran on the 66 of the die's 330 windows that sign-off samples. The
memories are black boxes in DRC and LVS, taken as their LEF pins, and the kit
has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. No gate-level simulation with delays was run. Every
figure through a memory rests on its typical-only timing view, and power and
IR drop on 4 mW per memory, so they are estimates.
