#!/usr/bin/env python3
"""Cross-check of the sequential fault simulator's good machine against the event simulator."""

import argparse
import collections
import os
import random
import pathlib
import shlex
import signal
import subprocess
import sys
import threading
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fault_self_test as st  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
SHOWN = 10
MEMORIES = ("u_key_ram0", "u_key_ram1", "u_entry_ram", "u_meta_ram")


def report(message):
    print(f"fault_self_test_check: {message}", flush=True)


def bits_of(ports):
    """Port bits grouped by port, highest bit first, as a Verilog concatenation lists them."""
    groups = collections.OrderedDict()
    for column, port in enumerate(ports):
        name, _, bit = port.partition("[")
        groups.setdefault(name, []).append((int(bit[:-1]) if bit else None, column))
    return groups


def connection(vector, members):
    if len(members) == 1 and members[0][0] is None:
        return f"{vector}[{members[0][1]}]"
    ordered = sorted(members, key=lambda item: -item[0])
    return "{" + ", ".join(f"{vector}[{column}]" for _, column in ordered) + "}"


def hierarchical(site):
    """The testbench path of a fault site: a port, or an instance pin."""
    if "/" not in site:
        return f"dut.{site}"
    instance, _, pin = site.rpartition("/")
    return f"dut.\\{instance} .{pin}"


