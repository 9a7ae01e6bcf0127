Tag-matching engine integration
===============================

The tag-matching engine (``tme``) is one hard macro that you place once for
each NIC port, so twice in the NIC. Both copies are the same GDS and the same
views. The behaviour at the ports and registers is given in the Tag-matching
engine interface document, and the design in the Tag-matching engine
specification.

Release 3.3, the 1 GHz speed grade
----------------------------------

Release 3.3 is the engine's 1 GHz speed grade, laid out to close with
``clk`` at 1.0 ns, in place of release 3.2. It keeps release 2.1's function at
every port cycle for cycle outside the reset cycles, its register map and
``ID`` (0x544D0003), and its outline, pins, M9 supply pins and memory
placement. In the reset cycles its core reset keeps step with ``axi_clk``,
and its ports close from the first edge of each synchronized reset (see
Resets). The README and its run record state whether it is signed off. A
release 3.3 part also runs at 800 MHz, so it can take the place of release
2.1, which stays the 800 MHz release. Because ``ID`` is the same, firmware
cannot tell the grades apart from the registers. If you integrate release
2.1, this is what changes:

* Clocks: at 1 GHz ``axi_clk`` runs at 500 MHz, so your AXI4-Lite master runs
  on a 500 MHz control clock made from the core clock's source (see Clocks).
  This is the grade's one change of clocking. At 800 MHz nothing changes.
* Resets: the core reset asserts and ends at ``axi_clk`` edges, and no port
  takes a transfer from the first edge of its synchronized reset, so none
  takes one at an edge at which the logic behind it is in reset (see
  Resets). Keep ``axi_phase`` toggling while either reset is low.
* Take anew: the GDS, the netlist, the SPEF, the Liberty models, the SDC
  files, the STIL patterns and the chain map, because the layout is new.
* Keep: the outline, 142.236 x 211.680 um, every pin's name, layer and
  rectangle, and the M9 supply straps (``make pin-check`` against release
  1.2's pins).
* Supply: each copy draws more current at 1 GHz (see Supply current below).

If you integrate release 3.2, take the functional Liberty models
(``tme_slow.lib``, ``tme_typical.lib`` and ``tme_fast.lib``) anew. Release
3.2's give ``arr_ready``, ``post_ready`` and ``res_valid`` up to 43.6 ps more
setup slack at SS than the block has. Every other file of the views, the
layout and the STIL patterns are release 3.2's, byte for byte.

If you integrate release 3.1, only the reset cycles of a core reset change:
the core reset asserts and ends at ``axi_clk`` edges, so the arrival, post
and result ports close from the third or the fourth ``clk`` edge after
``rst_n`` falls and the AXI4-Lite port from the fourth or the fifth, by the
phase of ``axi_clk`` (see Resets). Take the layout's files anew as above.

The port budgets outside the block are the same at both clocks (see Port
budgets). ``axi_clk`` follows the core clock:

.. list-table::
   :header-rows: 1

   * - Core clock
     - ``axi_clk`` and your AXI4-Lite clock
   * - 800 MHz (1.25 ns)
     - 400 MHz (2.5 ns)
   * - 1 GHz (1.0 ns)
     - 500 MHz (2.0 ns)

Supply current
~~~~~~~~~~~~~~

The block's supply current rises with the clock, because standard-cell
dynamic power does and a memory draws about a quarter more at 1 GHz. The
table gives one copy's power at SS under full load (the workload's saturated
window) in the project's IR run on release 3.2's layout, which release 3.3
keeps, and the current that it draws from your grid at the SS supply of
0.63 V. Your grid feeds two copies. The memories' share rests on their
typical-only model and an assumed extra power for each memory, so every
figure is an estimate (run record ``r29_release_3_2``).

.. list-table::
   :header-rows: 1

   * - Core clock
     - Extra power for each memory
     - Power of one copy (mW)
     - Current of one copy (mA)
   * - 800 MHz
     - 4 mW
     - 64.4
     - 102
   * - 800 MHz
     - 5 mW
     - 72.4
     - 115
   * - 1 GHz
     - 4 mW
     - 72.2
     - 115
   * - 1 GHz
     - 5 mW
     - 80.2
     - 127

Sign-off's own power figure, averaged over the whole workload run at 1 GHz
with 4 mW for each memory, is 68.39 mW.

Views
~~~~~

``make views`` writes the functional Liberty models from
``constraints/views.sdc`` and ``tme_func.sdc`` from ``constraints/func.sdc``.
Both take the core clock at 1.0 ns, so the views of release 3.3 are those of
the 1 GHz grade. For a NIC that runs release 3.3 at 800 MHz, the same views
are written at 1.25 ns by setting ``::clk_period`` to 1250 in each session
before the constraints are read. The layout is the same, and the constraints
differ only in the clock periods.

Release 2.1
-----------

Release 2.1 adds a memory built-in self-test that your firmware starts over
the AXI4-Lite port (section Memory self-test), and is a new layout of every
layer in release 2.0's outline, pins, power grid and memory placement. With
the self-test never started the function at the arrival, post, result and
scan ports is release 2.0's. The register map gains the self-test's bits and
registers, and ``ID`` reads 0x544D0003. If you integrate release 2.0, this is
what changes:

* Take anew: the GDS, the netlist, the SPEF, the Liberty models, the SDC
  files, the STIL patterns and the chain map. The shift mode's models and
  constraints now time ``scan_en`` from its port within the 2.5 ns budget,
  so your test logic that drives ``scan_en`` can be timed against them.
