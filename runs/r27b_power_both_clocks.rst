Power at both clocks and the project's IR drop
==============================================

Release 3.0 runs release 2.1's layout (commit ``8d6e075``) at a 1.0 ns core
clock, where release 2.1 was signed off at 1.25 ns. This run states the
idle-to-full power ratio at both periods and the static IR drop with 4 and
5 mW for each memory, on release 2.1's routed netlist and DEF and the SS
parasitics of its sign-off run. Figures that include the memories rest on
their typical-only model and the assumed extra power, so they are estimates.

Idle power at two periods
-------------------------

The workload runs once, at the testbench's own 1.25 ns clock and without cell
delays, so every net makes the same transitions per cycle at any period.
``scripts/idle_power.py --period-ps P`` keeps each net's transitions per cycle
and duty, scales its rate by 1,250/P, and has the timer read
``constraints/func.sdc`` with ``::clk_period`` set to P. It fails when the
timer's ``clk`` has another period. A one-off run with the testbench's clock
set to 1.0 ns gave the same 11.7683 and 0.8515 mW as the scaled run.

The SDC period matters on its own. With the 1.25 ns activity and the
constraints' new 1.0 ns default, the clock group read 4.159 mW instead of
4.115 mW, so the ratio at 1.25 ns is only reproduced with both set to 1.25 ns::

   idle_power: at 1000 ps: full load 11.7683 mW, idle 0.8515 mW (leakage 0.2229), ratio 7.24% (limit 15%), added leakage allowed 1.0750 mW
   idle_power: at 1250 ps: full load 9.4558 mW, idle 0.7258 mW (leakage 0.2229), ratio 7.68% (limit 15%), added leakage allowed 0.8148 mW
   idle_power: PASS

.. list-table::
   :header-rows: 1

   * - Period
     - Full load (mW)
     - Idle (mW)
     - Idle leakage (mW)
     - Ratio
     - Added leakage allowed (mW)
   * - 1.25 ns
     - 9.4558
     - 0.7258
     - 0.2229
     - 7.68%
     - 0.815
   * - 1.0 ns
     - 11.7683
     - 0.8515
     - 0.2229
     - 7.24%
     - 1.075

Leakage added by a Vt change adds alike to idle I and full load F, so the
15% limit allows (0.15 F − I) / 0.85. Idle also rises at 1.0 ns, because the
clock tree still toggles, but full load rises more. The 1.25 ns case binds,
at 0.815 mW (1.0 mW of added leakage would give 16.5% at 1.25 ns and 14.5% at
1.0 ns).

Static IR drop
--------------

``make ir-drop`` runs ``scripts/ir_drop.py``, which loads the routed DEF in
OpenROAD with the SS Liberty files and parasitics, sets the saturated
window's activity at the chosen period, and solves each rail with
``analyze_power_grid`` from the feed points of ``signoff/tme.toml`` (108 on
VDD, 72 on VSS, all on the M9 pins). Layers and vias take the platform's
``setRC.tcl`` values, and M8 and M9 those of ``flow/final_rc.tcl``.

The solver adds the power given with ``set_pdnsim_inst_power`` to the timer's,
while its printed total counts the given power alone. Given the timer's
power plus 4 mW, each memory drew its Liberty power twice, and the drop at
1.25 ns read 2.65% instead of 1.77%. The script now gives the extra power
alone, and fails unless each memory's current through its M4 to M5 vias
equals its timer power plus the extra, divided by 0.63 V, within 2%.

.. list-table::
   :header-rows: 1

   * - Memory extra
     - Period
     - Block power (mW)
     - VDD
     - VSS
   * - 4 mW
     - 1.25 ns
     - 64.07
     - 11.14 mV, 1.77%
     - 10.35 mV, 1.64%
   * - 4 mW
     - 1.0 ns
     - 71.78
     - 12.604 mV, 2.001% (fails)
     - 11.69 mV, 1.86%
   * - 5 mW
     - 1.25 ns
     - 72.07
     - 12.41 mV, 1.97%
     - 11.55 mV, 1.83%
   * - 5 mW
     - 1.0 ns
     - 79.78
     - 13.88 mV, 2.20%
     - 12.89 mV, 2.05%

