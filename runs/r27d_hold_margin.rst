Hold margin after global routing
================================

Release 3.0's release run on commit ``ecd89a6`` (the layout with the M5
straps over the meta memories, run record ``r27c_meta_memory_straps``) counted
1,547 hold buffers with ``scripts/hold_buffers.py``, over the 1,500 that the
speed grade allows. Release 3.0's earlier layout B2 held 1,434.

Cause
-----

The repairs' own logs of that build: 18 hold buffers at the floorplan, 985
after the clock tree (aimed at the uncertainty alone), 506 after global
routing (aimed at 15 ps beyond it) and 8 in the hold ECO on the routed
layout. Sign-off then read +13.2 ps of hold at FF in ``func`` and +12.4 ps
in ``shift`` and ``capture``, against the +6.0 ps target, with 4,744
endpoints within 25 ps.

``make hold-correlation`` on the same build set the margin at 15 ps from
the largest optimism of global routing's view over sign-off, 12.4 ps, at
``u_axi_slave.rdata[28]``'s scan enable pin. Global routing's view gives that
pin 63.1 ps and sign-off 50.7 ps: the repair never aimed at it, and its
buffer is the scan-enable tree's. Over the 818 buffered ends whose flow
slack is at most 40 ps (the repair's aim of 15 ps plus more than two buffer
steps at FF), the largest optimism is 7.9 ps, at a scan input
(``u_control_registers.active_seed[0]``, flow 28.0 ps, sign-off 20.1 ps).
With the guard of 2.5 ps that gives 11 ps. ``scripts/hold_correlation.py``
now takes only ends within that reach (``--reach``, 40 ps by default) and
names the largest optimism beyond it.

Trial
-----

One development build of ``ecd89a6`` with ``HOLD_SLACK_MARGIN`` at 11
(``make final`` at 8 threads from an empty build folder), sign-off's
``--only slack,electrical`` and ``make period-timing`` on its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 15 (``ecd89a6``, release run clone A)
     - Margin 11 (trial)
   * - Hold buffers after the tree, after global routing, in the ECO
     - 985, 506, 8
     - 985, 286, 98
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 1,547
     - 1,448
   * - Hold at FF, func / shift and capture (sign-off)
     - +13.2 / +12.4 ps
     - +10.3 / +10.3 ps
   * - Setup at SS, 1.0 ns (sign-off)
     - -118.3 ps, the 4 reset endpoints only
     - -116.6 ps, the 4 reset endpoints only
   * - Worst other endpoint at SS, endpoints within 25 ps
     - +5.2 ps (``post_valid``), 23
     - +6.6 ps (``post_valid``), 23
   * - Setup at TT / FF
     - +40.1 / +127.3 ps
     - +39.0 / +126.2 ps

The trial's DEF, GDS and netlist have the checksums 307fc17f…, 8692f4af… and
cb23df8c…. Of its 1,448 hold buffers, 1,144 stand on functional paths launched at an
input port (766 from a port alone, 378 from a port and a register), whose
hold the tree's latency sets against the ports' fixed minimum delays. The margin is taken into ``flow/config.mk``, and the release
run is made again on it (run record ``r27_release_3_0``).
