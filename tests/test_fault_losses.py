# Stuck-at losses by cause on a small fault list

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "fault_losses.py"
CASES = ROOT / "tests" / "cases" / "losses"
NETLIST = ROOT / "tests" / "cases" / "stuck_at" / "tied.v"


def run(case):
    print(f"fault_losses on {case}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), "--netlist", str(NETLIST)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_losses_by_cause():
    result = run("tied.tsv")
    assert result.returncode == 0
    assert "4 faults, 3 not detected (75.00%)" in result.stdout
    assert "UT    tied       logic                         1  25.00% *" in result.stdout
    assert "AU    memory     port                          1  25.00% *" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "fault_losses: done: 3 causes, 3 above 0.2%"


def test_unknown_class_fails():
    result = run("unknown_class.tsv")
    assert result.returncode == 1
    assert "fault_losses: FAIL line 5: unknown class XX" in result.stdout


def test_missing_header_fails():
    result = run("no_header.tsv")
    assert result.returncode == 1
    assert "FAIL the fault list has no header" in result.stdout


def test_implied_apart():
    result = run("implied.tsv")
    assert result.returncode == 0
    assert "4 faults, 1 not detected (25.00%)" in result.stdout
    assert "2 faults detected by implication (DI, 50.00%), included in DT" in result.stdout
    assert "scan flop SE                  1  25.00%" in result.stdout
    assert "port                          1  25.00%" in result.stdout


def test_implied_undetected_fails():
    result = run("implied_lost.tsv")
    assert result.returncode == 1
    assert "fault_losses: FAIL line 3: subclass DI with class AU" in result.stdout


def test_self_test_apart():
    result = run("self_test.tsv")
    assert result.returncode == 0
    assert "5 faults, 2 not detected (40.00%)" in result.stdout
    assert "2 faults detected by the memory self-test (DB, 40.00%), not included in DT nor in the losses above" \
        in result.stdout
    assert "memory     logic                         1  20.00%" in result.stdout
    assert "test_mode  port                          1  20.00%" in result.stdout


def test_self_test_subclass_fails():
    result = run("self_test_subclass.tsv")
    assert result.returncode == 1
    assert "fault_losses: FAIL line 2: subclass DI with class DB" in result.stdout
