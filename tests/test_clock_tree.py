import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SCRIPT = "flow/scripts/report_clock_tree.tcl"
CASES = sorted(path.name for path in (ROOT / "tests" / "cases").glob("clock_tree_*"))
LATE_PORT = "tests/cases/clock_tree_late_port"


def environment(tmp_path, settings):
    env = dict(os.environ)
    env.update({
        "LEF_FILES": f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "LIB_FILES": f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz "
                     f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "RC_TCL": str(PLATFORM / "setRC.tcl"),
        "CORNER": "slow",
        "REPORT_FILE": str(tmp_path / "clock_tree.txt"),
    })
    env.update(settings)
    return env


def run(tmp_path, settings):
    return subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", SCRIPT], cwd=ROOT,
                          env=environment(tmp_path, settings), capture_output=True, text=True, timeout=300)


def read_case(name):
    fields = {}
    for line in (ROOT / "tests" / "cases" / name / "case.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        fields[key] = value
    return fields


@pytest.mark.parametrize("name", CASES)
def test_clock_tree_case(name, tmp_path):
    case = read_case(name)
    settings = dict(item.split("=", 1) for item in case["args"].split())
    result = run(tmp_path, settings)
    assert result.returncode == int(case["exit"]), result.stdout + result.stderr
    assert case["expect"] in (tmp_path / "clock_tree.txt").read_text()


def test_clock_tree_within_wide_bound(tmp_path):
    result = run(tmp_path, {"DEF_FILE": f"{LATE_PORT}/layout.def", "SDC_FILE": f"{LATE_PORT}/constraints.sdc",
                            "CLOCKS": "clk", "PORT_SPREAD_PCT": "5", "PORT_SPREAD_PS": "1000"})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock tree: PASS" in result.stdout


def test_clock_tree_missing_layout_fails(tmp_path):
    result = run(tmp_path, {"DEF_FILE": f"{LATE_PORT}/no_such.def", "SDC_FILE": f"{LATE_PORT}/constraints.sdc",
                            "PORT_SPREAD_PCT": "5", "PORT_SPREAD_PS": "30"})
    assert result.returncode != 0
    assert not (tmp_path / "clock_tree.txt").exists()


def test_clock_tree_without_parasitics_fails(tmp_path):
    result = run(tmp_path, {"DEF_FILE": f"{LATE_PORT}/layout.def", "SDC_FILE": f"{LATE_PORT}/constraints.sdc",
                            "RC_TCL": "", "PORT_SPREAD_PCT": "5", "PORT_SPREAD_PS": "30"})
    assert result.returncode != 0
    assert "give SPEF_FILE or RC_TCL" in result.stdout + result.stderr
