import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "wire_compare"
ALLOWED = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]


def compare(changed, allow=ALLOWED):
    command = [sys.executable, str(ROOT / "scripts" / "wire_compare.py"),
               "--base", str(CASES / "base.def"), "--changed", str(CASES / changed)]
    if allow:
        command += ["--allow", *allow]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_layout_passes():
    result = compare("base.def")
    assert result.returncode == 0, result.stdout
    assert "WIRE COMPARE PASS" in result.stdout


def test_lower_layer_change_passes():
    result = compare("lower.def")
    assert result.returncode == 0, result.stdout
    assert "M3 (1 nets)" in result.stdout


def test_upper_layer_change_fails():
    result = compare("upper.def")
    assert result.returncode == 1
    assert "fault: M5 changed on 1 nets: b" in result.stdout
    assert "WIRE COMPARE FAIL" in result.stdout


def test_supply_change_fails():
    result = compare("supply.def")
    assert result.returncode == 1
    assert "fault: supply wiring" in result.stdout


def test_missing_file_fails():
    result = compare("absent.def")
    assert result.returncode != 0


def test_without_allow_only_reports():
    result = compare("upper.def", allow=None)
    assert result.returncode == 0
    assert "M5 (1 nets)" in result.stdout
