Worst paths of the released layout
==================================

Sign-off times the routed engine flat, with propagated clocks and extracted
parasitics, in the functional and scan shift modes at the SS, TT and FF
corners. For every endpoint it records the slack of its worst path, the
startpoint and the check, beside its path reports. This run lists the ten
worst endpoints of each mode for setup at SS and hold at FF, names the
pipeline stage of each, and gives the worst path of every port group against
its budget. The data are sign-off's output of the release run
(``r18_release_1_0``, commit ``6ada64e``).

Method
------

``scripts/worst_paths.py`` takes the sign-off output folder and writes the
tables, a TSV of the same rows and the excerpt. This run was::

   python3 scripts/worst_paths.py build/signoff-full --out build/worst-paths \
       --run r18_release_1_0 --excerpt build/worst-paths/excerpt.txt

The endpoint tables come from sign-off's per-endpoint records of each mode and
corner (``sta.tsv``, one ``slack`` record per endpoint, with side, check,
slack in ns, endpoint pin and startpoint), which hold every endpoint, 21,860 to 21,866 per mode and check. An input port's worst path is not always the worst path at
its endpoint, so the records cannot give the port groups. For those the
script times sign-off's inputs again in OpenSTA: the routed netlist, the
Liberty files that sign-off read, its SPEF for the corner and the constraints
as sign-off read them (``effective.sdc``). Before it uses that session, the
script checks that the worst setup and hold slacks and the ten worst
endpoint slacks of each session equal sign-off's within 0.05 ps, and that the
worst output path of each output group equals sign-off's record. All four
sessions matched to the printed digit::

   worst_paths: func SS max: timer matches sign-off, worst 94.0 ps
   worst_paths: func FF min: timer matches sign-off, worst 11.5 ps
   worst_paths: shift SS max: timer matches sign-off, worst 6625.0 ps
   worst_paths: shift FF min: timer matches sign-off, worst 11.1 ps

A stage name follows the pipeline of the specification's operation section
and is given by the endpoint register, so a path that ends in ``sl_*`` is RD
work and one that ends in ``cm_*`` is SL work. A path that starts at a memory
read port is named after that read. A pin other than ``D`` is shown after the
register name.

Worst endpoints
---------------

Functional setup, SS
^^^^^^^^^^^^^^^^^^^^

From sign-off's endpoint records, which the timer reproduced.

=====  ====================================  ===============================================  ==========================
Slack  Start                                 End                                              Stage
=====  ====================================  ===============================================  ==========================
94.0   ``axi_rst_n``                         ``u_clock_reset.u_axi_reset_sync.first_stage``   reset synchronizer
100.9  ``rst_n``                             ``u_clock_reset.u_core_reset_sync.first_stage``  reset synchronizer
137.5  ``u_match_commit.grow_eighth[0][1]``  ``u_match_commit.bin_small[6][2]``               CM, sequence-window counts
138.6  ``u_match_commit.grow_eighth[0][0]``  ``u_match_commit.bin_small[7][2]``               CM, sequence-window counts
141.2  ``u_match_commit.grow_eighth[0][0]``  ``u_match_commit.bin_live[7][11]``               CM, sequence-window counts
141.5  ``u_match_commit.grow_valid[1]``      ``u_wildcard_list.entry_key[12][60]``            CM, wildcard list update
141.6  ``u_match_commit.grow_valid[1]``      ``u_match_commit.bin_live[4][11]``               CM, sequence-window counts
142.7  ``u_match_commit.grow_valid[1]``      ``clockgate$_159/ENA``                           clock gate enable
143.0  ``u_match_commit.grow_valid[1]``      ``u_match_commit.bin_small[4][1]``               CM, sequence-window counts
144.9  ``u_match_commit.grow_valid[1]``      ``u_wildcard_list.entry_key[17][22]``            CM, wildcard list update
=====  ====================================  ===============================================  ==========================

Functional hold, FF
^^^^^^^^^^^^^^^^^^^

From sign-off's endpoint records, which the timer reproduced.

