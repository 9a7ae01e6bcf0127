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

Release 2.0 is commit `0d5a3c1`. It is a new layout of every layer in
release 1.2's outline and with release 1.2's pins, of an RTL whose function
with `scan_mode` low is release 1.3's, proved by equivalence with release
1.3's RTL. It adds a test collar at each of the eight memories, so that the
stuck-at test reaches the logic around them and no scan cell captures an
unknown value, a grader class for faults that the chain test detects by
implication (DI), and a third sign-off mode, `capture`, that times the
paths that exist only in scan mode. The whole sign-off of the release layout
ended SIGNOFF PASS with func, shift and capture judged, the release bars
passed on the same build, and the project's own checks pass. The stuck-at
test coverage with every port accessible is 97.13%, short of the 98% aim:
the memories' own pins and the side of each collar cell that takes the
macro's data cannot be tested by scan. The figures below come from the
release run on clean checkouts of commit `0d5a3c1` (run record
`r25_release_2_0`), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, and no worse than release 1.0's +94.0 ps | +99.4 ps (TT +278.1, FF +367.9), TNS 0; release 1.4 +97.7 | sign-off slack, r25_release_2_0 |
| Hold at FF, 8 ps uncertainty, every mode | 0 ps; +6.0 ps for flat timing at the NIC | func +9.9, shift +9.2, capture +9.2 ps (SS +19.5 or more) | sign-off slack, r25_release_2_0 |
| Scan capture, 100 MHz, `scan_mode` high and `scan_en` low | 10 ns, every scan-mode path timed | setup +6.57 ns at SS, hold +9.2 ps at FF, no exception | sign-off slack, r25_release_2_0 |
| Scan shift clock, 100 MHz | 10 ns | +6.70 ns at SS | sign-off slack, r25_release_2_0 |
| Function with `scan_mode` low | release 1.3's RTL | equivalent, 23 s | `make equiv-release-1-3`, r25_release_2_0 |
| Outline and pins | release 1.2's: 142.236 x 211.680 um, every pin's name, layer and rectangle | equal, 456 pins and 503 rectangles | `make pin-check`, r25_release_2_0 |
| Memory clock leads | within 10 ps of their derivation, or listed | none within 10 ps; each pin listed with its reason, setup and hold met at every memory pin | `make memory-lead`, r25_release_2_0 |
| Free spares, largest distance from a logic cell to a free spare of each type | 20 um | 16.4 um for every type; 65 clusters, 845 cells, all free | `make spare-report`, r25_release_2_0 |
| Hold buffers in the routed netlist, spares not counted | at most 1,500 | 1,190 | `scripts/hold_buffers.py`, r25_release_2_0 |
| Port budgets (arrival 0.45, post 0.60, result 0.55, AXI 1.2 ns; 2.5 ns in shift and capture) | as stated | met, port register spread 31.2 ps in func (limit 62.5) | sign-off sdc and clocks, r25_release_2_0 |
| Throughput, uniform keys, 5% wildcard posts, about 48 live posts | at least 0.9 op/cycle | 0.994, no post returned | testbench `test=workload`, r25_release_2_0 |
| Arrival to result, no contention | at most 8 cycles | 7 (6 when running) | testbench `test=latency` |
| Excluded cells, clock tree, hold buffers and spares included | 0 | 0 | `scripts/cell_report.py`, r25_release_2_0 |
| SLVT share of instances; SLVT flops, gates, clock buffers | at most 25%; none | 0.94%; none | `scripts/cell_report.py`, r25_release_2_0 |
| Idle standard-cell power against full load | at most 15% | 6.71% (0.621 of 9.253 mW), against 8.77% in release 1.4 | `scripts/idle_power.py`, r25_release_2_0 |
| Static IR drop per rail (4 mW per SRAM, an estimate) | at most 2% | 1.69% VDD, 1.54% VSS | sign-off ir, r25_release_2_0 |
| Outline (goal) | at most 30,110 um2 | 142.236 x 211.680 um = 30,108.5 um2, unchanged | sign-off goals, r25_release_2_0 |
| Utilization | 54% at RTL freeze | 54.3% placed, 55.3% routed (release 1.4: 53.5% and 54.8%) | `scripts/utilization.py`, r25_release_2_0 |
| Placed instances | 96,000 at most | 45,620, 845 of them spares (release 1.4: 42,511 and 832) | sign-off placement, r25_release_2_0 |
| Memory collars | none | 1,841 more synthesized cells (20 flip-flops), 145.7 um2; 40 to 66 ps on each memory's worst read path at SS, every read path 275 ps or more inside setup | synthesis, r25_release_2_0 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 (DRC on 66 of 330 windows) | sign-off drc and lvs, r25_release_2_0 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.1% and 98.8%; 27 of 30 and 18 of 20 | sign-off coverage and mutants, r25_release_2_0 |
| Stuck-at test coverage, every port accessible | aim 98% | 97.13% (collapsed 97.06%), DI 4,531 faults counted as detected; 3,366 patterns, 41.3 ms at 100 MHz | `make stuck-at`, r25_release_2_0 |
| Stuck-at test coverage, ports held (no wrapper cells) | none | 95.10% (collapsed 95.83%), 3,362 patterns; 404,524 unknown unload bits, all from the held inputs; wrapper cells stay a proposal | `make stuck-at`, r25_release_2_0 |
| Unknown unload bits, every port accessible | 0, or each named with its cause | 0 | `make stuck-at`, r25_release_2_0 |
| Scan capture on the routed netlist | at least 64 patterns, 16 of them through a memory collar, 0 wrong | 68 patterns, 66 captures, all 66 through a memory collar, 0 wrong; fails on a flipped bit, a reversed chain and 20 of 20 forced faults | `make scan-capture`, r25_release_2_0 |
| Checksums of DEF, GDS and netlist | equal in two clean builds at two paths | equal | r25_release_2_0 |

