# Hold buffer count on small netlists

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_buffers.py"
CASES = ROOT / "tests" / "cases" / "hold"
LIBRARIES = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_FILES = ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")


def run(netlist, *options):
    print(f"hold_buffers on {netlist}", flush=True)
    libraries = [item for name in LIBRARY_FILES for item in ("--lib", str(LIBRARIES / name))]
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *libraries, *options],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


# A used spare buffer between two flops is left out, and one hold buffer elsewhere is counted
def test_used_spare_not_counted(tmp_path):
    figures = tmp_path / "hold.json"
    result = run(CASES / "used_spare.v", "--json", str(figures))
    assert result.returncode == 0
    assert "hold_buffers: 3 spare cells, 2 of them one-input one-output, none counted\n" in result.stdout
    assert result.stdout.rstrip().endswith("hold_buffers: done: 1 hold buffers in 1 chains")
    summary = json.loads(figures.read_text())
    assert summary["hold_buffers"] == 1
    assert summary["buffers_by_cell"] == {"BUFx2_ASAP7_75t_R": 1}
    assert summary["spare_cells"] == 3


# The same cell under a hold buffer's name is counted, on the path from flop to flop
def test_same_cell_renamed_counted(tmp_path):
    netlist = tmp_path / "renamed.v"
    netlist.write_text((CASES / "used_spare.v").read_text().replace("spare_c01_buf", "hold2"))
    figures = tmp_path / "hold.json"
    result = run(netlist, "--json", str(figures))
    assert result.returncode == 0
    assert "hold_buffers: 2 spare cells, 1 of them one-input one-output, none counted\n" in result.stdout
    assert result.stdout.rstrip().endswith("hold_buffers: done: 2 hold buffers in 2 chains")
    summary = json.loads(figures.read_text())
    assert summary["buffers_by_cell"] == {"BUFx2_ASAP7_75t_R": 1, "BUFx4_ASAP7_75t_R": 1}
    assert {"drives": "functional D", "launches": "flop", "chains": 1, "buffers": 1} in summary["drives_by_launches"]


# A hold pattern that takes in the spare is refused
def test_spare_in_pattern_refused():
    result = run(CASES / "used_spare.v", "--prefix", r"^(hold[0-9]+|spare_c01_buf)$")
    assert result.returncode == 2
    assert "hold_buffers: ERROR spare cell spare_c01_buf matches the hold buffer pattern" in result.stderr
