Scan outputs gated by the test mode
===================================

The four-state reset check on the stitched netlist found seven of the eight
``scan_out`` ports unknown after reset. A chain ends on whichever flip-flop
comes last in its location order, and seven of those flops have no reset, so
their outputs stay unknown until data is shifted through.

Fix
---

``flow/scan_stitch.tcl`` now drives each ``scan_out`` port from an
``AND2x2_ASAP7_75t_R`` of the chain's last ``QN`` and ``scan_mode``, through
a ``BUFx4_ASAP7_75t_R`` of its own. ``scan_mode`` is low in functional
operation, so every ``scan_out`` reads 0 there. The buffer is marked
dont_touch, because the flow holds ``scan_mode`` low by case analysis and its
port buffering passes constant outputs by. Sign-off's electrical check
found those ports without a buffer before the buffer was added (run record
``r10_first_signoff``).

``scripts/check_floorplan.py`` follows each chain into the gate and checks
that the gate's other input is ``scan_mode`` and that its output reaches the
chain's own ``scan_out``.

Result
------

``make reset-check`` on the detail-placed netlist (``3_place.v``)::

   reset_x_tb: PASS 240 samples of 9 control outputs, none unknown
   reset_x_check: gate_3_place: PASS
   reset_x_check: PASS 2 runs

============================================  ========================  ==========================
Check                                         Before                    After
============================================  ========================  ==========================
``scan_out`` unknown after reset              7 of 8                    0 of 8
Reset check on the placed netlist             fails                     passes
Floorplan check, scan chains                  passes                    passes, through the gates
============================================  ========================  ==========================

The scan shift path through the gates is not simulated by this check. A
flush of the chains in shift mode is still to be written.
