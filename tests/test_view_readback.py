# View read-back checks

import pathlib
import shutil
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

from view_readback import ROOT, CheckError, check_model, parse_session, signed_layout, signoff_libraries  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent / "cases" / "readback"
CELLS = CASES / "cells_TT.lib"


# Put a case in place under the typical model's file name
def typical_model(case, folder):
    model = folder / "tme_typical.lib"
    shutil.copy(CASES / case, model)
    return model


def test_typical_model_matches_its_corner(tmp_path):
    header, findings = check_model(typical_model("typical.lib", tmp_path), CELLS)
    assert header == {"library": "tme_typical", "voltage": 0.7, "temperature": 25.0}
    assert findings == []


def test_slow_model_in_place_of_typical(tmp_path):
    _, findings = check_model(typical_model("slow_as_typical.lib", tmp_path), CELLS)
    assert any("holds library tme_slow" in finding for finding in findings)
    assert any("0.63 V, 100.0 C" in finding for finding in findings)


def test_model_without_nominal_conditions(tmp_path):
    with pytest.raises(CheckError, match="no library name, nom_voltage and nom_temperature"):
        check_model(typical_model("no_nominal.lib", tmp_path), CELLS)


def test_missing_model(tmp_path):
    with pytest.raises(CheckError, match="missing or empty"):
        check_model(tmp_path / "tme_typical.lib", CELLS)


def test_signoff_corner_without_its_cells():
    cells = pathlib.Path("asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
    with pytest.raises(CheckError, match="without asap7sc7p5t_INVBUF_RVT_TT"):
        signoff_libraries(CASES / "signoff_SS.tcl", cells)


# Sign-off of a change reads the start DEF too, and only the routed DEF's own entry counts
def test_signed_layout_takes_its_own_entry():
    inputs = {"build/base/src/build/tme/final.def": "start", "build/tme/eco/final.def": "change",
              "build/tme/eco/final.gds": "gds"}
    assert signed_layout(inputs, ROOT / "build/tme/eco/final.def") == ["change"]
    assert signed_layout(inputs, ROOT / "build/tme/full/final.def") == []



# A model session's log, and the same log with a part of it taken out
def session(drop=()):
    text = (CASES / "session_model.log").read_text()
    return "\n".join(line for line in text.splitlines() if not any(part in line for part in drop)) + "\n"


def test_session_gives_launches_and_arcs():
    slacks, worst, _, launches, arcs = parse_session("model", session(), 0, ["post_ready"])
    assert worst == (12.42, 40.31)
    assert launches == {("post_ready", "clk"): 618.9, ("res_valid", "clk"): 662.3}
    assert arcs["post_ready"][1] == "  ^ -> ^ 581.50:581.88"
    assert len(arcs["post_ready"]) == 6


def test_session_without_an_expected_arc_report():
    with pytest.raises(CheckError, match="expected"):
        parse_session("model", session(), 0, ["post_ready", "arr_ready"])


def test_session_with_an_empty_arc_report():
    with pytest.raises(CheckError, match="empty"):
        parse_session("model", session(drop=("->",)), 0, ["post_ready"])


def test_session_without_launches():
    with pytest.raises(CheckError, match="launching clock"):
        parse_session("model", session(drop=("readback: launch",)), 0, ["post_ready"])


def test_session_that_failed():
    with pytest.raises(CheckError, match="session failed"):
        parse_session("model", session(), 1, ["post_ready"])
