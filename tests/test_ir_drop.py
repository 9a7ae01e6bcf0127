import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import ir_drop  # noqa: E402

TIMER_W = 2e-3
RAIL_REPORT = """########## IR report #################
Net              : {rail}
Corner           : default
Total power      : 1.00e-02 W
Supply voltage   : {supply} V
Worstcase voltage: 6.20e-01 V
Average voltage  : 6.29e-01 V
Average IR drop  : 1.00e-03 V
Worstcase IR drop: {drop:.2e} V
Percentage drop  : 1.59 %
######################################
########## EM analysis ###############
Net                : {rail}
Corner             : default
Maximum current    : 1.00e-03 A
Average current    : 1.00e-06 A
Number of resistors: 12
######################################
"""


# Write a solver log and its voltage and current files for one period, with one memory and one solve a rail
def solved_case(folder, drops, milliwatts=4.0, drawn_mw=None, summary_drops=None, period=1000):
    drawn_mw = milliwatts if drawn_mw is None else drawn_mw
    summary_drops = summary_drops or drops
    log = [f"ir_drop: clk period {period:.6f} ps",
           "ir_drop: activity set on 100 nets, 0 nets without a driver",
           "Macro                2.000000e-03 0.000000e+00 0.000000e+00 2.000000e-03  40.0%",
           "Total                4.000000e-03 0.000000e+00 1.000000e-03 5.000000e-03 100.0%",
           f"ir_drop: memory u_ram {TIMER_W:.6e} W box 10.000 10.000 20.000 30.000"]
    for rail, drop in drops.items():
        supply = 0.63 if rail == "VDD" else 0.0
        log.append(RAIL_REPORT.format(rail=rail, supply=f"{supply:.2e}", drop=summary_drops[rail]))
        volts = supply - drop if rail == "VDD" else drop
        quiet = supply - drop / 4 if rail == "VDD" else drop / 4
        (folder / f"{milliwatts:g}mW_{rail}_voltage.csv").write_text(
            "Instance,Terminal,Layer,X location,Y location,Voltage\n"
            f"u_cell,{rail},M1,1.0000,1.0000,{quiet:.6f}\n"
            f"u_ram,{rail},M1,15.0000,20.0000,{volts:.6f}\n")
        half = (TIMER_W + drawn_mw * 1e-3) / 0.63 / 2
        (folder / f"{milliwatts:g}mW_{rail}_current.csv").write_text(
            "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
            f"M4,12.0000,15.0000,M5,12.0000,15.0000,{half:.6e}\n"
            f"M4,18.0000,25.0000,M5,18.0000,25.0000,{-half:.6e}\n"
            f"M4,40.0000,25.0000,M5,40.0000,25.0000,1.000e-03\n"
            f"M1,12.0000,15.0000,M2,12.0000,15.0000,5.000e-03\n")
    return "\n".join(log) + "\n"


def test_drop_within_limit_passes(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090})
    lines = ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)
    for line in lines[4.0]:
        print(line)
    assert lines[4.0][1].startswith("period 1000 ps VDD: worst 10.000 mV, 1.587% of 0.63 V (1.429% of 0.7 V) at u_ram")
    assert lines[4.0][1].endswith("PASS")
    assert lines[4.0][2].startswith("period 1000 ps VSS: worst 9.000 mV")
    assert "memories 6.000 mW" in lines[4.0][0]


def test_drop_over_limit_fails(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0130, "VSS": 0.0090})
    lines = ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)
    print(lines)
    assert lines[4.0][1].endswith("limit 2%: FAIL")
    assert lines[4.0][2].endswith("PASS")


# A memory that draws only its timer power shows that the extra power was not applied
def test_memory_without_its_extra_power_fails(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090}, drawn_mw=0.0)
    with pytest.raises(ir_drop.CheckError, match="u_ram draws 3.175 mA, not 9.524 mA"):
        ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)


def test_solver_summary_against_voltages(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090}, summary_drops={"VDD": 0.0080, "VSS": 0.0090})
    with pytest.raises(ir_drop.CheckError, match="VDD summary drop 0.008 V disagrees"):
        ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)


