# Spare cell report on small layouts

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_report.py"
CASES = ROOT / "tests" / "cases" / "spares"


def run(case, *options):
    print(f"spare_report on {case}", flush=True)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / case), "--settings", str(ROOT / "flow" / "config.mk"), *options],
        capture_output=True, text=True, timeout=300)
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return result.returncode, lines[-1], result.stdout


def test_good_layout_passes(tmp_path):
    figures = tmp_path / "spares.json"
    status, last, output = run("good.def", "--json", str(figures))
    assert status == 0, output
    assert last == "spare_report: PASS 20 spare cells in 2 clusters, largest distance 15.41 um"
    summary = json.loads(figures.read_text())
    assert summary["clusters"] == 2
    assert summary["standard_cells"] == 24
    assert summary["distance_histogram"]["over 20"] == 0
    assert summary["pass"]


# Each bad layout must fail, and for its own reason
@pytest.mark.parametrize("case, reason", [
    ("far_cell.def", "FAIL distance ("),
    ("halo.def", "FAIL macro halos ("),
    ("no_xor.def", "FAIL functions ("),
    ("mixed.def", "FAIL cluster mix ("),
    ("output_connected.def", "FAIL gate outputs ("),
    ("foreign_tie.def", "FAIL gate inputs, tie loads ("),
    ("unplaced.def", "FAIL placement status ("),
    ("tied_clock.def", "FAIL flops ("),
    ("no_spares.def", "FAIL no spare cells"),
    ("truncated.def", "ends inside NETS: the file is cut off"),
    ("no_leakage.def", "FAIL no SS leakage for spare master DECAPx1_ASAP7_75t_R"),
    ("no_lef.def", "FAIL no LEF macro for INVx1_ASAP7_75t_Q"),
    ("missing.def", "FAIL cannot read"),
])
def test_bad_layout_fails(case, reason):
    status, last, output = run(case)
    assert status == 1, output
    assert last.startswith("spare_report: FAIL"), output
    assert reason in last, output


def test_halo_follows_the_options():
    status, last, output = run("halo.def", "--halo-x", "0.2", "--halo-y", "0.2")
    assert status == 0, output
