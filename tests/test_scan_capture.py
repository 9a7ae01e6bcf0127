# Scan capture simulation on a small netlist

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "capture"
SCRIPT = ROOT / "scripts" / "scan_capture_sim.py"


def run(tmp_path, *options, patterns=None, chains=None, netlist=None, environment=None):
    # The simulator and the cell model writer come from tools/tools.mk, as make test exports them
    env = dict(os.environ, **(environment or {}))
    for variable in ("SIMULATOR", "CELL_MODELS"):
        assert env.get(variable), f"{variable} is not set; run the tests with make test (see tools/tools.mk)"
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist or CASE / "netlist.v"),
               "--chains", str(chains or CASE / "chain_map.json"),
               "--patterns", str(patterns or CASE / "patterns.json"),
               "--count", "5", "--out", str(tmp_path / "work"), *options]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=300)
    print(result.stdout, result.stderr)
    return result


def last_line(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


# The case in tests/cases/capture has two chains of SDFHx1 flops, which store and show QN = !(SE ? SI : D).
# Chain 0 is r0, r1, u_gated.r2_reg with an inverter between r0 and r1, chain 1 is u_gated.r3_reg,
# u_gated.r4_reg behind a buffer, and each ends in an AND2 with scan_mode. The three u_gated flops are clocked
# by an ICGx1 with ENA on the port en and SE on scan_en. With v0 to v4 the cell values of r0 to r4, capture gives
#   v0 = a & v1 (NAND2 into D), v1 = !(v0 ^ b) (XOR2 into D),
#   v2 = v3 (NOR2 with a TIELO input), v3 = a (INV), v4 = v2 & b (NAND2), the last three only when en = 1,
# and the outputs before capture are y = v0 | v4, scan_out[0] = v2 and scan_out[1] = v4.
# Counting the flops and the inverter on the way, a cell value is inverted from scan_in for r0, r1 and r3,
# and inverted to scan_out for r0, r1 and r3.
#
#   pattern  load        a b en  outputs y so0 so1  unload
#   0 chain  001, 01     -       -                  001, 01 (the load)
#   1        101, 11     1 0 1   1 1 1              001, 10
#   2        010, 01     1 1 0   1 0 1              100, 01 (gate closed, r2 to r4 keep their values)
#   3 topoff 111, 00     0 X 1   1 1 0              0X0, 0X (b unknown)
#   4 topoff 000, 10     1 1 1   0 0 0              001, 10
#
# Compared are 23 unload bits (25 less the two X), 12 output bits and 25 cell values after the loads.
# In faults.json every fault changes a compared bit of its pattern, for example u_d1/B stuck-at-1 in
# pattern 1 makes v1 = !(1 ^ 1) = 1 where 0 is expected. In faults_undetected.json, u_d1/B stuck-at-0 is
# no change in pattern 1, where b is 0 already.


def test_good_case_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert last_line(result).startswith("scan_capture_sim: PASS 5 patterns")
    assert ("unload bits 23 compared, 0 wrong; output bits 12 compared, 0 wrong; "
            "cells after load 25 compared, 0 wrong") in result.stdout


def test_flipped_bit_fails(tmp_path):
    data = json.loads((CASE / "patterns.json").read_text())
    data["patterns"][2]["unload"][1] = "11"
    flipped = tmp_path / "patterns.json"
    flipped.write_text(json.dumps(data))
    result = run(tmp_path, patterns=flipped)
    assert result.returncode == 1
    assert ("mismatch pattern 2 unload chain 1 cell u_gated.r3_reg position 0: expected scan_out[1] 0, got 1"
            in result.stdout)
    assert "unload bits 23 compared, 1 wrong" in result.stdout
    assert last_line(result).startswith("scan_capture_sim: FAIL good run")


def test_flip_check_sees_the_failure(tmp_path):
    result = run(tmp_path, "--flip-check")
    assert result.returncode == 0
    assert "flip check: pattern 1 chain 0 cell u_gated.r2_reg position 2 expected 1 -> 0" in result.stdout
    assert "flip check: PASS the simulation failed at the flipped bit" in result.stdout


def test_reversed_chain_fails(tmp_path):
    data = json.loads((CASE / "chain_map.json").read_text())
    data["chains"][0]["cells"].reverse()
    reversed_map = tmp_path / "chain_map.json"
    reversed_map.write_text(json.dumps(data))
    result = run(tmp_path, chains=reversed_map)
    assert result.returncode == 1
    assert "mismatch pattern 1 after load, cell r0 (chain 0 position 2): expected 1, got 0" in result.stdout
    assert last_line(result).startswith("scan_capture_sim: FAIL good run")


def test_reverse_check_sees_the_failure(tmp_path):
    result = run(tmp_path, "--reverse-check")
    assert result.returncode == 0
    assert "reverse check: PASS the simulation failed with the reversed chain" in result.stdout


def test_forced_faults_are_detected(tmp_path):
    result = run(tmp_path, "--faults", str(CASE / "faults.json"))
    assert result.returncode == 0
    expected = [
        "fault 1 u_d1/B stuck-at-1 pattern 1: detected",
        "fault 2 u_d4/Y stuck-at-0 pattern 1: detected",
        "fault 3 clockgate$_0/ENA stuck-at-0 pattern 1: detected",
        "fault 4 u_gated.r2_reg/D stuck-at-1 pattern 1: detected",
        "fault 5 a stuck-at-0 pattern 2: detected",
        "fault 6 u_d0/A stuck-at-1 pattern 3: detected",
        "fault 7 y stuck-at-1 pattern 4: detected",
        "fault 8 scan_out[1] stuck-at-0 pattern 1: detected",
    ]
    for line in expected:
        assert line in result.stdout
    assert "first pattern 4 output y: expected 0, got 1" in result.stdout
    assert "fault check: PASS 8 of 8 faults detected" in result.stdout


def test_undetected_fault_fails(tmp_path):
    result = run(tmp_path, "--faults", str(CASE / "faults_undetected.json"))
    assert result.returncode == 1
    assert "fault 1 u_d1/B stuck-at-0 pattern 1: not detected by its pattern" in result.stdout
    assert "fault check: FAIL 0 of 1 faults detected" in result.stdout


def test_missing_simulator_fails(tmp_path):
    result = run(tmp_path, environment={"SIMULATOR": "no-such-simulator sim"})
    assert result.returncode == 2
    assert last_line(result) == "scan_capture_sim: FAIL SIMULATOR command 'no-such-simulator' not found"


def test_simulation_time_limit_fails(tmp_path):
    result = run(tmp_path, "--timeout", "0.001")
    assert result.returncode == 1
    assert "good run: FAIL timed out after 0.001 s" in result.stdout


def test_other_netlist_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text((CASE / "netlist.v").read_text().replace("u_y (.A(q0)", "u_y (.A(q1)"))
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "was made from another netlist" in last_line(result)


def test_unparsed_netlist_line_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text((CASE / "netlist.v").read_text().replace(" wire tie0;", " wire tie0;\n always @(a) b = a;"))
    result = run(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "cannot parse 'always @(a) b = a;'" in last_line(result)


# With the grader's collar counts, selection adds capture patterns through a memory collar until the floor holds.
# The small case has no memory, so the counts below are set by hand to try the selection and the floor.
def with_collar(tmp_path, counts):
    data = json.loads((CASE / "patterns.json").read_text())
    for pattern in data["patterns"]:
        pattern["collar"] = {"bypass": counts.get(pattern["index"], 0), "observe": 0}
    path = tmp_path / "patterns.json"
    path.write_text(json.dumps(data))
    return path


def test_collar_floor_selects_patterns(tmp_path):
    patterns = with_collar(tmp_path, {3: 2, 4: 1})
    result = run(tmp_path, "--count", "3", "--topoff", "0", "--collar-floor", "1", patterns=patterns)
    assert result.returncode == 0
    assert "applying 4 of 5 patterns (1 chain, 2 random, 1 topoff)" in result.stdout
    assert ("memory collar: 1 of 3 capture patterns capture through a collar (2 read data bits from a bypass, "
            "0 new values in 0 observe flip-flops), floor 1") in result.stdout
    assert last_line(result).startswith("scan_capture_sim: PASS 4 patterns")


def test_collar_floor_fails(tmp_path):
    patterns = with_collar(tmp_path, {4: 1})
    result = run(tmp_path, "--collar-floor", "2", patterns=patterns)
    assert result.returncode == 1
    assert "memory collar: 1 of 4 capture patterns capture through a collar" in result.stdout
    assert last_line(result) == ("scan_capture_sim: FAIL memory collar: 1 capture patterns through a collar, "
                                 "under the floor of 2")


def test_collar_count_missing_fails(tmp_path):
    result = run(tmp_path, "--collar-floor", "1")
    assert result.returncode == 2
    assert last_line(result) == "scan_capture_sim: FAIL input: pattern 1 has no memory collar count"
