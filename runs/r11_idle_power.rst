Idle-to-full standard-cell power
================================

The specification limits idle standard-cell power to 15% of full-load
power at the SS corner. ``make idle-power`` runs ``scripts/idle_power.py`` on
the routed netlist (``build/tme/final.v``) with the SS parasitics that
sign-off extracted (``build/signoff-full/parasitics/SS.spef``). It runs the
testbench's workload (``+test=workload``) on the netlist in the simulator,
with the kit's cell models and the memory models, and dumps every net of
``tme_tb.dut``. Two windows are cut from the dump:

- full load: the 4,000 cycles over which the testbench counts throughput, which
  start 300 cycles after the first arrival, with both ports saturated
- idle: from ``idle_start_ns`` to ``idle_end_ns`` as the testbench prints them

For each window the script counts the transitions and the high time of every
net, sets them on the net's driver with ``set_power_activity``, and reports
power in OpenROAD with the SS Liberty files of all three Vt flavours and
``constraints/func.sdc``. Standard-cell power is the sum of the sequential,
combinational and clock groups, so the memories are left out.

First attempt
-------------

The first version read the dump with ``read_vcd -scope tme_tb/dut``. It
matched only the port bits of the flat netlist::

   Annotated 454 pin activities.
   vcd           454
   unannotated 174992

Every internal net kept the default activity, and idle came out above full
load (4.19 mW against 4.06 mW). The script now sets the activity of each
net's driver itself and fails when more than 1% of the nets lack activity or
parasitics. In the run below 8 nets have no driver (the ``scan_out`` bits,
which are assigned from their buffer nets) and 221 drivers have no
parasitics. Those nets have no load: reserved port bits, unused half-adder
carries, unused meta memory read bits and tie cells.

Result
------

Both windows come from one workload run, which passed its own checks
(``FIGURE ops_per_cycle 0.994``, ``BENCH PASS``)::

   idle_power: full window 567.5 to 5567.5 ns (4000 cycles of 1.25 ns)
   idle_power: idle window 5910.0 to 6410.0 ns (400 cycles of 1.25 ns)
   idle_power: arr_valid high for 100.0% of the full window and 0.0% of the idle window
   idle_power: full load 8.5867 mW, idle 0.7710 mW, ratio 8.98% (limit 15%)
   idle_power: PASS

============================  ==========  ==========
Group at SS (mW)              Full load   Idle
============================  ==========  ==========
Clock tree buffers (443)      2.505       0.218
Clock gates (1,257)           1.034       0.022
Flip-flops (9,718)            2.976       0.133
Other logic (33,817)          2.072       0.398
Standard cells                8.587       0.771
Memories, left out            22.616      1.031
============================  ==========  ==========

At idle 76 of the 429 clock tree nets still switch. They carry the tree from
the clock entry to the root gates, the AXI clock and the leaves that feed 162
flip-flops (143 in the AXI slave, 14 in the ingress control, 5 in clock and
reset control) and 59 clock gates. The other 9,556 flip-flops see a stopped
clock.

Leakage is 0.199 mW at idle, about a quarter of the idle figure. The 1,018
SLVT cells that timing repair placed leak 0.103 mW, more than the 43,161 RVT
cells (0.084 mW), and the 1,056 LVT cells leak 0.012 mW. The testbench drives
random data on ``arr_data`` and ``post_data`` while their valid is low, so
the input buffers of those ports also switch at idle. That power is part of
"other logic".

Not checked
-----------

The memories' power comes from their abstract Liberty files, so it is an
estimate, and it is outside the ratio in any case. The simulation has no
delays, so glitches are not counted. The full-load window is placed from the
first rise of ``arr_valid`` and can be one cycle off the testbench's own
count. The idle window is the 400 cycles that the testbench leaves.

The check was seen to fail on bad inputs. With a parasitics file that does
not exist it stops before simulating, and with the SS parasitics of an
earlier layout (``build/signoff-slack``) it finds too many nets without
parasitics (both exit 2)::

   idle_power: FAIL /var/cache/tme-build/signoff-full/parasitics/missing.spef is missing or empty
     full: activity on 46598 nets (8 without a driver), 1007 drivers without parasitics
   idle_power: FAIL full: more than 1% of the nets lack activity or parasitics
