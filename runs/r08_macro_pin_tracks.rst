Memory pins between M4 tracks
=============================

The first global route stopped before routing. The router found no access
point for 1,978 memory pins, every signal and clock pin of the eight macros.
The excerpt of its log is kept with the tools (``tools/README.rst``, section
Log excerpts).

Diagnosis
---------

The memory pins are 24 nm squares on M4 on the west edge of each macro, all
at 12 nm above a multiple of 48 nm from the macro's origin. The M4 tracks run
at a 48 nm pitch from 12 nm above the die's origin, so a pin lies on a track
only when its macro's origin is a multiple of 48 nm. The macros stand flush
with the core's north and south edges, and the core started four rows
(1.08 um) inside the die and had a height of whole rows (270 nm each). Neither
edge was on that grid.

Fix
---

``flow/floorplan.tcl`` keeps eight rows (2.16 um, 45 M4 pitches) between
core and die and rounds the core height to steps of eight rows. Both core
edges are then multiples of 48 nm from the die's origin, and so are the
memories flush with them and the meta memories aligned with their inner
edges, since 84 um and 33.6 um are whole M4 pitches too.

Result
------

==================================  ===================  =====================
Figure                              Before               After
==================================  ===================  =====================
Memory pins without access          1,978                0
Global route                        stopped              done, no overflow
Tightest global-route area          n/a                  85% of capacity
Core height                         207.090 um           207.360 um
Core to die margin                  1.08 um              2.16 um
==================================  ===================  =====================

The taller core moves the outline from 1.500 to 1.504 height to width,
inside the floorplan check's 2% tolerance.
