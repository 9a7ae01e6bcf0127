# Jellyfish-TME tag-matching engine

The tag-matching engine (`tme`) pairs the message arrivals of one port of a
200G HPC NIC with the receives that the host has posted, in MPI order. Arrival
headers and posted receives come in on two 128-bit valid/ready ports, and the
engine answers on a 64-bit result port with the buffer handle of the oldest
matching receive, or reports the arrival as unexpected. Fully specified posts
are kept in a 512-bin, four-way hash table in eight SRAM macros, wildcard
posts in a list of 24 entries in flip-flops, and firmware controls the engine
over AXI4-Lite. It is one hard macro, placed twice in the NIC, on ASAP7
under the reduced cell list of the specification, in an 800 MHz and a 1 GHz
speed grade.

![Floorplan: the eight SRAM macros, their channels and the standard-cell density](doc/images/tme_floorplan.png)

## Status

Release 3.3 is the 1 GHz speed grade; its release commit is `24c8c6f`.
It replaces release 3.2 (release commit `f8b3658`) in that grade and
differs from it only in the functional Liberty models of its views, which
now give `arr_ready`, `post_ready` and `res_valid` the later of their two
launches (Releases). Its layout is release 3.2's, built from commit
`c401b1e`'s layout inputs and built again, byte for byte, from a clean clone
of commit `b470bf1`. Its core reset keeps step with `axi_clk`: it asserts at
the first `axi_clk` edge after the first `clk` edge after `rst_n` falls,
the core is cleared at the `clk` edge after that, so no arrival or post is
taken and `res_valid` is low from the third or the fourth `clk` edge after
the fall, and the AXI4-Lite port takes no request from the fourth or the
fifth, by the phase of `axi_clk`. No port takes a transfer at an edge at
which the logic behind it is in reset. From the third `axi_clk` edge after
`axi_rst_n` falls the AXI4-Lite ready and valid outputs are low. Outside
those reset cycles its function is release 2.1's cycle for cycle at every
port. The reset inputs are bounded by 1250 ps, and `tb/pending` holds no
row. The layout has release 2.1's outline, pins, M9 supply pins and memory
placement, with `clk` at 1.0 ns, `axi_clk` at 2.0 ns (500 MHz) and release
3.0's power grid; the NIC that runs it at 1 GHz runs its control fabric at
500 MHz from the core clock's source. Release 2.1 (commit `8d6e075`, run
record `r26_release_2_1`) stays the 800 MHz release.

Sign-off judges release 3.3's layout with nothing open: the whole sign-off
with `--record` on the clean clone of `b470bf1` ended SIGNOFF PASS (28
checks passed, the lock among them) and wrote the same figures as release
3.2's record run, with setup at SS +12.3 ps in `func` (TT +121.6, FF
+177.8 ps), hold at FF +12.6 ps in `func`, `shift` and `capture`, and the
reset inputs +78.2 ps within their bound. With the release bars
(`--release`), the whole sign-off on the release commit ended SIGNOFF PASS,
29 checks passed (the lock and the record among them) and nothing open,
so release 3.3 is signed off at 1.0 ns. Every target of the grade is met,
the IR drop with 5 mW for each memory at 1 GHz among them. The views'
read-back, a project check outside sign-off, passes in every mode and
corner (run record `r30_release_3_3`).

