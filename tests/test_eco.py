# ECO round checks

import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_checks(tmp_path, script):
    # The round keeps to OpenROAD's commands, so OpenROAD's own binary runs its checks
    binary = shutil.which("openroad")
    assert binary, "openroad is not on PATH"
    path = tmp_path / "checks.tcl"
    path.write_text(f"source {ROOT / 'flow' / 'eco_route.tcl'}\n"
                    f"set report [open {tmp_path / 'eco.rpt'} w]\n" + script + "close $report\n")
    result = subprocess.run([binary, "-exit", "-no_init", "-no_splash", str(path)],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result, (tmp_path / "eco.rpt").read_text()


def short_path(sdc):
    lib = PLATFORM / "lib" / "NLDM"
    lef = PLATFORM / "lef"
    return f"""define_corners slow fast
read_liberty -corner slow {lib / 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'}
read_liberty -corner fast {lib / 'asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib'}
read_lef {lef / 'asap7_tech_1x_201209.lef'}
read_lef {lef / 'asap7sc7p5t_28_R_1x_220121a.lef'}
read_verilog {CASES / 'short_path.v'}
link_design short_path
read_sdc {CASES / sdc}
"""


def test_clean_route(tmp_path):
    result, report = run_checks(tmp_path, f"eco_drc_check {CASES / 'drc_clean.rpt'} $report\n")
    assert result.returncode == 0
    assert "router DRC violations: 0" in report


@pytest.mark.parametrize("name, message", [
    ("drc_violations.rpt", "FLW-0962"),
    ("drc_unreadable.rpt", "FLW-0961"),
    ("drc_missing.rpt", "FLW-0960"),
])
def test_route_fails(tmp_path, name, message):
    result, _ = run_checks(tmp_path, f"eco_drc_check {CASES / name} $report\n")
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def test_violations_counted(tmp_path):
    result, report = run_checks(tmp_path, f"catch {{eco_drc_check {CASES / 'drc_violations.rpt'} $report}}\n")
    assert result.returncode == 0
    assert "router DRC violations: 2" in report


def test_timing_met(tmp_path):
    script = short_path("met.sdc") + "eco_hold_check fast 6.0 $report\neco_setup_check slow 0.0 $report\n"
    result, report = run_checks(tmp_path, script)
    assert result.returncode == 0
    assert "ends below the target: 0" in report


def test_hold_below_target(tmp_path):
    result, report = run_checks(tmp_path, short_path("hold_short.sdc") + "eco_hold_check fast 6.0 $report\n")
    assert result.returncode != 0
    assert "FLW-0965" in result.stdout + result.stderr
    assert "ends below the target: 1" in report
    assert "capture/D" in report


def test_setup_missed(tmp_path):
    result, report = run_checks(tmp_path, short_path("setup_short.sdc") + "eco_setup_check slow 0.0 $report\n")
    assert result.returncode != 0
    assert "FLW-0966" in result.stdout + result.stderr
