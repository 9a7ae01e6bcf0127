#!/usr/bin/env python3
"""Scan capture simulation of a netlist with stuck-at patterns."""

import argparse
import copy
import gzip
import hashlib
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_capture_tb.sv"
MEMORY_MODELS = ROOT / "tb" / "models"
SHOWN_MISMATCHES = 10
FAULT_MISMATCH_LIMIT = 1000000
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("RVT", "LVT", "SLVT")

STATEMENT = re.compile(r"[^;]*;", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*);", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
TOKEN = re.compile(r"\s*(\\\S+(?:\s*\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
                   r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[.(){},])")
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*"
                        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
TB_MISMATCH = re.compile(r"^scan_capture_tb: mismatch (unload|output|load) pattern (-?\d+) "
                         r"(?:chain (\d+) step (\d+)|port (\d+)|cell (\d+)) expected (\S) got (\S)", re.M)
TB_DONE = re.compile(r"^scan_capture_tb: done (\d+) loads, (\d+) captures, unload bits (\d+) compared (\d+) wrong, "
                     r"output bits (\d+) compared (\d+) wrong, cells after load (\d+) compared (\d+) wrong", re.M)


def report(message):
    print(f"scan_capture_sim: {message}", flush=True)


class InputError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def compact(token):
    return re.sub(r"\s+", "", token) if not token.startswith("\\") else token


def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def escape_net(token):
    return token + " " if token.startswith("\\") else token


# Read an instance's connections as pin -> (elements, whether they form a concatenation)
def parse_pins(text, where):
    tokens = []
    text = text.rstrip()
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read the connection '{text[position:position + 40].strip()}'")
        tokens.append(compact(match.group(1)))
        position = match.end()
    tokens.append("")

    index = 0

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        if token == "" or (expected is not None and token != expected):
            raise InputError(f"{where}: expected '{expected or 'a name'}', found '{token or 'the end'}'")
        index += 1
        return token

    pins = {}
    while tokens[index]:
        take(".")
        pin = take()
        take("(")
        if tokens[index] == ")":
            pins[pin] = ([], False)
        elif tokens[index] == "{":
            take("{")
            elements = [take()]
            while tokens[index] == ",":
                take(",")
                elements.append(take())
            take("}")
            pins[pin] = (elements, True)
        else:
            pins[pin] = ([take()], False)
        take(")")
        if tokens[index]:
            take(",")
    return pins


