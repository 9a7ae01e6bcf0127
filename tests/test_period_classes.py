"""Endpoint classes at a chosen period"""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "period_classes.py"

GOOD = """period_timing: corner SS clk 1000.000000 ps axi_clk 2000.000000 ps
period_timing: setup worst -20.0 ps TNS -30.0 ps
endpoint\tsetup\t-20.0\tu_op_queue.dispatch[0]$_DFF_P_/QN\tSDFHx2_ASAP7_75t_R\tu_bank0.u_key_ram1.u_macro/addr_in[0]\tfakeram_256x128\tclk\tclk
endpoint\tsetup\t-10.0\tu_wildcard_list.search_key[5]$_DFFE_PP_/QN\tSDFHx1_ASAP7_75t_R\tu_wildcard_list.first_handle[1]$_DFF_P_/D\tSDFHx1_ASAP7_75t_R\tclk\tclk
endpoint\tsetup\t12.0\trst_n\tport\tu_clock_reset.u_core_reset_sync.first_stage$_SDFF_PP1_/D\tSDFHx1_ASAP7_75t_R\tclk\tclk
period_timing: setup endpoints under 300.0 ps: 3
period_timing: hold worst 10.0 ps TNS 0.0 ps
period_timing: hold endpoints under 25.0 ps: 0
period_timing: DONE
"""


def run(tmp_path, text):
    report = tmp_path / "SS.txt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report)], capture_output=True, text=True)


def test_classes(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "WNS -20.0 ps, TNS -30.0 ps, 2 failing, 1 within 25 ps" in result.stdout
    assert "dispatch to memory address and write data" in result.stdout
    assert "wildcard two-hit pick" in result.stdout
    assert "reset inputs to the synchronizers" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("\tclk\tclk\n", "\tclk\n", 1))
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr


def test_incomplete_report_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("period_timing: DONE\n", ""))
    assert result.returncode != 0
    assert "incomplete" in result.stdout + result.stderr


def test_bound_that_hides_failing_ends_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("TNS -30.0 ps", "TNS -90.0 ps"))
    assert result.returncode != 0
    assert "leaves failing endpoints out" in result.stdout + result.stderr


def test_judge_passes_with_the_failing_class_exempt(tmp_path):
    report = tmp_path / "SS.txt"
    report.write_text(GOOD.replace("\t-20.0\tu_op_queue", "\t20.0\tu_op_queue").replace("TNS -30.0", "TNS -10.0"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--judge", "--exempt",
                             "wildcard two-hit pick"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failing endpoints outside wildcard two-hit pick" in result.stdout


def test_judge_fails_on_another_class(tmp_path):
    report = tmp_path / "SS.txt"
    report.write_text(GOOD)
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--judge", "--exempt",
                             "wildcard two-hit pick"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "period_classes: FAIL" in result.stdout


def test_unknown_exempt_class_fails(tmp_path):
    report = tmp_path / "SS.txt"
    report.write_text(GOOD)
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--judge", "--exempt", "resets"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no class named" in result.stdout + result.stderr