The engine was first planned at about 48,000 placed instances. With the
wildcard list at 24 entries, the top of its accepted range, release 1.0
placed 44,656 and every function of the interface is built. Release 2.0
places 45,620, of which 845 are spare cells. Nothing was added to reach the
first figure.

Power and IR drop rest on the memories' typical-only model and the
specification's 4 mW per memory, so they are estimates, as are the figures of
every path through a memory. The block is one level with no hardened block
inside, so flat timing across a hierarchy does not apply.

Open points, none of which fails a limit:

- Stuck-at test coverage misses the 98% aim: 97.13% with every port
  accessible. Two attempts were built and graded: the collar with its choice
  folded into the logic by synthesis (96.04% on a trial layout), and the
  collar held at the macro pins by kept nets with its observe flip-flops kept
  through the floorplan (the release). What is left is mostly the memory
  boundary: the memories' input and output pins (3,912 faults, 1.08%),
  logic that reaches only memory inputs (1,908, 0.53%) and the choice cells'
  side that takes the macro's data or holds the scan-mode value (4,352,
  1.20%), which a stuck-at scan test with the memories as black boxes
  cannot reach. A memory self-test at the macro pins, or
  patterns that write and then read a memory, would be needed; neither is in
  this release, and no third attempt was made.
- The memories have no test access in this release: no port or register
  reaches them from outside the macro. The specification, section Memories,
  says where a later self-test would attach.
- The memory clock leads do not land within 10 ps of their derivation on the
  release layout (lane 0 35.6 ps, lane 1 81.3 ps; pins at 47.1 to 67.2 ps and
  44.9 to 64.2 ps). The derivation moved by up to 25 ps between layouts of
  the same netlist, with the entry memories' shortest input path. Setup and
  hold pass at every memory pin.
- A fifth mutant survives, on the version bit of lane 0's even bins; the
  testbench is locked, so no run was added (`runs/mutants.rst`). Four others
  survive as before because nothing at a port or register can show them.
- The worst functional setup at SS is +99.4 ps, 1.7 ps more than release
  1.4's and above release 1.0's +94.0 ps, on the match commit's live count
  and on lane 1's key memory address.
- The whole sign-off run of `make signoff` on the release build failed only
  its record check, because the new layout moved the recorded figures; a run
  with `--record` renewed them and passed, and the release run passed on the
  commit that holds them.
- The second clean build's grading was stopped after 78 minutes to leave the
  machine to the release build. Its chain map equals the first build's, and
  its STIL files, written at its own path from the first build's patterns,
  equal them too; the patterns themselves were graded once. Of its 21 view
  files 20 are equal; the idle-power report records the checksum of
  sign-off's SS parasitics, which carry the time of sign-off's extraction,
  so that line differs between the builds.
