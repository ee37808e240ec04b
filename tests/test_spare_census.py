import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "spares"
LEFS = [CASES / "cells.lef", CASES / "logic.lef"]


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    return result.returncode, result.stdout


def census(def_file="good.def", *extra, lefs=LEFS, groups="groups.tsv", settings="settings.tcl",
           chains="chains.txt"):
    arguments = ["--def", CASES / def_file, "--lef", *lefs, "--groups", CASES / groups,
                 "--settings", CASES / settings, "--scan-chains", CASES / chains, *extra]
    return run("spare_census.py", *arguments)


def assert_fails(code, output, fault):
    assert code != 0, output
    lines = output.splitlines()
    assert lines[-1] == "SPARE CENSUS FAIL", output
    assert any(line.startswith("fault: ") and fault in line for line in lines), output


# good case

def test_good(tmp_path):
    report = tmp_path / "census.json"
    spare_map = tmp_path / "spares.tsv"
    code, output = census("good.def", "--json", report, "--map", spare_map)
    assert code == 0, output
    assert output.splitlines()[-1] == "SPARE CENSUS PASS"

    result = json.loads(report.read_text())
    assert {kind: entry["cells"] for kind, entry in result["kinds"].items()} == \
        {"inv": 2, "nand2": 2, "flop": 2, "tie": 4}
    # registers and logic only: the macro, tap, filler and decap are left out
    assert result["cell_area_um2"] == pytest.approx(55.3705, abs=1e-3)
    assert result["spare_area_um2"] == pytest.approx(1.1664, abs=1e-3)
    assert result["share_percent"] == pytest.approx(2.107, abs=1e-3)
    assert result["groups"]["lane_a0_write"]["place_um"] == pytest.approx([9.925, 1.917], abs=1e-3)
    assert result["kinds"]["inv"]["largest_um"] == pytest.approx(6.777, abs=1e-3)
    assert result["kinds"]["inv"]["register"] == "east_port.data$_DFF_P_"
    assert result["ties_per_group"] == 2
    assert all(result["checks"].values())

    rows = spare_map.read_text().splitlines()
    assert rows[0] == "instance\tkind\tcell\tx_um\ty_um\torientation\tgroup\tuse"
    assert len(rows) == 11
    assert rows[1:] == sorted(rows[1:])
    assert "spare_lane_a0_write_flop_0\tflop\tSDFHx1_ASAP7_75t_R\t10.098\t1.890\tFS\tlane_a0_write\t" \
        "free" in rows
    assert all(row.endswith("\tfree") for row in rows[1:])
    assert result["used"] == {"table": None, "cells": 0, "area_um2": 0, "groups": {}}
    assert result["free_share_percent"] == result["share_percent"]
    assert "used" not in result["checks"]


# layouts with a fault

@pytest.mark.parametrize("case, fault", [
    ("move_input", "ties: spare_lane_a0_write_flop_0/SI is on spare_east_port_0_low_1, "
                   "not driven by a tie of group lane_a0_write"),
    ("connect_output", "outputs: spare_east_port_0_inv_0/Y is on word_next"),
    ("drop_cell", "groups: group east_port_0 lacks spare_east_port_0_nand2_0"),
    ("tie_load", "ties: tie net spare_lane_a0_write_low_0 holds u_nand/B"),
    ("off_row", "placement: spare_east_port_0_tie_1 at (29.7, 1.7) is off the rows, "
                "spare_lane_a0_write_inv_0 is UNPLACED"),
    ("unparsed_nets", "unparsed_nets.def:61: unparsed line in NETS: + ROUTED M2 ( 5100 1215 ) ( 35100"),
    ("unparsed_components", "unparsed_components.def:39: unparsed line in COMPONENTS"),
    ("no_spares", "no_spares.def: no spare cells"),
])
def test_bad_layout(case, fault):
    assert_fails(*census(f"{case}.def"), fault)


