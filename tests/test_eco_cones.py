import glob
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_cones")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_files():
    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L")]
    libs = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz")))
    missing = [path for path in lefs if not os.path.exists(path)]
    assert not missing and libs, f"kit views missing under {PLATFORM}"
    return lefs, libs


def run_cones(new, tmp_path):
    lefs, libs = kit_files()
    report = tmp_path / "report.txt"
    tcl = tmp_path / "edits.tcl"
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "flow", "eco_cones.py"), "--old", os.path.join(CASES, "old.v"),
         "--new", os.path.join(CASES, new), "--lef", *lefs, "--liberty", *libs,
         "--routed-def", os.path.join(CASES, "routed.def"), "--work", str(tmp_path / "work"),
         "--tcl", str(tcl), "--report", str(report)],
        capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stderr
    lines = report.read_text().splitlines()
    counts = {}
    for line in lines:
        words = line.rsplit(" ", 1)
        if words[-1].isdigit():
            counts[words[0]] = int(words[-1])
    changed = {line.split(" ", 1)[1] for line in lines if line.startswith("changed ") and "endpoints" not in line}
    return counts, changed, tcl.read_text()


def test_rewritten_gates_are_not_a_change(tmp_path):
    counts, changed, _ = run_cones("new_rewritten.v", tmp_path)
    assert changed == {"rc/D", "z"}
    assert counts["added registers"] == 1


def test_new_function_of_the_same_starts_is_a_change(tmp_path):
    counts, changed, _ = run_cones("new_function.v", tmp_path)
    assert changed == {"rc/D", "z", "y"}


def test_release_logic_is_reused(tmp_path):
    counts, changed, tcl = run_cones("new_reuse.v", tmp_path)
    assert changed == {"rd/D", "z"}
    assert counts["cells to copy"] == 2
    assert "{n2} {inst {g1} Y}" in tcl
