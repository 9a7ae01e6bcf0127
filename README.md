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

Release 1.4 is commit `9753e0a`. The design is signed off: the whole sign-off
of the routed layout ended SIGNOFF PASS with the outline goal and the frozen
check judged, the release bars passed on the same build, and the project's own
checks pass. Release 1.4 changes neither the RTL nor the layout: its netlist,
DEF and GDS are release 1.3's, byte for byte, checked against the checksums of
run record `r23_release_1_3` before anything else. It adds the stuck-at test
that the NIC's test integration needs: the test protocol (interface, section
Scan test), the project's own fault grader and pattern generator, patterns in
STIL with the chain map, the coverage with its losses by cause, and a
simulation of load, capture and unload on the routed netlist. The stuck-at
test coverage with every port accessible is 89.78%, short of the 98% aim,
because the memories are unknown outputs and unobserved inputs in the test;
the fixes are proposed for a later release and none is built. The figures
below come from the release run on a clean checkout of commit `9753e0a` (run
record `r24_release_1_4`), except where another run is named; every layout
figure equals release 1.3's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, and no worse than release 1.0's +94.0 ps | +97.7 ps (TT +315.7, FF +383.7), TNS 0; release 1.2 +97.7 | sign-off slack, r24_release_1_4 |
| Hold at FF, 8 ps uncertainty, both modes | 0 ps; +6.0 ps for flat timing at the NIC | +8.8 ps in both modes (SS +38.1) | sign-off slack, r24_release_1_4 |
| Change in metal only | no cell added, removed, moved or resized; base layers, pins, pin order, outline and clock tree kept | 0, 0, 0, 0; 71 nets rerouted; M1 to M7 and V1 to V6 changed, V7 to M9 held | sign-off frozen, `scripts/gds_layer_diff.py`, r24_release_1_4 |
| Function of the change | the routed netlist equals the new RTL | equiv against its synthesis and rtl against the RTL pass | sign-off equiv and rtl, r24_release_1_4 |
| Hold buffers in the routed netlist, spares not counted | at most 1,500 | 1,225, as in release 1.2 | `scripts/hold_buffers.py`, r24_release_1_4 |
| Spare cells, largest distance from a logic cell to a cluster | 20 um | 64 clusters, 832 cells, 16.9 um; 35 used, 669 gates and flip-flops free | `scripts/spare_report.py`, r24_release_1_4 |
| Scan shift clock, 100 MHz | 10 ns | +6.80 ns at SS | sign-off slack, r24_release_1_4 |
| AXI4-Lite clock, 400 MHz from `axi_phase` | 2.5 ns | met in the func mode | sign-off slack, r24_release_1_4 |
| Port budgets (arrival 0.45, post 0.60, result 0.55, AXI 1.2 ns) | as stated | met, port register spread 24.4 ps in func (limit 62.5) | sign-off sdc and clocks, r24_release_1_4 |
| Throughput, uniform keys, 5% wildcard posts, about 48 live posts | at least 0.9 op/cycle | 0.994, no post returned | testbench `test=workload`, r24_release_1_4 |
| Arrival to result, no contention | at most 8 cycles | 7 (6 when running) | testbench `test=latency` |
| Excluded cells, clock tree, hold buffers and spares included | 0 | 0 | `scripts/cell_report.py`, r24_release_1_4 |
| SLVT share of instances; SLVT flops, gates, clock buffers | at most 25%; none | 3.97%; none | `scripts/cell_report.py`, r24_release_1_4 |
| Idle standard-cell power against full load | at most 15% | 8.77% (0.746 of 8.500 mW), as in release 1.2 | `scripts/idle_power.py`, r24_release_1_4 |
| Static IR drop per rail (4 mW per SRAM, an estimate) | at most 2% | 1.68% VDD, 1.54% VSS | sign-off ir, r24_release_1_4 |
| Outline at RTL freeze (goal) | at most 30,110 um2 | 142.236 x 211.680 um = 30,108.5 um2, unchanged | sign-off goals, r24_release_1_4 |
| Utilization at RTL freeze | 54% | outline sized at 54%; 53.5% placed, 54.8% routed | r09_placed_outline, r24_release_1_4 |
| Outline, 3:2, long side vertical | 1.5 | core 137.916 x 207.360 um (1.504) | r09_placed_outline |
| Placed instances | 96,000 at most | 42,511, 832 of them spares | sign-off placement, r24_release_1_4 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 (DRC on 66 of 330 windows) | sign-off drc and lvs, r24_release_1_4 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 28 of 30 and 18 of 20 | sign-off coverage and mutants, r24_release_1_4 |
| Stuck-at test coverage, every port accessible | none; aim 98% | 89.78% (2,321 patterns, 28.4 ms at 100 MHz); fault coverage 88.31% | `make stuck-at`, r24_release_1_4 |
| Stuck-at test coverage, ports held (no wrapper cells) | none | 87.48% (2,356 patterns) | `make stuck-at`, r24_release_1_4 |
| Scan capture on the routed netlist | every unloaded bit and strobe as the grader expects | 68 patterns, 0 wrong; fails on a flipped bit, a reversed chain and 20 of 20 forced faults | `make scan-capture`, r24_release_1_4 |