The figures below come from release 3.2's run on a clean clone of commit
`c401b1e`, which built the same layout (run record `r29_release_3_2`),
except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at 1.0 ns, `axi_clk` at 2.0 ns, setup at SS with 5% OCV | at least 0 ps, TNS 0, endpoints within 25 ps stated | +12.3 ps (a post data register fed by `post_valid`), TNS 0, 9 within 25 ps; TT +121.6, FF +177.8 ps | sign-off slack, `make period-check`, r29_release_3_2 |
| Reset inputs | within their 1250 ps bound | +78.2 ps (`rst_n`), +173.3 ps (`axi_rst_n`) at SS | sign-off slack, `make reset-bound`, r29_release_3_2 |
| Ports closed in each reset | no transfer taken at an edge at which the logic behind the port is in reset | passes at both phases of each reset: on a core reset the arrival, post and result ports closed from edge 3 or 4 and the AXI4-Lite port from edge 4 or 5, by the phase of `axi_clk`; release 3.1's RTL fails case `core1` (a request taken at edge 3 in the core's reset) | `test=reset_edges`, sign-off bench and gatesim, r29_release_3_2 |
| The same layout at 1.25 ns (800 MHz) | reported | setup +78.2 ps at SS (TT +255.4, FF +353.3), every endpoint met | `make period-check`, r29_release_3_2 |
| Hold at FF, 8 ps uncertainty, every mode | +6.0 ps for flat timing at the NIC | func +12.6, shift +12.6, capture +12.6 ps (SS +26.8 or more) | sign-off slack, r29_release_3_2 |
| Scan shift and capture at 100 MHz, scan-enable tree from its port | 10 ns; 2.5 ns port budget | shift +6.41 ns, capture +6.64 ns at SS; hold as above | sign-off slack, r29_release_3_2 |
| Function against release 2.1 | equivalent, every port, outside the reset cycles | equivalent with every port compared, no constant, the second stage of each port closer held inactive and the reference's core reset synchronizer taking its second stage on `axi_clk` (22 s); not equivalent against the unedited reference (35 s) | `make equiv-release-2-1`, r29_release_3_2 |
| Latency and throughput on the testbench | 7 cycles at idle, at least 0.9 op/cycle | 7 cycles, 0.994 op/cycle | sign-off bench, r29_release_3_2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.1% and 98.7%; 27 of 30 and 19 of 20 | sign-off coverage and mutants, r29_release_3_2 |
| Outline and pins | release 1.2's: 142.236 x 211.680 um, every pin's name, layer and rectangle | equal, 456 pins and 503 rectangles; memories where release 2.1 put them | `make pin-check`, sign-off, r29_release_3_2 |
| Memory clock leads | as derived, setup and hold at every memory pin | built 53.7 to 65.0 ps (lane 0) and 57.1 to 61.0 ps (lane 1), derived again on the layout 73.4 and 74.9 ps, 1 of 10 pins within 10 ps; setup into the memories +86.0 ps or more and out of them +59.5 ps or more at SS, hold +22.8 ps or more at FF | `make memory-lead`, r29_release_3_2 |
| Vt mix | SLVT at most 25% of instances, none on a clock net; flops RVT or LVT | RVT 94.84%, LVT 5.16%, no SLVT; every flip-flop, clock gate and clock buffer RVT; 0.0095 mW above the same cells in RVT, against 0.81 mW | `make vt-report`, r29_release_3_2 |
| Idle standard-cell power against full load | at most 15% at 1.0 and 1.25 ns | 7.42% at 1.0 ns (0.907 of 12.229 mW), 7.63% at 1.25 ns (0.748 of 9.803 mW) | `make idle-power`, r29_release_3_2 |
| Static IR drop per rail, 4 mW per memory (an estimate) | at most 2% | 1.44% VDD, 1.34% VSS | sign-off ir, r29_release_3_2 |
| Static IR drop per rail, 5 mW per memory at 1 GHz (an estimate) | at most 2% | 1.65% VDD, 1.58% VSS; at 1.25 ns 1.48% and 1.42%; with 4 mW 1.50% and 1.44% at 1.0 ns | `make ir-drop`, r29_release_3_2 |
| Hold buffers, spares not counted | at most 1,500 | 913 | `scripts/hold_buffers.py`, r29_release_3_2 |
| Free spares within 20 um of every logic cell | 20 um, every type | 16.48 um; 59 clusters, 767 cells | `make spare-report`, r29_release_3_2 |
| Excluded cells | 0 | 0 | `scripts/cell_report.py`, r29_release_3_2 |
| Outline (goal) | at most 30,110 um2 | 30,108.5 um2, unchanged | sign-off goals, r29_release_3_2 |
| Utilization | 54% at RTL freeze, growth stated | 55.62% placed, 56.55% routed; 53.54% and 54.47% without the cells added since RTL freeze | `scripts/utilization.py`, r29_release_3_2 |
| Placed instances | at most 96,000 | 47,605, 767 of them spares | sign-off placement, r29_release_3_2 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 | sign-off drc and lvs, r29_release_3_2 |
| Stuck-at test coverage, every port accessible | 98%, DB counted and given apart | 99.21% (collapsed 99.0%) with 7,850 faults detected by the self-test run alone (DB) counted and given apart; 97.16% without DB; DI 4,771 counted as detected; 4,804 patterns | `make stuck-at`, r29_release_3_2 |
| Stuck-at test coverage, ports held | reported | 97.39% with DB (8,254), 95.23% without (collapsed 97.68% and 95.59%), 4,741 patterns; 282,547 unknown unload bits, all from the held inputs | `make stuck-at`, r29_release_3_2 |
| Unknown unload bits, every port accessible | 0 | 0 | `make stuck-at`, r29_release_3_2 |
| Meta write-mask faults stuck at 0 | each shown detected | 128 of 128 | `make mask-faults`, r29_release_3_2 |
| Scan capture on the routed netlist | passing | the first 64 patterns, 0 wrong; fails on a flipped bit, a reversed chain and 20 of 20 forced faults | `make scan-capture`, r29_release_3_2 |
| Checksums of DEF, GDS and netlist | equal in two clean builds | equal in the clean clones of `c401b1e` and `b470bf1` | r29_release_3_2, r30_release_3_3 |
| Liberty models against flat timing | no port group's slack more than 10 ps better in the model, every mode and corner | passes in every mode and corner: the model reads 0.6 to 1.0 ps less setup slack than flat timing at `arr_ready`, `post_ready` and `res_valid`, and 33.1 ps less setup and 40.3 ps less hold at the AXI4-Lite inputs at SS; on release 3.2's models the check fails at the three outputs, by up to 43.6 ps | `make views-readback`, r30_release_3_3 |

