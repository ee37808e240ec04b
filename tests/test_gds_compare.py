import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_compare.py"
CASES = ROOT / "tests" / "cases" / "gds_compare"
LAYER_MAP = CASES / "layers.map"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


# the first interpreter that has the layout module runs the script and the case generator
@pytest.fixture(scope="session")
def python():
    candidates = [sys.executable, os.environ.get("PYTHON_EXE"), "/opt/eda/bin/python"]
    for candidate in filter(None, candidates):
        if subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return candidate
    pytest.fail(f"no Python with the klayout module among {', '.join(filter(None, candidates))}")


@pytest.fixture(scope="session")
def cases(python, tmp_path_factory):
    folder = tmp_path_factory.mktemp("gds_compare")
    subprocess.run([python, str(CASES / "make_cases.py"), str(folder)], check=True, capture_output=True)
    return folder


@pytest.fixture
def compare(python, cases):
    def run(base, changed, *arguments, layer_map=LAYER_MAP):
        command = [python, str(SCRIPT), "--base", str(cases / f"{base}.gds"),
                   "--changed", str(cases / f"{changed}.gds")]
        if layer_map:
            command += ["--layer-map", str(layer_map)]
        result = subprocess.run(command + list(map(str, arguments)), cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=300)
        return result.returncode, result.stdout
    return run


def verdict(output):
    return output.strip().splitlines()[-1]


# equal shapes

@pytest.mark.parametrize("changed", ["same", "flat", "coarse"])
def test_equal_shapes_pass(compare, changed):
    code, output = compare("base", changed)
    assert code == 0, output
    assert verdict(output) == "GDS COMPARE PASS"
    assert "differ" not in output


def test_header_date_only_passes(compare, cases):
    base = (cases / "base.gds").read_bytes()
    dated = (cases / "dated.gds").read_bytes()
    assert base != dated and len(base) == len(dated)
    code, output = compare("base", "dated")
    assert code == 0, output
    assert verdict(output) == "GDS COMPARE PASS"


# changed layers

def test_moved_m3_needs_allowance(compare):
    code, output = compare("base", "m3_moved")
    assert code == 1, output
    assert "M3 (30/0): shapes differ, XOR 0.12 um2 in 2 polygons" in output
    assert verdict(output) == "GDS COMPARE FAIL: M3 (30/0)"

    code, output = compare("base", "m3_moved", "--allow", "M3")
    assert code == 0, output
    assert verdict(output) == "GDS COMPARE PASS"


def test_change_outside_allowed_layers_fails(compare):
    code, output = compare("base", "m5_changed", "--allow", "M3")
    assert code == 1, output
    assert "M3 (30/0): shapes differ, XOR 0.12 um2 in 2 polygons (allowed)" in output
    assert verdict(output) == "GDS COMPARE FAIL: M5 (50/0)"


def test_moved_label(compare):
    code, output = compare("base", "label_moved", "--allow", "M2/0")
    assert code == 1, output
    assert "M2.pin (20/251): labels differ, 1 only in base, 1 only in changed" in output
    assert verdict(output) == "GDS COMPARE FAIL: M2.pin (20/251)"

    for name in ("M2", "M2.pin", "M2/251", "20/251"):
        code, output = compare("base", "label_moved", "--allow", name)
        assert code == 0, (name, output)


def test_layers_without_names(compare):
    code, output = compare("base", "m3_moved", "--allow", "30/0", layer_map=None)
    assert code == 0, output
    assert "30/0: shapes differ" in output

    code, output = compare("base", "m3_moved", "--allow", "M3", layer_map=None)
    assert code == 1, output
    assert "--allow M3 names no layer of the layer map" in verdict(output)


def test_json(compare, tmp_path):
    result = tmp_path / "compare.json"
    code, output = compare("base", "m5_changed", "--allow", "M3", "--json", result)
    assert code == 1, output
    layers = json.loads(result.read_text())
    assert layers["verdict"] == "FAIL"
    assert layers["failures"] == ["M5 (50/0)"]
    assert layers["M3"] == {"layer": 30, "datatype": 0, "differs": True, "xor_area_um2": 0.12, "xor_polygons": 2,
                            "labels_only_in_base": 0, "labels_only_in_changed": 0, "allowed": True}
    assert layers["M5"]["differs"] and not layers["M5"]["allowed"]
    assert not layers["M1"]["differs"]


@pytest.mark.parametrize("kit_map, pin", [("asap7.lyp", "M2.pin"), ("asap7.lyt", "M2.PIN")])
def test_kit_layer_maps(compare, kit_map, pin):
    code, output = compare("base", "label_moved", "--allow", "M2", layer_map=KIT / "KLayout" / kit_map)
    assert code == 0, output
    assert f"{pin} (20/251): labels differ" in output


# macros without layout

def test_macro_placements(compare):
    code, output = compare("ghost", "ghost_same")
    assert code == 0, output
    assert "cells without layout, compared by placement: fakeram7_256x32" in output

    code, output = compare("ghost", "ghost_moved", "--allow", "M1", "M2", "M3", "M5")
    assert code == 1, output
    assert "fakeram7_256x32: placements differ, 1 only in base, 1 only in changed" in output
    assert verdict(output) == "GDS COMPARE FAIL: placements of fakeram7_256x32"


# inputs that cannot be compared

@pytest.mark.parametrize("changed, reason", [
    ("other_top", "top cells differ: link_sync in "),
    ("two_tops", "2 top cells (spare_block, link_sync) where exactly one is expected"),
    ("missing", "missing.gds: no such file"),
    ("not_gds", "not_gds.gds: not a GDS stream"),
    ("empty_path", "1 shapes without area on 30/0 in link_sync"),
])
def test_uncomparable_inputs_fail(compare, changed, reason):
    code, output = compare("base", changed, "--allow", "M1", "M2", "M3", "M5")
    assert code == 1, output
    assert verdict(output).startswith("GDS COMPARE FAIL: ")
    assert reason in verdict(output)


def test_missing_base_fails(compare):
    code, output = compare("missing", "base")
    assert code == 1, output
    assert "missing.gds: no such file" in verdict(output)
