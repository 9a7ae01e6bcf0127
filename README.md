# Jellyfish-TME tag-matching engine

The tag-matching engine (`tme`) pairs the message arrivals of one port of a
200G HPC NIC with the receives that the host has posted, in MPI order. Arrival
headers and posted receives come in on two 128-bit valid/ready ports, and the
engine answers on a 64-bit result port with the buffer handle of the oldest
matching receive, or reports the arrival as unexpected. Fully specified posts
are kept in a 512-bin, four-way hash table in eight SRAM macros, wildcard
posts in a list of 24 entries in flip-flops, and firmware controls the engine
over AXI4-Lite. It is one hard macro, placed twice in the NIC, on ASAP7 at
800 MHz under the reduced cell list of the specification.

![Floorplan: the eight SRAM macros, their channels and the standard-cell density](doc/images/tme_floorplan.png)

## Status

Release 2.1 is commit `8d6e075`. It adds a memory built-in self-test that
firmware starts over AXI4-Lite: a March C- run on a solid and a checkerboard
background over all eight memories, two write-mask elements on the meta
memories, and a checker at each memory that names the first failing row,
bit and element. It is a new layout of every layer in release 2.0's outline,
pins, power grid and memory placement. With the self-test never started the
function is release 2.0's, proved by equivalence with release 2.0's RTL with
the AXI read data and responses left out and the self-test's lane registers
proved idle from reset. The whole sign-off of the release layout ended
SIGNOFF PASS with func, shift and capture judged, the release bars passed on
the same build, and the project's own checks pass. The stuck-at test
coverage with every port accessible is 99.21%, counting 7,880 faults that a
fault simulation of the self-test run detects (DB); without them it is
97.12%. The figures below come from the release run on clean checkouts of
commit `8d6e075` (run record `r26_release_2_1`), except where another run
is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, and no worse than release 1.0's +94.0 ps | +107.0 ps (TT +276.4, FF +360.9), TNS 0, on a self-test checker's compare; worst functional path +111.7 ps; release 2.0 +99.4 | sign-off slack, r26_release_2_1 |
| Hold at FF, 8 ps uncertainty, every mode | 0 ps; +6.0 ps for flat timing at the NIC | func +10.3, shift +10.3, capture +10.3 ps (SS +26.6 or more) | sign-off slack, r26_release_2_1 |
| Scan capture, 100 MHz, `scan_mode` high and `scan_en` low | 10 ns, every scan-mode path timed | setup +6.66 ns at SS, hold +10.3 ps at FF, no exception | sign-off slack, r26_release_2_1 |
| Scan shift clock, 100 MHz, with the scan-enable tree timed from its port | 10 ns; 2.5 ns port budget | +6.80 ns at SS; scan-enable tree setup +6.94 ns at SS, hold +22.5 ps at FF and +26.6 ps at SS | sign-off slack, r26_release_2_1 |
| Memory self-test | timed at 800 MHz in func; run time and cost stated | 5,255 cycles (6.6 us); 1,763 synthesized cells, 262 flip-flops, 339.5 um2; worst path a checker's compare, +107.0 ps at SS | testbench `test=selftest`, synthesis, sign-off slack, r26_release_2_1 |
| Self-test on faulty memories | each fault fails exactly its memory, with its row, bit and element | stuck data bit, stuck address bit and stuck mask bit each as specified; a fault-free check fails on each | testbench `test=selftest_faults`, r26_release_2_1 |
| Function with the self-test never started | release 2.0's RTL | equivalent (AXI read data and responses left out), self-test registers idle from reset | `make equiv-release-2-0`, r26_release_2_1 |
| Outline and pins | release 1.2's: 142.236 x 211.680 um, every pin's name, layer and rectangle | equal, 456 pins and 503 rectangles | `make pin-check`, r26_release_2_1 |
| Memory clock leads | within 10 ps of their derivation, or listed | 5 of 10 pins within 10 ps (lane 0 derived 67.0 ps, lane 1 50.0 ps); the others listed with their reason, setup and hold met at every memory pin | `make memory-lead`, r26_release_2_1 |
| Free spares, largest distance from a logic cell to a free spare of each type | 20 um | 16.9 um for every type; 59 clusters, 767 cells, all free | `make spare-report`, r26_release_2_1 |
| Hold buffers in the routed netlist, spares not counted | at most 1,500 | 1,141 | `scripts/hold_buffers.py`, r26_release_2_1 |
| Port budgets (arrival 0.45, post 0.60, result 0.55, AXI 1.2 ns; 2.5 ns in shift and capture) | as stated | met | sign-off sdc and clocks, r26_release_2_1 |
| Throughput, uniform keys, 5% wildcard posts, about 48 live posts | at least 0.9 op/cycle | 0.994, no post returned | testbench `test=workload`, r26_release_2_1 |
| Arrival to result, no contention | at most 8 cycles | 7 (6 when running) | testbench `test=latency` |
| Excluded cells, clock tree, hold buffers and spares included | 0 | 0 | `scripts/cell_report.py`, r26_release_2_1 |
| SLVT share of instances; SLVT flops, gates, clock buffers | at most 25%; none | 3.05%; none | `scripts/cell_report.py`, r26_release_2_1 |
| Idle standard-cell power against full load | at most 15% | 7.68% (0.726 of 9.456 mW), against 6.71% in release 2.0 | `scripts/idle_power.py`, r26_release_2_1 |
| Static IR drop per rail (4 mW per SRAM, an estimate) | at most 2% | 1.69% VDD, 1.55% VSS | sign-off ir, r26_release_2_1 |
| Outline (goal) | at most 30,110 um2 | 142.236 x 211.680 um = 30,108.5 um2, unchanged | sign-off goals, r26_release_2_1 |
| Utilization | 54% at RTL freeze, the cells added since stated apart | 55.4% placed, 56.4% routed; without the cells added since (collars 0.50, self-test 1.59 points) 53.3% and 54.3% | `scripts/utilization.py`, r26_release_2_1 |
| Placed instances | 96,000 at most | 45,502, 767 of them spares (release 2.0: 45,620 and 845) | sign-off placement, r26_release_2_1 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 (DRC on 66 of 330 windows) | sign-off drc and lvs, r26_release_2_1 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.1% and 98.7%; 28 of 30 and 18 of 20 | sign-off coverage and mutants, r26_release_2_1 |
| Stuck-at test coverage, every port accessible | 98% | 99.21% (collapsed 98.99%) with 7,880 faults detected by the self-test run alone (DB) counted and given apart; 97.12% without DB; DI 4,862 counted as detected; 4,293 patterns, 54.1 ms at 100 MHz | `make stuck-at`, r26_release_2_1 |
| Stuck-at test coverage, ports held (no wrapper cells) | none | 97.40% with DB (8,275), 95.20% without (collapsed 97.93% and 95.82%), 4,283 patterns; 517,810 unknown unload bits, all from the held inputs; wrapper cells stay a proposal | `make stuck-at`, r26_release_2_1 |
| Unknown unload bits, every port accessible | 0, or each named with its cause | 0 | `make stuck-at`, r26_release_2_1 |
| Scan capture on the routed netlist | at least 64 patterns, 16 of them through a memory collar, 0 wrong | 64 patterns, 62 captures, 60 through a memory collar, 0 wrong; fails on a flipped bit, a reversed chain and 20 of 20 forced faults | `make scan-capture`, r26_release_2_1 |
| Checksums of DEF, GDS, netlist and STIL | equal in two clean builds at two paths | equal, and the chain map, both STIL files and the 20 view files equal too | r26_release_2_1 |

