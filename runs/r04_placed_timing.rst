Placed timing of the full RTL
=============================

This run takes the RTL through synthesis, the floorplan, scan insertion,
global placement with timing, resizing and detailed placement, and times the
result at the slow corner. The constraints are the flow's functional ones,
with 5% derates on cells and nets, 10% on the memories, 40 ps of setup
uncertainty, and ``scan_en`` and ``scan_mode`` held low as the functional mode
holds them. Clocks are ideal, since no clock tree is built yet, so the hold
figure means little.

Figures
-------

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Synthesized cells                           32,755 (8,970 registers)
Clock gates after synthesis                 1,145 ``ICGx1_ASAP7_75t_R``
Synthesized cell area                       4,736 um2, macros 8,989 um2
Core, from 54% utilization                  130.194 x 195.480 um
Placed cells (no tap, fill or decap)        36,067
Placed utilization (cells and macros)       57.6%
Scan chains                                 8, of 1,121 to 1,122 flops
Excluded cells, SLVT share                  0, 0.94%
Worst setup slack, SS                       +95.5 ps
Total negative setup slack, SS              0 ps
Worst hold slack, SS, ideal clocks          -5.5 ps
==========================================  ==============================

The target at this stage is a worst setup slack no worse than -62 ps, about
5% of the 1,250 ps period. It is met with 157 ps to spare.

Worst paths
-----------

The stage names are those of the pipeline in the specification's operation
section.

=====  ===============================================  =====================================================  =============================
Slack  Start                                            End                                                    Stage
=====  ===============================================  =====================================================  =============================
95.5   ``u_match_commit.live_count[0]``                 ``u_control_registers.response_rdata[11]``             control register read
117.0  ``u_op_queue.dispatch[4]``                       ``u_bank0.u_key_ram1.u_macro/addr_in[0]``              DS, memory address
117.8  ``u_op_queue.tail[1]``                           ``u_bank0.u_key_ram1.u_macro/ce_in``                   DS, memory enable
118.0  ``u_control_registers.return_count[0]``          ``u_control_registers.return_count[31]``               counter increment
129.5  ``u_match_commit.grow_eighth[0][1]``             ``u_match_commit.bin_small[4][1]``                     CM, sequence-window counts
144.9  ``u_wildcard_list.search_key[28]``               ``u_wildcard_list.second_index[3]``                    SL, wildcard two-hit pick
223.9  ``u_bank1.u_meta_ram.u_macro/rdata_out[32]``     ``u_bank1.sl_key_row[56]``                             RD, meta read
224.6  ``u_bank1.cm_bin[0]``                            ``u_result_queue.entry[12][51]``                       CM, result write
394.2  ``u_bank0.u_entry_ram.u_macro/rd_out[65]``       ``u_bank0.sl_order[4]``                                RD, entry read
=====  ===============================================  =====================================================  =============================

The worst path runs through 17 cells in 1,073 ps, from the sequence-window
count in the commit logic, in the centre, to the read-data register of the
control registers, in the south-west. The dispatch paths cross the die from
the operation queue on the west edge to the memories in the north-east. Both
would gain from a register stage or a shorter select tree in the RTL, should
the clock tree and routing take more than the margin left.

Ports
-----

The worst path of each port is listed in ``3_place_timing.rpt``. The tightest
are:

=====  ======================================  ============================================
Slack  Start                                   End
=====  ======================================  ============================================
203.0  ``post_valid``                          ``u_post_buffer.entry_data[0][23]``
264.4  ``arr_valid``                           ``u_arrival_buffer.entry_wait[0][0]``
339.8  ``res_ready``                           ``u_result_queue.head[2]``
344.7  ``u_post_buffer.in_ready``              ``post_ready``
444.7  ``u_result_queue.res_valid``            ``res_valid``
=====  ======================================  ============================================

Early sign-off
--------------

``make early`` on the detail-placed DEF judged the constraints in every mode
and corner with ideal clocks, and the taps::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
           note: only taps were judged, by the rows and by the 36067 of 36067 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 70 s
   PASS  sdc          22 of 22 items passed, 71 s
   SIGNOFF PARTIAL tme (not signed off): 5 passed; not run: design, bench, ...

``make check-floorplan`` passed all 24 of its checks on the same DEF, and the
cell report found no excluded cell.

What was not checked
--------------------

No clock tree, routing or extraction has been run, so hold, clock skew at
the port registers, routing overflow and DRC are not known yet. The memories
have a typical view only, so their paths are estimates under the 10% derate.