def test_reach():
    assert_fails(*census(settings="settings_reach.tcl"),
                 "reach: 4 of 4 registers beyond 3 um of a complete group's centre, "
                 "farthest east_port.data$_DFF_P_ 6.32 um")


def test_spread():
    assert_fails(*census(settings="settings_spread.tcl"), "spread: ")


def test_share():
    assert_fails(*census(lefs=[CASES / "cells.lef", CASES / "logic_small.lef"]),
                 "area: spare area 1.17 um2 is 17.23% of the standard-cell area 6.77 um2")


def test_scan():
    assert_fails(*census(chains="chains_spare.txt"), "scan: spare_east_port_0_flop_0 (line 4)")


def test_group_not_listed():
    assert_fails(*census(groups="groups_short.tsv"),
                 "groups: group east_port_0 is not in the table, yet holds spare_east_port_0_flop_0")


def test_master_not_found():
    assert_fails(*census(lefs=[CASES / "cells.lef"]), "master BULK_LOGIC is in no LEF given")


def test_missing_file():
    assert_fails(*census("absent.def"), "missing DEF")


def test_failure_leaves_no_map(tmp_path):
    spare_map = tmp_path / "spares.tsv"
    spare_map.write_text("stale\n")
    code, output = census("connect_output.def", "--map", spare_map)
    assert code != 0, output
    assert not spare_map.exists()


# faulty copies of the good case

@pytest.mark.parametrize("fault, options, change, found", [
    ("move-input", ["--instance", "spare_lane_a0_write_nand2_0", "--pin", "B", "--group", "east_port_0"],
     "moved spare_lane_a0_write_nand2_0/B from spare_lane_a0_write_low_0 to spare_east_port_0_low_0",
     "ties: spare_lane_a0_write_nand2_0/B is on spare_east_port_0_low_0, "
     "not driven by a tie of group lane_a0_write"),
    ("connect-output", ["--lef", *LEFS],
     "connected spare_east_port_0_flop_0/QN to flag_next",
     "outputs: spare_east_port_0_flop_0/QN is on flag_next"),
    ("drop-cell", ["--group", "lane_a0_write"],
     "dropped spare_lane_a0_write_flop_0 and its pins on spare_lane_a0_write_low_0 (CLK), "
     "spare_lane_a0_write_low_1 (D, SE, SI)",
     "groups: group lane_a0_write lacks spare_lane_a0_write_flop_0"),
])
def test_faulty_copy(tmp_path, fault, options, change, found):
    faulty = tmp_path / "faulty.def"
    code, output = run("spare_faults.py", fault, "--input", CASES / "good.def", "--output", faulty,
                       *options)
    assert code == 0, output
    assert change in output
    assert_fails(*census(faulty), found)


# spares in use by a metal fix

def used_census(def_file="used.def", table="used.tsv", *extra, settings="settings_used.tcl",
                chains="chains.txt"):
    return census(def_file, "--used", CASES / table, *extra, settings=settings, chains=chains)