def write_pins(pins):
    parts = []
    for pin, (elements, concatenation) in pins.items():
        words = [escape_net(element) for element in elements]
        value = "{" + ", ".join(words) + "}" if concatenation else "".join(words)
        parts.append(f".{pin}({value})")
    return ",\n    ".join(parts)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\)\s*;", self.text, re.S)
        if not header:
            raise InputError(f"{path}: no module header")
        self.module = header.group(1)
        self.header_end = header.end()
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.order = []
        self.assigns = []
        end = self.text.rfind("endmodule")
        if end < 0:
            raise InputError(f"{path}: no endmodule")

        lines = self.text.count("\n", 0, self.header_end) + 1
        for match in STATEMENT.finditer(self.text, self.header_end, end):
            statement = match.group(0)
            line = lines + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
            lines += statement.count("\n")
            declaration = DECLARATION.fullmatch(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind == "wire":
                    continue
                if kind == "inout":
                    raise InputError(f"{path}:{line}: inout ports are not supported")
                for name in (plain(word) for word in names.split(",")):
                    if not name:
                        raise InputError(f"{path}:{line}: cannot read the declaration")
                    if msb is None:
                        bits = [name]
                    else:
                        high, low = int(msb), int(lsb)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    self.buses[name] = (kind, None if msb is None else (high, low))
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            assign = ASSIGN.fullmatch(statement)
            if assign:
                self.assigns.append([compact(assign.group(1)), compact(assign.group(2)), match.span()])
                continue
            instance = INSTANCE.fullmatch(statement)
            if instance and instance.group(1) not in ("module", "assign", "input", "output", "wire"):
                master, name, pins = instance.groups()
                name = plain(name)
                if name in self.instances:
                    raise InputError(f"{path}:{line}: instance {name} appears twice")
                self.instances[name] = {"master": master, "pins_text": pins, "span": match.span(), "line": line}
                self.order.append(name)
                continue
            raise InputError(f"{path}:{line}: cannot parse '{' '.join(statement.split())[:80]}'")

    def masters(self):
        return sorted({instance["master"] for instance in self.instances.values()})

    def scan_cells(self):
        return [name for name in self.order if self.instances[name]["master"].startswith("SDF")]

    def pins(self, name):
        instance = self.instances[name]
        if "pins" not in instance:
            instance["pins"] = parse_pins(instance["pins_text"], f"{self.path}:{instance['line']} {name}")
        return instance["pins"]


# Read the port directions of the model modules
def model_ports(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for direction, msb, lsb, name in MODEL_PORT.findall(match.group(2)):
                width = 1 if not msb else abs(int(msb) - int(lsb)) + 1
                ports[name] = (direction, width)
            modules[match.group(1)] = ports
    return modules


# Read a clock gate's statetable and output function from the Liberty, and accept only the usual latch
def check_clock_gate(liberty_text, master):
    start = liberty_text.find(f"cell ({master})")
    if start < 0:
        raise InputError(f"clock gate {master} is not in the Liberty")
    following = re.search(r"\n\s*cell \(", liberty_text[start + 10:])
    block = liberty_text[start:start + 10 + following.start()] if following else liberty_text[start:]
    table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"', block, re.S)
    function = re.search(r'pin\s*\(\s*GCLK\s*\)\s*\{[^}]*?\b(?:state_)?function\s*:\s*"(.*?)"', block, re.S)
    if not table or not function:
        raise InputError(f"clock gate {master}: no statetable or GCLK function in the Liberty")
    rows = [" ".join(row.replace("\\", " ").split()) for row in table.group(1).split(",")]
    expected = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]
    if rows != expected or re.sub(r"[\s()]", "", function.group(1)).replace("&", "*") != "CLK*IQ":
        raise InputError(f"clock gate {master}: the Liberty function is not GCLK = CLK & IQ with IQ = ENA | SE "
                         f"while CLK is low ({rows}, {function.group(1)})")


def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Write the cell models that the netlist needs into the work folder
def build_models(masters, liberty_dir, writer, out):
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = []
    for flavour in VT_FLAVOURS:
        for family in LIBERTY_FAMILIES:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise InputError(f"no {family} {flavour} Liberty at TT in {liberty_dir}")
            libraries.append(found[-1])

    cells = folder / "cells.v"
    log = folder / "cells.log"
    report(f"writing cell models from {len(libraries)} Liberty files ({log})")
    with open(log, "w") as handle:
        status = subprocess.run(writer + [str(cells)] + [str(path) for path in libraries],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not cells.is_file():
        raise InputError(f"the cell model writer failed (exit {status}), see {log}")

    # Write a latch model for each clock gate, after checking that its Liberty describes that latch
    modelled = model_ports([cells])
    gates = [master for master in masters if master.startswith("ICG") and master not in modelled]
    lines = []
    sequential = {}
    for master in gates:
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1])
        if flavour is None:
            raise InputError(f"clock gate {master} has no known threshold flavour")
        if flavour not in sequential:
            sequential[flavour] = liberty_text(next(path for path in libraries if f"_SEQ_{flavour}_" in path.name))
        check_clock_gate(sequential[flavour], master)

        # Write IQ as ENA | SE rather than as the table's rows, so that SE opens the gate while ENA is unknown
        lines += [f"module {master} (CLK, ENA, SE, GCLK);",
                  "  input CLK;", "  input ENA;", "  input SE;", "  output GCLK;", "  reg IQ;",
                  "  always @(CLK or ENA or SE)", "    if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;",
                  "endmodule", ""]
    clock_gates = folder / "clock_gates.v"
    clock_gates.write_text("\n".join(lines))

    # Take the memories from the project's models
    memories = sorted(MEMORY_MODELS.glob("*.sv"))
    files = [cells, clock_gates] + memories
    ports = model_ports(files)
    missing = [master for master in masters if master not in ports]
    if missing:
        raise InputError(f"no model for {len(missing)} cells: {', '.join(missing[:10])}")
    macros = [master for master in masters if master in model_ports(memories)]
    report(f"models for {len(masters)} masters, {len(gates)} of them clock gate latches and {len(macros)} memories")
    return files, ports


