"""One case of the stuck-at grading: patterns, classes and reports."""

import collections
import json
import multiprocessing
import random
import time

import numpy as np

import fault_model as fm
import fault_sat
from build_paths import source_name

WORD = 64
SAMPLE_SIZE = 20
CHAIN_PATTERNS = 2
SHIFT_TEST_INPUTS = {"rst_n": 1, "axi_rst_n": 1, "axi_phase": 1}
CAPTURE_CONSTANTS = {"scan_mode": 1, "scan_en": 0}
HELD_CONTROLLED = ("clk", "rst_n", "axi_rst_n", "axi_phase", "scan_en", "scan_mode")

# Shared with the SAT workers, which fork from this process
WORKER = {}


def solve_worker(item):
    fault, node, stuck, config = item
    ops, observed, conflicts = WORKER["configs"][config]
    started = time.time()
    outcome, values = fault_sat.solve_fault(WORKER["cones"], ops, observed, node, stuck, conflicts,
                                            levels=WORKER["levels"], max_support=WORKER["max_support"])
    spent = time.time() - started
    if spent > 20:
        print(f"fault_grade: slow SAT call ({spent:.0f} s, {config} model, {outcome}) on node {node} stuck-at {stuck}",
              flush=True)
    return fault, config, outcome, values


class Case:
    def __init__(self, grader, name, engine, report):
        self.grader = grader
        self.name = name
        self.report = report
        self.args = grader.args
        self.model = grader.model
        self.graph = grader.model.graph
        self.rng = np.random.default_rng([grader.args.seed, 0 if name == "ports" else 1])
        self.threads = grader.args.threads
        from fault_grade import Simulator
        self.sim = Simulator(engine, self.graph, self.threads)
        self.pool = None
        self.setup()

    # Sources, constants and observed points of this case
    def setup(self):
        model = self.model
        ops = list(self.graph.op)
        inputs = model.input_ports
        ops[inputs["clk"]] = fm.CONST1
        for port, value in CAPTURE_CONSTANTS.items():
            if port not in inputs:
                raise RuntimeError(f"no {port} port")
            ops[inputs[port]] = fm.CONST1 if value else fm.CONST0
        self.held_inputs = []
        for port, node in inputs.items():
            if self.name == "held" and not self.controlled(port):
                ops[node] = fm.XSRC
                self.held_inputs.append(port)
        self.ops = ops
        changed = [node for node in range(len(ops)) if ops[node] != self.graph.op[node]]
        self.sim.set_ops(changed, [ops[node] for node in changed])

        self.flop_names = [name for name, _, _, _ in model.flops]
        self.flop_state = np.array([state for _, state, _, _ in model.flops], dtype=np.int32)
        self.flop_capture = np.array([capture for _, _, capture, _ in model.flops], dtype=np.int32)
        self.pattern_inputs = [port for port in model.netlist.inputs if port != "clk"]
        self.input_sources = [port for port in self.pattern_inputs if ops[inputs[port]] == fm.INPUT]
        self.sources = np.concatenate([self.flop_state,
                                       np.array([inputs[port] for port in self.input_sources], dtype=np.int32)])
        self.observed_outputs = [port for port in model.netlist.outputs
                                 if self.name == "ports" or port.startswith("scan_out")]
        self.observed = set(self.flop_capture.tolist()) | {model.output_ports[port] for port in self.observed_outputs}
        self.sim.set_observed(self.observed)
        self.read_nodes = np.concatenate([self.flop_capture,
                                          np.array([model.output_ports[port] for port in model.netlist.outputs],
                                                   dtype=np.int32)])
        reset_like = [index for index, port in enumerate(self.input_sources) if port in ("rst_n", "axi_rst_n")]
        self.reset_columns = np.array(len(self.flop_state) + np.array(reset_like, dtype=np.int64), dtype=np.int64)
        self.report(f"case {self.name}: {len(self.sources)} controlled sources ({len(self.input_sources)} ports), "
                    f"{len(self.held_inputs)} held inputs, {len(self.observed)} observed points")

    def controlled(self, port):
        base = port.split("[", 1)[0]
        return base in HELD_CONTROLLED or base.startswith("scan_")

    # Patterns are rows of source bits
    def random_patterns(self, count):
        bits = self.rng.integers(0, 2, size=(count, len(self.sources)), dtype=np.uint8)
        if len(self.reset_columns):
            # Resets are asserted in one pattern of eight
            extra = self.rng.integers(0, 8, size=(count, len(self.reset_columns)))
            bits[:, self.reset_columns] = (extra != 0).astype(np.uint8)
        return bits

    def pack(self, bits):
        count = bits.shape[0]
        shifts = np.arange(count, dtype=np.uint64)[:, None]
        hi = (bits.astype(np.uint64) << shifts).sum(axis=0, dtype=np.uint64)
        mask = np.uint64((1 << count) - 1) if count < WORD else np.uint64(0xFFFFFFFFFFFFFFFF)
        lo = (~hi) & mask
        return np.ascontiguousarray(hi), np.ascontiguousarray(lo), int(mask)

    def simulate(self, bits, active, read=None):
        hi, lo, mask = self.pack(bits)
        values = self.sim.good(self.sources, hi, lo, self.read_nodes if read is None else read)
        detect = self.sim.faults(self.fault_nodes, self.fault_stuck, active, mask)
        return detect, values

    # Fault sim of pattern rows in order, dropping detected faults; returns first detecting row per fault
    def grade(self, bits, active, first_index=0):
        first = np.full(len(self.fault_nodes), -1, dtype=np.int64)
        active = active.copy()
        for start in range(0, bits.shape[0], WORD):
            chunk = bits[start:start + WORD]
            detect, _ = self.simulate(chunk, active)
            hit = detect != 0
            if hit.any():
                low = detect[hit] & (~detect[hit] + np.uint64(1))
                position = np.log2(low.astype(np.float64)).astype(np.int64)
                first[hit] = first_index + start + position
                active[hit] = 0
        return first, active

    def run(self):
        grader = self.grader
        report = self.report
        started = time.time()
        reps = grader.collapsed
        self.fault_nodes = np.ascontiguousarray(grader.fault_node[reps], dtype=np.int32)
        self.fault_stuck = np.ascontiguousarray(grader.fault_stuck[reps], dtype=np.int8)
        total = len(reps)
        self.structural()

        # The chain test settles every fault that changes the shift; capture is graded on the others only,
        # because the capture model takes the load and the unload as working
        self.chain_test()
        self.capture_candidates = (self.structural_class == "") & ~self.shift_fault
        active = np.ascontiguousarray(self.capture_candidates.astype(np.uint8))
        report(f"case {self.name}: {total} collapsed faults, {int((self.structural_class != '').sum())} untestable "
               f"by structure, {int(self.shift_fault.sum())} change the shift, {int(active.sum())} left for capture")

        # Random patterns with fault dropping
        patterns = []
        sources = []
        detected_first = np.full(total, -1, dtype=np.int64)
        quiet = 0
        for batch in range(self.args.random_batches):
            bits = self.random_patterns(WORD)
            first, active_after = self.grade(bits, active, first_index=len(patterns))
            new = int(active.sum() - active_after.sum())
            newly = first >= 0
            detected_first[newly] = first[newly]
            active = active_after
            patterns.extend(bits)
            sources.extend(["random"] * len(bits))
            report(f"case {self.name}: random batch {batch + 1}: {new} new, {int((detected_first >= 0).sum())} "
                   f"detected, {int(active.sum())} left")
            quiet = quiet + 1 if new < max(4, total // 20000) else 0
            if quiet >= 2:
                break

        # Top-off by SAT on each remaining fault
        self.sat_outcome = {}
        self.top_off(patterns, sources, active, detected_first)
        # Static compaction in reverse order
        bits = np.array(patterns, dtype=np.uint8)
        keep = self.compact(bits, detected_first >= 0)
        bits = bits[keep]
        kinds = [sources[index] for index in keep]
        report(f"case {self.name}: compaction kept {len(keep)} of {len(patterns)} patterns")

        # Final grading, in order, after the chain test (patterns 0 and 1)
        initial = np.ascontiguousarray(self.capture_candidates.astype(np.uint8))
        first, _ = self.grade(bits, initial, first_index=CHAIN_PATTERNS)
        lost = int(((detected_first >= 0) & (first < 0)).sum())
        if lost:
            raise RuntimeError(f"compaction lost {lost} detected faults")
        self.first = first
        self.bits = bits
        self.kinds = ["chain"] * CHAIN_PATTERNS + kinds

        self.classify()
        if self.pool:
            self.pool.close()
            self.pool.join()
        self.write(time.time() - started)

    # Constants, and reach to the observed points with and without blocking by constants
    def reach_analysis(self, ops, observed):
        graph = self.graph
        count = len(ops)
        changed = [node for node in range(count) if ops[node] != self.ops[node]]
        self.sim.set_ops(changed, [ops[node] for node in changed])
        free_sources = np.array([node for node in range(count) if ops[node] == fm.INPUT], dtype=np.int32)
        zeros = np.zeros(len(free_sources), dtype=np.uint64)
        nodes = np.arange(count, dtype=np.int32)
        hi, lo = self.sim.good(free_sources, zeros, zeros, nodes)
        self.sim.set_ops(changed, [self.ops[node] for node in changed])
        constant = np.full(count, -1, dtype=np.int8)
        constant[(hi & np.uint64(1)) != 0] = 1
        constant[(lo & np.uint64(1)) != 0] = 0
        if not hasattr(self, "fanout_pairs"):
            fanout = [[] for _ in range(count)]
            for node, inputs in enumerate(graph.fanin):
                for index, source in enumerate(inputs):
                    fanout[source].append((node, index))
            self.fanout_pairs = fanout
        fanout = self.fanout_pairs
        order = np.argsort(-self.sim.level, kind="stable")
        reach = np.zeros(count, dtype=bool)
        free = np.zeros(count, dtype=bool)
        for node in order.tolist():
            if node in observed:
                reach[node] = True
                free[node] = True
            for target, index in fanout[node]:
                if reach[target]:
                    reach[node] = True
                if free[target] and not free[node] and \
                        not self.blocked(ops, graph.fanin[target], target, index, constant):
                    free[node] = True
        self.last_analysis = (constant, reach, free)
        return np.array([self.reason_at(node, stuck) for node, stuck in
                         zip(self.fault_nodes.tolist(), self.fault_stuck.tolist())], dtype=object)

    def reason_at(self, node, stuck, analysis=None):
        constant, reach, free = analysis or self.last_analysis
        if not reach[node]:
            return "unused"
        if constant[node] == stuck:
            return "tied"
        if not free[node]:
            return "blocked"
        return ""

    # Structural classes in the wider model, and faults that the case's constants alone make untestable
    def structural(self):
        self.structural_class = self.reach_analysis(self.wide_ops(), self.wide_observed())
        self.wide_analysis = self.last_analysis
        self.constant = self.wide_analysis[0]
        self.case_class = self.reach_analysis(self.ops, self.observed)

    @staticmethod
    def blocked(ops, inputs, target, index, constant):
        op = ops[target]
        if op == fm.AND:
            return any(constant[source] == 0 for k, source in enumerate(inputs) if k != index)
        if op == fm.OR:
            return any(constant[source] == 1 for k, source in enumerate(inputs) if k != index)
        if op == fm.MUX:
            select = constant[inputs[0]]
            if index == 1:
                return select == 1
            if index == 2:
                return select == 0
            return constant[inputs[1]] != -1 and constant[inputs[1]] == constant[inputs[2]]
        return False

    def wide_ops(self):
        """Every port free, memory outputs free and known; clk still pulses."""
        ops = list(self.graph.op)
        ops[self.model.input_ports["clk"]] = fm.CONST1
        for node in self.model.macro_outputs:
            ops[node] = fm.INPUT
        return ops

    def wide_observed(self):
        model = self.model
        return set(self.flop_capture.tolist()) | set(model.output_ports.values()) | set(model.macro_inputs)

    def configs(self):
        conflicts = self.args.conflicts
        model = self.model
        case_ops = list(self.ops)
        memory_ops = list(self.ops)
        for node in model.macro_outputs:
            memory_ops[node] = fm.INPUT
        memory_observed = self.observed | set(model.macro_inputs)
        port_ops = list(self.ops)
        for port in self.held_inputs:
            port_ops[model.input_ports[port]] = fm.INPUT
        port_observed = self.observed | set(model.output_ports.values())
        both_ops = list(memory_ops)
        for port in self.held_inputs:
            both_ops[model.input_ports[port]] = fm.INPUT
        return {
            "case": (case_ops, self.observed, conflicts),
            "wide": (self.wide_ops(), self.wide_observed(), conflicts),
            "memory": (memory_ops, memory_observed, conflicts),
            "held": (port_ops, port_observed, conflicts),
            "memory_held": (both_ops, memory_observed | port_observed, conflicts),
        }

    def solve(self, items):
        if self.pool is None:
            WORKER["configs"] = self.configs_cache
            WORKER["cones"] = self.cones
            WORKER["levels"] = self.sim.level.tolist()
            WORKER["max_support"] = self.args.max_support
            if self.threads > 1:
                self.pool = multiprocessing.get_context("fork").Pool(self.threads)
            else:
                self.pool = False
        if not self.pool:
            return [solve_worker(item) for item in items]
        return self.pool.map(solve_worker, items, chunksize=2)

    def top_off(self, patterns, sources, active, detected_first):
        self.cones = fault_sat.Cones(self.graph.op, self.graph.fanin)
        self.configs_cache = self.configs()
        targets = [index for index in range(len(active)) if active[index]]
        self.report(f"case {self.name}: SAT top-off on {len(targets)} faults")
        chunk = max(64, 32 * self.threads)
        position = 0
        solved = collections.Counter()
        source_index = {int(node): column for column, node in enumerate(self.sources)}
        while position < len(targets):
            batch = []
            for index in targets[position:position + chunk]:
                if detected_first[index] >= 0:
                    continue
                if self.case_class[index]:
                    self.sat_outcome[index] = fault_sat.UNTESTABLE
                    solved["case constants"] += 1
                    continue
                batch.append(index)
            position += chunk
            items = [(index, int(self.fault_nodes[index]), int(self.fault_stuck[index]), "case") for index in batch]
            cubes = []
            for fault, _, outcome, values in self.solve(items):
                self.sat_outcome[fault] = outcome
                solved[outcome] += 1
                if outcome == fault_sat.DETECTED:
                    cubes.append({source_index[node]: value for node, value in values.items()})
            merged = []
            for cube in cubes:
                for slot in merged:
                    if all(slot.get(key, value) == value for key, value in cube.items()):
                        slot.update(cube)
                        break
                else:
                    merged.append(dict(cube))
            if not merged:
                continue
            bits = self.random_patterns(len(merged))
            for row, cube in enumerate(merged):
                columns = np.fromiter(cube.keys(), dtype=np.int64)
                bits[row, columns] = np.fromiter(cube.values(), dtype=np.uint8)
            still = np.ascontiguousarray((self.capture_candidates & (detected_first < 0)).astype(np.uint8))
            first, _ = self.grade(bits, still, first_index=len(patterns))
            newly = first >= 0
            detected_first[newly] = first[newly]
            missed = [fault for fault in batch if self.sat_outcome.get(fault) == fault_sat.DETECTED
                      and detected_first[fault] < 0]
            if missed:
                raise RuntimeError(f"{len(missed)} faults that SAT detects are not detected in simulation, "
                                   f"first {self.grader.site_names[self.fault_nodes_site(missed[0])]}")
            patterns.extend(bits)
            sources.extend(["topoff"] * len(bits))
            self.report(f"case {self.name}: top-off {min(position, len(targets))}/{len(targets)}: "
                        f"{dict(solved)}, {len(merged)} patterns from {len(cubes)} cubes, "
                        f"{int(newly.sum())} detected")

    def fault_nodes_site(self, fault):
        return int(self.grader.collapsed[fault]) // 2

    def compact(self, bits, detected):
        """Reverse-order fault simulation: keep a pattern only when it detects a fault that later ones miss."""
        active = np.ascontiguousarray((self.capture_candidates & detected).astype(np.uint8))
        keep = []
        count = bits.shape[0]
        for end in range(count, 0, -WORD):
            start = max(0, end - WORD)
            chunk = bits[start:end]
            detect, _ = self.simulate(chunk, active)
            hit = detect != 0
            if not hit.any():
                continue
            # Credit each fault to the latest pattern that detects it
            highest = np.array([int(word).bit_length() - 1 for word in detect[hit]], dtype=np.int64)
            for row in sorted(set((start + highest).tolist()), reverse=True):
                keep.append(row)
            active[hit] = 0
        return sorted(keep)

    # Chain test: a 0011 stream loaded twice; the second load unloads the first
    def chain_test(self):
        grader = self.grader
        model = self.model
        chains = grader.chains["chains"]
        length = grader.chains["shift_length"]
        inputs = model.input_ports
        ops = list(self.graph.op)
        ops[inputs["clk"]] = fm.CONST1
        for port in ("scan_en", "scan_mode") + tuple(SHIFT_TEST_INPUTS):
            if port in inputs:
                ops[inputs[port]] = fm.CONST1
        # Data inputs are unknown while shifting, so one chain test serves both cases
        for port in self.pattern_inputs:
            if not port.startswith("scan_") and port not in SHIFT_TEST_INPUTS:
                ops[inputs[port]] = fm.XSRC
        for node in model.macro_outputs:
            ops[node] = fm.XSRC

        # Stream, compared bits and expected values
        scan_in = [inputs[chain["scan_in"]] for chain in chains]
        scan_out = [model.output_ports[chain["scan_out"]] for chain in chains]
        cycles = 2 * length
        stream = np.zeros((cycles, len(chains)), dtype=np.int8)
        compare = np.zeros((cycles, len(chains)), dtype=np.int8)
        expected = np.full((cycles, len(chains)), 2, dtype=np.int8)
        chain_values = []
        for column, chain in enumerate(chains):
            cells = chain["cells"]
            size = len(cells)
            values = [(((length - 1 - position) // 2) % 2) ^ int(cell["invert_from_scan_in"])
                      for position, cell in enumerate(cells)]
            chain_values.append(values)
            for cycle in range(length):
                position = length - 1 - cycle
                bit = values[position] ^ int(cells[position]["invert_from_scan_in"]) if position < size else 0
                stream[cycle, column] = bit
                stream[length + cycle, column] = bit
                if cycle < size:
                    position = size - 1 - cycle
                    compare[length + cycle, column] = 1
                    expected[length + cycle, column] = values[position] ^ int(cells[position]["invert_to_scan_out"])
        self.chain_values = chain_values

        changed = [node for node in range(len(ops)) if ops[node] != self.ops[node]]
        self.sim.set_ops(changed, [ops[node] for node in changed])
        try:
            shift = getattr(grader, "shift_structure", None)
            if shift is None:
                shift = self.shift_structure(scan_out, ops)
                grader.shift_structure = shift
            base, neutral, extra_of = shift
            # A fault changes the shift when it sits on the shift structure at a value the shift does not hold
            shift_fault = np.array([int(node) in base and (int(node), int(stuck)) not in neutral
                                    for node, stuck in zip(self.fault_nodes, self.fault_stuck)], dtype=bool)
            self.shift_fault = shift_fault
            cache = grader.__dict__.setdefault("chain_cache", {})
            unknown = grader.__dict__.setdefault("chain_unknown", {})
            candidates = [index for index in range(len(shift_fault))
                          if shift_fault[index] and self.structural_class[index] == ""]
            todo = [index for index in candidates if index not in cache]
            self.report(f"case {self.name}: chain test over {cycles} shift cycles on {len(todo)} faults "
                        f"({len(candidates) - len(todo)} known from the other case)")
            if todo or not hasattr(grader, "chain_checked"):
                detected, lost, trace = self.shift_run(todo, base, extra_of, scan_in, scan_out, stream, compare, 2)
                wrong = int(((compare == 1) & (trace != expected)).sum())
                if wrong:
                    cycle, column = np.argwhere((compare == 1) & (trace != expected))[0]
                    raise RuntimeError(f"chain test: the good machine unloads {wrong} bits other than loaded, "
                                       f"first on {chains[column]['scan_out']} at shift cycle {cycle - length}")
                grader.chain_checked = int(compare.sum())
                for index, hit, blur in zip(todo, detected, lost):
                    cache[index] = bool(hit.any())
                    unknown[index] = bool(blur.any())
                # A flip-flop whose clock never pulses holds its power-up value, so a chain unloads that one value
                # after its last such flip-flop. Where one chain shows the fault from an all-0 and from an all-1
                # start, it shows it from any start. This holds for a stopped clock and for a gate whose enable is
                # tied low.
                stopped = [index for index in todo if not cache[index] and
                           (int(self.fault_nodes[index]) in grader.clock_nodes or
                            int(self.fault_nodes[index]) in self.closed_gate_test_pins(stuck_at=0, index=index))]
                if stopped:
                    low, _, _ = self.shift_run(stopped, base, extra_of, scan_in, scan_out, stream, compare, 0)
                    high, _, _ = self.shift_run(stopped, base, extra_of, scan_in, scan_out, stream, compare, 1)
                    for index, one, other in zip(stopped, low, high):
                        cache[index] = bool((one & other).any())
        finally:
            self.sim.set_ops(changed, [self.ops[node] for node in changed])
        self.chain_detected = {index for index in candidates if cache[index]}
        self.report(f"case {self.name}: chain test detects {len(self.chain_detected)} of {len(candidates)}; "
                    f"the good machine unloads all {grader.chain_checked} compared bits as loaded")

        # Credit by implication: a stuck scan enable or scan path that leaves the unload unknown where the good
        # machine knows it. A fault whose faulty unload is known and right throughout is never credited.
        if not hasattr(grader, "implication"):
            grader.implication = grader.implication_rule(grader.shift_value)
        self.chain_implied = {}
        for index in candidates:
            if cache[index] or not unknown.get(index):
                continue
            rule = grader.implication.get((int(self.fault_nodes[index]), int(self.fault_stuck[index])))
            if rule:
                self.chain_implied[index] = rule
        self.report(f"case {self.name}: {len(self.chain_implied)} more detected by implication "
                    f"({sum(1 for rule in self.chain_implied.values() if rule == 'scan enable')} scan enable, "
                    f"{sum(1 for rule in self.chain_implied.values() if rule == 'scan path')} scan path)")

    def closed_gate_test_pins(self, stuck_at, index):
        """Test pins of clock gates whose enable is a tie constant 0, when the fault holds the pin at 0."""
        if int(self.fault_stuck[index]) != stuck_at:
            return set()
        if not hasattr(self, "closed_gates"):
            pins = set()
            for name, clock, enable in self.model.clock_gates:
                test_pin = self.model.pin_node.get(f"{name}/SE")
                enable_pin = self.model.pin_node.get(f"{name}/ENA")
                if test_pin is not None and enable_pin is not None and self.constant[enable_pin] == 0:
                    pins.add(test_pin)
            self.closed_gates = pins
        return self.closed_gates

    def shift_structure(self, scan_out, ops):
        """Nodes that a shift needs: scan paths, clocks, scan enables; D and clock-gate enables stay X."""
        grader = self.grader
        model = self.model
        graph = self.graph
        stops = set()
        se_pins = {}
        for name, node, kind in model.sites:
            instance, _, pin = name.rpartition("/")
            cell = grader.cells.get(model.instance_master.get(instance, ""))
            if cell is None:
                continue
            if cell.kind() == "flop" and pin == "D":
                stops.add(node)
            if cell.kind() == "clock_gate" and pin == "ENA":
                stops.add(node)
        for name, node, kind in model.sites:
            instance, _, pin = name.rpartition("/")
            cell = grader.cells.get(model.instance_master.get(instance, ""))
            if cell is not None and pin == "SE" and cell.kind() in ("flop", "clock_gate"):
                functional = f"{instance}/{'D' if cell.kind() == 'flop' else 'ENA'}"
                se_pins[node] = model.pin_node[functional]
        roots = set(self.flop_capture.tolist()) | set(scan_out) | set(se_pins)
        base = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in base:
                continue
            base.add(node)
            for source in graph.fanin[node]:
                if source not in stops and source not in base:
                    stack.append(source)
        cones = fault_sat.Cones(graph.op, graph.fanin)
        extra_cache = {}

        def forward_within(node):
            seen = {node}
            stack = [node]
            while stack:
                current = stack.pop()
                for target in cones.fanout[current]:
                    if target in base and target not in seen:
                        seen.add(target)
                        stack.append(target)
            return seen

        def extra_of(node):
            """The D or enable cones that a fault reaches through scan enable pins."""
            reached = [pin for pin in forward_within(node) if pin in se_pins] if node in base else []
            functional = sorted(se_pins[pin] for pin in reached)
            if not functional:
                return frozenset()
            key = tuple(functional)
            if key not in extra_cache:
                extra_cache[key] = frozenset(cones.backward(functional))
            return extra_cache[key]

        # Values that the shift holds constant: a fault to the same value leaves the shift as it is
        free_sources = np.array([node for node in range(len(ops)) if ops[node] == fm.INPUT], dtype=np.int32)
        zeros = np.zeros(len(free_sources), dtype=np.uint64)
        hi, lo = self.sim.good(free_sources, zeros, zeros, np.arange(len(ops), dtype=np.int32))
        grader.shift_value = np.where(hi & np.uint64(1), 1, np.where(lo & np.uint64(1), 0, -1)).astype(np.int8)
        neutral = set()
        for node in base:
            if hi[node] & np.uint64(1):
                neutral.add((node, 1))
            elif lo[node] & np.uint64(1):
                neutral.add((node, 0))
        for node in grader.clock_nodes:
            neutral.discard((node, 0))
            neutral.discard((node, 1))
        self.report(f"shift structure: {len(base)} of {len(graph.op)} nodes, {len(se_pins)} scan enable pins, "
                    f"{len(neutral)} constant while shifting")
        return base, neutral, extra_of

    def shift_run(self, faults, base, extra_of, scan_in, scan_out, stream, compare, initial):
        level = self.sim.level
        base_order = sorted(base, key=lambda node: (level[node], node))
        plain = []
        widened = []
        for index in faults:
            extra = extra_of(int(self.fault_nodes[index])) if base else frozenset()
            (widened if extra else plain).append((index, extra))
        widened.sort(key=lambda item: int(self.fault_nodes[item[0]]))
        groups = [plain[k:k + 63] for k in range(0, len(plain), 63)]
        groups += [widened[k:k + 63] for k in range(0, len(widened), 63)]
        if not groups:
            groups = [[]]
        order_lists = [np.array(base_order, dtype=np.int32)]
        node_start, node_count, group_faults, fault_order = [], [], [0], []
        offset = len(base_order)
        for group in groups:
            extra = set()
            for _, more in group:
                extra |= more
            if extra - base:
                nodes = sorted(base | extra, key=lambda node: (level[node], node))
                order_lists.append(np.array(nodes, dtype=np.int32))
                node_start.append(offset)
                node_count.append(len(nodes))
                offset += len(nodes)
            else:
                node_start.append(0)
                node_count.append(len(base_order))
            fault_order.extend(index for index, _ in group)
            group_faults.append(len(fault_order))
        nodes = np.ascontiguousarray(np.concatenate(order_lists))
        sites = np.ascontiguousarray(self.fault_nodes[fault_order], dtype=np.int32)
        stuck = np.ascontiguousarray(self.fault_stuck[fault_order], dtype=np.int8)
        detected = np.zeros((len(fault_order), len(scan_out)), dtype=np.uint8)
        unknown = np.zeros((len(fault_order), len(scan_out)), dtype=np.uint8)
        trace = np.zeros(compare.shape, dtype=np.int8)
        watch = np.array(scan_out, dtype=np.int32)
        sources = np.array(scan_in, dtype=np.int32)
        states = np.ascontiguousarray(self.flop_state)
        captures = np.ascontiguousarray(self.flop_capture)
        group_faults = np.array(group_faults, dtype=np.int32)
        node_start = np.array(node_start, dtype=np.int64)
        node_count = np.array(node_count, dtype=np.int32)
        stream = np.ascontiguousarray(stream)
        compare = np.ascontiguousarray(compare)
        self.sim.engine.shift_sim(self.sim.handle, len(states), states.ctypes.data, captures.ctypes.data,
                                  len(sources), sources.ctypes.data, compare.shape[0], stream.ctypes.data,
                                  len(watch), watch.ctypes.data, compare.ctypes.data, initial, len(groups),
                                  group_faults.ctypes.data, node_start.ctypes.data, node_count.ctypes.data,
                                  nodes.ctypes.data, sites.ctypes.data, stuck.ctypes.data, detected.ctypes.data,
                                  unknown.ctypes.data, trace.ctypes.data, self.threads)
        position = {index: k for k, index in enumerate(fault_order)}
        return ([detected[position[index]] for index in faults], [unknown[position[index]] for index in faults],
                trace)

    def pattern_cells(self, row, chain):
        index = {name: k for k, name in enumerate(self.flop_names)}
        return [int(row[index[cell["name"]]]) for cell in chain["cells"]]

    # Classes for every collapsed fault
    def classify(self):
        total = len(self.fault_nodes)
        classes = np.array(["ND"] * total, dtype=object)
        reasons = np.array(["aborted"] * total, dtype=object)
        pattern = np.full(total, -1, dtype=np.int64)
        subclass = np.array(["-"] * total, dtype=object)
        pending = []
        shift_left = set()
        for index in range(total):
            if self.structural_class[index]:
                classes[index], reasons[index] = "UT", self.structural_class[index]
            elif index in self.chain_detected:
                classes[index], reasons[index], pattern[index], subclass[index] = "DT", "chain", 0, "DS"
            elif index in self.chain_implied:
                classes[index], reasons[index], pattern[index], subclass[index] = "DT", "chain", 0, "DI"
            elif self.first[index] >= 0:
                classes[index], reasons[index], subclass[index] = "DT", "capture", "DS"
                pattern[index] = self.first[index]
            else:
                pending.append(index)
                if self.shift_fault[index]:
                    shift_left.add(index)
        self.report(f"case {self.name}: proving {len(pending)} undetected faults untestable or ATPG-untestable")
        items = [(index, int(self.fault_nodes[index]), int(self.fault_stuck[index]), "wide") for index in pending]
        wide = {fault: outcome for fault, _, outcome, _ in self.solve(items)}
        relax = []
        for index in pending:
            outcome = wide[index]
            if outcome in (fault_sat.UNTESTABLE, fault_sat.UNOBSERVABLE):
                classes[index], reasons[index] = "UT", "redundant" if outcome == fault_sat.UNTESTABLE else "unused"
            elif outcome == fault_sat.ABORTED:
                classes[index], reasons[index] = "ND", "aborted"
            elif index in shift_left:
                # It changes the shift, so no capture pattern can be credited with it, and the chain test misses it
                classes[index], reasons[index] = "AU", "shift"
            elif self.sat_outcome.get(index) == fault_sat.ABORTED:
                classes[index], reasons[index] = "ND", "aborted"
            else:
                relax.append(index)
        # Relax one constraint at a time to name the cause; a cause that no SAT call could settle stays undecided
        steps = ["memory"] + (["held", "memory_held"] if self.name == "held" else [])
        undecided = set()
        for step in steps:
            items = [(index, int(self.fault_nodes[index]), int(self.fault_stuck[index]), step) for index in relax]
            outcomes = {fault: outcome for fault, _, outcome, _ in self.solve(items)}
            left = []
            for index in relax:
                if outcomes[index] == fault_sat.DETECTED:
                    classes[index], reasons[index] = "AU", "held" if step == "held" else "memory"
                else:
                    if outcomes[index] == fault_sat.ABORTED:
                        undecided.add(index)
                    left.append(index)
            relax = left
        for index in relax:
            classes[index], reasons[index] = "AU", "undecided" if index in undecided else "test_mode"
        self.classes, self.reasons, self.pattern, self.subclass = classes, reasons, pattern, subclass

    def write(self, seconds):
        grader = self.grader
        out = grader.out
        position = {int(fault): k for k, fault in enumerate(grader.collapsed)}
        rows = []
        counts = {"uncollapsed": collections.Counter(), "collapsed": collections.Counter()}
        implied = {"uncollapsed": collections.Counter(), "collapsed": collections.Counter()}
        reason_counts = collections.Counter()
        unit_loss = collections.Counter()
        unit_total = collections.Counter()
        spare_counts = collections.Counter()
        for fault in range(grader.fault_count):
            site = fault // 2
            representative = int(grader.representative[fault])
            k = position[representative]
            klass, reason, pattern, subclass = self.classes[k], self.reasons[k], self.pattern[k], self.subclass[k]
            if klass == "UT" and reason in ("unused", "tied", "blocked"):
                # Equivalent faults share the class; each takes the structural reason of its own site
                reason = self.reason_at(int(grader.fault_node[fault]), int(grader.fault_stuck[fault]),
                                        self.wide_analysis) or reason
            unit = grader.site_unit[site]
            spare = grader.site_spare[site]
            counts["uncollapsed"][klass] += 1
            reason_counts[(klass, reason)] += 1
            if subclass == "DI":
                implied["uncollapsed"][self.chain_implied[k]] += 1
            unit_total[unit] += 1
            if klass != "DT":
                unit_loss[(unit, klass, reason)] += 1
            spare_counts[(spare, klass)] += 1
            rows.append("\t".join([grader.site_names[site], str(fault % 2), klass, reason,
                                   f"{grader.site_names[representative // 2]}/{representative % 2}", unit, spare,
                                   str(pattern) if pattern >= 0 else "-", subclass]))
        for k in range(len(grader.collapsed)):
            counts["collapsed"][self.classes[k]] += 1
            if self.subclass[k] == "DI":
                implied["collapsed"][self.chain_implied[k]] += 1
        with open(out / f"faults_{self.name}.tsv", "w") as handle:
            handle.write("site\tstuck\tclass\treason\trepresentative\tunit\tspare\tpattern\tsubclass\n")
            handle.write("\n".join(rows) + "\n")

        def coverages(counter):
            total = sum(counter.values())
            testable = total - counter["UT"]
            return (round(100.0 * counter["DT"] / total, 2) if total else 0.0,
                    round(100.0 * counter["DT"] / testable, 2) if testable else 0.0)

        unknown, collar = self.write_patterns()
        length = grader.chains["shift_length"]
        pattern_count = len(self.kinds)
        capture_count = pattern_count - CHAIN_PATTERNS
        # Each pattern loads while the last one unloads, then captures in one cycle; one unload ends the test
        shift_cycles = (pattern_count + 1) * length
        cycles = shift_cycles + capture_count
        flops = sum(len(chain["cells"]) for chain in grader.chains["chains"])
        volume = pattern_count * 2 * flops + capture_count * (len(self.pattern_inputs) + len(self.model.netlist.outputs))
        summary = {
            "case": self.name,
            "netlist": source_name(grader.args.netlist),
            "netlist_sha256": grader.netlist.sha256,
            "seed": grader.args.seed,
            "threads": grader.args.threads,
            "uncollapsed": {"total": sum(counts["uncollapsed"].values()), **{c: counts["uncollapsed"][c]
                                                                             for c in ("DT", "UT", "AU", "ND")}},
            "collapsed": {"total": sum(counts["collapsed"].values()), **{c: counts["collapsed"][c]
                                                                         for c in ("DT", "UT", "AU", "ND")}},
            "detected_by_implication": {
                "uncollapsed": sum(implied["uncollapsed"].values()),
                "collapsed": sum(implied["collapsed"].values()),
                "by_rule": {rule: implied["uncollapsed"][rule] for rule in ("scan enable", "scan path")},
            },
            "fault_coverage": {"uncollapsed": coverages(counts["uncollapsed"])[0],
                               "collapsed": coverages(counts["collapsed"])[0]},
            "test_coverage": {"uncollapsed": coverages(counts["uncollapsed"])[1],
                              "collapsed": coverages(counts["collapsed"])[1]},
            "reasons": {f"{klass} {reason}": value for (klass, reason), value in sorted(reason_counts.items())},
            "patterns": {"total": pattern_count, **{kind: self.kinds.count(kind)
                                                    for kind in ("chain", "random", "topoff")}},
            "unknown_unload_bits": unknown,
            "memory_collar": collar,
            "shift_length": length,
            "chains": len(grader.chains["chains"]),
            "scan_flops": flops,
            "non_scan_flops": grader.non_scan,
            "shift_cycles": shift_cycles,
            "test_cycles": cycles,
            "test_time_ms_at_100MHz": round(cycles * 10e-9 * 1e3, 3),
            "data_volume_bits": volume,
            "spares": {f"{spare} {klass}": value for (spare, klass), value in sorted(spare_counts.items())
                       if spare != "-"},
            "losses_by_unit": [[unit, klass, reason, value, unit_total[unit]]
                               for (unit, klass, reason), value in unit_loss.most_common()],
            "run_seconds": round(seconds, 1),
        }
        (out / f"summary_{self.name}.json").write_text(json.dumps(summary, indent=1) + "\n")

        # A sample of detected faults for the capture simulation to force, drawn with the run's seed
        detected = [fault for fault in range(grader.fault_count)
                    if self.classes[position[int(grader.representative[fault])]] == "DT"]
        chooser = random.Random(grader.args.seed)
        sample = sorted(chooser.sample(detected, min(SAMPLE_SIZE, len(detected))))
        records = []
        for fault in sample:
            k = position[int(grader.representative[fault])]
            records.append({"site": grader.site_names[fault // 2], "stuck": fault % 2,
                            "kind": grader.site_kinds[fault // 2], "reason": self.reasons[k],
                            "pattern": int(self.pattern[k])})
        (out / f"faults_sample_{self.name}.json").write_text(json.dumps(records, indent=1) + "\n")
        self.report(f"case {self.name}: wrote faults_{self.name}.tsv, summary_{self.name}.json, "
                    f"patterns_{self.name}.json")
        unc = summary["uncollapsed"]
        print(f"fault_grade: done case {self.name}: {unc['total']} faults, DT {unc['DT']} "
              f"(DI {summary['detected_by_implication']['uncollapsed']}), UT {unc['UT']}, AU {unc['AU']}, "
              f"ND {unc['ND']}, test coverage {summary['test_coverage']['uncollapsed']}%, {pattern_count} patterns, "
              f"{unknown['total']} unknown unload bits", flush=True)

    # Sources of unknown values, grouped by what a reader would fix: a memory, a held port, an open pin
    def unknown_groups(self):
        model = self.model
        groups = collections.defaultdict(list)
        memory_of = {}
        macro_outputs = set(model.macro_outputs)
        for name, node, kind in model.sites:
            if kind == "output" and node in macro_outputs:
                memory_of[node] = name.rsplit("/", 1)[0]
        held = {model.input_ports[port]: port for port in self.held_inputs}
        for node, op in enumerate(self.ops):
            if op != fm.XSRC:
                continue
            if node in memory_of:
                groups[f"memory {memory_of[node]}"].append(node)
            elif node in held:
                groups[f"held input {held[node].split('[', 1)[0]}"].append(node)
            else:
                label = self.graph.label[node]
                groups[f"open pin {label[1] if label else node}"].append(node)
        return groups

    def unknown_causes(self, hi, lo, flops, unknown_rows):
        """Name the source of each unknown unload bit: the groups that make it known when they alone are fixed."""
        groups = self.__dict__.setdefault("x_groups", self.unknown_groups())
        unknown_flops = np.nonzero(unknown_rows)[0].tolist()
        suspects = sorted({group for flop in unknown_flops for group in self.cone_groups(flop, groups)})
        resolved = {}
        for group in suspects:
            nodes = groups[group]
            resolved[group] = np.zeros(flops, dtype=np.uint64)
            for value in (fm.CONST0, fm.CONST1):
                self.sim.set_ops(nodes, [value] * len(nodes))
                fixed_hi, fixed_lo = self.sim.good(self.sources, hi, lo, self.flop_capture)
                resolved[group] |= (fixed_hi | fixed_lo) & unknown_rows
            self.sim.set_ops(nodes, [self.ops[node] for node in nodes])
        causes = collections.Counter()
        for flop in unknown_flops:
            word = int(unknown_rows[flop])
            for bit in range(WORD):
                if not (word >> bit) & 1:
                    continue
                names = [group for group in suspects if (int(resolved[group][flop]) >> bit) & 1]
                if not names:
                    # No single source settles it: name every source in the flop's cone
                    names = self.cone_groups(flop, groups)
                if not names:
                    raise RuntimeError(f"unknown unload bit of {self.flop_names[flop]} has no unknown source")
                causes[(bit, " + ".join(names))] += 1
        return causes

    def cone_groups(self, flop, groups):
        cache = self.__dict__.setdefault("cone_group_cache", {})
        if flop not in cache:
            if not hasattr(self, "x_member"):
                self.x_member = {node: group for group, nodes in groups.items() for node in nodes}
            if not hasattr(self, "cones"):
                self.cones = fault_sat.Cones(self.graph.op, self.graph.fanin)
            found = self.cones.backward([int(self.flop_capture[flop])])
            cache[flop] = sorted({self.x_member[node] for node in found if node in self.x_member})
        return cache[flop]

    def write_patterns(self):
        grader = self.grader
        model = self.model
        chains = grader.chains["chains"]
        flop_index = {name: k for k, name in enumerate(self.flop_names)}
        input_column = {port: len(self.flop_state) + k for k, port in enumerate(self.input_sources)}
        outputs = model.netlist.outputs
        observed_outputs = set(self.observed_outputs)
        bypass, observe, direct = grader.__dict__.setdefault("collar", grader.collar_points())
        bypass_sites = np.ascontiguousarray(np.repeat(np.array(bypass, dtype=np.int32), 2))
        bypass_stuck = np.ascontiguousarray(np.tile(np.array([0, 1], dtype=np.int8), len(bypass)))
        bypass_active = np.ones(len(bypass_sites), dtype=np.uint8)
        records = []
        unknown_total = 0
        unknown_patterns = 0
        unknown_by_cause = collections.Counter()
        collar_patterns = 0

        # The chain test, loaded twice so that the second load unloads the first
        for index in range(CHAIN_PATTERNS):
            records.append({"index": index, "source": "chain",
                            "load": ["".join(str(v) for v in values) for values in self.chain_values],
                            "capture": False, "inputs": "", "outputs": "",
                            "unload": ["".join(str(v) for v in values) for values in self.chain_values],
                            "unknown_unload": 0, "unknown_causes": {}, "collar": {"bypass": 0, "observe": 0}})

        def text(hi, lo, bit):
            return "1" if (int(hi) >> bit) & 1 else "0" if (int(lo) >> bit) & 1 else "X"

        for start in range(0, len(self.bits), WORD):
            chunk = self.bits[start:start + WORD]
            hi, lo, mask = self.pack(chunk)
            read_hi, read_lo = self.sim.good(self.sources, hi, lo, self.read_nodes)
            flops = len(self.flop_capture)

            # Unknown unload bits and their sources
            unknown_rows = ~(read_hi[:flops] | read_lo[:flops]) & np.uint64(mask)
            causes = self.unknown_causes(hi, lo, flops, unknown_rows) if unknown_rows.any() else {}
            self.sim.good(self.sources, hi, lo, self.read_nodes)

            # Read data bits that a register captures through a collar's bypass
            sensitized = np.zeros(0, dtype=np.uint64)
            if len(bypass_sites):
                self.sim.set_observed(set(self.flop_capture.tolist()))
                detect = self.sim.faults(bypass_sites, bypass_stuck, bypass_active, mask)
                self.sim.set_observed(self.observed)
                sensitized = detect[0::2] | detect[1::2]
            for row in range(chunk.shape[0]):
                index = start + row + CHAIN_PATTERNS
                values = chunk[row]
                load = ["".join(str(int(values[flop_index[cell["name"]]])) for cell in chain["cells"])
                        for chain in chains]
                unload = ["".join(text(read_hi[flop_index[cell["name"]]], read_lo[flop_index[cell["name"]]], row)
                                  for cell in chain["cells"]) for chain in chains]
                inputs = []
                for port in self.pattern_inputs:
                    if port in CAPTURE_CONSTANTS:
                        inputs.append(str(CAPTURE_CONSTANTS[port]))
                    elif port in input_column:
                        inputs.append(str(int(values[input_column[port]])))
                    else:
                        inputs.append("X")
                expected = []
                for k, port in enumerate(outputs):
                    if port in observed_outputs:
                        expected.append(text(read_hi[flops + k], read_lo[flops + k], row))
                    else:
                        expected.append("X")
                row_causes = {name: count for (bit, name), count in sorted(causes.items()) if bit == row}
                row_unknown = sum(bits.count("X") for bits in unload)
                if row_unknown != sum(row_causes.values()):
                    raise RuntimeError(f"pattern {index}: {row_unknown} unknown unload bits but "
                                       f"{sum(row_causes.values())} with a named source")
                unknown_total += row_unknown
                unknown_patterns += row_unknown > 0
                unknown_by_cause.update(row_causes)
                through = int(sum((int(word) >> row) & 1 for word in sensitized))
                changed = 0
                for flop in observe:
                    after = text(read_hi[flop], read_lo[flop], row)
                    changed += after != "X" and int(after) != int(values[flop])
                collar_patterns += through + changed > 0
                records.append({"index": index, "source": self.kinds[index], "load": load, "capture": True,
                                "inputs": "".join(inputs), "outputs": "".join(expected), "unload": unload,
                                "unknown_unload": row_unknown, "unknown_causes": row_causes,
                                "collar": {"bypass": through, "observe": changed}})
        document = {
            "generator": "scripts/fault_grade.py",
            "netlist": source_name(grader.args.netlist),
            "netlist_sha256": grader.netlist.sha256,
            "chain_map": source_name(grader.out / "chain_map.json"),
            "case": self.name,
            "seed": grader.args.seed,
            "threads": grader.args.threads,
            "inputs": self.pattern_inputs,
            "outputs": outputs,
            "unknown_unload_bits": unknown_total,
            "unknown_by_cause": dict(unknown_by_cause.most_common()),
            "collar_patterns": collar_patterns,
            "patterns": records,
        }
        (grader.out / f"patterns_{self.name}.json").write_text(json.dumps(document) + "\n")
        unknown = {"total": unknown_total, "patterns": unknown_patterns,
                   "by_cause": dict(unknown_by_cause.most_common())}
        collar = {"bypass_cells": len(bypass), "observe_flops": len(observe),
                  "registers_without_bypass": len(direct), "patterns": collar_patterns}
        named = ", ".join(f"{name} {count}" for name, count in unknown_by_cause.most_common(5))
        self.report(f"case {self.name}: {unknown_total} unknown unload bits in {unknown_patterns} patterns"
                    + (f", most from {named}" if named else ""))
        self.report(f"case {self.name}: {collar_patterns} of {len(records) - CHAIN_PATTERNS} capture patterns "
                    f"capture through a memory collar ({len(bypass)} bypass cells, {len(observe)} observe flops, "
                    f"{len(direct)} flops that take read data with no bypass)")
        return unknown, collar


def run_case(grader, case, engine, report):
    Case(grader, case, engine, report).run()
