#!/usr/bin/env python3
# Scan chain map from the netlist and the routed DEF

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time
import zlib

from build_paths import source_name

LIBRARY_GROUPS = ("INVBUF", "SEQ", "SIMPLE")
LIBRARY_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_CORNER = "SS"
CELL_VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Only these cells can sit on a chain, and each is checked against its Liberty function
CHAIN_CELLS = re.compile(r"(BUF|HB|INV|CKINV|SDF|AND2)")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_MODE = "scan_mode"


def report(message):
    print(f"chain_map: {message}", flush=True)


def quiet(message):
    pass


def read_file(path, label):
    if not path or not os.path.isfile(path):
        raise ValueError(f"{label} {path} not found")
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise ValueError(f"cannot read {label} {path}: {error}")
    if not data.strip():
        raise ValueError(f"{label} {path} is empty")
    try:
        text = data.decode("ascii")
    except UnicodeDecodeError as error:
        raise ValueError(f"{label} {path} is not ASCII: {error}")
    return text, hashlib.sha256(data).hexdigest()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot parse Liberty function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2) == "1"))
        else:
            tokens.append(("symbol", match.group(3)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # Adjacent operands without an operator are an AND in Liberty
    def conjunction():
        terms = [exclusive()]
        while True:
            if peek() in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (peek()[0] in ("name", "constant") or peek() in (("symbol", "!"), ("symbol", "("))):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [factor()]
        while peek() == ("symbol", "^"):
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def factor():
        kind, value = take()
        if (kind, value) == ("symbol", "!"):
            node = ("not", factor())
        elif (kind, value) == ("symbol", "("):
            node = disjunction()
            if take() != ("symbol", ")"):
                raise ValueError(f"unbalanced parentheses in Liberty function '{text}'")
        elif kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise ValueError(f"cannot parse Liberty function '{text}'")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise ValueError(f"cannot parse Liberty function '{text}'")
    return tree


def evaluate(node, values):
    kind, value = node
    if kind == "name":
        if value not in values:
            raise ValueError(f"Liberty function uses unknown name {value}")
        return values[value]
    if kind == "constant":
        return value
    if kind == "not":
        return not evaluate(value, values)
    results = [evaluate(term, values) for term in value]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def names_in(node):
    kind, value = node
    if kind == "name":
        return {value}
    if kind == "constant":
        return set()
    if kind == "not":
        return names_in(value)
    return set().union(*(names_in(term) for term in value))


def assignments(names):
    names = sorted(names)
    for number in range(1 << len(names)):
        yield {name: bool(number >> bit & 1) for bit, name in enumerate(names)}


# Liberty cells

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_ITEM = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"]*?)\s*;|[{}]")


class LibraryCell:
    def __init__(self, name, pins, state):
        self.name = name
        self.inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
        self.outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
        self.kind = "other"
        self.inverting = False
        self.scan_in = None
        self.output = self.outputs[0] if len(self.outputs) == 1 else None
        functions = {pin: attributes["function"] for pin, attributes in pins.items()
                     if attributes.get("direction") == "output" and "function" in attributes}
        if state:
            self.classify_flop(pins, state, functions)
        elif self.output in functions and len(self.inputs) in (1, 2):
            self.classify_gate(parse_function(functions[self.output]))

    def classify_gate(self, tree):
        if not names_in(tree) <= set(self.inputs):
            return
        table = [(values, evaluate(tree, values)) for values in assignments(self.inputs)]
        if len(self.inputs) == 1:
            pin = self.inputs[0]
            if all(result == values[pin] for values, result in table):
                self.kind = "buffer"
            elif all(result != values[pin] for values, result in table):
                self.kind, self.inverting = "buffer", True
        elif all(result == all(values.values()) for values, result in table):
            self.kind = "and"

    # Read the shift path from next_state with SE held at 1, then the output pin's function of the state
    def classify_flop(self, pins, state, functions):
        if "SE" not in self.inputs or "SI" not in self.inputs:
            return
        if len(state) != 1 or state[0]["group"] != "ff" or "next_state" not in state[0]:
            raise ValueError(f"{self.name}: expected one ff group with a next_state in the Liberty")
        variables = state[0]["variables"]
        if len(variables) != 2 or self.output is None or self.output not in functions:
            raise ValueError(f"{self.name}: scan flop needs an ff group with two state variables and one output "
                             f"with a function")
        next_state = parse_function(state[0]["next_state"])
        output = parse_function(functions[self.output])
        others = names_in(next_state) - {"SE", "SI"}
        if not others <= set(self.inputs) or not names_in(output) <= set(variables) | set(self.inputs):
            raise ValueError(f"{self.name}: next_state or {self.output} function uses an unknown name")
        inversions = set()
        for values in assignments(others | {"SI"}):
            values["SE"] = True
            stored = evaluate(next_state, values)
            values[variables[0]] = stored
            values[variables[1]] = not stored
            inversions.add(evaluate(output, values) != values["SI"])
        if len(inversions) != 1:
            raise ValueError(f"{self.name}: with SE = 1 the output does not follow SI alone")
        self.kind = "flop"
        self.scan_in = "SI"
        self.inverting = inversions.pop()


def parse_liberty_cell(name, text, start, path):
    pins = {}
    state = []
    groups = []
    for match in LIBERTY_ITEM.finditer(text, start):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            if not groups and kind == "pin":
                pins[argument] = {}
            elif not groups and kind in ("ff", "latch", "statetable"):
                variables = [part.strip().strip('"') for part in argument.split(",")]
                state.append({"group": kind, "variables": variables})
            groups.append((kind, argument))
        elif match.group(3):
            if len(groups) != 1:
                continue
            kind, argument = groups[0]
            value = match.group(4).strip().strip('"')
            if kind == "pin":
                pins[argument][match.group(3)] = value
            elif kind in ("ff", "latch", "statetable"):
                state[-1][match.group(3)] = value
        elif match.group() == "{":
            groups.append(("?", ""))
        elif not groups:
            return LibraryCell(name, pins, state)
        else:
            groups.pop()
    raise ValueError(f"{path}: cell {name} is not closed")


def read_liberty_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as stream:
                return stream.read()
        with open(path, "rt", encoding="ascii") as stream:
            return stream.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        raise ValueError(f"cannot read Liberty {path}: {error}")


def library_files(masters):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    flavours = set()
    for master in masters:
        match = CELL_VT.search(master)
        if not match:
            raise ValueError(f"cell {master} has no ASAP7 threshold suffix")
        flavours.add(LIBRARY_VT[match.group(1)])
    paths = []
    for flavour in sorted(flavours):
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{LIBRARY_CORNER}_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise ValueError(f"no Liberty file matches {pattern}")
            paths.append(found[-1])
    return paths


def read_library(masters, paths=None):
    wanted = {master for master in masters if CHAIN_CELLS.match(master)}
    cells = {}
    if not wanted:
        return cells
    for path in paths or library_files(wanted):
        text = LIBERTY_COMMENT.sub(" ", read_liberty_text(path))
        for match in LIBERTY_CELL.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_liberty_cell(name, text, match.end(), path)
    missing = sorted(wanted - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing[:5])}"
                         f"{' and others' if len(missing) > 5 else ''}")

    # Check each chain cell against the function that its name promises
    for name, cell in cells.items():
        if name.startswith("SDF"):
            matches = cell.kind == "flop"
        elif name.startswith("AND2"):
            matches = cell.kind == "and"
        else:
            matches = cell.kind == "buffer" and cell.inverting == bool(re.match(r"(INV|CKINV)", name))
        if not matches:
            raise ValueError(f"{name}: its Liberty function does not match its name")
    return cells


