import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "path_classes.py"
CASES = ROOT / "tests" / "cases" / "path_classes"
GENERATOR = "python3 tests/test_path_classes.py"

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

BOUNDS = [
    "sdc\tset_max_delay\t-ignore_clock_latency\t-from\tclocks:clk_core\t-to\tclocks:clk_cfg\t1.000000",
    "sdc\tset_max_delay\t-ignore_clock_latency\t-from\tclocks:clk_core\t-to\tclocks:clk_rxa clocks:clk_rxb\t1.000000",
    "sdc\tset_max_delay\t-ignore_clock_latency\t-from\tclocks:clk_cfg\t-to\tclocks:clk_core\t1.000000",
    "sdc\tset_max_delay\t-ignore_clock_latency\t-from\tclocks:clk_rxa clocks:clk_rxb\t-to\tclocks:clk_core\t1.000000",
    "sdc\tset_max_delay\t-ignore_clock_latency\t-from\tports:rst_cfg_n ports:rst_core_n ports:rst_rxa_n "
    "ports:rst_rxb_n\t1.000000",
]

REGISTERS = {
    "barrier.flag[0]$_SDFF_PP0_": "clk_core",
    "barrier.step_index[0]$_SDFFE_PP0P_": "clk_core",
    "crossbar.slots[0].east_bits[5]$_SDFF_PP0_": "clk_core",
    "crossbar.slots[0].slot_data[5]$_SDFF_PP0_": "clk_core",
    "group_a.lanes[0].receiver.result_latency[0]$_DFFE_PP_": "clk_rxa",
    "group_a.lanes[0].receiver.word[1]$_DFF_P_": "clk_rxa",
    "group_a.pointer_sync.stage2[2]$_DFF_P_": "clk_core",
    "group_a.write_pointer[2]$_DFF_P_": "clk_core",
    "group_b.lanes[1].reader.data[2]$_DFF_P_": "clk_core",
    "group_b.lanes[1].receiver.stored[2]$_DFF_P_": "clk_rxb",
    "queue.result_taken[5]$_DFF_P_": "clk_core",
    "queue.word[3]$_DFFE_PP_": "clk_core",
    "register_file.read_early[0]$_SDFF_PP0_": "clk_core",
    "register_file.select[3]$_SDFFE_PP0P_": "clk_core",
    "register_file.xbar_select[0]$_SDFFE_PP0P_": "clk_core",
    "register_port.cfg_rdata[2]$_DFFE_PP_": "clk_cfg",
    "reset_core.meta_n$_DFF_PN0_": "clk_core",
}

MACRO_PINS = [
    "barrier.banks[0].ram.ram/addr_in[0]",
    "barrier.banks[0].ram.ram/rd_out[0]",
    "group_b.lanes[1].buffer.ram.regfile/rdata_out[2]",
    "group_b.lanes[1].buffer.ram.regfile/wdata_in[2]",
]

