#!/usr/bin/env python3
# Net signatures of two netlists

import argparse
import concurrent.futures
import glob
import gzip
import os
import random
import re
import sys
import time
import traceback
import zlib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIRECTORY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
CELL_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LIBRARY_VT = {"R": "_RVT_", "L": "_LVT_", "SL": "_SLVT_"}
WORKERS = 4

# Blocks of patterns at these densities of ones, so that wide ANDs and wide ORs both toggle
BLOCK_DENSITIES = ((1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16), (1, 32))

ZERO = "1'b0"
ONE = "1'b1"


class SignatureError(Exception):
    pass


def progress(message):
    print(f"net_signatures: {message}", flush=True)


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as stream:
                return stream.read()
        with open(path, "rt", encoding="ascii") as stream:
            return stream.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        raise SignatureError(f"cannot read {path}: {error}")


# Liberty groups

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_CELL = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_TYPE = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")
LIBERTY_BRACE = re.compile(r"[{}]")
LIBERTY_HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")
PIN_GROUPS = ("pin", "bus")
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def word_start(text, position):
    return position == 0 or not (text[position - 1].isalnum() or text[position - 1] == "_")


def parse_cell(text, start, path):
    cell = {"pins": {}, "state": [], "icg": False}
    groups = []
    position = start
    for brace in LIBERTY_BRACE.finditer(text, start):
        # Read attributes at cell, pin and state level only, which skips the timing tables
        if len(groups) <= 1 or brace.group() == "{":
            segment = text[position:brace.start()]
        position = brace.end()
        if len(groups) <= 1:
            for name, value in LIBERTY_ATTRIBUTE.findall(segment):
                value = value.strip().strip('"')
                if not groups:
                    if name == "clock_gating_integrated_cell":
                        cell["icg"] = True
                elif groups[0][0] in PIN_GROUPS:
                    cell["pins"][groups[0][1]][name] = value
                elif groups[0][0] in STATE_GROUPS:
                    cell["state"][-1][name] = value
        if brace.group() == "}":
            if not groups:
                return cell
            groups.pop()
            continue
        header = LIBERTY_HEADER.search(segment)
        kind, argument = (header.group(1), header.group(2).strip().strip('"')) if header else ("?", "")
        if not groups and kind in PIN_GROUPS:
            cell["pins"][argument] = {"group": kind}
        elif not groups and kind in STATE_GROUPS:
            variables = [part.strip().strip('"') for part in argument.split(",")]
            cell["state"].append({"group": kind, "variables": variables})
        groups.append((kind, argument))
    raise SignatureError(f"{path}: a cell group is not closed")


def read_liberty(path, wanted):
    text = LIBERTY_COMMENT.sub(" ", read_text(path))
    if not re.search(r"\blibrary\s*\(", text):
        raise SignatureError(f"{path}: no library group")
    if text.count("{") != text.count("}"):
        raise SignatureError(f"{path}: unbalanced braces, the file is cut off")
    types = {}
    for match in LIBERTY_TYPE.finditer(text):
        if word_start(text, match.start()):
            types[match.group(1)] = dict((name, value.strip('"'))
                                         for name, value in LIBERTY_ATTRIBUTE.findall(match.group(2)))
    cells = {}
    for match in LIBERTY_CELL.finditer(text):
        if match.group(1) in wanted and word_start(text, match.start()):
            cell = parse_cell(text, match.end(), path)
            cell["types"] = types
            cells[match.group(1)] = cell
    return cells


def read_libraries(directory, wanted):
    paths = sorted(path for path in glob.glob(os.path.join(directory, "asap7sc7p5t_*_SS_*"))
                   if "_SRAM_" not in path and "FAKE" not in path)
    if not paths:
        raise SignatureError(f"no ASAP7 SS Liberty files in {directory}")

    # Skip the threshold flavours that no cell uses
    flavours = {CELL_VT.search(name).group(1) if CELL_VT.search(name) else None for name in wanted}
    if None not in flavours:
        paths = [path for path in paths if any(LIBRARY_VT[flavour] in path for flavour in flavours)]

    progress(f"reading {counted(len(paths), 'Liberty file')} from {directory}")
    cells = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
        for found in pool.map(read_liberty, paths, [wanted] * len(paths)):
            cells.update(found)
    return cells


