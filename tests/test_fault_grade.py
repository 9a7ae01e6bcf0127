# Stuck-at fault grader on small hand-counted netlists

import collections
import json
import pathlib
import re
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fault_grade.py"
CASES = ROOT / "tests" / "cases" / "stuck_at"
TIMEOUT_S = 120
DONE = re.compile(r"^fault_grade: (?:\[[^\]]*\] )?done case ports: (\d+) faults, DT (\d+) \(DI (\d+)\), UT (\d+), "
                  r"AU (\d+), ND (\d+), test coverage [\d.]+%, \d+ patterns, (\d+) unknown unload bits$")
FAILED = re.compile(r"^fault_grade: (?:\[[^\]]*\] )?FAIL \S")

# Counts worked out by hand at the top of each case netlist. A fault that changes the shift is credited to the
# chain test alone, by simulation or by implication (DI, a part of DT).
TOTALS = {
    "redundant": {"total": 86, "DT": 78, "UT": 6, "AU": 2, "ND": 0},
    "tied": {"total": 82, "DT": 68, "UT": 12, "AU": 2, "ND": 0},
    "clock_gate": {"total": 108, "DT": 93, "UT": 13, "AU": 2, "ND": 0},
    "memory_x": {"total": 596, "DT": 52, "UT": 254, "AU": 290, "ND": 0},
    "reconvergent": {"total": 196, "DT": 192, "UT": 2, "AU": 2, "ND": 0},
    "shift_neutral": {"total": 84, "DT": 71, "UT": 2, "AU": 11, "ND": 0},
}

# Faults detected by implication, all of them DT chain
IMPLIED = {
    "redundant": set(),
    "tied": set(),
    "clock_gate": {"scan_en/0"},
    "memory_x": {"scan_en/0", "u_bank0.hit[0]$_DFF_P_/SE/0"},
    "reconvergent": set(),
    "shift_neutral": set(),
}

REASONS = {
    "redundant": {"DT chain": 34, "DT capture": 44, "UT redundant": 6, "AU test_mode": 2},
    "tied": {"DT chain": 34, "DT capture": 34, "UT tied": 4, "UT blocked": 8, "AU test_mode": 2},
    "clock_gate": {"DT chain": 58, "DT capture": 35, "UT tied": 2, "UT redundant": 11, "AU test_mode": 2},
    "memory_x": {"DT chain": 34, "DT capture": 18, "UT unused": 254, "AU memory": 288, "AU test_mode": 2},
    "reconvergent": {"DT chain": 34, "DT capture": 158, "UT redundant": 2, "AU test_mode": 2},
    "shift_neutral": {"DT chain": 42, "DT capture": 29, "UT redundant": 2, "AU shift": 5, "AU test_mode": 6},
}

# Chain faults that every case with the three-stage shift register shares
SHIFT = {
    "scan_in[0]/0": "DT chain",
    "u_shift.stage[1]$_DFF_P_/SI/1": "DT chain",
    "u_shift.stage[2]$_DFF_P_/QN/0": "DT chain",
    "u_shift.stage[0]$_DFF_P_/SE/0": "DT chain",
    "scan_en/0": "DT chain",
    "scan_mode/0": "DT chain",
    "scan_out[0]/1": "DT chain",
    "u_shift.stage[1]$_DFF_P_/CLK/1": "DT chain",
    "clk/0": "DT chain",
    "u_shift.stage[2]$_DFF_P_/D/0": "DT capture",
    "u_shift_inv1/A/1": "DT capture",
    "u_shift.stage[1]$_DFF_P_/SE/1": "DT capture",
    "scan_en/1": "DT capture",
    "scan_mode/1": "AU test_mode",
    "scan_out_gate_0/B/1": "AU test_mode",
}

