Release sign-off from a clean checkout
======================================

``make signoff`` was run on a fresh clone of commit ``bd49bb4``, with an empty
home folder and an empty build folder, so every result was rebuilt from
committed files: synthesis, floorplan, scan, placement, clock tree, routing,
fill and the GDS, then the whole sign-off and the project's own checks. It
took 19.5 minutes of wall time. The RTL in that commit is the frozen RTL of
commit ``2a8fc7c``.

The whole sign-off ended::

   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every project check passed::

   cell_report: PASS          excluded instances 0, SLVT share 2.25 %, SLVT on clock nets 0
   utilization: PASS          53.16 % of the placed design against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist, 240 samples of 9 control outputs
   check_floorplan: all checks passed
   scan_shift_check: PASS     8 chains, 9718 flops
   idle_power: PASS           full load 8.5867 mW, idle 0.7710 mW, ratio 8.98 % (limit 15 %)

A second run on the same build, ``signoff run signoff/tme.toml --release``,
which holds the release bars with nothing allowed open, also ended
``SIGNOFF PASS tme: 29 passed``.

Every figure equals the one of the second whole run in run record
``r10_first_signoff`` to the last digit, which shows that the flow repeats
exactly at its pinned thread counts.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Setup slack, func SS / TT / FF              +93.0 / +267.5 / +361.0 ps
Setup slack, shift SS                       +6.60 ns
Hold slack, FF / SS (both modes)            +8.8 / +14.0 ps
Clock latency, skew, port register spread   369, 72, 26.8 ps
IR drop, VDD / VSS                          1.69% (10.6 mV) / 1.54%
Power at SS, memories 52.28 mW              60.07 mW (estimate)
Placed cells, sign-off's count              45,235
Utilization, cells, taps and macros         55.7%
Die                                         142.236 x 211.680 um
DRC, router violations, LVS                 0, 0, 0
==========================================  ==============================

Not checked here: the DRC deck ran on 66 of the die's 330 windows, as the
sign-off command samples a die of this size, and the memories are black
boxes in DRC and LVS. Power and IR drop rest on the memories' typical-only
model and the specification's 4 mW per memory, so they are estimates.