class Design:
    """The netlist's ports, scan cells and chains as the vectors and the testbench see them."""

    def __init__(self, netlist, chain_map):
        self.netlist = netlist
        if "clk" not in netlist.inputs:
            raise InputError("the netlist has no clk input")
        self.inputs = [name for name in netlist.inputs if name != "clk"]
        self.outputs = list(netlist.outputs)
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        self.cells = netlist.scan_cells()
        self.cell_index = {name: index for index, name in enumerate(self.cells)}
        for port in ("scan_en", "scan_mode"):
            if port not in self.input_index:
                raise InputError(f"the netlist has no {port} input")

        self.chains = chain_map["chains"]
        self.shift_length = chain_map["shift_length"]
        self.place = {}
        seen = set()
        for number, chain in enumerate(self.chains):
            if chain.get("index", number) != number:
                raise InputError(f"chain map: chain {number} has index {chain.get('index')}")
            if chain["scan_in"] not in self.input_index or chain["scan_out"] not in self.output_index:
                raise InputError(f"chain map: chain {number} ports {chain['scan_in']}, {chain['scan_out']} "
                                 "are not ports of the netlist")
            if chain["length"] != len(chain["cells"]) or not chain["cells"]:
                raise InputError(f"chain map: chain {number} length {chain['length']} but "
                                 f"{len(chain['cells'])} cells")
            for position, cell in enumerate(chain["cells"]):
                if cell["name"] not in self.cell_index:
                    raise InputError(f"chain map: chain {number} cell {cell['name']} is no scan cell of the netlist")
                if cell["name"] in seen:
                    raise InputError(f"chain map: cell {cell['name']} is on two chains")
                seen.add(cell["name"])
                self.place[cell["name"]] = f"chain {number} position {position}"
        if len(seen) != len(self.cells):
            missing = [name for name in self.cells if name not in seen]
            raise InputError(f"chain map: {len(missing)} scan cells of the netlist are on no chain, "
                             f"first {missing[0]}")
        if self.shift_length != max(len(chain["cells"]) for chain in self.chains):
            raise InputError(f"chain map: shift length {self.shift_length} is not the longest chain")

    def ports_include(self):
        scan_in = ", ".join(str(self.input_index[chain["scan_in"]]) for chain in self.chains)
        scan_out = ", ".join(str(self.output_index[chain["scan_out"]]) for chain in self.chains)
        # While shifting, the resets and the AXI phase are high and every data input is unknown
        high = "".join("1" if name in ("rst_n", "axi_rst_n", "axi_phase") else "0" for name in reversed(self.inputs))
        scan = "".join("1" if name.startswith("scan_") else "0" for name in reversed(self.inputs))
        return (f"localparam int INPUT_COUNT = {len(self.inputs)};\n"
                f"localparam bit [INPUT_COUNT-1:0] SHIFT_HIGH = {len(self.inputs)}'b{high};\n"
                f"localparam bit [INPUT_COUNT-1:0] SCAN_PORT = {len(self.inputs)}'b{scan};\n"
                f"localparam int OUTPUT_COUNT = {len(self.outputs)};\n"
                f"localparam int CELL_COUNT = {len(self.cells)};\n"
                f"localparam int CHAIN_COUNT = {len(self.chains)};\n"
                f"localparam int SCAN_EN_BIT = {self.input_index['scan_en']};\n"
                f"localparam int SCAN_MODE_BIT = {self.input_index['scan_mode']};\n"
                f"localparam int SCAN_IN_BIT [CHAIN_COUNT] = '{{{scan_in}}};\n"
                f"localparam int SCAN_OUT_BIT [CHAIN_COUNT] = '{{{scan_out}}};\n")

    def dut_include(self):
        connections = [".clk(clk)"]
        for name, (kind, bus) in self.netlist.buses.items():
            if name == "clk":
                continue
            vector, index = ("port_in", self.input_index) if kind == "input" else ("port_out", self.output_index)
            if bus is None:
                connections.append(f".{name}({vector}[{index[name]}])")
            else:
                msb, lsb = bus
                step = -1 if msb >= lsb else 1
                bits = [f"{vector}[{index[f'{name}[{bit}]']}]" for bit in range(msb, lsb + step, step)]
                connections.append(f".{name}({{{', '.join(bits)}}})")
        lines = [f"{self.netlist.module} u_dut (", "  " + ",\n  ".join(connections), ");", ""]
        for index, name in enumerate(self.cells):
            lines.append(f"assign cell_value[{index}] = u_dut.{escaped(name)}.QN;")
        return "\n".join(lines) + "\n"


def load_patterns(path, design):
    data = json.loads(pathlib.Path(path).read_text())
    unknown = [name for name in data["inputs"] if name not in design.input_index]
    absent = [name for name in design.inputs if name not in data["inputs"]]
    if unknown or absent:
        raise InputError(f"pattern inputs differ from the netlist's: unknown {unknown[:5]}, absent {absent[:5]}")
    unknown = [name for name in data["outputs"] if name not in design.output_index]
    absent = [name for name in design.outputs if name not in data["outputs"]]
    if unknown or absent:
        raise InputError(f"pattern outputs differ from the netlist's: unknown {unknown[:5]}, absent {absent[:5]}")
    for position, pattern in enumerate(data["patterns"]):
        if pattern["index"] != position:
            raise InputError(f"pattern {position} has index {pattern['index']}")
        for field in ("load", "unload", "inputs", "outputs"):
            values = pattern[field] if isinstance(pattern[field], list) else [pattern[field]]
            if not all(re.fullmatch(r"[01Xx]*", value) for value in values):
                raise InputError(f"pattern {position}: {field} holds a value other than 0, 1 or X")
        for chain, (load, unload) in enumerate(zip(pattern["load"], pattern["unload"])):
            length = len(design.chains[chain]["cells"])
            if len(load) != length or len(unload) != length:
                raise InputError(f"pattern {position} chain {chain}: load or unload is not {length} bits long")
        if len(pattern["load"]) != len(design.chains) or len(pattern["unload"]) != len(design.chains):
            raise InputError(f"pattern {position} has not {len(design.chains)} chains")
        # The chain test applies no inputs and strobes no outputs, so it may leave both empty
        lengths = (len(pattern["inputs"]), len(pattern["outputs"]))
        if lengths != (len(data["inputs"]), len(data["outputs"])) and (pattern["capture"] or lengths != (0, 0)):
            raise InputError(f"pattern {position}: inputs or outputs of the wrong length")
        if pattern["capture"]:
            values = dict(zip(data["inputs"], pattern["inputs"]))
            if values["scan_en"] != "0" or values["scan_mode"] != "1":
                raise InputError(f"pattern {position} captures with scan_en {values['scan_en']}, "
                                 f"scan_mode {values['scan_mode']}")
    return data


