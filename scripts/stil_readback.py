#!/usr/bin/env python3
# Read back STIL scan patterns against the netlist and the DEF

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chain_map  # noqa: E402

CLOCK = "clk"
SCAN_ENABLE = "scan_en"
SCAN_MODE = "scan_mode"
PERIOD = "10ns"
SHOWN = 10

STIL_TOKEN = re.compile(r"""\s*(?:
     (//[^\n]*|/\*.*?\*/)
    |Ann\s*\{\*(.*?)\*\}
    |"([^"]*)"
    |'([^']*)'
    |\\r(\d+)
    |([A-Za-z0-9_#%.]+)
    |([{};=:/!+])
    |(\S))""", re.X | re.S)
TOKEN_KINDS = (None, "comment", "ann", "string", "expression", "repeat", "word", "symbol", "other")


def report(message):
    print(f"stil_readback: {message}", flush=True)


class Statement:
    def __init__(self, head, body, line):
        self.head = head
        self.body = body
        self.line = line

    def values(self):
        return [value for _, value in self.head]

    def keyword(self):
        return self.head[0][1] if self.head and self.head[0][0] != "ann" else None

    def annotation(self):
        return self.head[0][1] if self.head and self.head[0][0] == "ann" else None


# Parse the file into nested statements, each a head of tokens with an optional block

def parse_stil(text, path):
    tokens = []
    line = 1
    last = 0
    for match in STIL_TOKEN.finditer(text):
        kind = TOKEN_KINDS[match.lastindex]
        value = match.group(match.lastindex)
        line += text.count("\n", last, match.start(match.lastindex))
        last = match.start(match.lastindex)
        if kind == "other":
            raise ValueError(f"{path} line {line}: cannot read '{value}'")
        if kind != "comment":
            tokens.append((kind, value, line))
    if not tokens:
        raise ValueError(f"{path}: no STIL statements")
    position = 0

    def block(closed):
        nonlocal position
        statements = []
        head = []
        while True:
            if position >= len(tokens):
                if closed or head:
                    raise ValueError(f"{path}: the file ends inside a block or statement")
                return statements
            kind, value, line = tokens[position]
            position += 1
            if kind == "ann":
                if head:
                    raise ValueError(f"{path} line {line}: annotation inside a statement")
                statements.append(Statement([(kind, value.strip())], None, line))
            elif (kind, value) == ("symbol", ";"):
                statements.append(Statement(head, None, head[0][2] if head else line))
                head = []
            elif (kind, value) == ("symbol", "{"):
                start = head[0][2] if head else line
                statements.append(Statement(head, block(True), start))
                head = []
            elif (kind, value) == ("symbol", "}"):
                if not closed or head:
                    raise ValueError(f"{path} line {line}: unexpected '}}'")
                return statements
            else:
                head.append((kind, value, line))

    return block(False)


def strip_lines(statements):
    for statement in statements:
        statement.head = [token[:2] for token in statement.head]
        if statement.body:
            strip_lines(statement.body)
    return statements


def fail(statement, message):
    raise ValueError(f"line {statement.line}: {message}")


def expect_head(statement, pattern, message):
    kinds = " ".join(kind if kind != "symbol" else value for kind, value in statement.head)
    if not re.fullmatch(pattern, kinds):
        fail(statement, f"{message}: {' '.join(value for _, value in statement.head)[:100]}")


def data(statement, tokens):
    text = []
    repeat = 1
    for kind, value in tokens:
        if kind == "repeat":
            repeat = int(value)
        elif kind == "word":
            text.append(value * repeat)
            repeat = 1
        else:
            fail(statement, f"cannot read vector data '{value}'")
    return "".join(text)


def assignments(statement):
    values = {}
    for item in statement.body or []:
        expect_head(item, r"string = (repeat )?word( (repeat )?word)*", "expected a signal assignment")
        name = item.head[0][1]
        if name in values:
            fail(item, f"{name} is assigned twice")
        values[name] = data(item, item.head[2:])
    return values


def group_names(statement, text):
    names = []
    for part in text.split("+"):
        match = re.fullmatch(r'\s*"([^"]+)"\s*', part)
        if not match:
            fail(statement, f"cannot read signal expression part '{part.strip()[:60]}'")
        names.append(match.group(1))
    return names


