#!/usr/bin/env python3
"""Meta memory write-mask faults in the self-test run."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fault_self_test as st  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
MASTER = "fakeregfile_128x64"
ROWS = 128
WIDTH = 64
GOOD_SELF_TEST = 0x100
GOOD_FAIL = 0
START = time.time()

# The checkers report the meta memory of bank N as memory 3 + 4 N
BANK = re.compile(r"^u_bank(\d+)\.u_meta_ram\.u_macro$")
RUN_DONE = "mask_faults_tb: done"

# Summary lines
FAULT_FREE_LINE = re.compile(r"^fault-free\tpower-up (\S+)\t(.*)$")
FAULT_LINE = re.compile(r"^(\S+/\w+(?:\[\d+\])?)\tstuck-at-([01])\t(yes|no)\t(.*)$")
RESULT = re.compile(r"^power-up (\S+): SELF_TEST=(0x[0-9A-F]{8}|X) SELF_TEST_FAIL=(0x[0-9A-F]{8}|X)"
                    r"(?: \(element \d+, memory \d+, bit \d+, row \d+\))?$")
PROBLEM = re.compile(r"^power-up (\S+): (timed out|crashed|unreadable)\b.*$")
FINAL = re.compile(r"^mask_faults: ")


def report(message):
    print(f"mask_faults: [{time.time() - START:7.1f} s] {message}", flush=True)


class Failure(Exception):
    pass


# Sites and the memory each one belongs to

def memory_number(instance):
    match = BANK.match(instance)
    return None if match is None else 3 + 4 * int(match.group(1))


def find_sites(model, pin):
    """Every bit of the pin on each meta memory, in netlist order."""
    sites = []
    for master, name, _ in model.netlist.instances:
        if master != MASTER:
            continue
        if memory_number(name) is None:
            raise Failure(f"{name} ({MASTER}) is not a bank's meta memory")
        width = model.cells[master].buses.get(pin)
        if width is None and pin not in model.cells[master].inputs:
            raise Failure(f"{MASTER} has no input pin {pin}")
        for bit in range(width or 1):
            site = f"{name}/{pin}[{bit}]" if width else f"{name}/{pin}"
            if site not in model.site_index:
                raise Failure(f"{site} is no fault site of the netlist")
            sites.append(site)
    return sites


def split_site(site):
    """Instance, pin and bit of a site; the bit is None on a single-bit pin."""
    instance, _, pin = site.rpartition("/")
    name, _, bit = pin.partition("[")
    return instance, name, int(bit[:-1]) if bit else None


# Reads of the AXI4-Lite port, from the stimulus rows and the strobes before each edge

def port_columns(names, port):
    columns = {}
    for column, name in enumerate(names):
        base, _, bit = name.partition("[")
        if base == port:
            columns[int(bit[:-1]) if bit else 0] = column
    if not columns:
        raise Failure(f"the netlist has no port {port}")
    return columns


def bus_value(row, columns):
    value = 0
    for bit, column in columns.items():
        level = int(row[column])
        if level == 2:
            return None
        value |= level << bit
    return value


def axi_reads(stimulus, strobes, inputs, outputs):
    """(address, data) of every completed read, data None where a bit is X.

    Handshakes complete at the edge that ends a cycle with axi_phase high, as the stimulus drives them."""
    phase = port_columns(inputs, "axi_phase")[0]
    arvalid = port_columns(inputs, "s_axi_arvalid")[0]
    rready = port_columns(inputs, "s_axi_rready")[0]
    araddr = port_columns(inputs, "s_axi_araddr")
    arready = port_columns(outputs, "s_axi_arready")[0]
    rvalid = port_columns(outputs, "s_axi_rvalid")[0]
    rdata = port_columns(outputs, "s_axi_rdata")
    reads = []
    pending = []
    for row, strobe in zip(stimulus, strobes):
        if row[phase] != 1:
            continue
        if row[arvalid] == 1 and strobe[arready] == 1:
            pending.append(bus_value(row, araddr))
        if row[rready] == 1 and strobe[rvalid] == 1:
            if not pending:
                raise Failure("read data without a read address")
            reads.append((pending.pop(0), bus_value(strobe, rdata)))
    return reads


def self_test_result(reads):
    """The last SELF_TEST and SELF_TEST_FAIL reads of the run."""
    found = {}
    for register, data in reads:
        if register in (st.SELF_TEST, st.SELF_TEST_FAIL):
            found[register] = data
    if st.SELF_TEST not in found or st.SELF_TEST_FAIL not in found:
        raise Failure("the run has no read of SELF_TEST and SELF_TEST_FAIL")
    return found[st.SELF_TEST], found[st.SELF_TEST_FAIL]


def word(value):
    return "X" if value is None else f"0x{value:08X}"


def describe_failure(value):
    if value is None or not value >> 31:
        return ""
    return (f" (element {(value >> 20) & 0xF}, memory {(value >> 16) & 7}, bit {(value >> 8) & 0x7F}, "
            f"row {value & 0xFF})")


# Summary judge

def detected(site, self_test, failure):
    """A run detects the fault when its self-test fails in the site's memory alone, first at the site's bit."""
    if self_test is None or failure is None:
        return False
    instance, _, bit = split_site(site)
    memory = memory_number(instance)
    if memory is None:
        return False
    return (self_test == GOOD_SELF_TEST | 1 << memory and failure >> 31 == 1 and (failure >> 16) & 7 == memory
            and (bit is None or (failure >> 8) & 0x7F == bit))


def parse_result(text):
    match = RESULT.match(text)
    if not match:
        return None
    values = [None if field == "X" else int(field, 16) for field in match.group(2, 3)]
    return match.group(1), values[0], values[1]


def judge(lines, expected, power_ups):
    """Counts and problems of a summary's lines; every line must be read and every rule met."""
    problems = []
    fault_free = {}
    faults = {}
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#") or FINAL.match(line):
            continue
        match = FAULT_FREE_LINE.match(line)
        if match:
            result = parse_result(f"power-up {match.group(1)}: {match.group(2)}")
            if result is None:
                problems.append(f"line {number}: fault-free run with power-up {match.group(1)}: {match.group(2)}")
                continue
            fault_free[result[0]] = result[1:]
            continue
        match = FAULT_LINE.match(line)
        if not match:
            problems.append(f"line {number}: cannot read '{line[:60]}'")
            continue
        site, _, claim, rest = match.groups()
        if site in faults:
            problems.append(f"line {number}: {site} appears twice")
            continue
        runs = {}
        for part in rest.split("\t"):
            result = parse_result(part)
            if result is not None:
                runs[result[0]] = result[1:]
            elif PROBLEM.match(part):
                problems.append(f"line {number}: {site} {part}")
                runs[PROBLEM.match(part).group(1)] = None
            else:
                problems.append(f"line {number}: cannot read '{part[:60]}'")
        seen = all(runs.get(power_up) is not None and detected(site, *runs[power_up]) for power_up in power_ups)
        if (claim == "yes") != seen:
            problems.append(f"line {number}: {site} claims '{claim}', its results say {'yes' if seen else 'no'}")
        faults[site] = seen
    for power_up in power_ups:
        if power_up not in fault_free:
            problems.append(f"no fault-free run with power-up {power_up}")
        elif fault_free[power_up] != (GOOD_SELF_TEST, GOOD_FAIL):
            problems.append(f"the fault-free run with power-up {power_up} reads SELF_TEST "
                            f"{word(fault_free[power_up][0])}, SELF_TEST_FAIL {word(fault_free[power_up][1])}")
    count = sum(faults.values())
    if len(faults) < expected:
        problems.append(f"{len(faults)} faults in the summary, {expected} expected")
    missed = [site for site, seen in faults.items() if not seen]
    if missed:
        problems.append(f"{len(missed)} faults not detected, first {missed[0]}")
    return count, len(faults), problems


