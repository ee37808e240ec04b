import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gate_bench import judge, pick_runs  # noqa: E402
from layout_files import ReadError  # noqa: E402

BENCH = {"plusargs": ["+test=workload", "+test=dma", "+test=workload +cfg_period_ns=10"]}


def log_of(tmp_path, text):
    path = tmp_path / "run.log"
    path.write_text(text)
    return path


def test_pass(tmp_path):
    log = log_of(tmp_path, "t=10 cycle=1 note\nBENCH PASS\n")
    assert judge(log, 0) == ("PASS", None)


def test_bench_failure_gives_first_line(tmp_path):
    log = log_of(tmp_path, "BENCH FAIL t=5 cycle=2 dma: first\nBENCH FAIL t=6 cycle=3 dma: second\n"
                           "BENCH FAIL (2 errors)\n")
    assert judge(log, 0) == ("FAIL", "BENCH FAIL t=5 cycle=2 dma: first")


def test_error_after_pass_line(tmp_path):
    log = log_of(tmp_path, "ERROR: tb.sv:12: an assertion\n       Time: 5  Scope: tb\nBENCH PASS\n")
    assert judge(log, 1) == ("FAIL", "ERROR: tb.sv:12: an assertion")


def test_exit_code_alone_fails(tmp_path):
    log = log_of(tmp_path, "BENCH PASS\n")
    verdict, line = judge(log, 3)
    assert verdict == "FAIL"
    assert "exit code 3" in line


def test_build_error_is_no_verdict(tmp_path):
    log = log_of(tmp_path, "cells.v:2: error: syntax error\n")
    assert judge(log, 1) == ("ERROR", "cells.v:2: error: syntax error")


def test_silent_end_is_no_verdict(tmp_path):
    log = log_of(tmp_path, "t=10 cycle=1 note\n")
    verdict, line = judge(log, 0)
    assert verdict == "ERROR"
    assert "without a verdict" in line


def test_time_out_is_no_verdict(tmp_path):
    log = log_of(tmp_path, "BENCH FAIL t=5 cycle=2 dma: early\n")
    assert judge(log, None)[0] == "ERROR"


def test_runs_by_test_name():
    assert pick_runs(BENCH, ["dma", "workload"]) == [("dma", ["+test=dma"]), ("workload", ["+test=workload"])]


def test_unknown_run():
    with pytest.raises(ReadError):
        pick_runs(BENCH, ["status"])
