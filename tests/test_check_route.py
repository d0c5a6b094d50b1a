import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "route_drc"


def run(report):
    command = [sys.executable, str(ROOT / "flow" / "check_route.py"), "--report", str(CASE / report),
               "--def", str(CASE / "layout.def")]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("report, group", [("short.rpt", "drc"), ("notch.rpt", "notch"), ("outer_edge.rpt", "drc")])
def test_violation_is_a_miss(report, group):
    result = run(report)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"MISS {group}: " in result.stdout


def test_unparsed_report_fails():
    result = run("unparsed.rpt")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr


def test_missing_report_fails():
    result = run("absent.rpt")
    assert result.returncode == 2


def test_clean_report_passes():
    result = run("clean.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MISS" not in result.stdout
