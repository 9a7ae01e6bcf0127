Tag-matching engine integration
===============================

The tag-matching engine (``tme``) is one hard macro that you place once for
each NIC port, so twice in the NIC. Both copies are the same GDS and the same
views. The behaviour at the ports and registers is given in the Tag-matching
engine interface document, and the design in the Tag-matching engine
specification.

Placement
---------

The die is 142.236 x 211.680 um (30,108 um2), a 3:2 rectangle with the long
side vertical. It holds a core of 137.916 x 207.360 um with a 2.16 um margin on
every side. Place each copy so that its west edge faces the receive parser and
the receive DMA, and its north edge faces the host command engine. The arrival
port is timed for a parser that abuts the macro, while the post port allows for
a command engine across the die.

Each interface keeps its pins near its logic. The reserved bits that the engine
never reads sit at the ends of their edge. Positions are pin centres from the
die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - arrival (``arr_valid``, ``arr_data[127:0]``, ``arr_ready``) and result
       (``res_valid``, ``res_data[63:0]``, ``res_ready``)
     - M4
     - y = 59.1 to 147.0, with ``arr_data[127:96]`` at y = 0.8 to 2.5 and
       208.4 to 210.8
   * - north
     - post (``post_valid``, ``post_data[127:0]``, ``post_ready``)
     - M5
     - x = 17.6 to 31.6, with ``post_data[127:82]`` at x = 0.8 to 1.3 and
       136.5 to 141.4
   * - south
     - AXI4-Lite ``s_axi_*``, ``rst_n``, ``axi_rst_n``, ``axi_phase``
     - M5
     - x = 25.1 to 37.8, with the unread address bits 1:0 and ``wstrb`` at the
       two ends
   * - south
     - ``clk``, ``scan_mode``, ``scan_en``
     - M5
     - x = 42.684, 51.1 and 60.6
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - in pairs between x = 12.5 and 130.3, near the ends of their chains

The exact pin shapes are in the LEF.

A mirrored placement (MY) puts the arrival and result pins on the east edge.
You can use it for the second copy if its parser sits to the east, provided
that your power straps still land on the block's M9 supply pins.

The block routes signals on M2 to M7 and uses M8 and M9 for its power grid,
so route no NIC signal across it.

Clocks
------

Drive ``clk`` with the NIC core clock at 800 MHz. The AXI4-Lite clock
``axi_clk`` is made inside the macro by gating ``clk``, so the macro has no AXI
clock pin. Instead you drive ``axi_phase``, which must be high in each core
cycle that ends with a rising edge of the NIC's 400 MHz clock and low in the
others. Generate it from a flip-flop on ``clk`` that toggles in step with that
clock. It is sampled on ``clk`` with a 0.60 ns input delay.

Your AXI4-Lite master runs on the NIC's 400 MHz clock, which must be divided
from the core clock and in phase with ``axi_clk``. The block's own constraints
time the AXI4-Lite port to ``axi_clk`` with 1.2 ns input and output delays. In
the block's Liberty those pins are timed against ``clk``, because ``axi_clk``
does not reach the boundary. At the NIC level, paths between your 400 MHz
registers and the ``s_axi_*`` pins therefore need a two-cycle multicycle path
on ``clk`` (setup 2, hold 1), because the block samples and launches them only
at every other edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay at the pins (ns)
   * - arrival
     - ``clk``
     - 0.45
   * - post
     - ``clk``
     - 0.60
   * - result
     - ``clk``
     - 0.55
   * - AXI4-Lite
     - ``axi_clk`` (``clk`` at the boundary, see above)
     - 1.2
   * - ``axi_phase`` and other inputs
     - ``clk``
     - 0.60
   * - scan ports in shift mode (``clk`` at 10 ns)
     - ``clk``
     - 2.5

