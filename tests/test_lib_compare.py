import gzip
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "lib_compare.py"
CASES = ROOT / "tests" / "cases" / "lib_compare"
OLD = CASES / "old.lib"
NEW = CASES / "new.lib"


def compare(old, new, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new), *map(str, arguments)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def rows(output):
    return [line.split() for line in output.splitlines()]


def edited(tmp_path, name, old_text, new_text):
    text = OLD.read_text()
    assert old_text in text
    path = tmp_path / name
    path.write_text(text.replace(old_text, new_text))
    return path


# good pair

def test_same_view_compares():
    code, output = compare(OLD, OLD)
    assert code == 0, output
    assert "difference:" not in output
    assert output.splitlines()[-1] == "lib_compare: compared, 0 differences"


def test_worst_figures_in_picoseconds():
    code, output = compare(OLD, NEW)
    assert code == 0, output
    table = rows(output)
    assert ["west", "lanes", "setup", "clk_rxa", "60.0", "90.0", "+30.0", "rxa_word[1]"] in table
    assert ["west", "lanes", "hold", "clk_rxa", "20.0", "20.0", "+0.0", "rxa_word[1]"] in table
    assert ["east", "array", "output", "max", "clk_core", "330.0", "330.0", "+0.0", "east_release"] in table
    assert ["east", "array", "output", "min", "clk_core", "235.0", "235.0", "+0.0", "east_release"] in table
    assert ["west", "lanes", "1.100", "to", "1.500", "1.100", "to", "1.500"] in table
    assert ["clocks", "4.600", "to", "7.000", "4.600", "to", "7.000"] in table


def test_worse_setup_fails_over_limit():
    code, output = compare(OLD, NEW, "--fail-over", 10)
    assert code == 1, output
    assert "rxa_word[1]  over" in output
    assert output.splitlines()[-1] == "lib_compare: FAIL: 1 of 4 figures worse by more than 10 ps"

    code, output = compare(OLD, NEW, "--fail-over", 30)
    assert code == 0, output
    assert output.splitlines()[-1] == "lib_compare: PASS: no figure worse by more than 30 ps"


def test_better_setup_passes():
    code, output = compare(NEW, OLD, "--fail-over", 10)
    assert code == 0, output
    assert ["west", "lanes", "setup", "clk_rxa", "90.0", "60.0", "-30.0", "rxa_word[1]"] in rows(output)


def test_lower_output_min_is_worse(tmp_path):
    faster = edited(tmp_path, "faster.lib", ' values("0.235,0.290",', ' values("0.200,0.290",')
    code, output = compare(OLD, faster, "--fail-over", 10)
    assert code == 1, output
    assert ["east", "array", "output", "min", "clk_core", "235.0", "200.0", "-35.0", "east_release", "over"] \
        in rows(output)


def test_json(tmp_path):
    report = tmp_path / "compare.json"
    code, output = compare(OLD, NEW, "--fail-over", 10, "--json", report)
    assert code == 1, output
    result = json.loads(report.read_text())
    assert result["verdict"] == "FAIL"
    assert result["old"]["time_unit"] == "1ns"
    setup = [row for row in result["figures"] if row["kind"] == "setup"]
    assert len(setup) == 1
    assert setup[0]["old_ps"] == pytest.approx(60.0)
    assert setup[0]["new_ps"] == pytest.approx(90.0)
    assert setup[0]["over"]


def test_gzip_view(tmp_path):
    packed = tmp_path / "new.lib.gz"
    packed.write_bytes(gzip.compress(NEW.read_bytes()))
    code, output = compare(OLD, packed)
    assert code == 0, output
    assert "+30.0" in output


# differences

def test_missing_port(tmp_path):
    start = OLD.read_text().index('    pin("east_release")')
    end = OLD.read_text().index("  }\n\n}")
    shorter = tmp_path / "shorter.lib"
    shorter.write_text(OLD.read_text()[:start] + OLD.read_text()[end:])
    code, output = compare(OLD, shorter)
    assert code == 0, output
    assert "difference: port east_release only in the old view" in output
    assert ["east", "array", "output", "max", "clk_core", "330.0", "-", "-", "east_release"] in rows(output)


