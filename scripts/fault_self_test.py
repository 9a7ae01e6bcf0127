#!/usr/bin/env python3
"""Faults that the memory self-test detects (class DB), by sequential fault simulation of its run."""

import argparse
import collections
import ctypes
import hashlib
import json
import os
import pathlib
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fault_model as fm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
ENGINE_SOURCE = pathlib.Path(__file__).resolve().parent / "fault_seq.cpp"
LIBERTY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
START = time.time()

# Register map
ID = 0x000
STATUS = 0x008
ERROR = 0x00C
CONTROL = 0x010
SELF_TEST = 0x01C
SELF_TEST_FAIL = 0x02C
START_SELF_TEST = 0x4
SELF_TEST_DONE = 0x100

# Observation sets: every output with the ports accessible, the AXI4-Lite port alone with them held
SETS = ("ports", "held")
AXI_OUTPUTS = ("s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
               "s_axi_rdata", "s_axi_rresp")

RESET_CYCLES = 16
AXI_TIMEOUT = 2000
RUN_TIMEOUT = 20000
TRAFFIC_CYCLES = 600
FAULTS_PER_CALL = 63 * 32

MEMORY_PINS = {
    "fakeram_256x128": (0, ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")),
    "fakeregfile_128x64": (1, ("rclk", "wclk", "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in",
                               "rdata_out")),
}


def report(message):
    print(f"fault_self_test: [{time.time() - START:7.1f} s] {message}", flush=True)


class Failure(Exception):
    pass


def address(array):
    return array.ctypes.data_as(ctypes.c_void_p)


def load_engine(build):
    source = ENGINE_SOURCE.read_bytes()
    digest = hashlib.sha256(source).hexdigest()[:16]
    library = pathlib.Path(build) / f"fault_seq_{digest}.so"
    if not library.is_file():
        library.parent.mkdir(parents=True, exist_ok=True)
        command = ["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-pthread", "-o", str(library), str(ENGINE_SOURCE)]
        report("compiling the sequential engine: " + " ".join(command))
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"the sequential engine does not compile: {result.stderr[-400:]}")
    engine = ctypes.CDLL(str(library))
    pointer = ctypes.c_void_p
    engine.seq_new.restype = pointer
    engine.seq_new.argtypes = [ctypes.c_int, pointer, pointer, pointer, ctypes.c_int, pointer, pointer, ctypes.c_int,
                               pointer, ctypes.c_int, pointer, ctypes.c_int, pointer, pointer, pointer]
    engine.seq_machine_new.restype = pointer
    engine.seq_machine_new.argtypes = [pointer]
    engine.seq_machine_free.argtypes = [pointer]
    engine.seq_machine_step.argtypes = [pointer, pointer, pointer]
    engine.seq_machine_inject.argtypes = [pointer, ctypes.c_int, ctypes.c_int]
    engine.seq_machine_peek.argtypes = [pointer, ctypes.c_int, pointer, pointer]
    engine.seq_faults.argtypes = [pointer, ctypes.c_int, pointer, ctypes.c_int, pointer, pointer, pointer, ctypes.c_int,
                                  pointer, pointer, pointer, ctypes.c_int]
    return engine


class ClockHolder:
    """What the grader's clock network check needs, for a netlist that the grader does not load."""

    def __init__(self, model):
        self.model = model


def load_model(netlist_path, liberty_dir=LIBERTY_DIR):
    """Model of a netlist with its clock inverters turned into buffers, as the grader builds it."""
    import fault_grade
    report(f"reading {netlist_path}")
    try:
        netlist = fm.Netlist(netlist_path)
        masters = {master for master, _, _ in netlist.instances}
        cells = fm.read_liberty(fm.liberty_files(liberty_dir), wanted=masters)
        missing = sorted(masters - set(cells))
        if missing:
            raise Failure(f"unknown cell {missing[0]} ({len(missing)} masters have no Liberty cell)")
        model = fm.Model(netlist, cells)
    except fm.ModelError as error:
        raise Failure(str(error))
    holder = ClockHolder(model)
    try:
        fault_grade.Grader.clock_network(holder)
    except fault_grade.Failure as error:
        raise Failure(str(error))
    return model, holder.clock_nodes


