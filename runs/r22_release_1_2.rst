Release 1.2
===========

Release 1.2 is commit ``957e13d``. It keeps release 1.1's RTL, outline, pins,
limits and testbench, and is the base from which a change in metal only
starts: it carries 64 clusters of spare cells, a hold ECO on the routed
layout leaves 6 ps of hold for flat timing at the NIC, and the memory clock
leads come from their corrected derivation (run record ``r21_eco_base``). The
testbench of the lock is the project's own, unchanged, and no item stands in
``tb/pending``.

Run
---

A fresh clone of commit ``957e13d`` with an empty build folder was taken
through these steps, each on the build of the one before:

==============================================  ============  ==============================================
Step                                            Wall time     Result
==============================================  ============  ==============================================
``make signoff``                                26 min 5 s    SIGNOFF PASS, every project check PASS
``make views``                                  54 s          16 views and 2 reports
``make views-readback``                         2 min 14 s    PASS at SS, TT and FF, 0 findings in the LEF
``make memory-lead``                            6 s           leads and memory slacks, below
``scripts/hold_buffers.py``                     12 s          1,225 hold buffers in 760 chains
``make picture``                                9 s           the three pictures
``signoff run signoff/tme.toml --release``      15 min 14 s   SIGNOFF PASS
``signoff run signoff/tme.toml --record``       15 min 53 s   SIGNOFF PASS, ``runs/signoff.csv`` unchanged
==============================================  ============  ==============================================

``make signoff`` shared the machine with the second build and a CI run, which
made it slower than release 1.1's 19.5 minutes. The pictures in
``doc/images`` were drawn again from a build of the same layout with the
floorplan picture's spare marks, which came after the release commit.

Both whole sign-offs ended with the same verdict and figures, the outline
goal and the record among them, and the third wrote the same figures to the
record::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ops_per_cycle=0.994 bench_idle_start_ns=5910 bench_idle_end_ns=6410 bench_uncontended_latency_cycles=7 synth_cells=36335 die_area_um2=30109 core_area_um2=28598 cell_area_um2=6531.9 wire_length_um=3.2529e+05 power_mw=59.986 period_ns=1.25 setup_slack_ns=0.097659 hold_slack_ns=0.0088 timed_endpoints=43852 exceptions=7 excepted_endpoints=8 max_delays_ns=1.25
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record had been renewed with ``--record`` on a build of the same layout
before the release commit, because the cell area (6,452.6 to 6,531.9 um2)
and the hold slack (4.7 to 8.8 ps) had moved past the record's tolerance. That
run ended ``SIGNOFF PASS tme: 28 passed``, the record check not applicable to
a run that writes the record. Every project check passed, each headed by the
checksum of the database it read and the commit::

   cell_report: PASS          excluded instances 0, SLVT share 3.97 %, SLVT on clock nets 0 of 11448
   utilization: PASS          53.51 % of the placed design against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist, 240 samples of 9 control outputs
   check_floorplan: all checks passed, 9782 of 9782 scan flops stitched
   scan_shift_check: PASS     8 chains, 9782 flops
   idle_power: PASS           full load 8.4996 mW, idle 0.7455 mW, ratio 8.77 % (limit 15 %)
   spare_report: PASS         832 spare cells in 64 clusters, largest distance 16.92 um

The idle-power check first failed on the layout with spares. The timer
counts each open output as a driver without parasitics, and the spares' 640
open outputs took the count from 223 to 863, over the check's 1% of the
nets::

   full: activity on 43234 nets (8 without a driver), 863 drivers without parasitics
   idle_power: FAIL full: more than 1% of the nets lack activity or parasitics

It now leaves out the outputs that drive nothing, 777 of them, and counts the
86 drivers of a loaded net without parasitics.

The base
--------

The routed DEF and GDS of the release build, and of a second clean clone of
the same commit built with ``make final`` at the same 8 threads in another
folder, have the same checksums. The GDS's date records are cleared after the
merge (``scripts/gds_timestamps.py``), as the merge writes the time of day
into them. The DEF holds no date::

   52fdd7e031f0f0558fb3118b76a29bd79f3de722a170de40f1595a335f11c366  build/tme/final.def
   eec2e902e4b62b72d850023b42e119143e9125d8737d4e738db7682ab42fdc9d  build/tme/final.gds

The build of the layout runs on the main checkout before the release commit
gave the same two checksums as well. Since the builds agree, no database is
committed: ``make final`` on commit ``957e13d`` rebuilds the base, and a change
in metal only starts from its ``6_final.odb`` and proves with sign-off's
``[frozen]`` check that base layers, pins, pin order and outline are
unchanged. The ECO round of ``flow/eco_route.tcl`` is the script for it.

Spare cells
-----------