def test_used(tmp_path):
    report = tmp_path / "census.json"
    spare_map = tmp_path / "spares.tsv"
    code, output = used_census("used.def", "used.tsv", "--json", report, "--map", spare_map)
    assert code == 0, output
    assert output.splitlines()[-1] == "SPARE CENSUS PASS"
    assert "used spares: 3 cells, 0.50 um2, by group east_port_0 3" in output

    result = json.loads(report.read_text())
    assert result["checks"]["used"]
    assert {kind: entry["used"] for kind, entry in result["kinds"].items()} == \
        {"inv": 1, "nand2": 1, "flop": 1, "tie": 0}
    assert result["used"]["cells"] == 3
    assert result["used"]["area_um2"] == pytest.approx(0.4957, abs=1e-3)
    assert result["used"]["groups"] == {"east_port_0": 3}
    # the share is of the whole fabric, the free part beside it
    assert result["share_percent"] == pytest.approx(2.107, abs=1e-3)
    assert result["free_share_percent"] == pytest.approx(1.211, abs=1e-3)
    assert result["groups"]["east_port_0"]["used"] == 3
    assert not result["groups"]["east_port_0"]["complete"]
    assert result["groups"]["lane_a0_write"]["complete"]
    assert result["group_centre_reach"]["group"] == "lane_a0_write"
    assert result["group_centre_reach"]["largest_um"] == pytest.approx(26.317, abs=1e-3)
    assert result["kinds"]["inv"]["spare"] == "spare_lane_a0_write_inv_0"
    assert result["kinds"]["inv"]["largest_um"] == pytest.approx(26.757, abs=1e-3)

    rows = spare_map.read_text().splitlines()
    assert rows[0] == "instance\tkind\tcell\tx_um\ty_um\torientation\tgroup\tuse"
    assert len(rows) == 11
    assert "spare_east_port_0_flop_0\tflop\tSDFHx1_ASAP7_75t_R\t30.078\t1.890\tFS\teast_port_0\tused" in rows
    assert sorted(row.split("\t")[0] for row in rows[1:] if row.endswith("\tused")) == \
        ["spare_east_port_0_flop_0", "spare_east_port_0_inv_0", "spare_east_port_0_nand2_0"]
    assert sum(row.endswith("\tfree") for row in rows[1:]) == 7


def test_used_out_of_reach():
    assert_fails(*used_census(settings="settings.tcl"),
                 "reach: 2 of 4 registers beyond 20 um of a complete group's centre, "
                 "farthest east_port.data$_DFF_P_ 26.32 um")


def test_used_still_tied(tmp_path):
    report = tmp_path / "census.json"
    code, output = used_census("good.def", "used.tsv", "--json", report)
    assert_fails(code, output, "used: spare_east_port_0_flop_0, spare_east_port_0_inv_0, "
                 "spare_east_port_0_nand2_0: listed as used but still tied, no output on a net")
    # the reach figures leave the used spares out all the same
    result = json.loads(report.read_text())
    assert result["group_centre_reach"]["group"] == "lane_a0_write"
    assert result["kinds"]["inv"]["spare"] == "spare_lane_a0_write_inv_0"


@pytest.mark.parametrize("def_file, table, fault", [
    ("used.def", "used_unknown.tsv",
     "used: spare_east_port_0_xor2_0 (line 5): listed as used, but the layout has no such spare"),
    ("used.def", "used_cell.tsv",
     "used: spare_east_port_0_inv_0 (line 3) is listed as INVx2_ASAP7_75t_R, "
     "the layout has INVx1_ASAP7_75t_R"),
    ("used.def", "used_tie.tsv", "used: spare_east_port_0_tie_0 (line 5): listed as used, but a tie cell"),
    ("used_idle.def", "used.tsv",
     "used: spare_east_port_0_nand2_0: listed as used, but the output is on no net"),
    ("used_idle.def", "used.tsv", "used: spare_east_port_0_flop_0/D is on no net"),
    ("used.def", "used_partial.tsv", "outputs: spare_east_port_0_nand2_0/Y is on fix_next"),
])
def test_used_fault(def_file, table, fault):
    assert_fails(*used_census(def_file, table), fault)


def test_used_on_scan_chain():
    assert_fails(*used_census(chains="chains_spare.txt"), "scan: spare_east_port_0_flop_0 (line 4)")


@pytest.mark.parametrize("table, fault", [
    ("used_header.tsv", "used_header.tsv: header is not instance kind"),
    ("used_columns.tsv", "used_columns.tsv:3: not an instance and a cell"),
    ("used_twice.tsv", "used_twice.tsv:3: spare_east_port_0_nand2_0 is listed twice"),
    ("absent.tsv", "missing used table"),
])
def test_used_table_malformed(tmp_path, table, fault):
    spare_map = tmp_path / "spares.tsv"
    code, output = used_census("used.def", table, "--map", spare_map)
    assert code == 2, output
    assert_fails(code, output, fault)
    assert not spare_map.exists()