class Sequential:
    """The netlist as a cycle machine: ports, flops, clock gates and the memories' arrays."""

    def __init__(self, engine, model):
        self.engine = engine
        self.model = model
        graph = model.graph
        netlist = model.netlist
        ops = np.array(graph.op, dtype=np.int8)
        ops[model.input_ports["clk"]] = fm.CONST1
        starts = np.zeros(len(ops) + 1, dtype=np.int32)
        starts[1:] = np.cumsum([len(item) for item in graph.fanin])
        flat = np.array([node for item in graph.fanin for node in item], dtype=np.int32)
        state = np.array([state for _, state, _, _ in model.flops], dtype=np.int32)
        capture = np.array([capture for _, _, capture, _ in model.flops], dtype=np.int32)

        # Ports in netlist order, bit by bit; clk pulses at every edge and is no column
        self.inputs = [port for port in netlist.inputs if port != "clk"]
        self.outputs = list(netlist.outputs)
        self.input_column = {port: k for k, port in enumerate(self.inputs)}
        self.output_column = {port: k for k, port in enumerate(self.outputs)}
        inputs = np.array([model.input_ports[port] for port in self.inputs], dtype=np.int32)
        outputs = np.array([model.output_ports[port] for port in self.outputs], dtype=np.int32)

        # Memory pins in the engine's order
        kinds, pin_start, pins = [], [0], []
        self.memories = []
        for master, name, _ in netlist.instances:
            if master not in MEMORY_PINS:
                continue
            kind, names = MEMORY_PINS[master]
            cell = model.cells[master]
            for pin in names:
                width = cell.buses.get(pin) or 1
                for bit in range(width):
                    label = f"{name}/{pin}[{bit}]" if pin in cell.buses else f"{name}/{pin}"
                    if pin in cell.outputs:
                        pins.append(model.output_node[(name, pin, bit)])
                    else:
                        pins.append(model.pin_node[label])
            kinds.append(kind)
            pin_start.append(len(pins))
            self.memories.append(name)
        for master, name, _ in netlist.instances:
            cell = model.cells[master]
            if cell.macro and master not in MEMORY_PINS:
                raise Failure(f"memory {name} ({master}) has no behavioural model")
        self.arrays = [ops, starts, flat, state, capture, inputs, outputs,
                       np.array(kinds, dtype=np.int32), np.array(pin_start, dtype=np.int32),
                       np.array(pins, dtype=np.int32)]
        self.handle = engine.seq_new(len(ops), address(ops), address(starts), address(flat), len(state),
                                     address(state), address(capture), len(inputs), address(inputs), len(outputs),
                                     address(outputs), len(kinds), address(self.arrays[7]), address(self.arrays[8]),
                                     address(self.arrays[9]))
        if not self.handle:
            raise Failure("the netlist has a combinational loop")
        report(f"sequential model: {len(ops)} nodes, {len(state)} flops, {len(model.clock_gates)} clock gates, "
               f"{len(self.memories)} memories, {len(self.inputs)} input and {len(self.outputs)} output bits")

    def watch(self):
        """Observation bits of each output: bit 0 with the ports accessible, bit 1 with them held."""
        marks = np.zeros(len(self.outputs), dtype=np.int8)
        for k, port in enumerate(self.outputs):
            marks[k] = 1 | (2 if port.split("[", 1)[0] in AXI_OUTPUTS else 0)
        return marks

    def faults(self, stimulus, sites, stuck, threads, progress=None):
        """First detecting cycle of each fault in each observation set, and the good machine's strobes."""
        cycles = stimulus.shape[0]
        stimulus = np.ascontiguousarray(stimulus, dtype=np.int8)
        watch = self.watch()
        count = len(sites)
        first = np.full((count, len(SETS)), -1, dtype=np.int32)
        unknown = np.full((count, len(SETS)), -1, dtype=np.int32)
        good = np.zeros((cycles, len(self.outputs)), dtype=np.int8)
        sites = np.ascontiguousarray(sites, dtype=np.int32)
        stuck = np.ascontiguousarray(stuck, dtype=np.int8)
        for start in range(0, max(count, 1), FAULTS_PER_CALL):
            end = min(count, start + FAULTS_PER_CALL)
            part_first = np.full((end - start, len(SETS)), -1, dtype=np.int32)
            part_unknown = np.full((end - start, len(SETS)), -1, dtype=np.int32)
            part_sites = np.ascontiguousarray(sites[start:end])
            part_stuck = np.ascontiguousarray(stuck[start:end])
            self.engine.seq_faults(self.handle, cycles, address(stimulus), end - start, address(part_sites),
                                   address(part_stuck), address(watch), len(SETS), address(part_first),
                                   address(part_unknown), address(good), threads)
            first[start:end] = part_first
            unknown[start:end] = part_unknown
            if progress:
                progress(end, count, first[:end])
        return first, unknown, good