class Stil:
    def __init__(self, statements):
        self.sources = {}
        self.signals = {}
        self.scan_signals = {}
        self.groups = {}
        self.chains = []
        self.waveforms = {}
        self.procedures = {}
        self.macros = {}
        self.calls = []
        blocks = {}
        for statement in statements:
            keyword = statement.keyword()
            if keyword == "STIL":
                expect_head(statement, r"word word", "expected the STIL version")
                if statement.values()[1] != "1.0":
                    fail(statement, f"STIL version {statement.values()[1]}, expected 1.0")
            elif keyword in ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
                             "PatternExec", "Procedures", "MacroDefs", "Pattern"):
                if keyword in blocks:
                    fail(statement, f"a second {keyword} block")
                if statement.body is None:
                    fail(statement, f"{keyword} has no block")
                blocks[keyword] = statement
            else:
                fail(statement, f"unexpected statement {keyword}")
        if not statements or statements[0].keyword() != "STIL":
            raise ValueError("the file does not begin with the STIL statement")
        for keyword in ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
                        "PatternExec", "Procedures", "MacroDefs", "Pattern"):
            if keyword not in blocks:
                raise ValueError(f"no {keyword} block")
            getattr(self, "read_" + keyword.lower())(blocks[keyword])

    def read_header(self, block):
        for statement in block.body:
            if statement.keyword() == "History":
                for item in statement.body or []:
                    fields = (item.annotation() or "").split()
                    if len(fields) == 4 and fields[2] == "sha256":
                        self.sources[fields[0]] = (fields[1], fields[3])

    def read_signals(self, block):
        for statement in block.body:
            expect_head(statement, r"string word", "expected a signal and its direction")
            name, direction = statement.values()
            if direction not in ("In", "Out", "InOut"):
                fail(statement, f"signal {name} has direction {direction}")
            if name in self.signals:
                fail(statement, f"signal {name} is declared twice")
            self.signals[name] = direction
            for item in statement.body or []:
                if item.values() not in (["ScanIn"], ["ScanOut"]):
                    fail(item, f"unexpected signal attribute {' '.join(item.values())}")
                self.scan_signals[name] = item.values()[0]

    def read_signalgroups(self, block):
        for statement in block.body:
            expect_head(statement, r"string = expression", "expected a signal group")
            name = statement.head[0][1]
            names = group_names(statement, statement.head[2][1])
            unknown = [signal for signal in names if signal not in self.signals]
            if unknown:
                fail(statement, f"group {name} holds undeclared signals {', '.join(unknown[:3])}")
            self.groups[name] = names

    def read_scanstructures(self, block):
        for statement in block.body:
            expect_head(statement, r"word string", "expected a ScanChain")
            if statement.keyword() != "ScanChain" or statement.body is None:
                fail(statement, "expected a ScanChain block")
            chain = {"name": statement.head[1][1], "line": statement.line}
            for item in statement.body:
                keyword = item.keyword()
                if keyword in chain:
                    fail(item, f"{keyword} given twice")
                if keyword in ("ScanLength", "ScanInversion"):
                    expect_head(item, r"word word", f"expected {keyword} and a number")
                    if not item.values()[1].isdigit():
                        fail(item, f"{keyword} is not a number")
                    chain[keyword] = int(item.values()[1])
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    expect_head(item, r"word string", f"expected {keyword} and a signal")
                    chain[keyword] = item.head[1][1]
                elif keyword == "ScanCells":
                    expect_head(item, r"word( !? ?string)*", "expected ScanCells names")
                    cells = []
                    inverted = False
                    for kind, value in item.head[1:]:
                        if kind == "symbol":
                            inverted = True
                        else:
                            cells.append((value, inverted))
                            inverted = False
                    chain[keyword] = cells
                else:
                    fail(item, f"unexpected {keyword} in a ScanChain")
            for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells"):
                if keyword not in chain:
                    fail(statement, f"chain {chain['name']} has no {keyword}")
            if chain["ScanInversion"] not in (0, 1):
                fail(statement, f"chain {chain['name']} has ScanInversion {chain['ScanInversion']}")
            for key, kind in (("ScanIn", "In"), ("ScanOut", "Out")):
                if self.signals.get(chain[key]) != kind or self.scan_signals.get(chain[key]) != key:
                    fail(statement, f"chain {chain['name']}: {chain[key]} is not an {kind} signal marked {key}")
            self.chains.append(chain)

    def read_timing(self, block):
        tables = [statement for statement in block.body if statement.keyword() == "WaveformTable"]
        if len(tables) != 1 or len(block.body) != 1:
            fail(block, "expected exactly one WaveformTable in Timing")
        table = tables[0]
        expect_head(table, r"word string", "expected a WaveformTable name")
        self.table = table.head[1][1]
        period = [item for item in table.body if item.keyword() == "Period"]
        if len(period) != 1 or period[0].head[1:] != [("expression", PERIOD)]:
            fail(table, f"the period is not '{PERIOD}'")
        forms = [item for item in table.body if item.keyword() == "Waveforms"]
        if len(forms) != 1:
            fail(table, "no Waveforms block")
        for statement in forms[0].body:
            expect_head(statement, r"string", "expected a signal or group in Waveforms")
            for form in statement.body or []:
                expect_head(form, r"word", "expected waveform characters")
                characters = form.keyword()
                events = {}
                for item in form.body or []:
                    expect_head(item, r"expression word( / word)*", "expected a time and its events")
                    time_ns = float(re.fullmatch(r"(\d+(?:\.\d+)?)ns", item.head[0][1]).group(1)) \
                        if re.fullmatch(r"(\d+(?:\.\d+)?)ns", item.head[0][1]) else None
                    codes = [value for kind, value in item.head[1:] if kind == "word"]
                    if time_ns is None or len(codes) != len(characters):
                        fail(item, "an event list does not match its waveform characters")
                    for character, code in zip(characters, codes):
                        events.setdefault(character, []).append((time_ns, code))
                for character in characters:
                    self.waveforms.setdefault(statement.head[0][1], {})[character] = events.get(character, [])

        # Check the shape of the cycle: inputs at 0 ns, strobe, then the clock edge
        inputs, clock, outputs = (self.waveforms.get(name, {}) for name in ("_in", CLOCK, "_po"))
        if inputs.get("0") != [(0.0, "D")] or inputs.get("1") != [(0.0, "U")]:
            fail(table, "inputs are not forced at 0 ns")
        rise = [time_ns for time_ns, code in clock.get("P", []) if code == "U"]
        strobes = {character: [item for item in outputs.get(character, []) if item[1] in "LHX" and item[0] > 0]
                   for character in "01X"}
        if len(rise) != 1 or any(len(items) != 1 or items[0][0] >= rise[0] for items in strobes.values()):
            fail(table, "outputs are not strobed once before the rising clock edge")
        if strobes["0"][0][1] != "L" or strobes["1"][0][1] != "H" or strobes["X"][0][1] != "X":
            fail(table, "output characters 0, 1 and X do not strobe L, H and X")

    def read_patternburst(self, block):
        expect_head(block, r"word string", "expected a PatternBurst name")
        lists = [statement for statement in block.body if statement.keyword() == "PatList"]
        if len(lists) != 1 or not lists[0].body:
            fail(block, "PatternBurst has no PatList")
        self.burst = (block.head[1][1], [statement.values() for statement in lists[0].body])

    def read_patternexec(self, block):
        bursts = [statement for statement in block.body if statement.keyword() == "PatternBurst"]
        if len(bursts) != 1 or len(bursts[0].head) != 2:
            fail(block, "PatternExec does not name one PatternBurst")
        if bursts[0].head[1][1] != self.burst[0]:
            fail(block, f"PatternExec runs {bursts[0].head[1][1]}, the burst is {self.burst[0]}")

    def read_procedures(self, block):
        for statement in block.body:
            expect_head(statement, r"string", "expected a procedure name")
            self.procedures[statement.head[0][1]] = statement
        for name in ("load_unload", "capture"):
            if name not in self.procedures:
                fail(block, f"no {name} procedure")

    def read_macrodefs(self, block):
        for statement in block.body:
            expect_head(statement, r"string", "expected a macro name")
            self.macros[statement.head[0][1]] = statement
        if "test_setup" not in self.macros:
            fail(block, "no test_setup macro")

    def read_pattern(self, block):
        expect_head(block, r"word string", "expected a Pattern name")
        if self.burst[1] != [[block.head[1][1]]]:
            fail(block, f"the burst does not run pattern {block.head[1][1]} alone")
        for statement in block.body:
            head = statement.head
            label = None
            if len(head) > 2 and head[1] == ("symbol", ":"):
                label, head = head[0][1], head[2:]
            kind = head[0][1] if head else None
            if statement.annotation() is not None or kind == "W":
                continue
            if kind == "Macro" and len(head) == 2:
                self.calls.append(("macro", head[1][1], label, {}, statement))
            elif kind == "Call" and len(head) == 2:
                self.calls.append(("call", head[1][1], label, assignments(statement), statement))
            else:
                fail(statement, f"unexpected pattern statement {' '.join(value for _, value in head)[:60]}")