NAMED = {
    "redundant": {
        **SHIFT,
        "b/0": "UT redundant",
        "b/1": "UT redundant",
        "u_inv/A/0": "UT redundant",
        "u_inv/Y/1": "UT redundant",
        "u_and0/B/1": "UT redundant",
        "u_and1/B/1": "UT redundant",
        "u_inv/A/1": "DT capture",
        "u_and0/A/1": "DT capture",
        "u_and1/A/1": "DT capture",
        "a/1": "DT capture",
    },
    "tied": {
        **SHIFT,
        "u_tie/L/0": "UT tied",
        "u_and/B/0": "UT tied",
        "u_and/Y/0": "UT tied",
        "u_or/A/0": "UT tied",
        "c/0": "UT blocked",
        "c/1": "UT blocked",
        "u_inv/Y/0": "UT blocked",
        "u_and/A/1": "UT blocked",
        "u_tie/L/1": "DT capture",
        "u_and/Y/1": "DT capture",
        "d/0": "DT capture",
    },
    "clock_gate": {
        "a/0": "UT redundant",
        "u_closed_nand/A/1": "UT redundant",
        "u_closed_nand/Y/0": "UT redundant",
        "u_ctrl.closed$_DFF_P_/D/1": "UT redundant",
        "u_ctrl.closed$_DFF_P_/SE/1": "UT redundant",
        "u_closed_tie/L/0": "UT tied",
        "u_closed_gate/ENA/0": "UT tied",
        "u_closed_gate/ENA/1": "DT capture",
        "u_closed_gate/SE/1": "DT capture",
        "u_closed_gate/GCLK/0": "DT chain",
        "u_closed_gate/CLK/1": "DT chain",
        "u_closed_gate/SE/0": "DT chain",
        "u_ctrl.closed$_DFF_P_/CLK/0": "DT chain",
        "u_ctrl.closed$_DFF_P_/SE/0": "DT chain",
        "u_open_gate/ENA/0": "DT capture",
        "u_open_gate/ENA/1": "DT capture",
        "u_open_gate/GCLK/1": "DT chain",
        "u_open_gate/SE/0": "DT chain",
        "u_ctrl.open$_DFF_P_/D/0": "DT capture",
        "u_ctrl.open$_DFF_P_/SE/0": "DT chain",
        "u_open_inv/A/1": "DT capture",
        "scan_en/0": "DT chain",
        "scan_en/1": "DT capture",
        "scan_mode/1": "AU test_mode",
        "clk/1": "DT chain",
    },
    "memory_x": {
        "u_bank0_mask/B/0": "AU memory",
        "u_bank0_mask/B/1": "AU memory",
        "u_bank0_mask/A/1": "AU memory",
        "u_bank0_mask/Y/0": "AU memory",
        "u_bank0_mask/Y/1": "DT capture",
        "u_bank0.hit[0]$_DFF_P_/D/1": "DT capture",
        "u_bank0.hit[0]$_DFF_P_/SE/0": "DT chain",
        "u_bank0.hit[0]$_DFF_P_/CLK/0": "DT chain",
        "u_bank0.hit[0]$_DFF_P_/SE/1": "DT capture",
        "u_bank0.hit[0]$_DFF_P_/QN/1": "DT chain",
        "u_bank0.u_key_ram0.u_macro/rd_out[0]/0": "AU memory",
        "u_bank0.u_key_ram0.u_macro/rd_out[1]/1": "UT unused",
        "u_bank0.u_key_ram0.u_macro/rd_out[127]/0": "UT unused",
        "u_bank0.u_key_ram0.u_macro/wd_in[5]/1": "AU memory",
        "u_bank0.u_key_ram0.u_macro/addr_in[7]/0": "AU memory",
        "u_bank0.u_key_ram0.u_macro/we_in/1": "AU memory",
        "u_bank0.u_key_ram0.u_macro/clk/0": "AU memory",
        "mem_in/1": "AU memory",
        "scan_en/0": "DT chain",
    },
    "reconvergent": {
        **SHIFT,
        "sel/1": "DT capture",
        "sel/0": "DT capture",
        "u_low_a/A/0": "DT capture",
        "u_low_a/A/1": "UT redundant",
        "u_high_a/A/1": "UT redundant",
        "tag[23]/1": "DT capture",
        "u_low/Y/1": "DT capture",
    },
    "shift_neutral": {
        "scan_en/0": "AU shift",
        "u_ctrl.same$_DFF_P_/SE/0": "UT redundant",
        "u_ctrl.same$_DFF_P_/SE/1": "UT redundant",
        "u_se_buf/A/0": "AU shift",
        "u_se_buf/Y/0": "AU shift",
        "u_mode_gate/SE/0": "AU shift",
        "u_ctrl.masked$_DFF_P_/SE/0": "AU shift",
        "u_ctrl.masked$_DFF_P_/SE/1": "DT capture",
        "u_mode_gate/ENA/0": "DT capture",
        "u_mode_gate/ENA/1": "AU test_mode",
        "u_se_buf/Y/1": "AU test_mode",
        "u_ctrl.gated$_DFF_P_/SE/0": "DT chain",
        "u_ctrl.head$_DFF_P_/SE/0": "DT chain",
    },
}