# Stimulus

class Bench:
    """Drives the ports cycle by cycle against the good machine and keeps every cycle's inputs and strobes."""

    def __init__(self, sequential, inject=()):
        self.sequential = sequential
        self.engine = sequential.engine
        self.machine = self.engine.seq_machine_new(sequential.handle)
        for node, stuck in inject:
            self.engine.seq_machine_inject(self.machine, int(node), int(stuck))
        self.row = np.zeros(len(sequential.inputs), dtype=np.int8)
        self.rows = []
        self.strobes = []
        self.strobe = np.zeros(len(sequential.outputs), dtype=np.int8)
        self.widths = collections.Counter(port.split("[", 1)[0] for port in sequential.inputs)
        self.output_bits = collections.defaultdict(list)
        for k, port in enumerate(sequential.outputs):
            name, _, bit = port.partition("[")
            self.output_bits[name].append((int(bit[:-1]) if bit else 0, k))

    def close(self):
        self.engine.seq_machine_free(self.machine)

    def set(self, name, value):
        """Drive a port or bus; None drives X."""
        columns = self.sequential.input_column
        if name in columns:
            self.row[columns[name]] = 2 if value is None else int(value) & 1
            return
        if name not in self.widths:
            raise Failure(f"no input port {name}")
        for bit in range(self.widths[name]):
            self.row[columns[f"{name}[{bit}]"]] = 2 if value is None else (value >> bit) & 1

    def get(self, name):
        """A strobed output as an integer, or None where a bit is X."""
        value = 0
        for bit, column in self.output_bits[name]:
            level = int(self.strobe[column])
            if level == 2:
                return None
            value |= level << bit
        return value

    def cycle(self):
        self.set("axi_phase", len(self.rows) % 2)
        row = self.row.copy()
        self.engine.seq_machine_step(self.machine, address(row), address(self.strobe))
        self.rows.append(row)
        self.strobes.append(self.strobe.copy())

    # AXI4-Lite: inputs change in the cycle after an AXI edge and handshakes are seen at the next edge
    def axi_cycle(self):
        if len(self.rows) % 2:
            raise Failure(f"AXI inputs changed at cycle {len(self.rows)}, with axi_phase high")
        self.cycle()
        self.cycle()

    def quiet(self):
        for name in ("s_axi_awvalid", "s_axi_wvalid", "s_axi_bready", "s_axi_arvalid", "s_axi_rready"):
            self.set(name, 0)
        for name in ("s_axi_awaddr", "s_axi_wdata", "s_axi_araddr"):
            self.set(name, 0)
        self.set("s_axi_wstrb", 0)

    def wait_for(self, output, what):
        for _ in range(AXI_TIMEOUT):
            self.axi_cycle()
            if self.get(output) == 1:
                return
        raise Failure(f"the good machine gave no {what} within {AXI_TIMEOUT} AXI cycles (cycle {len(self.rows)})")

    def write(self, register, data):
        self.set("s_axi_awvalid", 1)
        self.set("s_axi_awaddr", register)
        self.set("s_axi_wvalid", 1)
        self.set("s_axi_wdata", data)
        self.set("s_axi_wstrb", 0xF)
        address_taken = data_taken = False
        for _ in range(AXI_TIMEOUT):
            self.axi_cycle()
            if not address_taken and self.get("s_axi_awready") == 1:
                address_taken = True
                self.set("s_axi_awvalid", 0)
                self.set("s_axi_awaddr", 0)
            if not data_taken and self.get("s_axi_wready") == 1:
                data_taken = True
                self.set("s_axi_wvalid", 0)
                self.set("s_axi_wdata", 0)
                self.set("s_axi_wstrb", 0)
            if address_taken and data_taken:
                break
        else:
            raise Failure(f"the good machine did not take the write of 0x{register:03X}")
        self.set("s_axi_bready", 1)
        self.wait_for("s_axi_bvalid", f"write response for 0x{register:03X}")
        response = self.get("s_axi_bresp")
        self.set("s_axi_bready", 0)
        return response

    def read(self, register):
        self.set("s_axi_arvalid", 1)
        self.set("s_axi_araddr", register)
        self.wait_for("s_axi_arready", f"read of 0x{register:03X}")
        self.set("s_axi_arvalid", 0)
        self.set("s_axi_araddr", 0)
        self.set("s_axi_rready", 1)
        self.wait_for("s_axi_rvalid", f"read data of 0x{register:03X}")
        value, response = self.get("s_axi_rdata"), self.get("s_axi_rresp")
        self.set("s_axi_rready", 0)
        return value, response

    def start(self):
        """Both resets low, every other input idle: valids low, data buses X."""
        for port in self.widths:
            self.set(port, 0)
        for port in ("arr_data", "post_data"):
            if port in self.widths:
                self.set(port, None)
        self.quiet()
        self.set("rst_n", 0)
        self.set("axi_rst_n", 0)
        for _ in range(RESET_CYCLES):
            self.cycle()
        self.set("rst_n", 1)
        self.set("axi_rst_n", 1)
        self.axi_cycle()

    def stimulus(self):
        return np.array(self.rows, dtype=np.int8), np.array(self.strobes, dtype=np.int8)