# side, check, slack at func in ns, endpoint, startpoint
PATHS = [
    ("max", "setup", 0.2705, "barrier.flag[0]$_SDFF_PP0_/SI", "scan_in[0]"),
    ("max", "setup", 0.2015, "queue.word[3]$_DFFE_PP_/D", "group_a.lanes[0].receiver.result_latency[0]$_DFFE_PP_/QN"),
    ("max", "recovery", 0.7950, "reset_core.meta_n$_DFF_PN0_/RESETN", "rst_core_n"),
    ("max", "setup", 0.3781, "group_a.lanes[0].receiver.word[1]$_DFF_P_/D", "rxa_word[1]"),
    ("max", "output setup", 0.1434, "east_data[5]", "crossbar.slots[0].east_bits[5]$_SDFF_PP0_/QN"),
    ("max", "output setup", 5.3957, "cfg_rdata[2]", "register_port.cfg_rdata[2]$_DFFE_PP_/QN"),
    ("max", "setup", 0.3058, "barrier.banks[0].ram.ram/addr_in[0]", "barrier.step_index[0]$_SDFFE_PP0P_/QN"),
    ("max", "setup", 0.1940, "barrier.flag[0]$_SDFF_PP0_/D", "barrier.banks[0].ram.ram/rd_out[0]"),
    ("max", "setup", 0.1190, "group_b.lanes[1].reader.data[2]$_DFF_P_/D", "group_b.lanes[1].buffer.ram.regfile/rdata_out[2]"),
    ("max", "setup", 0.4397, "group_b.lanes[1].buffer.ram.regfile/wdata_in[2]", "group_b.lanes[1].receiver.stored[2]$_DFF_P_/QN"),
    ("max", "setup", 0.0261, "register_file.read_early[0]$_SDFF_PP0_/D", "register_file.select[3]$_SDFFE_PP0P_/QN"),
    ("max", "setup", 0.0978, "queue.word[3]$_DFFE_PP_/D", "queue.result_taken[5]$_DFF_P_/QN"),
    ("max", "setup", 0.1547, "crossbar.slots[0].slot_data[5]$_SDFF_PP0_/D", "register_file.xbar_select[0]$_SDFFE_PP0P_/QN"),
    ("max", "setup", 0.1329, "group_a.write_pointer[2]$_DFF_P_/D", "group_a.pointer_sync.stage2[2]$_DFF_P_/QN"),
    ("min", "hold", 0.0063, "group_a.lanes[0].receiver.word[1]$_DFF_P_/SI", "scan_in[3]"),
    ("min", "hold", 0.0068, "group_a.lanes[0].receiver.word[1]$_DFF_P_/D", "rxa_word[1]"),
    ("min", "output hold", 0.1476, "cfg_rdata[2]", "register_port.cfg_rdata[2]$_DFFE_PP_/QN"),
    ("min", "hold", 0.0127, "group_b.lanes[1].buffer.ram.regfile/wdata_in[2]", "group_b.lanes[1].receiver.stored[2]$_DFF_P_/QN"),
    ("min", "hold", 0.0326, "register_file.read_early[0]$_SDFF_PP0_/D", "register_file.select[3]$_SDFFE_PP0P_/QN"),
    ("min", "hold", 0.0952, "barrier.banks[0].ram.ram/addr_in[0]", "barrier.step_index[0]$_SDFFE_PP0P_/QN"),
]

# broken cases: the good case with one change, and the message that names it
BROKEN = {
    "missing": "missing",
    "unparsed": "cannot parse",
    "unclassified": "no class for",
    "unbounded": "without a set_max_delay",
    "stray_ram": "does not reach",
}


def slack(value, side, mode, start):
    # shift clocks run at 10 ns, but the crossing bounds and the reset bound stay at 1 ns
    bounded = start.startswith(("group_a.lanes[0].receiver", "rst_"))
    return value + 9.0 if mode == "shift" and side == "max" and not bounded and value < 1.0 else value


def table(mode, paths):
    lines = [f"call\tcreate_clock\tconstraints/{mode}.sdc:2\t"]
    lines += BOUNDS
    worst = {}
    for side in ("max", "min"):
        for row_side, check, value, end, start in paths:
            if row_side != side:
                continue
            value = slack(value, side, mode, start)
            worst[side] = min(worst.get(side, value), value)
            lines.append(f"slack\t{side}\t{check}\t{int(check.startswith('output'))}\t{value:.6f}\t{end}\t{start}")
        lines.append(f"worst\t{side}\t{worst[side]:.6f}")
    for register, clock in sorted(REGISTERS.items()):
        lines.append(f"sink\t{clock}\t{register}/CLK\t0.210000")
    lines += [f"macro_pin\t{pin}" for pin in MACRO_PINS]
    lines.append("end")
    return "\n".join(lines) + "\n"