# Faults that only a SAT top-off pattern can reach
TOPOFF = {"reconvergent": ["sel/1", "u_low_a/A/0"]}


def run(netlist, layout, out):
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--def", str(layout), "--out", str(out),
               "--case", "ports", "--threads", "2"]
    print(f"test_fault_grade: running {' '.join(command[1:])}", flush=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT)
    print(f"test_fault_grade: exit {result.returncode} after {time.time() - start:.1f} s", flush=True)
    return result.returncode, result.stdout.splitlines(), result.stdout + result.stderr


def read_faults(path):
    lines = path.read_text().splitlines()
    assert lines[0].split("\t")[:4] == ["site", "stuck", "class", "reason"], lines[0]
    faults = {}
    for line in lines[1:]:
        fields = line.split("\t")
        assert len(fields) == 9, line
        name = f"{fields[0]}/{fields[1]}"
        assert name not in faults, f"{name} listed twice"
        faults[name] = fields
    return faults


@pytest.fixture(scope="module")
def graded(tmp_path_factory):
    results = {}

    def grade(case):
        if case not in results:
            assert SCRIPT.is_file(), f"{SCRIPT} is missing"
            out = tmp_path_factory.mktemp(case)
            status, lines, output = run(CASES / f"{case}.v", CASES / f"{case}.def", out)
            results[case] = (status, lines, output, out)
        return results[case]
    return grade


@pytest.mark.parametrize("case", TOTALS)
def test_totals(graded, case):
    status, lines, output, out = graded(case)
    assert status == 0, output[-3000:]
    expected = TOTALS[case]

    # Check the last line
    match = DONE.match(lines[-1]) if lines else None
    assert match, f"unexpected last line: {lines[-1:]}"
    counts = [int(value) for value in match.groups()]
    assert counts[:2] + counts[3:6] == [expected[key] for key in ("total", "DT", "UT", "AU", "ND")], lines[-1]
    assert counts[2] == len(IMPLIED[case]), lines[-1]

    # Check the summary
    summary = json.loads((out / "summary_ports.json").read_text())
    assert summary["case"] == "ports"
    assert summary["uncollapsed"] == expected
    collapsed = summary["collapsed"]
    assert collapsed["total"] == sum(collapsed[key] for key in ("DT", "UT", "AU", "ND"))
    assert collapsed["total"] <= expected["total"]
    assert summary["detected_by_implication"]["uncollapsed"] == len(IMPLIED[case])
    assert summary["detected_by_implication"]["collapsed"] <= len(IMPLIED[case])

    # Check the fault list
    faults = read_faults(out / "faults_ports.tsv")
    assert len(faults) == expected["total"]
    classes = collections.Counter(fields[2] for fields in faults.values())
    assert {key: classes.get(key, 0) for key in ("DT", "UT", "AU", "ND")} == \
        {key: expected[key] for key in ("DT", "UT", "AU", "ND")}


