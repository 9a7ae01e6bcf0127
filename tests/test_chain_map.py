# Scan chain map on small netlists and DEFs

import hashlib
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "chain_map.py"
CASES = ROOT / "tests" / "cases" / "chains"

sys.path.insert(0, str(ROOT / "scripts"))
import chain_map  # noqa: E402

# Cell order and inversions of small.v, worked out by hand from its buffers and inverters
EXPECTED = [
    [("u_core.count[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", True, True),
     ("u_core.count[1]$_DFF_P_", "SDFHx2_ASAP7_75t_R", False, False),
     ("u_core.flag_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", False, False)],
    [("u_core.state[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", True, False),
     ("spare_c00_flop", "SDFHx4_ASAP7_75t_R", True, False)],
]


def run(netlist, def_file, *options):
    print(f"chain_map on {netlist} and {def_file} {' '.join(map(str, options))}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(CASES / netlist),
                             "--def", str(CASES / def_file), *map(str, options)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def last_line(result):
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return lines[-1]


def load_error(netlist, def_file):
    print(f"load_chains on {netlist} and {def_file}, expecting a failure", flush=True)
    with pytest.raises(ValueError) as error:
        chain_map.load_chains(CASES / netlist, CASES / def_file)
    print(f"raised: {error.value}")
    return str(error.value)


def test_small_case_passes(tmp_path):
    output = tmp_path / "chain_map.json"
    result = run("small.v", "small.def", "--json", output, "--chains", 2)
    assert result.returncode == 0
    assert last_line(result) == "chain_map: PASS 2 chains, 5 flops"
    assert "chain_map: chain 0: 3 flops, non-inverting, first u_core.count[0]$_DFF_P_, " \
           "last u_core.flag_q$_DFF_P_\n" in result.stdout
    assert "chain_map: chain 1: 2 flops, inverting, first u_core.state[0]$_DFFE_PP_, " \
           "last spare_c00_flop\n" in result.stdout

    content = json.loads(output.read_text())
    assert content["generator"] == "scripts/chain_map.py"
    assert content["netlist_sha256"] == hashlib.sha256((CASES / "small.v").read_bytes()).hexdigest()
    assert content["def_sha256"] == hashlib.sha256((CASES / "small.def").read_bytes()).hexdigest()
    assert content["shift_length"] == 3
    assert [(chain["scan_in"], chain["scan_out"]) for chain in content["chains"]] == \
        [("scan_in[0]", "scan_out[0]"), ("scan_in[1]", "scan_out[1]")]
    for chain, expected in zip(content["chains"], EXPECTED):
        assert chain["length"] == len(expected)
        cells = [(cell["name"], cell["master"], cell["invert_from_scan_in"], cell["invert_to_scan_out"])
                 for cell in chain["cells"]]
        assert cells == expected


def test_module_matches_command_line(tmp_path):
    output = tmp_path / "chain_map.json"
    assert run("small.v", "small.def", "--json", output).returncode == 0
    print("load_chains on small.v and small.def", flush=True)
    content = chain_map.load_chains(CASES / "small.v", CASES / "small.def")
    assert content == json.loads(output.read_text())


def test_wrong_chain_count_fails():
    result = run("small.v", "small.def", "--chains", 8)
    assert result.returncode == 1
    assert last_line(result) == "chain_map: FAIL 2 chains found, 8 expected"


def test_swapped_flops_in_def_fail():
    message = load_error("small.v", "swapped.def")
    assert message.startswith("chain 0: netlist and DEF differ at position 0, name u_core.count[0]$_DFF_P_ "
                              "in the netlist and u_core.count[1]$_DFF_P_ in the DEF")
    result = run("small.v", "swapped.def")
    assert result.returncode == 1
    assert last_line(result).startswith("chain_map: FAIL chain 0: netlist and DEF differ at position 0")


def test_broken_chain_fails():
    message = load_error("broken.v", "small.def")
    assert message.startswith("netlist: chain 0 breaks after u_core.count[0]$_DFF_P_ (position 0)")
    result = run("broken.v", "small.def")
    assert result.returncode == 1
    assert last_line(result).startswith("chain_map: FAIL netlist: chain 0 breaks")


def test_forked_chain_fails():
    message = load_error("forked.v", "small.def")
    assert message == ("netlist: chain 0 forks after u_core.count[0]$_DFF_P_ (position 0) into 2 ends: "
                       "u_core.count[1]$_DFF_P_/SI, spare_c00_flop/SI")


def test_unparsed_line_fails():
    message = load_error("unparsed.v", "small.def")
    assert message.startswith(f"{CASES / 'unparsed.v'} line 41: expected ',' or ')' after a pin")
    result = run("unparsed.v", "small.def")
    assert result.returncode == 1
    assert "line 41" in last_line(result)


def test_flop_on_no_chain_fails():
    message = load_error("offchain.v", "small.def")
    assert message == "netlist: 1 scan flop on no chain, first u_core.mode_q$_DFF_P_"


def test_truncated_def_fails():
    message = load_error("small.v", "truncated.def")
    assert message.endswith("truncated.def: no NETS section")


def test_missing_file_fails():
    message = load_error("small.v", "missing.def")
    assert message.endswith("missing.def not found")
    result = run("missing.v", "small.def")
    assert result.returncode == 1
    assert last_line(result).endswith("missing.v not found")


# Hand-written Liberty cells, to see the reader refuse a cell that does not do what its name says

def write_liberty(folder, cells):
    path = folder / "cells.lib"
    path.write_text("library (cells) {\n" + cells + "}\n")
    return [str(path)]


FLOP = """
  cell (SDFHx1_ASAP7_75t_R) {
    pin (QN) { direction : output; function : "%s"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "%s"; }
  }
"""


def test_liberty_shift_inversion_is_read(tmp_path):
    next_state = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
    cells = chain_map.read_library({"SDFHx1_ASAP7_75t_R"}, write_liberty(tmp_path, FLOP % ("IQN", next_state)))
    assert cells["SDFHx1_ASAP7_75t_R"].inverting
    cells = chain_map.read_library({"SDFHx1_ASAP7_75t_R"}, write_liberty(tmp_path, FLOP % ("IQNN", next_state)))
    assert not cells["SDFHx1_ASAP7_75t_R"].inverting


def test_liberty_flop_ignoring_scan_in_fails(tmp_path):
    paths = write_liberty(tmp_path, FLOP % ("IQN", "(!D * !SE) + (D * SE)"))
    with pytest.raises(ValueError, match="with SE = 1 the output does not follow SI alone"):
        chain_map.read_library({"SDFHx1_ASAP7_75t_R"}, paths)


def test_liberty_inverter_that_buffers_fails(tmp_path):
    paths = write_liberty(tmp_path, """
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
""")
    with pytest.raises(ValueError, match="INVx1_ASAP7_75t_R: its Liberty function does not match its name"):
        chain_map.read_library({"INVx1_ASAP7_75t_R"}, paths)


def test_liberty_missing_cell_fails(tmp_path):
    paths = write_liberty(tmp_path, "")
    with pytest.raises(ValueError, match="no Liberty cell for BUFx2_ASAP7_75t_R"):
        chain_map.read_library({"BUFx2_ASAP7_75t_R"}, paths)


def test_liberty_function_forms():
    for text, values, expected in [("(A * B)", {"A": True, "B": False}, False),
                                   ("A B + !C", {"A": False, "B": True, "C": False}, True),
                                   ("(A ^ B)'", {"A": True, "B": True}, True),
                                   ("!(A | B) & 1", {"A": False, "B": False}, True)]:
        assert chain_map.evaluate(chain_map.parse_function(text), values) == expected
    with pytest.raises(ValueError):
        chain_map.parse_function("(A * B")