def read_macro(directory, name):
    path = os.path.join(directory, name + ".lib")
    cells = read_liberty(path, {name})
    if name not in cells:
        raise SignatureError(f"{path}: no cell {name}")
    cell = cells[name]
    cell["macro"] = True
    cell["bits"] = {}
    for pin, attributes in cell["pins"].items():
        if attributes["group"] != "bus":
            cell["bits"][pin] = [pin]
            continue
        bus_type = cell["types"].get(attributes.get("bus_type"))
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise SignatureError(f"{path}: bus {pin} of {name} has no type with bit_from and bit_to")
        left, right = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        step = 1 if right >= left else -1
        cell["bits"][pin] = [f"{pin}[{bit}]" for bit in range(left, right + step, step)]
    return cell


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))\s*")


def python_name(name):
    return "v_" + re.sub(r"\W", "_", name)


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise SignatureError(f"cannot parse function \"{text}\"")
        tokens.append(match.group(match.lastindex))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def join(terms, operator):
        return terms[0] if len(terms) == 1 else "(" + f" {operator} ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return join(terms, "|")

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return join(terms, "^")

    # Liberty also reads two operands side by side as AND
    def conjunction():
        terms = [factor()]
        while peek() not in (None, "+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return join(terms, "&")

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = f"(mask ^ {factor()})"
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise SignatureError(f"unbalanced parenthesis in function \"{text}\"")
            take()
        elif token == "0":
            node = "0"
        elif token == "1":
            node = "mask"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            node = python_name(token)
        else:
            raise SignatureError(f"unexpected \"{token}\" in function \"{text}\"")
        while peek() == "'":
            take()
            node = f"(mask ^ {node})"
        return node

    body = disjunction()
    if index != len(tokens):
        raise SignatureError(f"cannot parse function \"{text}\"")
    return names, body


class Functions:
    def __init__(self, mask):
        self.mask = mask
        self.compiled = {}

    # Compile a function once, to a lambda over its inputs in order of first use
    def get(self, text):
        if text not in self.compiled:
            names, body = parse_function(text)
            arguments = ", ".join(python_name(name) for name in names)
            self.compiled[text] = (names, eval(f"lambda {arguments}: {body}", {"mask": self.mask}))
        return self.compiled[text]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)", re.S)
ESCAPED, COMMENT, WORD, NUMBER = 1, 2, 3, 4
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1",
            "signed", "parameter", "localparam", "defparam", "always", "initial", "generate", "function", "task"}