def testbench(top, inputs, outputs, cycles, vectors, trace, forces=()):
    """A testbench that applies one row a cycle with the clock low and strobes every output before the edge."""
    ports = [f"    .clk(clk)"]
    ports += [f"    .{name}({connection('drive', members)})" for name, members in bits_of(inputs).items()]
    ports += [f"    .{name}({connection('strobe', members)})" for name, members in bits_of(outputs).items()]
    lines = [
        "`timescale 1ns/1ps",
        "module fault_self_test_tb;",
        f"  reg [{len(inputs) - 1}:0] stimulus [0:{cycles - 1}];",
        f"  reg [{len(inputs) - 1}:0] drive;",
        f"  wire [{len(outputs) - 1}:0] strobe;",
        "  reg clk = 1'b0;",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {top} dut (",
        ",\n".join(ports),
        "  );",
        "",
        "  initial begin",
        *[f"    force {hierarchical(site)} = 1'b{stuck};" for site, stuck in forces],
        f'    $readmemb("{vectors}", stimulus);',
        f'    trace = $fopen("{trace}", "w");',
        '    $display("fault_self_test_tb: start");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 drive = stimulus[cycle];",
        '      #3 $fwrite(trace, "%b\\n", strobe);',
        "      #1 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $fclose(trace);",
        f'    $display("fault_self_test_tb: done {cycles} cycles");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run_simulator(command, files, out, timeout):
    file_list = out / "run.f"
    file_list.write_text("\n".join(files) + "\n")
    log = out / "run.log"
    report(f"simulating ({log})")
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command + ["-f", str(file_list), "--top", "fault_self_test_tb"],
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    text = log.read_text()
    seconds = time.monotonic() - started
    if timed_out:
        raise st.Failure(f"the simulator timed out after {timeout:g} s")
    if "fault_self_test_tb: done" not in text:
        tail = "\n".join("  " + line for line in text.splitlines()[-15:])
        raise st.Failure(f"the simulation did not finish (exit {status}), last lines:\n{tail}")
    report(f"the simulator ran {seconds:.0f} s")
    return seconds


def read_trace(path, outputs, cycles):
    lines = pathlib.Path(path).read_text().split()
    if len(lines) != cycles:
        raise st.Failure(f"the trace has {len(lines)} strobes, the stimulus {cycles} cycles")
    levels = {"0": 0, "1": 1}
    trace = np.full((cycles, len(outputs)), 2, dtype=np.int8)
    for cycle, line in enumerate(lines):
        if len(line) != len(outputs):
            raise st.Failure(f"strobe {cycle} has {len(line)} bits, the netlist {len(outputs)} outputs")
        trace[cycle] = [levels.get(char, 2) for char in reversed(line)]
    return trace


def compare(engine_strobes, simulator_strobes, outputs, label):
    """Strobes where the simulator knows the value: equal, or unknown in the engine, or wrong.

    While the resets are low, an unknown gated clock counts as an edge in the simulator and as no sure edge in the
    engine, so there the engine may leave a value unknown that the simulator knows. That is allowed in those cycles
    only, and counted."""
    known = simulator_strobes != 2
    wrong = known & (engine_strobes != 2) & (engine_strobes != simulator_strobes)
    blurred = known & (engine_strobes == 2)
    in_reset = blurred.copy()
    in_reset[st.RESET_CYCLES:] = False
    blurred &= ~in_reset
    report(f"{label}: {int(known.sum())} strobes known in the simulator, {int(wrong.sum())} differ, "
           f"{int(blurred.sum())} unknown in the engine only after the resets rise "
           f"({int(in_reset.sum())} while they are low), "
           f"{int(((~known) & (engine_strobes != 2)).sum())} known in the engine only")
    for cycle, column in np.argwhere(wrong)[:SHOWN]:
        report(f"  cycle {cycle}: {outputs[column]} engine {engine_strobes[cycle, column]} simulator "
               f"{simulator_strobes[cycle, column]}")
    for cycle, column in np.argwhere(blurred)[:SHOWN]:
        report(f"  cycle {cycle}: {outputs[column]} unknown in the engine, {simulator_strobes[cycle, column]} "
               f"in the simulator")
    return int(wrong.sum()), int(blurred.sum())


def draw_faults(model, count, seed):
    """Output pins of the memories, their wrappers' flip-flops and the self-test controller's, with a value."""
    chosen = random.Random(seed)
    sites = [name for name, node, kind in model.sites if kind == "output"
             and (name.startswith("u_memory_bist") or any(f".{memory}" in name for memory in MEMORIES))]
    return [(site, chosen.randint(0, 1)) for site in chosen.sample(sorted(sites), min(count, len(sites)))]


def first_difference(faulty, good):
    differ = (faulty != 2) & (good != 2) & (faulty != good)
    cycles = np.nonzero(differ.any(axis=1))[0]
    return int(cycles[0]) if len(cycles) else -1


def sampled(drawn, model, sequential, stimulus, strobes, simulated, simulator, model_files, netlist_path, out,
            timeout):
    """Each drawn fault in the engine and, forced at its pin, in the simulator; the two faulty machines must agree."""
    report(f"{len(drawn)} faults drawn from the banks' and the controller's cell outputs")
    vectors = out / "vectors.mem"
    cycles = stimulus.shape[0]
    problems = []
    shown = collections.Counter()
    for number, (site, value) in enumerate(drawn):
        node = model.sites[model.site_index[site]][1]
        engine_trace = st.replay(sequential, stimulus, [(node, value)])
        folder = out / f"fault_{number:02d}"
        folder.mkdir(exist_ok=True)
        trace = folder / "trace.txt"
        bench = folder / "fault_self_test_tb.sv"
        bench.write_text(testbench(model.netlist.top, sequential.inputs, sequential.outputs, cycles, vectors, trace,
                                   [(site, value)]))
        files = ["+nospecify", str(netlist_path)] + [f"-v {path}" for path in model_files] + [str(bench)]
        run_simulator(simulator, files, folder, timeout)
        simulator_trace = read_trace(trace, sequential.outputs, cycles)
        engine_cycle = first_difference(engine_trace, strobes)
        simulator_cycle = first_difference(simulator_trace, simulated)
        known = (engine_trace != 2) & (simulator_trace != 2)
        wrong = int((known & (engine_trace != simulator_trace)).sum())
        blurred = int(((engine_trace == 2) & (simulator_trace != 2)).sum())
        verdict = "detected" if engine_cycle >= 0 else "undetected"
        shown[verdict] += 1
        report(f"  {site}/{value}: engine {verdict} (cycle {engine_cycle}), simulator cycle {simulator_cycle}, "
               f"{wrong} strobes differ, {blurred} unknown in the engine only")
        if wrong:
            problems.append(f"{site}/{value}: {wrong} strobes differ")
        if engine_cycle >= 0 and simulator_cycle < 0:
            problems.append(f"{site}/{value}: detected by the engine only")
    report(f"drawn faults: {shown['detected']} detected and {shown['undetected']} undetected by the engine")
    if problems:
        raise st.Failure(f"{len(problems)} drawn faults disagree, first {problems[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--program", choices=sorted(st.PROGRAMS), default="self-test")
    parser.add_argument("--expected-id", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--faults", type=int, default=0,
                        help="then simulate this many faults drawn from the self-test's logic in both, one a run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="append", default=[], metavar="SITE/VALUE",
                        help="stick a memory pin in both machines; the self-test must then fail")
    parser.add_argument("--liberty-dir", default=str(st.LIBERTY_DIR))
    parser.add_argument("--build", default=str(ROOT / "build" / "stuck_at" / "engine"))
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        simulator = shlex.split(os.environ.get("SIMULATOR", ""))
        writer = shlex.split(os.environ.get("CELL_MODELS", ""))
        for variable, command in (("SIMULATOR", simulator), ("CELL_MODELS", writer)):
            if not command:
                raise st.Failure(f"{variable} is not set (see tools/tools.mk)")
        netlist_path = pathlib.Path(args.netlist).resolve()
        if not netlist_path.is_file():
            raise st.Failure(f"{netlist_path} is missing")

        # Good machine of the engine, and the stimulus it gives
        engine = st.load_engine(args.build)
        model, _ = st.load_model(netlist_path, args.liberty_dir)
        sequential = st.Sequential(engine, model)
        forces = []
        for text in args.inject:
            site, _, value = text.rpartition("/")
            if site not in model.site_index or value not in ("0", "1"):
                raise st.Failure(f"--inject {text}: no such fault site, or a value other than 0 and 1")
            node = model.sites[model.site_index[site]][1]
            instance = site.rpartition("/")[0]
            if not model.cells[model.instance_master.get(instance, "")].macro:
                raise st.Failure(f"--inject {text}: only memory pins are forced in both simulations")
            forces.append((site, int(value), node))
        inject = [(node, value) for _, value, node in forces]
        stimulus, strobes, results = st.run_program(sequential, args.program, args.expected_id, inject,
                                                    check=not inject)
        if inject:
            try:
                st.verdict(args.program, results, args.expected_id or st.PROGRAMS[args.program][1])
            except st.Failure as error:
                report(f"the injected run fails the good-machine check, as it must: {error}")
            else:
                raise st.Failure("the injected run passes the good-machine check")
        cycles = stimulus.shape[0]
        vectors = out / "vectors.mem"
        with open(vectors, "w") as handle:
            for row in stimulus:
                handle.write("".join("01x"[int(level)] for level in reversed(row)) + "\n")
        trace = out / "trace.txt"
        bench = out / "fault_self_test_tb.sv"
        bench.write_text(testbench(model.netlist.top, sequential.inputs, sequential.outputs, cycles, vectors, trace,
                                   [(site, value) for site, value, _ in forces]))

        # The same stimulus in the event simulator, on the kit's cell functions and the memory models
        import scan_capture_sim
        masters = sorted({master for master, _, _ in model.netlist.instances})
        try:
            model_files, _ = scan_capture_sim.build_models(masters, pathlib.Path(args.liberty_dir), writer, out)
        except scan_capture_sim.InputError as error:
            raise st.Failure(str(error))
        files = ["+nospecify", str(netlist_path)] + [f"-v {path}" for path in model_files] + [str(bench)]
        run_simulator(simulator, files, out, args.timeout)
        simulated = read_trace(trace, sequential.outputs, cycles)

        # Compare, then compare once more with one known strobe flipped, which must show
        wrong, blurred = compare(strobes, simulated, sequential.outputs, f"{args.program}, {cycles} cycles")
        known = np.argwhere((simulated != 2) & (strobes != 2))
        if len(known) == 0:
            raise st.Failure("no strobe is known in both")
        cycle, column = known[len(known) // 2]
        flipped = strobes.copy()
        flipped[cycle, column] ^= 1
        flipped_wrong, _ = compare(flipped, simulated, sequential.outputs, "with one strobe flipped")
        if flipped_wrong != 1:
            raise st.Failure(f"the comparison missed a flipped strobe at cycle {cycle} on {sequential.outputs[column]}")
        if wrong or blurred:
            raise st.Failure(f"the engine's good machine differs from the simulator at {wrong} strobes and leaves "
                             f"{blurred} unknown that the simulator knows")
        if args.faults:
            drawn = draw_faults(model, args.faults, args.seed)
            sampled(drawn, model, sequential, stimulus, strobes, simulated, simulator, model_files, netlist_path,
                    out, args.timeout)
    except st.Failure as error:
        report(f"FAIL {error}")
        return 1
    injected = f" with {', '.join(args.inject)} stuck" if args.inject else ""
    drawn = f"; {args.faults} drawn faults agree" if args.faults else ""
    report(f"PASS {cycles} cycles of the {args.program} stimulus{injected} agree at every strobe that the simulator "
           f"knows; the flipped strobe was seen{drawn}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
