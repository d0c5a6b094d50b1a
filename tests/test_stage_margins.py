import filecmp
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = sorted(path.name for path in (ROOT / "tests" / "cases").glob("stage_margins_*"))


def read_case(name):
    fields = {}
    for line in (ROOT / "tests" / "cases" / name / "case.txt").read_text().splitlines():
        if not line.startswith("#"):
            key, _, value = line.partition("=")
            fields[key] = value
    return fields


def run_check(arguments, tmp_path):
    report = tmp_path / "stage_margins.rpt"
    command = [sys.executable, "flow/stage_margins/stage_margins.py", *arguments, "--report", str(report)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result, report


def test_cases_cover_each_outcome():
    assert {read_case(name)["exit"] for name in CASES} == {"0", "1", "2"}


@pytest.mark.parametrize("name", CASES)
def test_stage_margins_case(name, tmp_path):
    case = read_case(name)
    result, report = run_check(case["args"].split(), tmp_path)
    assert result.returncode == int(case["exit"]), result.stdout
    assert case["expect"] in result.stdout
    assert report.exists() == (result.returncode != 2)


def test_missing_margin_fails(tmp_path):
    case = read_case("stage_margins_pass")
    arguments = case["args"].replace("tests/cases/stage_margins_pass/margins.mk", "flow/settings/floorplan.mk")
    result, report = run_check(arguments.split(), tmp_path)
    assert result.returncode == 2
    assert "no SYNTH_SETUP_MARGIN" in result.stdout
    assert not report.exists()


def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, "flow/stage_margins/make_cases.py", "--out", str(tmp_path)],
                   cwd=ROOT, check=True, timeout=60)
    for name in CASES:
        committed = ROOT / "tests" / "cases" / name
        files = sorted(str(path.relative_to(committed)) for path in committed.rglob("*") if path.is_file())
        assert files == sorted(str(path.relative_to(tmp_path / name))
                               for path in (tmp_path / name).rglob("*") if path.is_file())
        _, mismatch, errors = filecmp.cmpfiles(committed, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