CONSTANT = re.compile(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    # Bit names of an expression, most significant first
    def expand(self, parts):
        bits = []
        for part in parts:
            if len(part) == 1:
                bits.extend(part[0])
                continue
            name, left, right = part
            declared = self.ranges.get(name)
            if left is None:
                if declared is None:
                    bits.append(name)
                    continue
                left, right = declared
            elif declared is not None:
                low, high = sorted(declared)
                if not (low <= left <= high and low <= right <= high):
                    raise SignatureError(f"{self.path}: {name}[{left}:{right}] is outside "
                                         f"[{declared[0]}:{declared[1]}]")
            step = 1 if right >= left else -1
            bits.extend(f"{name}[{bit}]" for bit in range(left, right + step, step))
        return bits

    def input_bits(self):
        return [bit for port, direction in self.ports.items() if direction == "input"
                for bit in self.expand([(port, None, None)])]


class VerilogParser:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise SignatureError(f"no netlist {path}")
        self.path = path
        self.text = read_text(path)
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start())
                       for match in VERILOG_TOKEN.finditer(self.text) if match.lastindex != COMMENT]
        self.index = 0

    def where(self, position=None):
        if position is None:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise SignatureError(f"{self.where()}: the file ends inside the module, it is cut off")
        return self.tokens[self.index + offset]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SignatureError(f"{self.where()}: expected \"{expected}\", found \"{token[1]}\"")
        self.index += 1
        return token

    def identifier(self):
        kind, value, position = self.take()
        if kind not in (ESCAPED, WORD) or (kind == WORD and value in KEYWORDS):
            raise SignatureError(f"{self.where(position)}: expected a name, found \"{value}\"")
        return value

    def number(self):
        kind, value, position = self.take()
        if kind != NUMBER or not value.isdigit():
            raise SignatureError(f"{self.where(position)}: expected a number, found \"{value}\"")
        return int(value)

    # Take a comma and return False, or the closing symbol and return True
    def closes(self, closing):
        if self.peek()[1] == closing:
            self.take()
            return True
        self.take(",")
        return False

    def parse(self):
        netlist = Netlist(self.path)
        netlist.where = self.where
        self.take("module")
        self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise SignatureError(f"{self.where()}: declarations in the port list are not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, position = self.peek()
            if kind == WORD and value == "endmodule":
                self.take()
                break
            if kind == WORD and value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif kind == WORD and value == "assign":
                self.assignment(netlist)
            elif kind == ESCAPED or (kind == WORD and value not in KEYWORDS):
                self.instance(netlist)
            else:
                raise SignatureError(f"{self.where(position)}: unparsed statement starting \"{value}\"")

        if self.index != len(self.tokens):
            raise SignatureError(f"{self.where()}: text after endmodule, only one module is read")
        return netlist

    def declaration(self, netlist):
        direction = self.take()[1]
        if direction != "wire" and self.peek()[1] == "wire":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            left = self.number()
            self.take(":")
            bits = (left, self.number())
            self.take("]")
        while True:
            position = self.peek()[2]
            name = self.identifier()
            if direction == "inout":
                raise SignatureError(f"{self.where(position)}: inout port {name} is not supported")
            if bits is not None:
                if netlist.ranges.get(name, bits) != bits:
                    raise SignatureError(f"{self.where(position)}: {name} is declared with two ranges")
                netlist.ranges[name] = bits
            if direction != "wire":
                netlist.ports[name] = direction
            if self.closes(";"):
                return

    # Parts of an expression: (name, left, right) with left None for a whole net, or (constant bits,)
    def expression(self):
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == NUMBER and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            parts = []
            while True:
                parts.extend(self.expression())
                if self.closes("}"):
                    return parts
        if kind == NUMBER:
            self.take()
            return [(self.constant(value, position),)]
        name = self.identifier()
        if self.peek()[1] != "[":
            return [(name, None, None)]
        self.take("[")
        left = right = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            right = self.number()
        self.take("]")
        return [(name, left, right)]

    def constant(self, text, position):
        match = CONSTANT.fullmatch(text)
        if not match or not match.group(1):
            raise SignatureError(f"{self.where(position)}: constant {text} needs a width and no x or z bits")
        width = int(match.group(1))
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        number = int(match.group(3).replace("_", ""), radix)
        return [ONE if (number >> bit) & 1 else ZERO for bit in reversed(range(width))]

    def assignment(self, netlist):
        self.take("assign")
        while True:
            position = self.peek()[2]
            left = self.expression()
            self.take("=")
            netlist.assigns.append((left, self.expression(), position))
            if self.closes(";"):
                return

    def instance(self, netlist):
        position = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise SignatureError(f"{self.where()}: parameters of {cell} are not supported")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise SignatureError(f"{self.where()}: {name} must connect its pins by name")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((cell, name, connections, position))


# Patterns

def parse_density(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise SignatureError(f"density \"{text}\" must be a fraction such as 1/16")
    numerator, denominator = int(match.group(1)), int(match.group(2))
    if denominator < 1 or denominator & (denominator - 1) or numerator > denominator:
        raise SignatureError(f"density \"{text}\" must be at most 1, over a power of two")
    return numerator, denominator


def density_bits(generator, width, numerator, denominator):
    if numerator == 0:
        return 0
    if numerator == denominator:
        return (1 << width) - 1
    while numerator % 2 == 0:
        numerator //= 2
        denominator //= 2

    # Read the binary digits of the density from the last one, ORing a fresh word for a 1 and ANDing one for a 0
    bits = 0
    for digit in range(denominator.bit_length() - 1):
        word = generator.getrandbits(width)
        bits = (bits | word) if (numerator >> digit) & 1 else (bits & word)
    return bits


class Patterns:
    def __init__(self, count, seed, biases):
        self.count = count
        self.seed = seed
        self.mask = (1 << count) - 1
        self.biases = biases
        self.cache = {}

    # A source's pattern depends on the seed and its name alone, so both netlists draw the same one
    def source(self, key, register=None):
        if key in self.cache:
            return self.cache[key]
        generator = random.Random(f"{self.seed}/{key}")
        density = None
        if register is not None:
            density = next((value for pattern, value in self.biases if pattern.search(register)), None)
        if density is not None:
            word = density_bits(generator, self.count, *density)
        else:
            word = 0
            for block, (numerator, denominator) in enumerate(BLOCK_DENSITIES):
                start = self.count * block // len(BLOCK_DENSITIES)
                end = self.count * (block + 1) // len(BLOCK_DENSITIES)
                word |= density_bits(generator, end - start, numerator, denominator) << start
        self.cache[key] = word
        return word


# Signatures of one netlist

def strip_name(name):
    return name.lstrip("\\").rstrip()


def sequential(cell):
    return bool(cell["state"]) and not cell["icg"] and not cell.get("macro")


class Design:
    def __init__(self, netlist, label, patterns, functions):
        self.netlist = netlist
        self.path = netlist.path
        self.label = label
        self.patterns = patterns
        self.functions = functions
        self.mask = patterns.mask
        self.driver = {}
        self.values = {ZERO: 0, ONE: self.mask}
        self.gates = []
        self.registers = {}
        self.clock_gates = {}
        self.gated_clocks = {}
        self.undriven = set()

    def drive(self, net, description):
        if net in (ZERO, ONE):
            raise SignatureError(f"{self.path}: {description} drives a constant")
        if net in self.driver:
            raise SignatureError(f"{self.path}: net {net} is driven twice, by {self.driver[net]} and by {description}")
        self.driver[net] = description

    def set_source(self, net, description, value):
        self.drive(net, description)
        self.values[net] = value

    def single(self, name, pin, parts):
        bits = self.netlist.expand(parts)
        if len(bits) != 1:
            raise SignatureError(f"{self.path}: pin {pin} of {name} takes one bit, its connection has {len(bits)}")
        return bits[0]

    def input_net(self, name, cell_name, pin, connections):
        if connections.get(pin) is None:
            raise SignatureError(f"{self.path}: input {pin} of {name} ({cell_name}) is unconnected")
        return self.single(name, pin, connections[pin])

    def build(self, cells, renames, holds):
        for bit in self.netlist.input_bits():
            port = bit.split("[")[0]
            if bit in holds or port in holds:
                value = holds.get(bit, holds.get(port))
                self.set_source(bit, f"input {bit}", self.mask if value else 0)
            else:
                self.set_source(bit, f"input {bit}", self.patterns.source("port:" + bit))

        for cell_name, raw_name, connections, position in self.netlist.instances:
            name = strip_name(raw_name)
            cell = cells[cell_name]
            for pin in connections:
                if pin not in cell["pins"]:
                    raise SignatureError(f"{self.netlist.where(position)}: {cell_name} has no pin {pin} "
                                         f"(instance {name})")
            if cell.get("macro"):
                self.add_macro(name, cell, connections)
            elif cell["icg"]:
                self.add_clock_gate(name, cell_name, cell, connections)
            elif cell["state"]:
                self.add_register(renames.get(name, name), name, cell_name, cell, connections)
            else:
                self.add_gate(name, cell_name, cell, connections)

        for left, right, position in self.netlist.assigns:
            targets = self.netlist.expand(left)
            sources = self.netlist.expand(right)
            if len(targets) != len(sources):
                raise SignatureError(f"{self.netlist.where(position)}: assign of {len(sources)} bits "
                                     f"to {len(targets)}")
            for target, source in zip(targets, sources):
                self.drive(target, f"assign from {source}")
                self.gates.append((target, lambda value: value, [source]))

    def add_macro(self, name, cell, connections):
        for pin, parts in connections.items():
            if cell["pins"][pin].get("direction") != "output" or parts is None:
                continue
            bits = self.netlist.expand(parts)
            if len(bits) != len(cell["bits"][pin]):
                raise SignatureError(f"{self.path}: pin {pin} of {name} has {len(cell['bits'][pin])} bits, "
                                     f"its connection has {len(bits)}")
            for net, pin_bit in zip(bits, cell["bits"][pin]):
                source = f"{name}.{pin_bit}"
                self.set_source(net, f"memory output {source}", self.patterns.source("memory:" + source))

    def add_clock_gate(self, name, cell_name, cell, connections):
        clock = None
        enables = []
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") == "output":
                if connections.get(pin) is not None:
                    net = self.single(name, pin, connections[pin])
                    # Gated clocks are told apart by pattern only, so each netlist draws its own
                    self.set_source(net, f"clock gate {name}", self.patterns.source(f"gate:{self.label}:{name}"))
                    self.gated_clocks[net] = name
            elif attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                enables.append(self.input_net(name, cell_name, pin, connections))
            elif attributes.get("clock_gate_clock_pin") == "true":
                clock = self.input_net(name, cell_name, pin, connections)
        if clock is None or not enables:
            raise SignatureError(f"{self.path}: {cell_name} has no clock or enable pin")
        self.clock_gates[name] = (clock, enables)

    def add_register(self, name, instance, cell_name, cell, connections):
        state = cell["state"][0]
        if len(cell["state"]) != 1 or state["group"] not in ("ff", "latch"):
            raise SignatureError(f"{self.path}: state groups of {cell_name} are not read")
        if name in self.registers:
            raise SignatureError(f"{self.path}: two registers named {name}")
        variable, complement = (state["variables"] + [None])[:2]

        # Relate the state variable to the register's value, which is what Q shows
        stored_true = None
        outputs = []
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") != "output":
                continue
            if pin not in ("Q", "QN") or attributes.get("function") not in (variable, complement):
                raise SignatureError(f"{self.path}: output {pin} of {cell_name} is not Q or QN of its state")
            inverted = pin == "QN"
            stored_true = (attributes["function"] == variable) != inverted
            outputs.append((pin, inverted))
        if stored_true is None:
            raise SignatureError(f"{self.path}: {cell_name} has no Q or QN output")

        value = self.patterns.source("register:" + name, name)
        for pin, inverted in outputs:
            if connections.get(pin) is not None:
                net = self.single(instance, pin, connections[pin])
                self.set_source(net, f"{instance} pin {pin}", (self.mask ^ value) if inverted else value)

        next_state = state.get("next_state" if state["group"] == "ff" else "data_in")
        clock = state.get("clocked_on" if state["group"] == "ff" else "enable")
        if not next_state or not clock or clock not in cell["pins"]:
            raise SignatureError(f"{self.path}: {cell_name} has no next state, or a clock that is not a pin")
        names, code = self.functions.get(next_state)
        self.registers[name] = {
            "instance": instance, "code": code, "invert": not stored_true,
            "inputs": [self.input_net(instance, cell_name, pin, connections) for pin in names],
            "clock": self.input_net(instance, cell_name, clock, connections)}

    def add_gate(self, name, cell_name, cell, connections):
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") != "output" or connections.get(pin) is None:
                continue
            if "function" not in attributes:
                raise SignatureError(f"{self.path}: output {pin} of {cell_name} has no function")
            net = self.single(name, pin, connections[pin])
            names, code = self.functions.get(attributes["function"])
            inputs = [self.input_net(name, cell_name, used, connections) for used in names]
            self.drive(net, f"{name} pin {pin}")
            self.gates.append((net, code, inputs))

    def evaluate(self):
        values = self.values
        read = set()
        for _, _, inputs in self.gates:
            read.update(inputs)
        for register in self.registers.values():
            read.update(register["inputs"])
            read.add(register["clock"])
        for clock, enables in self.clock_gates.values():
            read.add(clock)
            read.update(enables)

        # Undriven nets get patterns that the other netlist never shares, so they cannot hide a difference
        self.undriven = {net for net in read if net not in values and net not in self.driver}
        for net in self.undriven:
            values[net] = self.patterns.source(f"undriven:{self.label}:{net}")

        # Evaluate gates in order of their inputs
        readers = {}
        waiting = []
        for index, (_, _, inputs) in enumerate(self.gates):
            pending = [net for net in set(inputs) if net not in values]
            for net in pending:
                readers.setdefault(net, []).append(index)
            waiting.append(len(pending))
        ready = [index for index, count in enumerate(waiting) if count == 0]
        done = 0
        while ready:
            net, code, inputs = self.gates[ready.pop()]
            values[net] = code(*[values[source] for source in inputs])
            done += 1
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if done != len(self.gates):
            stuck = sorted(self.gates[index][0] for index, count in enumerate(waiting) if count)
            raise SignatureError(f"{self.path}: combinational loop through {len(stuck)} nets, "
                                 f"such as {', '.join(stuck[:5])}")

        for register in self.registers.values():
            value = register["code"](*[values[source] for source in register["inputs"]])
            register["next"] = (self.mask ^ value) if register["invert"] else value
        self.trace_clocks()

    # Find each register's clock root and enable from the pattern on its clock pin
    def trace_clocks(self):
        roots = {}
        for bit in self.netlist.input_bits():
            roots.setdefault(self.values[bit], ("port", bit, ""))
            roots.setdefault(self.mask ^ self.values[bit], ("port", bit, "!"))
        for net, name in self.gated_clocks.items():
            roots[self.values[net]] = ("gate", name, "")
            roots[self.mask ^ self.values[net]] = ("gate", name, "!")
        traced = {}

        def clock_of(net, depth):
            value = self.values[net]
            if value not in traced:
                root = roots.get(value)
                if value in (0, self.mask):
                    traced[value] = ("constant", 0)
                elif root is None or depth > len(self.clock_gates):
                    traced[value] = ("untraced", None)
                elif root[0] == "port":
                    traced[value] = (root[2] + root[1], self.mask)
                else:
                    clock, enables = self.clock_gates[root[1]]
                    parent, enabled = clock_of(clock, depth + 1)
                    own = 0
                    for source in enables:
                        own |= self.values[source]
                    traced[value] = (root[2] + parent, None if enabled is None else enabled & own)
            return traced[value]

        for register in self.registers.values():
            register["root"], register["enable"] = clock_of(register["clock"], 0)


# Reports

def ones(value):
    return bin(value).count("1")


def compare(first, second, patterns, watches):
    count = patterns.count
    both = sorted(set(first.registers) & set(second.registers))
    first_only = sorted(set(first.registers) - set(second.registers))
    second_only = sorted(set(second.registers) - set(first.registers))
    progress(f"comparing {counted(len(both), 'register')}")
    different = [name for name in both if first.registers[name]["next"] != second.registers[name]["next"]]
    clocks_different = [name for name in both
                        if first.registers[name]["enable"] is None or second.registers[name]["enable"] is None
                        or (first.registers[name]["root"], first.registers[name]["enable"])
                        != (second.registers[name]["root"], second.registers[name]["enable"])]

    print(f"registers: {len(first.registers)} in the first netlist, {len(second.registers)} in the second, "
          f"{len(both)} in both")
    print(f"next state: {len(both) - len(different)} equal, {len(different)} different")
    for name in different:
        old, new = first.registers[name]["next"], second.registers[name]["next"]
        print(f"  differs {name}: D is 1 in {ones(old)} (first) and {ones(new)} (second) of {count} patterns, "
              f"unequal in {ones(old ^ new)}")
    print(f"clock enable: {len(both) - len(clocks_different)} equal, {len(clocks_different)} different")
    for name in clocks_different:
        described = []
        for register in (first.registers[name], second.registers[name]):
            if register["enable"] is None:
                described.append("untraced")
            else:
                described.append(f"{register['root']} enabled in {ones(register['enable'])}")
        print(f"  differs {name}: {described[0]} (first), {described[1]} (second) of {count} patterns")
    print(f"second only: {counted(len(second_only), 'register')} without a partner")
    for name in second_only:
        print(f"  {name}")
    print(f"first only: {counted(len(first_only), 'register')}, not compared")
    for name in first_only:
        print(f"  {name}")

    for pattern in watches:
        for name in [name for name in sorted(second.registers) if pattern.search(name)]:
            new = ones(second.registers[name]["next"])
            old = ones(first.registers[name]["next"]) if name in first.registers else "no partner"
            print(f"watch {name}: D is 1 in {old} (first) and {new} (second) of {count} patterns")

    failures = []
    if different:
        failures.append(f"{counted(len(different), 'register')} with a different next state")
    if clocks_different:
        failures.append(f"{counted(len(clocks_different), 'register')} with a different clock enable")
    if second_only:
        failures.append(f"{counted(len(second_only), 'register')} of the second netlist without a partner")
    return failures


def find(first, second, nets, patterns):
    by_value = {}
    for net, value in first.values.items():
        if net not in (ZERO, ONE):
            by_value.setdefault(value, []).append(net)
    for wanted in nets:
        if strip_name(wanted) not in second.values:
            raise SignatureError(f"--find {wanted}: no such net in {second.path}")
    failures = []
    for net in map(strip_name, nets):
        value = second.values[net]
        equal = sorted(by_value.get(value, []))
        inverted = sorted(by_value.get(patterns.mask ^ value, []))
        print(f"find {net}: 1 in {ones(value)} of {patterns.count} patterns")
        print(f"  equal: {' '.join(equal) if equal else 'none'}")
        print(f"  complement: {' '.join(inverted) if inverted else 'none'}")
        if not equal and not inverted:
            failures.append(f"no net of the first netlist matches {net}")
    return failures


def regular_expression(text, option):
    try:
        return re.compile(text)
    except re.error as error:
        raise SignatureError(f"{option} {text}: {error}")


def name_value(text, option, last=False):
    if "=" not in text:
        raise SignatureError(f"{option} {text}: expected NAME=VALUE")
    name, value = text.rsplit("=", 1) if last else text.split("=", 1)
    return name.strip(), value.strip()


def main(argv):
    parser = argparse.ArgumentParser(description="Match the nets and registers of two flat netlists by "
                                                 "random-pattern signatures.")
    parser.add_argument("first", help="first netlist, such as the routed netlist of a release")
    parser.add_argument("second", help="second netlist, such as the synthesis of new RTL")
    parser.add_argument("--compare", action="store_true",
                        help="compare the next state and clock enable of every register in both netlists")
    parser.add_argument("--find", action="append", default=[], metavar="NET",
                        help="list the nets of the first netlist equal to a net of the second, or its complement")
    parser.add_argument("--patterns", type=int, default=8192, help="number of patterns (default 8192)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns (default 1)")
    parser.add_argument("--bias", action="append", default=[], metavar="REGEX=DENSITY",
                        help="draw registers whose name matches REGEX at a density of ones such as 1/16")
    parser.add_argument("--hold", action="append", default=None, metavar="PORT=VALUE",
                        help="hold an input port at 0 or 1 (default scan_en=0)")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="name register OLD of the first netlist as register NEW of the second")
    parser.add_argument("--watch", action="append", default=[], metavar="REGEX",
                        help="print how often the next state of the matching registers is 1")
    parser.add_argument("--libraries", default=LIBRARY_DIRECTORY, help="directory of the ASAP7 Liberty files")
    arguments = parser.parse_args(argv)
    started = time.time()

    # Options
    if not arguments.compare and not arguments.find:
        raise SignatureError("nothing to do, give --compare or --find")
    if arguments.patterns < len(BLOCK_DENSITIES):
        raise SignatureError(f"--patterns must be at least {len(BLOCK_DENSITIES)}")
    holds = {}
    for text in arguments.hold if arguments.hold is not None else ["scan_en=0"]:
        port, value = name_value(text, "--hold")
        if value not in ("0", "1"):
            raise SignatureError(f"--hold {text}: the value must be 0 or 1")
        holds[port] = int(value)
    renames = dict(name_value(text, "--rename") for text in arguments.rename)
    biases = []
    for text in arguments.bias:
        expression, density = name_value(text, "--bias", last=True)
        biases.append((regular_expression(expression, "--bias"), parse_density(density)))
    watches = [regular_expression(expression, "--watch") for expression in arguments.watch]
    if watches and not arguments.compare:
        raise SignatureError("--watch reports on --compare, give both")

    # Netlists and cells
    netlists = []
    for path in (arguments.first, arguments.second):
        progress(f"reading {path}")
        netlists.append(VerilogParser(path).parse())
    used = {cell for netlist in netlists for cell, _, _, _ in netlist.instances}
    cells = read_libraries(arguments.libraries, used - set(MACROS))
    for macro in sorted(used & set(MACROS)):
        cells[macro] = read_macro(arguments.libraries, macro)
    for netlist in netlists:
        for cell, name, _, position in netlist.instances:
            if cell not in cells:
                raise SignatureError(f"{netlist.where(position)}: no Liberty cell {cell} for {strip_name(name)}")

    # Check the options against the netlists
    registers = [{strip_name(name) for cell, name, _, _ in netlist.instances if sequential(cells[cell])}
                 for netlist in netlists]
    for old, new in renames.items():
        if old not in registers[0]:
            raise SignatureError(f"--rename {old}={new}: {old} is not a register of {arguments.first}")
        if new in registers[0]:
            raise SignatureError(f"--rename {old}={new}: {new} is already a register of {arguments.first}")
        if new not in registers[1]:
            raise SignatureError(f"--rename {old}={new}: {new} is not a register of {arguments.second}")
    for option, expression in [("--bias", bias) for bias, _ in biases] + [("--watch", watch) for watch in watches]:
        if not any(expression.search(name) for name in registers[1]):
            raise SignatureError(f"{option} {expression.pattern} matches no register of {arguments.second}")
    for port in holds:
        if not any(port in netlist.input_bits() or netlist.ports.get(port) == "input" for netlist in netlists):
            raise SignatureError(f"--hold {port}: no such input port")

    # Signatures
    patterns = Patterns(arguments.patterns, arguments.seed, biases)
    functions = Functions(patterns.mask)
    designs = []
    for label, netlist in zip(("first", "second"), netlists):
        progress(f"evaluating {arguments.patterns} patterns on {netlist.path}")
        design = Design(netlist, label, patterns, functions)
        design.build(cells, renames if label == "first" else {}, holds)
        design.evaluate()
        progress(f"{counted(len(netlist.instances), 'instance')}, {counted(len(design.gates), 'gate output')}, "
                 f"{counted(len(design.registers), 'register')}, {counted(len(design.clock_gates), 'clock gate')}")
        if design.undriven:
            progress(f"warning: {counted(len(design.undriven), 'undriven net')} read, such as "
                     f"{', '.join(sorted(design.undriven)[:5])}")
        designs.append(design)

    failures = []
    if arguments.compare:
        failures += compare(designs[0], designs[1], patterns, watches)
    if arguments.find:
        failures += find(designs[0], designs[1], arguments.find, patterns)

    elapsed = time.time() - started
    if failures:
        progress(f"FAIL {', '.join(failures)} ({elapsed:.1f} s)")
        return 1
    progress(f"PASS ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except SignatureError as error:
        print(f"net_signatures: error: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
    # Exit 1 means that the netlists differ, so a crash must not end with it
    except Exception:
        traceback.print_exc()
        sys.exit(2)