From ``scripts/spare_report.py`` on the routed DEF::

   master                        count   area um2   leakage uW
   AOI22x1_ASAP7_75t_R              64      9.331     0.148031
   BUFx4_ASAP7_75t_R                64      6.532     0.211224
   INVx2_ASAP7_75t_R               128      7.465     0.181032
   NAND2x1_ASAP7_75t_R             128     11.197     0.130547
   NOR2x1_ASAP7_75t_R              128     11.197     0.173124
   OAI22x1_ASAP7_75t_R              64      9.331     0.154184
   SDFHx1_ASAP7_75t_R               64     23.328     0.237622
   TIELOx1_ASAP7_75t_R             128      5.599     0.000229
   XOR2x1_ASAP7_75t_R               64     11.197     0.197891
   total                           832     95.178     1.433883
   64 clusters; spares are 832 of 42511 placed standard cells (1.96 %), fill, tap and decap cells (72433) left out
   largest 16.92 um: hold7812 (BUFx4_ASAP7_75t_R) at (2.56, 151.88) um, nearest cluster c43 centred at (5.02, 135.13) um

``scripts/hold_buffers.py`` on the routed netlist leaves every spare out::

   hold_buffers: 832 spare cells, 192 of them one-input one-output, none counted
   hold_buffers: 1225 hold buffers in 760 chains

Every logic cell lies within 16.9 um of a cluster's centre, the largest
being a hold buffer at the west edge. No spare stands in a memory or its
halo, every input is tied within its cluster, every gate output is open, and
each spare flop is clocked by a region clock and stitched into a chain. The
chains hold 1,223 flops (0 to 5) and 1,222 (6 and 7), and the scan shift
check passes through all of them.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare cells
     - none
     - 64 clusters, 832 cells, 95.2 um2, 1.43 uW at SS
   * - Largest distance from a logic cell to a cluster
     - none
     - 16.9 um
   * - Hold buffers, scan SI, launched by a flop
     - 159
     - 185
   * - Hold buffers, scan SI, launched by ``scan_in``
     - 18
     - 20
   * - Hold buffers, scan SI and functional D or memory
     - 7
     - 0
   * - Hold buffers, functional D, launched by a port
     - 649
     - 611
   * - Hold buffers, functional D, launched by a port and a flop
     - 203
     - 270
   * - Hold buffers, functional D, launched by a flop
     - 79
     - 84
   * - Hold buffers, memory input
     - 272
     - 52
   * - Hold buffers, scan or clock-gate enable
     - 1
     - 3
   * - Hold buffers, total (of them from the hold ECO)
     - 1,388
     - 1,225 (3)
   * - Placed cells
     - 41,681
     - 42,511
   * - Cell area
     - 6,452.6 um2
     - 6,531.9 um2
   * - Utilization, placed and routed
     - 53.2%, 54.5%
     - 53.5%, 54.8%
   * - Power at SS, workload (estimate)
     - 59.99 mW
     - 59.99 mW
   * - Full-load standard-cell power, workload, SS
     - 8.502 mW
     - 8.500 mW
   * - Idle standard-cell power, ratio
     - 0.743 mW, 8.74%
     - 0.746 mW, 8.77%
   * - SLVT share of instances
     - 4.08%
     - 3.97%
   * - Setup, func, SS / TT / FF
     - +108.5 / +327.0 / +399.2 ps
     - +97.7 / +315.9 / +383.7 ps
   * - Hold, func, SS / TT / FF
     - +25.7 / +13.5 / +4.7 ps
     - +38.9 / +21.9 / +8.8 ps
   * - Setup, shift, SS / TT / FF
     - +6.68 / +6.94 / +7.07 ns
     - +6.80 / +7.02 / +7.13 ns
   * - Hold, shift, SS / TT / FF
     - +25.7 / +13.5 / +4.7 ps
     - +38.6 / +21.9 / +8.8 ps
   * - Clock insertion at the port registers, SS / TT / FF
     - 352 / 246 / 187 ps
     - 360 / 253 / 192 ps
   * - Skew of the tree, SS
     - 42.8 ps
     - 43.6 ps
   * - Port register spread, func, SS
     - 16.9 ps
     - 24.4 ps
   * - Largest clock slew, TT
     - 30.7 ps
     - 29.4 ps
   * - Memory clock leads, lane 0 / lane 1, SS
     - 23.2 to 71.9 / 70.1 to 76.6 ps
     - 55.1 to 68.7 / 78.5 to 84.8 ps
   * - Wire length
     - 319.4 mm
     - 325.3 mm
   * - Static IR drop, VDD / VSS (estimate)
     - 1.68% / 1.54%
     - 1.68% / 1.54%

The worst functional setup end is the carry chain of the match commit's
live count, as on earlier layouts, now 10.8 ps shorter of slack than in
release 1.1 and 3.7 ps over release 1.0's +94.0 ps. Hold at FF is +8.8 ps in
both modes, against the +6.0 ps target. The hold ECO found 5 ends under its
aim of 14 ps in its own view and took them with 3 buffers and 2 resized
cells in one round, with 0 router violations. The idle ratio rose by 0.03
points. The spare flop at the head of chain 7 is the port register furthest
from the mean clock arrival, 24.4 ps at SS, under the 62.5 ps limit.