* Keep: the outline, 142.236 x 211.680 um, and every pin's name, layer and
  rectangle (``make pin-check`` against release 1.2's pins).
* Firmware: ``CONTROL`` bit 2, ``STATUS`` bit 4, ``ERROR`` bit 7,
  ``SELF_TEST`` at 0x01C and ``SELF_TEST_FAIL`` at 0x02C are new. Reads of
  0x01C and 0x02C no longer return SLVERR. While a self-test runs,
  ``STATUS`` does not show the engine idle and a ``RELEASE`` write is
  refused with ``ERROR`` bit 3, so a hold recovery waits for the run.
* Test: the stuck-at coverage counts the faults that the self-test run
  detects (section Test).

Release 2.0
-----------

Release 2.0 is a new layout of every layer, in release 1.2's outline and
with release 1.2's pins. It adds a test collar at each memory, a chain-test
rule in the grader and a third sign-off mode, ``capture``, so that the
stuck-at test reaches the memories' logic and the capture cycle is timed. The
function with ``scan_mode`` low is release 1.3's, the register map and the
interface are unchanged, and ``ID`` still reads 0x544D0002. If you already
integrate release 1.3 or 1.4, this is what changes:

* Take anew: the GDS, the netlist, the SPEF, the Liberty models (now also for
  the ``capture`` mode), the SDC files (now also ``tme_capture.sdc``), the
  STIL patterns and the chain map. The base layers, the cells and the clock
  tree are new, so no mask of release 1.2 to 1.4 serves.
* Keep: the outline, 142.236 x 211.680 um, and every pin's name, layer and
  rectangle. ``make pin-check`` compares the abstract's pins with release
  1.2's, so your placement of the two macros and your routing to them stay.
* Test: the memories' read data and inputs now take part in the stuck-at
  test (section Test). The memories themselves had no test access in this
  release; release 2.1 adds the memory self-test.

Release 1.4
-----------

Release 1.4 is release 1.3's RTL and layout, byte for byte, so every view of
release 1.3 serves unchanged. It adds the stuck-at test: the protocol in the
Tag-matching engine interface, section Scan test, and the STIL patterns, the
chain map and the coverage under Test below.

Release 1.3
-----------

Release 1.3 changes the registers and is release 1.2's layout changed in
metal only. If you already integrate release 1.2, this is what changes:

* Registers: ``ERROR`` bit 5 is set when a full bin returns a post and bit 6
  when a full wildcard list does, with the same sticky R/W1C rules as bits 0
  to 4. ``ID`` reads 0x544D0002, the revision in bits 15:0. Firmware that
  masks ``ERROR`` to bits 4:0 sees no change. The Tag-matching engine
  interface, sections Posts, Registers and Changes by release, gives the
  rules.
* Layout: the GDS differs from release 1.2's only on M1 to M7 and the vias V1
  to V6. Every cell, the base layers, the pins, their order, the outline, the
  clock tree and V7 to M9 are the same (sign-off's ``[frozen]`` check, run
  record ``r23_release_1_3``). Masks below M1, and those of V7 and above,
  made for release 1.2 serve.
* Views: the LEF and both SDC files are the same as release 1.2's. Take the
  netlist, the SPEF and the Liberty models from release 1.3's views, because
  the netlist carries the new registers in spare flip-flops and 35 spares are
  now in use. The Liberty models differ from release 1.2's only in the last
  digits of some tables.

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
die's lower left corner in R0.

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

Orientation
~~~~~~~~~~~

You can place a copy in R0, MY, MX or R180. In all four the M4 pins stay on a
vertical edge and the M5 pins on a horizontal one, so each pin still faces
along its layer's preferred direction, and the M9 supply straps stay vertical.
MY puts the arrival and result pins on the east edge, for a copy whose parser
sits to the east. MX exchanges the north and south edges, so the post pins
face south and the AXI4-Lite, clock and test pins face north. R180 does both.
R90, R270 and the mirrored quarter turns are not allowed, because they would
turn the M9 straps and every pin across its layer's direction.

Every pin centre lies 12 nm above a multiple of 48 nm along its edge, in the
block's own coordinates. An R0 copy placed on a multiple of 48 nm therefore
puts its pins on M4 and M5 tracks with the same 12 nm offset as the block's
own. A mirrored copy must be shifted to keep them there. For MY its origin goes
to 12 nm above a multiple of 48 nm in x, and for MX to 24 nm above one in y.
R180 takes both shifts.

Spacing and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block needs no halo of its own, because the 2.16 um margin between core
and die holds no cell, rail or supply strap. The east edge (in R0) carries no
pin. In the released layout (run record ``r22_release_1_2``) no cell comes within
2.16 um of it, and no signal wire within 8.3 um. The two copies can
therefore abut along their east edges, an R0 copy with an MY copy to its east,
each with its arrival and result pins facing its own parser. Another block can
abut the east edge in the same way. In front of the three pin edges, leave your
router room for the wires to 196 pins on the west edge, 130 on the north and
128 on the south.

The block routes signals on M2 to M7 and covers M8 and M9 with its power grid,
and the LEF obstructs M1 to M9 over the whole outline. Route no NIC wire across
the block. The only connection from above is the supply, from your bumps onto
the block's M9 straps.

Power and IR drop
-----------------

The block's supply pins are vertical M9 straps, 1.8 um wide, which run from
y = 2.15 to 209.53 um. Each rail has a strap every 5.6 um, with the first VSS
strap at x = 2.26 um and the first VDD strap at x = 5.06 um (left edges), so
the two rails alternate every 2.8 um. VDD has 24 straps and VSS 25.

The block's IR figure assumes that the NIC feeds each rail from bumps on a
50 um grid, the VSS bumps offset from the VDD bumps by 25 um in both
directions. Each bump feeds the three straps of its rail under its 16 um pad,
at three points 6 um apart on each strap. Over one copy in R0 this gives the
feed points below, from the die's lower left corner. For a mirrored copy they
are mirrored with it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Straps fed, centre x (um)
     - Points on each strap, y (um)
     - Feed points
   * - VDD
     - 12
     - 5.96, 11.56, 17.16, and the same plus 50.4 and 100.8
     - 6.5, 12.5, 18.5, and the same plus 50, 100 and 150
     - 108
   * - VSS
     - 8
     - 31.16, 36.76, 42.36, and the same plus 50.4
     - 31.5, 37.5, 43.5, and the same plus 50, 100 and 150
     - 72

The block's static IR drop is limited to 2% of the supply on each rail
(12.6 mV at 0.63 V), measured from its M9 pins. The drop of your grid down to
the pins adds to it, so your level owns the rest of the chip's budget. If the
chip holds the 5% that sign-off allows, you have 3% of the supply down to each
copy's pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's limit
     - Block at sign-off
     - Left to the NIC
   * - VDD
     - 2% (12.6 mV)
     - 1.68% (10.6 mV)
     - 3% (18.9 mV)
   * - VSS
     - 2% (12.6 mV)
     - 1.54% (9.7 mV)
     - 3% (18.9 mV)

The sign-off figures are static, at SS, from run record
``r22_release_1_2``. Plan your grid on the 2% limit rather than on the
measured drop, because the drop rests on an estimate of the memories' power.

At 800 MHz each copy draws 59.99 mW at SS under full load, of which the
eight memory macros take 52.28 mW. Idle standard-cell power is 8.77% of full
load, against a limit of 15% (both run record ``r22_release_1_2``). The memories and
most of the clock tree are gated off when no operation is in flight.

Clocks
------

Drive ``clk`` with the NIC core clock, at 800 MHz or, for release 3.3, at
1 GHz. The AXI4-Lite clock ``axi_clk`` is made inside the macro by gating
``clk``, so the macro has no AXI clock pin. Instead you drive ``axi_phase``,
which must be high in each core cycle that ends with a rising edge of your
AXI4-Lite clock and low in the others. ``axi_phase`` goes straight to the
enable of the AXI clock gate at the clock entry, with no register in between.
Generate it from a flip-flop on ``clk`` that toggles in step with your
AXI4-Lite clock, and never from logic that can glitch. It has an input budget
of 0.60 ns on ``clk`` (see Port budgets).

Your AXI4-Lite master runs at half the core clock, on the NIC's 400 MHz
control clock with an 800 MHz core clock and on a 500 MHz one with a 1 GHz
core clock. A 400 MHz clock lasts 2.5 cycles of a 1 GHz core clock, which no
``axi_phase`` pattern gives, so at 1 GHz make the 500 MHz clock from the core
clock's source. In both cases it must be divided by two from the core clock
and in phase with ``axi_clk``.

The block's own constraints time the AXI4-Lite port to ``axi_clk`` with
1.2 ns input and output delays. The Liberty model has no ``axi_clk``, because that clock does
not reach the boundary. It times every ``s_axi_*`` pin against ``clk``, with
setup and hold arcs at the inputs and clock-to-output arcs at the outputs,
and these arcs include the delay through the AXI clock gate and its tree.
``axi_phase`` has setup and hold arcs to ``clk``, since it is the gate's
enable. At the NIC level, constrain the paths between your AXI4-Lite
registers and the ``s_axi_*`` pins as follows:

* Define your AXI4-Lite clock as a clock generated from ``clk`` divided by
  two, in phase with ``axi_clk``, and propagate ``clk`` into the block.
* Give the paths a multicycle path of two core cycles, because the block
  samples and launches them only at every other ``clk`` edge: ``-setup 2
  -end`` and ``-hold 1 -end`` into the block, ``-setup 2 -start`` and ``-hold 1
  -start`` out of it. Budget 1.2 ns of external delay.
* Apply your usual 5% delay derates to the model instance. Its clock-to-output
  arcs carry no derate, while its setup and hold arcs already include the
  block's. Without the derates its outputs read about 27 ps optimistic at SS.
* Expect about 33 ps (SS) and 18 ps (FF) less setup slack, and 40 ps (SS)
  and 21 ps (FF) less hold slack, at the ``s_axi_*`` inputs than the block's
  own flat timing gives, because the model cannot share a clock path with
  your registers and so gets none of the block's clock-reconvergence credit.

The model also times ``rst_n`` and ``axi_rst_n`` as inputs clocked by
``clk``. The block itself bounds them to 1250 ps at both clocks, not
counting clock delay, from an arrival 0.6 ns after its port registers'
clock. Meet that budget, and do not rely on the
model's reset slack. Run records ``r17_views_readback``,
``r22_release_1_2`` and ``r30_release_3_3`` compare the models with flat
timing port group by port group, at SS, TT and FF. In the ``shift`` models the resets have no arc (see Resets).

Every data port is registered inside the block, and the registers of each port
interface sit on one branch of the block's clock tree. The port budgets count
from the mean clock arrival at those registers, so balance your tree against
the insertion delays below. Your registers at the block's ports should see the
clock edge when the block's port registers do, which means that your tree
reaches the block's ``clk`` pin earlier by the insertion delay of the corner.
The Liberty views include these delays in their arcs.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the port registers (ps)
     - ``axi_clk``, mean at the AXI port registers (ps)
     - Largest deviation of a ``clk`` port register from the mean (ps)
   * - SS (0.63 V, 100 C)
     - 360
     - 354
     - 24.4
   * - TT (0.70 V, 25 C)
     - 253
     - 246
     - 19.2
   * - FF (0.77 V, 0 C)
     - 192
     - 185
     - 16.5

These figures come from the sign-off of the layout of run record
``r22_release_1_2``. The largest deviation is the spare flip-flop at the head
of chain 7, which counts as a port register because ``scan_in[7]`` feeds it.

Port budgets
------------

Each budget is the time that your logic outside the block may use, counted
from the mean clock arrival at the block's port registers. For an input it
runs from your launching edge to the pin, and for an output from the pin to
your capturing register, its setup included. Hold was checked with a minimum
external delay of 0 ns at every port, that is for an outside path of no delay
from a balanced clock. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives
each input and that each output sees 5 fF. They are the same at 800 MHz and
at 1 GHz, so at 1 GHz the block keeps less of each cycle inside
(Tag-matching engine specification, section Budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output budget (ns)
   * - arrival
     - ``arr_valid``, ``arr_data`` in, ``arr_ready`` out
     - ``clk``
     - 0.45
   * - post
     - ``post_valid``, ``post_data`` in, ``post_ready`` out
     - ``clk``
     - 0.60
   * - result
     - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - ``clk``
     - 0.55
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk`` (``clk`` at the boundary, see Clocks)
     - 1.2
   * - clock phase and test
     - ``axi_phase``, ``scan_en``, ``scan_mode``, ``scan_in`` in,
       ``scan_out`` out
     - ``clk``
     - 0.60
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - none, asynchronous (see Resets)
   * - every port in the ``shift`` mode
     - all but ``clk``, and the resets, which are held high
     - ``clk`` at 10 ns
     - 2.5
   * - every port in the ``capture`` mode
     - all but ``clk``, the resets and ``axi_phase`` included
     - ``clk`` at 10 ns
     - 2.5

Hold margin
-----------

The block leaves at least 6.0 ps of hold slack at FF in every mode, over the
8 ps hold uncertainty of its constraints (+9.2 ps at worst on release 2.0's
layout, in the shift and capture modes). The margin is there for flat timing of the NIC: with both copies and
the top read together, hold inside a block of this kit and size read 4 to
6 ps worse than in the block alone (the sign-off command's notes on closing,
section "asap7, at 20,000 cells and more"), so a block that only just met hold
would miss at the top. A last hold repair on the routed database sees to the
margin (see Hold ECO in the Tag-matching engine specification). A hold miss
inside the block that your flat timing still shows must be repaired in the
block, with its spare buffers once the base layers are frozen, and its views
made again.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI4-Lite) are active low and may be
asserted at any time. Each is synchronized inside by a two-flop synchronizer,
so you need no reset synchronizer of your own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Keep low for at least
   * - ``rst_n``
     - ``clk``
     - four ``clk`` cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - four ``axi_clk`` cycles (eight ``clk`` cycles)

Both synchronizers take their second stage on ``axi_clk`` and only see the
reset while it runs, so keep ``axi_phase`` toggling while either reset is
low. The two resets need no
order. At power-up, hold both low with ``clk`` running and ``axi_phase``
toggling, and release them in either order. After ``rst_n`` rises the engine
clears its meta memories for about 140 cycles, and the ports are ready at most
150 cycles after it rises. You can drive traffic from the first cycle after
either reset ends. It is accepted once the port's ready rises. Each reset can
be used alone:

* A core reset clears all matching state and the registers. It keeps step
  with ``axi_clk``: it asserts at the first ``axi_clk`` edge after the first
  ``clk`` edge after ``rst_n`` falls, the second ``clk`` edge after the fall
  when that is an ``axi_clk`` edge and the third otherwise. From the next
  ``clk`` edge, the third or the fourth after the fall, until the walk ends,
  no arrival or post is taken and ``res_valid`` is low. The AXI4-Lite port
  takes no request at any ``axi_clk`` edge after the one at which the core
  reset asserts (from the fourth or the fifth ``clk`` edge after the fall)
  until the walk ends, but answers an access it had already taken. No port
  takes a transfer at an edge at which the core is in reset. An operation
  taken before the edge from which its port is closed is cleared with the
  rest.
* An AXI reset clears only the AXI4-Lite protocol state, and the engine keeps
  matching. From the third ``axi_clk`` edge after ``axi_rst_n`` falls until
  it rises, the AXI4-Lite ready and valid outputs are low.

In ``scan_mode`` the internal resets follow ``rst_n`` and ``axi_rst_n``
directly, so your test controller drives them. It must hold both high from
before ``scan_en`` rises until after it falls. The block's shift constraints
set case analysis 1 on both ports, so its ``shift`` timing model has no arc
from them. Set the same case analysis in your own shift mode. In functional
operation both ports are timed only against a bound of 1250 ps to their
synchronizers, with no hold check.

Memory self-test
----------------

Each copy can test its eight memories with a built-in self-test, which your
firmware or your test program starts over the AXI4-Lite port. It needs no
port of its own. It runs in functional operation on ``clk``, with
``scan_mode`` and ``scan_en`` low, and each copy has its own controller and
registers.

The Tag-matching engine interface, section Memory self-test, gives the
procedure, the start rules and the registers. In short, you stop arrivals and
posts at the copy and take every result, check that ``LIVE_POSTS`` reads zero
and that ``STATUS`` shows the engine idle, and write ``CONTROL`` with 0x4.
You then check that ``ERROR`` bit 7 is clear, since a refused start is
answered OKAY as well, and read ``SELF_TEST`` until bit 8 is set. A passing
run reads 0x100. Otherwise ``SELF_TEST`` names each failing memory, and
``SELF_TEST_FAIL`` gives the first failure with its memory, row, bit and
March element. Resume traffic when you have read them.

A run takes 5,255 cycles, 6.6 us at 800 MHz and 5.3 us at 1 GHz, from the
edge at which the write takes effect to the end of the walk that closes it.
Meanwhile the copy accepts no arrival or post and gives no result, and during
that walk its AXI4-Lite port accepts no request.

The run leaves every bin empty, as after a core reset. The wildcard list, the
return hold, ``RETURNED``, the counters, the sequence counter, the seeds and
``ERROR`` keep their values, so traffic can resume without a reset. A start
is refused while a post is live, so run the self-test after the walk that
follows a core reset, or while the host has no receive posted.

Test
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
9,807 flip-flops in all, the 65 spare flip-flops and the memory collars' 20
observe flip-flops among them. You shift them on ``clk`` at 100 MHz (10 ns) with
``scan_en`` and ``scan_mode`` high. ``scan_en`` also opens every clock gate,
the AXI clock gate included, so every flip-flop shifts on ``clk`` and
``axi_phase`` plays no part. Hold ``scan_en`` and ``scan_mode`` low in
functional operation, where every ``scan_out`` reads 0. The scan flip-flops
have an inverted output only, so a chain of odd length returns its input
inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Output
     - Load at 100 MHz (us)
   * - 0 to 6
     - 1,226
     - not inverted
     - 12.26
   * - 7
     - 1,225
     - inverted
     - 12.25

The chains are put in order after the clock tree is built, following the
tree, so take the order of the flip-flops in each chain from the netlist of
the views (``tme.v``) and not from an earlier release. A shift through every
chain is simulated on the routed netlist of each release (run record
``r22_release_1_2``). The shift timing is signed off in the ``shift`` mode.

The capture cycle is signed off in a mode of its own, ``capture``, with
``clk`` at 10 ns, ``scan_mode`` held high and ``scan_en`` held low. The
pattern drives the resets and ``axi_phase`` like any other input, so this mode
times them as inputs clocked by ``clk``, hold included, and the AXI registers
take ``clk`` through the AXI clock gate. The paths that exist only in scan mode
are timed there: the memories' read-data bypass and observe flip-flops, the
reset bypass and the enable of the AXI clock gate. The mode has no timing
exception. Take ``tme_capture.sdc`` and the capture models of the views for
your own capture mode.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The test protocol is given in the Tag-matching engine interface, section Scan
test. In short, you keep ``scan_mode`` high, load and unload with ``scan_en``
high and ``rst_n``, ``axi_rst_n`` and ``axi_phase`` high, and capture with
``scan_en`` low and one ``clk`` pulse at the shift rate. You apply the
pattern's inputs after the load and strobe the outputs before the capture
pulse. In capture the pattern drives ``rst_n`` and ``axi_rst_n``, which then
reach the core and AXI resets without their synchronizers, and ``axi_phase``,
which opens the AXI clock gate. Every flip-flop is scanned, and the memories
take part only through their collars: the logic sees each memory's write data
in place of its read data, and observe flip-flops take its other inputs.

``make stuck-at`` grades the routed netlist and writes these views under
``build/stuck_at``. Each file names its generator, and its inputs by their
paths in the checkout with their checksums, so a rebuild gives the same bytes
at any path. The files are too large to keep in the repository, so run
record ``r26_release_2_1`` gives their checksums. Release 1.4's files still
named their inputs by absolute paths.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tme_ports.stil.gz``
     - STIL (IEEE 1450) patterns for a tester that controls and observes
       every port: signals, the eight scan structures with their cells in
       order from ``scan_in`` and their inversions, a 100 MHz waveform table,
       the ``load_unload`` and ``capture`` procedures and the patterns
   * - ``tme_held.stil.gz``
     - the same for the block inside the NIC without wrapper cells, where only
       ``clk``, ``scan_*``, ``rst_n``, ``axi_rst_n`` and ``axi_phase`` are set
       and ``scan_out`` observed; the other inputs are driven ``N``
       (unknown) and the other outputs are not compared
   * - ``chain_map.json``
     - the chains traced in the netlist and checked against the routed DEF:
       each cell in order from ``scan_in`` and its inversion from ``scan_in``
       and to ``scan_out``
   * - ``faults_ports.tsv``, ``faults_held.tsv``
     - every fault with its class, reason, equivalence class, unit, the
       first pattern that detects it and, for a detected fault, its subclass
       (``DS`` by simulation, ``DI`` by implication)

The first two patterns of each file are the chain test: a ``0011`` stream
loaded twice without a capture. The scan data in the STIL is listed in shift
order, first bit first; a chain shorter than the longest takes its load in the
last cycles and gives its unload in the first.

A fault that changes the shift is graded on the chain test alone, because the
capture patterns take the load and the unload as working. The grader
simulates the chain test from an unknown power-up state, with the data inputs
and the memory outputs unknown while shifting. A fault that this simulation
shows as a wrong value at a compared unload bit is detected by simulation.
Many faults on the scan paths only turn the unload unknown in that
simulation, although a tester sees them. A scan enable stuck low is the usual
case. The flip-flop then takes D in place of SI, and D often holds the
flip-flop's own unknown start value or depends on an unknown input. The grader
credits a fault as detected by implication (``DI``) when all of these hold:

* It sits on the scan enable tree at the value that holds a scan enable pin
  low, or on a scan path at either value. The scan enable tree is the
  ``scan_en`` port, the buffers and inverters from it, and the SE pins of the
  scan flip-flops and clock gates. A scan path runs from ``scan_in`` or a
  cell's output to the next SI or to ``scan_out``, through the buffers,
  inverters and gates that pass it while shifting.
* On the scan enable tree, it reaches a pin whose low value breaks the shift.
  The SE pin of a flip-flop whose D is the same signal as its SI does not
  count, because the flip-flop still shifts correctly. Nor does the SE pin of
  a clock gate whose functional enable is 1 throughout the shift, because the
  gate still passes every pulse. A buffer of the tree whose loads are only
  such pins is not credited either.
* The chain test's simulation shows an unknown value at one or more compared
  unload bits whose good value is known.

The last condition is the check that keeps the rule honest. A fault whose
unload the simulation shows known and right at every compared bit is never
credited, wherever it sits. This also holds for a flip-flop whose D equals SI
only through logic that the shift holds transparent, and for a stuck scan
enable whose inversions cancel along a chain. The test case
``shift_neutral`` holds both, and a rule that credits them fails its test.

The credit rests on one assumption, that an unknown value does not repeat
the ``0011`` stream at the place where the chain lost it. A flip-flop that
holds its unknown start value meets it for certain, since the chain after it
unloads one value throughout. A value from a data input meets it as well
with the ports accessible, since the protocol holds those inputs low while
shifting, and with the ports held the rule takes the same of the NIC. With the
memory collars the read data in scan mode is the write data, so no memory
output takes part.

``DI`` faults count as detected in the fault coverage and in the test
coverage, and the summary and the losses report (``fault_losses.py``) give
them apart.

The grader also counts the unknown (``X``) bits of each pattern's expected
unload, which the tester masks, and names the source of each one: the memory,
held input or open pin whose unknown value reaches the flip-flop. The count is
in each pattern of the pattern file (``unknown_unload``), in the file's total
and in the summary (``unknown_unload_bits``). A bit whose source cannot be
named stops the grader. Release 1.4's patterns hold 671,892 such bits in the
accessible case, in 1,710 patterns, all from the memories' read data. With the
memory collars the accessible case has none, and with the ports held the
unknown bits come from the held inputs alone.

.. list-table::
   :header-rows: 1

   * - Figure (run record ``r26_release_2_1``)
     - Ports accessible
     - Ports held
   * - patterns, chain test included
     - 4,293
     - 4,283
   * - shift cycles (1,258 a pattern, one unload more)
     - 5,401,852
     - 5,389,272
   * - test time at 100 MHz
     - 54.1 ms
     - 53.9 ms
   * - scan and port data
     - 88.3 Mbit
     - 88.1 Mbit
   * - faults, uncollapsed (collapsed)
     - 380,958 (245,190)
     - 380,958 (245,190)
   * - detected by the patterns (DT)
     - 365,482 (234,312)
     - 358,254 (231,556)
   * - of these detected by implication (DI)
     - 4,862 (4,641)
     - 4,862 (4,641)
   * - detected by the self-test run alone (DB)
     - 7,880 (4,901)
     - 8,275 (5,095)
   * - untestable (UT)
     - 4,641 (3,538)
     - 4,641 (3,538)
   * - ATPG-untestable (AU), after DB
     - 2,902 (2,396)
     - 9,735 (4,958)
   * - not detected (ND)
     - 53 (43)
     - 53 (43)
   * - test coverage without DB, DT / (all - UT)
     - 97.12% (96.96%)
     - 95.20% (95.82%)
   * - test coverage with DB, (DT + DB) / (all - UT)
     - 99.21% (98.99%)
     - 97.40% (97.93%)
   * - unknown unload bits
     - 0
     - 517,810 in 3,978 patterns, all from held inputs

The DB class holds the faults that no pattern detects and that a fault
simulation of the self-test run on the routed netlist does detect. The run is
the firmware procedure at the ports: both resets, the walk, a ``CONTROL``
write of 0x4, polls of ``SELF_TEST`` until bit 8 and reads of the result
registers, 5,460 cycles in all, with the memories as behavioural arrays. A
fault counts when an output differs from the good machine where the good
value is known; with the ports held only the AXI4-Lite outputs are observed,
and the AXI4-Lite port, the clock, the resets and ``axi_phase`` are taken as
driven by the system. The good machine's outputs equal the simulator's at
every strobe of the same run, and the grader stops if the good machine does
not read 0x100.

The specification aims at 98% test coverage with the ports accessible. The
release reaches 99.21% with DB and 97.12% without it. These causes lose more
than 0.2% of the faults each (ports accessible):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cause
     - Faults
     - What limits it
   * - Free spare cells, outputs open (UT ``unused``)
     - 3,658 (0.96%)
     - None: they wait for metal-only changes. Untestable faults do not
       count against the test coverage.
   * - Scan-mode side of the memory collars and its logic (AU
       ``test_mode``)
     - 1,615 (0.42%)
     - The choice cells' ``scan_mode`` pins and the logic that reaches them
       hold one value in every pattern, and the self-test runs with
       ``scan_mode`` low.
   * - Logic that reaches only memory inputs (AU ``memory``)
     - 1,070 (0.28%)
     - Copies of one signal on several macro pins whose faults change no
       word that the self-test reads back, such as write-mask copies
       written with the value the row already holds.

The memory pins themselves leave 178 faults (0.05%): the meta memories' 128
write-mask bits stuck at 0, whose bit is never written and so stays unknown
in the three-valued simulation, and the memories' enables and clocks. The
self-test reads every bit expecting 0 and expecting 1, so it detects a
never-written bit whatever the bit powers up with, but the grader does not
credit it. ``make mask-faults`` checks these 128 faults in the simulator, with
each pin held at 0 in its own run and the meta memories filled with 0 and then
with 1 (the memory model itself powers up unknown). A fault counts as
detected only when ``SELF_TEST`` and ``SELF_TEST_FAIL`` name its memory alone
and its bit in both fills.

With the ports held, every data, handshake and AXI4-Lite port is lost as well
(7,245 faults are AU with the cause ``held``), and the held inputs are the
only source of unknown unload bits. Wrapper cells on those ports, a scan
flip-flop and a multiplexer for each of the 324 input and 108 output bits
outside the test ports, would give them back. They would add about 430
flip-flops to the chains and one multiplexer to every port path, whose budget
inside the block is 610 to 760 ps at SS; they stay a proposal.

Findings in the scan design of release 1.4, and their state in release 2.0
(unchanged in release 2.1):

* Unknown values reached scan cells: the 584 read registers of the two banks
  took the memories' unknown read data whenever their clock gate opened.
  Fixed: with the collars, no flip-flop takes read data without a bypass, and
  the accessible case has no unknown unload bit.
* No flip-flop was found that cannot capture: all 9,807 are on the eight
  chains, both stuck values on every clock pin are detected, and the faults
  on every D pin are detected in capture except at the tied inputs of spare
  flip-flops (UT ``tied``) and two behind scan-mode logic.
* No clock or reset was found outside the patterns' control: ``rst_n``,
  ``axi_rst_n`` and ``axi_phase`` are each detected stuck at 0 and at 1 in
  capture, so the reset bypass and the AXI gate respond to the patterns.

Transition (at-speed) faults are not graded and no at-speed pattern is
written. The capture pulse comes at the shift rate, so these patterns test
for stuck-at faults only.

``make scan-capture`` applies the first 64 patterns of the accessible
case, the chain test, the random patterns and the first top-off patterns, to the routed
netlist in a gate-level simulation without delays, with every cell's function
taken from the kit's Liberty. It runs the whole protocol, loads the eight
chains serially, applies the inputs, strobes the outputs, pulses the clock
once and unloads, and it compares every unloaded bit and every strobed
output with the grader's expected values. It passed on the release, and it
failed, as it must, with one expected bit flipped, with one chain's order
reversed, and with each of 20 detected faults forced in the netlist. This
shows that capture works through the root and local clock gates, the AXI
gate, the reset bypass and the logic around the memories in these patterns.
It does not show timing, since the simulation has no delays, the memories'
own behaviour, or the patterns that were not simulated.

With the memory collars, ``make scan-capture`` also adds further patterns
until 16 of those applied capture through a collar, prints that count and
fails below 16. A pattern captures through a memory collar when a flip-flop
clocked in the capture takes read data from a collar's bypass, so that its
expected value changes when the grader flips the bypass cell's output, or
when an observe flip-flop captures a value other than its load. The grader
writes this count for each pattern, and the simulation checks the observe
part against the pattern's own load and unload.

Spare cells
-----------

The block carries 65 clusters of spare cells for changes made in
metal only. Every cluster holds the same 13 RVT cells in one row, 5.5 um
wide:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_R``
     - 2
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R`` (scan flip-flop, inverted output)
     - 1
   * - ``tie0``, ``tie1``
     - ``TIELOx1_ASAP7_75t_R``
     - 2

An instance is named ``spare_c<NN>_<role>``, for example ``spare_c07_nand1``.
The clusters stand where the logic is: they were chosen on the global
placement so that every logic cell, and every free part of the core where a
later buffer could go, lies within 16 um of a cluster's centre. On release
2.0's layout no logic cell is more than 16.4 um from the centre of its
nearest cluster, and so from a free cell of every type. None stands inside a memory or its 1 um halo. The picture
below marks each cluster's centre in blue over the cell density.

.. image:: images/tme_floorplan.png
   :alt: Floorplan with the memories, the cell density and the spare clusters
   :width: 60%

The spare cells are fixed in place (``FIXED`` in the DEF) and kept out of
every repair, so the flow neither sizes, buffers nor removes them.

Every input of the gates, and the flip-flop's ``D``, is tied low by the
cluster's own tie cells, and every gate output is open, so a change can take
any input or output. The flip-flop is already part of the block:

* Its ``CLK`` hangs on the clock tree, on the region clock of the chain
  member it stands ahead of (behind the region's root gate, never behind a
  local clock gate). Taking it into use moves no clock.
* It is stitched into a scan chain ahead of its nearest chain member, with
  ``SE`` on ``scan_en``. Leave ``SI`` and the chain connection on ``QN`` as
  they are, so a flip-flop taken into use is still scanned.

To use a spare in a metal-only change, cut the pins that the change needs off
the tie net (or off the open output) and connect them to the new nets. Leave
every unused spare tied. The ECO round in ``flow/eco_route.tcl`` opens a
round on the routed database (global routing in incremental mode), and closes
it by destroying the wires of every net whose pins changed, routing them
again, and checking the router's DRC, antennas and open nets. Opened with
``keep_placement``, as for a change in metal only, it leaves the fillers in
and fails if any cell was added, removed, moved or resized. The hold ECO,
which may add cells, takes the fillers out and puts them back. For release
1.3, sign-off's ``[frozen]`` check proved that only metal changed; a later
change on release 2.0 needs a frozen start of release 2.0's DEF again. The ASAP7 LEFs carry
no antenna rule, so the round's antenna check finds nothing on this kit.

Release 1.3 took 35 spares in 6 clusters into use: 31 gates and 4
flip-flops, for the two new ``ERROR`` bits, the two registers that tell the
capacity rules apart, and the changed read data bits 0, 1, 5 and 6 (run
record ``r23_release_1_3`` lists each spare with its function and nets).
Release 2.0 builds that change into its RTL and places every cluster afresh,
so all its spares are free; ``make spare-report`` gives the largest distance
from a logic cell to a free cell of each type.

The spares are 845 cells (1.85% of the placed standard cells), with
96.7 um2 of cell area and 1.46 uW of leakage at SS from the library's cell
leakage. ``make spare-report`` lists them and checks the mix, the ties, the
halos and the distance on the routed layout.

Hand-off views
--------------

``make views`` builds these views from the routed database of the block, under
``build/tme/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tme.gds``
     - routed layout
   * - ``tme.lef``
     - abstract with pins, obstructions and the M9 supply pins
   * - ``tme_slow.lib``, ``tme_typical.lib``, ``tme_fast.lib``
     - functional timing model for each corner: SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), with ``scan_en`` and
       ``scan_mode`` held low
   * - ``tme_shift_slow.lib``, ``tme_shift_typical.lib``,
       ``tme_shift_fast.lib``
     - scan shift timing model for each corner, with ``scan_en`` and
       ``scan_mode`` held high
   * - ``tme_capture_slow.lib``, ``tme_capture_typical.lib``,
       ``tme_capture_fast.lib``
     - scan capture timing model for each corner, with ``scan_mode`` held
       high and ``scan_en`` held low
   * - ``tme.v``
     - Verilog of the routed block with the scan chains stitched, without
       physical-only cells (taps, fill and decaps)
   * - ``tme_slow.spef``, ``tme_typical.spef``, ``tme_fast.spef``
     - sign-off's parasitics of the routed block, one file for each corner
   * - ``tme_func.sdc``, ``tme_shift.sdc``, ``tme_capture.sdc``
     - the block's constraints for the ``func``, ``shift`` and ``capture``
       modes, against the built tree
   * - ``cell_report.txt``, ``idle_power.txt``
     - the excluded-cell count and Vt mix of the routed layout, and its
       idle-to-full power ratio at SS, each headed by the checksum of the
       database it read and the commit

