Excluded inverters from the floorplan repair
============================================

The synthesized netlist held no excluded cell, but the placed design held
581 fractional-drive inverters (``INVxp33`` and ``INVxp67``), which the
specification excludes.

Diagnosis
---------

Exporting each stage showed where they appeared:

=================  ====================
Stage              ``INVxp*`` instances
=================  ====================
``1_synth``        0
``2_1_floorplan``  581
``3_2_place_iop``  581
=================  ====================

The floorplan step of the flow runs a setup repair before any later step
sets the don't-use list. The list reaches global placement, resizing, the
clock tree and global routing, but not the floorplan.

Fix
---

``flow/floorplan.tcl`` runs ``set_dont_use`` with the flow's
``DONT_USE_CELLS`` before that repair. The list is the excluded-cell patterns,
``DFFHQx4`` (no scan twin) and the LVT flip-flops, scan flip-flops and clock
gates.

Result
------

After the fix, ``2_1_floorplan`` holds no ``INVxp`` cell, and the cell report
on the detail-placed DEF reads::

   excluded instances       0 (must be 0)  ok
   SLVT share               0.94 % (at most 25 %)  ok
   SLVT flops and clock cells 0 (must be 0)  ok

The clock tree, hold repair and routing have not been run, so their cells are
not covered yet.