# Simulation

def testbench(top, inputs, outputs, cycles, vectors, sites, stuck, memories):
    """Replays the stimulus; +fault=N forces site N from time 0 and +power_up=0 or 1 fills the meta memories.

    The memory model powers up X, and a bit that a stuck mask never writes then reads X, so the run could only show
    a possible detection. The testbench therefore writes the model's array before the first edge, which the
    simulator accepts with a warning about a second writer."""
    import fault_self_test_check as check
    ports = ["    .clk(clk)"]
    ports += [f"    .{name}({check.connection('drive', members)})" for name, members in check.bits_of(inputs).items()]
    ports += [f"    .{name}({check.connection('strobe', members)})"
              for name, members in check.bits_of(outputs).items()]
    choices = [f"      {number}: force {check.hierarchical(site)} = 1'b{stuck};" for number, site in enumerate(sites)]
    fills = [f"        dut.\\{memory} .memory[row] = {{{WIDTH}{{power_up[0]}}}};" for memory in memories]
    lines = [
        "`timescale 1ns/1ps",
        "module mask_faults_tb;",
        f"  reg [{len(inputs) - 1}:0] stimulus [0:{cycles - 1}];",
        f"  reg [{len(inputs) - 1}:0] drive;",
        f"  wire [{len(outputs) - 1}:0] strobe;",
        "  reg clk = 1'b0;",
        "  integer cycle;",
        "  integer row;",
        "  integer fault;",
        "  integer power_up;",
        "  integer trace;",
        "  string trace_path;",
        "",
        f"  {top} dut (",
        ",\n".join(ports),
        "  );",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"fault=%d\", fault)) fault = -1;",
        "    case (fault)",
        *choices,
        "      default: ;",
        "    endcase",
        "    if ($value$plusargs(\"power_up=%d\", power_up)) begin",
        f"      for (row = 0; row < {ROWS}; row = row + 1) begin",
        *fills,
        "      end",
        "    end",
        "    if (!$value$plusargs(\"trace=%s\", trace_path)) $fatal(1, \"no +trace\");",
        f'    $readmemb("{vectors}", stimulus);',
        "    trace = $fopen(trace_path, \"w\");",
        '    $display("mask_faults_tb: start, fault %0d", fault);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 drive = stimulus[cycle];",
        '      #3 $fwrite(trace, "%b\\n", strobe);',
        "      #1 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $fclose(trace);",
        f'    $display("{RUN_DONE} {cycles} cycles");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


class Runner:
    """One simulator run a fault and power-up, in a folder of its own, up to a time limit."""

    def __init__(self, simulator, file_list, out, timeout, sequential, stimulus, reads):
        self.simulator = simulator
        self.file_list = file_list
        self.out = out
        self.timeout = timeout
        self.inputs = sequential.inputs
        self.outputs = sequential.outputs
        self.stimulus = stimulus
        self.cycles = stimulus.shape[0]
        self.reads = reads

    def run(self, label, fault, power_up):
        """The run's result field for the summary, and its seconds."""
        import fault_self_test_check as check
        folder = self.out / label
        folder.mkdir(parents=True, exist_ok=True)
        trace = folder / "trace.txt"
        trace.unlink(missing_ok=True)
        log = folder / "run.log"
        command = self.simulator + ["-f", str(self.file_list), "--top", "mask_faults_tb", f"+fault={fault}",
                                    f"+trace={trace}"]
        if power_up != "x":
            command.append(f"+power_up={power_up}")
        started = time.monotonic()
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                           start_new_session=True)
            except OSError as error:
                return f"power-up {power_up}: crashed (the simulator does not start: {error})", 0.0
            watchdog = threading.Timer(self.timeout, os.killpg, (process.pid, signal.SIGKILL))
            watchdog.start()
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
        seconds = time.monotonic() - started
        if timed_out:
            return f"power-up {power_up}: timed out after {self.timeout:g} s", seconds
        if status != 0 or RUN_DONE not in log.read_text():
            return f"power-up {power_up}: crashed (exit {status}, see {log})", seconds
        try:
            strobes = check.read_trace(trace, self.outputs, self.cycles)
            reads = axi_reads(self.stimulus, strobes, self.inputs, self.outputs)
            if len(reads) != self.reads:
                raise Failure(f"{len(reads)} reads complete, {self.reads} in the good machine")
            result = self_test_result(reads)
        except (st.Failure, Failure) as error:
            return f"power-up {power_up}: unreadable trace ({error})", seconds
        trace.unlink()
        return (f"power-up {power_up}: SELF_TEST={word(result[0])} SELF_TEST_FAIL={word(result[1])}"
                f"{describe_failure(result[1])}"), seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="wmask_in", help="input pin of the meta memories to force")
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=0)
    parser.add_argument("--power-up", default="0,1",
                        help="comma-separated fill of the meta memories before the run: 0, 1, or x for none")
    parser.add_argument("--expected-id", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--expect", type=int, default=2 * WIDTH, help="fault sites that the netlist must have")
    parser.add_argument("--first", type=int, default=0, help="simulate only the first N sites (0: all)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run")
    parser.add_argument("--liberty-dir", default=str(st.LIBERTY_DIR))
    parser.add_argument("--build", default=str(ROOT / "build" / "stuck_at" / "engine"))
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    power_ups = args.power_up.split(",")
    try:
        if any(value not in ("0", "1", "x") for value in power_ups):
            raise Failure(f"--power-up {args.power_up}: each fill must be 0, 1 or x")
        simulator = shlex.split(os.environ.get("SIMULATOR", ""))
        writer = shlex.split(os.environ.get("CELL_MODELS", ""))
        for variable, command in (("SIMULATOR", simulator), ("CELL_MODELS", writer)):
            if not command:
                raise Failure(f"{variable} is not set (see tools/tools.mk)")
        netlist_path = pathlib.Path(args.netlist).resolve()
        if not netlist_path.is_file():
            raise Failure(f"{netlist_path} is missing")

        # Stimulus from the fault simulator's good machine
        engine = st.load_engine(args.build)
        model, _ = st.load_model(netlist_path, args.liberty_dir)
        sequential = st.Sequential(engine, model)
        stimulus, strobes, results = st.run_program(sequential, "self-test", args.expected_id)
        good_reads = axi_reads(stimulus, strobes, sequential.inputs, sequential.outputs)
        decoded = self_test_result(good_reads)
        if decoded != (results["SELF_TEST"], results["SELF_TEST_FAIL"]):
            raise Failure(f"the port reads give SELF_TEST {word(decoded[0])}, SELF_TEST_FAIL {word(decoded[1])}, "
                          f"the good machine {word(results['SELF_TEST'])}, {word(results['SELF_TEST_FAIL'])}")
        cycles = stimulus.shape[0]

        # Sites
        sites = find_sites(model, args.pin)
        memories = sorted({split_site(site)[0] for site in sites})
        report(f"{len(sites)} sites on {len(memories)} meta memories ({', '.join(memories)}), "
               f"{args.expect} expected")
        if len(sites) < args.expect:
            raise Failure(f"the netlist has {len(sites)} sites of pin {args.pin}, fewer than {args.expect}")
        chosen = sites[:args.first] if args.first else sites

        # Testbench and models, shared by every run
        import scan_capture_sim
        vectors = out / "vectors.mem"
        with open(vectors, "w") as handle:
            for row in stimulus:
                handle.write("".join("01x"[int(level)] for level in reversed(row)) + "\n")
        bench = out / "mask_faults_tb.sv"
        bench.write_text(testbench(model.netlist.top, sequential.inputs, sequential.outputs, cycles, vectors,
                                   sites, args.stuck, memories))
        masters = sorted({master for master, _, _ in model.netlist.instances})
        try:
            model_files, _ = scan_capture_sim.build_models(masters, pathlib.Path(args.liberty_dir), writer, out)
        except scan_capture_sim.InputError as error:
            raise Failure(str(error))
        file_list = out / "run.f"
        file_list.write_text("\n".join(["+nospecify", str(netlist_path)] + [f"-v {path}" for path in model_files]
                                       + [str(bench)]) + "\n")
        runner = Runner(simulator, file_list, out / "runs", args.timeout, sequential, stimulus, len(good_reads))

        # Fault-free runs first, then each site with every fill, a few side by side
        jobs = [("fault-free", -1, power_up) for power_up in power_ups]
        jobs += [(f"fault_{fault:03d}", fault, power_up) for fault in range(len(chosen)) for power_up in power_ups]
        report(f"{len(jobs)} runs of {cycles} cycles, {args.jobs} side by side")
        results = {}
        seconds = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(runner.run, f"{label}_{power_up}", fault, power_up): (label, fault, power_up)
                       for label, fault, power_up in jobs}
            for done, future in enumerate(concurrent.futures.as_completed(futures), start=1):
                label, fault, power_up = futures[future]
                text, spent = future.result()
                seconds.append(spent)
                results[(fault, power_up)] = text
                name = "fault-free" if fault < 0 else sites[fault]
                report(f"run {done} of {len(jobs)}: {name}, {text} ({spent:.0f} s)")

        # Summary, then the judge reads it back
        lines = [f"# netlist {netlist_path}, pin {args.pin} stuck at {args.stuck}, power-up {args.power_up}, "
                 f"{cycles} cycles a run"]
        for power_up in power_ups:
            lines.append(f"fault-free\tpower-up {power_up}\t"
                         + results[(-1, power_up)].split(": ", 1)[1])
        for fault, site in enumerate(chosen):
            texts = [results[(fault, power_up)] for power_up in power_ups]
            parsed = [parse_result(text) for text in texts]
            seen = all(item is not None and detected(site, *item[1:]) for item in parsed)
            lines.append("\t".join([site, f"stuck-at-{args.stuck}", "yes" if seen else "no"] + texts))
        summary.write_text("\n".join(lines) + "\n")
        count, total, problems = judge(summary.read_text().splitlines(), args.expect, power_ups)
        verdict = "FAIL" if problems else "PASS"
        lines.append(f"mask_faults: {count} of {total} detected, {verdict}")
        summary.write_text("\n".join(lines) + "\n")
        report(f"{len(jobs)} runs in {time.time() - START:.0f} s, {min(seconds):.0f} to {max(seconds):.0f} s a run, "
               f"{sum(seconds) / len(seconds):.1f} s on average ({summary})")
        for problem in problems[:10]:
            report(f"  {problem}")
        report(lines[-1].split(": ", 1)[1])
        return 1 if problems else 0
    except (Failure, st.Failure) as error:
        summary.write_text(f"mask_faults: FAIL {error}\n")
        report(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
