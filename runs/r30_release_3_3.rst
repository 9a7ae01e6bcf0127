Release 3.3
===========

Release 3.3 is the 1 GHz speed grade in place of release 3.2. Its RTL and
layout are release 3.2's. It changes how the functional Liberty models are
written, so that an output that registers on both ``clk`` and ``axi_clk``
launch gets the later launch in its arc. A clean clone of commit
``b470bf1`` built the layout again, byte for byte equal to release 3.2's;
the release commit is ``24c8c6f``, which adds documents but no input of the
layout. The whole sign-off with the release bars (``--release``) on the
release commit ended SIGNOFF PASS with 29 checks passed (the lock and the
record among them) and nothing open, so release 3.3 is signed off at
1.0 ns. The views' read-back, which failed on release 3.2's views, passes
in every mode and corner.

Cause
-----

Release 3.2's views' read-back (run record ``r29_release_3_2``) failed in
``func`` on the setup of ``arr_ready``, ``post_ready`` and ``res_valid``.
The read-back now also reports, for every output, the latest arrival from
the registers of each launching clock, in flat timing and in the model, and
for each output that two clocks launch the model's clock-to-output arcs as
the timer reads them (``report_edges``). Run on release 3.2's views (from a
scratch folder with the read-back's scripts as in ``cf206bd`` but for one
heading line, beside release 3.2's build), it failed on the same eight port
group and corner pairs as before and gave these latest arrivals, in ps:

.. list-table::
   :header-rows: 1

   * - Output, corner
     - Flat, from ``axi_clk``
     - Flat, from ``clk``
     - Model
   * - ``arr_ready`` SS
     - 664.6
     - 627.9
     - 628.9
   * - ``arr_ready`` TT
     - 457.0
     - 432.1
     - 432.8
   * - ``arr_ready`` FF
     - 339.1
     - 320.7
     - 321.3
   * - ``post_ready`` SS
     - 617.9
     - 597.0
     - 598.0
   * - ``post_ready`` TT
     - 431.8
     - 418.5
     - 419.3
   * - ``post_ready`` FF
     - 326.5
     - 316.4
     - 316.9
   * - ``res_valid`` SS
     - 661.4
     - 616.1
     - 617.0
   * - ``res_valid`` TT
     - 451.1
     - 420.6
     - 421.2
   * - ``res_valid`` FF
     - 331.9
     - 310.8
     - 311.1

The model gave each output the arrival of its ``clk`` registers (the port's
ready or valid register) and left out the later launch by the core reset's
closer on ``axi_clk``. The two ``rising_edge`` arcs from ``clk`` that
release 3.2's record noted are, by their values, the model's early and late
arcs of the ``clk`` launch, and the timer takes the later one in setup: at SS,
``arr_ready``'s late arc is 595.3 ps and its early arc 572.4 ps, and
595.3 ps with the 5% derate and the 3.8 ps at the ``clk`` port gives the
628.9 ps above. No arc of the model holds the ``axi_clk`` launch. The
read-back itself times the model right.

``axi_clk`` is a clock generated at the output of the AXI clock gate from
``clk``, so the model relates the arcs of both clocks to the ``clk`` pin,
and for an output that both launch the model writer keeps the arcs of
``clk`` only. Outputs that ``axi_clk`` alone launches, such as
``s_axi_rdata``, got their own arcs and read back within 1 ps. A scratch
session on release 3.2's routed database at SS showed the mend before it
was made: with ``axi_clk`` removed after the views' constraints were read,
the written model differed from the release's in the six clock-to-output
tables of the three outputs and nowhere else. A false path from ``clk`` to
the three outputs instead changed nothing, because the model writer leaves
out path exceptions with ``-to``, as its warning says.

Mend
----

``constraints/views.sdc``, which only the functional models' sessions read,
removes ``axi_clk`` after the block's constraints are read, so the
AXI4-Lite registers are timed by ``clk`` through the AXI clock gate with the
same delays, and each output's late arc holds its latest launch. The
hand-off SDC, written from ``constraints/func.sdc``, keeps ``axi_clk``. The
shift and capture models had one clock already. The stage stamps of the
layout count every SDC file, so the layout was built again; nothing in the
layout reads ``views.sdc``, and the build came out byte for byte equal.

Run
---

Clone B, a fresh clone of ``b470bf1`` at ``/var/cache/rel-3-3/main`` with an
empty build folder and the lock beside it, built the layout and ran the
steps below. ``cf206bd`` adds only the read-back's report of arrivals by
launching clock over ``b470bf1``.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Step
     - Commit
     - Result
   * - B: ``make final``
     - b470bf1
     - synthesized netlist, DEF, GDS and netlist equal to release 3.2's
       clone A (checksums below)
   * - B: ``signoff run --record -j 8``, the whole sign-off
     - b470bf1
     - SIGNOFF PASS: 28 passed, the lock among them, the record not judged
       while it is written; the 18 figures written equal those of
       ``runs/signoff.csv``, which did not change
   * - B: ``make checks``
     - cf206bd
     - every project check PASS
   * - B: ``make views``, ``make pin-check``
     - cf206bd
     - 20 view files, of which ``tme_slow.lib``, ``tme_typical.lib`` and
       ``tme_fast.lib`` differ from release 3.2's, the two reports differ
       only in their commit line, and the other 15 are equal byte for
       byte; 456 pins and 503 rectangles as in release 1.2
   * - B: ``make views-readback``
     - cf206bd
     - PASS in every mode and corner (see Views)
   * - B: ``make stuck-at``
     - cf206bd
     - the same coverage as release 3.2 (99.21% with DB, 97.16% without,
       4,804 patterns; held 97.39%), and the chain map and both STIL files
       equal to release 3.2's byte for byte (``0ea91561``, ``a29fe216``
       ports, ``8f7e5905`` held)
   * - B: ``signoff run --release -j 7``, the whole sign-off
     - 24c8c6f
     - SIGNOFF PASS: 29 passed, the lock and the record among them (20 of
       20 record items), nothing open; the release verdict
       (``runs/r30_signoff_excerpt.txt``)

