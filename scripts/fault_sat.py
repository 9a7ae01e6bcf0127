"""Stuck-at test generation by SAT on a fault's cone."""

from pysat.solvers import Solver

from fault_model import AND, BUF, CONST0, CONST1, INPUT, MUX, NOT, OR, XOR, XSRC

SOLVER = "minisat22"

# Outcomes
DETECTED, UNTESTABLE, ABORTED, UNOBSERVABLE = "detected", "untestable", "aborted", "unobservable"


class Cones:
    """Forward and backward reach over the model graph."""

    def __init__(self, op, fanin):
        self.op = op
        self.fanin = fanin
        fanout = [[] for _ in op]
        for node, inputs in enumerate(fanin):
            for source in inputs:
                fanout[source].append(node)
        self.fanout = fanout

    def forward(self, start):
        seen = {start}
        stack = [start]
        while stack:
            node = stack.pop()
            for next_node in self.fanout[node]:
                if next_node not in seen:
                    seen.add(next_node)
                    stack.append(next_node)
        return seen

    def backward(self, starts, within=None):
        seen = set(starts)
        stack = list(starts)
        while stack:
            node = stack.pop()
            for source in self.fanin[node]:
                if source not in seen and (within is None or source in within):
                    seen.add(source)
                    stack.append(source)
        return seen


class Encoder:
    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.true = 1

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, literals):
        """A literal equal to the AND of the literals."""
        literals = [lit for lit in literals if lit != self.true]
        if any(lit == -self.true for lit in literals):
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for lit in literals:
            self.clauses.append([-out, lit])
        self.clauses.append([out] + [-lit for lit in literals])
        return out

    def disjunction(self, literals):
        literals = [lit for lit in literals if lit != -self.true]
        if any(lit == self.true for lit in literals):
            return self.true
        if not literals:
            return -self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for lit in literals:
            self.clauses.append([out, -lit])
        self.clauses.append([-out] + literals)
        return out

    def gate(self, op, inputs):
        """Dual-rail (one, zero) literals of a node from its inputs' pairs, with the simulator's X rules."""
        if op == BUF:
            return inputs[0]
        if op == NOT:
            return inputs[0][1], inputs[0][0]
        if op == AND:
            return self.conjunction([i[0] for i in inputs]), self.disjunction([i[1] for i in inputs])
        if op == OR:
            return self.disjunction([i[0] for i in inputs]), self.conjunction([i[1] for i in inputs])
        if op == XOR:
            result = inputs[0]
            for other in inputs[1:]:
                one = self.disjunction([self.conjunction([result[0], other[1]]),
                                       self.conjunction([result[1], other[0]])])
                zero = self.disjunction([self.conjunction([result[0], other[0]]),
                                        self.conjunction([result[1], other[1]])])
                result = (one, zero)
            return result
        if op == MUX:
            select, low, high = inputs
            one = self.disjunction([self.conjunction([select[0], high[0]]), self.conjunction([select[1], low[0]]),
                                   self.conjunction([low[0], high[0]])])
            zero = self.disjunction([self.conjunction([select[0], high[1]]), self.conjunction([select[1], low[1]]),
                                    self.conjunction([low[1], high[1]])])
            return one, zero
        raise ValueError(f"operation {op} in a cone")


def solve_fault(cones, ops, observed, site, stuck, conflicts, fixed=None, levels=None, stages=(16, 256),
                max_support=None):
    """Try the nearest observed points first; only the last stage, with every point, can prove a fault untestable."""
    reach = cones.forward(site)
    points = [node for node in reach if node in observed]
    if not points:
        return UNOBSERVABLE, {}
    if levels is not None and len(points) > stages[0]:
        points.sort(key=lambda node: (levels[node], node))
        for size in stages:
            if size >= len(points):
                break
            outcome, values = solve_points(cones, ops, reach, points[:size], site, stuck, conflicts, fixed)
            if outcome == DETECTED:
                return outcome, values
    return solve_points(cones, ops, reach, points, site, stuck, conflicts, fixed, max_support)


def solve_points(cones, ops, reach, points, site, stuck, conflicts, fixed=None, max_support=None):
    """Look for a pattern that detects site stuck-at value under the source ops given (INPUT is free and known).

    ops: the operation of every node for this model (sources INPUT, XSRC, CONST0 or CONST1).
    observed: a set of observed nodes. fixed: source node -> 0/1 held values (treated as constants).
    Returns (outcome, {source node: value}).
    """
    faulty_nodes = cones.backward(points, within=reach)
    faulty_nodes.add(site)
    support = cones.backward(faulty_nodes)
    if max_support and len(support) > max_support:
        return ABORTED, {}

    encoder = Encoder()
    true = encoder.true
    good = {}
    sources = {}
    fanin = cones.fanin
    for node in sorted(support):
        op = ops[node]
        if op == INPUT:
            if fixed and node in fixed:
                good[node] = (true, -true) if fixed[node] else (-true, true)
            else:
                variable = encoder.new()
                sources[node] = variable
                good[node] = (variable, -variable)
        elif op == CONST0:
            good[node] = (-true, true)
        elif op == CONST1:
            good[node] = (true, -true)
        elif op == XSRC:
            good[node] = (-true, -true)
        else:
            good[node] = None
    # Nodes in increasing order are not topological in general, so evaluate by recursion on a stack
    order = topological(support, fanin, ops)
    for node in order:
        if good[node] is None:
            good[node] = encoder.gate(ops[node], [good[source] for source in fanin[node]])

    faulty = {site: (true, -true) if stuck else (-true, true)}
    for node in topological(faulty_nodes, fanin, ops):
        if node == site:
            continue
        inputs = [faulty.get(source, good[source]) if source in faulty_nodes else good[source]
                  for source in fanin[node]]
        faulty[node] = encoder.gate(ops[node], inputs)

    differences = []
    for node in points:
        good_pair, faulty_pair = good[node], faulty[node]
        differences.append(encoder.conjunction([good_pair[0], faulty_pair[1]]))
        differences.append(encoder.conjunction([good_pair[1], faulty_pair[0]]))
    encoder.clauses.append([lit for lit in differences if lit != -true] or [-true])

    with Solver(name=SOLVER, bootstrap_with=encoder.clauses) as solver:
        if conflicts:
            solver.conf_budget(conflicts)
            answer = solver.solve_limited()
        else:
            answer = solver.solve()
        if answer is None:
            return ABORTED, {}
        if not answer:
            return UNTESTABLE, {}
        model = solver.get_model()
    values = {}
    for node, variable in sources.items():
        values[node] = 1 if model[variable - 1] > 0 else 0
    return DETECTED, values


def topological(nodes, fanin, ops):
    """Nodes of a set in an order where each follows its inputs within the set."""
    order = []
    state = {}
    for start in sorted(nodes):
        if start in state:
            continue
        stack = [(start, 0)]
        while stack:
            node, index = stack.pop()
            if index == 0:
                if node in state:
                    continue
                state[node] = 1
            inputs = fanin[node] if ops[node] not in (INPUT, CONST0, CONST1, XSRC) else []
            advanced = False
            while index < len(inputs):
                source = inputs[index]
                index += 1
                if source in nodes and source not in state:
                    stack.append((node, index))
                    stack.append((source, 0))
                    advanced = True
                    break
            if not advanced:
                state[node] = 2
                order.append(node)
    return order
