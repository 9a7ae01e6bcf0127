Spare cells, hold ECO and memory clock leads
============================================

Release 1.2 is to be the base that a metal-only change starts from. It needs
spare cells, a hold margin that survives flat timing at the NIC, and memory
clock leads that follow their derivation again. Each run below is a full
layout of the release 1.1 netlist on one build folder, timed by
``signoff run --only slack,electrical`` where a slack is given, with the leads
read by ``make memory-lead`` on sign-off's parasitics (the CTS stage's own
report where no sign-off ran). Hold buffers are counted by
``scripts/hold_buffers.py``, ECO buffers included.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 14 14 8 6 6

   * - Run
     - Change
     - Leads set (ps)
     - Lane 0 leads (ps)
     - Lane 1 leads (ps)
     - Hold buffers
     - Setup SS
     - Hold FF
   * - s13
     - spares (R 17 um), weak buffer sizes in the lead search
     - 31.7, 62.6
     - 5.8 to 37.7
     - 52.8 to 57.4
     - 1,735
     - +180.2
     - +6.5
   * - s14
     - lead search timed coarse then fine, clock buffers covered by the spares
     - 19.7, 60.8
     - 5.3 to 18.1
     - 56.9 to 59.6
     - 1,915
     - +173.6
     - +10.4
   * - s15
     - leads from the corrected derivation, hold ECO
     - 73.7, 76.3
     - 13.3 to 71.8 (CTS)
     - 56.9 to 65.8 (CTS)
     - 1,388
     - not run
     - not run
   * - s16
     - s15 with a tap buffer beside each feeder
     - 73.7, 76.3
     - -69.3 to 42.5 (CTS)
     - 60.8 to 84.2 (CTS)
     - not run
     - not run
     - not run
   * - s17
     - s15, each candidate judged against the lane's mean as it stands
     - 73.7, 76.3
     - 47.3 to 74.6 (CTS)
     - 57.4 to 66.3 (CTS)
     - ECO stopped
     - not run
     - not run
   * - s18
     - s17 with ECO rounds
     - 73.7, 76.3
     - 51.7 to 74.2
     - 54.0 to 64.7
     - 1,401
     - +162.0
     - +9.5
   * - s19
     - leads derived on s18
     - 63.8, 80.8
     - 52.1 to 64.3
     - 58.8 to 78.5
     - 1,321
     - +178.3
     - +12.9
   * - s20
     - spares at R 16 um, leads derived on s19
     - 64.5, 82.6
     - 49.2 to 65.0 (CTS)
     - 83.3 to 91.9 (CTS)
     - not counted
     - whole sign-off stopped
     - whole sign-off stopped
   * - s21
     - s20 with the tie nets renamed
     - 64.5, 82.6
     - as s20 (CTS)
     - as s20 (CTS)
     - not counted
     - not run
     - not run
   * - s22
     - spares cover the whole free core, the release layout (``r22_release_1_2``)
     - 64.5, 82.6
     - see ``r22_release_1_2``
     -
     -
     -
     -

Slacks are in ps, the worst of both modes.

Spare cells
-----------

``flow/spares.tcl`` runs after the timing-driven global placement, the last
placement in which cells still move freely. It counts the logic cells, tie
cells included, in 2 um bins, adds the places where clock repair will put
the ten memory clock buffers (3 um outside each macro beside its clock pin),
and picks cluster centres greedily until every cell lies within
``SPARE_RADIUS`` of one (16 um). Only centres clear of the macros and their 1 um
halos by half a cluster are candidates. Each cluster is 13 RVT cells in one
row, 5.5 um wide, placed at the free row span nearest its centre and fixed
there: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``BUFx4``, one ``SDFHx1`` and two ``TIELOx1``. The
mix covers a change of a few gates and one register, with the two
inverters, NANDs and NORs for the small glue that such a change needs most.

The inputs are tied to the cluster's two tie cells and the outputs left
open. The spare flop is stitched into a scan chain ahead of its nearest
member, taking that member's scan enable and its region clock (the net of
the region root gate, or ``clk`` for the post buffer, found by climbing past
local clock gates), so it is a sink of the tree from the start. Chains take
spares up to a quota that keeps their lengths within one flop. Everything is
``dont_touch``. The flops are freed for the tree builder, which stops on a
``dont_touch`` sink, and made ``dont_touch`` again before repair.

``scripts/spare_report.py`` reports and checks them on the routed DEF. It was
seen to fail on each case in ``tests/cases/spares``: a logic cell 30 um from
any cluster, a cluster in a macro halo, a cluster without the XOR, two
clusters of different mix, a gate output connected, an input tied to another
cluster's tie cell, an unplaced spare, a flop clocked by a tie cell, a master
without LEF or SS leakage, no spares and a cut-off DEF.