def hexa(value):
    return "X" if value is None else f"0x{value:08X}"


def program_functional(bench, expected_id):
    """Reset, the walk that follows it, and reads of ID, STATUS and ERROR."""
    bench.start()
    results = {}
    for name, register in (("ID", ID), ("STATUS", STATUS), ("ERROR", ERROR)):
        value, response = bench.read(register)
        results[name] = value
        report(f"good machine: {name} reads {hexa(value)} (response {response}) at cycle {len(bench.rows)}")
    return results


def program_self_test(bench, expected_id):
    """Reset, start the self-test over AXI, poll SELF_TEST until done, then read the results."""
    bench.start()
    response = bench.write(CONTROL, START_SELF_TEST)
    started = len(bench.rows)
    report(f"good machine: CONTROL 0x{START_SELF_TEST:X} written at cycle {started} (response {response})")
    polls = 0
    while True:
        value, _ = bench.read(SELF_TEST)
        polls += 1
        if value is not None and value & SELF_TEST_DONE:
            break
        if len(bench.rows) - started > RUN_TIMEOUT:
            report(f"good machine: SELF_TEST reads {hexa(value)} {RUN_TIMEOUT} cycles after the start")
            break
    finished = value is not None and value & SELF_TEST_DONE
    if finished:
        report(f"good machine: SELF_TEST done after {polls} polls, at cycle {len(bench.rows)}")
    results = {"finished": bool(finished), "polls": polls}
    for name, register in (("SELF_TEST", SELF_TEST), ("SELF_TEST_FAIL", SELF_TEST_FAIL), ("ERROR", ERROR),
                           ("STATUS", STATUS), ("ID", ID)):
        value, response = bench.read(register)
        results[name] = value
        report(f"good machine: {name} reads {hexa(value)} (response {response})")
    failure = results["SELF_TEST_FAIL"]
    if failure is not None and failure >> 31:
        report(f"good machine: first failure at element {(failure >> 20) & 0xF}, macro {(failure >> 16) & 7}, "
               f"bit {(failure >> 8) & 0x7F}, row {failure & 0xFF}")
    return results