The engine was first planned at about 48,000 placed instances. With the
wildcard list at 24 entries, the top of its accepted range, release 1.0
placed 44,656 and every function of the interface is built. Release 3.2
places 47,605 with the memories, of which 767 are spare cells; the cells beyond release 2.1's
45,502 are mostly the repair and hold buffers of the shorter period. Nothing
was added to reach the first figure.

Power and IR drop rest on the memories' typical-only model and an assumed
extra power for each memory (the specification's 4 mW, and 5 mW at 1 GHz in
the project's own run), so they are estimates, as are the figures of every
path through a memory. The block is one level with no hardened block
inside, so flat timing across a hierarchy does not apply.

Open points:

- Idle power rose from 6.46% to 7.42% of full load at 1.0 ns on the new
  layout (limit 15%); the cause was not traced.
- Restructurings of the logic behind the slowest classes were written and
  proved equivalent but are not in the release: the layout met 1.0 ns
  without them, and their mutant run caught 26 of 30, with survivors that
  the testbench, locked at the time, could not be given a test for
  (`r27_release_3_0`).
- The grader credits none of the meta memories' 128 write-mask faults stuck
  at 0. Such a bit is never written, so its three-valued simulation holds it
  unknown and a read of it is only a possible detection. `make mask-faults`
  shows them in the simulator instead: each pin is held at 0 in a gate-level
  self-test run of its own, once with the meta memories filled with 0 and
  once with 1. On release 3.2's routed netlist all 128 were detected. The coverage figures still leave them out.
- The DB class rests on the project's own sequential fault simulator. Its
  good machine agreed with the simulator at every strobe of the self-test
  run on the routed netlist, and 24 drawn faults agreed with it in detection
  and cycle; no third-party fault simulator has graded the run.
- Nine of the ten memory clock pins do not land within 10 ps of their
  derivation on the release layout: lane 0's four others (53.7 to 61.3 ps
  against 73.4 ps) and all five of lane 1 (57.1 to 61.0 ps against
  74.9 ps). The derivation rests on each lane's shortest memory input path
  and moves between layouts. Setup and hold pass at every memory pin.