``make views`` copies the two reports from ``make signoff`` only if each
ended in PASS on the same routed database, so run ``make signoff`` first.

The views name no build path and no date, so the same layout gives the same
bytes in a checkout at any path. The reports name the files they read by
their paths in the checkout (``build/tme/eco/final.def``), the SPEF files carry
an empty ``*DATE``, the GDS dates are cleared, and the session logs, which do
name build paths, are written to ``build/tme/views-logs``. ``make views`` ends
with a search of every view for the checkout, the build folder and dates, and
fails on any.

The pins are those of release 1.2, by name, layer and rectangle, so the
routing at your level to this block stays as it is. ``make pin-check``
compares the abstract in ``build/tme/views`` with the pin table
``flow/pins_release_1_2.txt`` and lists every pin that moved, changed size,
layer or direction, or is missing or extra. ``make pin-table`` writes that
table from release 1.2's abstract, and ``flow/pins_release_1_2.tcl`` beside
it lists each signal pin's layer and rectangle in microns from the die
origin for the pin placement.

The memory macros are empty cells in the GDS, because the kit has no layout
for ``fakeram_256x128`` and ``fakeregfile_128x64``. Merge their own layout at
the chip level. The three SPEF files are sign-off's extraction, which the kit
serves with one set of rules, so they are the same file.