def program_traffic(bench, expected_id):
    """Reset, then random posts and arrivals with a random result ready, and reads of the event counters.

    The valids and data change every cycle whatever the ready outputs show, so the run follows no port protocol;
    it serves to exercise the memories in a cross-check."""
    bench.start()
    random = np.random.default_rng(1)
    for _ in range(TRAFFIC_CYCLES // 2):
        for port in ("arr_valid", "post_valid", "res_ready"):
            bench.set(port, int(random.integers(0, 2)))
        for port in ("arr_data", "post_data"):
            bench.set(port, int.from_bytes(random.bytes(16), "little"))
        bench.axi_cycle()
    for port in ("arr_valid", "post_valid"):
        bench.set(port, 0)
    bench.set("res_ready", 1)
    for _ in range(32):
        bench.axi_cycle()
    results = {}
    for name, register in (("ARRIVAL_COUNT", 0x040), ("POST_COUNT", 0x044), ("MATCH_COUNT", 0x048), ("ID", ID)):
        value, _ = bench.read(register)
        results[name] = value
        report(f"good machine: {name} reads {hexa(value)}")
    return results


def verdict(program, results, expected_id):
    """The good machine's reads as the program expects them, or a Failure."""
    if results.get("ID") != expected_id:
        raise Failure(f"the good machine reads ID {hexa(results.get('ID'))}, not 0x{expected_id:08X}")
    if program != "self-test":
        return
    if not results["finished"]:
        raise Failure(f"the good machine's self-test did not finish within {RUN_TIMEOUT} cycles")
    if results["SELF_TEST"] != SELF_TEST_DONE:
        raise Failure(f"the good machine reads SELF_TEST {hexa(results['SELF_TEST'])}, not a pass (0x100)")
    if results["SELF_TEST_FAIL"] != 0:
        raise Failure(f"the good machine reads SELF_TEST_FAIL {hexa(results['SELF_TEST_FAIL'])}, not 0")


PROGRAMS = {"self-test": (program_self_test, 0x544D0003), "functional": (program_functional, 0x544D0002),
            "traffic": (program_traffic, 0x544D0002)}


def run_program(sequential, program, expected_id=None, inject=(), check=True):
    function, default_id = PROGRAMS[program]
    expected_id = default_id if expected_id is None else expected_id
    bench = Bench(sequential, inject)
    try:
        results = function(bench, expected_id)
        if check:
            verdict(program, results, expected_id)
        for _ in range(4):
            bench.axi_cycle()
        stimulus, strobes = bench.stimulus()
    finally:
        bench.close()
    report(f"{program} stimulus: {stimulus.shape[0]} cycles")
    return stimulus, strobes, results


def replay(sequential, stimulus, inject=()):
    """Strobes of a machine, faulty where inject says, under fixed vectors."""
    bench = Bench(sequential, inject)
    try:
        for row in stimulus:
            bench.row = np.array(row, dtype=np.int8)
            bench.engine.seq_machine_step(bench.machine, address(bench.row), address(bench.strobe))
            bench.strobes.append(bench.strobe.copy())
    finally:
        bench.close()
    return np.array(bench.strobes, dtype=np.int8)


def read_vectors(path, sequential):
    """A vector file: a header of input bit names, then a line a cycle of 0, 1 and X, spaced or not."""
    lines = [line.split() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0]
    missing = [port for port in sequential.inputs if port not in header]
    if missing:
        raise Failure(f"{path} drives no value on {missing[0]}")
    columns = [header.index(port) for port in sequential.inputs]
    levels = {"0": 0, "1": 1, "x": 2, "X": 2}
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) == 1 and len(header) > 1:
            fields = list(fields[0])
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} values for {len(header)} inputs")
        try:
            rows.append([levels[fields[k]] for k in columns])
        except KeyError as error:
            raise Failure(f"{path} line {number}: value {error} is not 0, 1 or X")
    return np.array(rows, dtype=np.int8)


def write_vectors(path, sequential, stimulus, strobes):
    """Input rows and the good machine's strobes, as the simulator cross-check reads them."""
    text = "0 1 X"
    with open(path, "w") as handle:
        handle.write(" ".join(sequential.inputs) + "\n")
        for row in stimulus:
            handle.write("".join(text[2 * int(level)] for level in row) + "\n")
    with open(str(path).replace("vectors", "strobes"), "w") as handle:
        handle.write(" ".join(sequential.outputs) + "\n")
        for row in strobes:
            handle.write("".join(text[2 * int(level)] for level in row) + "\n")


# The DB class on a grading's fault lists

