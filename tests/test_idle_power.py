import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
sys.path.insert(0, str(ROOT / "scripts"))

import idle_power  # noqa: E402

# A kept net that holds its bit is dumped as an escaped name; the timer knows it without the backslash
DUMP = """$timescale 1ps $end
$scope module tme_tb $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 1 " \\u_ram.kept[0] $end
$var wire 2 # bus [1:0] $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
0!
0"
b00 #
#10
1!
1"
b01 #
#20
0!
#30
"""


def test_escaped_names(tmp_path):
    path = tmp_path / "dump.vcd"
    path.write_text(DUMP)
    counts, bit_names, _ = idle_power.window_activity(path, {"full": (0.0, 0.00003)})
    names = set(bit_names.values())
    assert "u_ram.kept[0]" in names, names
    assert {"bus[1]", "bus[0]", "clk"} <= names, names
    assert not any(name.startswith("\\") for name in names), names


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "tme"
*DATE "{date}"
*VENDOR "The OpenROAD Project"
*T_UNIT 1 NS
*D_NET net1 {load}
"""


def spef(folder, name, date="18:03:50 Monday December 21, 2026", load="0.25"):
    path = folder / name
    path.write_text(SPEF.format(date=date, load=load))
    return path


# Two extractions of one layout differ in their *DATE line alone, and must give one checksum
def test_checksum_leaves_out_the_date(tmp_path):
    first = idle_power.undated_sha256(spef(tmp_path, "first.spef"))
    second = idle_power.undated_sha256(spef(tmp_path, "second.spef", date="09:12:07 Tuesday December 22, 2026"))
    other = idle_power.undated_sha256(spef(tmp_path, "other.spef", load="0.26"))
    print(f"checksums {first} {second} {other}")
    assert first == second
    assert first != other


def test_checksum_needs_one_date_line(tmp_path):
    path = tmp_path / "undated.spef"
    path.write_text(SPEF.replace('*DATE "{date}"\n', "").format(load="0.25"))
    with pytest.raises(idle_power.CheckError, match="0 [*]DATE lines"):
        idle_power.undated_sha256(path)


# The report fails when it cannot read its parasitics
def test_missing_parasitics_fail(tmp_path):
    netlist = tmp_path / "final.v"
    netlist.write_text("module tme; endmodule\n")
    command = [sys.executable, str(ROOT / "scripts" / "idle_power.py"), "--netlist", str(netlist),
               "--spef", str(tmp_path / "missing.spef"), "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60,
                            env=dict(os.environ, SIMULATOR="true"))
    print(result.stdout)
    assert result.returncode == 2
    assert "missing.spef is missing or empty" in result.stdout
    assert "FAIL" in result.stdout


# A period given in ns, or not given after the option, stops the check before it simulates
@pytest.mark.parametrize("period", ["1.25", "0", "abc", None])
def test_wrong_or_missing_period_fails(tmp_path, period):
    netlist = tmp_path / "final.v"
    netlist.write_text("module tme; endmodule\n")
    command = [sys.executable, str(ROOT / "scripts" / "idle_power.py"), "--netlist", str(netlist),
               "--spef", str(spef(tmp_path, "final.spef")), "--out", str(tmp_path / "out"), "--period-ps"]
    if period is not None:
        command.append(period)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60,
                            env=dict(os.environ, SIMULATOR="false"))
    print(result.stdout, result.stderr)
    assert result.returncode == 2
    assert "--period-ps" in result.stderr
    assert "simulating" not in result.stdout


def test_period_given_twice_fails(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "idle_power.py"), "--spef", "x.spef",
               "--period-ps", "1000", "--period-ps", "1000"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stderr)
    assert result.returncode == 2
    assert "given twice" in result.stderr


# Rates follow the period asked for and duties stay
def test_activity_scaled_to_the_period(tmp_path):
    path = tmp_path / "dump.vcd"
    path.write_text(DUMP)
    counts, bit_names, timescale = idle_power.window_activity(path, {"full": (0.0, 0.02)})
    rates = {}
    for scale in (1.0, 1.25):
        out = tmp_path / f"activity_{scale}.txt"
        idle_power.write_activity(out, counts["full"], bit_names, set(), timescale / 1000, scale)
        rates[scale] = {line.split()[0]: (float(line.split()[2]), float(line.split()[3]))
                        for line in out.read_text().splitlines()}
    print(rates)
    for name, (rate, duty) in rates[1.0].items():
        assert rates[1.25][name][0] == pytest.approx(1.25 * rate)
        assert rates[1.25][name][1] == pytest.approx(duty)
    assert rates[1.0]["{clk}"] == (pytest.approx(2 / 20), pytest.approx(0.5))


# The timer must clock clk at the period asked for, which constraints that set their own period do not
def timer_period(tmp_path, sdc_text, period):
    lib = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    netlist = tmp_path / "tme.v"
    netlist.write_text("module tme (input clk, input d, output q);\n"
                       "  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));\nendmodule\n")
    sdc = tmp_path / "func.sdc"
    sdc.write_text(sdc_text)
    script = tmp_path / "period.tcl"
    lef = PLATFORM / "lef"
    script.write_text(f"source {ROOT / 'scripts' / 'power_activity.tcl'}\nread_lef {lef / 'asap7_tech_1x_201209.lef'}\n"
                      f"read_lef {lef / 'asap7sc7p5t_28_R_1x_220121a.lef'}\nread_liberty {lib}\n"
                      f"read_verilog {netlist}\nlink_design tme\n"
                      f"read_period_constraints {sdc} {period} idle_power\n")
    binary = shutil.which("openroad")
    assert binary, "openroad is not on PATH"
    result = subprocess.run([binary, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                            text=True, timeout=120)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    return result.stdout


def test_timer_period_follows_the_constraints(tmp_path):
    log = timer_period(tmp_path, "create_clock -name clk -period $::clk_period [get_ports clk]\n", 1250)
    assert idle_power.timed_period(log, 1250) == pytest.approx(1250)


def test_constraints_with_their_own_period_fail(tmp_path):
    log = timer_period(tmp_path, "create_clock -name clk -period 1000 [get_ports clk]\n", 1250)
    with pytest.raises(idle_power.CheckError, match="at 1000 ps, not at 1250 ps"):
        idle_power.timed_period(log, 1250)


def test_power_log_without_a_period_fails():
    with pytest.raises(idle_power.CheckError, match="does not state the period"):
        idle_power.timed_period("idle_power: activity set on 3 nets, 0 nets without a driver\n", 1000)
