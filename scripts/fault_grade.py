#!/usr/bin/env python3
"""Stuck-at fault grading and test generation for the full-scan netlist."""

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

import chain_map  # noqa: E402
import fault_model as fm  # noqa: E402
import fault_run  # noqa: E402
import fault_self_test  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
ENGINE_SOURCE = pathlib.Path(__file__).resolve().parent / "fault_sim.cpp"
TEST_PORTS = ("rst_n", "axi_rst_n", "axi_phase")
START = time.time()


def report(message):
    print(f"fault_grade: [{time.time() - START:7.1f} s] {message}", flush=True)


class Failure(Exception):
    pass


# Engine

def load_engine(build):
    source = ENGINE_SOURCE.read_bytes()
    digest = hashlib.sha256(source).hexdigest()[:16]
    library = build / f"fault_sim_{digest}.so"
    if not library.is_file():
        build.mkdir(parents=True, exist_ok=True)
        command = ["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-pthread", "-o", str(library), str(ENGINE_SOURCE)]
        report("compiling the simulation engine: " + " ".join(command))
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"engine does not compile: {result.stderr[-400:]}")
    engine = ctypes.CDLL(str(library))
    pointer = ctypes.c_void_p
    engine.model_new.restype = pointer
    engine.model_new.argtypes = [ctypes.c_int, pointer, pointer, pointer]
    engine.model_levelled.argtypes = [pointer]
    engine.model_levels.argtypes = [pointer, pointer]
    engine.model_set_op.argtypes = [pointer, ctypes.c_int, pointer, pointer]
    engine.model_set_observed.argtypes = [pointer, ctypes.c_int, pointer]
    engine.good_sim.argtypes = [pointer, ctypes.c_int, pointer, pointer, pointer, ctypes.c_int, pointer, pointer,
                                pointer]
    engine.fault_sim.argtypes = [pointer, ctypes.c_int, pointer, pointer, pointer, ctypes.c_uint64, pointer,
                                 ctypes.c_int]
    engine.shift_sim.argtypes = [pointer, ctypes.c_int, pointer, pointer, ctypes.c_int, pointer, ctypes.c_int, pointer,
                                 ctypes.c_int, pointer, pointer, ctypes.c_int, ctypes.c_int, pointer, pointer, pointer,
                                 pointer, pointer, pointer, pointer, pointer, pointer, ctypes.c_int]
    return engine


