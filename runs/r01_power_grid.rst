Power grid joins M6 to M8
=========================

The first floorplans, on a netlist of the planned size with the eight memories in place, stopped in the grid step.

Failure
-------

With a separate macro grid that carried its own M5 and M6 straps over the
memories, the grid generator could not close the gaps between the macro grids
and the core grid::

   [WARNING PDN-0178] Remaining channel (66.0740, 1.0710) - (80.0220, 82.4490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

With the core grid's M5 and M6 straps running over the memories, and the
macro grid reduced to the M4 to M5 connection, the step still failed. Every
cell and memory pin lay in one part that was cut off from the block pins on
M9::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 4906 cell and 8 block pins.

Diagnosis
---------

M6 and M8 both run horizontally on ASAP7, so ``add_pdn_connect -layers {M6 M8}``
finds no crossing and places no via. Connecting M5 straight to M8 instead
joined VSS only. The stacked vias of VDD landed on the M6 straps of VSS under
the 1.6 um M8 straps, so the generator dropped them.

Fix
---

Sparse vertical M7 straps (0.544 um wide, 21.6 um pitch) now join M6 to M8.
The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
which keep V6 and V8 spacing legal. The memories keep a macro grid with only
the M4 to M5 connection, and the core grid's M5 and M6 straps run over them.

Result
------

==============================  ====================  ====================
Figure                          Before                After
==============================  ====================  ====================
Grid step                       PDN-0179, then cut    passes
check_power_grid, VDD           fails (PSM-0069)      all shapes connected
check_power_grid, VSS           all shapes connected  all shapes connected
VDD straps, M5/M6/M7/M8/M9      24/36/0/9/6           24/36/6/9/6
==============================  ====================  ====================

Static IR drop was not analysed in this run.
