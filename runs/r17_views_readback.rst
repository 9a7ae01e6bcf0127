Hand-off views and their read-back
==================================

``make views`` writes the block's hand-off views from the signed-off
database, and ``make views-readback`` reads them back as an integrator would.
The read-back times the Liberty model at SS and FF in a top of its own, with
the port budgets and clocks of the interface, and compares each port group
with sign-off's flat timing of the same layout. It also checks the LEF
against the DEF and the planned pins.

The views and the read-back below were made by ``make views`` and
``make views-readback`` on the build of the release run (run record
``r18_release_1_0``, commit ``6ada64e``, ``final.def`` sha256
``a865467c...``). The comparison of the two parasitics sources was made
earlier, on the routed layout of run ``r13_release``, while the views were
being changed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - Content
   * - ``tme.gds``
     - 61,648,912
     - routed layout, memories as empty cells
   * - ``tme.lef``
     - 72,650
     - abstract
   * - ``tme.v``
     - 5,363,243
     - netlist without taps and fill
   * - ``tme_func.sdc``, ``tme_shift.sdc``
     - 205,149, 211,792
     - the block's constraints of each mode, against the built tree
   * - ``tme_slow.lib``, ``tme_typical.lib``, ``tme_fast.lib``
     - 1,016,231, 999,919, 1,002,421
     - functional timing model at SS, TT and FF
   * - ``tme_shift_slow.lib``, ``tme_shift_typical.lib``, ``tme_shift_fast.lib``
     - 1,037,519, 1,021,516, 1,025,323
     - scan shift timing model at SS, TT and FF
   * - ``tme_slow.spef``, ``tme_typical.spef``, ``tme_fast.spef``
     - 71,589,803 each
     - sign-off's parasitics, the same for the three corners
   * - ``cell_report.txt``, ``idle_power.txt``
     - 785, 2,658
     - excluded cells, Vt mix and idle-to-full power from sign-off

Each report is headed by the sha256 of the files it read and the commit, and
``make views`` refuses a report that does not end in PASS or that was made from
another database. Both refusals were seen on edited copies::

   views: .../cell_report.txt does not end in PASS
   views: .../cell_report.txt was not made from .../final.def as it stands

The reports gave ``cell_report: PASS`` (0 excluded instances, SLVT 1.39%) and
``idle_power: full load 8.5074 mW, idle 0.7070 mW, ratio 8.31% (limit 15%)``.

Changes to the views
--------------------

The views held the functional SDC only. The shift mode now has its SDC and a
timing model at each corner, made from constraints that drop the driving
cells, as for the functional model. A shift model is needed because the
functional one holds ``scan_mode`` low, which leaves ``scan_out`` with no arc,
and holds the resets to the synchronizers, while in shift mode ``rst_n`` and
``axi_rst_n`` are clocked inputs to most flip-flops. The shift models have
clock-to-output arcs at ``scan_out`` and setup and hold arcs at both resets.

The views extracted their own parasitics, which read 52.64 pF of wire
capacitance against sign-off's 47.69 pF and gave the vias no resistance. The
models followed that extraction, not the signed-off timing. The views now
hand on sign-off's SPEF and make the models from it. Before and after, on the
layout of ``r13_release``, the model against flat timing, over the functional
groups other than ``s_axi_in`` and the resets:

==================================  ====================  ====================
Difference model - flat (ps)        Own extraction        Sign-off's SPEF
==================================  ====================  ====================
Setup, SS                           -16.4 to -0.8         -4.0 to +0.3
Setup, FF                           -6.2 to +0.9          -3.9 to +0.2
Hold, SS                            -4.0 to +2.9          -5.9 to +0.7
Hold, FF                            -2.2 to +2.8          -3.3 to +0.6
==================================  ====================  ====================

Read-back
---------

The model is the only instance of a top whose ports carry the block's names.
The top propagates ``clk``, applies the block's drivers, loads and 5% delay
derates, and sets the port budgets of the interface against clocks of the
NIC's registers. Those clocks arrive, early and late, as the register that
sign-off's budgets count from (336.30 to 396.45 ps at SS and 181.55 to
212.22 ps at FF for ``clk``). The AXI4-Lite pins are timed from and to a
400 MHz clock with a multicycle path of two core cycles. Flat timing is a
stand-in on sign-off's netlist, SPEF, libraries and effective constraints,
because sign-off's reports give the worst path of each endpoint and not of
each input port. The stand-in gave sign-off's worst setup and hold at every
corner and mode (+94.0 and +36.6 ps at SS, +361.8 and +11.5 ps at FF in the
functional mode) and its slack at every output port::

   flat func SS: worst setup +94.0 ps, hold +36.6 ps; sign-off +94.0 ps, +36.6 ps
   flat shift SS: worst setup +6624.9 ps, hold +36.5 ps; sign-off +6625.0 ps, +36.5 ps
   flat func FF: worst setup +361.8 ps, hold +11.5 ps; sign-off +361.8 ps, +11.5 ps
   flat shift FF: worst setup +7030.9 ps, hold +11.1 ps; sign-off +7030.9 ps, +11.1 ps

