#!/usr/bin/env python3
# Hold buffer count

import argparse
import bisect
import collections
import concurrent.futures
import glob
import gzip
import json
import os
import re
import sys
import zlib

MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")
LIBRARY_VTS = ("RVT", "LVT", "SLVT")
SEARCH_LIMIT = 5000
TOP_DRIVERS = 10

KIND_ORDER = ("scan SI", "functional D", "scan enable", "memory input", "clock-gate enable", "output port",
              "clock pin", "other flop pin")
LAUNCH_ORDER = ("flop", "port", "memory", "clock gate", "constant", "undriven")

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
PORT_DIRECTIONS = {"input", "output", "inout"}

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^(){}]*)\)\s*\{"
    r"|(\{)|(\})"
    r"|(?<![\w])(direction|clock|clock_gating_integrated_cell|bus_type|bit_from|bit_to)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;"
)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
PIN_GROUPS = {"pin", "bus", "bundle"}
STATE_GROUPS = {"ff", "ff_bank", "latch", "latch_bank"}


class CheckError(Exception):
    pass


def report(message):
    print(f"hold_buffers: {message}", flush=True)


# Liberty pin directions
def read_library(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as stream:
                text = stream.read()
        else:
            with open(path, "rt", encoding="ascii") as stream:
                text = stream.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        return path, None, f"cannot read {path}: {error}"

    text = LIBERTY_COMMENT.sub(" ", text)
    stack = []
    types = {}
    cells = {}
    cell = None
    pin_names = None
    type_name = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, bare_open, close, attribute, value = match.groups()
        if group or bare_open:
            group = group or "?"
            name = (arguments or "").strip().strip('"')
            depth = len(stack)
            if group == "cell" and depth == 1:
                cell = {"pins": {}, "sequential": False, "icg": False, "memory": False}
                cells[name] = cell
            elif group == "type" and depth in (1, 2):
                type_name = name
                types[name] = {}
            elif cell is not None and depth == 2 and group in PIN_GROUPS:
                pin_names = [pin.strip().strip('"') for pin in name.split(",")]
                for pin in pin_names:
                    cell["pins"][pin] = {"bus": group == "bus"}
            elif cell is not None and depth == 2 and group in STATE_GROUPS:
                cell["sequential"] = True
            elif cell is not None and depth == 2 and group == "memory":
                cell["memory"] = True
            stack.append(group)
        elif close:
            if not stack:
                return path, None, f"{path}: unbalanced '}}' at offset {match.start()}"
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in PIN_GROUPS and len(stack) == 2:
                pin_names = None
            elif group == "type":
                type_name = None
        elif attribute:
            value = value.strip().strip('"')
            if type_name is not None and stack and stack[-1] == "type":
                types[type_name][attribute] = value
            elif attribute == "clock_gating_integrated_cell" and cell is not None and len(stack) == 2:
                cell["icg"] = True
            elif pin_names and len(stack) == 3 and stack[-1] in PIN_GROUPS:
                for pin in pin_names:
                    cell["pins"][pin][attribute] = value
    if stack:
        return path, None, f"{path}: cut off inside {' > '.join(stack)}"
    if not cells:
        return path, None, f"{path}: defines no cell"

    # Resolve bus widths from the type groups
    for name, cell in cells.items():
        for pin, attributes in cell["pins"].items():
            if not attributes["bus"]:
                continue
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                return path, None, f"{path}: bus {pin} of {name} has no usable bus_type"
            attributes["range"] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
    return path, cells, None


def default_libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = []
    for vt in LIBRARY_VTS:
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        paths += sorted(path for path in found if "_FAKE" not in path)
    paths += [os.path.join(folder, name) for name in MACRO_LIBRARIES]
    return paths


def read_libraries(paths):
    if not paths:
        raise CheckError("no Liberty file given")
    cells = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
        for path, library, error in pool.map(read_library, paths):
            if error:
                raise CheckError(error)
            report(f"  {os.path.basename(path)}: {len(library)} cells")
            cells.update(library)
    if not cells:
        raise CheckError("the Liberty files define no cell")

    # Sort every cell into a kind
    for name, cell in cells.items():
        pins = cell["pins"]
        cell["inputs"] = {pin for pin, item in pins.items() if item.get("direction") in ("input", "inout")}
        cell["outputs"] = {pin for pin, item in pins.items() if item.get("direction") in ("output", "inout")}
        cell["clocks"] = {pin for pin, item in pins.items() if item.get("clock") == "true"}
        if cell["memory"]:
            cell["kind"] = "memory"
        elif cell["icg"]:
            cell["kind"] = "clock gate"
        elif cell["sequential"]:
            cell["kind"] = "flop"
        elif cell["outputs"] and not cell["inputs"]:
            cell["kind"] = "tie"
        else:
            cell["kind"] = "logic"
    return cells


# Verilog netlist
class Tokens:
    def __init__(self, path):
        try:
            with open(path, encoding="ascii", errors="strict") as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        if not text.strip():
            raise CheckError(f"{path} is empty")

        # Blank out comments and attributes, keeping the line breaks for the messages
        def blank(match):
            return re.sub(r"[^\n]", " ", match.group(0))

        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", blank, text, flags=re.S)
        text = re.sub(r"^[ \t]*`[^\n]*", blank, text, flags=re.M)
        self.path = path
        self.line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
        matches = list(VERILOG_TOKEN.finditer(text))
        self.items = [match.group(0) for match in matches]
        self.offsets = [match.start() for match in matches]
        self.position = 0

    def line(self, position=None):
        position = self.position if position is None else position
        if position >= len(self.offsets):
            return len(self.line_starts)
        return bisect.bisect_right(self.line_starts, self.offsets[position])

    def fail(self, message, position=None):
        raise CheckError(f"{self.path}:{self.line(position)}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("netlist is cut off")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token


class Netlist:
    def __init__(self, path, cells):
        self.tokens = Tokens(path)
        self.cells = cells
        self.ranges = {}
        self.port_direction = {}
        self.instance_names = []
        self.instance_cells = []
        self.connections = []
        self.aliases = []
        self.parse()
        self.connect()

    def parse(self):
        tokens = self.tokens
        if tokens.peek() != "module":
            tokens.fail(f"expected 'module', found '{tokens.peek()}'")
        tokens.take()
        self.module = tokens.take()
        while tokens.take() != ";":
            pass

        while True:
            token = tokens.peek()
            if token is None:
                tokens.fail(f"module {self.module} has no 'endmodule'")
            if token == "endmodule":
                tokens.take()
                break
            start = tokens.position
            if token in PORT_DIRECTIONS or token == "wire":
                self.parse_declaration()
            elif token == "assign":
                self.parse_assign()
            elif IDENTIFIER.match(token) and token != "module":
                self.parse_instance()
            else:
                tokens.fail(f"cannot parse '{token}'", start)
        if tokens.peek() is not None:
            tokens.fail(f"'{tokens.peek()}' after endmodule (one flat module expected)")
        if not self.instance_names:
            raise CheckError(f"{tokens.path}: module {self.module} holds no instance")

    def parse_declaration(self):
        tokens = self.tokens
        direction = tokens.take()
        while tokens.peek() in ("wire", "logic", "reg", "signed"):
            tokens.take()
        bits = None
        if tokens.peek() == "[":
            tokens.take()
            high = self.number()
            tokens.take(":")
            low = self.number()
            tokens.take("]")
            bits = (high, low)
        while True:
            name = tokens.take()
            if not IDENTIFIER.match(name):
                tokens.fail(f"expected a name in the declaration, found '{name}'")
            name = name.lstrip("\\")
            if bits:
                self.ranges[name] = bits
            if direction in PORT_DIRECTIONS:
                for bit in self.expand_name(name):
                    self.port_direction[bit] = direction
            separator = tokens.take()
            if separator == ";":
                return
            if separator != ",":
                tokens.fail(f"expected ',' or ';' in the declaration, found '{separator}'")

    def parse_assign(self):
        tokens = self.tokens
        start = tokens.position
        tokens.take("assign")
        target = self.expression()
        tokens.take("=")
        source = self.expression()
        tokens.take(";")
        if len(target) != len(source):
            tokens.fail(f"assign of {len(source)} bits to {len(target)} bits", start)
        self.aliases += list(zip(target, source))

    def parse_instance(self):
        tokens = self.tokens
        start = tokens.position
        cell = tokens.take()
        if tokens.peek() == "#":
            tokens.fail(f"parameters on instance of {cell}: a flat netlist of library cells is expected")
        name = tokens.take()
        if not IDENTIFIER.match(name) or tokens.peek() != "(":
            tokens.fail(f"cannot parse the statement that starts with '{cell} {name}'", start)
        name = name.lstrip("\\")
        if cell not in self.cells:
            tokens.fail(f"cell {cell} of {name} is defined by no Liberty file", start)
        library_pins = self.cells[cell]["pins"]
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            if tokens.peek() is None:
                tokens.fail(f"netlist is cut off inside instance {name}")
            if tokens.peek() != ".":
                tokens.fail(f"instance {name}: only named pin connections are read")
            tokens.take(".")
            pin = tokens.take()
            if pin not in library_pins:
                tokens.fail(f"instance {name}: cell {cell} has no pin {pin}")
            tokens.take("(")
            nets = [] if tokens.peek() == ")" else self.expression()
            tokens.take(")")
            attributes = library_pins[pin]
            if attributes["bus"]:
                high, low = attributes["range"]
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                if nets and len(nets) != len(indices):
                    tokens.fail(f"instance {name}: bus {pin} takes {len(indices)} bits, given {len(nets)}")
                for index, net in zip(indices, nets):
                    pins[f"{pin}[{index}]"] = net
            elif len(nets) > 1:
                tokens.fail(f"instance {name}: pin {pin} given {len(nets)} bits")
            elif nets:
                pins[pin] = nets[0]
            if tokens.peek() == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        self.instance_names.append(name)
        self.instance_cells.append(cell)
        self.connections.append(pins)

    def number(self):
        token = self.tokens.take()
        if not token.isdigit():
            self.tokens.fail(f"expected a number, found '{token}'")
        return int(token)

    def expand_name(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Expand one connection into bit nets, most significant first
    def expression(self):
        tokens = self.tokens
        token = tokens.take()
        if token == "{":
            bits = self.expression()
            while tokens.peek() == ",":
                tokens.take()
                bits += self.expression()
            tokens.take("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            return constant_bits(tokens, constant)
        if not IDENTIFIER.match(token):
            tokens.fail(f"cannot parse connection '{token}'")
        name = token.lstrip("\\")
        if tokens.peek() != "[":
            return self.expand_name(name)
        tokens.take("[")
        high = self.number()
        low = high
        if tokens.peek() == ":":
            tokens.take()
            low = self.number()
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Build drivers and loads, merging the nets joined by assign
    def connect(self):
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for target, source in self.aliases:
            target_root, source_root = find(target), find(source)
            if target_root != source_root:
                # Keep the port name as the net name, so that ports read naturally
                if source_root in self.port_direction:
                    parent[target_root] = source_root
                else:
                    parent[source_root] = target_root

        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port, direction in self.port_direction.items():
            net = find(port)
            if direction in ("input", "inout"):
                self.drivers[net].append(("port", port))
            if direction in ("output", "inout"):
                self.loads[net].append(("port", port))

        for index, pins in enumerate(self.connections):
            cell = self.cells[self.instance_cells[index]]
            for pin, net in pins.items():
                net = find(net)
                pins[pin] = net
                base = pin.split("[", 1)[0]
                direction = cell["pins"][base].get("direction")
                if CONSTANT.match(net):
                    if direction == "output":
                        raise CheckError(f"output {pin} of {self.instance_names[index]} is tied to a constant")
                    self.drivers.setdefault(net, [("constant", net)])
                if direction in ("output", "inout"):
                    self.drivers[net].append(("pin", index, pin))
                if direction in ("input", "inout"):
                    self.loads[net].append(("pin", index, pin))
                if direction not in ("input", "output", "inout"):
                    raise CheckError(f"pin {base} of {self.instance_names[index]} has no usable direction")

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = [driver[1] if driver[0] != "pin" else f"{self.instance_names[driver[1]]}/{driver[2]}"
                         for driver in drivers[:3]]
                raise CheckError(f"net {net} has {len(drivers)} drivers: {', '.join(names)}")

    def kind(self, index):
        return self.cells[self.instance_cells[index]]["kind"]

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def output_nets(self, index):
        outputs = self.cells[self.instance_cells[index]]["outputs"]
        return [net for pin, net in self.connections[index].items() if pin.split("[", 1)[0] in outputs]

    def input_nets(self, index):
        inputs = self.cells[self.instance_cells[index]]["inputs"]
        return [net for pin, net in self.connections[index].items() if pin.split("[", 1)[0] in inputs]

    def clock_net(self, index):
        clocks = self.cells[self.instance_cells[index]]["clocks"]
        for pin, net in self.connections[index].items():
            if pin in clocks:
                return net
        return None


def constant_bits(tokens, match):
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if bits_per_digit is None:
        value = int(digits)
        width = int(width) if width else 32
        bits = [str((value >> shift) & 1) for shift in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
        width = int(width) if width else len(bits)
        bits = (["0"] * width + bits)[-width:]
    if not bits:
        tokens.fail(f"empty constant '{match.group(0)}'")
    return [f"1'b{bit}" for bit in bits]


def port_group(port):
    return port.split("[", 1)[0]


def class_name(kinds, order):
    if not kinds:
        return "none"
    return " + ".join(sorted(kinds, key=lambda kind: order.index(kind) if kind in order else len(order)))


# Hold chains
def find_chains(netlist, pattern):
    holds = [index for index, name in enumerate(netlist.instance_names) if pattern.search(name)]
    if not holds:
        raise CheckError("no hold buffers: is this a routed netlist?")

    input_net = {}
    output_net = {}
    for index in holds:
        name = netlist.instance_names[index]
        cell_name = netlist.instance_cells[index]
        cell = netlist.cells[cell_name]
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1 or cell["kind"] != "logic":
            raise CheckError(f"hold instance {name} ({cell_name}) is not a one-input one-output cell")
        (input_pin,), (output_pin,) = cell["inputs"], cell["outputs"]
        pins = netlist.connections[index]
        if input_pin not in pins or output_pin not in pins:
            raise CheckError(f"hold buffer {name} has an unconnected pin")
        input_net[index] = pins[input_pin]
        output_net[index] = pins[output_pin]
        if not netlist.loads.get(pins[output_pin]):
            raise CheckError(f"hold buffer {name} drives nothing (net {pins[output_pin]})")

    # Join the buffers output to input and start a chain at every buffer not fed by another
    hold_set = set(holds)
    chains = []
    for index in holds:
        driver = netlist.driver(input_net[index])
        if driver and driver[0] == "pin" and driver[1] in hold_set:
            continue
        members = []
        stack = [index]
        while stack:
            member = stack.pop()
            members.append(member)
            for load in netlist.loads[output_net[member]]:
                if load[0] == "pin" and load[1] in hold_set:
                    stack.append(load[1])
        chains.append({"root": input_net[index], "first": index, "members": members})

    chained = sum(len(chain["members"]) for chain in chains)
    if chained != len(holds):
        raise CheckError(f"{len(holds) - chained} hold buffers sit on loops of hold buffers")
    return holds, output_net, chains


def trace_forward(netlist, chain, output_net, limit):
    member_set = set(chain["members"])
    frontier = []
    for member in chain["members"]:
        net = output_net[member]
        for load in netlist.loads[net]:
            if load[0] == "pin" and load[1] in member_set:
                continue
            frontier.append(load)

    # Walk level by level, so that the first hit of a kind gives its fewest logic levels
    levels = {}
    captures = set()
    ports = set()
    visited = set()
    pins = 0
    level = 0
    while frontier:
        following = []
        for load in frontier:
            pins += 1
            if pins > limit:
                return None, None, None
            if load[0] == "port":
                levels.setdefault("output port", level)
                ports.add(port_group(load[1]))
                continue
            _, index, pin = load
            kind = netlist.kind(index)
            cell = netlist.cells[netlist.instance_cells[index]]
            if kind == "logic":
                if index in visited:
                    continue
                visited.add(index)
                for net in netlist.output_nets(index):
                    following += netlist.loads[net]
                continue
            # Name flop endpoints by pin, as the ASAP7 scan flops use D, SI and SE
            if pin in cell["clocks"]:
                endpoint = "clock pin"
            elif kind == "flop":
                endpoint = {"SI": "scan SI", "D": "functional D", "SE": "scan enable"}.get(pin, "other flop pin")
                if endpoint == "functional D":
                    captures.add(index)
            elif kind == "clock gate":
                endpoint = "clock-gate enable"
            else:
                endpoint = "memory input"
            levels.setdefault(endpoint, level)
        frontier = following
        level += 1
    return levels, captures, ports


def trace_backward(netlist, root, limit):
    # Count driver pins against the limit, one per net visited
    starts = set()
    ports = set()
    launches = set()
    visited = {root}
    frontier = [root]
    pins = 0
    while frontier:
        net = frontier.pop()
        pins += 1
        if pins > limit:
            return None, None, None
        driver = netlist.driver(net)
        if driver is None:
            starts.add("undriven")
        elif driver[0] == "port":
            starts.add("port")
            ports.add(port_group(driver[1]))
        elif driver[0] == "constant":
            starts.add("constant")
        else:
            index = driver[1]
            kind = netlist.kind(index)
            if kind == "logic":
                for source in netlist.input_nets(index):
                    if source not in visited:
                        visited.add(source)
                        frontier.append(source)
            elif kind == "tie":
                starts.add("constant")
            elif kind == "flop":
                starts.add("flop")
                launches.add(index)
            else:
                starts.add(kind)
    return starts, ports, launches


def classify(netlist, chains, output_net, limit):
    unresolved = []
    for number, chain in enumerate(chains):
        if number and number % 1000 == 0:
            report(f"  {number} of {len(chains)} chains classified")
        levels, captures, outputs = trace_forward(netlist, chain, output_net, limit)
        starts, ports, launches = trace_backward(netlist, chain["root"], limit)
        chain["levels"] = levels
        chain["outputs"] = outputs or set()
        if levels is None or starts is None:
            side = "forward" if levels is None else "backward"
            if levels is None and starts is None:
                side = "forward and backward"
            unresolved.append((chain, side))
            chain["drives"] = "unresolved" if levels is None else class_name(levels, KIND_ORDER)
            chain["launches"] = "unresolved" if starts is None else class_name(starts, LAUNCH_ORDER)
            chain["ports"] = ports or set()
            chain["leaf"] = None
            continue
        chain["drives"] = class_name(levels, KIND_ORDER)
        chain["launches"] = class_name(starts, LAUNCH_ORDER)
        chain["depth"] = min(levels.values()) if levels else None
        chain["ports"] = ports

        # Compare the clock leaves of launch and capture flops
        chain["leaf"] = None
        if captures and launches:
            launch_leaves = {netlist.clock_net(index) for index in launches}
            capture_leaves = {netlist.clock_net(index) for index in captures}
            if len(launch_leaves | capture_leaves) == 1:
                chain["leaf"] = "same leaf"
            elif launch_leaves.isdisjoint(capture_leaves):
                chain["leaf"] = "different leaves"
            else:
                chain["leaf"] = "partly shared"
    return unresolved


# Tables
def print_table(title, header, rows):
    print(flush=True)
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())
    sys.stdout.flush()


def depth_column(depth):
    if depth is None:
        return "none"
    if depth == 0:
        return "direct"
    if depth == 1:
        return "1 level"
    if depth == 2:
        return "2 levels"
    return "3+ levels"


def summarize(netlist, holds, chains, unresolved, pattern_text):
    summary = {"netlist": netlist.tokens.path, "pattern": pattern_text}
    by_cell = collections.Counter(netlist.instance_cells[index] for index in holds)
    summary["hold_buffers"] = len(holds)
    summary["chains"] = len(chains)
    summary["buffers_by_cell"] = dict(by_cell.most_common())
    lengths = collections.Counter(len(chain["members"]) for chain in chains)
    summary["chains_by_length"] = {str(length): lengths[length] for length in sorted(lengths)}

    # By drives class
    drives = collections.defaultdict(lambda: {"chains": 0, "buffers": 0, "buffers_by_depth": collections.Counter()})
    for chain in chains:
        entry = drives[chain["drives"]]
        entry["chains"] += 1
        entry["buffers"] += len(chain["members"])
        if chain["drives"] != "unresolved":
            entry["buffers_by_depth"][depth_column(chain.get("depth"))] += len(chain["members"])
    summary["drives"] = {name: {"chains": entry["chains"], "buffers": entry["buffers"],
                                "buffers_by_depth": dict(entry["buffers_by_depth"])}
                         for name, entry in sorted(drives.items(), key=lambda item: -item[1]["buffers"])}

    # By drives and launches
    pairs = collections.defaultdict(lambda: [0, 0])
    for chain in chains:
        pair = pairs[(chain["drives"], chain["launches"])]
        pair[0] += 1
        pair[1] += len(chain["members"])
    summary["drives_by_launches"] = [
        {"drives": key[0], "launches": key[1], "chains": value[0], "buffers": value[1]}
        for key, value in sorted(pairs.items(), key=lambda item: (-item[1][1], item[0]))]

    # Functional D detail
    functional = [chain for chain in chains if chain["drives"] == "functional D"]
    root_cells = collections.Counter()
    root_chains = collections.Counter()
    leaves = collections.Counter()
    leaf_chains = collections.Counter()
    for chain in functional:
        driver = netlist.driver(chain["root"])
        if driver is None:
            cell = "(undriven)"
        elif driver[0] == "pin":
            cell = netlist.instance_cells[driver[1]]
        else:
            cell = f"({driver[0]})"
        root_cells[cell] += len(chain["members"])
        root_chains[cell] += 1
        if chain["launches"] == "flop":
            leaves[chain["leaf"] or "no capture flop"] += len(chain["members"])
            leaf_chains[chain["leaf"] or "no capture flop"] += 1
    summary["functional_d_root_drivers"] = [
        {"cell": cell, "chains": root_chains[cell], "buffers": count}
        for cell, count in root_cells.most_common(TOP_DRIVERS)]
    summary["functional_d_clock_leaf"] = {
        leaf: {"chains": leaf_chains[leaf], "buffers": count} for leaf, count in leaves.most_common()}

    # Port groups on either side
    groups = collections.defaultdict(lambda: {"launching": 0, "driven": 0})
    for chain in chains:
        for group in chain["ports"]:
            groups[group]["launching"] += len(chain["members"])
        for group in chain["outputs"]:
            groups[group]["driven"] += len(chain["members"])
    summary["port_groups"] = dict(sorted(groups.items(), key=lambda item: -(item[1]["launching"]
                                                                            + item[1]["driven"])))

    summary["unresolved"] = [
        {"first_buffer": netlist.instance_names[chain["first"]], "root_net": chain["root"],
         "buffers": len(chain["members"]), "search": side} for chain, side in unresolved]
    return summary


def print_summary(summary):
    print_table("Hold buffers", ["item", "count"],
                [["hold buffers", summary["hold_buffers"]], ["chains", summary["chains"]]]
                + [[cell, count] for cell, count in summary["buffers_by_cell"].items()]
                + [[f"chains of {length}", count] for length, count in summary["chains_by_length"].items()])

    columns = ["direct", "1 level", "2 levels", "3+ levels", "none"]
    rows = []
    for name, entry in summary["drives"].items():
        rows.append([name, entry["chains"], entry["buffers"]]
                    + [entry["buffers_by_depth"].get(column, 0) for column in columns])
    print_table("By what the chain drives (buffers by logic levels to the nearest endpoint)",
                ["drives", "chains", "buffers"] + columns, rows)

    print_table("By what the chain drives and what launches it", ["drives", "launches", "chains", "buffers"],
                [[item["drives"], item["launches"], item["chains"], item["buffers"]]
                 for item in summary["drives_by_launches"]])

    print_table(f"Functional D only: top {TOP_DRIVERS} cells driving the root net", ["root driver", "chains", "buffers"],
                [[item["cell"], item["chains"], item["buffers"]] for item in summary["functional_d_root_drivers"]])
    print_table("Functional D only, launched by flops: clock leaf of launch and capture flops",
                ["clock leaf", "chains", "buffers"],
                [[leaf, item["chains"], item["buffers"]] for leaf, item in summary["functional_d_clock_leaf"].items()])

    print_table("Buffers by port name group", ["port group", "launching", "driven"],
                [[group, item["launching"], item["driven"]] for group, item in summary["port_groups"].items()])

    if summary["unresolved"]:
        print_table("Unresolved chains (search bound hit)", ["first buffer", "root net", "buffers", "search"],
                    [[item["first_buffer"], item["root_net"], item["buffers"], item["search"]]
                     for item in summary["unresolved"]])


def main():
    parser = argparse.ArgumentParser(description="Count and classify the hold buffers of a routed netlist.")
    parser.add_argument("netlist", help="flat routed netlist, for example build/tme/final.v")
    parser.add_argument("--lib", action="append", help="Liberty file for pin directions (repeat; default: "
                        "the SS libraries and macros under $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--prefix", default=r"^(hold[0-9]+|eco_hold_[0-9]+)$",
                        help="regular expression for hold buffer instances, the ECO's included")
    parser.add_argument("--spare", default=r"^spare_", help="regular expression for spare cell instances, never counted")
    parser.add_argument("--limit", type=int, default=SEARCH_LIMIT, help="pins searched per chain and direction")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--max", type=int, help="exit 1 when there are more hold buffers than this")
    arguments = parser.parse_args()

    try:
        pattern = re.compile(arguments.prefix)
        spare_pattern = re.compile(arguments.spare)
    except re.error as error:
        report(f"ERROR bad --prefix or --spare: {error}")
        return 2

    try:
        libraries = arguments.lib or default_libraries()
        report(f"reading {len(libraries)} Liberty files")
        cells = read_libraries(libraries)
        report(f"{len(cells)} cells defined")

        report(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist, cells)
        report(f"module {netlist.module}: {len(netlist.instance_names)} instances, "
               f"{len(netlist.port_direction)} port bits, {len(netlist.drivers)} driven nets")

        spares = [index for index, name in enumerate(netlist.instance_names) if spare_pattern.search(name)]
        spare_buffers = [index for index in spares if netlist.cells[netlist.instance_cells[index]]["kind"] == "logic"
                         and len(netlist.cells[netlist.instance_cells[index]]["inputs"]) == 1
                         and len(netlist.cells[netlist.instance_cells[index]]["outputs"]) == 1]
        holds, output_net, chains = find_chains(netlist, pattern)
        counted = sorted(set(spares) & set(holds))
        if counted:
            raise CheckError(f"spare cell {netlist.instance_names[counted[0]]} matches the hold buffer pattern")
        report(f"{len(spares)} spare cells, {len(spare_buffers)} of them one-input one-output, none counted")
        report(f"{len(holds)} hold buffers in {len(chains)} chains")
        report(f"tracing each chain forward and backward (at most {arguments.limit} pins each way)")
        unresolved = classify(netlist, chains, output_net, arguments.limit)
        report(f"{len(chains) - len(unresolved)} chains classified, {len(unresolved)} unresolved")
    except CheckError as error:
        print(f"hold_buffers: ERROR {error}", file=sys.stderr, flush=True)
        return 2

    summary = summarize(netlist, holds, chains, unresolved, arguments.prefix)
    summary["spare_cells"] = len(spares)
    summary["spare_one_input_cells"] = len(spare_buffers)
    print_summary(summary)
    print(flush=True)

    if arguments.json:
        try:
            with open(arguments.json, "w", encoding="ascii") as stream:
                json.dump(summary, stream, indent=2)
                stream.write("\n")
        except OSError as error:
            print(f"hold_buffers: ERROR cannot write {arguments.json}: {error}", file=sys.stderr, flush=True)
            return 2
        report(f"figures written to {arguments.json}")

    if arguments.max is not None and len(holds) > arguments.max:
        report(f"FAIL {len(holds)} hold buffers, more than {arguments.max}")
        return 1
    report(f"done: {len(holds)} hold buffers in {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
