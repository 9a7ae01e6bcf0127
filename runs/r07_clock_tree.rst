Clock tree with root gates at the clock entry
=============================================

The clock enters on the south edge at 30% of the die's width. Before the
tree is built, ``flow/clock_entry.tcl`` lines up the six region root gates
(``u_clock_reset.u_gate_*``) and the AXI clock gate in the second row above
it, and takes the ten memory clock pins off the clock net. The tree is then
built from RVT buffers only (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``,
root ``BUFx12``) with a 30 ps skew bound, and clock wires are estimated on
M5. ``flow/clock_repair.tcl`` hangs each memory clock pin on the net of its
lane's tree that brings the edge closest to 60 ps ahead of the lane's
registers, reads the flow's constraints again with ``::clock_tree_built``
set, repairs setup and hold (15 ps hold margin at both corners), and gives
the trunk from the clock entry to the root gates double width and spacing.

First tree
----------

The first tree left the root gates beside their regions: the tree builder
moved ``u_gate_lane0`` from the clock entry to (54.4, 143.9) um, so the long
wires between the entry and the regions stayed in front of the gates and
would toggle at idle. The gates are now marked ``FIRM`` and dont_touch once
placed, and stay at the entry.

The first timing after the tree read -130.7 ps at the slow corner. The
worst paths ran from ``scan_mode`` to ``scan_out[*]`` (port to port, with
600 ps input and 600 ps output budgets in a 1,250 ps cycle) and from
``rst_n`` through the test-mode reset bypass to the wildcard entries
(-47 ps against the 1,250 ps bound). Both are test paths that the flow's
constraints timed at the functional period. ``scan_mode`` is static in both
sign-off modes, so ``constraints/flow.sdc`` now holds it low, while
``scan_en`` stays free so that shift paths still get hold repair.

Result
------

Figures of the final layout (9,718 flops, 5,215 um2 synthesized), from the
tree step's report and ``4_cts_clock.rpt``:

=========================================  ==================  ==================
Figure                                     First tree          Now
=========================================  ==================  ==================
Root gates at the clock entry              0 of 7              7 of 7
Clock buffers                              468                 429
Latency at the registers, slow, estimate   365 to 384 ps       377 to 396 ps
Skew of the tree                           18.8 ps             19.4 ps
Largest slew at a register                 39.7 ps             45.8 ps
Worst setup slack after the tree, SS       -130.7 ps           +49.2 ps
Worst hold slack after the tree, SS / FF   -5.8 / -0.5 ps      +23.8 / +7.0 ps
Hold buffers                               4,706               4,088
Memory clock pins ahead of their lane      -18 to 34 ps        17 to 64 ps
=========================================  ==================  ==================

The memory clock pins of lane 1 are 51 to 64 ps ahead of the lane's
registers. In lane 0 the two key memories in the north-east corner are only
17 and 28 ps ahead, and the entry memory 39 ps, because no net of that lane's
tree near them has an earlier edge. A buffer of their own would be needed
for the full 60 ps. Hold at their inputs is met at every corner all the same.

Most hold buffers sit on scan paths (``SI`` pins), which the flow times at
the functional period with ``scan_en`` free.

The first layout with this tree had no global-route overflow (the tightest
area at 86% of capacity), +25.2 ps of setup slack at the slow corner and
+15.0 ps of hold slack at the fast one, so it went on to detailed routing.
The final layout, with the denser supply grid of run record
``r10_first_signoff``, reads +74.7 ps and +15.0 ps at global route, with the
tightest area at 89%.

Correction
----------

The memory clock leads in the table above were computed before the memories
were hung on the tree and are too small. Run record ``r14_memory_clock_lead``
gives the leads on the routed layout and the buffers that now set them.
