import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = sorted(path.name for path in (ROOT / "tests" / "cases").glob("vt_*"))


def read_case(name):
    fields = {}
    for line in (ROOT / "tests" / "cases" / name / "case.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        fields[key] = value
    return fields


@pytest.mark.parametrize("name", CASES)
def test_vt_case(name):
    case = read_case(name)
    result = subprocess.run([sys.executable, "flow/report_vt.py", *case["args"].split()],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == int(case["exit"]), result.stdout
    assert case["expect"] in result.stdout


def test_missing_layout_fails():
    result = subprocess.run([sys.executable, "flow/report_vt.py", "tests/cases/no_such_layout.def"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "cannot read" in result.stdout
