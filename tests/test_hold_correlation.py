"""Tests of the hold margin's derivation from the flow's views against sign-off"""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "hold_correlation.py"

# Endpoint, flow slack, sign-off slack, cell: a data pin near the repair's aim and a scan enable pin far above it
ENDS = [("u_a.q_reg/D", 20.0, 15.0, "SDFHx1_ASAP7_75t_R"),
        ("u_b.q_reg/SE", 60.0, 40.0, "SDFHx1_ASAP7_75t_R")]


def write_view(path, column):
    lines = ["# view test"]
    for end in ENDS:
        lines.append("\t".join(["end", end[0], f"{end[column]:.2f}", "1", end[3], "0", "clk", "clk", "in_port"]))
    lines.append(f"count {len(ENDS)}")
    path.write_text("\n".join(lines) + "\n")


def derive(tmp_path, *options):
    write_view(tmp_path / "grt.txt", 1)
    write_view(tmp_path / "func.txt", 2)
    return subprocess.run([sys.executable, str(SCRIPT), "--flow", f"grt={tmp_path / 'grt.txt'}",
                           "--signoff", f"func={tmp_path / 'func.txt'}", "--json", *options],
                          capture_output=True, text=True)


def test_far_endpoint_sets_no_margin(tmp_path):
    result = derive(tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads(result.stdout)
    assert report["views"]["grt"]["margin"] == 5.0
    assert report["views"]["grt"]["beyond_reach"] == 1
    assert report["proposed_margin"] == 8


def test_wider_reach_takes_the_far_endpoint(tmp_path):
    report = json.loads(derive(tmp_path, "--reach", "100").stdout)
    assert report["views"]["grt"]["margin"] == 20.0
    assert report["proposed_margin"] == 23


def test_no_endpoint_within_reach_fails(tmp_path):
    result = derive(tmp_path, "--reach", "10")
    assert result.returncode != 0
    assert "FAIL" in result.stderr
