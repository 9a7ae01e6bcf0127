Release 2.1 at 1 GHz
====================

Release 2.1's routed layout (commit ``8d6e075``, run record
``r26_release_2_1``) was timed with ``clk`` at 1.0 ns and ``axi_clk`` at
2.0 ns in the ``func`` mode, at SS, TT and FF, on sign-off's database and
parasitics of that release's build. This is the starting point of the 1 GHz
speed grade and the first column of its tables. Nothing in the layout was
changed.

Run
---

``make period-timing`` (``scripts/period_timing.tcl``, then
``scripts/period_classes.py``) reads the libraries, database and parasitics
that sign-off's ``func`` run of each corner names, applies
``constraints/func.sdc`` at the chosen period, and lists every endpoint under
300 ps of setup slack and 25 ps of hold slack, each with its worst path.
Endpoints are put in the first class of the specification's table (Speed
grades) that their worst path fits, so an endpoint counts once. The run was
made at commit ``8d1f127`` with ``PERIOD_SIGNOFF`` set to release 2.1's
sign-off folder, at 1000 ps and again at 1250 ps, and ``make memory-lead``
ran on the same database and parasitics with the 1.0 ns constraints.

At 1.25 ns the script gives sign-off's own figures for release 2.1: setup
+107.0, +276.4 and +360.9 ps, hold +35.7, +21.4 and +10.3 ps at SS, TT and
FF.

Results
-------

=======  ============  ============  ==============  ============
Corner   Setup WNS     Setup TNS     Failing ends    Hold WNS
=======  ============  ============  ==============  ============
SS       -143.0 ps     -66,563.6 ps  2,065           +35.7 ps
TT       +26.4 ps      0             0               +21.4 ps
FF       +110.9 ps     0             0               +10.3 ps
=======  ============  ============  ==============  ============

1,641 more endpoints at SS lie within 25 ps of failing. Hold does not depend
on the period, so it is as at 800 MHz.

By class at SS (worst slack in ps, failing endpoints and TNS at 1.0 ns):

================================================  ========  ========  =======  ===========
Class                                             1.25 ns   1.0 ns    Failing  TNS (ps)
================================================  ========  ========  =======  ===========
memory read to the hit and commit registers       +162.6    -87.4     4        -203.7
dispatch to memory address and write data         +118.7    -131.3    98       -7,251.3
self-test checker compare                         +107.0    -143.0    11       -920.0
wildcard two-hit pick                             +111.7    -138.3    776      -28,467.8
reset inputs to the synchronizers                 +120.6    -129.4    4        -320.7
AXI request registers to the core                 +168.4    -81.6     3        -126.4
AXI clock and AXI ports                           > +300    +139.4    0        0
queue tail to the ready registers                 +252.9    +2.9      0        0
clock gate enables                                +130.3    -119.7    436      -11,813.6
result queue                                      +175.7    -74.3     459      -9,495.0
other ports                                       +155.2    -94.8     65       -2,622.2
match and commit                                  +155.9    -94.1     49       -1,887.6
lane registers                                    +186.6    -63.4     90       -1,732.1
ingress buffers                                   +181.2    -68.8     52       -1,110.9
other registers                                   +182.1    -67.9     18       -609.2
================================================  ========  ========  =======  ===========

Every class loses the 250 ps of the period, so the order at 1.0 ns is that of
release 2.1's slacks. The wildcard pick, the clock gate enables and the result
queue hold 1,671 of the 2,065 failing endpoints. The clock gate enables are
the leaf gates' enables from ``u_match_commit`` and the lanes, which the
layout flow times a clock-tree stage earlier than the flip-flops behind them.

The reset class does not depend on the block. Sign-off bounds an asynchronous
input by ``set_max_delay -ignore_clock_latency`` and counts the port's 600 ps
outside budget from the mean clock arrival, so the reset reaches the port at
1018.2 ps (600 ps after the mean arrival of 418.2 ps at SS). The bound drops
the capture clock's latency but not that arrival, so at 1.0 ns the path fails
before it enters the block: the input buffer, the scan-mode bypass gate and
the wire take 71 ps and the first stage's setup 35 ps. At 1.25 ns the same
path kept +120.6 ps.

Memory clock leads at 1.0 ns (``make memory-lead``; setup into and out of
each memory at SS, hold into it at FF, in ps):

=====================================  =======  ========  =========  ========
Pin                                    Lead SS  Setup in  Setup out  Hold in
=====================================  =======  ========  =========  ========
``u_bank0.u_entry_ram.u_macro/clk``    50.3     -114.3    +39.3      +20.4
``u_bank0.u_key_ram0.u_macro/clk``     64.7     -129.8    -78.0      +41.3
``u_bank0.u_key_ram1.u_macro/clk``     63.5     -131.4    -87.9      +39.1
``u_bank0.u_meta_ram.u_macro/rclk``    52.7     -74.5     -103.1     +35.7
``u_bank0.u_meta_ram.u_macro/wclk``    53.6     -80.2     none       +23.7
``u_bank1.u_entry_ram.u_macro/clk``    53.2     -111.3    +16.9      +20.4
``u_bank1.u_key_ram0.u_macro/clk``     66.9     -131.0    -97.1      +40.0
``u_bank1.u_key_ram1.u_macro/clk``     50.3     -122.3    -101.0     +35.7
``u_bank1.u_meta_ram.u_macro/rclk``    58.9     -83.4     -56.8      +40.1
``u_bank1.u_meta_ram.u_macro/wclk``    67.5     -42.0     none       +29.3
=====================================  =======  ========  =========  ========

The derivation returns 67.0 ps for lane 0 and 50.0 ps for lane 1, as at
1.25 ns, since it rests on hold at FF. Both sides of the key memories fail by
78 to 131 ps, so a lead moved either way trades one side for the other, and
the leads stay as derived.

Report excerpt (SS, 1.0 ns)::

     setup: WNS -143.0 ps, TNS -66563.6 ps, 2065 failing, 1641 within 25 ps
       memory read to the hit and commit registers  worst    -87.4  failing     4  TNS     -203.7  near     2  u_bank0.u_key_ram1.u_macro/rd_out[126] -> u_bank0.u_key_ram1.mismatch_bit[0]$_DFF_P_/D
       dispatch to memory address and write data    worst   -131.3  failing    98  TNS    -7251.3  near     0  u_op_queue.dispatch[0]$_DFF_P_/QN -> u_bank0.u_key_ram1.u_macro/addr_in[0]
       wildcard two-hit pick                        worst   -138.3  failing   776  TNS   -28467.8  near   956  u_wildcard_list.search_key[50]$_DFFE_PP_/QN -> u_wildcard_list.second_handle[15]$_DFF_P_/D
       reset inputs to the synchronizers            worst   -129.4  failing     4  TNS     -320.7  near     0  rst_n -> u_clock_reset.u_core_reset_sync.first_stage$_SDFF_PP1_/D

Not checked
-----------

The run times the ``func`` mode only. The ``shift`` and ``capture`` modes do
not change with the core clock. Power and IR drop at 1.0 ns were not measured
on this layout here.