# Connectivity of either source

class Design:
    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.aliases = {}
        self.port_nets = {}
        self.directions = {}

    def connect(self, instance, pin, nets):
        self.pins[instance][pin] = nets
        for net in nets:
            self.nets.setdefault(net, []).append((instance, pin))

    def net_ports(self):
        ports = {}
        for port, net in self.port_nets.items():
            ports.setdefault(net, []).append(port)
        return ports


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
                           r"|([A-Za-z_][\w$]*)|(\d+)|([()\[\]{},;.:=])|(\S))", re.S)
TOKEN_KINDS = (None, "comment", "escaped", "constant", "word", "number", "symbol", "other")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class VerilogParser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = TOKEN_KINDS[match.lastindex]
            if kind == "comment":
                continue
            self.tokens.append((kind, match.group(match.lastindex), match.start(match.lastindex)))
        self.tokens.append(("end", "", len(text)))
        self.index = 0
        self.vectors = {}
        self.directions = {}
        self.uses = []
        self.assigned = []

    def fail(self, message, token=None):
        kind, value, position = token or self.tokens[self.index]
        line = line_of(self.text, position)
        content = self.text.splitlines()[line - 1].strip() if kind != "end" else "end of file"
        raise ValueError(f"{self.path} line {line}: {message} at '{value}' ({content[:100]})")

    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return token

    def name(self):
        kind, value, position = self.take()
        if kind not in ("word", "escaped"):
            self.fail("expected a name", (kind, value, position))
        return value

    def number(self):
        kind, value, position = self.take()
        if kind != "number":
            self.fail("expected a number", (kind, value, position))
        return int(value)

    def parse(self):
        design = Design("netlist")
        self.take("module")
        self.name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.name()
                if self.peek()[1] == ",":
                    self.take(",")
                elif self.peek()[1] != ")":
                    self.fail("expected ',' or ')' in the port list")
            self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if kind == "end":
                self.fail("missing endmodule")
            if value == "endmodule" and kind == "word":
                self.take()
                break
            if kind == "word" and value in DECLARATIONS:
                self.declaration(design)
            elif kind == "word" and value == "assign":
                self.assignment(design)
            elif kind in ("word", "escaped"):
                self.instance(design)
            else:
                self.fail("unexpected token")
        if self.peek()[0] != "end":
            self.fail("only one module is read, found more after endmodule")

        # Expand whole-vector references once every declaration is known
        for instance, pin, parts in self.uses:
            design.connect(instance, pin, [net for net in self.bits(parts) if net is not None])
        for target, source in self.assigned:
            targets, sources = self.bits(target), self.bits(source)
            if len(targets) != len(sources) or None in targets:
                raise ValueError(f"{self.path}: cannot read the assign of {len(sources)} bits to {len(targets)}")
            for left, right in zip(targets, sources):
                if right is not None:
                    design.aliases.setdefault(right, []).append(left)
        for port, direction in self.directions.items():
            for bit in self.bits([(port, None)]):
                design.directions[bit] = direction
                design.port_nets[bit] = bit
        return design

    def declaration(self, design):
        _, keyword, _ = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            second = self.number()
            self.take("]")
            bounds = (first, second)
        while True:
            name = self.name()
            if bounds:
                self.vectors[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def reference(self):
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            parts = self.reference()
            while self.peek()[1] == ",":
                self.take(",")
                parts += self.reference()
            self.take("}")
            return parts
        if kind == "constant":
            self.take()
            return [(value, "constant")]
        name = self.name()
        if self.peek()[1] != "[":
            return [(name, None)]
        self.take("[")
        first = self.number()
        second = first
        if self.peek()[1] == ":":
            self.take(":")
            second = self.number()
        self.take("]")
        return [(name, (first, second))]

    # Name each bit as 'bus[3]', and keep the backslash on escaped names so that they never meet a bus bit
    def bits(self, parts):
        nets = []
        for name, select in parts:
            if select == "constant":
                nets.append(None)
                continue
            bounds = select or self.vectors.get(name)
            if bounds is None:
                nets.append(name)
                continue
            first, second = bounds
            step = -1 if first > second else 1
            nets += [f"{name}[{bit}]" for bit in range(first, second + step, step)]
        return nets

    def assignment(self, design):
        self.take("assign")
        target = self.reference()
        self.take("=")
        source = self.reference()
        self.take(";")
        self.assigned.append((target, source))

    def instance(self, design):
        master = self.name()
        if self.peek()[1] == "#":
            self.fail("parameters on an instance are not read")
        name = self.name()
        name = name[1:] if name.startswith("\\") else name
        if name in design.masters:
            self.fail(f"instance {name} appears twice")
        design.masters[name] = master
        design.pins[name] = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            parts = self.reference() if self.peek()[1] != ")" else []
            self.take(")")
            self.uses.append((name, pin, parts))
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail("expected ',' or ')' after a pin")
        self.take(")")
        self.take(";")


def read_netlist(text, path):
    return VerilogParser(text, path).parse()


def netlist_ports(netlist_path):
    text, _ = read_file(str(netlist_path), "netlist")
    return dict(read_netlist(text, str(netlist_path)).directions)


# Routed DEF

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
DEF_PLUS = re.compile(r"\s\+\s")


def def_section(text, keyword, path):
    start = re.search(rf"^{keyword}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{keyword}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no {keyword} section")
    return text[start.end():end.start()]


def def_statements(body, keyword, path):
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise ValueError(f"{path}: cannot parse {keyword} statement '{statement[:100]}'")
        yield statement[1:].strip()


def read_def(text, path):
    design = Design("DEF")
    for statement in def_statements(def_section(text, "COMPONENTS", path), "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 2:
            raise ValueError(f"{path}: cannot parse component '{statement[:100]}'")
        name = unescape(fields[0])
        if name in design.masters:
            raise ValueError(f"{path}: component {name} appears twice")
        design.masters[name] = fields[1]
        design.pins[name] = {}

    for statement in def_statements(def_section(text, "PINS", path), "PINS", path):
        fields = statement.split()
        if "DIRECTION" in fields and fields.index("DIRECTION") + 1 < len(fields):
            design.directions[unescape(fields[0])] = fields[fields.index("DIRECTION") + 1].lower()

    # Read the connections ahead of the first '+' and skip the routing
    for statement in def_statements(def_section(text, "NETS", path), "NETS", path):
        head = DEF_PLUS.split(statement, maxsplit=1)[0]
        fields = head.split(None, 1)
        net = fields[0]
        connections = fields[1] if len(fields) > 1 else ""
        if DEF_CONNECTION.sub("", connections).strip():
            raise ValueError(f"{path}: cannot parse the connections of net {net}: '{connections[:100]}'")
        for component, pin in DEF_CONNECTION.findall(connections):
            if component == "PIN":
                port = unescape(pin)
                if port in design.port_nets:
                    raise ValueError(f"{path}: port {port} is on nets {design.port_nets[port]} and {net}")
                design.port_nets[port] = net
                continue
            component = unescape(component)
            if component not in design.masters:
                raise ValueError(f"{path}: net {net} connects to {component}, which is not a component")
            if pin in design.pins[component]:
                raise ValueError(f"{path}: pin {component} {pin} is on two nets")
            design.connect(component, pin, [net])
    return design


# Chain tracing

def port_bits(design, base, direction):
    indices = {}
    for port, port_direction in design.directions.items():
        match = re.fullmatch(rf"{base}(?:\[(\d+)\])?", port)
        if match:
            if port_direction != direction:
                raise ValueError(f"{design.label}: port {port} is not an {direction}")
            indices[int(match.group(1) or 0)] = port
    return indices


class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.ports = design.net_ports()
        self.scan_outs = {port for port in design.port_nets if re.fullmatch(rf"{SCAN_OUT}(\[\d+\])?", port)}
        self.scan_mode = set()
        if SCAN_MODE in design.port_nets:
            self.scan_mode = {net for net, inverted in self.walk(design.port_nets[SCAN_MODE], False)
                              if not inverted}

    def cell(self, instance):
        return self.library.get(self.design.masters[instance])

    # Follow a net through buffers, inverters and assigns, with the inversion on the way
    def walk(self, net, inverted):
        reached = {}
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net in reached:
                if reached[net] != inverted:
                    raise ValueError(f"{self.design.label}: net {net} is reached both inverted and not")
                continue
            reached[net] = inverted
            for target in self.design.aliases.get(net, ()):
                stack.append((target, inverted))
            for instance, pin in self.design.nets.get(net, ()):
                cell = self.cell(instance)
                if cell and cell.kind == "buffer" and pin == cell.inputs[0]:
                    for output in self.design.pins[instance].get(cell.output, ()):
                        stack.append((output, inverted != cell.inverting))
        return reached.items()

    # List the scan inputs, scan_mode gates and scan outputs that a net reaches
    def ends(self, net, inverted):
        found = []
        for net, inverted in self.walk(net, inverted):
            for port in self.ports.get(net, ()):
                if port in self.scan_outs:
                    found.append(("port", port, None, inverted))
            for instance, pin in self.design.nets.get(net, ()):
                cell = self.cell(instance)
                if not cell:
                    continue
                if cell.kind == "flop" and pin == cell.scan_in:
                    found.append(("flop", instance, pin, inverted))
                elif cell.kind == "and" and pin in cell.inputs:
                    other = [name for name in cell.inputs if name != pin][0]
                    if any(net in self.scan_mode for net in self.design.pins[instance].get(other, ())):
                        found.append(("gate", instance, pin, inverted))
        return found

    def trace(self, index, scan_in, scan_out):
        label = self.design.label
        if scan_in not in self.design.port_nets:
            raise ValueError(f"{label}: port {scan_in} connects to nothing")
        members = []
        steps = []
        seen = set()
        found = self.ends(self.design.port_nets[scan_in], False)
        while True:
            where = f"after {members[-1]} (position {len(members) - 1})" if members else f"at {scan_in}"
            if len(found) > 1:
                names = ", ".join(f"{name}{'/' + pin if pin else ''}" for _, name, pin, _ in found[:4])
                raise ValueError(f"{label}: chain {index} forks {where} into {len(found)} ends: {names}")
            if not found:
                raise ValueError(f"{label}: chain {index} breaks {where}, no scan input, scan_mode gate or "
                                 f"{SCAN_OUT} port is reached")
            kind, name, pin, inverted = found[0]
            if kind != "flop":
                break
            if name in seen:
                raise ValueError(f"{label}: chain {index} loops back to {name}")
            seen.add(name)
            cell = self.cell(name)
            members.append(name)
            steps.append(inverted != cell.inverting)
            outputs = self.design.pins[name].get(cell.output, [])
            if not outputs:
                raise ValueError(f"{label}: chain {index} breaks at {name}, its {cell.output} is unconnected")
            found = self.ends(outputs[0], False)

        # Pass the scan_mode gate, then expect this chain's own scan_out
        if kind == "gate":
            gate = self.cell(name)
            outputs = self.design.pins[name].get(gate.output, [])
            ends = self.ends(outputs[0], inverted) if outputs else []
            if len(ends) != 1 or ends[0][0] != "port":
                raise ValueError(f"{label}: chain {index} gate {name} reaches {len(ends)} ends instead of "
                                 f"{scan_out} alone")
            kind, name, pin, inverted = ends[0]
        if name != scan_out:
            raise ValueError(f"{label}: chain {index} ends at {name} instead of {scan_out}")
        if not members:
            raise ValueError(f"{label}: chain {index} has no scan flops")

        cells = []
        parity = False
        for member, step in zip(members, steps):
            parity = parity != step
            cells.append({"name": member, "master": self.design.masters[member],
                          "invert_from_scan_in": parity})
        parity = inverted
        for cell, step in zip(reversed(cells), reversed(steps)):
            cell["invert_to_scan_out"] = parity
            parity = parity != step
        return cells, parity


def trace_all(design, library):
    scan_ins = port_bits(design, SCAN_IN, "input")
    scan_outs = port_bits(design, SCAN_OUT, "output")
    if not scan_ins:
        raise ValueError(f"{design.label}: no {SCAN_IN} port")
    if set(scan_ins) != set(scan_outs):
        raise ValueError(f"{design.label}: {SCAN_IN} bits {sorted(scan_ins)} and {SCAN_OUT} bits "
                         f"{sorted(scan_outs)} differ")
    tracer = Tracer(design, library)
    chains = []
    owners = {}
    for index in sorted(scan_ins):
        cells, inverting = tracer.trace(index, scan_ins[index], scan_outs[index])
        for cell in cells:
            if cell["name"] in owners:
                raise ValueError(f"{design.label}: {cell['name']} is on chains {owners[cell['name']]} and {index}")
            owners[cell["name"]] = index
        chains.append({"index": index, "scan_in": scan_ins[index], "scan_out": scan_outs[index],
                       "length": len(cells), "inverting": inverting, "cells": cells})

    # Check that every scan flop is stitched
    flops = sorted(name for name, master in design.masters.items()
                   if name not in owners and master in library and library[master].kind == "flop")
    if flops:
        raise ValueError(f"{design.label}: {len(flops)} scan flop{'s' if len(flops) > 1 else ''} on no chain, "
                         f"first {', '.join(flops[:3])}")
    return chains


def compare(netlist_chains, def_chains):
    if len(netlist_chains) != len(def_chains):
        raise ValueError(f"the netlist has {len(netlist_chains)} chains and the DEF {len(def_chains)}")
    for ours, theirs in zip(netlist_chains, def_chains):
        index = ours["index"]
        if [ours[key] for key in ("index", "scan_in", "scan_out")] != \
                [theirs[key] for key in ("index", "scan_in", "scan_out")]:
            raise ValueError(f"chain {index}: the DEF pairs {theirs['scan_in']} with {theirs['scan_out']}")
        for position in range(max(len(ours["cells"]), len(theirs["cells"]))):
            if position >= len(ours["cells"]) or position >= len(theirs["cells"]):
                raise ValueError(f"chain {index}: the netlist has {len(ours['cells'])} cells and the DEF "
                                 f"{len(theirs['cells'])}, first difference at position {position}")
            first, second = ours["cells"][position], theirs["cells"][position]
            for key in ("name", "master", "invert_from_scan_in", "invert_to_scan_out"):
                if first[key] != second[key]:
                    raise ValueError(f"chain {index}: netlist and DEF differ at position {position}, {key} "
                                     f"{first[key]} in the netlist and {second[key]} in the DEF")


def load_chains(netlist_path, def_path, liberty=None, progress=quiet):
    netlist_path, def_path = str(netlist_path), str(def_path)
    start = time.monotonic()
    netlist_text, netlist_hash = read_file(netlist_path, "netlist")
    netlist = read_netlist(netlist_text, netlist_path)
    del netlist_text
    progress(f"read {netlist_path}: {len(netlist.masters)} instances, {len(netlist.nets)} nets "
             f"({time.monotonic() - start:.1f} s)")

    start = time.monotonic()
    def_text, def_hash = read_file(def_path, "DEF")
    placed = read_def(def_text, def_path)
    del def_text
    progress(f"read {def_path}: {len(placed.masters)} components, {len(placed.nets)} nets "
             f"({time.monotonic() - start:.1f} s)")

    start = time.monotonic()
    library = read_library(set(netlist.masters.values()) | set(placed.masters.values()), liberty)
    flops = sorted(name for name, cell in library.items() if cell.kind == "flop")
    shift = ", ".join(f"{name} {'inverts' if library[name].inverting else 'keeps'}" for name in flops)
    progress(f"read Liberty for {len(library)} chain cells ({time.monotonic() - start:.1f} s), SI to output: {shift}")

    start = time.monotonic()
    chains = trace_all(netlist, library)
    progress(f"traced {len(chains)} chains in the netlist")
    def_chains = trace_all(placed, library)
    progress(f"traced {len(def_chains)} chains in the DEF ({time.monotonic() - start:.1f} s)")
    compare(chains, def_chains)
    progress("netlist and DEF chains agree")

    return {
        "generator": "scripts/chain_map.py",
        "netlist": source_name(netlist_path), "netlist_sha256": netlist_hash,
        "def": source_name(def_path), "def_sha256": def_hash,
        "shift_length": max(chain["length"] for chain in chains),
        "chains": chains,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace the scan chains in a netlist and its routed DEF.")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist, for example build/tme/eco/final.v")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same netlist")
    parser.add_argument("--json", help="chain map to write")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file to read the chain cells from (default: the kit's SS files)")
    parser.add_argument("--chains", type=int, help="expected number of chains")
    args = parser.parse_args(argv)
    start = time.monotonic()

    try:
        result = load_chains(args.netlist, args.def_path, args.liberty, report)
        if args.chains is not None and len(result["chains"]) != args.chains:
            raise ValueError(f"{len(result['chains'])} chains found, {args.chains} expected")
    except ValueError as error:
        report(f"FAIL {error}")
        return 1

    for chain in result["chains"]:
        cells = chain["cells"]
        report(f"chain {chain['index']}: {chain['length']} flops, "
               f"{'inverting' if chain['inverting'] else 'non-inverting'}, "
               f"first {cells[0]['name']}, last {cells[-1]['name']}")
    if args.json:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
            with open(args.json, "w") as stream:
                json.dump(result, stream, indent=1)
                stream.write("\n")
        except OSError as error:
            report(f"FAIL cannot write {args.json}: {error}")
            return 1
        report(f"wrote {args.json}")
    flops = sum(chain["length"] for chain in result["chains"])
    report(f"run time {time.monotonic() - start:.1f} s, shift length {result['shift_length']}")
    report(f"PASS {len(result['chains'])} chains, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
