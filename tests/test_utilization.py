# Utilization checks

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "utilization"


def run(case, target="54"):
    command = [sys.executable, str(ROOT / "scripts" / "utilization.py"), str(CASES / case),
               "--lef", str(CASES / "cells.lef"), "--target", target, "--tolerance", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


# The collar's choice, its select inverter and observe flip-flop with its data inverter are added, the shared
# buffer and the scan input's inverter are not
def test_added_cells_stated_apart():
    result = run("frozen.def")
    assert result.returncode == 0
    assert re.search(r"memory collars\s+4\s+8\.0\s+4\.00", result.stdout)
    assert re.search(r"memory self-test\s+1\s+4\.0\s+2\.00", result.stdout)
    assert "utilization 60.00 %" in result.stdout
    assert "PASS 54.00 % without the added cells" in result.stdout


def test_growth_outside_the_added_cells_fails():
    result = run("grown.def")
    assert result.returncode == 1
    assert "FAIL 56.00 % without the added cells" in result.stdout


def test_missing_macro_fails():
    result = run("missing_macro.def")
    assert result.returncode == 2
    assert "no LEF macro for" in result.stdout


# The outline was sized for 54% at RTL freeze, and the check keeps to that figure
def test_target_is_the_freeze_figure():
    makefile = (ROOT / "Makefile").read_text()
    assert re.findall(r"^UTILIZATION_TARGET\s*:?=\s*(\S+)", makefile, re.M) == ["54"]