def read_fault_list(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if header[:4] != ["site", "stuck", "class", "reason"]:
        raise Failure(f"{path} has no header of the grader's columns")
    return header, [line.split("\t") for line in lines[1:]]


def coverage(counts):
    total = sum(counts.values())
    testable = total - counts.get("UT", 0)
    detected = counts.get("DT", 0)
    with_db = detected + counts.get("DB", 0)
    return {"fault": round(100.0 * detected / total, 2) if total else 0.0,
            "test": round(100.0 * detected / testable, 2) if testable else 0.0,
            "fault_with_db": round(100.0 * with_db / total, 2) if total else 0.0,
            "test_with_db": round(100.0 * with_db / testable, 2) if testable else 0.0}


def grade(grader, out, cases, engine_build, threads, program="self-test", expected_id=None, vectors=None):
    """Simulate the self-test on every fault that scan leaves undetected, and move the detected ones to DB."""
    started = time.time()
    out = pathlib.Path(out)
    engine = load_engine(engine_build)
    sequential = Sequential(engine, grader.model)
    if vectors:
        stimulus = read_vectors(vectors, sequential)
        strobes, results = None, {}
        report(f"stimulus from {vectors}: {stimulus.shape[0]} cycles")
    else:
        stimulus, strobes, results = run_program(sequential, program, expected_id)

    # Faults left by scan in either case, one per collapsed class
    lists = {}
    for case in cases:
        header, rows = read_fault_list(out / f"faults_{case}.tsv")
        if len(rows) != grader.fault_count:
            raise Failure(f"faults_{case}.tsv has {len(rows)} faults, the netlist {grader.fault_count}")
        lists[case] = (header, rows)
    left = set()
    for case, (_, rows) in lists.items():
        for fault, fields in enumerate(rows):
            if f"{grader.site_names[fault // 2]}" != fields[0] or str(fault % 2) != fields[1]:
                raise Failure(f"faults_{case}.tsv line {fault + 2} is {fields[0]}/{fields[1]}, not fault {fault}")
            if fields[2] != "DT":
                left.add(int(grader.representative[fault]))
    targets = np.array(sorted(left), dtype=np.int64)
    report(f"self-test fault simulation of {len(targets)} collapsed faults that scan leaves undetected, "
           f"{stimulus.shape[0]} cycles, {threads} threads")

    def progress(done, total, first):
        report(f"simulated {done}/{total}: detected {int((first[:, 0] >= 0).sum())} with the ports accessible, "
               f"{int((first[:, 1] >= 0).sum())} with them held")

    first, unknown, good = sequential.faults(stimulus, grader.fault_node[targets], grader.fault_stuck[targets],
                                             threads, progress)
    if strobes is not None and not np.array_equal(good, strobes):
        cycle, column = np.argwhere(good != strobes)[0]
        raise Failure(f"the fault simulation's good machine differs from the stimulus run at cycle {cycle} on "
                      f"{sequential.outputs[column]}")
    detected = {case: {int(fault): int(first[k, index]) for k, fault in enumerate(targets)
                       if first[k, index] >= 0} for index, case in enumerate(SETS)}
    possible = {case: sum(1 for k in range(len(targets)) if first[k, index] < 0 and unknown[k, index] >= 0)
                for index, case in enumerate(SETS)}
    seconds = time.time() - started
    write_vectors(out / "self_test_vectors.txt", sequential, stimulus, good)

    # Rewrite each case's fault list and summary with the DB class
    for case, (header, rows) in lists.items():
        hits = detected[case]
        before = collections.Counter()
        after = collections.Counter()
        before_collapsed = collections.Counter()
        after_collapsed = collections.Counter()
        taken = collections.Counter()
        for fault, fields in enumerate(rows):
            representative = int(grader.representative[fault])
            before[fields[2]] += 1
            if fields[2] != "DT" and representative in hits:
                taken[f"{fields[2]} {fields[3]}"] += 1
                fields[2] = "DB"
                fields[7] = str(hits[representative])
            after[fields[2]] += 1
        for representative in grader.collapsed:
            klass = rows[int(representative)][2]
            after_collapsed[klass] += 1
        summary_path = out / f"summary_{case}.json"
        summary = json.loads(summary_path.read_text())
        for klass in ("DT", "UT", "AU", "ND"):
            before_collapsed[klass] = summary["collapsed"][klass]
        with open(out / f"faults_{case}.tsv", "w") as handle:
            handle.write("\t".join(header) + "\n")
            handle.write("\n".join("\t".join(fields) for fields in rows) + "\n")
        uncollapsed, collapsed = coverage(after), coverage(after_collapsed)
        summary["self_test"] = {
            "program": "vectors" if vectors else program,
            "cycles": int(stimulus.shape[0]),
            "observed": "every output" if case == "ports" else "the AXI4-Lite port's outputs",
            "registers": {name: hexa(value) for name, value in results.items() if name.isupper()},
            "polls": results.get("polls"),
            "simulated_collapsed": int(len(targets)),
            "DB": {"uncollapsed": after["DB"], "collapsed": after_collapsed["DB"]},
            "taken_from": dict(taken.most_common()),
            "possibly_detected_collapsed": possible[case],
            "classes_with_db": {"uncollapsed": {k: after[k] for k in ("DT", "DB", "UT", "AU", "ND")},
                                "collapsed": {k: after_collapsed[k] for k in ("DT", "DB", "UT", "AU", "ND")}},
            "test_coverage_without_db": {"uncollapsed": uncollapsed["test"], "collapsed": collapsed["test"]},
            "test_coverage_with_db": {"uncollapsed": uncollapsed["test_with_db"],
                                      "collapsed": collapsed["test_with_db"]},
            "fault_coverage_with_db": {"uncollapsed": uncollapsed["fault_with_db"],
                                       "collapsed": collapsed["fault_with_db"]},
            "run_seconds": round(seconds, 1),
        }
        summary_path.write_text(json.dumps(summary, indent=1) + "\n")
        print(f"fault_grade: done self-test case {case}: DB {after['DB']} (collapsed {after_collapsed['DB']}), "
              f"AU {after['AU']}, ND {after['ND']}, UT {after['UT']}, test coverage {uncollapsed['test']}% "
              f"without DB, {uncollapsed['test_with_db']}% with DB (collapsed {collapsed['test']}% and "
              f"{collapsed['test_with_db']}%)", flush=True)
    return detected


def grade_all(grader, out, engine_build, threads, vectors):
    """Every collapsed fault against a vector file, for small netlists without a scan grading."""
    engine = load_engine(engine_build)
    sequential = Sequential(engine, grader.model)
    stimulus = read_vectors(vectors, sequential)
    targets = np.array(grader.collapsed, dtype=np.int64)
    first, unknown, good = sequential.faults(stimulus, grader.fault_node[targets], grader.fault_stuck[targets],
                                             threads)
    position = {int(fault): k for k, fault in enumerate(targets)}
    rows = []
    counts = collections.Counter()
    for fault in range(grader.fault_count):
        k = position[int(grader.representative[fault])]
        verdict = "detected" if first[k, 0] >= 0 else "possible" if unknown[k, 0] >= 0 else "undetected"
        counts[verdict] += 1
        rows.append(f"{grader.site_names[fault // 2]}\t{fault % 2}\t{verdict}\t{first[k, 0]}\t{first[k, 1]}")
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sequential_faults.tsv").write_text("site\tstuck\tverdict\tcycle\tcycle_held\n" + "\n".join(rows) + "\n")
    strobe_text = ["".join("01X"[int(level)] for level in row) for row in good]
    (out / "sequential_strobes.txt").write_text(" ".join(sequential.outputs) + "\n" + "\n".join(strobe_text) + "\n")
    print(f"fault_self_test: done {grader.fault_count} faults, {stimulus.shape[0]} cycles: "
          f"{counts['detected']} detected, {counts['possible']} possibly detected, {counts['undetected']} undetected",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--out", required=True, help="folder of the grading, whose fault lists gain the DB class")
    parser.add_argument("--case", choices=("ports", "held", "both"), default="both")
    parser.add_argument("--program", choices=sorted(PROGRAMS), default="self-test")
    parser.add_argument("--expected-id", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--vectors", help="input vectors in place of a program")
    parser.add_argument("--all-faults", action="store_true", help="grade every fault against --vectors alone")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--liberty-dir", default=str(LIBERTY_DIR))
    parser.add_argument("--build", default=str(ROOT / "build" / "stuck_at" / "engine"))
    args = parser.parse_args()
    import fault_grade
    try:
        for path in (args.netlist, args.defin):
            if not pathlib.Path(path).is_file():
                raise Failure(f"{path} is missing")
        if args.all_faults and not args.vectors:
            raise Failure("--all-faults needs --vectors")
        grader_args = argparse.Namespace(netlist=args.netlist, defin=args.defin, out=args.out, seed=1,
                                         threads=args.threads, liberty_dir=args.liberty_dir)
        grader = fault_grade.Grader(grader_args)
        if args.all_faults:
            grade_all(grader, args.out, args.build, args.threads, args.vectors)
        else:
            cases = ("ports", "held") if args.case == "both" else (args.case,)
            grade(grader, args.out, cases, args.build, args.threads, args.program, args.expected_id, args.vectors)
    except (Failure, fault_grade.Failure) as error:
        print(f"fault_self_test: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