@pytest.mark.parametrize("case", REASONS)
def test_reasons(graded, case):
    status, lines, output, out = graded(case)
    assert status == 0, output[-3000:]
    faults = read_faults(out / "faults_ports.tsv")
    found = collections.Counter(f"{fields[2]} {fields[3]}" for fields in faults.values())
    assert dict(found) == REASONS[case]

    # The chain test is pattern 0, capture patterns follow it
    for name, fields in faults.items():
        pattern = fields[7]
        if fields[2:4] == ["DT", "chain"]:
            assert pattern == "0", f"{name}: pattern {pattern}"
        elif fields[2] == "DT":
            assert pattern.isdigit() and int(pattern) > 0, f"{name}: pattern {pattern}"
        else:
            assert pattern == "-", f"{name}: pattern {pattern}"


@pytest.mark.parametrize("case", NAMED)
def test_named_faults(graded, case):
    status, lines, output, out = graded(case)
    assert status == 0, output[-3000:]
    faults = read_faults(out / "faults_ports.tsv")
    wrong = []
    for name, expected in NAMED[case].items():
        assert name in faults, f"{name} is not in the fault list"
        found = f"{faults[name][2]} {faults[name][3]}"
        if found != expected:
            wrong.append(f"{name}: {found}, expected {expected}")
    assert not wrong, "\n".join(wrong)


# A detected fault must name the pattern, and these need the top-off
@pytest.mark.parametrize("case", TOPOFF)
def test_topoff(graded, case):
    status, lines, output, out = graded(case)
    assert status == 0, output[-3000:]
    faults = read_faults(out / "faults_ports.tsv")
    patterns = json.loads((out / "patterns_ports.json").read_text())["patterns"]
    sources = {pattern["index"]: pattern["source"] for pattern in patterns}
    for name in TOPOFF[case]:
        index = faults[name][7]
        assert index != "-", f"{name} has no detecting pattern"
        assert sources[int(index)] == "topoff", f"{name} is detected by a {sources[int(index)]} pattern"


# Each bad input must stop the grader with a FAIL line
@pytest.mark.parametrize("netlist, layout, word", [
    ("unknown_cell.v", "unknown_cell.def", "OR2x7_ASAP7_75t_R"),
    ("unparsed_line.v", "redundant.def", "unparsed_line.v"),
    ("redundant.v", "swapped.def", "u_shift.stage["),
    ("redundant.v", "missing.def", "missing.def"),
])
def test_bad_input_fails(tmp_path, netlist, layout, word):
    assert SCRIPT.is_file(), f"{SCRIPT} is missing"
    status, lines, output = run(CASES / netlist, CASES / layout, tmp_path)
    failures = [line for line in lines if FAILED.match(line)]
    assert status != 0, output[-3000:]
    assert failures, output[-3000:]
    assert word in failures[-1], failures[-1]


# With scan_en stuck at 0, the gate behind the tie stays shut while shifting and the flops after it copy its
# power-up value, so the unload cannot match. The grader credits it by implication.
def test_closed_gate_scan_enable(graded):
    status, lines, output, out = graded("clock_gate")
    assert status == 0, output[-3000:]
    rows = [line.split("\t") for line in (out / "faults_ports.tsv").read_text().splitlines()[1:]]
    classes = {f"{row[0]}/{row[1]}": f"{row[2]} {row[3]}" for row in rows}
    assert classes["scan_en/0"] == "DT chain"


# Detected by implication are exactly the faults counted by hand; in shift_neutral the scan enables whose low
# value the shift does not see must stay out, though each sits on the scan enable tree
@pytest.mark.parametrize("case", IMPLIED)
def test_implied_faults(graded, case):
    status, lines, output, out = graded(case)
    assert status == 0, output[-3000:]
    faults = read_faults(out / "faults_ports.tsv")
    implied = {name for name, fields in faults.items() if fields[8] == "DI"}
    assert implied == IMPLIED[case]
    for name, fields in faults.items():
        expected = ("DS", "DI") if fields[2] == "DT" else ("-",)
        assert fields[8] in expected, f"{name}: class {fields[2]} with subclass {fields[8]}"
        if fields[8] == "DI":
            assert fields[2:4] == ["DT", "chain"] and fields[7] == "0", f"{name}: {fields}"


