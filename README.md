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

Release 1.2 is commit `957e13d`. The design is signed off: the whole sign-off
of the routed layout ended SIGNOFF PASS with the outline goal judged, the
release bars passed on the same build, and the project's own checks pass. The
RTL is frozen at commit `2a8fc7c`; a later RTL change needs a reason from a
report, a review or a failing test. Release 1.2 keeps the RTL, outline, pins,
limits and testbench of release 1.1, and is the base for changes in metal
only: it carries 64 clusters of spare cells, leaves 6 ps of hold for flat
timing at the NIC, and sets the memory clock leads from their corrected
derivation. The figures below come from the release run of `make signoff` on
a clean checkout of commit `957e13d` (run record `r22_release_1_2`), except
where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, and no worse than release 1.0's +94.0 ps | +97.7 ps (TT +315.9, FF +383.7), TNS 0; release 1.1 +108.5 | sign-off slack, r22_release_1_2 |
| Hold at FF, 8 ps uncertainty, both modes | 0 ps; +6.0 ps for flat timing at the NIC | +8.8 ps in both modes (SS +38.6) | sign-off slack, r22_release_1_2 |
| Hold buffers in the routed netlist, spares not counted | at most 1,500 | 1,225, 3 of them from the hold ECO (release 1.1: 1,388) | `scripts/hold_buffers.py`, r22_release_1_2 |
| Spare cells, largest distance from a logic cell to a cluster | 20 um | 64 clusters, 832 cells, 16.9 um | `scripts/spare_report.py`, r22_release_1_2 |
| Scan shift clock, 100 MHz | 10 ns | +6.80 ns at SS | sign-off slack, r22_release_1_2 |
| AXI4-Lite clock, 400 MHz from `axi_phase` | 2.5 ns | met in the func mode | sign-off slack, r22_release_1_2 |
| Port budgets (arrival 0.45, post 0.60, result 0.55, AXI 1.2 ns) | as stated | met, port register spread 24.4 ps in func (limit 62.5) | sign-off sdc and clocks, r22_release_1_2 |
| Throughput, uniform keys, 5% wildcard posts, about 48 live posts | at least 0.9 op/cycle | 0.994, no post returned | testbench `test=workload`, r22_release_1_2 |
| Arrival to result, no contention | at most 8 cycles | 7 (6 when running) | testbench `test=latency` |
| Excluded cells, clock tree, hold buffers and spares included | 0 | 0 | `scripts/cell_report.py`, r22_release_1_2 |
| SLVT share of instances; SLVT flops, gates, clock buffers | at most 25%; none | 3.97%; none | `scripts/cell_report.py`, r22_release_1_2 |
| Idle standard-cell power against full load | at most 15% | 8.77% (0.746 of 8.500 mW); release 1.1 8.74% of 8.502 mW | `scripts/idle_power.py`, r22_release_1_2 |
| Static IR drop per rail (4 mW per SRAM, an estimate) | at most 2% | 1.68% VDD, 1.54% VSS | sign-off ir, r22_release_1_2 |
| Outline at RTL freeze (goal) | at most 30,110 um2 | 142.236 x 211.680 um = 30,108.5 um2, unchanged | sign-off goals, r22_release_1_2 |
| Utilization at RTL freeze | 54% | outline sized at 54%; 53.5% placed, 54.8% routed | r09_placed_outline, r22_release_1_2 |
| Outline, 3:2, long side vertical | 1.5 | core 137.916 x 207.360 um (1.504) | r09_placed_outline |
| Placed instances | 96,000 at most | 42,511, 832 of them spares | sign-off placement, r22_release_1_2 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 (DRC on 66 of 330 windows) | sign-off drc and lvs, r22_release_1_2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 28 of 30 and 18 of 20 | sign-off coverage and mutants, r22_release_1_2 |

The engine was first planned at about 48,000 placed instances. With the
wildcard list at 24 entries, the top of its accepted range, release 1.0
placed 44,656 and every function of the interface is built. Release 1.2 places
42,511, of which 832 are spare cells. Nothing was added to reach the first
figure.

Power and IR drop rest on the memories' typical-only model and the
specification's 4 mW per memory, so they are estimates. The block is one
level with no hardened block inside, so flat timing across a hierarchy does
not apply.

Open points, none of which fails a limit:

- The worst functional setup at SS is +97.7 ps, 10.8 ps less than release
  1.1's +108.5 ps and above release 1.0's +94.0 ps. It is the carry chain of
  the match commit's live count, the same kind of path as before.
- The memory clock leads do not all land within 10 ps of their derivation on
  the released layout (lane 0 68.8 ps, lane 1 66.5 ps). Lane 0's meta memory
  leads by 55.1 ps and lane 1's pins by 78.5 to 84.8 ps. The derivation rests
  on one input of one memory in each lane and moved by up to 16 ps from the
  layout before, from which the leads were set (64.5 and 82.6 ps); against
  those, every pin but lane 0's meta memory lands within 4.2 ps. Setup and
  hold pass at every memory pin (`r21_eco_base`, `r22_release_1_2`).
- Of the 1,225 hold buffers, 881 stand between input ports and their
  registers. An input's hold check compares the budget's reference register,
  early, with the capturing register, late, and credits no common clock path,
  so the derates alone ask for about 20 ps there (`r19_hold_buffers`).
