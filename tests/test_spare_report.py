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
    assert summary["used"] == 0
    assert summary["free"] == 16
    assert summary["free_by_type"]["NAND2"] == 2
    assert summary["free_distance_um"]["flip-flop"] == summary["max_distance_um"]
    assert summary["pass"]


# An ECO has used a NAND and a flop of c01, and c02 still holds a free one of each within 20 um
def test_used_spares_pass(tmp_path):
    figures = tmp_path / "spares.json"
    status, last, output = run("used_spare.def", "--json", str(figures))
    assert status == 0, output
    assert last == "spare_report: PASS 20 spare cells in 2 clusters, largest distance 17.57 um"
    assert "  used spare_c01_flop (SDFHx1_ASAP7_75t_R): D on net inv_y\n" in output
    assert "  used spare_c01_nand0 (NAND2xp5_ASAP7_75t_R): A on net inv_y\n" in output
    summary = json.loads(figures.read_text())
    assert summary["used"] == 2
    assert summary["used_names"] == ["spare_c01_flop", "spare_c01_nand0"]
    assert summary["used_by_type"]["NAND2"] == 1
    assert summary["free_by_type"]["NAND2"] == 1
    assert summary["free_by_type"]["flip-flop"] == 1
    assert summary["free"] == 14
    assert summary["free_distance_um"]["NAND2"] == 17.568


# A free flop may reach the next SI through a hold buffer and the scan-out port through the scan-out gate
def test_scan_chain_through_buffers_passes():
    status, last, output = run("scan_buffer.def")
    assert status == 0, output


# Each bad layout must fail, and for its own reason
@pytest.mark.parametrize("case, reason", [
    ("far_cell.def", "FAIL distance ("),
    ("halo.def", "FAIL macro halos ("),
    ("no_xor.def", "FAIL functions ("),
    ("mixed.def", "FAIL cluster mix ("),
    ("output_connected.def", "FAIL gate outputs ("),
    ("flop_output_connected.def", "FAIL flops ("),
    ("no_free_flop.def", "FAIL free spares ("),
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


# A far free cell is reported, and fails only against a bar that is given
def test_free_distance_bar():
    status, last, output = run("far_free_nand.def")
    assert status == 0, output
    assert "free spares" in output and "not judged" in output, output
    status, last, output = run("far_free_nand.def", "--free-distance", "20")
    assert status == 1, output
    assert "FAIL free spares (" in last, output
    assert "      NAND2: 41.34 um from u_inv\n" in output


# Each failure names its cause
@pytest.mark.parametrize("case, problem", [
    ("output_connected.def", "      spare_c01_nand0/Y on net spare_c01_nand0_y reaches u_nand/B\n"),
    ("flop_output_connected.def", "      spare_c01_flop/QN of a free flop on net spare_chain reaches u_nand/B\n"),
    ("no_free_flop.def", "      no free flip-flop left\n"),
])
def test_failure_named(case, problem):
    status, last, output = run(case)
    assert status == 1, output
    assert problem in output