Every port is registered inside the block, and the registers of each port
interface sit on one branch of the block's clock tree. The mean clock arrival
at the port registers is 368 ps at SS, 259 ps at TT and 198 ps at FF, and the
Liberty views include it.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI4-Lite) are active low and may be
asserted at any time. They are synchronized inside, so you need no reset
synchronizer of your own. Keep each low for at least four cycles of its clock.
After ``rst_n`` rises the engine clears its meta memories for about 140 cycles.
You can drive traffic from the first cycle after either reset ends. It is
accepted once the port's ready rises. Each reset can be used alone:

* A core reset clears all matching state and the registers, and the ports
  stay not ready until the walk ends. The AXI4-Lite port accepts nothing
  meanwhile, but answers an access it had already taken.
* An AXI reset clears only the AXI4-Lite protocol state, and the engine keeps
  matching.

In ``scan_mode`` the internal resets follow ``rst_n`` and ``axi_rst_n``
directly, so your test controller drives them.

Test
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
shifted at 100 MHz with ``scan_en`` and ``scan_mode`` high. Hold both low in
functional operation, where every ``scan_out`` reads 0. The scan flip-flops
have an inverted output only, so a chain of odd length returns its input
inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Output
   * - 0 to 5
     - 1,215
     - inverted
   * - 6, 7
     - 1,214
     - not inverted

Power and IR drop
-----------------

The block takes its supplies on vertical M9 straps, 1.8 um wide on a 5.6 um
pitch, with VDD and VSS alternating. Its static IR drop is held to 2% of the
supply on each rail (12.6 mV at 0.63 V), measured from those pins. At sign-off
the block uses 1.69% on VDD (10.6 mV) and 1.54% on VSS (9.7 mV). That figure
assumes that your grid feeds each rail from bumps on a 50 um grid, the two
rails offset by 25 um in both directions, each bump reaching the three M9
straps of its rail under it. The drop of your grid down to the pins adds to
the block's, so your level owns the rest of the chip's budget. If the chip
holds the 5% that sign-off allows, you have 3% of the supply (18.9 mV) down to
each copy's M9 pins.

Each copy draws 59.97 mW at SS under full load, of which the eight memory
macros take 52.28 mW. Idle standard-cell power is 8.01% of full load, against
a limit of 15%. The memories and most of the clock tree are gated off when no
operation is in flight.

Hand-off views
--------------

``make views`` builds these views from the routed database of the block, under
``build/tme/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tme.gds``
     - routed layout
   * - ``tme.lef``
     - abstract with pins, obstructions and the M9 supply pins
   * - ``tme_slow.lib``, ``tme_typical.lib``, ``tme_fast.lib``
     - one timing model for each corner: SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``tme.v``
     - Verilog of the routed block with the scan chains stitched, without
       taps and fill
   * - ``tme_slow.spef``, ``tme_typical.spef``, ``tme_fast.spef``
     - parasitics of the routed block
   * - ``tme.sdc``
     - the block's constraints for the ``func`` mode, against the built tree

The memory macros are empty cells in the GDS, because the kit has no layout
for ``fakeram_256x128`` and ``fakeregfile_128x64``. Merge their own layout at
the chip level. The three SPEF files come from one extraction rule set, since
the kit has only one, so they differ only in rounding. The ``shift`` mode has
no SDC view, and its constraints are kept with the block's sources.

Each Liberty view is written from one corner alone, from constraints with
port loads but without the port driving cells, so that it carries no slow
clock-to-output at the fast corner and no driver delay twice. The Liberty model
leaves out paths inside the block. For flat timing of the NIC, read the netlist
with the SPEF of the matching corner under each instance path.

What is estimated
-----------------

* The memory macros have a typical timing view only, used at every corner.
  Every figure through them, in the block's sign-off and in the Liberty views,
  is an estimate with a 10% derate.
* The power of each memory macro is its Liberty figure plus an assumed 4 mW.
  The block's power and IR drop are therefore estimates.
* The IR drop holds only for the bump positions given above.
* The simulation model of the register-file macro is the project's own.
* Power comes from a simulation without delays, so glitches are not counted.