The engine was first planned at about 48,000 placed instances. With the
wildcard list at 24 entries, the top of its accepted range, release 1.0
placed 44,656 and every function of the interface is built. Releases 1.2 and
1.3 place 42,511, of which 832 are spare cells. Nothing was added to reach the
first figure.

Power and IR drop rest on the memories' typical-only model and the
specification's 4 mW per memory, so they are estimates. The block is one
level with no hardened block inside, so flat timing across a hierarchy does
not apply.

Open points, none of which fails a limit:

- The worst functional setup at SS is +97.7 ps, as in release 1.2, 10.8 ps
  less than release 1.1's +108.5 ps and above release 1.0's +94.0 ps. It is
  the carry chain of the match commit's live count.
- After release 1.3 took 35 spares around the control registers and the match
  stage, a logic cell there can be up to 33.4 um from a free OAI22 and 28 to
  29 um from a free NAND2, NOR2, inverter or flip-flop. No limit applies to
  free spares; `make spare-report` gives the figure for each type.
- The all-layer flow of the present RTL (`make final LAYOUT=full`) was built
  once and passed sign-off's slack and electrical checks (setup +114.7 ps,
  hold +9.1 ps), but was not signed off as a whole (`r23_release_1_3`).
- The memory clock leads do not all land within 10 ps of their derivation
  (lane 0 68.8 ps, lane 1 66.5 ps): lane 0's meta memory leads by 55.1 ps and
  lane 1's pins by 78.5 to 84.8 ps, as in release 1.2. Setup and hold pass at
  every memory pin (`r21_eco_base`, `r23_release_1_3`).
- Of the 1,225 hold buffers, 881 stand between input ports and their
  registers. An input's hold check compares the budget's reference register,
  early, with the capturing register, late, and credits no common clock path,
  so the derates alone ask for about 20 ps there (`r19_hold_buffers`).
- The change's antenna check finds nothing on this kit, because the ASAP7
  LEFs carry no antenna rule.
- Four mutants survive because nothing at a port or register can show them;
  `runs/mutants.rst` gives the reasoning for each. Among them, the bins'
  overflow flags are only ever set together with the return hold, so they
  never change a result.
- The protocol models run at reduced sizes and leave out a release written
  during traffic and the progress of a replayed operation
  (`model/murphi/README.rst`), and they hold no register such as `ERROR`.
  The testbench covers all three.
- The workload's measured window opens with about 21 posts live and reaches
  48 within its first 500 of 4,000 cycles.
- Stuck-at test coverage misses the 98% aim: 89.78% with every port
  accessible and 87.48% with the ports held. The memories' outputs are
  unknown and their inputs unobserved in the test, which costs 8.21% of
  all faults; a read-data bypass and observe points in scan mode are proposed
  (Tag-matching engine integration notes, section Test), not built.
- Unknown values reach scan cells: the 584 read registers of the two banks
  capture the memories' unknown read data whenever their clock gate opens
  (about half the patterns), so those unload bits are masked. No flip-flop
  was found that cannot capture, and no clock or reset outside the patterns'
  control. The read-data bypass would fix it in a later release.
- The grader credits a fault that changes the shift only where the chain test
  shows it from an unknown start by three-valued simulation. A scan enable
  stuck low on an enable flip-flop or a clock gate makes it hold its start
  value while shifting, which a tester sees, but the grader cannot prove it and
  counts it AU (1.81% of all faults). One hand-counted case of the
  grader's tests keeps such a fault as a failing test.
- The capture simulation applies 68 of the 2,321 patterns of the accessible
  case, and none of the held case. Where a forced fault stops a clock, the
  simulation shows the stopped flip-flop's unknown start value (`x`) in the
  unload; the grader's rule for stopped clocks, not the simulation, covers
  both values.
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

Release 1.4 was built from a clean checkout: `make base` rebuilt release 1.2
from commit `957e13d` and checked it against `r22_release_1_2`, `make final`
made release 1.3's change on it, and `make release-check` found the netlist,
DEF and GDS equal to release 1.3's. `make signoff` ran the whole sign-off and
the project's checks, `make views` and `make views-readback` wrote and read
back the hand-off views, `make stuck-at` graded both port cases and wrote and
read back the STIL, `make scan-capture` simulated the patterns on the routed
netlist, and `signoff run signoff/tme.toml --release` on the same build ended
SIGNOFF PASS. Releases 1.2 and 1.3 stay buildable from their own commits, and
`make final LAYOUT=full` builds every layer of the present RTL for the next
base-layer spin.

