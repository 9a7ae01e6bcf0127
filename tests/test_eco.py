# ECO round checks

import os
import pathlib
import re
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
    result = subprocess.run([binary, "-threads", "4", "-exit", "-no_init", "-no_splash", str(path)],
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


def layout(name, antenna_rule=False):
    lef = PLATFORM / "lef"
    script = f"""read_lef {lef / 'asap7_tech_1x_201209.lef'}
read_lef {lef / 'asap7sc7p5t_28_R_1x_220121a.lef'}
"""
    # Give M2 a partial area ratio of 400 and the inverter's input a gate area of 0.002 um2
    # The ASAP7 LEFs have no antenna rule of their own, so without these no route can fail the antenna check.
    if antenna_rule:
        script += """set rule [[[ord::get_db_tech] findLayer M2] createDefaultAntennaRule]
$rule setPAR 400
set model [[[[ord::get_db] findMaster INVx1_ASAP7_75t_R] findMTerm A] createDefaultAntennaModel]
$model addGateAreaEntry 0.002
"""
    return script + f"read_def {CASES / name}\nset block [ord::get_db_block]\n"


def routed_round(tmp_path, mode, edit):
    # Route the case, then run a round around the edit
    return layout("spare_round.def") + f"""source {PLATFORM / 'openRoad' / 'make_tracks.tcl'}
set_routing_layers -signal M2-M4
global_route
detailed_route -verbose 0
set ::env(ECO_FILL_CELLS) FILLERxp5_ASAP7_75t_R
proc fillers {{block}} {{
  llength [lsearch -all [lmap inst [$block getInsts] {{$inst getName}}] FILLER*]
}}
set snapshot [eco_begin $block {mode}]
puts $report "fillers after the round opened: [fillers $block]"
set spare [$block findInst spare_c01_inv0]
set load [$block findInst load]
{edit}
eco_finish $block $snapshot {tmp_path / 'drc.rpt'} $report {mode}
"""


# Put the spare inverter between the driver and the load
CONNECT_SPARE = """[$spare findITerm A] disconnect
[$spare findITerm A] connect [$block findNet link]
set net [odb::dbNet_create $block spare_c01_inv0_out]
[$spare findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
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


def reset_path(sdc):
    return short_path(sdc).replace("short_path.v", "reset_path.v").replace("link_design short_path",
                                                                           "link_design reset_path")


def test_setup_reset_input_judged(tmp_path):
    # The reset input's path misses its bound while the register path meets its period: the check fails on it
    result, report = run_checks(tmp_path, reset_path("reset_late.sdc") + "eco_setup_check slow 0.0 $report\n")
    assert result.returncode != 0
    assert "FLW-0966" in result.stdout + result.stderr
    after = float(re.search(r"worst setup at slow: 0.00 ps before, (\S+) ps after", report).group(1))
    assert after < 0


def test_setup_missed_beside_reset_input(tmp_path):
    result, report = run_checks(tmp_path, reset_path("reset_late_setup_short.sdc")
                                + "eco_setup_check slow 0.0 $report\n")
    assert result.returncode != 0
    assert "FLW-0966" in result.stdout + result.stderr


def test_antenna_clean(tmp_path):
    result, report = run_checks(tmp_path, layout("short_wire.def", antenna_rule=True)
                                + f"eco_antenna_check {tmp_path / 'antennas.rpt'} $report\n")
    assert result.returncode == 0
    assert "layers with an antenna rule: 1" in report
    assert "antenna violations: 0" in report


def test_antenna_violation(tmp_path):
    result, report = run_checks(tmp_path, layout("long_wire.def", antenna_rule=True)
                                + f"eco_antenna_check {tmp_path / 'antennas.rpt'} $report\n")
    assert result.returncode != 0
    assert "FLW-0963" in result.stdout + result.stderr
    assert "antenna violations: 1" in report
    assert "load/A" in (tmp_path / "antennas.rpt").read_text()


# The same long wire passes on the platform's own rules, of which there are none
def test_platform_has_no_antenna_rule(tmp_path):
    result, report = run_checks(tmp_path, layout("long_wire.def")
                                + f"eco_antenna_check {tmp_path / 'antennas.rpt'} $report\n")
    assert result.returncode == 0
    assert "layers with an antenna rule: 0" in report


def test_routed(tmp_path):
    result, report = run_checks(tmp_path, layout("short_wire.def") + "eco_routed_check $report\n")
    assert result.returncode == 0
    assert "nets left unrouted: none" in report


def test_unrouted(tmp_path):
    result, report = run_checks(tmp_path, layout("open_net.def") + "eco_routed_check $report\n")
    assert result.returncode != 0
    assert "FLW-0964" in result.stdout + result.stderr
    assert "Net link is not routed" in result.stdout + result.stderr
    assert "nets left unrouted: some" in report


def test_placement_kept(tmp_path):
    script = layout("short_wire.def") + "eco_placement_check $block [eco_snapshot $block] $report\n"
    result, report = run_checks(tmp_path, script)
    assert result.returncode == 0
    assert "instances changed since the snapshot: 0" in report


@pytest.mark.parametrize("edit, change", [
    ("[$block findInst load] setLocation 3162 1080", "load from INVx1_ASAP7_75t_R 3000 1080 R0 to "
     "INVx1_ASAP7_75t_R 3162 1080 R0"),
    ("[$block findInst load] setOrient MX", "load from INVx1_ASAP7_75t_R 3000 1080 R0 to "
     "INVx1_ASAP7_75t_R 3000 1080 MX"),
    ("[$block findInst load] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]", "load from "
     "INVx1_ASAP7_75t_R 3000 1080 R0 to INVx2_ASAP7_75t_R 3000 1080 R0"),
    ("odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] extra", "extra added as "
     "BUFx2_ASAP7_75t_R 0 0 R0"),
    ("odb::dbInst_destroy [$block findInst load]", "load removed"),
])
def test_placement_changed(tmp_path, edit, change):
    script = layout("short_wire.def") + f"set snapshot [eco_snapshot $block]\n{edit}\n" \
        "eco_placement_check $block $snapshot $report\n"
    result, report = run_checks(tmp_path, script)
    assert result.returncode != 0
    assert "FLW-0967" in result.stdout + result.stderr
    assert "instances changed since the snapshot: 1" in report
    assert f"  {change}\n" in report


def test_unknown_mode(tmp_path):
    result, _ = run_checks(tmp_path, layout("short_wire.def") + "eco_begin $block keep\n")
    assert result.returncode != 0
    assert "FLW-0968" in result.stdout + result.stderr


# A metal-only round connects the spare and keeps every cell, the filler included
def test_keep_placement_round(tmp_path):
    result, report = run_checks(tmp_path, routed_round(tmp_path, "keep_placement", CONNECT_SPARE))
    assert result.returncode == 0
    assert "fillers after the round opened: 1" in report
    assert "instances changed since the snapshot: 0" in report
    assert "nets rerouted: 3" in report
    assert "router DRC violations: 0" in report
    assert "nets left unrouted: none" in report


# The hold ECO's round removes the fillers and places them again
def test_default_round(tmp_path):
    script = routed_round(tmp_path, "", CONNECT_SPARE)
    script += 'puts $report "fillers after the round closed: [fillers $block]"\n'
    result, report = run_checks(tmp_path, script)
    assert result.returncode == 0
    assert "fillers after the round opened: 0" in report
    assert "instances changed since the snapshot" not in report
    assert "router DRC violations: 0" in report
    assert int(re.search(r"fillers after the round closed: (\d+)", report).group(1)) > 0


def test_keep_placement_round_moved(tmp_path):
    result, report = run_checks(tmp_path, routed_round(tmp_path, "keep_placement", CONNECT_SPARE
                                                       + "$spare setLocation 3996 1620\n"))
    assert result.returncode != 0
    assert "FLW-0967" in result.stdout + result.stderr
    assert "spare_c01_inv0 from INVx1_ASAP7_75t_R 4050 1890 MX to INVx1_ASAP7_75t_R 3996 1890 MX" in report