Shares are of the SS supply of 0.63 V, as sign-off states them. The worst
point is always a meta memory, ``u_bank0.u_meta_ram`` on VDD and
``u_bank1.u_meta_ram`` on VSS. The block current for the NIC is the block
power over 0.63 V, from 102 mA (4 mW, 1.25 ns) to 127 mA (5 mW, 1.0 ns).

At 4 mW and 1.25 ns sign-off reported 1.69% and 1.55%. This run takes the
saturated window, while sign-off's power covers the whole workload run:
standard cells 9.456 against 8.78 mW, memories at the timer 22.62 against
20.30 mW, and the worst meta memory 8.44 against 7.95 mW with the extra, so
the drop here is 5 to 6% higher. With M8 and M9 at 0.01 instead of the
extraction rules' values the run gives 1.815% and 1.669%, so the top layers'
values do not explain the difference.

Straps near the memories
------------------------

Halving one layer's resistance at a time (5 mW, 1.0 ns, VDD, 13.9 mV) shows
where the drop lies: M6 −1.8 mV, M4 −1.5 mV (the memory's own pins), M5
−1.2 mV, M8 −0.8 mV, V4 and M9 −0.6 mV, M7 −0.5 mV, every other layer or via
0.4 mV or less. Each option below added straps over the memories with a macro
grid in the session, on top of the laid-out grid, without touching M9, the
outline or the pins. Tracks are counted as the strap width plus one pitch,
rounded up to whole tracks, along each strap.

.. list-table::
   :header-rows: 1

   * - Option
     - Added
     - Signal tracks
     - VDD, VSS at 5 mW and 1.0 ns
   * - as laid out
     -
     -
     - 13.88 mV (2.20%), 12.89 mV (2.05%)
   * - A: one M5 pair (0.12 um) midway between the M5 pairs over each meta memory
     - 4 straps, 132 um
     - 530 track um of M5 (8 of the 174 tracks over each meta memory), 8 nets on those tracks
     - 9.76 mV (1.55%), 9.31 mV (1.48%)
   * - A over every memory
     - 40 straps, 3,136 um
     - 12,543 track um of M5
     - 9.76 mV (1.55%), 9.31 mV (1.48%)
   * - B: one M6 pair (0.288 um) midway between the M6 pairs over each meta memory
     - 24 straps, 132 um
     - 795 track um of M6, about 55 nets on those tracks
     - 10.70 mV (1.70%), 9.42 mV (1.50%)
   * - B over every memory
     - 204 straps, 2,597 um
     - 15,579 track um of M6
     - 10.69 mV (1.70%), 9.43 mV (1.50%)

Over the meta memories alone, at both clocks:

.. list-table::
   :header-rows: 1

   * - Option
     - 4 mW, 1.25 ns
     - 4 mW, 1.0 ns
     - 5 mW, 1.25 ns
     - 5 mW, 1.0 ns
   * - A
     - 1.24%, 1.19%
     - 1.41%, 1.34%
     - 1.38%, 1.32%
     - 1.55%, 1.48%
   * - B
     - 1.36%, 1.20%
     - 1.54%, 1.36%
     - 1.52%, 1.34%
     - 1.70%, 1.50%

The solver puts each memory's current at the middle of each M4 supply pin,
and the pin carries it sideways to the M5 straps. Option A's strap lands on
that point, so part of its gain rests on the abstract's pins. A real memory
draws along its pins, and there the drop without the strap and the gain of
the strap are both smaller. Option B adds paths from M7 down to M5 and does
not lean on the pin model. An M7 pair within 5.4 um of each memory could not
be tried, because the grid tool found no room for it beside bank 1's meta
memory.

Option A is proposed for the grid, with B as the choice that does not depend
on the memory abstract. For A, ``fakeregfile_128x64`` takes a macro grid of
its own with an M5 pair, ground first, 0.12 um wide and 0.072 um apart, whose
centres lie at x = 37.56 and 37.752 um in both banks (4.28 um from the
memory's left edge), with connections from M4 to M5 and from M5 to M6. The
router must move the 8 nets whose M5 wires use those tracks.

Not run
-------

No changed grid was routed, timed or checked for DRC, and ``flow/pdn.tcl`` is
unchanged. Sign-off's whole-run activity was not reproduced, so the 0.08 and
0.09 point difference from sign-off is explained by the power figures, not
by a run at sign-off's power. The current densities that the IR run writes
are not judged.
