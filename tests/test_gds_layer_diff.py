# GDS layer comparison

import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_layer_diff.py"
CASES = ROOT / "tests" / "cases" / "gds"


def python_with_klayout():
    # The script needs KLayout's Python module, which the machine's PYTHON_EXE carries
    python = os.environ.get("PYTHON_EXE") or shutil.which("python3")
    assert python, "no Python to run the comparison with"
    check = subprocess.run([python, "-c", "import klayout.db"], capture_output=True, text=True)
    assert check.returncode == 0, f"{python} has no klayout module: {check.stderr}"
    return python


def run(*arguments):
    print("gds_layer_diff", *arguments, flush=True)
    result = subprocess.run([python_with_klayout(), str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


# Write a copy of a layout with one more rectangle on M3 in its top cell
def add_metal(source, target):
    script = (
        "import klayout.db as db, sys\n"
        "layout = db.Layout(); layout.read(sys.argv[1])\n"
        "top = layout.top_cells()[0]\n"
        "top.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 100, 100))\n"
        "layout.write(sys.argv[2])\n")
    subprocess.run([python_with_klayout(), "-c", script, str(source), str(target)], check=True)


def test_same_layout_unchanged():
    result = run(CASES / "good.gds", CASES / "good.gds")
    assert result.returncode == 0
    assert "done: 0 of" in result.stdout


def test_added_metal_is_found(tmp_path):
    changed = tmp_path / "changed.gds"
    add_metal(CASES / "good.gds", changed)
    result = run(CASES / "good.gds", changed)
    assert result.returncode == 0
    assert "M3 drawing" in result.stdout
    line = [text for text in result.stdout.splitlines() if text.startswith("30/0 ")][0]
    assert line.endswith("changed") and not line.endswith("unchanged")
    assert "done: 1 of" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(CASES / "good.gds", tmp_path / "none.gds")
    assert result.returncode == 1
    assert "FAIL no file" in result.stdout


def test_unreadable_file_fails():
    result = run(CASES / "good.gds", CASES / "truncated.gds")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
