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

![Routed layout](doc/images/tme_routed.png)

## Status

The design is signed off: the whole sign-off of the routed layout ended
SIGNOFF PASS, and the project's own checks pass. The RTL is frozen at commit
`2a8fc7c`; a later RTL change needs a reason from a report, a review or a
failing test. The figures below come from the release run of
`make signoff` on a clean checkout of commit `5175979` (run record
`r14_memory_clock_lead`), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns | +84.9 ps (TT +260.3, FF +359.2), TNS 0 | sign-off slack, r14_memory_clock_lead |
| Hold at FF (and SS) | 0 ps | +10.3 ps (SS +36.6) | sign-off slack, r14_memory_clock_lead |
| Scan shift clock, 100 MHz | 10 ns | +6.61 ns at SS | sign-off slack, r14_memory_clock_lead |
| AXI4-Lite clock, 400 MHz from `axi_phase` | 2.5 ns | met in the func mode | sign-off slack, r14_memory_clock_lead |
| Port budgets (arrival 0.45, post 0.60, result 0.55, AXI 1.2 ns) | as stated | met, port register spread 18.2 ps (limit 62.5) | sign-off sdc and clocks, r14_memory_clock_lead |
| Throughput, uniform keys, 5% wildcard posts | at least 0.9 op/cycle | 0.994 | testbench `test=workload` |
| Arrival to result, no contention | at most 8 cycles | 7 (6 when running) | testbench `test=latency` |
| Excluded cells, clock tree and hold buffers included | 0 | 0 | `scripts/cell_report.py`, r14_memory_clock_lead |
| SLVT share of instances; SLVT flops, gates, clock buffers | at most 25%; none | 1.45%; none | `scripts/cell_report.py`, r14_memory_clock_lead |
| Idle standard-cell power against full load | at most 15% | 8.01% (0.680 of 8.490 mW) | `scripts/idle_power.py`, r14_memory_clock_lead |
| Static IR drop per rail (4 mW per SRAM, an estimate) | at most 2% | 1.69% VDD, 1.54% VSS | sign-off ir, r14_memory_clock_lead |
| Utilization at RTL freeze | 54% | outline sized at 54%; 55.4% on the routed layout | r09_placed_outline, r14_memory_clock_lead |
| Outline, 3:2, long side vertical | 1.5 | core 137.916 x 207.360 um (1.504), die 142.236 x 211.680 um | r09_placed_outline |
| Placed instances (planned about 48,000) | 96,000 at most | 44,206 | sign-off placement, r14_memory_clock_lead |
| DRC and LVS | no error beyond a stock block's | 0 and 0 (DRC on 66 of 330 windows) | sign-off drc and lvs, r14_memory_clock_lead |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100% and 99.7%; 28 of 30 and 18 of 20 | sign-off coverage and mutants |

Power and IR drop rest on the memories' typical-only model and the
specification's 4 mW per memory, so they are estimates. The block is one
level with no hardened block inside, so flat timing across a hierarchy does
not apply.

Open points, none of which fails a limit:

- The SRAM clock pins of lane 1 lead the lane's registers by 79 to 85 ps,
  up to 25 ps more than the plan's 60 ps (lane 0: 52 to 68 ps). Hold at the
  memory inputs is met (run record `r14_memory_clock_lead`).
- Four mutants survive because nothing at a port or register can show them;
  `runs/mutants.rst` gives the reasoning for each. Among them, the bins'
  overflow flags are only ever set together with the return hold, so they
  never change a result.
- The protocol models run at reduced sizes and leave out a release written
  during traffic and the progress of a replayed operation
  (`model/murphi/README.rst`). The testbench covers both.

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
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make signoff-slack` | sign-off's slack and electrical checks alone, between layouts |
| `make reset-check`, `make scan-check`, `make idle-power` | the four-state reset check, the scan shift through every chain, the idle-to-full power ratio |
| `make bench`, `make bench-full` | the testbench alone, or with coverage and mutants |
| `make model` | the protocol models (needs the Debian package rumur; not run in CI) |
| `make picture` | `doc/images/tme_placed.png` |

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
| `tb/` | the top-level testbench and the models of the two memory macros |
| `model/` | the Python reference model, the throughput estimate and the protocol models (`model/murphi/`) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hook scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (excluded cells and Vt mix, utilization, four-state reset, floorplan targets) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
