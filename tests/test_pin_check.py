# Pin check against the pin table

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "pin_check.py"
CASES = ROOT / "tests" / "cases" / "pins"
SMALL = CASES / "small.lef"
TABLE = CASES / "small_pins.txt"
RELEASE_TABLE = ROOT / "flow" / "pins_release_1_2.txt"
RELEASE_TCL = ROOT / "flow" / "pins_release_1_2.tcl"

sys.path.insert(0, str(ROOT / "scripts"))
import pin_check  # noqa: E402


def run(*options):
    print(f"pin_check.py {' '.join(map(str, options))}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, options)], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout, result.stderr)
    return result


def check(lef, table=TABLE):
    return run("--lef", lef, "--table", table)


# Write a copy of the small abstract with one text replaced
def variant(tmp_path, old, new):
    text = SMALL.read_text()
    assert text.count(old) == 1, old
    path = tmp_path / "variant.lef"
    path.write_text(text.replace(old, new))
    return path


def test_unchanged_pins_pass():
    result = check(SMALL)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == f"pin_check: PASS 5 pins and 6 rectangles as in {TABLE}"


def test_moved_pin_fails():
    result = check(CASES / "moved.lef")
    assert result.returncode == 1
    assert "pin_check:   pin data[0]: moved from (0 7.488) to (0 7.536)\n" in result.stdout
    assert result.stdout.splitlines()[-1] == f"pin_check: FAIL 1 difference from {TABLE}"


def test_resized_pin_fails(tmp_path):
    result = check(variant(tmp_path, "RECT  20.076 3.936 20.16 3.96", "RECT  20.076 3.936 20.16 3.984"))
    assert result.returncode == 1
    assert "pin ready: resized from 0.084 x 0.024 to 0.084 x 0.048\n" in result.stdout


def test_relayered_pin_fails(tmp_path):
    lef = variant(tmp_path, "LAYER M5 ;\n        RECT  6.048", "LAYER M3 ;\n        RECT  6.048")
    result = check(lef)
    assert result.returncode == 1
    assert "pin clk: relayered from M5 to M3\n" in result.stdout


def test_missing_and_extra_pins_fail(tmp_path):
    lef = variant(tmp_path, "PIN data[1]", "PIN data[2]")
    lef.write_text(lef.read_text().replace("END data[1]", "END data[2]"))
    result = check(lef)
    assert result.returncode == 1
    assert "missing pin data[1]: M4 (0 7.584) (0.084 7.608)\n" in result.stdout
    assert "extra pin data[2]: M4 (0 7.584) (0.084 7.608)\n" in result.stdout
    assert result.stdout.splitlines()[-1] == f"pin_check: FAIL 2 differences from {TABLE}"


def test_lost_supply_stripe_fails(tmp_path):
    result = check(variant(tmp_path, "        RECT  10.66 2.151 12.46 12.969 ;\n", ""))
    assert result.returncode == 1
    assert "pin VDD: lost M9 (10.66 2.151) (12.46 12.969)\n" in result.stdout


def test_direction_and_outline_fail(tmp_path):
    lef = variant(tmp_path, "SIZE 20.16 BY 15.12", "SIZE 20.16 BY 15.336")
    lef.write_text(lef.read_text().replace("DIRECTION OUTPUT", "DIRECTION INOUT"))
    result = check(lef)
    assert result.returncode == 1
    assert "block size 20.16 x 15.12 in the table, 20.16 x 15.336 in the LEF\n" in result.stdout
    assert "pin ready: direction output to inout\n" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("RECT  0 7.488 0.084 7.512 ;", "POLYGON 0 7.488 0.084 7.488 0.084 7.512 ;", "has a POLYGON shape"),
    ("FOREIGN small 0 0 ;", "FOREIGN small 0 0 ;\n  ORIGIN 1 0 ;", "ORIGIN 1 0, only 0 0 is read"),
    ("USE SIGNAL ;\n    PORT\n      LAYER M5", "USE SIGNAL ;\n    SHIELDNET VSS ;\n    PORT\n      LAYER M5",
     "cannot parse 'SHIELDNET' in pin clk"),
    ("END small\n\nEND LIBRARY\n", "", "the file ends inside a statement"),
])
def test_unread_abstract_fails(tmp_path, old, new, message):
    result = check(variant(tmp_path, old, new))
    assert result.returncode == 1
    assert message in result.stdout.splitlines()[-1]


def test_missing_or_unparsed_table_fails(tmp_path):
    result = check(SMALL, tmp_path / "absent.txt")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("pin_check: FAIL ")
    table = tmp_path / "table.txt"
    table.write_text(TABLE.read_text().replace("pin clk input signal M5", "pin clk input M5"))
    result = check(SMALL, table)
    assert result.returncode == 1
    assert "cannot parse 'pin clk input M5" in result.stdout.splitlines()[-1]


def test_write_gives_the_committed_table(tmp_path):
    table, tcl = tmp_path / "pins.txt", tmp_path / "pins.tcl"
    result = run("--lef", SMALL, "--write", table, "--tcl", tcl, "--tcl-variable", "small_pins",
                 "--source", "the small block's abstract")
    assert result.returncode == 0
    assert table.read_text() == TABLE.read_text()
    assert tcl.read_text() == (CASES / "small_pins.tcl").read_text()


# Read the Tcl list as the layout's pin placement would
def tcl_entries(path, variable):
    script = f"source {{{path}}}\nforeach entry ${variable} {{ puts [join $entry |] }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return [line.split("|") for line in result.stdout.splitlines()]


def table_entries(path):
    table = pin_check.read_table(path)
    entries = []
    for name, pin in table.pins.items():
        if pin.use not in pin_check.SUPPLY_USES:
            (layer, *corners), = pin.shapes
            entries.append([name, layer, *corners])
    return table, sorted(entries)


@pytest.mark.parametrize("table, tcl, variable, pins, signals", [
    (TABLE, CASES / "small_pins.tcl", "small_pins", 5, 4),
    (RELEASE_TABLE, RELEASE_TCL, "release_1_2_pins", 456, 454),
])
def test_tcl_list_matches_its_table(table, tcl, variable, pins, signals):
    parsed, entries = table_entries(table)
    assert len(parsed.pins) == pins
    listed = sorted([name, layer, *map(pin_check.decimal.Decimal, corners)]
                    for name, layer, *corners in tcl_entries(tcl, variable))
    assert len(listed) == signals
    assert listed == entries


def test_release_table_names_its_source():
    header = RELEASE_TABLE.read_text().splitlines()[:3]
    assert header[0] == "# Pins of release 1.2's abstract (commit 957e13d)"
    assert header[1].startswith("# Generated by scripts/pin_check.py --write from release 1.2's abstract")
