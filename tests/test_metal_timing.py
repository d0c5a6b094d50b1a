import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CASE = "tests/cases/metal_timing"


def run(tmp_path, **settings):
    env = dict(os.environ)
    env.update({
        "DEF_FILE": f"{CASE}/layout.def",
        "LEF_FILES": f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "LIB_FILES": f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz "
                     f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "
                     f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
        "SPEF_FILE": f"{CASE}/parasitics.spef",
        "SDC_FILE": f"{CASE}/constraints.sdc",
        "CORNER": "slow",
        "CHANGED_NETS_FILE": f"{CASE}/timed_nets.txt",
        "TABLE_FILE": str(tmp_path / "timing.tsv"),
        "PATHS_FILE": str(tmp_path / "paths.txt"),
    })
    env.update(settings)
    return subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", "flow/metal/metal_timing.tcl"], cwd=ROOT,
                          env=env, capture_output=True, text=True, timeout=300)


def test_changed_paths_are_timed(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {line.split("\t")[1]: line.split("\t") for line in (tmp_path / "timing.tsv").read_text().splitlines()[1:]}
    assert rows["spare_y"][2] == "timed" and float(rows["spare_y"][3]) > 0 and float(rows["spare_y"][4]) > 0
    assert rows["tie_h"][2] == "constant 1"
    assert rows["tied_y"][2] == "constant 1"
    assert rows["lone"][2] == "open"
    assert "Endpoint: u_capture" in (tmp_path / "paths.txt").read_text()


@pytest.mark.parametrize("settings, expect", [
    ({"SDC_FILE": f"{CASE}/fast_clock.sdc"}, "MISS setup through spare_y at slow"),
    ({"CHANGED_NETS_FILE": f"{CASE}/untimed_nets.txt"}, "MISS free_y has no timed path at slow"),
    ({"CHANGED_NETS_FILE": f"{CASE}/missing_net.txt"}, "no net no_such_net in the layout"),
    ({"SPEF_FILE": f"{CASE}/absent.spef"}, "absent.spef"),
    ({"SPEF_FILE": ""}, "SPEF_FILE is not set"),
])
def test_timing_miss_fails(tmp_path, settings, expect):
    result = run(tmp_path, **settings)
    assert result.returncode != 0
    assert expect in result.stdout + result.stderr