def test_missing_solve_fails(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100})
    with pytest.raises(ir_drop.CheckError, match="1 rail summaries for 2 solves"):
        ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)


def test_missing_voltages_fail(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090})
    (tmp_path / "4mW_VSS_voltage.csv").write_text("Instance,Terminal,Layer,X location,Y location,Voltage\n")
    with pytest.raises(ir_drop.CheckError, match="holds no voltage"):
        ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)


def test_wrong_period_fails(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090}, period=1000)
    with pytest.raises(ir_drop.CheckError, match="at 1000 ps, not at 1250 ps"):
        ir_drop.judge_period(tmp_path, text, 1250.0, [4.0], 2.0)


def test_log_without_memories_fails(tmp_path):
    text = solved_case(tmp_path, {"VDD": 0.0100, "VSS": 0.0090})
    text = "\n".join(line for line in text.splitlines() if not line.startswith("ir_drop: memory"))
    with pytest.raises(ir_drop.CheckError, match="lists no memory"):
        ir_drop.judge_period(tmp_path, text, 1000.0, [4.0], 2.0)


SOURCES = """[power]
sources.VDD = [["M9", 5.960, 6.500], ["M9", 5.960, 12.500]]
sources.VSS = [["{layer}", 31.160, 31.500]]
"""


def test_feed_points_on_m9(tmp_path):
    path = tmp_path / "tme.toml"
    path.write_text(SOURCES.format(layer="M9"))
    sources = ir_drop.read_sources(path)
    assert sources == {"VDD": [(5.96, 6.5), (5.96, 12.5)], "VSS": [(31.16, 31.5)]}
    ir_drop.write_sources(tmp_path / "VDD.csv", sources["VDD"], 0.63)
    assert (tmp_path / "VDD.csv").read_text() == "5.960,6.500,0.1,0.63\n5.960,12.500,0.1,0.63\n"


def test_feed_point_off_m9_fails(tmp_path):
    path = tmp_path / "tme.toml"
    path.write_text(SOURCES.format(layer="M8"))
    with pytest.raises(ir_drop.CheckError, match="is not on M9"):
        ir_drop.read_sources(path)


def test_rail_without_feed_points_fails(tmp_path):
    path = tmp_path / "tme.toml"
    path.write_text("[power]\nsources.VDD = [[\"M9\", 5.960, 6.500]]\n")
    with pytest.raises(ir_drop.CheckError, match="no feed points for VSS"):
        ir_drop.read_sources(path)


# The activity must come from the same netlist and the same period
def test_activity_of_another_netlist_fails(tmp_path):
    folder = tmp_path / "period_1000ps"
    folder.mkdir()
    (folder / "full_activity.txt").write_text("{clk} port 0.002 0.5\n")
    (folder / "source.txt").write_text("netlist /x/final.v sha256 abc\nperiod_ps 1000\n")
    assert ir_drop.activity_file(folder, "abc", 1000.0) == folder / "full_activity.txt"
    with pytest.raises(ir_drop.CheckError, match="not made from this netlist"):
        ir_drop.activity_file(folder, "def", 1000.0)
    with pytest.raises(ir_drop.CheckError, match="is not at 1250 ps"):
        ir_drop.activity_file(folder, "abc", 1250.0)
    with pytest.raises(ir_drop.CheckError, match="no activity at 1250 ps"):
        ir_drop.activity_file(tmp_path / "period_1250ps", "abc", 1250.0)


def test_missing_layout_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "ir_drop.py"), "--def", str(tmp_path / "missing.def"),
               "--netlist", str(tmp_path / "final.v"), "--spef", str(tmp_path / "SS.spef"),
               "--activity", str(tmp_path), "--period-ps", "1000", "--macro-mw", "4", "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, env=dict(os.environ))
    print(result.stdout, result.stderr)
    assert result.returncode == 2
    assert "missing.def is missing or empty" in result.stdout
    assert "FAIL" in result.stdout


def test_period_in_ns_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "ir_drop.py"), "--def", "x.def", "--netlist", "x.v",
               "--spef", "x.spef", "--activity", str(tmp_path), "--period-ps", "1.25", "--macro-mw", "4"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stderr)
    assert result.returncode == 2
    assert "outside 100 ps to 100 ns" in result.stderr
