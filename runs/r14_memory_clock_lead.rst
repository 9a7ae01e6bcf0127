Memory clock lead and the second release
========================================

The plan takes each memory's clock about 60 ps ahead of its lane's registers.
Run record ``r07_clock_tree`` gave 17 to 39 ps in lane 0 and 51 to 64 ps in
lane 1, but those leads were computed against the lane's mean arrival before
the memories were hung on the tree. Each memory clock pin loads its leaf with
about 25 fF, which slows the lane's registers under it by 15 to 25 ps. Timed
on the routed layout of run ``r13_release``, the leads were 37 to 100 ps, and
the memory clock pins saw up to about 114 ps of slew at SS.

Fix
---

``flow/clock_repair.tcl`` still hangs each memory clock pin on the tree net
whose edge comes closest to 60 ps ahead, then times the lane again with its
memories in place. When any pin of a lane misses 40 to 80 ps, every memory
pin of that lane gets a buffer of its own (``clkmem_*``, RVT ``BUFx6f``,
``BUFx8`` or ``BUFx12``), placed 3 um outside the macro beside its pin and
fed from the lane's root gate output or the tree net that brings its edge
nearest the target. The choice is repeated three times, because each new
branch slows the registers under its feeder. The script prints each pin's
lead before and after.

Leads at the clock tree step, SS::

   clock: lead u_bank0.u_entry_ram.u_macro/clk: 66.3 ps before, 53.3 ps after
   clock: lead u_bank0.u_key_ram0.u_macro/clk: 32.3 ps before, 58.3 ps after
   clock: lead u_bank0.u_key_ram1.u_macro/clk: 55.5 ps before, 51.9 ps after
   clock: lead u_bank0.u_meta_ram.u_macro/rclk: 80.2 ps before, 68.1 ps after
   clock: lead u_bank0.u_meta_ram.u_macro/wclk: 79.9 ps before, 67.3 ps after
   clock: lead u_bank1.u_entry_ram.u_macro/clk: 84.5 ps before, 82.4 ps after
   clock: lead u_bank1.u_key_ram0.u_macro/clk: 74.4 ps before, 85.1 ps after
   clock: lead u_bank1.u_key_ram1.u_macro/clk: 73.4 ps before, 82.7 ps after
   clock: lead u_bank1.u_meta_ram.u_macro/rclk: 77.6 ps before, 80.5 ps after
   clock: lead u_bank1.u_meta_ram.u_macro/wclk: 86.4 ps before, 79.3 ps after

Lane 0 now sits at 52 to 68 ps. Lane 1 stays at 79 to 85 ps, up to 25 ps
over the plan's figure, because sizing one buffer after its feeder is chosen
cannot close the gap between two feeders. Choosing feeder and size together,
or a two-buffer chain, is left open. Hold at the memory inputs is met at
every corner.

Release
-------

``make signoff`` on a clean clone of commit ``5175979`` rebuilt everything in
23 minutes and ended ``SIGNOFF PASS tme: 29 passed`` (frozen, antenna,
rebuilt, levels and faults not applicable). A second run on the same build,
``signoff run signoff/tme.toml --release``, also ended ``SIGNOFF PASS``.
Every project check passed::

   cell_report: PASS          excluded instances 0, SLVT share 1.45 %, SLVT on clock nets 0
   utilization: PASS          53.16 % of the placed design against 54 +/- 1 %
   reset_x_check: PASS        RTL and final netlist
   check_floorplan: all checks passed
   scan_shift_check: PASS     8 chains, 9718 flops
   idle_power: PASS           full load 8.4896 mW, idle 0.6799 mW, ratio 8.01 % (limit 15 %)

==========================================  ====================  ====================
Figure                                      r13_release           This run
==========================================  ====================  ====================
Setup slack, func SS / TT / FF              +93.0 / +267.5 /      +84.9 / +260.3 /
                                            +361.0 ps             +359.2 ps
Setup slack, shift SS                       +6.60 ns              +6.61 ns
Hold slack, func FF / SS                    +8.8 / +14.0 ps       +10.3 / +36.6 ps
Clock tree skew                             72.2 ps               35.7 ps
Port register spread                        26.8 ps               18.2 ps
Memory clock pin slew, SS                   up to about 114 ps    33 to 45 ps
Placed cells                                45,235                44,206
Cell area without fill and taps             6,780.6 um2           6,687.3 um2
Utilization, cells, taps and macros         55.7%                 55.4%
SLVT share                                  2.25%                 1.45%
Idle to full standard-cell power            8.98%                 8.01%
IR drop, VDD / VSS (estimate)               1.69% / 1.54%         1.69% / 1.54%
Power at SS (estimate)                      60.07 mW              59.97 mW
DRC, router violations, LVS                 0, 0, 0               0, 0, 0
==========================================  ====================  ====================

The memory clock pin slew and the leads of ``r13_release`` come from a timing
query of the project's own on sign-off's parasitics, not from a sign-off
check. The drop of 1,029 placed cells is mostly hold buffers, which the
smaller skew no longer needs; that cause was reasoned from the figures, not
traced cell by cell.