The engine was first planned at about 48,000 placed instances. With the
wildcard list at 24 entries, the top of its accepted range, release 1.0
placed 44,656 and every function of the interface is built. Release 2.1
places 45,502, of which 767 are spare cells. Nothing was added to reach the first figure.

Power and IR drop rest on the memories' typical-only model and the
specification's 4 mW per memory, so they are estimates, as are the figures of
every path through a memory. The block is one level with no hardened block
inside, so flat timing across a hierarchy does not apply.

Open points, none of which fails a limit:

- The equivalence with release 2.0 is split in two. The equivalence checker
  compares the memory pins in every frame, and the self-test's flip-flops,
  which have no partner in release 2.0, power up free and can drive the
  memories until the synchronized reset reaches them, so the whole netlist
  differs in the first frame. The checker proves the netlist with the 36
  self-test flip-flops that reach a compared pin held at their reset values,
  and a model check proves on the RTL that they keep those values from the
  end of a reset on. The clock edges after power-up and before the reset
  reaches the self-test are covered by neither half (`tools/README.rst`).
- The grader credits none of the meta memories' 128 write-mask faults stuck
  at 0. Such a bit is never written, so its three-valued simulation holds it
  unknown and a read of it is only a possible detection. `make mask-faults`
  shows them in the simulator instead: each pin is held at 0 in a gate-level
  self-test run of its own, once with the meta memories filled with 0 and
  once with 1. On release 2.1's routed netlist the self-test failed in the
  right memory and first at the pin's bit in all 128, in both fills. The
  coverage figures still leave them out, and with the enables and clocks of
  the memories 178 memory-pin faults stay undetected there (0.05%).