def read_stil(path):
    try:
        with open(path, "rb") as stream:
            raw = stream.read()
        if raw[:2] == b"\x1f\x8b":
            raw = gzip.decompress(raw)
        text = raw.decode("ascii")
    except (OSError, EOFError, zlib.error, gzip.BadGzipFile, UnicodeDecodeError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    statements = strip_lines(parse_stil(text, path))
    try:
        return Stil(statements)
    except ValueError as error:
        raise ValueError(f"{path} {error}")


def check_procedures(stil, problems):
    def vector(statement, keyword):
        found = [item for item in statement.body or [] if item.keyword() == keyword]
        return assignments(found[0]) if len(found) == 1 else None

    width_in, width_out = len(stil.groups.get("_in", [])), len(stil.groups.get("_po", []))
    width_chains = len(stil.chains)
    load = stil.procedures["load_unload"]
    condition = vector(load, "C")
    shift = [item for item in load.body if item.keyword() == "Shift"]
    shifted = vector(shift[0], "V") if len(shift) == 1 else None
    inputs = stil.groups.get("_in", [])
    levels = {}
    if condition is not None and len(condition.get("_in", "")) == width_in:
        levels = dict(zip(inputs, condition["_in"]))
    elif condition is not None:
        levels = condition
    if levels.get(SCAN_ENABLE) != "1" or levels.get(SCAN_MODE) != "1":
        problems.append(f"load_unload does not set {SCAN_ENABLE} = 1 and {SCAN_MODE} = 1")
    if shifted != {"_si": "#" * width_chains, "_so": "#" * width_chains, CLOCK: "P"}:
        problems.append("load_unload does not shift _si and _so with one clk pulse a cycle")
    captured = vector(stil.procedures["capture"], "V")
    if captured != {"_in": "#" * width_in, "_po": "#" * width_out, CLOCK: "P"}:
        problems.append("capture does not apply _in, strobe _po and pulse clk in one cycle")
    setup = vector(stil.macros["test_setup"], "V")
    inputs = stil.groups.get("_in", [])
    if not setup or len(setup.get("_in", "")) != width_in or SCAN_MODE not in inputs \
            or setup["_in"][inputs.index(SCAN_MODE)] != "1":
        problems.append(f"test_setup does not set {SCAN_MODE} = 1")
    if sorted(stil.groups.get("_si", [])) != sorted(chain["ScanIn"] for chain in stil.chains) or \
            sorted(stil.groups.get("_so", [])) != sorted(chain["ScanOut"] for chain in stil.chains):
        problems.append("groups _si and _so do not hold the chains' scan inputs and outputs")


def check_chains(stil, traced, problems):
    if len(stil.chains) != len(traced["chains"]):
        problems.append(f"{len(stil.chains)} chains in the STIL, {len(traced['chains'])} traced")
    by_scan_in = {chain["scan_in"]: chain for chain in traced["chains"]}
    for chain in stil.chains:
        name = chain["name"]
        expected = by_scan_in.get(chain["ScanIn"])
        if expected is None:
            problems.append(f"chain {name}: no traced chain starts at {chain['ScanIn']}")
            continue
        if chain["ScanOut"] != expected["scan_out"]:
            problems.append(f"chain {name}: ScanOut {chain['ScanOut']}, traced {expected['scan_out']}")
        if chain["ScanLength"] != expected["length"] or len(chain["ScanCells"]) != expected["length"]:
            problems.append(f"chain {name}: ScanLength {chain['ScanLength']} and {len(chain['ScanCells'])} "
                            f"ScanCells, traced {expected['length']}")
        for position, ((cell, inverted), traced_cell) in enumerate(zip(chain["ScanCells"], expected["cells"])):
            if cell != traced_cell["name"]:
                problems.append(f"chain {name}: cell {position} is {cell}, traced {traced_cell['name']}")
                break
            if inverted != traced_cell["invert_from_scan_in"]:
                problems.append(f"chain {name}: cell {position} ({cell}) inversion differs from the trace")
                break
        cells = expected["cells"]
        inverting = cells[0]["invert_from_scan_in"] != cells[0]["invert_to_scan_out"]
        if chain["ScanInversion"] != int(inverting):
            problems.append(f"chain {name}: ScanInversion {chain['ScanInversion']}, traced {int(inverting)}")


def check_signals(stil, ports, problems):
    directions = {"input": "In", "output": "Out", "inout": "InOut"}
    for name, direction in stil.signals.items():
        if name not in ports:
            problems.append(f"signal {name} is not a port of the netlist")
        elif directions[ports[name]] != direction:
            problems.append(f"signal {name} is {direction}, the netlist port is an {ports[name]}")
    missing = sorted(set(ports) - set(stil.signals))
    if missing:
        problems.append(f"{len(missing)} netlist port{'s are' if len(missing) > 1 else ' is'} not a signal, "
                        f"first {', '.join(missing[:3])}")
    if stil.groups.get("_pi") != stil.groups.get("_in", []) + [CLOCK]:
        problems.append("group _pi is not _in and clk")
    for group, direction in (("_pi", "In"), ("_po", "Out")):
        wanted = sorted(name for name, kind in stil.signals.items() if kind == direction)
        if sorted(stil.groups.get(group, [])) != wanted:
            problems.append(f"group {group} does not hold every {direction} signal")


# Walk the calls in order, checking the length and characters of every chain's data

def check_patterns(stil, traced, problems, counts):
    lengths = {}
    for chain in traced["chains"]:
        lengths[chain["scan_in"]] = lengths[chain["scan_out"]] = chain["length"]
    scan_ins = {chain["ScanIn"] for chain in stil.chains}
    width_in, width_out = len(stil.groups.get("_in", [])), len(stil.groups.get("_po", []))
    calls = stil.calls
    if not calls or calls[0][:2] != ("macro", "test_setup"):
        problems.append("the pattern does not begin with test_setup")
    loads = []
    for kind, name, label, values, statement in calls[1:]:
        where = f"line {statement.line}{' (' + label + ')' if label else ''}"
        if kind == "call" and name == "load_unload":
            if set(values) != {chain["ScanIn"] for chain in stil.chains} | {chain["ScanOut"] for chain in stil.chains}:
                problems.append(f"{where}: load_unload does not give data to every scan input and output")
            for signal, text in values.items():
                allowed = "01" if signal in scan_ins else "01X"
                if len(text) != lengths.get(signal) or not re.fullmatch(f"[{allowed}]*", text):
                    problems.append(f"{where}: data of {signal} is {len(text)} characters, expected "
                                    f"{lengths.get(signal)} of {allowed}")
                    continue
                counts["load bits" if signal in scan_ins else "unload bits"] += len(text)
                counts["masked unload bits"] += text.count("X") if signal not in scan_ins else 0
            loads.append((label, values, []))
        elif kind == "call" and name == "capture":
            if not loads or loads[-1][2]:
                problems.append(f"{where}: capture without a load ahead of it")
                continue
            if set(values) != {"_in", "_po"} or len(values["_in"]) != width_in or len(values["_po"]) != width_out \
                    or not re.fullmatch("[01N]*", values["_in"]) or not re.fullmatch("[01X]*", values["_po"]):
                problems.append(f"{where}: capture data is not {width_in} characters of 01N and {width_out} of 01X")
                continue
            loads[-1][2].append(values)
            counts["captures"] += 1
        else:
            problems.append(f"{where}: unexpected {kind} {name}")
    counts["load_unload calls"] = len(loads)
    counts["patterns"] = max(len(loads) - 1, 0)
    return loads


# Decode the scan data back into cell values and compare them with the pattern file

def cell_values(data, mask):
    ordered = data[::-1]
    known = format(int(ordered.replace("X", "0"), 2) ^ mask, f"0{len(data)}b")
    pieces = []
    last = 0
    for run in re.finditer("X+", ordered):
        pieces += [known[last:run.start()], run.group()]
        last = run.end()
    return "".join(pieces) + known[last:]


def compare_patterns(stil, loads, patterns, problems):
    chains = stil.chains
    if patterns.get("inputs") != stil.groups.get("_in") or patterns.get("outputs") != stil.groups.get("_po"):
        problems.append("groups _in and _po are not the pattern file's inputs and outputs in order")
        return
    if len(loads) != len(patterns["patterns"]) + 1:
        problems.append(f"{len(loads) - 1} patterns in the STIL, {len(patterns['patterns'])} in the pattern file")
        return

    # Take the unload inversion of each cell as the chain's ScanInversion against the cell's own '!'
    masks = []
    for chain in chains:
        marks = "".join("1" if inverted else "0" for _, inverted in chain["ScanCells"])
        flipped = marks.translate(str.maketrans("01", "10"))
        masks.append((int(marks, 2), int(flipped if chain["ScanInversion"] else marks, 2)))

    for number, pattern in enumerate(patterns["patterns"]):
        _, values, captures = loads[number]
        _, next_values, _ = loads[number + 1]
        for chain, (load_mask, unload_mask), load, unload in zip(chains, masks, pattern["load"], pattern["unload"]):
            if cell_values(values[chain["ScanIn"]], load_mask) != load:
                problems.append(f"pattern {pattern['index']}: load of chain {chain['name']} decodes differently")
            if cell_values(next_values[chain["ScanOut"]], unload_mask) != unload:
                problems.append(f"pattern {pattern['index']}: unload of chain {chain['name']} decodes differently")
        if bool(captures) != bool(pattern["capture"]):
            problems.append(f"pattern {pattern['index']}: capture in the STIL does not match the pattern file")
        elif captures:
            if captures[0]["_in"] != pattern["inputs"].replace("X", "N") or captures[0]["_po"] != pattern["outputs"]:
                problems.append(f"pattern {pattern['index']}: capture data differs from the pattern file")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Read a STIL file back and check it against the netlist and DEF.")
    parser.add_argument("--stil", required=True, help="STIL file, plain or gzip")
    parser.add_argument("--netlist", required=True, help="netlist the patterns are for")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same netlist")
    parser.add_argument("--patterns", help="pattern file to compare the decoded scan data with")
    args = parser.parse_args(argv)
    start = time.monotonic()

    try:
        stil = read_stil(args.stil)
        report(f"read {args.stil}: {len(stil.signals)} signals, {len(stil.groups)} groups, {len(stil.chains)} "
               f"chains, {len(stil.calls)} pattern calls ({time.monotonic() - start:.1f} s)")
        traced = chain_map.load_chains(args.netlist, args.def_path, progress=lambda text: report("chain_map: " + text))
        ports = chain_map.netlist_ports(args.netlist)
        patterns = None
        if args.patterns:
            with open(args.patterns, "rb") as stream:
                raw = stream.read()
            patterns = json.loads(raw)
            digest = hashlib.sha256(raw).hexdigest()
            report(f"read {args.patterns}: {len(patterns['patterns'])} patterns")
    except (ValueError, OSError, KeyError) as error:
        report(f"FAIL {error}")
        return 1

    problems = []
    counts = {"captures": 0, "load bits": 0, "unload bits": 0, "masked unload bits": 0}
    check_signals(stil, ports, problems)
    check_chains(stil, traced, problems)
    check_procedures(stil, problems)
    loads = check_patterns(stil, traced, problems, counts)
    if patterns is not None:
        recorded = stil.sources.get("patterns", (None, None))[1]
        if recorded != digest:
            problems.append(f"the header records sha256 {recorded} for the patterns, the file has {digest}")
        if not problems:
            compare_patterns(stil, loads, patterns, problems)
        report(f"compared decoded data of {len(patterns['patterns'])} patterns with {args.patterns}")
    else:
        report("no pattern file given, decoded scan data not compared")

    inputs = sum(1 for direction in stil.signals.values() if direction == "In")
    report(f"signals: {inputs} In, {len(stil.signals) - inputs} Out, {len(ports)} netlist ports")
    for chain in stil.chains:
        report(f"chain {chain['name']}: {chain['ScanIn']} to {chain['ScanOut']}, {chain['ScanLength']} cells, "
               f"ScanInversion {chain['ScanInversion']}, "
               f"{sum(inverted for _, inverted in chain['ScanCells'])} cells marked '!'")
    report(", ".join(f"{value} {key}" for key, value in counts.items()))
    for problem in problems[:SHOWN]:
        report(f"  {problem}")
    if len(problems) > SHOWN:
        report(f"  and {len(problems) - SHOWN} more")
    report(f"run time {time.monotonic() - start:.1f} s")
    if problems:
        report(f"FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        return 1
    report(f"PASS {len(stil.chains)} chains, {counts['patterns']} patterns, {counts['captures']} captures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