=====  ====================================  =========================================  ==========
Slack  Start                                 End                                        Stage
=====  ====================================  =========================================  ==========
11.5   ``post_data[34]``                     ``u_post_buffer.entry_data[1][34]``        port input
11.5   ``post_data[3]``                      ``u_post_buffer.entry_data[0][3]``         port input
12.7   ``u_match_commit.bin_live[1][6]``     ``u_match_commit.wild_live[6][4]/SI``      scan chain
12.8   ``u_bank1.sl_data[31]``               ``u_op_queue.entry_data[5][24]/SI``        scan chain
12.8   ``u_bank1.cm_index[1]``               ``u_op_queue.entry_bin[0][1]/SI``          scan chain
12.8   ``u_bank1.rd_flags[1]``               ``u_bank0.cm_valid/SI``                    scan chain
12.9   ``u_bank1.rd_data[4]``                ``u_op_queue.entry_key[13][1]/SI``         scan chain
12.9   ``u_bank1.buffer_bin[1][2]``          ``u_op_queue.entry_key[7][4]/SI``          scan chain
13.0   ``u_result_queue.entry[14][44]``      ``u_result_queue.entry[14][46]/SI``        scan chain
13.1   ``u_wildcard_list.entry_key[17][3]``  ``u_wildcard_list.entry_flags[23][1]/SI``  scan chain
=====  ====================================  =========================================  ==========

Scan shift setup, SS
^^^^^^^^^^^^^^^^^^^^

From sign-off's endpoint records, which the timer reproduced.

======  =========  ===================================  =======================
Slack   Start      End                                  Stage
======  =========  ===================================  =======================
6625.0  ``rst_n``  ``u_wildcard_list.entry_valid[17]``  reset, test-mode bypass
6626.9  ``rst_n``  ``u_wildcard_list.entry_valid[10]``  reset, test-mode bypass
6627.5  ``rst_n``  ``u_wildcard_list.entry_valid[20]``  reset, test-mode bypass
6628.3  ``rst_n``  ``u_wildcard_list.entry_valid[21]``  reset, test-mode bypass
6643.4  ``rst_n``  ``u_wildcard_list.entry_valid[2]``   reset, test-mode bypass
6645.5  ``rst_n``  ``u_wildcard_list.entry_valid[1]``   reset, test-mode bypass
6647.7  ``rst_n``  ``u_wildcard_list.entry_valid[11]``  reset, test-mode bypass
6650.8  ``rst_n``  ``u_wildcard_list.entry_valid[13]``  reset, test-mode bypass
6651.9  ``rst_n``  ``u_wildcard_list.entry_valid[7]``   reset, test-mode bypass
6653.6  ``rst_n``  ``u_wildcard_list.entry_valid[3]``   reset, test-mode bypass
======  =========  ===================================  =======================

Scan shift hold, FF
^^^^^^^^^^^^^^^^^^^

From sign-off's endpoint records, which the timer reproduced.

=====  =================================  =====================================  ==========
Slack  Start                              End                                    Stage
=====  =================================  =====================================  ==========
11.1   ``post_data[34]``                  ``u_post_buffer.entry_data[1][34]``    port input
11.1   ``post_data[3]``                   ``u_post_buffer.entry_data[0][3]``     port input
12.7   ``u_match_commit.bin_live[1][6]``  ``u_match_commit.wild_live[6][4]/SI``  scan chain
12.8   ``u_bank1.sl_data[31]``            ``u_op_queue.entry_data[5][24]/SI``    scan chain
12.8   ``u_bank1.cm_index[1]``            ``u_op_queue.entry_bin[0][1]/SI``      scan chain
12.8   ``u_bank1.rd_flags[1]``            ``u_bank0.cm_valid/SI``                scan chain
12.9   ``u_bank1.rd_data[4]``             ``u_op_queue.entry_key[13][1]/SI``     scan chain
12.9   ``u_bank1.buffer_bin[1][2]``       ``u_op_queue.entry_key[7][4]/SI``      scan chain
13.0   ``post_data[5]``                   ``u_post_buffer.entry_data[1][5]``     port input
13.0   ``u_result_queue.entry[14][44]``   ``u_result_queue.entry[14][46]/SI``    scan chain
=====  =================================  =====================================  ==========

Ports
-----

A budget is the external delay of the port constraints, counted from the mean
clock arrival at the registers. The reset ports also carry a bound of
1,250 ps on every path from them and no hold check in functional
mode. ``scan_en``, ``scan_mode`` and, in functional mode, ``scan_out`` are
held constant by case analysis, so they have no timed path.

Port setup, SS
^^^^^^^^^^^^^^

From the timer on sign-off's inputs. The output paths agree with sign-off's records.

