import pathlib
import shlex
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASES = sorted((ROOT / "tests" / "cases").glob("floorplan_bad_*"))


def read_case(folder):
    fields = {}
    for line in (folder / "case.txt").read_text().splitlines():
        if "=" in line and not line.startswith("//"):
            key, value = line.split("=", 1)
            fields[key] = value
    return fields


@pytest.mark.parametrize("folder", CASES, ids=[case.name for case in CASES])
def test_bad_floorplan_is_refused(folder):
    fields = read_case(folder)
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--def", str(folder / "placed.def"), *shlex.split(fields.get("args", ""))]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fields["expect"] in result.stdout


def test_cases_exist():
    assert len(CASES) >= 4
