Tag-matching engine integration
===============================

The tag-matching engine (``tme``) is one hard macro that you place once for
each NIC port, so twice in the NIC. Both copies are the same GDS and the same
views. The behaviour at the ports and registers is given in the Tag-matching
engine interface document, and the design in the Tag-matching engine
specification.

Placement
---------

The core is about 138 x 207 um, a 3:2 rectangle with the long side vertical.
The final outline is fixed at RTL freeze and given by the LEF. Place each copy
so that its west edge faces the receive parser and the receive DMA, and its
north edge faces the host command engine. The arrival port is timed for a
parser that abuts the macro, while the post port allows for a command engine
across the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - arrival (``arr_valid``, ``arr_data[127:0]``, ``arr_ready``) and result
       (``res_valid``, ``res_data[63:0]``, ``res_ready``)
     - M4
   * - north
     - post (``post_valid``, ``post_data[127:0]``, ``post_ready``)
     - M5
   * - south
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``, AXI4-Lite
       ``s_axi_*``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - M5

The exact pin positions are in the LEF.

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
interface sit on one branch of the block's clock tree.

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

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of
about 1,100 flip-flops each, shifted at 100 MHz with ``scan_en`` high. Hold
``scan_en`` and ``scan_mode`` low in functional operation.

Power and IR drop
-----------------

The block takes its supplies on M9. Its static IR drop is held to 2% of the
supply on each rail (12.6 mV at 0.63 V), measured from those pins. The drop of
your grid down to the pins adds to it, so your level owns the rest of the
chip's budget. If the chip holds the 5% that sign-off allows, you have 3% of
the supply (18.9 mV) down to each copy's M9 pins. Each copy's eight memory
macros are assumed at 4 mW each, 32 mW in all, which is most of the block's
load.

Idle standard-cell power is held to 15% of full load. The memories and most of
the clock tree are gated off when no operation is in flight.

Hand-off views
--------------

The Makefile builds these views from the routed database of the block:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed layout, with the memory macros merged in
   * - LEF
     - abstract with pins, obstructions and M9 supply pins
   * - Liberty
     - one timing model for each corner: SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - netlist
     - Verilog of the routed block, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block for each corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

Each Liberty view is written from one corner alone, from constraints without
the port driving cells, so that it carries no slow clock-to-output at the fast
corner and no driver delay twice. The Liberty model leaves out paths inside
the block. For flat timing of the NIC, read the netlist with the SPEF of the
matching corner under each instance path.

What is estimated
-----------------

* The memory macros have a typical timing view only. Every figure through them,
  in the block's sign-off and in the Liberty views, is an estimate with a 10%
  derate.
* The power of each memory macro is assumed at 4 mW.
* The simulation model of the register-file macro is the project's own.
* The standard-cell area, instance count and idle power are estimates until the
  first placed netlist and the workload simulation replace them.