=================================  ======================  ============  =======  ================================  ==============================================
Port group                         Budget, max / min (ps)  Clock         Slack    Start                             End
=================================  ======================  ============  =======  ================================  ==============================================
``arr_*`` inputs (func)            450 / 0                 clk           198.3    ``arr_valid``                     ``u_arrival_buffer.entry_data[0][12]``
``arr_ready`` (func)               450 / 0                 clk           565.5    ``u_arrival_buffer.in_ready``     ``arr_ready``
``post_*`` inputs (func)           600 / 0                 clk           191.6    ``post_valid``                    ``u_post_buffer.entry_data[0][31]``
``post_ready`` (func)              600 / 0                 clk           417.8    ``u_post_buffer.in_ready``        ``post_ready``
``res_ready`` (func)               550 / 0                 clk           253.7    ``res_ready``                     ``u_result_queue.head[4]``
``res_*`` outputs (func)           550 / 0                 clk           460.5    ``u_result_queue.res_valid``      ``res_valid``
``s_axi_*`` inputs (func)          1200 / 0                axi_clk       631.7    ``s_axi_wvalid``                  ``u_axi_slave.request_address[2]``
``s_axi_*`` outputs (func)         1200 / 0                axi_clk       1066.4   ``u_axi_slave.rdata[2]``          ``s_axi_rdata[2]``
resets (func)                      600 / 0                 axi_clk, clk  94.0     ``axi_rst_n``                     ``u_clock_reset.u_axi_reset_sync.first_stage``
``axi_phase`` (func)               600 / 0                 clk           328.2    ``axi_phase``                     ``u_clock_reset.u_axi_gate.u_cell/ENA``
``scan_en``, ``scan_mode`` (func)  600 / 0                 clk           no path
``scan_in`` (func)                 600 / 0                 clk           333.8    ``scan_in[7]``                    ``u_bank0.sl_key_row[96]/SI``
``scan_out`` (func)                600 / 0                 clk           no path
``scan_in`` (shift)                2500 / 0                clk           7183.5   ``scan_in[7]``                    ``u_bank0.sl_key_row[96]/SI``
``scan_out`` (shift)               2500 / 0                clk           7059.9   ``u_bank0.buffer_entry[0][103]``  ``scan_out[7]``
resets (shift)                     2500 / 0                clk           6625.0   ``rst_n``                         ``u_wildcard_list.entry_valid[17]``
=================================  ======================  ============  =======  ================================  ==============================================

Port hold, FF
^^^^^^^^^^^^^

From the timer on sign-off's inputs. The output paths agree with sign-off's records.

=================================  ======================  ============  =======  ===============================  =======================================
Port group                         Budget, max / min (ps)  Clock         Slack    Start                            End
=================================  ======================  ============  =======  ===============================  =======================================
``arr_*`` inputs (func)            450 / 0                 clk           15.3     ``arr_data[5]``                  ``u_arrival_buffer.entry_data[0][5]``
``arr_ready`` (func)               450 / 0                 clk           66.5     ``u_arrival_buffer.in_ready``    ``arr_ready``
``post_*`` inputs (func)           600 / 0                 clk           11.5     ``post_data[34]``                ``u_post_buffer.entry_data[1][34]``
``post_ready`` (func)              600 / 0                 clk           69.0     ``u_post_buffer.in_ready``       ``post_ready``
``res_ready`` (func)               550 / 0                 clk           36.8     ``res_ready``                    ``u_result_queue.head[0]``
``res_*`` outputs (func)           550 / 0                 clk           48.6     ``u_result_queue.out_data[21]``  ``res_data[21]``
``s_axi_*`` inputs (func)          1200 / 0                axi_clk       33.6     ``s_axi_araddr[4]``              ``u_axi_slave.read_address[2]``
``s_axi_*`` outputs (func)         1200 / 0                axi_clk       56.5     ``u_axi_slave.rdata[11]``        ``s_axi_rdata[11]``
resets (func)                      600 / 0                 axi_clk, clk  no path
``axi_phase`` (func)               600 / 0                 clk           67.6     ``axi_phase``                    ``u_clock_reset.u_axi_gate.u_cell/ENA``
``scan_en``, ``scan_mode`` (func)  600 / 0                 clk           no path
``scan_in`` (func)                 600 / 0                 clk           18.0     ``scan_in[0]``                   ``u_axi_slave.rdata[14]/SI``
``scan_out`` (func)                600 / 0                 clk           no path
``scan_in`` (shift)                2500 / 0                clk           17.6     ``scan_in[0]``                   ``u_axi_slave.rdata[14]/SI``
``scan_out`` (shift)               2500 / 0                clk           74.1     ``u_result_queue.entry[3][13]``  ``scan_out[0]``
resets (shift)                     2500 / 0                clk           16.0     ``axi_rst_n``                    ``u_axi_slave.rvalid``
=================================  ======================  ============  =======  ===============================  =======================================