===============  ======  =====================  =====================
Group            Corner  Setup model / flat     Hold model / flat
===============  ======  =====================  =====================
arr_in           SS      +198.4 / +198.3        +36.7 / +42.5
arr_in           FF      +457.1 / +457.2        +15.0 / +15.3
arr_out          SS      +564.2 / +565.5        +152.8 / +152.8
arr_out          FF      +676.5 / +677.1        +66.7 / +66.5
post_in          SS      +191.3 / +191.6        +37.6 / +36.8
post_in          FF      +389.2 / +390.0        +12.0 / +11.5
post_out         SS      +416.9 / +417.8        +152.1 / +151.6
post_out         FF      +522.2 / +522.7        +69.0 / +69.0
res_in           SS      +253.4 / +253.7        +83.5 / +89.5
res_in           FF      +465.5 / +465.6        +31.2 / +36.8
res_out          SS      +459.4 / +460.5        +112.2 / +112.2
res_out          FF      +568.3 / +568.9        +48.7 / +48.5
s_axi_in         SS      +595.1 / +631.7        +42.2 / +79.4
s_axi_in         FF      +942.5 / +961.5        +14.2 / +33.6
s_axi_out        SS      +1065.0 / +1066.4      +126.8 / +126.8
s_axi_out        FF      +1172.8 / +1173.5      +56.6 / +56.5
axi_phase        SS      +328.5 / +328.2        +139.2 / +139.6
axi_phase        FF      +469.0 / +468.8        +67.3 / +67.6
resets           SS      +413.1 / +94.0         untimed in both
resets           FF      +506.6 / +361.8        untimed in both
scan_in          SS      +330.6 / +333.8        +43.9 / +38.6
scan_in          FF      +475.1 / +477.9        +17.7 / +18.0
shift scan_in    SS      +7180.3 / +7183.5      +43.5 / +38.2
shift scan_in    FF      +7324.8 / +7327.6      +17.3 / +17.6
shift scan_out   SS      +7058.7 / +7059.9      +161.1 / +160.8
shift scan_out   FF      +7269.1 / +7269.7      +74.4 / +74.1
shift resets     SS      +6628.3 / +6624.9      +37.6 / +38.2
shift resets     FF      +7034.5 / +7030.9      +15.7 / +16.0
===============  ======  =====================  =====================

Apart from ``s_axi_in`` and the functional resets, the model lies within
-6.0 and +5.3 ps of flat timing. It is pessimistic by up to 6.0 ps in hold
at ``arr_in`` and ``res_in`` at SS, and optimistic by 5.3 ps in hold at
``scan_in`` at SS and by 3.5 ps in setup at the shift resets.

The check fails where the model reads more than 10 ps above flat timing, or
where a group is timed on one side only. ``scan_out`` is constant in the
functional mode and untimed on both sides. The full table, with every group
in shift mode, is in ``build/views-readback/readback.txt``. On the
``r13_release`` layout, with the slow model put in place of the fast one, the
check failed as it must::

   func   arr_out     FF    +386.9   +677.7   -290.8    +300.7    +65.0 +235.7 OPTIMISTIC
   view_readback: FAIL func arr_out FF hold, func post_out FF hold, ...

The model's setup and hold arcs hold the block's derates, but its
clock-to-output arcs do not. On the ``r13_release`` layout, without the top's
own 5% delay derates the outputs read 27 ps optimistic at SS in both setup
and hold, so the top applies them.

``s_axi_in`` reads 37 ps less in the model at SS and 19 ps at FF. In flat
timing the reference register and the capturing register share the AXI clock
gate and the start of its tree, which earns about 37 ps of clock
reconvergence credit at SS, and the model cannot share a clock path with the NIC's registers.
The resets are bounded in the block by ``set_max_delay -ignore_clock_latency``,
which a Liberty arc cannot carry, and the model times them as inputs clocked
by ``clk`` with the synchronizer's clock latency. The read-back does not
compare that row.

LEF
---

The abstract is 142.236 x 211.68 um, the die of the DEF. The 454 signal pins
are on the planned edges and layers (west 196 on M4, north 130 and south 128
on M5), and their directions match the netlist. The obstructions cover the
whole block on M1 to M9, and the supply pins are 24 VDD and 25 VSS straps on
M9, 1.8 um wide at a 5.6 um pitch. An edited copy (macro 0.216 um shorter,
``post_valid`` moved to the east edge, the M5 obstruction removed, VDD moved
to M8) gave six findings and failed.

Not checked
-----------

The typical models are made but not read back. The causes of the
differences of up to 6 ps listed above were not traced. The M9 obstruction also covers the supply pins, which the
router of the top must be able to reach. That was not tried at a top.