def case_files():
    files = {}
    for mode in MODES:
        for corner in CORNERS:
            text = table(mode, PATHS)
            for name in ("good", *BROKEN):
                files[f"{name}/{mode}/{corner}/sta.tsv"] = text
    del files["missing/shift/FF/sta.tsv"]
    files["unparsed/func/SS/sta.tsv"] = files["unparsed/func/SS/sta.tsv"].replace(
        "worst\tmax", "slack\tmax\tsetup\t0\t0.412000\tqueue.word[3]$_DFFE_PP_/D\nworst\tmax", 1)
    spare = [("max", "setup", 0.3000, "spare_counter[0]$_DFF_P_/D", "spare_counter[1]$_DFF_P_/QN")]
    files["unclassified/func/SS/sta.tsv"] = table("func", PATHS + spare)
    unbounded = [("max", "setup", 0.5000, "register_port.cfg_rdata[2]$_DFFE_PP_/D",
                  "group_a.lanes[0].receiver.word[1]$_DFF_P_/QN")]
    files["unbounded/func/SS/sta.tsv"] = table("func", PATHS + unbounded)
    stray = [("max", "setup", 0.6000, "group_b.lanes[1].buffer.ram.regfile/wdata_in[2]", "scan_in[1]")]
    files["stray_ram/func/SS/sta.tsv"] = table("func", PATHS + stray)
    files["README.rst"] = (f"Timing folders for ``scripts/path_classes.py``, written by ``{GENERATOR}``.\n"
                           "Edit the generator and run it again, not these files.\n")
    return files


def write_cases():
    if CASES.exists():
        shutil.rmtree(CASES)
    for name, text in case_files().items():
        path = CASES / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=120)
    return result.returncode, result.stdout


def test_cases_match_generator():
    expected = case_files()
    found = {str(path.relative_to(CASES)): path.read_text()
             for path in CASES.rglob("*") if path.is_file()}
    assert found == expected, f"run {GENERATOR} to write tests/cases/path_classes again"


def class_table(output):
    rows = {}
    for line in output.split("Worst margin by class")[1].splitlines():
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) == 7 and cells[0] != "Class" and not cells[0].startswith("="):
            rows[cells[0]] = cells[1:]
    return rows


def test_good_folder():
    code, output = run(CASES / "good")
    assert code == 0, output
    rows = class_table(output)
    assert rows["register file and port"][0] == "+26.1"
    assert rows["lane read"][0] == "+119.0 (estimate)"
    assert rows["crossing bounds"][:2] == ["+201.5", "+201.5"]
    assert rows["lane write"][2] == "+12.7 (estimate)"
    assert rows["barrier loop"][5].startswith("schedule RAM output, on the worst row of 1 endpoint")
    assert re.search(r"\+26\.1\s+register file and port\s+``register_file\.read_early\[0\]", output)
    assert "No class is within 10 ps" in output


def test_every_class_has_a_setup_row_in_the_good_folder():
    code, output = run(CASES / "good")
    assert code == 0, output
    rows = class_table(output)
    assert len(rows) == 13
    for name, cells in rows.items():
        assert cells[0] != "none", name


@pytest.mark.parametrize("case, message", sorted(BROKEN.items()))
def test_broken_folder(case, message):
    code, output = run(CASES / case)
    assert code == 1, output
    assert message in output


def test_held_latency_class():
    sys.path.insert(0, str(SCRIPT.parent))
    import path_classes
    table = {"clocks": {}, "bounds": {"clocks": set(), "ports": set()}}
    row = {"start": "queue.result_taken[8]$_DFF_P_/QN", "end": "group_b.lanes[0].held_latency[7]$_DFFE_PP_/D"}
    assert path_classes.classify(row, table, "case") == "control, time base and resets"
    row["end"] = "group_b.lanes[0].kept_latency[7]$_DFFE_PP_/D"
    with pytest.raises(path_classes.InputError, match="no class"):
        path_classes.classify(row, table, "case")


if __name__ == "__main__":
    write_cases()
    print(f"wrote {CASES.relative_to(ROOT)}")