def test_missing_early_group(tmp_path):
    late_only = edited(tmp_path, "late_only.lib", '        sdf_cond : "1\'b1";\n', "")
    code, output = compare(OLD, late_only)
    assert code == 0, output
    assert "difference: rising_edge early arc from clk_core to east_release only in the old view" in output
    assert ["east", "array", "output", "min", "clk_core", "235.0", "235.0", "+0.0", "east_release"] in rows(output)


def test_changed_related_pin(tmp_path):
    moved = edited(tmp_path, "moved.lib", 'related_pin : "clk_rxa";\n        timing_type : hold_rising;',
                   'related_pin : "clk_core";\n        timing_type : hold_rising;')
    code, output = compare(OLD, moved)
    assert code == 0, output
    assert "difference: hold_rising arc from clk_rxa to rxa_word[1:0] only in the old view" in output
    assert "difference: hold_rising arc from clk_core to rxa_word[1:0] only in the new view" in output


# inputs that cannot be compared

@pytest.mark.parametrize("order", ["old", "new"])
def test_truncated_view(order):
    views = (CASES / "truncated.lib", NEW) if order == "old" else (OLD, CASES / "truncated.lib")
    code, output = compare(*views)
    assert code == 2, output
    assert "truncated.lib:60: file ends inside pin(rxa_word[1]) opened at line 45" in output


def test_view_cut_inside_a_table(tmp_path):
    text = OLD.read_text()
    cut = tmp_path / "cut.lib"
    cut.write_text(text[:text.index('"0.030,0.060"') + 6])
    code, output = compare(OLD, cut)
    assert code == 2, output
    assert "cut.lib:54: cannot read" in output


def test_truncated_gzip(tmp_path):
    packed = gzip.compress(NEW.read_bytes())
    cut = tmp_path / "cut.lib.gz"
    cut.write_bytes(packed[:len(packed) // 2])
    code, output = compare(OLD, cut)
    assert code == 2, output


def test_missing_file(tmp_path):
    code, output = compare(OLD, tmp_path / "absent.lib")
    assert code == 2, output
    assert "absent.lib" in output


@pytest.mark.parametrize("old_text, new_text, reason", [
    ('  time_unit : "1ns";\n', "", "has no time_unit"),
    ('time_unit : "1ns"', 'time_unit : "1 fortnight"', "cannot read the time_unit"),
    (' "0.030,0.060");', ' "0.030");', "rise_constraint of rxa_word[1] is not 2 x 2 values"),
    (' values("0.040,0.050",', ' values("0.040,0.05O",', "is not a list of numbers"),
    ("rise_constraint(constraint_2x2)", "rise_constraint(constraint_3x3)", "template 'constraint_3x3'"),
    ('        related_pin : "clk_core";\n        timing_type : rising_edge;\n        cell_rise',
     '        timing_type : rising_edge;\n        cell_rise', "rising_edge timing of east_release has no related_pin"),
    ('  cell ("link_sync") {', '  cell ("link_sync") {\n  }\n  cell ("spare") {', "has 2 cells"),
    ("      timing() {\n        related_pin : \"clk_rxa\";\n        timing_type : setup_rising;\n"
     "        rise_constraint(constraint_2x2) {\n values(\"0.040,0.050\",\\\n \"0.030,0.060\");\n        }\n"
     "        fall_constraint(constraint_2x2) {\n values(\"0.035,0.045\",\\\n \"0.025,0.055\");\n        }\n",
     "      timing() {\n        related_pin : \"clk_rxa\";\n        timing_type : setup_rising;\n",
     "setup_rising timing of rxa_word[1] has no constraint table"),
])
def test_unreadable_view(tmp_path, old_text, new_text, reason):
    broken = edited(tmp_path, "broken.lib", old_text, new_text)
    code, output = compare(OLD, broken)
    assert code == 2, output
    assert output.startswith("lib_compare: ERROR: ")
    assert reason in output
