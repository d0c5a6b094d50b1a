import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "slack_report"


def run(report):
    command = [sys.executable, str(ROOT / "flow" / "check_slack.py"), "--report", str(CASE / report)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("report, group", [("setup_miss.rpt", "setup"), ("hold_miss.rpt", "hold")])
def test_miss_is_listed(report, group):
    result = run(report)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"MISS {group}: " in result.stdout


@pytest.mark.parametrize("report", ["missing_section.rpt", "unparsed.rpt", "absent.rpt"])
def test_unreadable_report_fails(report):
    result = run(report)
    assert result.returncode not in (0, 1), result.stdout + result.stderr


def test_clean_report_passes():
    result = run("clean.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
