CI flow and equivalence
=======================

``make ci-flow`` runs the layout through global placement, checks the result,
and proves the netlist of global placement equal to the RTL.

First proof
-----------

The first proof of the placed netlist failed. It found a difference at the
address pins of ``u_bank0.u_key_ram0.u_macro`` and 1,197 registers without a
partner, most of them clock gates of the netlist. The excerpt of its log is
kept with the tools (``tools/README.rst``, section Log excerpts).

Two causes were found. The RTL of ``bank_lane`` had changed between the
synthesis and the reference of the RTL, so the two described different
designs. A proof of the synthesized netlist against a reference of the same
RTL passed. Besides, synthesis turns register enables into
``ICGx1_ASAP7_75t_R`` gates, and its hints ask the proof to read library
clock gates as enables, which the job did not yet do.

Fix
---

The job reads library clock gates as enables. The reference and the netlist
both depend on the RTL files in the make rules, so one make call builds them
from the same sources.

Result
------

=======================================  ===============  ===============
Step                                     Before           After
=======================================  ===============  ===============
Constraint queries that match nothing    0                0
Unconstrained endpoints                  0                0
Macros placed legally                    8 of 8           8 of 8
Supply pins connected, grids whole       passes           passes
Equivalence with the RTL                 NOT-EQUIVALENT   EQUIVALENT
=======================================  ===============  ===============

The proof holds ``scan_en`` at 0, leaves ``scan_out`` out of both designs and
does not look for glitches on clocks and resets, because the design has two
clocks. The scan path itself is therefore not checked by it. It took 14 s of
a 1,200 s budget.

Checks on bad inputs
--------------------

The checks were each run once on inputs kept under ``tests/cases``.

``make ci-checks CHECK_SDC=tests/cases/flow/clocks_only.sdc`` reads clocks
without port budgets and an exception on a port that does not exist::

   check: get_ports matches nothing for result_valid
   check: FAIL 1 constraint queries match nothing
   check: FAIL 10408 unconstrained endpoints
   check: 2 failures

``scripts/check_floorplan.py --def tests/cases/floorplan/misplaced.def
--settings tests/cases/floorplan/config.mk`` reads a floorplan with a flipped
meta memory, a crowded channel, an arrival pin on the north edge, a supply pin
on M8, a plain flip-flop and one short scan chain, and settings that let the
router onto M9. It fails 11 checks and exits 1.
