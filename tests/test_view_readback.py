# View read-back checks

import pathlib
import shutil
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

from view_readback import ROOT, CheckError, check_model, signed_layout, signoff_libraries  # noqa: E402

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

