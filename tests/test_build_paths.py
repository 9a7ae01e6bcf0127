# Build paths and dates in the STIL, the chain map and the hand-off files

import gzip
import json
import os
import pathlib
import shutil
import struct
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
STUCK_AT = CASES / "stuck_at"
WRITTEN = ("chain_map.json", "patterns_ports.json", "tme_ports.stil.gz")

sys.path.insert(0, str(SCRIPTS))
import build_paths  # noqa: E402
import chain_map  # noqa: E402


def run(script, *options):
    print(f"{script} {' '.join(map(str, options))}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, options)], capture_output=True,
                            text=True, timeout=300, cwd=ROOT)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result


# Grade the small redundant case in a build folder of its own, then write and read back its STIL,
# with every path given in full as the make rules give them
def build(folder):
    inputs = folder / "tme"
    inputs.mkdir(parents=True)
    for suffix in (".v", ".def"):
        shutil.copy(STUCK_AT / f"redundant{suffix}", inputs / f"final{suffix}")
    out = folder / "stuck_at"
    assert run("fault_grade.py", "--netlist", inputs / "final.v", "--def", inputs / "final.def", "--out", out,
               "--case", "ports", "--seed", "1", "--threads", "2").returncode == 0
    assert run("stil_write.py", "--patterns", out / "patterns_ports.json", "--chains", out / "chain_map.json",
               "--out", out / "tme_ports.stil.gz").returncode == 0
    result = run("stil_readback.py", "--stil", out / "tme_ports.stil.gz", "--netlist", inputs / "final.v",
                 "--def", inputs / "final.def", "--patterns", out / "patterns_ports.json")
    assert result.returncode == 0
    return out


@pytest.fixture(scope="module")
def builds(tmp_path_factory):
    first = build(tmp_path_factory.mktemp("first") / "build")
    second = build(tmp_path_factory.mktemp("second") / "one" / "more" / "build")
    return first, second


@pytest.mark.parametrize("name", WRITTEN)
def test_written_files_name_no_build_path(builds, name):
    for out in builds:
        roots = [str(out.parent), os.path.realpath(out.parent), str(ROOT)]
        found = build_paths.findings(str(out / name), roots)
        assert found == [], f"{out / name}: {found}"


@pytest.mark.parametrize("name", WRITTEN)
def test_written_files_repeat_at_another_path(builds, name):
    first, second = builds
    assert (first / name).read_bytes() == (second / name).read_bytes()


# A chain map of the older writer names its sources in full, and the STIL header still takes only the file names
def test_stil_from_an_older_chain_map(tmp_path):
    chains = chain_map.load_chains(CASES / "chains" / "small.v", CASES / "chains" / "small.def")
    chains["netlist"], chains["def"] = "/old/build/tme/eco/final.v", "/old/build/tme/eco/final.def"
    (tmp_path / "chain_map.json").write_text(json.dumps(chains, indent=1))
    stil = tmp_path / "small.stil"
    assert run("stil_write.py", "--patterns", CASES / "stil" / "patterns.json", "--chains", tmp_path / "chain_map.json",
               "--out", stil).returncode == 0
    text = stil.read_text()
    assert "Ann {* netlist final.v sha256 " in text
    assert "Ann {* def final.def sha256 " in text
    assert "Ann {* patterns tests/cases/stil/patterns.json sha256 " in text
    assert build_paths.findings(str(stil), ["/old", str(tmp_path), str(ROOT)]) == []


def test_sources_named_in_the_checkout(tmp_path):
    assert build_paths.checkout_name(ROOT / "build" / "tme" / "eco" / "final.v") == "build/tme/eco/final.v"
    assert build_paths.checkout_name(os.path.realpath(ROOT / "build") + "/stuck_at/x.json") == "build/stuck_at/x.json"
    assert build_paths.checkout_name(ROOT / "tests" / "cases" / "chains" / "small.v") == "tests/cases/chains/small.v"
    assert build_paths.checkout_name(tmp_path / "final.v") is None
    assert build_paths.source_name(tmp_path / "final.v") == "final.v"
    assert build_paths.shown_name(tmp_path / "final.v") == str(tmp_path / "final.v")


# Search files with the given roots as the make rules do
def search(*files, roots=("/work/checkout",)):
    return run("build_paths.py", *[option for root in roots for option in ("--root", root)], *files)


def test_clean_files_pass(tmp_path):
    (tmp_path / "tme_slow.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "tme"\n*DATE ""\n*3 arr_data[0]\n')
    (tmp_path / "cell_report.txt").write_text("database build/tme/eco/final.def sha256 00\ncell_report: PASS\n")
    result = search(tmp_path)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "build_paths: PASS 2 files"


def test_build_path_in_a_report_fails(tmp_path):
    report = tmp_path / "cell_report.txt"
    report.write_text("database /work/checkout/build/tme/eco/final.def sha256 00\ncell_report: PASS\n")
    result = search(report)
    assert result.returncode == 1
    assert "build_paths:   path /work/checkout at line 1\n" in result.stdout
    assert result.stdout.splitlines()[-1] == "build_paths: FAIL 1 of 1 files"


def test_build_path_in_a_compressed_stil_fails(tmp_path):
    stil = tmp_path / "tme_ports.stil.gz"
    stil.write_bytes(gzip.compress(b"STIL 1.0;\n\nHeader {\n    History {\n"
                                   b"        Ann {* def /work/checkout/build/tme/eco/final.def sha256 00 *}\n"))
    result = search(stil)
    assert result.returncode == 1
    assert "build_paths:   path /work/checkout at line 5\n" in result.stdout


def test_extraction_date_fails(tmp_path):
    spef = tmp_path / "tme_slow.spef"
    spef.write_text('*SPEF "ieee 1481-1999"\n*DESIGN "tme"\n*DATE "13:26:16 Monday December 21, 2026"\n')
    result = search(spef)
    assert result.returncode == 1
    assert "build_paths:   date '13:26:16' at line 3\n" in result.stdout
    assert "build_paths:   date 'Monday December 21, 2026' at line 3\n" in result.stdout


def gds(date):
    records = [struct.pack(">HBBh", 6, 0x00, 0x02, 600),
               struct.pack(">HBB12h", 28, 0x01, 0x02, *date),
               struct.pack(">HBB", 8, 0x02, 0x06) + b"LIB\x00",
               struct.pack(">HBB", 4, 0x04, 0x00)]
    return b"".join(records)


def test_gds_dates(tmp_path):
    clean, dated = tmp_path / "clean.gds", tmp_path / "dated.gds"
    clean.write_bytes(gds([0] * 12))
    dated.write_bytes(gds([2026, 12, 21, 13, 26, 16] * 2))
    assert search(clean).returncode == 0
    result = search(dated)
    assert result.returncode == 1
    assert "build_paths:   date record at byte 6\n" in result.stdout


def test_unreadable_or_empty_input_fails(tmp_path):
    result = search(tmp_path / "absent.lef")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "build_paths: FAIL 1 of 1 files"
    (tmp_path / "empty").mkdir()
    result = search(tmp_path / "empty")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "build_paths: FAIL no files to search"
    (tmp_path / "cut.gds").write_bytes(gds([0] * 12)[:-4])
    result = search(tmp_path / "cut.gds")
    assert result.returncode == 1
    assert "no ENDLIB record" in result.stdout
