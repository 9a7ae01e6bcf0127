# Net signatures on small netlists

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "net_signatures.py"
CASES = ROOT / "tests" / "cases" / "signatures"


def run(first, second, *options):
    print(f"net_signatures on {first} and {second} {' '.join(options)}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / first), str(CASES / second), *options],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def last_line(result):
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return lines[-1]


def test_equivalent_netlists_pass():
    result = run("first.v", "second.v", "--compare")
    assert result.returncode == 0
    assert "next state: 5 equal, 0 different\n" in result.stdout
    assert "clock enable: 5 equal, 0 different\n" in result.stdout
    assert "first only: 1 register, not compared\n  spare_c00_flop\n" in result.stdout
    assert last_line(result).startswith("net_signatures: PASS")


def test_changed_gate_fails():
    result = run("first.v", "changed_gate.v", "--compare")
    assert result.returncode == 1
    assert "next state: 4 equal, 1 different\n" in result.stdout
    assert "  differs u_core.flag_q$_DFF_P_: D is 1 in " in result.stdout
    assert last_line(result).startswith("net_signatures: FAIL 1 register with a different next state")


def test_changed_clock_enable_fails():
    result = run("first.v", "clock_enable.v", "--compare")
    assert result.returncode == 1
    assert "  differs u_core.count[1]$_DFFE_PP_: clk enabled in " in result.stdout
    assert last_line(result).startswith("net_signatures: FAIL 1 register with a different clock enable")


# The routed form's scan flops take SI once scan_en is no longer held at 0
def test_scan_enable_hold():
    result = run("first.v", "second.v", "--compare", "--hold", "scan_en=1")
    assert result.returncode == 1
    assert "next state: 0 equal, 5 different\n" in result.stdout


# Read data on a whole bus net in one netlist and on a concatenation of part buses in the other
def test_bus_connections_expand():
    result = run("bus_first.v", "bus_second.v", "--compare")
    assert result.returncode == 0
    assert "next state: 2 equal, 0 different\n" in result.stdout


def test_find_inverted_net():
    result = run("first.v", "second.v", "--find", "\\u_core.and_ab ")
    assert result.returncode == 0
    assert "find u_core.and_ab: 1 in " in result.stdout
    assert "  equal: none\n" in result.stdout
    assert "  complement: flag_d\n" in result.stdout


def test_rename_pairs_spare_flop():
    result = run("eco.v", "new.v", "--compare")
    assert result.returncode == 1
    assert "second only: 1 register without a partner\n  u_core.seen$_DFF_P_\n" in result.stdout

    result = run("eco.v", "new.v", "--compare", "--rename", "spare_c00_flop=u_core.seen$_DFF_P_",
                 "--watch", "seen")
    assert result.returncode == 0
    assert "next state: 6 equal, 0 different\n" in result.stdout
    assert "watch u_core.seen$_DFF_P_: D is 1 in " in result.stdout


# With both inputs of the NAND drawn at density 1, the flag's next state is 0 in every pattern
def test_bias_sets_density():
    result = run("first.v", "second.v", "--compare", "--patterns", "1024", "--bias", r"u_core\.[ab]_q=1/1",
                 "--watch", "flag_q")
    assert result.returncode == 0
    assert "watch u_core.flag_q$_DFF_P_: D is 1 in 0 (first) and 0 (second) of 1024 patterns\n" in result.stdout


def test_bad_inputs_stop():
    cases = [
        (("unknown_cell.v", "second.v", "--compare"), "unknown_cell.v:52: no Liberty cell OR9x2_ASAP7_75t_R for _101_"),
        (("truncated.v", "second.v", "--compare"), "truncated.v:74: the file ends inside the module, it is cut off"),
        (("missing.v", "second.v", "--compare"), "no netlist "),
        (("double_driven.v", "second.v", "--compare"), "net d is driven twice, by _501_ pin Y and by _502_ pin Y"),
        (("unparsed.v", "second.v", "--compare"), "unparsed.v:8: unparsed statement starting \"reg\""),
        (("first.v", "second.v", "--compare", "--rename", "spare_c09_flop=u_core.flag_q$_DFF_P_"),
         "spare_c09_flop is not a register"),
        (("first.v", "second.v", "--compare", "--watch", "no_such_register"), "matches no register"),
        (("first.v", "second.v", "--compare", "--bias", "flag=3/10"), "over a power of two"),
        (("first.v", "second.v", "--compare", "--hold", "test_mode=0"), "no such input port"),
        (("first.v", "second.v", "--find", "no_such_net"), "--find no_such_net: no such net"),
    ]
    for arguments, message in cases:
        result = run(*arguments)
        assert result.returncode == 2, arguments
        assert message in result.stderr, arguments