Each Liberty model is written in a session of its own, one corner and mode at
a time, from the routed database and the SPEF. With several corners loaded,
the fast model would get the slow clock-to-output and hide hold misses at
your level. The models' constraints have port loads but no port driving
cells, because a driving cell would be counted into every arc. The
functional models are written against ``clk`` alone, with the AXI4-Lite
registers timed by ``clk`` through the AXI clock gate, so that each output
that registers on both clocks launch gets the later launch in its arc:
``arr_ready``, ``post_ready`` and ``res_valid`` are launched by their port
registers on ``clk`` and by the core reset's closer on ``axi_clk``. The
models leave out paths inside the block. For flat timing of the NIC, read
the netlist with the SPEF under each instance path.

What is estimated or unchecked
------------------------------

* The memory macros have a typical timing view only, used at every corner.
  Every figure through them, in the block's sign-off and in the Liberty views,
  is an estimate with a 10% derate.
* The power of each memory macro is its Liberty figure plus an assumed 4 mW.
  The block's power and IR drop are therefore estimates, and the IR drop holds
  only for the feed points given above. At 1 GHz a memory draws about a
  quarter more, which the project's own IR run takes as 5 mW while sign-off
  keeps 4 mW.
* Power comes from a simulation without delays, so glitches are not counted.
* DRC ran only on the windows that sign-off samples, 66 of the die's 330
  (run record ``r22_release_1_2``).
