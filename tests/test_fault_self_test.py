# Sequential fault simulator and the DB class on a memory, a clock gate and a flip-flop

import collections
import json
import pathlib
import re
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR = ROOT / "scripts" / "fault_self_test.py"
GRADER = ROOT / "scripts" / "fault_grade.py"
CASES = ROOT / "tests" / "cases" / "stuck_at"
NETLIST = CASES / "sequential.v"
LAYOUT = CASES / "sequential.def"
VECTORS = CASES / "sequential_vectors.txt"
TIMEOUT_S = 120
DONE = re.compile(r"^fault_self_test: done (\d+) faults, (\d+) cycles: (\d+) detected, (\d+) possibly detected, "
                  r"(\d+) undetected$")

# q strobed before each edge: unknown until u_hold first takes a read, then 1, 0 and the 1 that the closed gate keeps
STROBES_Q = "XXXXXX101111"

# Verdicts worked out from the vectors and the comments at the top of the netlist
VERDICTS = {
    # Row 0 holds 1 and row 1 holds 0, so either stuck read or write bit shows at q
    "u_ram/rd_out[0]/0": "detected",
    "u_ram/rd_out[0]/1": "detected",
    "u_ram/wd_in[0]/0": "detected",
    "u_ram/wd_in[0]/1": "detected",
    "mem_wd/1": "detected",
    # Both writes land in row 1, which ends at 0, and the first read of row 0 gets it
    "u_ram/addr_in[0]/1": "detected",
    "u_ram/addr_in[0]/0": "detected",
    # Every access moves to rows 2 and 3 alike, so the reads return the same bits
    "u_ram/addr_in[1]/1": "undetected",
    "u_ram/addr_in[7]/1": "undetected",
    "u_ram/addr_in[1]/0": "undetected",
    # Unread bits
    "u_ram/wd_in[1]/0": "undetected",
    "u_ram/rd_out[5]/1": "undetected",
    # No write, or reads that turn into writes: the reads return X, never a known wrong bit
    "u_ram/we_in/0": "possible",
    "u_ram/we_in/1": "possible",
    "u_ram/ce_in/0": "possible",
    # An idle cycle becomes a read while the gate is shut, which u_hold does not take
    "u_ram/ce_in/1": "undetected",
    # No memory edge: its read data stays X
    "u_ram/clk/0": "possible",
    # u_hold never takes a value, so q stays X
    "u_gate/ENA/0": "possible",
    "u_gate/GCLK/0": "possible",
    "u_hold$_DFF_P_/CLK/0": "possible",
    # The gate stays open after gate_en falls: u_hold takes row 1's 0 and q falls
    "u_gate/ENA/1": "detected",
    "gate_en/1": "detected",
    "u_gate/SE/1": "detected",
    # u_hold takes scan_in[0] = 0 in place of the read data
    "u_hold$_DFF_P_/SE/1": "detected",
    "u_hold$_DFF_P_/SI/1": "undetected",
    "q/0": "detected",
    "q/1": "detected",
    # scan_out[0] is a known 0 while scan_mode is low
    "scan_out[0]/1": "detected",
    "scan_out[0]/0": "undetected",
}
TOTALS = {"faults": 586, "cycles": 12, "detected": 29, "possible": 18, "undetected": 539}

# Faults that scan leaves to the self-test and the vectors detect (class DB, reason kept from scan)
DB = {
    "gate_en/1": "memory", "mem_addr/0": "memory", "mem_addr/1": "memory", "mem_wd/0": "memory",
    "mem_wd/1": "memory", "scan_mode/1": "test_mode", "u_ram/addr_in[0]/0": "memory",
    "u_ram/addr_in[0]/1": "memory", "u_ram/wd_in[0]/0": "memory", "u_ram/wd_in[0]/1": "memory",
    "u_ram/rd_out[0]/0": "memory", "u_ram/rd_out[0]/1": "memory", "u_gate/ENA/1": "memory",
    "u_gate/SE/1": "memory", "u_hold$_DFF_P_/D/0": "memory", "u_hold$_DFF_P_/D/1": "memory",
    "u_hold$_DFF_P_/SE/1": "memory", "u_hold$_DFF_P_/QN/1": "shift", "scan_out_gate_0/B/1": "test_mode",
    "scan_out_gate_0/Y/1": "shift", "scan_out[0]/1": "shift",
}