Checksums in B, equal to release 3.2's in clone A::

   10acacdce2cec746345804a646d805fd3fd8b5222fec01bdbbdf3626475affd9  synth.v
   b790b0d3c98abec2f6e6e537a181cef555888b7a274643e9adfebbe12f6ff955  final.def
   a26a85fc8077c5cc21f6553a6fe025bf97d6372e5cd1dda69a93d23a4eea855d  final.gds
   a7cb2f05f6f5e2f0f90de2b3fbb69364d8890436d4f45a05c5fec2ce4296efbb  final.v

The sign-off figures, the timing by class, power, IR drop, the Vt mix and
the grading of this layout are those of run record ``r29_release_3_2``.

Views
-----

``make views-readback`` in B passed: no port group in any mode or corner is
more than 10 ps more optimistic in the model than in flat timing. Its lines
for the three outputs (setup: model, flat, difference; hold: model, flat,
difference; ps)::

   func    arr_out   SS  +248.2  +249.2  -0.9   +187.3  +187.4  -0.1
   func    arr_out   TT  +336.2  +336.9  -0.7   +122.3  +122.3  -0.0
   func    arr_out   FF  +386.7  +387.2  -0.6    +85.8   +85.8  -0.0
   func    post_out  SS  +144.9  +145.9  -1.0   +159.9  +159.7  +0.2
   func    post_out  TT  +211.2  +212.1  -0.9   +108.5  +108.4  +0.2
   func    post_out  FF  +249.3  +249.8  -0.6    +78.5   +78.4  +0.1
   func    res_out   SS  +151.5  +152.4  -0.9   +118.2  +118.5  -0.2
   func    res_out   TT  +242.2  +242.9  -0.6    +74.1   +74.2  -0.1
   func    res_out   FF  +293.9  +294.5  -0.6    +49.4   +49.5  -0.1
   shift   arr_out   SS  +7201.2 +7202.1 -0.9   +190.4  +190.5  -0.1
   shift   arr_out   TT  +7287.6 +7288.3 -0.7   +123.8  +123.8  -0.0
   shift   arr_out   FF  +7337.1 +7337.6 -0.6    +86.4   +86.4  -0.0
   shift   post_out  SS  +7247.8 +7248.8 -1.0   +162.9  +162.8  +0.2
   shift   post_out  TT  +7312.6 +7313.5 -0.9   +110.1  +109.9  +0.2
   shift   post_out  FF  +7349.7 +7350.2 -0.6    +79.1   +78.9  +0.1
   shift   res_out   SS  +7204.4 +7205.3 -0.9   +121.3  +121.5  -0.2
   shift   res_out   TT  +7293.6 +7294.3 -0.6    +75.6   +75.7  -0.1
   shift   res_out   FF  +7344.3 +7344.9 -0.6    +50.0   +50.0  -0.0
   capture arr_out   SS  +7201.2 +7202.1 -0.9   +190.4  +190.5  -0.1
   capture arr_out   TT  +7287.6 +7288.3 -0.7   +123.8  +123.8  -0.0
   capture arr_out   FF  +7337.1 +7337.6 -0.6    +86.4   +86.4  -0.0
   capture post_out  SS  +7247.8 +7248.8 -1.0   +162.9  +162.8  +0.2
   capture post_out  TT  +7312.6 +7313.5 -0.9   +110.1  +109.9  +0.2
   capture post_out  FF  +7349.7 +7350.2 -0.6    +79.1   +78.9  +0.1
   capture res_out   SS  +7204.4 +7205.3 -0.9   +121.3  +121.5  -0.2
   capture res_out   TT  +7293.6 +7294.3 -0.6    +75.6   +75.7  -0.1
   capture res_out   FF  +7344.3 +7344.9 -0.6    +50.0   +50.0  -0.0

The model's latest arrival now follows the ``axi_clk`` launch in ``func``:
``arr_ready`` 665.6, 457.7 and 339.7 ps, ``post_ready`` 618.9, 432.7 and
327.1 ps, ``res_valid`` 662.3, 451.7 and 332.4 ps at SS, TT and FF, each
within 1.0 ps above the flat figures of the table in Cause. At SS the late
arc of ``post_ready`` went from 565.9 to 581.9 ps (rise), and its early arc
stayed at 541.4 ps, because the ``clk`` launch is the earlier one. Every
other group agrees as in release 3.2, and the models stay pessimistic at the
AXI4-Lite inputs: 33.1 ps of setup and 40.3 ps of hold at SS, 17.5 and
21.3 ps at FF.

The read-back with the new report, run on release 3.2's views, failed as
its record says (``func`` arr_out at SS, TT and FF, post_out at SS and TT,
res_out at SS, TT and FF), so the check was seen to fail on views with this
fault.

Not done
--------

The views were written and read back at 1.0 ns only, as in release 3.2.