def select_patterns(data, count, topoff, selection, collar_floor=0):
    patterns = data["patterns"]
    if selection:
        chosen = set()
        for part in selection.split(","):
            first, _, last = part.partition("-")
            chosen.update(range(int(first), int(last or first) + 1))
    else:
        chosen = set(range(min(count, len(patterns))))
        chosen.update([pattern["index"] for pattern in patterns if pattern["source"] == "topoff"][:topoff])
    missing = sorted(index for index in chosen if index >= len(patterns) or index < 0)
    if missing:
        raise InputError(f"patterns {missing[:5]} are not in the pattern file ({len(patterns)} patterns)")

    # Add the next patterns that capture through a memory collar until the floor holds
    if collar_floor and not selection:
        held = sum(1 for index in chosen if through_collar(patterns[index]))
        for pattern in patterns:
            if held >= collar_floor:
                break
            if pattern["index"] not in chosen and through_collar(pattern):
                chosen.add(pattern["index"])
                held += 1
    return sorted(chosen)


# A capture goes through a memory collar when a register takes the value of a collar's bypass (the grader sees the
# capture change when it flips the bypass output), or when an observe flip-flop captures a value other than its load
def through_collar(pattern):
    counts = pattern.get("collar")
    if not pattern["capture"]:
        return False
    if not isinstance(counts, dict) or not all(isinstance(counts.get(key), int) for key in ("bypass", "observe")):
        raise InputError(f"pattern {pattern['index']} has no memory collar count")
    return counts["bypass"] + counts["observe"] > 0


def collar_count(design, data, indices):
    """Patterns that capture through a memory collar, checking the grader's observe count against the load."""
    observe = [(number, position) for number, chain in enumerate(design.chains)
               for position, cell in enumerate(chain["cells"]) if ".observe[" in cell["name"]]
    patterns = bits = flops = 0
    for index in indices:
        pattern = data["patterns"][index]
        if not pattern["capture"]:
            continue
        changed = sum(1 for number, position in observe
                      if pattern["unload"][number][position].upper() in "01"
                      and pattern["unload"][number][position] != pattern["load"][number][position])
        if changed != pattern["collar"]["observe"]:
            raise InputError(f"pattern {index}: {changed} observe flip-flops capture a new value, the pattern file "
                             f"says {pattern['collar']['observe']}")
        patterns += through_collar(pattern)
        bits += pattern["collar"]["bypass"]
        flops += changed
    return patterns, bits, flops, len(observe)


def flip(bit):
    return {"0": "1", "1": "0"}.get(bit, bit)


# Write the shift, load check and capture lines of the selected patterns
def write_vectors(path, design, data, indices):
    inputs_order = [design.input_index[name] for name in data["inputs"]]
    outputs_order = [design.output_index[name] for name in data["outputs"]]
    shift_length = design.shift_length
    lines = []

    def shift(load, unload):
        for step in range(shift_length):
            bits = []
            expected = []
            for chain_number, chain in enumerate(design.chains):
                cells = chain["cells"]
                position = shift_length - 1 - step
                if load is not None and position < len(cells):
                    value = load["load"][chain_number][position]
                    bits.append(flip(value) if cells[position]["invert_from_scan_in"] else value)
                else:
                    bits.append("0")
                position = len(cells) - 1 - step
                if unload is not None and position >= 0:
                    value = unload["unload"][chain_number][position].upper()
                    expected.append(flip(value) if cells[position]["invert_to_scan_out"] else value)
                else:
                    expected.append("X")
            load_index = load["index"] if load is not None else -1
            unload_index = unload["index"] if unload is not None else -1
            lines.append(f"S {load_index} {unload_index} {step} {''.join(bits).upper()} {''.join(expected)}")

    previous = None
    for index in indices:
        pattern = data["patterns"][index]
        shift(pattern, previous)
        cells = ["X"] * len(design.cells)
        for chain_number, chain in enumerate(design.chains):
            for position, cell in enumerate(chain["cells"]):
                cells[design.cell_index[cell["name"]]] = pattern["load"][chain_number][position].upper()
        lines.append(f"L {index} {''.join(cells)}")
        if pattern["capture"]:
            inputs = ["X"] * len(design.inputs)
            for position, value in zip(inputs_order, pattern["inputs"]):
                inputs[position] = value.upper()
            outputs = ["X"] * len(design.outputs)
            for position, value in zip(outputs_order, pattern["outputs"]):
                outputs[position] = value.upper()
            lines.append(f"C {index} {''.join(inputs)} {''.join(outputs)}")
        previous = pattern
    shift(None, previous)
    lines.append("E")
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