Signed off by the sign-off command: function (testbench on the RTL and the
netlists, coverage, mutants, equivalence), clock-domain crossings, setup and
hold in both modes at SS, TT and FF with extracted parasitics and 5% OCV,
port budgets, slew, capacitance, placement, routing, the power grid, static
IR drop, DRC, LVS and the outline goal. Passed by the project's own checks on
the same build: four-state reset, scan shift through every chain, scan
capture with the stuck-at patterns, excluded
cells and Vt mix, utilization, floorplan targets, idle-to-full power and the
spare cells. The frozen check, equivalence against the resynthesized RTL and
the rtl check decide the metal-only change.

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
- Transition (at-speed) faults: not graded, and no at-speed pattern is
  written.

The hand-off views, the spare cells and how to use them, what release 1.3
changed for the NIC, and the stuck-at patterns of release 1.4 with their
coverage and losses are described in the Tag-matching engine integration
notes; run record
`r24_release_1_4` gives the grading, the capture simulation and the views'
checksums, run record `r23_release_1_3` lists the patch spare by spare, and
run record `r16_worst_paths` lists the worst paths of release 1.0's layout.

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
| `make base` | release 1.2 rebuilt from its own commit into `build/base`, checked against the checksums of its release record |
| `make final` | the released layout: release 1.3's change in metal only on release 1.2's routed database, `build/tme/eco/final.def`, `final.v`, `final.gds` |
| `make final LAYOUT=full` | every layer of the present RTL, for the next base-layer spin: detailed routing, fill and the GDS, `build/tme/full/final.def`, `final.v`, `final.gds` |
| `make views` | the hand-off views under `build/tme/views`: GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC per mode, and the cell and idle-power reports (after `make signoff`) |
| `make views-readback` | the views read back: Liberty against flat timing per port group, and the LEF |
| `python3 scripts/worst_paths.py build/signoff-full --out build/worst-paths` | the worst endpoints and the worst path of each port group, from sign-off's timing |
| `make memory-lead` | each memory clock pin's lead and the slacks into and out of its memory, on sign-off's parasitics |
| `python3 scripts/hold_buffers.py build/tme/eco/final.v` | the hold buffers of the routed netlist, by what each chain drives and what launches it |
| `make spare-report` | the spare cells of the routed layout by type, used and free, their area and leakage, and the largest distance from a logic cell to a cluster and to a free cell of each type |
| `$PYTHON_EXE scripts/gds_layer_diff.py build/base/src/build/tme/final.gds build/tme/eco/final.gds` | the layers on which the change's GDS differs from release 1.2's |
| `python3 scripts/net_signatures.py --compare A.v B.v` | the next state and clock enable of every register of two flat netlists, compared on random patterns (`--find` matches nets) |
| `make hold-correlation` | every hold end's slack at FF in the flow's two views and in sign-off's, and the hold margin they support |
| `make release-check` | the netlist, DEF and GDS of `build/tme/eco` against release 1.3's checksums (`flow/release_1_3.sha256`) |
| `make equiv-release-1-3` | equivalence of the synthesized present RTL, with `scan_en` and `scan_mode` held low, with the RTL of release 1.3's commit, under `build/equiv-release-1-3` (not in CI) |
| `make equiv-release-1-3-inverted` | the same proof on a copy of the present RTL whose memory bypass is inverted, which passes only when the proof finds a difference (not in CI) |
| `make stuck-at` | stuck-at grading of the routed netlist with the ports accessible and held, patterns, STIL and chain map, and the STIL read back, under `build/stuck_at` (about an hour on eight threads, 64 minutes beside sign-off in the release run; not in CI) |
| `make scan-capture` | load, capture and unload of the first stuck-at patterns on the routed netlist, and the three inputs that must fail |
| `python3 scripts/fault_losses.py build/stuck_at/faults_ports.tsv --netlist build/tme/eco/final.v` | the faults not detected, by cause, place and unit |
| `make signoff` | everything from a clean checkout to GDS (release 1.2 rebuilt and checked, the change made on it), then the whole sign-off and the project's own checks |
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
| `flow/` | layout settings and hook scripts, among them the spare cells, the hold ECO, the metal-only change of release 1.3 with its patch table, and the checksums of release 1.2 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (excluded cells and Vt mix, utilization, four-state reset, floorplan targets, scan shift, scan capture, idle power, spare cells, net signatures), the stuck-at grader and pattern generator (`fault_grade.py` with its engine `fault_sim.cpp`), the chain map, the STIL writer and read-back and the record scripts (memory clock leads, worst paths, views read-back, floorplan picture, hold buffer count, hold correlation, GDS dates, GDS layer comparison) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
