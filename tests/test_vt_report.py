"""Vt mix and leakage report"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "vt"


def run(tmp_path, *extra, layout=None, swaps=None):
    command = [sys.executable, str(ROOT / "scripts" / "vt_report.py"), "--def", str(layout or CASES / "layout.def"),
               "--swaps", str(swaps or CASES / "swaps.tsv"), "--lib", str(CASES / "cells.lib"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_mix_and_classes(tmp_path):
    result = run(tmp_path, "--budget-mw", "0.1", "--slvt-limit", "25")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT      1 cells (20.00%)" in result.stdout
    assert "wildcard two-hit pick" in result.stdout
    assert "dispatch to memory address and write data" in result.stdout
    assert result.stdout.strip().endswith("PASS")


def test_slvt_share_fails(tmp_path):
    result = run(tmp_path, "--budget-mw", "0.1", "--slvt-limit", "10")
    assert result.returncode == 1
    assert "SLVT is 20.00% of the cells" in result.stdout


def test_budget_fails(tmp_path):
    result = run(tmp_path, "--budget-mw", "0.00001")
    assert result.returncode == 1
    assert "above the budget" in result.stdout


def test_clock_driver_fails(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text((CASES / "layout.def").read_text().replace("clkbuf_0 INVx1_ASAP7_75t_R", "clkbuf_0 INVx1_ASAP7_75t_L"))
    result = run(tmp_path, "--budget-mw", "0.1", layout=layout)
    assert result.returncode == 1
    assert "drive clock nets are not RVT" in result.stdout


def test_unparsed_log_fails(tmp_path):
    swaps = tmp_path / "swaps.tsv"
    swaps.write_text("cts\tlvt\tu_b\n")
    result = run(tmp_path, "--budget-mw", "0.1", swaps=swaps)
    assert result.returncode == 1
    assert "unparsed" in result.stdout