class Simulator:
    def __init__(self, command, model_files, out, timeout):
        self.command = command
        self.model_files = model_files
        self.out = out
        self.timeout = timeout

    def run(self, name, netlist_path, design, vectors, plusargs=(), echo=True):
        folder = self.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "scan_capture_ports.svh").write_text(design.ports_include())
        (folder / "scan_capture_dut.svh").write_text(design.dut_include())
        arguments = [str(netlist_path)]
        for model in self.model_files:
            arguments += ["-v", str(model)]
        arguments += [f"+incdir+{folder}", str(TESTBENCH), f"+vectors={vectors}", *plusargs]
        file_list = folder / "run.f"
        file_list.write_text("\n".join(arguments) + "\n")
        log = folder / "run.log"

        # Run the simulator, stopping it if it outlasts the time limit
        started = time.monotonic()
        with open(log, "w") as handle:
            process = subprocess.Popen(self.command + ["-f", str(file_list)], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, start_new_session=True)
            watchdog = threading.Timer(self.timeout, os.killpg, (process.pid, signal.SIGKILL))
            watchdog.start()
            for line in process.stdout:
                handle.write(line)
                if echo and line.startswith("scan_capture_tb:") and " mismatch " not in line:
                    print("  " + line.rstrip(), flush=True)
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
        seconds = time.monotonic() - started
        result = {"log": log, "seconds": seconds, "status": status, "mismatches": [], "counts": None}
        if timed_out:
            result.update(ok=False, reason=f"timed out after {self.timeout:g} s")
            return result

        # Read the counts and the mismatches
        text = log.read_text()
        if "scan_capture_tb: start" not in text:
            result.update(ok=False, reason=f"the testbench did not start (exit {status})")
            result["tail"] = text.splitlines()[-15:]
            return result
        done = TB_DONE.search(text)
        if not done:
            failure = re.search(r"^scan_capture_tb: FAIL (.*)$", text, re.M)
            result.update(ok=False, reason=failure.group(0) if failure else f"the testbench stopped (exit {status})")
            result["tail"] = text.splitlines()[-15:]
            return result
        numbers = [int(value) for value in done.groups()]
        result["counts"] = dict(zip(["loads", "captures", "unload_compared", "unload_wrong", "output_compared",
                                     "output_wrong", "cells_compared", "cells_wrong"], numbers))
        for kind, pattern, chain, step, port, cell, expected, got in TB_MISMATCH.findall(text):
            result["mismatches"].append({"kind": kind, "pattern": int(pattern), "chain": chain, "step": step,
                                         "port": port, "cell": cell, "expected": expected, "got": got})
        passed = "scan_capture_tb: PASS" in text and status == 0
        result.update(ok=passed, reason="" if passed else f"exit {status}, {self.wrong(result)} mismatches")
        return result

    @staticmethod
    def wrong(result):
        counts = result["counts"] or {}
        return counts.get("unload_wrong", 0) + counts.get("output_wrong", 0) + counts.get("cells_wrong", 0)


# Name a mismatch by pattern, chain, cell and position, or by port
def describe(mismatch, design):
    kind = mismatch["kind"]
    if kind == "unload":
        chain = int(mismatch["chain"])
        cells = design.chains[chain]["cells"]
        position = len(cells) - 1 - int(mismatch["step"])
        return (f"pattern {mismatch['pattern']} unload chain {chain} cell {cells[position]['name']} "
                f"position {position}: expected {design.chains[chain]['scan_out']} {mismatch['expected']}, "
                f"got {mismatch['got']}")
    if kind == "output":
        return (f"pattern {mismatch['pattern']} output {design.outputs[int(mismatch['port'])]}: "
                f"expected {mismatch['expected']}, got {mismatch['got']}")
    name = design.cells[int(mismatch["cell"])]
    return (f"pattern {mismatch['pattern']} after load, cell {name} ({design.place[name]}): "
            f"expected {mismatch['expected']}, got {mismatch['got']}")


def summarize(label, result, design):
    counts = result["counts"]
    if counts is None:
        report(f"{label}: no result, {result['reason']} ({result['log']})")
        for line in result.get("tail", []):
            print("  " + line)
        return
    report(f"{label}: {counts['loads']} loads, {counts['captures']} captures in {result['seconds']:.0f} s; "
           f"unload bits {counts['unload_compared']} compared, {counts['unload_wrong']} wrong; "
           f"output bits {counts['output_compared']} compared, {counts['output_wrong']} wrong; "
           f"cells after load {counts['cells_compared']} compared, {counts['cells_wrong']} wrong")
    for mismatch in result["mismatches"][:SHOWN_MISMATCHES]:
        report(f"  mismatch {describe(mismatch, design)}")

    # List every mismatch that the testbench printed, by name
    if result["mismatches"]:
        listing = result["log"].parent / "mismatches.txt"
        listing.write_text("".join(describe(mismatch, design) + "\n" for mismatch in result["mismatches"]))
        total = Simulator.wrong(result)
        listed = len(result["mismatches"])
        report(f"  {total} mismatches, {'all' if listed == total else f'the first {listed}'} listed in {listing}")