- Four mutants survive because nothing at a port or register can show them;
  `runs/mutants.rst` gives the reasoning for each. Among them, the bins'
  overflow flags are only ever set together with the return hold, so they
  never change a result.
- The protocol models run at reduced sizes and leave out a release written
  during traffic and the progress of a replayed operation
  (`model/murphi/README.rst`). The testbench covers both.
- The workload's measured window opens with about 21 posts live and reaches
  48 within its first 500 of 4,000 cycles.

## Releases

| Release | Commit | Run record | Change |
|---|---|---|---|
| 1.0 | `6ada64e` | `r18_release_1_0` | first signed-off release |
| 1.1 | `2579121` | `r20_release_1_1` | hold buffers from 4,720 to 1,388: scan chains ordered by the clock tree, resets held in shift, estimates correlated with sign-off, hold repair only where an end misses |
| 1.2 | `957e13d` | `r22_release_1_2` | base for metal-only changes: 64 spare clusters, a hold ECO on the routed layout to +6 ps, memory clock leads from the corrected derivation, typical models read back |

Release 1.2 was rebuilt from a clean checkout with `make signoff`, `make views`
wrote the hand-off views from that build, `make views-readback` read them back
at SS, TT and FF, and `signoff run signoff/tme.toml --release` on the same
build ended SIGNOFF PASS. A second clean checkout, built at the same 8 threads,
gave the same routed DEF and GDS, byte for byte; their checksums are in run
record `r22_release_1_2`. A change in metal only starts from that database, and
the ECO round in `flow/eco_route.tcl` is the script to make it with.

Signed off by the sign-off command: function (testbench on the RTL and the
netlists, coverage, mutants, equivalence), clock-domain crossings, setup and
hold in both modes at SS, TT and FF with extracted parasitics and 5% OCV,
port budgets, slew, capacitance, placement, routing, the power grid, static
IR drop, DRC, LVS and the outline goal. Passed by the project's own checks on
the same build: four-state reset, scan shift through every chain, excluded
cells and Vt mix, utilization, floorplan targets, idle-to-full power and the
spare cells.

Resting on estimates:

- Every path through a memory, because the SRAM macros have a typical-only
  timing view, used at every corner with a 10% derate.
- Power and IR drop, because each memory is taken to draw 4 mW beyond its
  Liberty figure, which is the specification's assumption.

Not checked, with the reason:

- DRC on the whole die: sign-off samples 66 of the die's 330 windows.
- The memories' own layout in DRC and LVS: the kit has no layout for them, so
  they are black boxes taken as their LEF pins, and the kit has no LVS deck.
- Gate-level simulation with delays: not run. The testbench and the scan
  shift run on the netlists without delays, and static timing covers the
  delays. Scan capture and the test-mode reset bypass are not simulated.

The hand-off views, the spare cells and how to use them are described in
`doc/integration.rst`; run record `r22_release_1_2` reads the views back, and
run record `r16_worst_paths` lists the worst paths of release 1.0's layout.

![Routed layout](doc/images/tme_routed.png)

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the testbench with coverage and mutants,
the layout flow through global placement with its checks and the equivalence
proof, detailed placement, the floorplan check, and the early sign-off on the
placed layout. Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | the synthesized netlist, `build/tme/synth.v` |
| `make place` | floorplan, scan, power grid and placement, `build/tme/placed.def` |
| `make cts`, `make grt` | through the clock tree, or through global routing |
| `make final` | detailed routing, fill and the GDS, `build/tme/final.def`, `final.v`, `final.gds` |
| `make views` | the hand-off views under `build/tme/views`: GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC per mode, and the cell and idle-power reports (after `make signoff`) |
| `make views-readback` | the views read back: Liberty against flat timing per port group, and the LEF |
| `python3 scripts/worst_paths.py build/signoff-full --out build/worst-paths` | the worst endpoints and the worst path of each port group, from sign-off's timing |
| `make memory-lead` | each memory clock pin's lead and the slacks into and out of its memory, on sign-off's parasitics |
| `python3 scripts/hold_buffers.py build/tme/final.v` | the hold buffers of the routed netlist, by what each chain drives and what launches it |
| `make spare-report` | the spare cells of the routed layout by type, their area and leakage, and the largest distance from a logic cell to a cluster |
| `make hold-correlation` | every hold end's slack at FF in the flow's two views and in sign-off's, and the hold margin they support |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make signoff-slack` | sign-off's slack and electrical checks alone, between layouts |
| `make reset-check`, `make scan-check`, `make idle-power` | the four-state reset check, the scan shift through every chain, the idle-to-full power ratio |
| `make bench`, `make bench-full` | the testbench alone, or with coverage and mutants |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make picture` | `doc/images/tme_floorplan.png`, `tme_placed.png` and `tme_routed.png` |

`build/` is the build folder; make it a link to a cache folder if you want
results to survive a fresh checkout.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator 5, KLayout, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification), `interface.rst` (ports and registers, the reference for verification), `design_review.rst`, `integration.rst` |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the models of the two memory macros, locked beside the limits, and `tb/pending`, empty at a release |
| `model/` | the Python reference model, the throughput estimate and the protocol models (`model/murphi/`) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hook scripts, the spare cells and the hold ECO among them |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (excluded cells and Vt mix, utilization, four-state reset, floorplan targets, scan shift, idle power, spare cells) and the record scripts (memory clock leads, worst paths, views read-back, floorplan picture, hold buffer count, hold correlation, GDS dates) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
