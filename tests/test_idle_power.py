import pathlib
import sys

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