# Rewire a copy of the netlist so that a plusarg switches on one fault at a time
# Port faults are placed first, so that a pin fault on the same net overrides what the port fault left.
def rewire(netlist, faults, directions):
    wires = ["integer fault_select;",
             "initial if (!$value$plusargs(\"fault=%d\", fault_select)) fault_select = 0;"]
    assigns = []
    problems = {}
    edited = set()
    edited_assigns = []

    groups = {}
    for number, fault in enumerate(faults, start=1):
        groups.setdefault(fault["site"], []).append((number, fault["stuck"]))

    def override(members, source):
        expression = source
        for number, stuck in reversed(members):
            expression = f"fault_select == {number} ? 1'b{stuck} : {expression}"
        return expression

    def replace(name, pin, position, wire):
        elements, concatenation = netlist.pins(name)[pin]
        elements = list(elements)
        elements[position] = wire
        netlist.pins(name)[pin] = (elements, concatenation)
        edited.add(name)

    def give_up(members, reason):
        for number, _ in members:
            problems[number] = reason

    # Index the instance pins on each port bit
    port_sites = [site for site in groups if "/" not in site]
    loads = {}
    if port_sites:
        for name in netlist.order:
            for pin, (elements, _) in netlist.pins(name).items():
                for position, element in enumerate(elements):
                    loads.setdefault(element, []).append((name, pin, position))

    # Override input ports at their loads, output ports at their drivers
    for site in port_sites:
        members = groups[site]
        token = compact(site)
        wire = f"fault_{members[0][0]}_port"
        if token in netlist.inputs:
            users = loads.get(token, [])
            readers = [entry for entry in netlist.assigns if entry[1] == token]
            if not users and not readers:
                give_up(members, f"input {site} has no loads")
                continue
            wires.append(f"wire {wire};")
            assigns.append(f"assign {wire} = {override(members, token)};")
            for name, pin, position in users:
                replace(name, pin, position, wire)
            for entry in readers:
                entry[1] = wire
                edited_assigns.append(entry)
        elif token in netlist.outputs:
            driving = [entry for entry in netlist.assigns if entry[0] == token]
            if driving:
                driving[0][1] = override(members, escape_net(driving[0][1]))
                edited_assigns.append(driving[0])
                continue
            drivers = [(name, pin, position) for name, pin, position in loads.get(token, [])
                       if directions[netlist.instances[name]["master"]].get(pin, ("",))[0] == "output"]
            if not drivers:
                give_up(members, f"output {site} has no driver")
                continue
            wires.append(f"wire {wire};")
            assigns.append(f"assign {token} = {override(members, wire)};")
            replace(*drivers[0], wire)
        else:
            give_up(members, f"no port {site}")

    # Override input pins with a selectable constant, rename the net of output pins
    for site in (site for site in groups if "/" in site):
        members = groups[site]
        name, pin = site.rsplit("/", 1)
        bit = None
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            pin, bit = match.group(1), int(match.group(2))
        if name not in netlist.instances:
            give_up(members, f"no instance {name}")
            continue
        master = netlist.instances[name]["master"]
        direction, width = directions[master].get(pin, (None, 0))
        if direction is None:
            give_up(members, f"{master} has no pin {pin}")
            continue
        pins = netlist.pins(name)
        if pin not in pins:
            pins[pin] = ([], False)
        elements, concatenation = pins[pin]
        if bit is None and not concatenation:
            position = 0
        elif bit is not None and concatenation and len(elements) == width and 0 <= bit < width:
            position = width - 1 - bit
        else:
            give_up(members, f"cannot find {pin if bit is None else f'bit {bit} of {pin}'} on {name}")
            continue
        original = escape_net(elements[position]) if elements else None
        wire = f"fault_{members[0][0]}_pin"
        if direction == "input":
            source = original or "1'bz"
            wires.append(f"wire {wire};")
            assigns.append(f"assign {wire} = {override(members, source)};")
        elif original is None:
            give_up(members, f"{site} drives no net")
            continue
        else:
            wires.append(f"wire {wire};")
            assigns.append(f"assign {original} = {override(members, wire)};")
        if elements:
            replace(name, pin, position, wire)
        else:
            pins[pin] = ([wire], False)
            edited.add(name)

    # Splice the edited statements into a copy of the text
    edits = []
    for name in edited:
        instance = netlist.instances[name]
        edits.append((instance["span"], f" {instance['master']} {escaped(name)} ({write_pins(netlist.pins(name))});"))
    for target, source, span in edited_assigns:
        edits.append((span, f" assign {escape_net(target)} = {source};"))
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + "\n" + replacement + text[end:]
    body_end = text.rfind("endmodule")
    text = text[:body_end] + "\n ".join([""] + assigns) + "\n" + text[body_end:]
    text = text[:netlist.header_end] + "\n " + "\n ".join(wires) + "\n" + text[netlist.header_end:]
    return text, problems


# Flip the first compared unload bit of the first capture pattern in a copy of the patterns
def flip_check(runner, design, data, indices, out):
    target = None
    for index in (index for index in indices if data["patterns"][index]["capture"]):
        for step in range(design.shift_length):
            for chain_number, chain in enumerate(design.chains):
                position = len(chain["cells"]) - 1 - step
                if position >= 0 and data["patterns"][index]["unload"][chain_number][position].upper() in "01":
                    target = (index, chain_number, position)
                    break
            if target:
                break
        if target:
            break
    if target is None:
        report("flip check: FAIL no compared unload bit in the selected capture patterns")
        return False

    index, chain_number, position = target
    flipped = copy.deepcopy(data)
    unload = flipped["patterns"][index]["unload"][chain_number]
    flipped["patterns"][index]["unload"][chain_number] = (unload[:position] + flip(unload[position])
                                                          + unload[position + 1:])
    copy_path = out / "flip" / "patterns.json"
    copy_path.parent.mkdir(parents=True, exist_ok=True)
    copy_path.write_text(json.dumps(flipped))
    cell = design.chains[chain_number]["cells"][position]["name"]
    report(f"flip check: pattern {index} chain {chain_number} cell {cell} position {position} "
           f"expected {unload[position]} -> {flip(unload[position])} in {copy_path}")

    write_vectors(out / "flip.vec", design, load_patterns(copy_path, design), indices)
    result = runner.run("flip", design.netlist.path, design, out / "flip.vec", echo=False)
    summarize("flip check", result, design)
    step = str(len(design.chains[chain_number]["cells"]) - 1 - position)
    hit = any(mismatch["kind"] == "unload" and mismatch["pattern"] == index and mismatch["chain"] == str(chain_number)
              and mismatch["step"] == step for mismatch in result["mismatches"])
    if result["counts"] is not None and not result["ok"] and hit:
        report("flip check: PASS the simulation failed at the flipped bit")
        return True
    report(f"flip check: FAIL the run {'passed' if result['ok'] else 'failed'} and the flipped bit was "
           f"{'' if hit else 'not '}reported")
    return False


