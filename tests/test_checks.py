import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

CELL_LEFS = [KIT / "lef" / "asap7_tech_1x_201209.lef"] + [
    KIT / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
MACRO_LEFS = [KIT / "lef" / "fakeregfile_128x64.lef", KIT / "lef" / "fakeram7_256x32.lef"]
TYPICAL_LIBS = sorted(
    path for flavor in ("LVT", "RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
    for path in (KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=900)
    return result.returncode, result.stdout


# clock tree

def test_clock_good():
    code, output = run("clock_check.py", "--report", f"SS={CASES / 'clock_good_ss.txt'}")
    assert code == 0, output


@pytest.mark.parametrize("case, miss", [
    ("insertion", "insertion 400.0 ps"),
    ("skew", "skew outside the scheduled groups"),
    ("offset", "schedule on clk_core: offset"),
    ("late", "lane_read on clk_core: a sink runs"),
    ("cut", "cut short"),
])
def test_clock_bad(case, miss):
    code, output = run("clock_check.py", "--report", f"SS={CASES / f'clock_{case}_ss.txt'}")
    assert code == 1, output
    assert miss in output


def test_clock_tied_spare():
    code, output = run("clock_check.py", "--report", f"SS={CASES / 'clock_spare_ss.txt'}", "--spares", "spare_")
    assert code == 0, output
    assert "1 spare flops with tied clocks left out" in output
    code, output = run("clock_check.py", "--report", f"SS={CASES / 'clock_spare_ss.txt'}")
    assert code == 1, output
    assert "'-INF' is not a finite arrival" in output


def test_clock_unclocked_register():
    code, output = run("clock_check.py", "--report", f"SS={CASES / 'clock_unclocked_ss.txt'}", "--spares", "spare_")
    assert code == 1, output
    assert "'-INF' is not a finite arrival" in output


def test_clock_group_without_sinks():
    code, output = run("clock_check.py", "--report", f"SS={CASES / 'clock_good_ss.txt'}",
                       "--group", "lane_read=fakeregfile_64x64/rclk")
    assert code == 1, output
    assert "no sink matches" in output


# clock wiring

def test_clock_wires_good():
    code, output = run("clock_wires.py", "--def", CASES / "clock_wires" / "tree.def")
    assert code == 0, output
    assert "trunk: 2 nets (1 with a non-default rule), 30.1 um, 99.8% on M5,M6,M7" in output


def test_clock_wires_low_trunk(tmp_path):
    layout = tmp_path / "low.def"
    text = (CASES / "clock_wires" / "tree.def").read_text()
    layout.write_text(text.replace("+ ROUTED M7 ( 20000 20000 ) ( 10000 * )", "+ ROUTED M3 ( 20000 20000 ) ( 10000 * )"))
    code, output = run("clock_wires.py", "--def", layout)
    assert code == 1, output
    assert "trunk nets have 66.6% of their wire" in output


def test_clock_wires_cut_short(tmp_path):
    layout = tmp_path / "cut.def"
    text = (CASES / "clock_wires" / "tree.def").read_text()
    layout.write_text(text[:text.index("END NETS")])
    code, output = run("clock_wires.py", "--def", layout)
    assert code == 2, output
    assert "no complete NETS section" in output


# cell mix

def test_cell_mix_good():
    code, output = run("cell_mix_check.py", "--def", CASES / "cell_mix_good.def",
                       "--lef", *CELL_LEFS, *MACRO_LEFS)
    assert code == 0, output
    assert "hold buffers 1," in output


@pytest.mark.parametrize("case, miss", [("hold", "hold buffers 16.99%"), ("slvt", "SLVT 30.00%")])
def test_cell_mix_bad(case, miss):
    code, output = run("cell_mix_check.py", "--def", CASES / f"cell_mix_{case}.def",
                       "--lef", *CELL_LEFS, *MACRO_LEFS)
    assert code == 1, output
    assert miss in output


def test_cell_mix_unknown_master():
    code, output = run("cell_mix_check.py", "--def", CASES / "cell_mix_good.def", "--lef", *CELL_LEFS)
    assert code == 1, output
    assert "fakeregfile_128x64 is in no LEF" in output


# floorplan and layers

def test_floorplan_good():
    code, output = run("floorplan_targets.py", "--def", CASES / "floorplan_good.def",
                       "--floorplan-report", CASES / "floorplan_good.log", "--lef", CELL_LEFS[0])
    assert code == 0, output


@pytest.mark.parametrize("layout, report, miss", [
    ("floorplan_m8.def", "floorplan_good.log", "on M8, above M7"),
    ("floorplan_good.def", "floorplan_low.log", "starting utilization 40.59%"),
    ("floorplan_good.def", "cell_mix_good.def", "no utilization figure"),
    ("cell_mix_good.def", "floorplan_good.log", "height over width 1.400"),
])
def test_floorplan_bad(layout, report, miss):
    code, output = run("floorplan_targets.py", "--def", CASES / layout,
                       "--floorplan-report", CASES / report, "--lef", CELL_LEFS[0])
    assert code == 1, output
    assert miss in output


def test_floorplan_outline_moved():
    code, output = run("floorplan_targets.py", "--def", CASES / "floorplan_good.def",
                       "--floorplan-report", CASES / "floorplan_good.log", "--lef", CELL_LEFS[0],
                       "--outline", "136.08", "190.62")
    assert code == 1, output
    assert "frozen at 136.08 x 190.62 um" in output


def placed_check(report, outline=None):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", str(KIT.parents[1]))
    arguments = [str(report), str(ROOT / "flow" / "settings.tcl")]
    if outline:
        environment["GRADE_SETTINGS"] = "flow/release21.tcl" if outline == "release21" else "flow/compact.tcl"
        arguments.append(outline)
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_floorplan.py"), *arguments], cwd=ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    return result.returncode, result.stdout


def test_placed_bad():
    code, output = placed_check(CASES / "check_floorplan" / "bad_placed.json")
    assert code == 1, output
    for miss in ("starting utilization 52.00%", "orientation R0", "on the east edge, north expected",
                 "crosses clock domains", "rows reach into"):
        assert miss in output


def test_placed_outline_moved(tmp_path):
    report = json.loads((CASES / "check_floorplan" / "bad_placed.json").read_text())
    report["die"] = [0.0, 0.0, 137.16, 190.62]
    moved = tmp_path / "moved.json"
    moved.write_text(json.dumps(report))
    code, output = placed_check(moved)
    assert code == 1, output
    assert "outline: die 0 0 137.16 190.62, frozen at 0 0 136.08 190.62" in output


def test_placed_compact_outline(tmp_path):
    report = json.loads((CASES / "check_floorplan" / "bad_placed.json").read_text())
    report["die"] = [0.0, 0.0, 121.716, 170.37]
    report["core"] = [2.16, 2.16, 119.556, 168.21]
    report["starting_utilization"] = 0.5816
    compact = tmp_path / "compact.json"
    compact.write_text(json.dumps(report))
    code, output = placed_check(compact, "compact")
    assert code == 1, output
    assert "outline: core 2.16 2.16 119.556 168.21, frozen at 2.16 2.16 119.556 167.94" in output
    assert "outline: die" not in output
    assert "starting utilization" not in output.split("MISS", 1)[1]


def test_placed_release21_utilization(tmp_path):
    report = json.loads((CASES / "check_floorplan" / "bad_placed.json").read_text())
    report["die"] = [0.0, 0.0, 121.716, 170.37]
    report["core"] = [2.16, 2.16, 119.556, 167.94]
    report["starting_utilization"] = 0.5816
    placed = tmp_path / "release21.json"
    placed.write_text(json.dumps(report))
    code, output = placed_check(placed, "release21")
    assert code == 1, output
    assert "starting utilization 58.16%, target 58.8%" in output
    report["starting_utilization"] = 0.5881
    placed.write_text(json.dumps(report))
    code, output = placed_check(placed, "release21")
    assert "starting utilization" not in output.split("MISS", 1)[1]
    assert "outline:" not in output.split("MISS", 1)[1]


def test_placed_unknown_outline():
    code, output = placed_check(CASES / "check_floorplan" / "bad_placed.json", "narrow")
    assert code == 2, output


def test_floorplan_cut_short(tmp_path):
    layout = tmp_path / "cut.def"
    text = (CASES / "floorplan_good.def").read_text()
    layout.write_text(text[:text.index("END NETS")])
    code, output = run("floorplan_targets.py", "--def", layout,
                       "--floorplan-report", CASES / "floorplan_good.log", "--lef", CELL_LEFS[0])
    assert code == 1, output
    assert "cut short" in output


# scan shift

def scan(tmp_path, netlist, chains, *extra):
    return run("scan_shift_sim.py", "--netlist", CASES / netlist, "--chains", CASES / chains,
               "--lef", *CELL_LEFS, *MACRO_LEFS, "--liberty", *TYPICAL_LIBS,
               "--clock", "clk", "--drive", "scan_en=1", "scan_mode=1", "--work", tmp_path / "scan", *extra)


def test_scan_good(tmp_path):
    code, output = scan(tmp_path, "scan_good.v", "scan_good.chains")
    assert code == 0, output
    assert "a: 64 bits out after 3 shifts, all right" in output


def test_scan_clock_gate_off(tmp_path):
    code, output = scan(tmp_path, "scan_gate_off.v", "scan_good.chains")
    assert code == 1, output
    assert "bits wrong at scan_out[1]" in output


def test_scan_spare_off_chains(tmp_path):
    code, output = scan(tmp_path, "scan_spare.v", "scan_good.chains", "--spares", "spare_")
    assert code == 0, output
    code, output = scan(tmp_path, "scan_spare.v", "scan_good.chains")
    assert code == 1, output
    assert "1 scan flops are in no chain (first: spare_east_flop_0)" in output


def test_scan_spare_in_use_listed(tmp_path):
    code, output = scan(tmp_path, "scan_spare.v", "scan_good.chains", "--spares", "spare_")
    assert "spare flops off the chains: 1, clocked: none" in output
    code, output = scan(tmp_path, "scan_spare_used.v", "scan_good.chains", "--spares", "spare_")
    assert code == 0, output
    assert "spare flops off the chains: 1, clocked: spare_east_flop_0" in output


def test_scan_spare_on_chain(tmp_path):
    code, output = scan(tmp_path, "scan_good.v", "scan_good.chains", "--spares", "chain_b.")
    assert code == 1, output
    assert "spare flops are on a chain (first: chain_b.reg[0]$_DFF_P_" in output


def test_scan_chain_order(tmp_path):
    code, output = scan(tmp_path, "scan_good.v", "scan_swapped.chains")
    assert code == 1, output
    assert "expected port scan_in[1]" in output


# slvt paths

def test_slvt_paths_good():
    code, output = run("slvt_paths.py", "--report", CASES / "slvt_paths" / "good.tsv")
    assert code == 0, output
    assert "register file and port" in output and "lane write" in output
    assert "no constrained path in func" in output


@pytest.mark.parametrize("case, says", [
    ("short_row", "fields, expected 8"),
    ("no_class", "no class for nowhere/CLK to nothing/D"),
])
def test_slvt_paths_bad(case, says):
    code, output = run("slvt_paths.py", "--report", CASES / "slvt_paths" / f"{case}.tsv")
    assert code == 1, output
    assert says in output, output


def test_slvt_paths_missing_input():
    code, output = run("slvt_paths.py", "--def", CASES / "missing.def")
    assert code == 1 and "missing input" in output, output


# abstract against the release's

def test_lef_compare_same_pins():
    code, output = run("lef_compare.py", CASES / "lef_compare" / "reference.lef",
                       CASES / "lef_compare" / "other_obstruction.lef")
    assert code == 0, output


@pytest.mark.parametrize("case, says", [
    ("pin_layer", "pin cfg_ack"),
    ("outline", "outline 136.08 x 190.89 um"),
    ("missing_pin", "pin cfg_ack missing"),
])
def test_lef_compare_differs(case, says):
    code, output = run("lef_compare.py", CASES / "lef_compare" / "reference.lef",
                       CASES / "lef_compare" / f"{case}.lef")
    assert code == 1, output
    assert says in output, output