- Mutant 10 of release 2.0 (the version bit of lane 0's even bins) is killed
  by the self-test run. The version run that the plan asked for does not
  kill it, and by reasoning no functional run can (`runs/mutants.rst`).
  Three other mutants survive as before, because nothing at a port or
  register can show them. A fourth, since release 3.1: the core reset term
  of `core_ready` as the AXI4-Lite slave takes it, which the core reset's
  closer at that port masks in every reachable state; this rests on
  reasoning, not on a proof (`runs/mutants.rst`).
- The bench runs several tests in one run, each from its own power-on
  reset, because sign-off's bench takes at most twelve runs.
- The project's chain-end check and the flow's stitching look for first
  synchronizer stages whose D comes from a reset port through buffers alone.
  Each first stage takes its reset through a gate with `scan_mode`, so both
  find none and the check passes with 0 first stages found. Sign-off's
  crossing check, which fails a chain that ends on a first stage, passed on
  the release layout.
- The views were written and read back at 1.0 ns only.
- The ECO rounds' antenna check finds nothing on this kit, because the ASAP7
  LEFs carry no antenna rule.
- The protocol models run at reduced sizes and leave out a release written
  during traffic, the progress of a replayed operation and the self-test
  (`model/murphi/README.rst`), and they hold no register such as `ERROR`.
  The testbench covers all of them.
- The workload's measured window opens with about 21 posts live and reaches
  48 within its first 500 of 4,000 cycles.
- The capture simulation applies 64 of the 4,804 patterns of the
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
| 2.1 | `8d6e075` | `r26_release_2_1` | memory built-in self-test over AXI4-Lite with a checker at each memory, a DB class in the grader, the scan-enable tree timed in shift, capture models read back; new layout in release 2.0's outline, pins, grid and memory placement; stuck-at test coverage 99.21% with DB; the 800 MHz release |
| 3.0 | `a1c0ef8` (layout of `b9e6396`) | `r27_release_3_0` | the 1 GHz speed grade: release 2.1's RTL in a new layout of release 2.1's outline, pins and memory placement, `axi_clk` at 500 MHz, a scripted Vt step, hold padded at the input ports, M5 straps over the meta memories, the hold margin from the ends within the repair's reach; not signed off at 1.0 ns (the reset bound's `tool:` row); replaced by 3.1 |
| 3.1 | `e8ee4d6` (layout of `94cb3af`) | `r28_release_3_1` | the 1 GHz speed grade: every port closed from the first edge of its synchronized reset, the reset inputs bounded by 1250 ps and judged in sign-off, no row in `tb/pending`; a new layout of release 3.0's outline, pins, grid and memory placement; signed off at 1.0 ns with nothing open; replaced by 3.2 |
| 3.2 | `f8b3658` (layout of `c401b1e`) | `r29_release_3_2` | the 1 GHz speed grade: the core reset keeps step with `axi_clk`, so that no port takes a transfer at an edge at which the core is in reset; a new layout of release 3.1's outline, pins, grid and memory placement; signed off at 1.0 ns with nothing open; its functional Liberty models gave `arr_ready`, `post_ready` and `res_valid` the launch of their `clk` registers only, up to 43.6 ps early at SS; replaced by 3.3 |
| 3.3 | `24c8c6f` (layout of `b470bf1`, equal to 3.2's) | `r30_release_3_3` | the 1 GHz speed grade: release 3.2's RTL and layout, byte for byte, with the functional Liberty models written against `clk` alone, so that an output that registers on both clocks launch gets the later launch; the views' read-back passes in every mode and corner |

Release 3.3 was built from a clean clone of `b470bf1` with an empty build
folder, and its synthesized netlist, DEF, GDS and netlist are equal, byte
for byte, to those of release 3.2's clean clone of `c401b1e`. The clone ran
the whole sign-off with `--record`, which wrote the same figures, and,
moved to `cf206bd`, which adds only the read-back's report by launching
clock, the project's checks (`make checks`), `make stuck-at`, the views and
their read-back. It then moved to the release commit, which changes no input of
the layout, and the whole sign-off with `--release` passed there. Releases
1.2 to 2.1 stay buildable from their own commits.

Passed in the sign-off command: function (testbench on the RTL and the
netlists, coverage, mutants, equivalence), clock-domain crossings, setup and
hold at every corner in every mode (func, shift and capture), the reset
inputs' bound, the scan-enable tree in shift, port budgets, slew,
capacitance, placement, routing, the power grid, static IR drop, DRC, LVS
and the outline goal. Passed by the project's own checks on the same layout:
every endpoint class at 1.0 and 1.25 ns (`make period-check`), four-state
reset, scan shift through every chain, scan capture with the stuck-at
patterns, excluded cells, the Vt mix and its leakage, utilization, floorplan
targets, idle-to-full power at both clocks, the spare cells, the pins
against release 1.2's, the mask faults and the views' read-back. The
equivalence with release 2.1's RTL outside the reset cycles is the project's
own proof (`make equiv-release-2-1`).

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

The hand-off views, what the 1 GHz grade changes for the NIC (`axi_clk` at
500 MHz, the ports closed in each reset and the supply current at both
clocks), how to run the memory self-test, the spare cells and how to use
them, and the stuck-at patterns with their coverage and losses are described
in the Tag-matching engine integration notes. Run record `r30_release_3_3`
gives release 3.3's run, the cause of release 3.2's optimistic models, the
views' read-back and the checksums; `r29_release_3_2` gives release 3.2's
run on the same layout, the reset test on release 3.1's RTL, the timing by
mode and class, the reset bound, the Vt mix, power and IR drop at both
clocks and the grading; `r28_release_3_1`
holds release 3.1's run, `r27_release_3_0` holds
release 3.0's attempts and figures, `r27a_1ghz_starting_point` times release
2.1 at 1.0 ns, `r27b_power_both_clocks` holds the power study,
`r27c_meta_memory_straps` the meta memories' straps and `r27d_hold_margin`
the hold margin.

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
| `make views-readback` | the views read back: Liberty against flat timing per port group, each output's latest arrival by launching clock with the model's arcs of outputs that two clocks launch, and the LEF |
| `python3 scripts/worst_paths.py build/signoff-full --out build/worst-paths` | the worst endpoints and the worst path of each port group, from sign-off's timing |
| `make memory-lead` | each memory clock pin's lead and the slacks into and out of its memory, on sign-off's parasitics |
| `make period-timing`, `make period-check` | setup and hold by endpoint class in func at `PERIOD_PS` (1000 by default) at SS, TT and FF on sign-off's parasitics; the check judges 1.0 and 1.25 ns |
| `make reset-bound` | both reset inputs timed from their ports' own arrival against the bound less the 600 ps outside budget, a report beside sign-off's judgement of the bound (not in CI; first run at `94cb3af` with this bound) |
| `make vt-report` | the routed layout's Vt mix, the Vt step's moves by endpoint class and the leakage above RVT against 0.81 mW |
| `make idle-power POWER_PERIOD_PS="1000 1250"`, `make ir-drop` | idle-to-full power at each period, then the project's static IR drop at 4 and 5 mW for each memory at each period (about 15 minutes on four threads) |
| `make equiv-release-2-1`, `make equiv-release-2-1-broken` | the present RTL, synthesized, with the second stage of each port closer held inactive, against release 2.1's RTL with its core reset synchronizer's second stage on `axi_clk`, with every port and no constant, and the same proof on two broken copies, which must not pass (not in CI) |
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
| `tb/` | the top-level testbench, the models of the two memory macros, held at release 2.1's, and `tb/pending`, the list of open items, which is empty |
| `model/` | the Python reference model, the throughput estimate and the protocol models (`model/murphi/`) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout settings and hook scripts, among them the spare cells, the hold ECO, release 1.2's pin table, and the checksums of release 1.2 |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (timing by endpoint class at a chosen period, the reset bound from the ports, the Vt step's report, the IR drop at 4 and 5 mW, the mask faults, excluded cells and Vt mix, utilization, four-state reset, floorplan targets, scan shift, scan capture, idle power, static IR drop, spare cells, net signatures, pins against release 1.2, build paths in the views), the stuck-at grader and pattern generator (`fault_grade.py` with its engine `fault_sim.cpp`), the chain map, the STIL writer and read-back and the record scripts (memory clock leads, worst paths, views read-back, floorplan picture, hold buffer count, hold correlation, GDS dates, GDS layer comparison, scan outputs taken off a netlist for the proof against release 1.3) |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tests/` | tests of the reference model and the inputs of the project's checks |