* The spare cells' leakage is the library's cell leakage, not that of their
  tied state.
* The memories are black boxes in DRC and LVS, taken as their LEF pins. The
  kit has no LVS deck, so LVS traces the metal and vias to the cells' pins
  and extracts no device.
* No gate-level simulation with delays was run. The testbench passes on the
  synthesized and final netlists without delays, and the scan shift is
  simulated the same way. The stuck-at patterns were simulated through load,
  capture and unload on the routed netlist without delays, 64 of the
  4,293 patterns of the accessible case (see Test), so the reset bypass,
  the clock gates, the AXI gate and the memory collars were exercised in
  capture. The capture
  cycle at 100 MHz is timed statically in the ``capture`` mode (see Test).
* The shift mode times ``scan_en`` from its port to every clock gate's test
  enable and flip-flop's scan enable within the 2.5 ns budget; the func and
  capture modes hold it constant.
* Stuck-at coverage rests on a three-valued model in which every memory
  output is unknown and no memory input is observed; the collars give the
  logic known values in their place. The self-test's DB class is graded by
  the project's own sequential fault simulator, with the memories as
  behavioural arrays. Faults that break the
  shift are credited by implication (``DI``) under one assumption, that an
  unknown value does not repeat the chain test's stream where the chain lost
  it (see Test). Transition faults are not graded.
* The simulation model of the register-file macro is the project's own.