# Unknown unload bits are counted per pattern and named by their source
def test_unknown_unload_bits(graded):
    status, lines, output, out = graded("memory_x")
    assert status == 0, output[-3000:]
    patterns = json.loads((out / "patterns_ports.json").read_text())
    summary = json.loads((out / "summary_ports.json").read_text())
    counted = 0
    for pattern in patterns["patterns"]:
        bits = sum(chain.count("X") for chain in pattern["unload"])
        assert pattern["unknown_unload"] == bits, pattern["index"]
        assert sum(pattern["unknown_causes"].values()) == bits, pattern["index"]
        assert set(pattern["unknown_causes"]) <= {"memory u_bank0.u_key_ram0.u_macro"}, pattern["unknown_causes"]
        counted += bits
    assert counted > 0
    assert patterns["unknown_unload_bits"] == counted
    assert summary["unknown_unload_bits"]["total"] == counted
    assert summary["unknown_unload_bits"]["by_cause"] == {"memory u_bank0.u_key_ram0.u_macro": counted}
    assert lines[-1].endswith(f", {counted} unknown unload bits")


# Every capture of the collar case reads the bypass into key[0]; memory_x has no collar
def test_memory_collar(graded):
    status, lines, output, out = graded("collar")
    assert status == 0, output[-3000:]
    patterns = json.loads((out / "patterns_ports.json").read_text())
    summary = json.loads((out / "summary_ports.json").read_text())
    assert summary["memory_collar"]["bypass_cells"] == 1
    assert summary["memory_collar"]["observe_flops"] == 1
    assert summary["memory_collar"]["registers_without_bypass"] == 0
    assert summary["unknown_unload_bits"]["total"] == 0
    captures = [pattern for pattern in patterns["patterns"] if pattern["capture"]]
    assert captures and all(pattern["collar"]["bypass"] == 1 for pattern in captures)
    # observe[0] is the last cell of the chain
    for pattern in captures:
        changed = pattern["load"][0][-1] != pattern["unload"][0][-1]
        assert pattern["collar"]["observe"] == int(changed), pattern["index"]
    assert patterns["collar_patterns"] == summary["memory_collar"]["patterns"] == len(captures)

    status, lines, output, out = graded("memory_x")
    assert status == 0, output[-3000:]
    summary = json.loads((out / "summary_ports.json").read_text())
    assert summary["memory_collar"] == {"bypass_cells": 0, "observe_flops": 0, "registers_without_bypass": 0,
                                        "patterns": 0}


# A kept net of a wrapper comes out as an escaped name that holds its bit, which the reader must take whole
ESCAPED_NETLIST = """module top (a, y);
  input a;
  output y;
  wire \\u_ram.kept[0] ;
  BUFx2_ASAP7_75t_R \\u_ram.buffer  (.A(a), .Y(\\u_ram.kept[0] ));
  BUFx2_ASAP7_75t_R out (.A(\\u_ram.kept[0] ), .Y(y));
endmodule
"""


def test_escaped_wire_declaration(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import fault_model
    path = tmp_path / "escaped.v"
    path.write_text(ESCAPED_NETLIST)
    netlist = fault_model.Netlist(path)
    nets = {net for _, _, pins in netlist.instances for pin_nets in pins.values() for net in pin_nets}
    assert "u_ram.kept[0]" in nets
    path.write_text(ESCAPED_NETLIST.replace("wire \\u_ram.kept[0] ;", "wire u_ram.kept[0] ;"))
    with pytest.raises(fault_model.ModelError, match="cannot parse wire declaration"):
        fault_model.Netlist(path)
