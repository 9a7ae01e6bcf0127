"""Stuck-at fault model of a flat netlist."""

import gzip
import hashlib
import itertools
import os
import pathlib
import re

# Node operations, shared with fault_sim.cpp
INPUT, CONST0, CONST1, XSRC, BUF, NOT, AND, OR, XOR, MUX = range(10)
OP_NAMES = ["INPUT", "CONST0", "CONST1", "XSRC", "BUF", "NOT", "AND", "OR", "XOR", "MUX"]

TEST_INPUTS = ("clk", "rst_n", "axi_rst_n", "axi_phase", "scan_en", "scan_mode")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_LIBERTY = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")


class ModelError(Exception):
    pass


# Liberty function expressions

def parse_expression(text, variables):
    """Parse a Liberty boolean function into a nested tuple ('op', args...) or a name or 0/1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ModelError(f"function '{text}' ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise ModelError(f"function '{text}' has an unbalanced parenthesis")
        elif token in ("0", "1"):
            take()
            node = int(token)
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in variables:
                raise ModelError(f"function '{text}' names unknown pin {token}")
            node = token
        else:
            raise ModelError(f"function '{text}' has an unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(exclusive())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if position != len(tokens):
        raise ModelError(f"function '{text}' has trailing '{' '.join(tokens[position:])}'")
    return tree


def evaluate(tree, values):
    if isinstance(tree, int):
        return tree
    if isinstance(tree, str):
        return values[tree]
    operation = tree[0]
    if operation == "not":
        return 1 - evaluate(tree[1], values)
    arguments = [evaluate(item, values) for item in tree[1:]]
    if operation == "and":
        return int(all(arguments))
    if operation == "or":
        return int(any(arguments))
    return arguments[0] ^ arguments[1]


# Liberty reader

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # output pin -> function text (None for a macro)
        self.buses = {}
        self.ff = None             # (state, inverted state, clocked_on, next_state)
        self.statetable = None     # (inputs, state, rows)
        self.clock_gate = False
        self.state_functions = {}
        self.macro = False

    def kind(self):
        if self.macro:
            return "macro"
        if self.ff:
            return "flop"
        if self.clock_gate:
            return "clock_gate"
        return "logic"


LIBERTY_LINE = re.compile(
    r"^\s*(?:(cell|pin|bus|ff|latch|statetable|type)\s*\(([^)]*)\)|"
    r"(direction|function|next_state|clocked_on|table|clock_gating_integrated_cell|state_function|bus_type|"
    r"bit_width|internal_node)\s*:\s*(\"(?:[^\"\\]|\\.|\\\n)*\"|[^;]*);)", re.M)


def read_liberty(paths, wanted=None):
    cells = {}
    widths = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        group = None
        last_type = None
        for match in LIBERTY_LINE.finditer(text):
            kind, argument, key, value = match.groups()
            if kind:
                raw_argument = argument
                argument = argument.strip().strip('"')
                group = kind
                if kind == "cell":
                    pin = None
                    if wanted is not None and argument not in wanted:
                        cell = None
                        continue
                    cell = Cell(argument)
                    cell.macro = os.path.basename(str(path)) in MACRO_LIBERTY
                    cells[argument] = cell
                elif kind == "type":
                    last_type = argument
                elif cell is None:
                    continue
                elif kind in ("pin", "bus"):
                    pin = (kind, argument)
                elif kind == "ff":
                    names = [item.strip().strip('"') for item in argument.split(",")]
                    cell.ff = [names[0], names[1], None, None]
                elif kind == "statetable":
                    parts = [item.strip().strip('"') for item in re.findall(r'"[^"]*"', raw_argument)]
                    cell.statetable = [parts[0].split(), parts[1], None]
                elif kind == "latch":
                    raise ModelError(f"cell {cell.name}: latch groups are not modelled")
                continue
            value = value.strip()
            if value.startswith('"'):
                value = re.sub(r"\\\s*\n", " ", value[1:-1])
            if key == "bit_width" and last_type:
                widths[last_type] = int(value)
                continue
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "clocked_on" and cell.ff and group == "ff":
                cell.ff[2] = value
            elif key == "next_state" and cell.ff and group == "ff":
                cell.ff[3] = value
            elif key == "table" and cell.statetable and group == "statetable":
                cell.statetable[2] = value
            elif pin is None:
                continue
            elif key == "direction":
                name = pin[1]
                if value == "input":
                    cell.inputs.append(name)
                elif value == "output":
                    cell.outputs[name] = None
                elif value == "internal":
                    pass
                else:
                    raise ModelError(f"cell {cell.name} pin {name}: direction {value} is not modelled")
                if pin[0] == "bus":
                    cell.buses.setdefault(name, None)
            elif key == "bus_type" and pin[0] == "bus":
                cell.buses[pin[1]] = value
            elif key == "function":
                cell.outputs[pin[1]] = value
            elif key == "state_function":
                cell.state_functions[pin[1]] = value
    for cell in cells.values():
        for name, type_name in cell.buses.items():
            cell.buses[name] = widths.get(type_name)
    return cells


def liberty_files(lib_dir, corner="SS"):
    lib_dir = pathlib.Path(lib_dir)
    paths = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS.values():
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            found = [path for path in found if "250407" not in path.name]
            if not found:
                raise ModelError(f"no Liberty file for {group} {flavour} {corner} in {lib_dir}")
            paths.append(found[0])
    for name in MACRO_LIBERTY:
        path = lib_dir / name
        if not path.is_file():
            raise ModelError(f"memory Liberty {path} is missing")
        paths.append(path)
    return paths


# Netlist reader

STATEMENT = re.compile(r"\s*(.*?);", re.S)
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
        match = re.match(r"(\S+)\s*(\[\d+\])?$", name)
        if match and match.group(2):
            return match.group(1) + match.group(2)
        return name.strip()
    return re.sub(r"\s+", "", name)


def split_top(text):
    """Split a connection list on commas outside braces."""
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        raw = self.path.read_bytes()
        self.sha256 = hashlib.sha256(raw).hexdigest()
        text = raw.decode()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.inputs = []
        self.outputs = []
        self.instances = []         # (master, name, {pin: [nets]})
        self.assigns = []           # (target, source)
        self.widths = {}
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not match:
            raise ModelError(f"{path}: no module header")
        self.top = match.group(1)
        body = text[match.end():]
        end = body.rfind("endmodule")
        if end < 0:
            raise ModelError(f"{path}: no endmodule")
        if body[end + len("endmodule"):].strip():
            raise ModelError(f"{path}: text after endmodule is not parsed")
        body = body[:end]
        for statement in STATEMENT.finditer(body):
            self.statement(statement.group(1).strip())
        rest = STATEMENT.sub("", body).strip()
        if rest:
            raise ModelError(f"{path}: unparsed text '{rest[:60]}'")

    def expand(self, kind, text):
        match = re.match(r"^(?:\[(\d+):(\d+)\]\s*)?(.*)$", text, re.S)
        high, low, names = match.groups()
        result = []
        for name in names.split(","):
            escaped = name.strip().startswith("\\")
            name = clean(name)
            if not re.match(NAME + "$", name) and not escaped:
                raise ModelError(f"{self.path}: cannot parse {kind} declaration '{text[:60]}'")
            if high is None:
                result.append(name)
            else:
                high_bit, low_bit = int(high), int(low)
                step = -1 if high_bit >= low_bit else 1
                bits = list(range(high_bit, low_bit + step, step))
                self.widths[name] = bits
                result.extend(f"{name}[{bit}]" for bit in sorted(bits))
        return result

    def connection(self, text):
        text = text.strip()
        if text == "":
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ModelError(f"{self.path}: cannot parse connection '{text[:60]}'")
            nets = []
            for part in split_top(text[1:-1]):
                nets.extend(self.connection(part))
            return nets
        constant = re.match(r"^(\d+)'b([01]+)$", text)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        name = clean(text)
        if not re.match(r"^(?:[^\s\[\]]+)(?:\[\d+\])?$", name):
            raise ModelError(f"{self.path}: cannot parse net '{text[:60]}'")
        if "[" not in name and name in self.widths:
            return [f"{name}[{bit}]" for bit in self.widths[name]]
        return [name]

    def statement(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire"):
            names = self.expand(keyword, statement[len(keyword):].strip())
            if keyword == "input":
                self.inputs.extend(names)
            elif keyword == "output":
                self.outputs.extend(names)
            return
        if keyword == "assign":
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise ModelError(f"{self.path}: cannot parse '{statement[:60]}'")
            targets = self.connection(match.group(1))
            sources = self.connection(match.group(2))
            if len(targets) != len(sources):
                raise ModelError(f"{self.path}: assign widths differ in '{statement[:60]}'")
            self.assigns.extend(zip(targets, sources))
            return
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ModelError(f"{self.path}: cannot parse '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for part in split_top(pins):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.S)
            if not pin:
                raise ModelError(f"{self.path}: cannot parse pin '{part[:60]}' of {name}")
            connections[pin.group(1)] = self.connection(pin.group(2))
        self.instances.append((master, clean(name), connections))


# Model graph

class Graph:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.label = []

    def add(self, op, fanin=(), label=None):
        self.op.append(op)
        self.fanin.append(list(fanin))
        self.label.append(label)
        return len(self.op) - 1


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


class Model:
    """One capture cycle of the full-scan netlist as a graph of primitive nodes."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.graph = Graph()
        self.sites = []             # (site name, node, kind) kind: pin, output, port, clock
        self.site_index = {}
        self.flops = []             # (instance, state node, capture node, clock pin node)
        self.clock_gates = []
        self.macro_inputs = []      # nodes
        self.macro_outputs = []     # nodes (sources)
        self.input_ports = {}       # port bit -> node
        self.output_ports = {}      # port bit -> node
        self.instance_master = {}
        self.site_instance = []
        self.build()

    def site(self, name, node, kind, instance=None):
        if name in self.site_index:
            raise ModelError(f"fault site {name} appears twice")
        self.site_index[name] = len(self.sites)
        self.sites.append((name, node, kind))
        self.site_instance.append(instance)

    def build(self):
        netlist = self.netlist
        graph = self.graph
        add = graph.add

        # Resolve assigns to their source nets
        alias = {}
        for target, source in netlist.assigns:
            alias[target] = source

        def resolve(net):
            seen = 0
            while net in alias:
                net = alias[net]
                seen += 1
                if seen > 1000:
                    raise ModelError(f"assign loop at {net}")
            return net

        # Check every master
        for master, name, connections in netlist.instances:
            if master not in self.cells:
                raise ModelError(f"unknown cell {master} (instance {name})")
            self.instance_master[name] = master

        # Input ports
        driver = {}
        for port in netlist.inputs:
            node = add(INPUT, (), ("port", port))
            self.input_ports[port] = node
            driver[port] = node
            self.site(port, node, "port")

        # Placeholders for every cell output, so pins can refer to nets before their drivers
        pending = []
        for master, name, connections in netlist.instances:
            cell = self.cells[master]
            for pin in cell.outputs:
                nets = connections.get(pin, [])
                width = cell.buses.get(pin) or 1
                if nets and len(nets) != width:
                    raise ModelError(f"{name}/{pin} connects {len(nets)} nets, the cell has {width}")
                for bit in range(width):
                    label = f"{name}/{pin}[{bit}]" if pin in cell.buses else f"{name}/{pin}"
                    node = add(BUF, (), ("output", label))
                    # Connection lists run from the most significant bit, as Verilog writes them
                    net = nets[width - 1 - bit] if nets else None
                    if net is not None:
                        if net.startswith("1'b"):
                            raise ModelError(f"{label} drives a constant")
                        net = resolve(net)
                        if net in driver:
                            raise ModelError(f"net {net} has two drivers ({label})")
                        driver[net] = node
                    pending.append((name, pin, bit, node))
        self.output_node = {(name, pin, bit): node for name, pin, bit, node in pending}

        constant_nodes = {}

        def net_node(net, where):
            if net.startswith("1'b"):
                if net not in constant_nodes:
                    constant_nodes[net] = add(CONST1 if net == "1'b1" else CONST0, (), ("constant", net))
                return constant_nodes[net]
            net = resolve(net)
            if net not in driver:
                raise ModelError(f"net {net} at {where} has no driver")
            return driver[net]

        # Cell inputs and functions
        self.pin_node = {}
        for master, name, connections in netlist.instances:
            cell = self.cells[master]
            for pin in connections:
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise ModelError(f"{name} ({master}) has no pin {pin}")
            inputs = {}
            for pin in cell.inputs:
                nets = connections.get(pin, [])
                width = cell.buses.get(pin) or 1
                if nets and len(nets) != width:
                    raise ModelError(f"{name}/{pin} connects {len(nets)} nets, the cell has {width}")
                for bit in range(width):
                    label = f"{name}/{pin}[{bit}]" if pin in cell.buses else f"{name}/{pin}"
                    if nets:
                        node = add(BUF, (net_node(nets[width - 1 - bit], label),), ("pin", label))
                    else:
                        node = add(XSRC, (), ("pin", label))
                    inputs[(pin, bit)] = node
                    self.pin_node[label] = node
                    self.site(label, node, "pin", name)
            kind = cell.kind()
            if kind == "macro":
                for (pin, bit), node in inputs.items():
                    self.macro_inputs.append(node)
                for pin in cell.outputs:
                    for bit in range(cell.buses.get(pin) or 1):
                        node = self.output_node[(name, pin, bit)]
                        graph.op[node] = XSRC
                        self.macro_outputs.append(node)
                        label = f"{name}/{pin}[{bit}]" if pin in cell.buses else f"{name}/{pin}"
                        self.site(label, node, "output", name)
                continue
            leaves = {pin: inputs[(pin, 0)] for pin in cell.inputs}
            if kind == "flop":
                state_name, inverse_name, clocked_on, next_state = cell.ff
                if clocked_on not in cell.inputs:
                    raise ModelError(f"{master}: clocked_on '{clocked_on}' is not a single pin")
                state = add(INPUT, (), ("state", name))
                inverse = add(NOT, (state,))
                variables = dict(leaves)
                variables[state_name] = state
                variables[inverse_name] = inverse
                next_node = self.compile(parse_expression(next_state, variables), variables)
                clock_pin = leaves[clocked_on]
                capture = add(MUX, (clock_pin, state, next_node), ("capture", name))
                self.flops.append((name, state, capture, clock_pin))
                for pin, function in cell.outputs.items():
                    if function is None:
                        raise ModelError(f"{master}/{pin} has no function")
                    root = self.compile(parse_expression(function, variables), variables)
                    self.finish_output(name, pin, root)
                continue
            if kind == "clock_gate":
                inputs_order, state_name, table = cell.statetable or (None, None, None)
                if not table:
                    raise ModelError(f"{master}: clock gate without a statetable")
                enable = self.latch_function(master, inputs_order, table, leaves)
                for pin, function in cell.state_functions.items():
                    variables = dict(leaves)
                    variables[state_name] = enable
                    tree = parse_expression(function, variables)
                    if (not isinstance(tree, tuple) or tree[0] != "and" or len(tree) != 3
                            or state_name not in tree[1:]
                            or not any(item in cell.inputs for item in tree[1:])):
                        raise ModelError(f"{master}/{pin}: clock gate output '{function}' is not CLK & state")
                    clock_input = [item for item in tree[1:] if item != state_name][0]
                    root = add(AND, (leaves[clock_input], enable))
                    self.finish_output(name, pin, root)
                    self.clock_gates.append((name, leaves[clock_input], enable))
                continue
            for pin, function in cell.outputs.items():
                if function is None:
                    raise ModelError(f"{master}/{pin} has no function")
                root = self.compile(parse_expression(function, leaves), leaves)
                self.finish_output(name, pin, root)

        # Output ports
        for port in netlist.outputs:
            source = resolve(port)
            if source not in driver:
                raise ModelError(f"output {port} has no driver")
            node = add(BUF, (driver[source],), ("port", port))
            self.output_ports[port] = node
            if port in self.site_index:
                raise ModelError(f"port {port} is both input and output")
            self.site(port, node, "port")

        self.loads_of_net_count()

    def finish_output(self, name, pin, root):
        node = self.output_node[(name, pin, 0)]
        self.graph.fanin[node] = [root]
        self.site(f"{name}/{pin}", node, "output", name)

    def latch_function(self, master, inputs_order, table, leaves):
        """The value a clock gate's latch holds while its clock is low, from the statetable."""
        rows = [row.strip() for row in table.split(",") if row.strip()]
        clock_pin = None
        low = {}
        for row in rows:
            fields = row.split(":")
            if len(fields) != 3:
                raise ModelError(f"{master}: statetable row '{row}' not understood")
            values = fields[0].split()
            result = fields[2].strip()
            if len(values) != len(inputs_order):
                raise ModelError(f"{master}: statetable row '{row}' has the wrong width")
            if result == "N":
                hold = [pin for pin, value in zip(inputs_order, values) if value == "H"]
                if len(hold) != 1:
                    raise ModelError(f"{master}: statetable hold row '{row}' not understood")
                clock_pin = hold[0]
                continue
            low[tuple(values)] = result
        if clock_pin is None:
            raise ModelError(f"{master}: statetable has no hold row")
        others = [pin for pin in inputs_order if pin != clock_pin]
        terms = []
        for combination in itertools.product("LH", repeat=len(others)):
            key = []
            iterator = iter(combination)
            for pin in inputs_order:
                key.append("L" if pin == clock_pin else next(iterator))
            result = low.get(tuple(key))
            if result not in ("L", "H"):
                raise ModelError(f"{master}: statetable row for {key} missing")
            if result == "H":
                terms.append(combination)
        # Every prime implicant, so that an unknown on one input does not hide a known result
        graph = self.graph
        minterms = {tuple(1 if value == "H" else 0 for value in combination) for combination in terms}
        products = []
        for implicant in prime_implicants(minterms, len(others)):
            literals = []
            for pin, value in zip(others, implicant):
                if value == 1:
                    literals.append(leaves[pin])
                elif value == 0:
                    literals.append(graph.add(NOT, (leaves[pin],)))
            products.append(graph.add(AND, literals) if len(literals) > 1 else
                            literals[0] if literals else graph.add(CONST1))
        if not products:
            return graph.add(CONST0)
        return graph.add(OR, products) if len(products) > 1 else products[0]

    def compile(self, tree, variables):
        add = self.graph.add
        if isinstance(tree, int):
            return add(CONST1 if tree else CONST0)
        if isinstance(tree, str):
            return variables[tree]
        operation = tree[0]
        arguments = [self.compile(item, variables) for item in tree[1:]]
        if operation == "not":
            return add(NOT, arguments)
        if operation == "and":
            return add(AND, arguments)
        if operation == "or":
            return add(OR, arguments)
        return add(XOR, arguments)

    def loads_of_net_count(self):
        fanout = [0] * len(self.graph.op)
        for fanin in self.graph.fanin:
            for node in fanin:
                fanout[node] += 1
        self.fanout_count = fanout


def prime_implicants(minterms, width):
    """Prime implicants of a function given by its minterms; None marks a free input."""
    current = set(minterms)
    primes = set()
    while current:
        merged = set()
        used = set()
        items = sorted(current, key=lambda item: tuple(-1 if value is None else value for value in item))
        for first, second in itertools.combinations(items, 2):
            differences = [k for k in range(width) if first[k] != second[k]]
            if len(differences) == 1 and first[differences[0]] is not None and second[differences[0]] is not None:
                combined = list(first)
                combined[differences[0]] = None
                merged.add(tuple(combined))
                used.add(first)
                used.add(second)
        primes |= current - used
        current = merged
    return sorted(primes, key=lambda item: tuple(-1 if value is None else value for value in item))


def sha256_of(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