- The release run's clones started at an earlier commit and moved in place to
  the release commit through three commits that the run itself called for
  (the idle-power names, the record, the read-back's pin plan); none changes
  the layout, the grader or sign-off's inputs (`r25_release_2_0`).
- The ECO rounds' antenna check finds nothing on this kit, because the ASAP7
  LEFs carry no antenna rule.
- The views' read-back compares the func and shift Liberty models with flat
  timing, not the capture models.
- The protocol models run at reduced sizes and leave out a release written
  during traffic and the progress of a replayed operation
  (`model/murphi/README.rst`), and they hold no register such as `ERROR`.
  The testbench covers all three.
- The workload's measured window opens with about 21 posts live and reaches
  48 within its first 500 of 4,000 cycles.
- No mode times the change of `scan_en` between the last shift pulse and the
  capture pulse into the clock gates' test enables and the flip-flops' scan
  enables; every mode holds it constant.
- The capture simulation applies 68 of the 3,366 patterns of the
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

Release 2.0 was built twice from clean checkouts of its commit at two
paths. `make final` built the layout, and the DEF, GDS and netlist of the
two builds are equal, byte for byte. In the first build `make signoff` ran
the whole sign-off and the project's checks, a sign-off run with `--record`
renewed the record of its figures, `make views`, `make pin-check` and
`make views-readback` wrote and checked the hand-off views, `make stuck-at`
graded both port cases and wrote and read back the STIL, `make scan-capture`
simulated the patterns on the routed netlist, and `signoff run
signoff/tme.toml --release` on the same build ended SIGNOFF PASS. The second
build wrote the views and the chain map, which equal the first build's but
for one line of the idle-power report (see the open points).
Releases 1.2, 1.3 and 1.4 stay buildable from their own commits.

Signed off by the sign-off command: function (testbench on the RTL and the
netlists, coverage, mutants, equivalence), clock-domain crossings, setup and
hold in the func, shift and capture modes at SS, TT and FF with extracted
parasitics and 5% OCV,
port budgets, slew, capacitance, placement, routing, the power grid, static
IR drop, DRC, LVS and the outline goal. Passed by the project's own checks on
the same build: four-state reset, scan shift through every chain, scan
capture with the stuck-at patterns, excluded
cells and Vt mix, utilization, floorplan targets, idle-to-full power and the
spare cells and the pins against release 1.2's. The equivalence with release
1.3's RTL with `scan_mode` low is the project's own proof
(`make equiv-release-1-3`), run on the release commit's synthesis.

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
  and the scan capture with 68 of the stuck-at patterns run on the
  netlists without delays, and static timing covers the delays.
- The memories themselves: they have no test access in this release, and
  the stuck-at test takes them as black boxes.
- Transition (at-speed) faults: not graded, and no at-speed pattern is
  written.

The hand-off views, what release 2.0 changes for the NIC, the spare cells and
how to use them, and the stuck-at patterns with their coverage and losses are
described in the Tag-matching engine integration notes; run record
`r25_release_2_0` gives the release run, the grading, the capture simulation
and the checksums at two paths, and run record `r16_worst_paths` lists the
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
| `make equiv-release-1-3` | equivalence of the synthesized present RTL, with `scan_en` and `scan_mode` held low, with the RTL of release 1.3's commit, under `build/equiv-release-1-3` (not in CI) |
| `make equiv-release-1-3-inverted` | the same proof on a copy of the present RTL whose memory bypass is inverted, which passes only when the proof finds a difference (not in CI) |
| `make stuck-at` | stuck-at grading of the routed netlist with the ports accessible and held, patterns, STIL and chain map, and the STIL read back, under `build/stuck_at` (about two hours on eight threads beside sign-off in the release run; not in CI) |
| `make scan-capture` | load, capture and unload of the first stuck-at patterns on the routed netlist, and the three inputs that must fail |
| `python3 scripts/fault_losses.py build/stuck_at/faults_ports.tsv --netlist build/tme/full/final.v` | the faults not detected, by cause, place and unit |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make checks` | the project's own checks alone, on the parasitics of a sign-off run in `build/signoff-full` |
| `make signoff-slack` | sign-off's slack and electrical checks alone, between layouts |
| `make reset-check`, `make scan-check`, `make idle-power` | the four-state reset check, the scan shift through every chain, the idle-to-full power ratio |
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
| `scripts/` | the project's own checks (excluded cells and Vt mix, utilization, four-state reset, floorplan targets, scan shift, scan capture, idle power, spare cells, net signatures, pins against release 1.2, build paths in the views), the stuck-at grader and pattern generator (`fault_grade.py` with its engine `fault_sim.cpp`), the chain map, the STIL writer and read-back and the record scripts (memory clock leads, worst paths, views read-back, floorplan picture, hold buffer count, hold correlation, GDS dates, GDS layer comparison, scan outputs taken off a netlist for the proof against release 1.3) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