Three faults came up on the way. In s13 two memory clock buffers stood more
than 20 um from every cluster (41.9 um at most), since clock repair places
them beside the macros after the spares were chosen, so their places now join
the cover.
The cover at first left out tie cells, whose LEF class is not plain core. In
s20 the whole sign-off stopped in its netlist reader, because the tie nets
had the names of their tie cells (``spare_c00_tie0``), and the nets now end
in ``_out``. With a radius of 17 um the largest distance on s19's routed
layout was 19.85 um, to a hold buffer between two memories, so the radius
went to 16 um. On s21 a clock leaf buffer that the tree builder had placed
where no logic stood was then 21.08 um from every cluster::

   largest 21.08 um: clkbuf_leaf_13__10618_ (BUFx6f_ASAP7_75t_R) at (8.26, 36.05) um, nearest cluster c38 centred at (9.13, 57.10) um
   spare_report: FAIL distance (663 spare cells in 51 clusters, largest distance 21.08 um)

The tree, clock repair and hold repair all add cells after the spares are
placed, so the cover now also counts every 2 um bin of the core outside the
macros and halos once. Any cell then lies within 16 um of a cluster centre
plus half a bin diagonal (1.4 um) plus the cluster's shift to a free row span
(at most 1.9 um). That takes 64 clusters where the cover of the logic alone
took 51.

``scripts/hold_buffers.py`` counts only instances named as hold buffers
(``hold<N>`` and the ECO's ``eco_hold_<N>``), and now also reports the spare
cells that it leaves out. On s19::

   hold_buffers: 624 spare cells, 144 of them one-input one-output, none counted
   hold_buffers: 1321 hold buffers in 839 chains

Hold ECO
--------

Flat timing at the NIC reads hold inside a block 4 to 6 ps worse than the
block alone (the sign-off command's notes on closing, section "asap7, at
20,000 cells and more"), and release 1.1 left +4.7 ps. Raising the global
route margin would add buffers at every end that its estimates misjudge.
``flow/eco_hold.tcl`` instead extracts the routed layout in place of metal
fill, repairs hold at FF only where an end is below the target, legalizes the
new and resized cells with all others locked, destroys the wires of each
touched net, routes them again incrementally and fills again
(``flow/eco_route.tcl``). It repeats up to three rounds and fails on router
DRC or antenna violations, unrouted nets, an end left below the target, or
setup lost below zero.

The stage's extraction uses the platform's rules, as sign-off does, but reads
about 10% more capacitance (53.6 against 48.5 pF in total). On release 1.1's
layout it read the worst hold at FF as +10.3 ps where sign-off read +4.7 ps,
and with sign-off's own SPEF read into the stage the same session gave
+4.66 ps, so the constraints and corners agree and the gap is the extraction.
Among the ends within 6 ps of the aim, the stage overstated sign-off's hold by
at most 7.4 ps, so the guard is 8 ps and the stage aims at 14 ps in its own
view for 6 ps in sign-off's. On release 1.1's layout that took 15 buffers and
8 resizes, rerouted 46 nets with no DRC, and sign-off's worst hold at FF went
from +4.67 to +7.30 ps in both modes, with setup unchanged. In s17 one end
ended 0.4 ps under the aim after routing (``13.60 ps``), which the stage
failed on; rounds were added, and in s18 the second round took it with one
buffer. The checks of ``flow/eco_route.tcl`` were seen to fail on a DRC report
with violations, an unreadable and a missing report, an end left below its
target and lost setup (``tests/test_eco.py``). The antenna and unrouted-net
checks need a routed design and were not given a bad input.

Memory clock leads
------------------

``make memory-lead`` derives each lane's lead as the smallest at which every
memory input keeps the 15 ps hold margin at FF with its hold buffers taken
out. Its script added the delay of the hold buffers to the slack instead of
taking it out, so an input with hold buffers counted as better than it was,
and the derived leads fell with every layout that had more buffers: 31.7 and
62.6 ps on release 1.1's layout, 19.7 and 60.8 ps on s13. With the sign
corrected, s14 gave 73.7 and 76.3 ps. Set at 19.7 ps, s14 put 678 buffers on
lane 0's memory inputs.

Two faults of the search showed once the leads went up. Hanging a memory
branch on an early tree net delays the registers below that net, and in s15
lane 0's mean moved 75 ps between passes, so the pins landed 13 to 72 ps
ahead. A tap buffer beside each feeder (s16) took that load off the tree, but
the tap then drove the long wire to the memory and the arrivals came 100 ps
late, so it was not kept. Judging each candidate against the lane's mean with
the candidate in place (s17) made the search stable. The leads then
converged: set at the values derived on s18, s19 derived 64.5 and 82.6 ps,
within 2 ps of the values set.

The spread left is the tree's. A lane's registers hang on about 100 tree
buffers, the search takes each branch from one of them or from the root gate
through one buffer, and the arrivals that those give are spaced by the tree's
levels. Where a memory needs an edge between two levels, the nearest one is
taken.

Not done
--------

* No branch of two buffers or delay cell was tried for the lead.
* The hold margin at global routing stays at 15 ps. On s14 the same
  derivation as in ``r19_hold_buffers`` gives 13 ps.
* The spare cells' leakage is the library's cell leakage, not that of the
  tied state.