- The DB class rests on the project's own sequential fault simulator. Its
  good machine agreed with the simulator at every strobe of the self-test
  run on the routed netlist, and 24 drawn faults agreed with it in detection
  and cycle; no third-party fault simulator has graded the run.
- Five of the ten memory clock pins do not land within 10 ps of their
  derivation on the release layout: lane 0 (derived 67.0 ps) has its entry
  memory at 50.3 ps and its meta memory at 52.7 and 53.6 ps, and lane 1
  (derived 50.0 ps) its key memory 0 at 66.9 ps and its meta write clock at
  67.5 ps. The derivation rests on each lane's shortest memory input path
  and moves between layouts of the same netlist, as in release 2.0. Setup
  and hold pass at every memory pin.
- Mutant 10 of release 2.0 (the version bit of lane 0's even bins) is killed
  by the self-test run. The version run that the plan asked for does not
  kill it, and by reasoning no functional run can (`runs/mutants.rst`). Four
  other mutants survive as before, because nothing at a port or register
  can show them.
- The bench runs several tests in one run, each from its own power-on
  reset, because sign-off's bench takes at most twelve runs.
- The release run's clones started at commit `71a530a` and moved in place to
  `3b298a0` (the grader's DB class and the floorplan check's utilization
  rule) and to the release commit `8d6e075` (the renewed sign-off record);
  none changes an input of the layout, and the steps that a change concerns
  ran again at the later commit (`r26_release_2_1`).
- The ECO rounds' antenna check finds nothing on this kit, because the ASAP7
  LEFs carry no antenna rule.
- The protocol models run at reduced sizes and leave out a release written
  during traffic, the progress of a replayed operation and the self-test
  (`model/murphi/README.rst`), and they hold no register such as `ERROR`.
  The testbench covers all of them.
- The workload's measured window opens with about 21 posts live and reaches
  48 within its first 500 of 4,000 cycles.
- The capture simulation applies 64 of the 4,293 patterns of the
  accessible case, and none of the held case.
- The STIL files were read back only by the project's own reader; no
  third-party STIL tool has read them.

## Releases

| Release | Commit | Run record | Change |
|---|---|---|---|
| 1.0 | `6ada64e` | `r18_release_1_0` | first signed-off release |
| 1.1 | `2579121` | `r20_release_1_1` | hold buffers from 4,720 to 1,388: scan chains ordered by the clock tree, resets held in shift, estimates correlated with sign-off, hold repair only where an end misses |
| 1.2 | `957e13d` | `r22_release_1_2` | base for metal-only changes: 64 spare clusters, a hold ECO on the routed layout to +6 ps, memory clock leads from the corrected derivation, typical models read back |
| 1.3 | `9bda036` | `r23_release_1_3` | `ERROR` bits 5 and 6 tell the capacity rules apart, `ID` carries the revision; made in metal only on release 1.2's layout with 35 spares |
| 1.4 | `9753e0a` | `r24_release_1_4` | stuck-at test: protocol, the project's own grader and pattern generator, STIL patterns and chain map, coverage with its losses, capture simulation on the routed netlist; layout and RTL as release 1.3 |
| 2.0 | `0d5a3c1` | `r25_release_2_0` | new layout in release 1.2's outline and pins: a test collar at each memory, reset synchronizers inactive in scan mode, a DI class in the grader, the `capture` mode, memory clock leads and spare clusters placed afresh; stuck-at test coverage 97.13% |
| 2.1 | `8d6e075` | `r26_release_2_1` | memory built-in self-test over AXI4-Lite with a checker at each memory, a DB class in the grader, the scan-enable tree timed in shift, capture models read back; new layout in release 2.0's outline, pins, grid and memory placement; stuck-at test coverage 99.21% with DB |

Release 2.1 was built twice from clean checkouts at two paths. `make final`
built the layout, and the DEF, GDS and netlist of the two builds are equal,
byte for byte. In the first build `make signoff` ran the whole sign-off and
the project's checks, a sign-off run with `--record` renewed the record of
its figures, `make views`, `make pin-check` and `make views-readback` wrote
and checked the hand-off views, `make stuck-at` graded both port cases with
the self-test's DB class and wrote and read back the STIL, `make
scan-capture` simulated the patterns on the routed netlist, and `signoff run
signoff/tme.toml --release` on the same build ended SIGNOFF PASS. The second
build wrote the views and graded the faults again; its chain map and STIL
files equal the first build's. Releases 1.2, 1.3, 1.4 and 2.0 stay buildable
from their own commits.

Signed off by the sign-off command: function (testbench on the RTL and the
netlists, coverage, mutants, equivalence), clock-domain crossings, setup and
hold in the func, shift and capture modes at SS, TT and FF with extracted
parasitics and 5% OCV, the scan-enable tree in shift, port budgets, slew,
capacitance, placement, routing, the power grid, static IR drop, DRC, LVS
and the outline goal. Passed by the project's own checks on the same build:
four-state reset, scan shift through every chain, scan capture with the
stuck-at patterns, excluded cells and Vt mix, utilization, floorplan targets,
idle-to-full power and the spare cells and the pins against release 1.2's.
The equivalence with release 2.0's RTL with the self-test never started is
the project's own proof (`make equiv-release-2-0`), run on the release
commit's RTL.

Resting on estimates:

- Every path through a memory, because the SRAM macros have a typical-only
  timing view, used at every corner with a 10% derate.
- Power and IR drop, because each memory is taken to draw 4 mW beyond its
  Liberty figure, which is the specification's assumption.

Not checked, with the reason:

- DRC on the whole die: sign-off samples 66 of the die's 330 windows.
- The memories' own layout in DRC and LVS: the kit has no layout for them, so
  they are black boxes taken as their LEF pins, and the kit has no LVS deck.
- Gate-level simulation with delays: not run. The testbench, the scan shift
  and the scan capture with 64 of the stuck-at patterns run on the
  netlists without delays, and static timing covers the delays.
- The memories beyond March C-: the self-test finds stuck and coupling
  faults that its elements reach and the write-mask faults, not retention,
  neighbourhood-pattern or read-disturb faults, and it ran only on the
  memories' behavioural models.
- Transition (at-speed) faults: not graded, and no at-speed pattern is
  written.

The hand-off views, what release 2.1 changes for the NIC, how to run the
memory self-test, the spare cells and how to use them, and the stuck-at
patterns with their coverage and losses are described in the Tag-matching
engine integration notes; run record `r26_release_2_1` gives the release
run, the grading, the capture simulation and the checksums at two paths, and run record `r16_worst_paths` lists the
worst paths of release 1.0's layout.

![Routed layout](doc/images/tme_routed.png)

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the project's tests (the reference model, the inputs of the project's
checks, and the stuck-at grader, chain map, STIL and capture simulation on
small hand-made netlists), the testbench with coverage and mutants,
the layout flow through global placement with its checks and the equivalence
proof, detailed placement, the floorplan check, and the early sign-off on the
placed layout. Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | the synthesized netlist, `build/tme/synth.v` |
| `make place` | floorplan, scan, power grid and placement, `build/tme/placed.def` |
| `make cts`, `make grt` | through the clock tree, or through global routing |
| `make final` | the released layout, every layer of the present RTL in release 1.2's outline and pins: detailed routing, the hold ECO and the GDS, `build/tme/full/final.def`, `final.v`, `final.gds` |
| `make views` | the hand-off views under `build/tme/views`: GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC per mode, and the cell and idle-power reports (after `make signoff`), checked to name no build path or date |
| `make pin-check` | every pin of the views' LEF against release 1.2's, by name, layer and rectangle (`flow/pins_release_1_2.txt`) |
| `make pin-table` | the pin table written again from release 1.2's abstract (`make base` rebuilds release 1.2 from its own commit first) |
| `make views-readback` | the views read back: Liberty against flat timing per port group, and the LEF |
| `python3 scripts/worst_paths.py build/signoff-full --out build/worst-paths` | the worst endpoints and the worst path of each port group, from sign-off's timing |
| `make memory-lead` | each memory clock pin's lead and the slacks into and out of its memory, on sign-off's parasitics |
| `python3 scripts/hold_buffers.py build/tme/full/final.v` | the hold buffers of the routed netlist, by what each chain drives and what launches it |
| `make spare-report` | the spare cells of the routed layout by type, used and free, their area and leakage, and the largest distance from a logic cell to a cluster and to a free cell of each type |
| `$PYTHON_EXE scripts/gds_layer_diff.py A.gds B.gds` | the layers on which two GDS files differ |
| `python3 scripts/net_signatures.py --compare A.v B.v` | the next state and clock enable of every register of two flat netlists, compared on random patterns (`--find` matches nets) |
| `make hold-correlation` | every hold end's slack at FF in the flow's two views and in sign-off's, and the hold margin they support |
| `make equiv-release-2-0` | equivalence of the present RTL with the self-test start tied low, synthesized, with the RTL of release 2.0's commit, the AXI read data and responses left out, and the proof that the self-test's flip-flops stay at their reset values, under `build/equiv-release-2-0` (not in CI) |
| `make equiv-release-2-0-broken` | the same two proofs on two copies with a functional change, which pass only when each finds a difference (not in CI) |
| `make ready-timing` | the setup of the arrival and post ready registers at SS on sign-off's parasitics, worst and from the self-test's start |
| `make stuck-at` | stuck-at grading of the routed netlist with the ports accessible and held, the self-test run checked against the simulator and fault-simulated for the DB class, losses, patterns, STIL and chain map, and the STIL read back, under `build/stuck_at` (about two hours and 17 minutes on eight threads beside sign-off in the release run; not in CI) |
| `make scan-capture` | load, capture and unload of the first stuck-at patterns on the routed netlist, and the three inputs that must fail |
| `make mask-faults` | each write-mask pin of the two meta memories held at 0 in a gate-level self-test run of its own on the routed netlist (`MASK_NETLIST`, by default `build/tme/full/final.v`), with the meta memories filled with 0 and then with 1, and the self-test's result read over AXI4-Lite, in `build/mask_faults/summary.txt` (10 to 12 minutes on three simulator threads; not in CI) |
| `make mask-faults-unobserved` | the same runs with each meta memory's read enable stuck at 1, which the self-test does not see, and passes only when the check fails |
| `python3 scripts/fault_losses.py build/stuck_at/faults_ports.tsv --netlist build/tme/full/final.v` | the faults not detected, by cause, place and unit |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make checks` | the project's own checks alone, on the parasitics of a sign-off run in `build/signoff-full` |
| `make signoff-slack` | sign-off's slack and electrical checks alone, between layouts |
| `make reset-check`, `make scan-check`, `make idle-power` | the four-state reset check, the scan shift through every chain, the idle-to-full power ratio (at 1.0 ns, or at each period in `POWER_PERIOD_PS`, such as `"1000 1250"`; `make checks` judges both) |
| `make ir-drop` | the static IR drop of each rail at SS from the M9 feed points, with each memory at its timer power plus 4 and plus 5 mW, at 1.0 and 1.25 ns on the saturated workload of `make idle-power POWER_PERIOD_PS="1000 1250"`, in `build/ir-drop/4mW.txt` and `5mW.txt` (an estimate; not in CI) |
| `make bench`, `make bench-full` | the testbench alone, or with coverage and mutants |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make picture` | `doc/images/tme_floorplan.png`, `tme_placed.png` and `tme_routed.png` |

`build/` is the build folder; make it a link to a cache folder if you want
results to survive a fresh checkout.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator 5, KLayout, g++, Python 3
with pytest, NumPy and python-sat (`python3 -m pip install pytest numpy==2.4.6
python-sat==1.9.dev24`), and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports and registers, the reference for verification), `design_review.rst`, `integration.rst` |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the models of the two memory macros, and `tb/pending`, empty at a release |
| `model/` | the Python reference model, the throughput estimate and the protocol models (`model/murphi/`) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hook scripts, among them the spare cells, the hold ECO, release 1.2's pin table, and the checksums of release 1.2 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (excluded cells and Vt mix, utilization, four-state reset, floorplan targets, scan shift, scan capture, idle power, static IR drop, spare cells, net signatures, pins against release 1.2, build paths in the views), the stuck-at grader and pattern generator (`fault_grade.py` with its engine `fault_sim.cpp`), the chain map, the STIL writer and read-back and the record scripts (memory clock leads, worst paths, views read-back, floorplan picture, hold buffer count, hold correlation, GDS dates, GDS layer comparison, scan outputs taken off a netlist for the proof against release 1.3) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
