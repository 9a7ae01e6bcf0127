First whole sign-off
====================

The routed layout (``make final``) was signed off as a whole with
``signoff run signoff/tme.toml --out build/signoff-full``. It took 13 minutes
and ended ``SIGNOFF FAIL`` with 25 checks passed and four failed::

   FAIL  structure    4 of 6 items passed, 50 s
           fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output": res_data[52], ...
           fail unread_input: 86 unread inputs not listed under [[allow]] what = "unread_input": arr_data[100], ...
   FAIL  crossings    3 of 4 items passed, 111 s
           fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed, 720 s
           fail drop/VDD: 4.467 % (at most 2), 28.1 mV at u_bank1.u_meta_ram.u_macro (37.46, 69.504)
           fail drop/VSS: 5.0678 % (at most 2), 31.9 mV at u_bank1.u_meta_ram.u_macro (37.46, 69.12)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tme: run once with --record, and commit it

Before that run, ``--only slack,electrical`` on the first routed layout had
failed on two items. The scan outputs had no port buffer (run record
``r06_scan_out_gate``), and hold in shift mode missed by 59 ps from
``axi_rst_n`` to the first stage of its synchronizer. The hold exception on
the reset ports was in ``constraints/resets.sdc``, which the flow reads, so
the flow never padded that path, while shift mode times the reset ports as
clocked inputs. The exception now stands in ``constraints/func.sdc`` alone,
and both checks passed before the whole run.

Causes and fixes
----------------

Structure. The interface leaves the reserved bits of ``arr_data`` (127 to
96) and ``post_data`` (127 to 82), address bits 1 and 0 and ``wstrb`` of the
AXI port unread, and drives ``res_data`` bits 63 to 52 at zero. Each is now
listed under ``[[allow]]`` in ``signoff/tme.toml``, with the interface
sections as the reason.

Crossings. Sign-off searches shift mode for nothing but the scan chains, so
the ``other`` entry for the reset ports in shift mode matched nothing. The
entry was removed.

IR drop. At 60 mW, of which 52 mW is the memories' own power, the worst drop
sat at the meta memories, between bumps. The M8 and M9 straps were 1.6 um
wide on a 21.6 um pitch, so each bump fed one strap of its rail. Both layers
carry no signal, so ``flow/pdn.tcl`` now lays 1.8 um straps (under the 2 um
width limit) on a 5.6 um pitch, and the M7 straps that join M6 to M8 on a
10.8 um pitch. Each bump's 16 um pad then covers three straps of its rail,
which ``[power]`` in ``signoff/tme.toml`` feeds at three points each. The
bumps are taken on a 50 um grid for each rail, the two rails offset by
25 um in both axes.

Record. ``runs/signoff.csv`` did not exist yet. A run of the checks that
give the recorded figures (``--only lock,design,bench,size,gatesim,rtl,
placement,routing,power,slack,sdc,constrained,exceptions,goals --record``)
wrote its 17 figures.

Result
------

After the grid change the layout was rebuilt, and the checks that depend on
it ran again with ``--only structure,crossings,equiv,placement,macros,grid,
routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical``. All 16
passed::

   PASS  structure    7 of 7 items passed, 45 s
   PASS  crossings    3 of 3 items passed, 86 s
   PASS  ir           2 of 2 items passed, 573 s
           note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 72 points of power.sources
   SIGNOFF PARTIAL tme (not signed off): 16 passed

=====================================  ====================  ====================
Figure                                 Whole run             After the fixes
=====================================  ====================  ====================
IR drop, VDD                           4.47% (28.1 mV)       1.69% (10.6 mV)
IR drop, VSS                           5.07% (31.9 mV)       1.54% (9.7 mV)
Structure, unlisted items              98                    0
Worst setup slack, func SS             +75.2 ps              +93.0 ps
Worst hold slack, func FF              +13.3 ps              +8.8 ps
Port register spread, clk SS           24.6 ps               26.4 ps
Power, workload at SS                  59.98 mW              60.07 mW
Placed cells                           45,592                45,235
Cell area, without fill and taps       6,768 um2             6,781 um2
Utilization, cells, taps and macros    55.65%                55.70%
Router violations, DRC markers judged  0, 0                  0, 0
LVS opens, shorts                      0, 0                  0, 0
Wire length                            319,287 um            315,347 um
=====================================  ====================  ====================

Power and IR drop are estimates, because the memories have no power model
beyond their Liberty figures and the specification's 4 mW each. The timing
of paths through the memories rests on their typical views under a 10%
derate.

A second whole run then judged the final layout and ended
``SIGNOFF PASS``, with the record check within 2% of ``runs/signoff.csv``.
It was started by a dry run of ``make signoff``, whose recipe called make
for the reset check and was therefore executed. The recipe now calls the
reset check directly, so a dry run only prints it. The project's own checks
passed on the same layout: the cell report on ``final.def`` (no excluded
cell, 2.25% SLVT, no SLVT cell on a clock net), utilization of the placed
DEF (53.16% against 54 +/- 1%), the reset check on ``final.v`` and the
floorplan check. Excerpts of both whole runs are in
``r10_signoff_excerpt.txt``.

Scan shift through the chains is not simulated by any check yet, and the
idle-to-full power ratio of the specification is not measured.