def run(command, label):
    print(f"test_fault_self_test: running {label}: {' '.join(str(part) for part in command[1:])}", flush=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT)
    print(f"test_fault_self_test: exit {result.returncode} after {time.time() - start:.1f} s", flush=True)
    return result


@pytest.fixture(scope="module")
def sequential(tmp_path_factory):
    out = tmp_path_factory.mktemp("sequential")
    result = run([sys.executable, str(SIMULATOR), "--netlist", str(NETLIST), "--def", str(LAYOUT), "--out", str(out),
                  "--vectors", str(VECTORS), "--all-faults", "--threads", "2"], "every fault against the vectors")
    return result, out


@pytest.fixture(scope="module")
def graded(tmp_path_factory):
    out = tmp_path_factory.mktemp("graded")
    result = run([sys.executable, str(GRADER), "--netlist", str(NETLIST), "--def", str(LAYOUT), "--out", str(out),
                  "--case", "ports", "--threads", "2", "--self-test-vectors", str(VECTORS)], "the grader with DB")
    return result, out


def test_verdicts(sequential):
    result, out = sequential
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    lines = result.stdout.splitlines()
    match = DONE.match(lines[-1])
    assert match, lines[-1]
    assert dict(zip(TOTALS, (int(value) for value in match.groups()))) == TOTALS

    rows = [line.split("\t") for line in (out / "sequential_faults.tsv").read_text().splitlines()[1:]]
    verdicts = {f"{row[0]}/{row[1]}": row[2] for row in rows}
    assert len(verdicts) == TOTALS["faults"]
    wrong = [f"{name}: {verdicts.get(name)}, expected {expected}" for name, expected in VERDICTS.items()
             if verdicts.get(name) != expected]
    assert not wrong, "\n".join(wrong)


def test_good_machine(sequential):
    result, out = sequential
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    lines = (out / "sequential_strobes.txt").read_text().split()
    assert lines[:2] == ["q", "scan_out[0]"]
    assert "".join(line[0] for line in lines[2:]) == STROBES_Q
    assert all(line[1] == "0" for line in lines[2:])


def test_db_class(graded):
    result, out = graded
    assert result.returncode == 0, (result.stdout + result.stderr)[-3000:]
    rows = [line.split("\t") for line in (out / "faults_ports.tsv").read_text().splitlines()[1:]]
    classes = collections.Counter(row[2] for row in rows)
    found = {f"{row[0]}/{row[1]}": row[3] for row in rows if row[2] == "DB"}
    assert found == DB
    for row in rows:
        if row[2] == "DB":
            assert row[7].isdigit() and row[8] == "-", row

    # DB is apart from DT: the coverage without DB is the scan figure
    summary = json.loads((out / "summary_ports.json").read_text())
    self_test = summary["self_test"]
    assert summary["uncollapsed"]["DT"] == classes["DT"]
    assert self_test["DB"]["uncollapsed"] == len(DB)
    assert self_test["classes_with_db"]["uncollapsed"] == {key: classes[key] for key in ("DT", "DB", "UT", "AU", "ND")}
    assert self_test["test_coverage_without_db"]["uncollapsed"] == summary["test_coverage"]["uncollapsed"]
    testable = len(rows) - classes["UT"]
    assert self_test["test_coverage_with_db"]["uncollapsed"] == round(100.0 * (classes["DT"] + len(DB)) / testable, 2)
    assert result.stdout.splitlines()[-1].startswith(f"fault_grade: done self-test case ports: DB {len(DB)} ")


# A vector file that leaves an input undriven must stop the run
def test_missing_input_fails(tmp_path):
    vectors = tmp_path / "vectors.txt"
    lines = VECTORS.read_text().splitlines()
    vectors.write_text("\n".join(" ".join(line.split()[1:]) for line in lines) + "\n")
    command = [sys.executable, str(SIMULATOR), "--netlist", str(NETLIST), "--def", str(LAYOUT), "--out", str(tmp_path),
               "--vectors", str(vectors), "--all-faults", "--threads", "1"]
    result = run(command, "vectors without gate_en")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == f"fault_self_test: FAIL {vectors} drives no value on gate_en"
