# Summary judge and port read decoder of the mask fault runs

import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import mask_faults as mf  # noqa: E402

POWER_UPS = ["0", "1"]


def site(bank, bit):
    return f"u_bank{bank}.u_meta_ram.u_macro/wmask_in[{bit}]"


def result(power_up, self_test, failure):
    return f"power-up {power_up}: SELF_TEST={self_test} SELF_TEST_FAIL={failure}"


def failing(bank, bit, element):
    memory = 3 + 4 * bank
    failure = 1 << 31 | element << 20 | memory << 16 | bit << 8
    return (f"SELF_TEST=0x{0x100 | 1 << memory:08X} SELF_TEST_FAIL=0x{failure:08X} "
            f"(element {element}, memory {memory}, bit {bit}, row 0)")


def fault_line(bank, bit, claim="yes", runs=None):
    if runs is None:
        runs = [f"power-up 0: {failing(bank, bit, 2)}", f"power-up 1: {failing(bank, bit, 1)}"]
    return "\t".join([site(bank, bit), "stuck-at-0", claim] + runs)


def summary(**changes):
    """A passing summary of 128 faults, with lines replaced by site index or dropped where None."""
    lines = ["# netlist final.v, pin wmask_in stuck at 0, power-up 0,1, 5460 cycles a run",
             "fault-free\tpower-up 0\tSELF_TEST=0x00000100 SELF_TEST_FAIL=0x00000000",
             "fault-free\tpower-up 1\tSELF_TEST=0x00000100 SELF_TEST_FAIL=0x00000000"]
    for number in range(128):
        line = changes.get(f"fault_{number}", fault_line(number // 64, number % 64))
        if line is not None:
            lines.append(line)
    for key, line in changes.items():
        if key.startswith("fault-free_"):
            lines[1 + int(key[-1])] = line
    lines.append("mask_faults: 128 of 128 detected, PASS")
    return lines


def problems_of(lines, expected=128):
    count, total, problems = mf.judge(lines, expected, POWER_UPS)
    print(count, total, problems)
    return count, total, problems


def test_passing_summary():
    assert problems_of(summary()) == (128, 128, [])


@pytest.mark.parametrize("changes, words", [
    # An undetected fault, honestly marked
    ({"fault_5": fault_line(0, 5, "no", [result("0", "0x00000100", "0x00000000"),
                                         result("1", "0x00000100", "0x00000000")])}, "not detected"),
    # The fault-free values marked as detected
    ({"fault_5": fault_line(0, 5, "yes", [result("0", "0x00000100", "0x00000000"),
                                          result("1", "0x00000100", "0x00000000")])}, "claims 'yes'"),
    # Unknown results are not a detection
    ({"fault_9": fault_line(0, 9, "no", [result("0", "X", "X"), result("1", "X", "X")])}, "not detected"),
    # Detected with one fill only
    ({"fault_70": fault_line(1, 6, "no", [f"power-up 0: {failing(1, 6, 2)}",
                                          result("1", "0x00000100", "0x00000000")])}, "not detected"),
    # A failure in the other meta memory, or at another bit
    ({"fault_3": fault_line(0, 3, "no", [f"power-up 0: {failing(1, 3, 2)}",
                                         f"power-up 1: {failing(1, 3, 1)}"])}, "not detected"),
    ({"fault_3": fault_line(0, 3, "no", [f"power-up 0: {failing(0, 4, 2)}",
                                         f"power-up 1: {failing(0, 4, 1)}"])}, "not detected"),
    # Runs that did not finish
    ({"fault_12": fault_line(0, 12, "no", ["power-up 0: timed out after 600 s",
                                           f"power-up 1: {failing(0, 12, 1)}"])}, "timed out"),
    ({"fault_12": fault_line(0, 12, "no", ["power-up 0: crashed (exit 1, see run.log)",
                                           f"power-up 1: {failing(0, 12, 1)}"])}, "crashed"),
    # A run missing from a line
    ({"fault_12": fault_line(0, 12, "no", [f"power-up 1: {failing(0, 12, 1)}"])}, "not detected"),
    # Missing, repeated and unreadable lines
    ({"fault_127": None}, "127 faults in the summary"),
    ({"fault_1": fault_line(0, 0)}, "appears twice"),
    ({"fault_2": "u_bank0.u_meta_ram.u_macro/wmask_in[2] detected"}, "cannot read"),
    ({"fault_2": fault_line(0, 2, "yes", [f"power-up 0: {failing(0, 2, 2)}", "power-up 1: SELF_TEST=0x108"])},
     "cannot read"),
    # A fault-free run that fails, gives X or did not finish
    ({"fault-free_0": "fault-free\tpower-up 0\tSELF_TEST=0x00000108 SELF_TEST_FAIL=0x80230000"}, "fault-free run"),
    ({"fault-free_1": "fault-free\tpower-up 1\tSELF_TEST=X SELF_TEST_FAIL=0x00000000"}, "fault-free run"),
    ({"fault-free_1": "fault-free\tpower-up 1\ttimed out after 600 s"}, "fault-free run"),
])
def test_failing_summary(changes, words):
    _, _, problems = problems_of(summary(**changes))
    assert problems
    assert any(words in problem for problem in problems)


def test_missing_fault_free_run():
    lines = [line for line in summary() if not line.startswith("fault-free\tpower-up 1")]
    _, _, problems = problems_of(lines)
    assert problems == ["no fault-free run with power-up 1"]


def test_expected_count():
    _, _, problems = problems_of(summary(), expected=129)
    assert problems == ["128 faults in the summary, 129 expected"]


def test_detected_rules():
    assert mf.detected(site(1, 63), 0x180, 0x80173F00)
    assert not mf.detected(site(1, 63), 0x180, 0x80173E00)
    assert not mf.detected(site(1, 63), 0x188, 0x80173F00)
    assert not mf.detected(site(1, 63), 0x180, 0x00177F00)
    assert not mf.detected(site(1, 63), None, 0x80173F00)
    assert not mf.detected("u_bank0.u_key_ram0.u_macro/wd_in[0]", 0x101, 0x80100000)
    assert mf.detected("u_bank0.u_meta_ram.u_macro/wen_in", 0x108, 0x80130000)


def bench(reads):
    """Rows and strobes of AXI reads, one AXI cycle of address and one of data each, with axi_phase pairs."""
    inputs = ["axi_phase", "s_axi_arvalid", "s_axi_rready"] + [f"s_axi_araddr[{bit}]" for bit in range(12)]
    outputs = ["s_axi_arready", "s_axi_rvalid"] + [f"s_axi_rdata[{bit}]" for bit in range(32)]
    rows, strobes = [], []

    def cycle(arvalid, address, rready, arready, rvalid, data):
        for phase in (0, 1):
            row = [phase, arvalid, rready] + [(address >> bit) & 1 for bit in range(12)]
            strobe = [arready, rvalid] + [2 if data is None else (data >> bit) & 1 for bit in range(32)]
            rows.append(row)
            strobes.append(strobe)

    for address, data in reads:
        cycle(1, address, 0, 0, 0, 0)
        cycle(1, address, 0, 1, 0, 0)
        cycle(0, 0, 1, 0, 1, data)
    return np.array(rows, dtype=np.int8), np.array(strobes, dtype=np.int8), inputs, outputs


def test_axi_reads():
    stimulus, strobes, inputs, outputs = bench([(0x01C, 0x100), (0x01C, 0x108), (0x02C, 0x80230000), (0x000, 7)])
    reads = mf.axi_reads(stimulus, strobes, inputs, outputs)
    assert reads == [(0x01C, 0x100), (0x01C, 0x108), (0x02C, 0x80230000), (0x000, 7)]
    assert mf.self_test_result(reads) == (0x108, 0x80230000)


def test_axi_reads_unknown_and_missing():
    stimulus, strobes, inputs, outputs = bench([(0x01C, None), (0x02C, 0)])
    assert mf.self_test_result(mf.axi_reads(stimulus, strobes, inputs, outputs)) == (None, 0)
    stimulus, strobes, inputs, outputs = bench([(0x01C, 0x100)])
    with pytest.raises(mf.Failure, match="no read of SELF_TEST"):
        mf.self_test_result(mf.axi_reads(stimulus, strobes, inputs, outputs))
