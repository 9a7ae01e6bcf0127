import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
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