# Reverse the longest chain in a copy of the chain map
def reverse_check(runner, design, chain_map, patterns_path, indices, out):
    reversed_map = copy.deepcopy(chain_map)
    chains = reversed_map["chains"]
    chain_number = max(range(len(chains)), key=lambda number: len(chains[number]["cells"]))
    chains[chain_number]["cells"].reverse()
    copy_path = out / "reverse" / "chain_map.json"
    copy_path.parent.mkdir(parents=True, exist_ok=True)
    copy_path.write_text(json.dumps(reversed_map))
    report(f"reverse check: chain {chain_number} reversed in {copy_path}")

    reversed_design = Design(design.netlist, reversed_map)
    write_vectors(out / "reverse.vec", reversed_design, load_patterns(patterns_path, reversed_design), indices)
    result = runner.run("reverse", design.netlist.path, reversed_design, out / "reverse.vec", echo=False)
    summarize("reverse check", result, reversed_design)
    if result["counts"] is not None and not result["ok"] and result["mismatches"]:
        report("reverse check: PASS the simulation failed with the reversed chain")
        return True
    report(f"reverse check: FAIL the run {'passed' if result['ok'] else 'gave no mismatch list'}")
    return False


# Force each fault on its detecting pattern, after the pattern before it for the overlapped unload
def fault_check(runner, design, data, faults_path, directions, out):
    try:
        faults = json.loads(pathlib.Path(faults_path).read_text())
        for fault in faults:
            if fault["stuck"] not in (0, 1) or not 0 <= fault["pattern"] < len(data["patterns"]):
                raise InputError(f"fault {fault} has no stuck value 0 or 1 or no such pattern")
        fault_text, problems = rewire(Netlist(design.netlist.path), faults, directions)
    except (InputError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
        report(f"fault check: FAIL {error}")
        return False
    if not faults:
        report(f"fault check: FAIL no faults in {faults_path}")
        return False
    fault_path = out / "faults" / "netlist.v"
    fault_path.parent.mkdir(parents=True, exist_ok=True)
    fault_path.write_text(fault_text)
    report(f"fault check: {len(faults)} faults switchable in {fault_path}")

    detected = 0
    for number, fault in enumerate(faults, start=1):
        label = f"fault {number} {fault['site']} stuck-at-{fault['stuck']} pattern {fault['pattern']}"
        if number in problems:
            report(f"{label}: not detected, cannot force it ({problems[number]})")
            continue
        indices = [index for index in (fault["pattern"] - 1, fault["pattern"]) if index >= 0]
        vectors = out / "faults" / f"fault_{number}.vec"
        write_vectors(vectors, design, data, indices)
        # List every mismatch, since the unload of the pattern before can be wrong throughout
        result = runner.run(f"faults/fault_{number}", fault_path, design, vectors,
                            plusargs=[f"+fault={number}", f"+mismatch_limit={FAULT_MISMATCH_LIMIT}"], echo=False)
        if result["counts"] is None:
            report(f"{label}: not detected, the run ended early ({result['reason']}, {result['log']})")
            continue
        observed = [mismatch for mismatch in result["mismatches"] if mismatch["kind"] != "load"]
        own = [mismatch for mismatch in observed if mismatch["pattern"] == fault["pattern"]]
        if own:
            detected += 1
            report(f"{label}: detected in {result['seconds']:.0f} s, {len(own)} mismatches, "
                   f"first {describe(own[0], design)}")
        else:
            first = f", first mismatch {describe(observed[0], design)}" if observed else ""
            report(f"{label}: not detected by its pattern in {result['seconds']:.0f} s{first}")
    passed = detected == len(faults)
    report(f"fault check: {'PASS' if passed else 'FAIL'} {detected} of {len(faults)} faults detected")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist, for example build/tme/eco/final.v")
    parser.add_argument("--chains", required=True, help="chain map JSON")
    parser.add_argument("--patterns", required=True, help="pattern JSON")
    parser.add_argument("--count", type=int, default=64, help="number of patterns to apply from the first")
    parser.add_argument("--topoff", type=int, default=4, help="number of top-off patterns to add to them")
    parser.add_argument("--select", help="pattern indices instead, for example 0-9,70")
    parser.add_argument("--collar-floor", type=int, default=0,
                        help="capture patterns through a memory collar that the applied patterns must hold")
    parser.add_argument("--faults", help="faults to force, each with the pattern that should detect it")
    parser.add_argument("--flip-check", action="store_true",
                        help="also flip one expected unload bit in a copy of the patterns and expect a failure")
    parser.add_argument("--reverse-check", action="store_true",
                        help="also reverse one chain in a copy of the chain map and expect a failure")
    parser.add_argument("--liberty-dir", help="Liberty folder of the kit (default: the platform's lib/NLDM)")
    parser.add_argument("--timeout", type=float, default=3600, help="time limit of each simulation in seconds")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_capture"), help="work folder")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    started = time.monotonic()

    # Find the simulator, the model writer and the inputs
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    writer = shlex.split(os.environ.get("CELL_MODELS", ""))
    for variable, command in (("SIMULATOR", simulator), ("CELL_MODELS", writer)):
        if not command:
            report(f"FAIL {variable} is not set (see tools/tools.mk)")
            return 2
        if shutil.which(command[0]) is None:
            report(f"FAIL {variable} command '{command[0]}' not found")
            return 2
    liberty_dir = pathlib.Path(args.liberty_dir or pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                               / "platforms" / "asap7" / "lib" / "NLDM")
    inputs = [args.netlist, args.chains, args.patterns, TESTBENCH, liberty_dir] + ([args.faults] if args.faults else [])
    for path in map(pathlib.Path, inputs):
        if not path.exists():
            report(f"FAIL {path} not found")
            return 2
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlist, the chain map and the patterns, and write the cell models
    try:
        netlist_path = pathlib.Path(args.netlist).resolve()
        netlist = Netlist(netlist_path)
        report(f"netlist {netlist_path}: {len(netlist.instances)} instances, {len(netlist.scan_cells())} scan cells, "
               f"{len(netlist.inputs)} input and {len(netlist.outputs)} output bits")
        digest = sha256(netlist_path)
        chain_map = json.loads(pathlib.Path(args.chains).read_text())
        recorded = {"chain map": chain_map.get("netlist_sha256"),
                    "pattern file": json.loads(pathlib.Path(args.patterns).read_text()).get("netlist_sha256")}
        for label, value in recorded.items():
            if value != digest:
                raise InputError(f"the {label} was made from another netlist (sha256 {value}, this one {digest})")
        design = Design(netlist, chain_map)
        data = load_patterns(args.patterns, design)
        indices = select_patterns(data, args.count, args.topoff, args.select, args.collar_floor)
        sources = {}
        for index in indices:
            source = data["patterns"][index]["source"]
            sources[source] = sources.get(source, 0) + 1
        mix = ", ".join(f"{count} {source}" for source, count in sorted(sources.items()))
        report(f"{len(design.chains)} chains, shift length {design.shift_length}; applying {len(indices)} of "
               f"{len(data['patterns'])} patterns ({mix})")
        if args.select is None and args.topoff > 0 and "topoff" not in sources:
            report("note: the pattern file has no top-off patterns")
        if args.collar_floor:
            collared, bits, flops, observe = collar_count(design, data, indices)
            captures = sum(1 for index in indices if data["patterns"][index]["capture"])
            report(f"memory collar: {collared} of {captures} capture patterns capture through a collar "
                   f"({bits} read data bits from a bypass, {flops} new values in {observe} observe flip-flops), "
                   f"floor {args.collar_floor}")
            if collared < args.collar_floor:
                report(f"FAIL memory collar: {collared} capture patterns through a collar, under the floor of "
                       f"{args.collar_floor}")
                return 1
        model_files, directions = build_models(netlist.masters(), liberty_dir, writer, out)
    except (InputError, KeyError, ValueError, TypeError, json.JSONDecodeError) as error:
        kind = "input" if isinstance(error, InputError) else type(error).__name__
        report(f"FAIL {kind}: {error}")
        return 2
    runner = Simulator(simulator, model_files, out, args.timeout)

    # Simulate the netlist as it is
    vectors = out / "good.vec"
    write_vectors(vectors, design, data, indices)
    report(f"good run: simulating {len(indices)} patterns on {netlist_path.name}")
    result = runner.run("good", netlist_path, design, vectors)
    summarize("good run", result, design)
    good = result["ok"] and not result["mismatches"]
    report(f"good run: {'PASS' if good else 'FAIL ' + result['reason']}")
    outcomes = [("good run", good)]

    # Show that each bad input fails
    if args.flip_check:
        outcomes.append(("flip check", flip_check(runner, design, data, indices, out)))
    if args.reverse_check:
        outcomes.append(("reverse check", reverse_check(runner, design, chain_map, args.patterns, indices, out)))
    if args.faults:
        outcomes.append(("fault check", fault_check(runner, design, data, args.faults, directions, out)))

    elapsed = time.monotonic() - started
    failed = [name for name, passed in outcomes if not passed]
    if failed:
        report(f"FAIL {', '.join(failed)} ({elapsed:.0f} s)")
        return 1
    report(f"PASS {len(indices)} patterns, " + ", ".join(name for name, _ in outcomes) + f" ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
