Outline sized from the placed area
==================================

Run ``r04_placed_timing`` sized the core at 54% of the synthesized cell and
macro area, and the detail-placed design then read 57.6%. Scan flops, the
buffers of timing repair and the taps come after synthesis and had no room
in the outline.

Growth factor
-------------

On the same netlist the detail-placed cells and taps covered 5,827 um2
(5,683 um2 of cells and 144 um2 of taps) against 4,736 um2 synthesized, a
factor of 1.23. ``flow/floorplan.tcl`` multiplies the synthesized cell area
by that factor and sizes the core at 54% of the result plus the macros,
still 3:2 with the long side vertical.

The RTL then moved to a wildcard depth of 24 (run record
``r05_wildcard_depth``), 5,215 um2 synthesized. The same factor held for it:
6,372 um2 of cells and taps at detailed placement is 1.22 times the
synthesized area.

The height now comes in steps of eight rows and the core starts eight rows
inside the die (run record ``r08_macro_pin_tracks``), so the height is rounded
to the nearest 2.16 um.

Result
------

``make check-floorplan`` on the detail-placed DEF, whose utilization counts
taps as sign-off does and now allows 53 to 55%::

   PASS  outline: core 137.92 x 207.36 um, height/width 1.504, target 1.5
   PASS  utilization: 53.7% (40073 placed cells and 5439 taps of 6372 um2, macros 8989 um2), allowed 53 to 55%

==========================================  =====================  =====================
Figure                                      Before                 After
==========================================  =====================  =====================
Synthesized cell area                       4,736 um2              5,215 um2
Core                                        130.194 x 195.480 um   137.916 x 207.360 um
Placed utilization, cells and macros        57.6%                  53.2%
Placed utilization, cells, taps and macros  58.2%                  53.7%
==========================================  =====================  =====================

The clock tree and hold repair add about 9% of cell area after placement
(6,213 to 6,781 um2 without taps), so sign-off reads 55.7% on the routed
layout (run record ``r10_first_signoff``).