def address(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Simulator:
    def __init__(self, engine, graph, threads):
        self.engine = engine
        self.threads = threads
        count = len(graph.op)
        self.op = np.array(graph.op, dtype=np.int8)
        starts = np.zeros(count + 1, dtype=np.int32)
        starts[1:] = np.cumsum([len(item) for item in graph.fanin])
        flat = np.array([node for item in graph.fanin for node in item], dtype=np.int32)
        self.handle = engine.model_new(count, address(self.op), address(starts), address(flat))
        if engine.model_levelled(self.handle) != count:
            raise Failure("the model has a combinational loop")
        self.level = np.zeros(count, dtype=np.int32)
        engine.model_levels(self.handle, address(self.level))
        self.count = count

    def set_ops(self, nodes, ops):
        nodes = np.array(nodes, dtype=np.int32)
        ops = np.array(ops, dtype=np.int8)
        self.engine.model_set_op(self.handle, len(nodes), address(nodes), address(ops))

    def set_observed(self, nodes):
        nodes = np.array(sorted(nodes), dtype=np.int32)
        self.engine.model_set_observed(self.handle, len(nodes), address(nodes))

    def good(self, sources, hi, lo, read):
        read = np.ascontiguousarray(read, dtype=np.int32)
        read_hi = np.zeros(len(read), dtype=np.uint64)
        read_lo = np.zeros(len(read), dtype=np.uint64)
        self.engine.good_sim(self.handle, len(sources), address(sources), address(hi), address(lo), len(read),
                             address(read), address(read_hi), address(read_lo))
        return read_hi, read_lo

    def faults(self, sites, stuck, active, mask):
        detect = np.zeros(len(sites), dtype=np.uint64)
        self.engine.fault_sim(self.handle, len(sites), address(sites), address(stuck), address(active),
                              ctypes.c_uint64(mask), address(detect), self.threads)
        return detect


# Model set-up

class Grader:
    def __init__(self, args):
        self.args = args
        self.out = pathlib.Path(args.out)
        self.out.mkdir(parents=True, exist_ok=True)

        # Chains from the netlist and the DEF
        report(f"tracing scan chains in {args.netlist} and {args.defin}")
        try:
            self.chains = chain_map.load_chains(args.netlist, args.defin)
        except ValueError as error:
            raise Failure(f"scan chains: {error}")
        (self.out / "chain_map.json").write_text(json.dumps(self.chains, indent=1) + "\n")

        # Netlist, cells and model
        report(f"reading {args.netlist}")
        try:
            self.netlist = fm.Netlist(args.netlist)
            masters = {master for master, _, _ in self.netlist.instances}
            liberty_dir = pathlib.Path(args.liberty_dir)
            self.cells = fm.read_liberty(fm.liberty_files(liberty_dir), wanted=masters)
            missing = sorted(masters - set(self.cells))
            if missing:
                raise Failure(f"unknown cell {missing[0]} ({len(missing)} masters have no Liberty cell)")
            self.model = fm.Model(self.netlist, self.cells)
        except fm.ModelError as error:
            raise Failure(str(error))
        graph = self.model.graph
        report(f"{len(self.netlist.instances)} instances, {len(graph.op)} nodes, {len(self.model.flops)} flops, "
               f"{len(self.model.clock_gates)} clock gates, {len(self.model.macro_outputs)} memory outputs")
        self.clock_network()
        self.check_chains()
        self.fault_list()
        self.collapse()
        self.units()

    # Clock pulses pass through buffers, inverters and gates; any other load of a clock net is an error
    def clock_network(self):
        model = self.model
        graph = model.graph
        if "clk" not in model.input_ports:
            raise Failure("no clk port")
        fanout = collections.defaultdict(list)
        for node, inputs in enumerate(graph.fanin):
            for index, source in enumerate(inputs):
                fanout[source].append((node, index))
        gate_clock = {clock: enable for _, clock, enable in model.clock_gates}
        gate_roots = {}
        for node, inputs in enumerate(graph.fanin):
            if graph.op[node] == fm.AND and len(inputs) == 2 and inputs[0] in gate_clock and \
                    inputs[1] == gate_clock[inputs[0]]:
                gate_roots[node] = inputs[0]
        flop_clock = {clock for _, _, _, clock in model.flops}
        macro_inputs = set(model.macro_inputs)
        start = model.input_ports["clk"]
        parity = {start: 0}
        stack = [start]
        while stack:
            node = stack.pop()
            for next_node, index in fanout[node]:
                op = graph.op[next_node]
                if op == fm.MUX and index == 0 and next_node in {capture for _, _, capture, _ in model.flops}:
                    if parity[node]:
                        raise Failure(f"a flop is clocked by an inverted clock ({graph.label[next_node]})")
                    continue
                if next_node in gate_roots and index == 0:
                    if parity[node]:
                        raise Failure("a clock gate takes an inverted clock")
                    new_parity = 0
                elif op in (fm.BUF, fm.NOT):
                    new_parity = parity[node] ^ (op == fm.NOT)
                elif next_node in macro_inputs or (op == fm.BUF and next_node in flop_clock):
                    new_parity = parity[node]
                else:
                    raise Failure(f"the clock reaches logic at node {next_node} ({graph.label[next_node]})")
                if next_node in parity:
                    continue
                parity[next_node] = new_parity
                stack.append(next_node)
        for node in parity:
            if graph.op[node] == fm.NOT:
                graph.op[node] = fm.BUF
        self.clock_nodes = set(parity)
        report(f"clock network: {len(parity)} nodes, pulses pass buffers, inverters and clock gates")

    def check_chains(self):
        flops = {name for name, _, _, _ in self.model.flops}
        stitched = [cell["name"] for chain in self.chains["chains"] for cell in chain["cells"]]
        self.non_scan = sorted(flops - set(stitched))
        extra = sorted(set(stitched) - flops)
        if extra:
            raise Failure(f"chain cell {extra[0]} is not a flop of the model")
        report(f"{len(stitched)} flops on {len(self.chains['chains'])} chains, {len(self.non_scan)} not on a chain")
        if self.non_scan:
            raise Failure(f"flop {self.non_scan[0]} is on no chain; the model loads every flop")

    def fault_list(self):
        sites = self.model.sites
        self.site_names = [name for name, _, _ in sites]
        self.site_nodes = np.array([node for _, node, _ in sites], dtype=np.int32)
        self.site_kinds = [("clock" if node in self.clock_nodes else kind) for _, node, kind in sites]
        count = len(sites)
        # Fault 2k is site k stuck-at 0, fault 2k+1 stuck-at 1
        self.fault_count = 2 * count
        self.fault_node = np.repeat(self.site_nodes, 2)
        self.fault_stuck = np.tile(np.array([0, 1], dtype=np.int8), count)
        # A stuck clock of either value stops the pulse
        for index, kind in enumerate(self.site_kinds):
            if kind == "clock":
                self.fault_stuck[2 * index + 1] = 0
        report(f"{count} fault sites, {self.fault_count} uncollapsed faults "
               f"({sum(1 for kind in self.site_kinds if kind == 'clock')} sites on the clock network)")

    # Equivalence: faulty cell functions that are identical, and nets with one load
    def collapse(self):
        parent = list(range(self.fault_count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        index = self.model.site_index
        cells = self.cells
        signatures = {}
        for master, name, connections in self.netlist.instances:
            cell = cells[master]
            if cell.kind() != "logic" or not cell.inputs:
                continue
            pins = cell.inputs
            if len(pins) > 6:
                continue
            if master not in signatures:
                signatures[master] = self.cell_signatures(cell)
            groups = collections.defaultdict(list)
            for (pin, value), signature in signatures[master].items():
                site = f"{name}/{pin}"
                if site in index:
                    groups[signature].append(2 * index[site] + value)
            for members in groups.values():
                for member in members[1:]:
                    union(members[0], member)

        # A net with one load: the driver's fault equals the load's
        loads = collections.Counter()
        for node in self.model.graph.fanin:
            for source in node:
                loads[source] += 1
        for site_index, (name, node, kind) in enumerate(self.model.sites):
            if kind != "pin":
                continue
            driver = self.model.graph.fanin[node][0] if self.model.graph.fanin[node] else None
            if driver is None or loads[driver] != 1 or driver in self.clock_nodes:
                continue
            label = self.model.graph.label[driver]
            if not label or label[0] not in ("output", "port"):
                continue
            driver_site = index.get(label[1])
            if driver_site is None:
                continue
            union(2 * driver_site, 2 * site_index)
            union(2 * driver_site + 1, 2 * site_index + 1)
        # Clock faults of both values are one fault in this model
        for site_index, kind in enumerate(self.site_kinds):
            if kind == "clock":
                union(2 * site_index, 2 * site_index + 1)
        self.representative = np.array([find(item) for item in range(self.fault_count)], dtype=np.int64)
        self.collapsed = np.unique(self.representative)
        report(f"collapsed to {len(self.collapsed)} faults")

    def cell_signatures(self, cell):
        """Faulty truth tables of a cell for each input and output fault."""
        pins = cell.inputs
        trees = {pin: fm.parse_expression(function, set(pins)) for pin, function in cell.outputs.items()}
        rows = list(range(1 << len(pins)))

        def table(fixed_pin=None, fixed_value=None, output=None, output_value=None):
            result = []
            for out_pin, tree in sorted(trees.items()):
                for row in rows:
                    values = {pin: (row >> k) & 1 for k, pin in enumerate(pins)}
                    if fixed_pin is not None:
                        values[fixed_pin] = fixed_value
                    value = fm.evaluate(tree, values)
                    if output == out_pin:
                        value = output_value
                    result.append(value)
            return tuple(result)

        signatures = {}
        for pin in pins:
            for value in (0, 1):
                signatures[(pin, value)] = table(pin, value)
        for pin in trees:
            for value in (0, 1):
                signatures[(pin, value)] = table(output=pin, output_value=value)
        return signatures

    # Units by instance name, or by the first named cell that a cell's output reaches
    def units(self):
        model = self.model
        graph = model.graph
        named = {}
        for master, name, _ in self.netlist.instances:
            unit = fm.unit_of(name)
            if unit:
                named[name] = unit
        fanout = collections.defaultdict(list)
        for node, inputs in enumerate(graph.fanin):
            for source in inputs:
                fanout[source].append(node)
        node_instance = {}
        for site_index, (name, node, kind) in enumerate(model.sites):
            instance = model.site_instance[site_index]
            if instance:
                node_instance[node] = instance
        cache = {}

        def reach(node):
            frontier = [node]
            seen = {node}
            for _ in range(200):
                next_frontier = []
                for item in frontier:
                    owner = node_instance.get(item)
                    if owner in named:
                        return named[owner]
                    for target in fanout[item]:
                        if target not in seen:
                            seen.add(target)
                            next_frontier.append(target)
                if not next_frontier:
                    break
                frontier = next_frontier[:2000]
            return "top"

        self.site_unit = []
        for site_index, (name, node, kind) in enumerate(model.sites):
            instance = model.site_instance[site_index]
            if instance in named:
                self.site_unit.append(named[instance])
            elif instance in cache:
                self.site_unit.append(cache[instance])
            elif instance is None:
                self.site_unit.append("ports")
            else:
                unit = reach(node)
                cache[instance] = unit
                self.site_unit.append(unit)
        spare_state = {}
        used = self.used_spares()
        for master, name, _ in self.netlist.instances:
            if name.startswith("spare_c"):
                spare_state[name] = "used" if name in used else "free"
        self.site_spare = [spare_state.get(model.site_instance[k], "-") for k in range(len(model.sites))]

    # Scan paths that the chain test breaks when they stick, for credit by implication
    def implication_rule(self, shift_value):
        """Map (node, stuck value) to the rule that credits the fault when the chain test shows it unknown."""
        model = self.model
        graph = model.graph
        fanout = self.fanout_lists()
        rule = {}

        def root(node):
            parity = 0
            while graph.op[node] in (fm.BUF, fm.NOT) and graph.fanin[node]:
                parity ^= graph.op[node] == fm.NOT
                node = graph.fanin[node][0]
            return node, parity

        # Scan enable pins, and whether each one breaks the shift when it sticks low
        breaking = {}
        kept = collections.Counter()
        for name, node, kind in model.sites:
            instance, _, pin = name.rpartition("/")
            cell = self.cells.get(model.instance_master.get(instance, ""))
            if cell is None or pin != "SE" or cell.kind() not in ("flop", "clock_gate"):
                continue
            if cell.kind() == "flop":
                same = root(model.pin_node[f"{instance}/D"]) == root(model.pin_node[f"{instance}/SI"])
                breaking[node] = not same
                if same:
                    kept["flops whose D is their SI"] += 1
            else:
                always = shift_value[model.pin_node[f"{instance}/ENA"]] == 1
                breaking[node] = not always
                if always:
                    kept["clock gates enabled while shifting"] += 1

        # Scan enable tree: buffers and inverters from scan_en to those pins
        start = model.input_ports.get("scan_en")
        tree = set()
        if start is not None:
            ahead = {start}
            stack = [start]
            while stack:
                node = stack.pop()
                for target, _ in fanout[node]:
                    if target not in ahead and graph.op[target] in (fm.BUF, fm.NOT):
                        ahead.add(target)
                        stack.append(target)
            behind = set(pin for pin in breaking if pin in ahead)
            stack = list(behind)
            while stack:
                node = stack.pop()
                for source in graph.fanin[node]:
                    if source in ahead and source not in behind:
                        behind.add(source)
                        stack.append(source)
            tree = behind
        reaches = set(pin for pin in tree if breaking.get(pin))
        stack = list(reaches)
        while stack:
            node = stack.pop()
            for source in graph.fanin[node]:
                if source in tree and source not in reaches:
                    reaches.add(source)
                    stack.append(source)
        for node in reaches:
            if shift_value[node] in (0, 1):
                rule[(node, 1 - int(shift_value[node]))] = "scan enable"
        blocked = len(tree) - len(reaches)

        # Chain path: from scan_in or a cell's output to the next SI or scan_out, through buffers, inverters and
        # gates whose other inputs hold their non-controlling value while shifting
        output_node = {name: node for name, node, kind in model.sites if kind == "output"}
        path = set()
        unmatched = 0
        for chain in self.chains["chains"]:
            source = model.input_ports.get(chain["scan_in"])
            sinks = []
            for cell in chain["cells"]:
                sinks.append((model.pin_node.get(f"{cell['name']}/SI"), source))
                outputs = [output_node[f"{cell['name']}/{pin}"] for pin in self.cells[model.instance_master[
                    cell["name"]]].outputs if f"{cell['name']}/{pin}" in output_node]
                source = outputs
            sinks.append((model.output_ports.get(chain["scan_out"]), source))
            for sink, sources in sinks:
                sources = set(sources if isinstance(sources, list) else [sources])
                walk = []
                node = sink
                while node is not None and node not in sources:
                    walk.append(node)
                    node = self.shift_transparent(node, shift_value)
                if node is None:
                    unmatched += 1
                    continue
                path.update(walk)
                path.add(node)
        for node in path:
            for stuck in (0, 1):
                rule.setdefault((node, stuck), "scan path")
        excluded = ", ".join(f"{count} {what}" for what, count in kept.items()) or "none"
        report(f"implication rule: {len(tree)} scan enable tree nodes and pins, {len(tree) - blocked} reach a pin that "
               f"breaks the shift when low; not credited: {excluded}, {blocked} tree nodes that reach no such pin; "
               f"{len(path)} scan path nodes, {unmatched} links not traced")
        return rule

    def shift_transparent(self, node, shift_value):
        """The one input that a node passes on while shifting, or None."""
        graph = self.model.graph
        op = graph.op[node]
        inputs = graph.fanin[node]
        if op in (fm.BUF, fm.NOT) and inputs:
            return inputs[0]
        if op in (fm.AND, fm.OR):
            quiet = 1 if op == fm.AND else 0
            moving = [source for source in inputs if shift_value[source] != quiet]
            return moving[0] if len(moving) == 1 else None
        return None

    def fanout_lists(self):
        if not hasattr(self, "fanout_pairs"):
            fanout = [[] for _ in self.model.graph.op]
            for node, inputs in enumerate(self.model.graph.fanin):
                for index, source in enumerate(inputs):
                    fanout[source].append((node, index))
            self.fanout_pairs = fanout
        return self.fanout_pairs

    # Memory collars: cells that take a memory's read data and scan_mode, and the observe flip-flops
    def collar_points(self):
        model = self.model
        graph = model.graph
        fanout = self.fanout_lists()
        pin_instance = {node: name.rpartition("/")[0] for name, node, kind in model.sites if kind == "pin"}
        outputs = collections.defaultdict(list)
        for (instance, pin, bit), node in model.output_node.items():
            outputs[instance].append(node)

        def passes(instance):
            cell = self.cells[model.instance_master[instance]]
            return cell.kind() == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1

        def sources(instance):
            """Nodes that reach an instance's inputs through buffers and inverters only."""
            found = set()
            stack = [model.pin_node[f"{instance}/{pin}"] for pin in self.cells[model.instance_master[instance]].inputs
                     if f"{instance}/{pin}" in model.pin_node]
            while stack:
                node = stack.pop()
                if node in found:
                    continue
                found.add(node)
                driver = graph.fanin[node][0] if graph.fanin[node] else None
                label = graph.label[driver] if driver is not None else None
                if label and label[0] == "output" and passes(label[1].rsplit("/", 1)[0]):
                    owner = label[1].rsplit("/", 1)[0]
                    stack.extend(model.pin_node[f"{owner}/{pin}"] for pin in
                                 self.cells[model.instance_master[owner]].inputs)
                elif driver is not None:
                    found.add(driver)
            return found

        scan_mode = model.input_ports.get("scan_mode")
        bypass = set()
        direct = set()
        for memory_output in model.macro_outputs:
            stack = [memory_output]
            seen = set()
            while stack:
                node = stack.pop()
                for target, _ in fanout[node]:
                    instance = pin_instance.get(target)
                    if instance is None or instance in seen:
                        continue
                    seen.add(instance)
                    cell = self.cells[model.instance_master[instance]]
                    if cell.kind() == "logic" and passes(instance):
                        stack.extend(outputs[instance])
                    elif cell.kind() == "logic" and scan_mode in sources(instance):
                        bypass.update(outputs[instance])
                    elif cell.kind() == "flop":
                        direct.add(instance)
        observe = [k for k, (name, _, _, _) in enumerate(model.flops) if ".observe[" in name]
        return sorted(bypass), observe, sorted(direct)

    def used_spares(self):
        """A spare is used when a non-spare cell or a port reads one of its outputs."""
        model = self.model
        graph = model.graph
        readers = collections.defaultdict(set)
        for name, node, kind in model.sites:
            if kind == "pin":
                instance = name.rsplit("/", 1)[0]
                for source in graph.fanin[node]:
                    readers[source].add(instance)
        used = set()
        for name, node, kind in model.sites:
            if kind == "output" and name.startswith("spare_c") and readers[node]:
                used.add(name.rsplit("/", 1)[0])
        return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=("ports", "held", "both"), default="both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--random-batches", type=int, default=64)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--max-support", type=int, default=60000,
                        help="largest cone, in model nodes, that a SAT call takes on")
    parser.add_argument("--self-test", choices=("none",) + tuple(sorted(fault_self_test.PROGRAMS)), default="none",
                        help="then move the faults that this program's fault simulation detects to class DB")
    parser.add_argument("--self-test-vectors", help="input vectors that stand for the self-test program")
    parser.add_argument("--liberty-dir", default=str(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                     / "platforms/asap7/lib/NLDM"))
    parser.add_argument("--build", default=str(ROOT / "build" / "stuck_at" / "engine"))
    args = parser.parse_args()
    try:
        for path in (args.netlist, args.defin):
            if not pathlib.Path(path).is_file():
                raise Failure(f"{path} is missing")
        grader = Grader(args)
        cases = ("ports", "held") if args.case == "both" else (args.case,)
        for case in cases:
            fault_run.run_case(grader, case, load_engine(pathlib.Path(args.build)), report)
        if args.self_test != "none" or args.self_test_vectors:
            fault_self_test.grade(grader, grader.out, cases, pathlib.Path(args.build), args.threads, args.self_test,
                                  vectors=args.self_test_vectors)
    except (Failure, fault_self_test.Failure, RuntimeError) as error:
        print(f"fault_grade: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