What limits the worst paths
---------------------------

The worst functional setup path at SS is the AXI reset into the first stage
of its synchronizer, at 94.0 ps. Its report is in
``r16_worst_paths_excerpt.txt``. The input delay counts from the clock
arrival at its reference register, 393.6 ps, so the reset reaches the pin at
993.6 ps. On chip it spends 144.6 ps, of which 124.6 ps are four hold
buffers (``hold8290`` to ``hold8293``) and 18.3 ps the input buffer, against a
bound of 1,250 ps less 17.7 ps of setup. The constraints drop the hold check
of the reset ports in functional mode, but the layout flow keeps it, because
scan shift times the reset ports as clocked inputs with a minimum external
delay of 0. Those buffers take most of the functional margin. The core reset
follows at 100.9 ps.

The worst register path is the CM sequence-window count, from
``u_match_commit.grow_eighth[0][1]`` to ``u_match_commit.bin_small[6][2]`` at
137.5 ps. It runs through 22 cells in 1,033 ps from the launching clock pin:
a full adder between two chains of two-input NAND and NOR gates, four before
it and ten after it, that ripple the comparison along the count at 25 to
41 ps a stage. The
capture clock arrives 54 ps before the launch clock, of which 46.9 ps of
common-path pessimism is given back. The next endpoints are the same counts
and the wildcard list's update at CM, all within 8 ps of it.

The DS memory address paths are no longer among the ten worst. With the
memory clock leads of run record ``r15_lead_from_paths``, setup into the
memories is at least 172 ps at SS and out of them at least 423 ps.

Hold is closest on two ``post_data`` inputs (11.5 ps at FF in functional
mode, 11.1 ps in shift), against a minimum external delay of 0, and then on
scan stitching into ``SI`` pins at 12.7 to 13.1 ps. Hold does not depend on
the period, so the two modes share these paths. The shift setup slack is
6.6 ns of the 10 ns shift period.

A faster clock
--------------

If the reset bound followed the period, it would fail first, below a period
of about 1,156 ps, because the 600 ps input budget and the 394 ps clock
arrival do not shrink with it. The first change there is to the reset
constraints, not the logic: a larger minimum external delay for the reset
ports in scan shift, where the tester's reset timing allows one, would let the
hold repair leave out most of the 125 ps of buffers.

For the logic, the sequence-window count in CM is the first limit. Its
comparison ripples along the count, so the first change would be to compute
it as a tree, which changes the CM stage and needs its tests run again. The wildcard
list's update at CM comes next.

Checks of the script
--------------------

The script stops with a non-zero exit and a message when an input file, a
report section or a closing record is missing or a line cannot be read. It
was run on four damaged copies of an earlier sign-off output of this design, each with one file
changed or left out, and exited 1 on each. The copy's folder is shortened to
``<copy>`` below::

   worst_paths: FAIL: <copy>/timing/func/SS/sta.tsv: no closing 'end' record, the file is cut short
   worst_paths: FAIL: <copy>/timing/shift/FF/sta.tsv:4814: unreadable record (could not convert string to float: '0.01O2'): ...
   worst_paths: FAIL: <copy>/timing/func/SS/setup.rpt: a path from 'Startpoint: axi_rst_n (input port clocked by axi_clk)' has 0 slack lines
   worst_paths: FAIL: missing timer input: <copy>/parasitics/SS.spef

The first copy holds the first 6,000,000 bytes of the records, the second
one slack value with a letter O for a zero, the third a path report with the
slack line of its first path removed, and the fourth no SS parasitics. The
script also stops when a path matches no stage rule or a functional port
belongs to no port group, so that a renamed register or a new port is named
before the tables are. These two stops were not exercised on a bad input.
Every endpoint of the four record files of this run (func and shift, SS and
FF, setup and hold) was given a stage by the rules.

What was not checked
--------------------

The TT corner, setup at FF and hold at SS were not tabulated. The split of
the paths into cell and wire delay was not made, because the reports do not
list the input pins. The changes proposed for a faster clock were not tried.
