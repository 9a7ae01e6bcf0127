# STIL writer and read-back on the small chains

import gzip
import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
WRITER = ROOT / "scripts" / "stil_write.py"
READBACK = ROOT / "scripts" / "stil_readback.py"
CHAINS = ROOT / "tests" / "cases" / "chains"
PATTERNS = ROOT / "tests" / "cases" / "stil" / "patterns.json"

sys.path.insert(0, str(ROOT / "scripts"))
import chain_map  # noqa: E402


def run(script, *options):
    print(f"{script.name} {' '.join(map(str, options))}", flush=True)
    result = subprocess.run([sys.executable, str(script), *map(str, options)], capture_output=True, text=True,
                            timeout=120)
    print(result.stdout, result.stderr)
    return result


def last_line(result):
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return lines[-1]


@pytest.fixture(scope="module")
def chains(tmp_path_factory):
    path = tmp_path_factory.mktemp("chains") / "chain_map.json"
    print("tracing the small chains", flush=True)
    path.write_text(json.dumps(chain_map.load_chains(CHAINS / "small.v", CHAINS / "small.def"), indent=1))
    return path


def write(chains, out, patterns=PATTERNS):
    result = run(WRITER, "--patterns", patterns, "--chains", chains, "--out", out)
    assert result.returncode == 0
    assert last_line(result) == "stil_write: PASS 3 patterns, 2 chains"
    return out


def read_back(stil, patterns=None):
    options = ["--stil", stil, "--netlist", CHAINS / "small.v", "--def", CHAINS / "small.def"]
    return run(READBACK, *options, *(["--patterns", patterns] if patterns else []))


def test_written_stil_reads_back(chains, tmp_path):
    stil = write(chains, tmp_path / "small.stil")
    result = read_back(stil, PATTERNS)
    assert result.returncode == 0
    assert "stil_readback: signals: 7 In, 3 Out, 10 netlist ports\n" in result.stdout
    assert "stil_readback: 2 captures, 20 load bits, 20 unload bits, 6 masked unload bits, " \
           "4 load_unload calls, 3 patterns\n" in result.stdout
    assert last_line(result) == "stil_readback: PASS 2 chains, 3 patterns, 2 captures"


# Worked out by hand by shifting the data through the buffers, inverters and flops of small.v
def test_scan_data_order_and_inversion(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    assert '!"u_core.count[0]$_DFF_P_"\n            "u_core.count[1]$_DFF_P_"\n' in text
    assert re.search(r'ScanChain "chain0" \{\s+ScanLength 3;.*?ScanInversion 0;', text, re.S)
    assert re.search(r'ScanChain "chain1" \{\s+ScanLength 2;.*?ScanInversion 1;', text, re.S)
    pattern = text[text.index('"pattern 1": Call'):text.index('"pattern 2": Call')]
    assert '"scan_in[0]" = 100;' in pattern
    assert '"scan_in[1]" = 01;' in pattern
    assert '"_in" = 100110;' in pattern
    pattern = text[text.index('"pattern 2": Call'):text.index('"unload": Call')]
    assert '"scan_out[0]" = 001;' in pattern
    assert '"scan_out[1]" = 01;' in pattern
    assert '"_in" = 0101NN;' in pattern
    assert '"_po" = 0X1;' in pattern
    final = text[text.index('"unload": Call'):]
    assert '"scan_out[0]" = 1X0;' in final


def test_gzip_output_is_repeatable(chains, tmp_path):
    first = write(chains, tmp_path / "first.stil.gz").read_bytes()
    second = write(chains, tmp_path / "second.stil.gz").read_bytes()
    plain = write(chains, tmp_path / "plain.stil").read_bytes()
    assert first == second
    assert first[4:8] == b"\0\0\0\0"
    assert gzip.decompress(first) == plain
    assert read_back(tmp_path / "first.stil.gz", PATTERNS).returncode == 0


def test_shortened_chain_fails(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    text = text.replace('            "u_core.flag_q$_DFF_P_"\n', "", 1).replace("ScanLength 3;", "ScanLength 2;", 1)
    text = re.sub(r'("scan_(?:in|out)\[0\]" = )([01X]+);', lambda match: match.group(1) + match.group(2)[:-1] + ";",
                  text)
    short = tmp_path / "short.stil"
    short.write_text(text)
    result = read_back(short)
    assert result.returncode == 1
    assert "stil_readback:   line 106 (pattern 0): data of scan_in[0] is 2 characters, expected 3 of 01\n" \
        in result.stdout
    assert last_line(result) == "stil_readback: FAIL 9 problems, first: chain chain0: ScanLength 2 and 2 ScanCells, " \
                                "traced 3"


def test_missing_inversion_fails(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    bad = tmp_path / "bad.stil"
    bad.write_text(text.replace('!"spare_c00_flop"', '"spare_c00_flop"'))
    result = read_back(bad)
    assert result.returncode == 1
    assert "chain chain1: cell 1 (spare_c00_flop) inversion differs from the trace" in last_line(result)


def test_flipped_load_bit_fails(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    bad = tmp_path / "bad.stil"
    bad.write_text(text.replace('"scan_in[0]" = 100;', '"scan_in[0]" = 000;', 1))
    result = read_back(bad, PATTERNS)
    assert result.returncode == 1
    assert last_line(result) == "stil_readback: FAIL 1 problem, first: pattern 1: load of chain chain0 " \
                                "decodes differently"


def test_signal_that_is_no_port_fails(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    bad = tmp_path / "bad.stil"
    bad.write_text(text.replace('"data_out"', '"data_valid"'))
    result = read_back(bad)
    assert result.returncode == 1
    assert "stil_readback:   signal data_valid is not a port of the netlist\n" in result.stdout
    assert "stil_readback:   1 netlist port is not a signal, first data_out\n" in result.stdout


def test_unreadable_stil_fails(chains, tmp_path):
    text = write(chains, tmp_path / "small.stil").read_text()
    bad = tmp_path / "bad.stil"
    bad.write_text(text.replace("    ScanChain \"chain1\" {", "    ScanChain @ \"chain1\" {"))
    result = read_back(bad)
    assert result.returncode == 1
    assert re.fullmatch(r"stil_readback: FAIL \S+bad\.stil line \d+: cannot read '@'", last_line(result))


def test_writer_rejects_short_load(chains, tmp_path):
    content = json.loads(PATTERNS.read_text())
    content["patterns"][1]["load"][0] = "10"
    patterns = tmp_path / "patterns.json"
    patterns.write_text(json.dumps(content))
    result = run(WRITER, "--patterns", patterns, "--chains", chains, "--out", tmp_path / "bad.stil")
    assert result.returncode == 1
    assert last_line(result) == "stil_write: FAIL pattern 1: load of chain 0 is not 3 characters of 01"
    assert not (tmp_path / "bad.stil").exists()