Hold margin on the release layout
---------------------------------

``make hold-correlation`` on a build of the same layout, against sign-off's
parasitics of the record run::

   grt: 751 buffered endpoints matched (746 with a hold buffer on sign-off's worst path too), ps
   kind                count    mean     p99     max     min  so min  so mean
   functional D          539    -2.7     5.6     6.1   -11.0     9.1     25.3
   all                   751    -2.3     5.1     6.1   -11.0     9.1     26.2
   margin from the grt view: M 6.1 ps plus a guard of 2.5 ps, rounded up, gives 9 ps beyond the uncertainty

The global-route repair's margin stays at 15 ps. With the hold ECO to take
what a smaller margin would leave, 9 ps would be supported here, which was
not tried.

Memory clock leads
------------------

``make memory-lead`` on the release build, at SS, with the lead that each
lane was set to (derived on the layout of run s19 in ``r21_eco_base``) and
the lead derived again on this layout:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Set (ps)
     - Derived here (ps)
     - Achieved (ps)
     - Against the derived lead (ps)
   * - ``u_bank0.u_entry_ram``
     - 64.5
     - 68.8
     - 65.4
     - -3.4
   * - ``u_bank0.u_key_ram0``
     - 64.5
     - 68.8
     - 68.7
     - -0.1
   * - ``u_bank0.u_key_ram1``
     - 64.5
     - 68.8
     - 67.5
     - -1.3
   * - ``u_bank0.u_meta_ram``, ``rclk`` / ``wclk``
     - 64.5
     - 68.8
     - 55.1 / 55.8
     - -13.7 / -13.0
   * - ``u_bank1.u_entry_ram``
     - 82.6
     - 66.5
     - 78.5
     - +12.0
   * - ``u_bank1.u_key_ram0``
     - 82.6
     - 66.5
     - 84.8
     - +18.3
   * - ``u_bank1.u_key_ram1``
     - 82.6
     - 66.5
     - 83.2
     - +16.7
   * - ``u_bank1.u_meta_ram``, ``rclk`` / ``wclk``
     - 82.6
     - 66.5
     - 82.5 / 83.8
     - +16.0 / +17.3

Lane 0's meta memory lands 9 ps short of its set lead, because the search
found no nearer edge among the lane's tree nets and buffer sizes, and every
other pin within 4.2 ps of its set lead. Against the derivation on this
layout, seven pins of six memories are more than 10 ps away: lane 0's meta
memory 13 ps short and lane 1's four memories 12 to 18 ps over. One input of one memory sets
each lane's derivation (lane 0's entry memory, lane 1's entry memory), and
the derivation moved by 4 ps for lane 0 and 16 ps for lane 1 from the layout
on which the leads were set. Setting the leads from this layout would move
the layout and the derivation again. What was tried is in ``r21_eco_base``:
weak buffer sizes, a coarse then fine search, tap buffers beside the feeders
(not kept), and judging each candidate against the lane's mean as it stands.
Every memory pin meets setup and hold::

   u_bank0.u_entry_ram.u_macro/clk                  65.4     26.6   166.2   451.1       15.0        5.0     -77.1       68.8
   u_bank1.u_entry_ram.u_macro/clk                  78.5     38.6   203.7   468.5       18.9       18.9     -53.9       66.5
   lane 0: derived lead 68.8 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.532
   lane 1: derived lead 66.5 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.522
   worst setup 195.4 ps at SS, worst hold 14.5 ps at FF

Views
-----

``make views`` wrote the 16 views and the two reports, and ``make
views-readback`` read them back with PASS and 0 findings in the LEF, now at
SS, TT and FF in both modes. The typical models are at 0.7 V and 25 C, as the
typical cells are, and flat timing at TT equals sign-off's (+315.9 ps setup,
+21.9 ps hold in func). Outside two port groups the models agree with flat
timing within -5.7 to +5.7 ps at every corner. ``s_axi_in`` reads 34.1,
23.2 and 17.3 ps less in the functional model at SS, TT and FF, for the
clock-reconvergence credit that a model cannot carry, and the functional
resets are bounded by a maximum delay that no arc can carry. From the
read-back at TT::

   func   s_axi_in    TT               +831.8   +855.0    -23.2            +26.0    +49.5    -23.4
   func   scan_in     TT               +418.4   +422.2     -3.8            +36.9    +32.9     +4.0
   flat func TT: worst setup +315.9 ps, hold +21.9 ps; sign-off +315.9 ps, +21.9 ps

Not checked
-----------

* The hold margin of 6 ps is the sign-off command's note on flat timing at a
  top. No flat timing of two copies at the NIC was run.
* The metal-only change itself and its ``[frozen]`` check belong to the next
  job; the ECO round was run here only for hold.
* The spare cells' leakage is the library's cell leakage, not that of the
  tied state.
* The antenna and unrouted-net checks of the ECO round had no bad input.
