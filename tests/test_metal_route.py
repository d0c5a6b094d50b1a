import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CASE = "tests/cases/metal_route"


# Each bad change stops the session before it routes, so that nothing is written after the patched DEF
@pytest.mark.parametrize("edits, expect", [
    ("missing_instance", "line 2: no instance u_missing"),
    ("connected_pin", "line 2: u_c/A is on n2; disconnect it first"),
    ("driver_input", "line 3: u_c/A is no output"),
    ("frozen_net", "MISS n2 has wires or vias on M6, M7, V5, V6 in the base layout"),
    ("two_drivers", "n1 has 2 drivers"),
    ("no_driver", "n1 has 1 loads and no driver"),
])
def test_bad_change_stops_the_route(edits, expect, tmp_path):
    env = dict(os.environ)
    env.update({
        "LEF_FILES": f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "BASE_DEF": "tests/cases/metal_upper_layers/base.def",
        "EDITS_FILE": f"{CASE}/{edits}.tsv",
        "PATCHED_DEF": str(tmp_path / "patched.def"),
        "ROUTED_DEF": str(tmp_path / "routed.def"),
        "CHANGED_NETS_FILE": str(tmp_path / "changed_nets.txt"),
        "DRC_FILE": str(tmp_path / "drc.rpt"),
        "MIN_ROUTING_LAYER": "M2",
        "METAL_TOP_LAYER": "M5",
        "FROZEN_LAYERS": "M6 M7 M8 M9 V5 V6 V7 V8 V9",
    })
    result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", "flow/metal/metal_route.tcl"], cwd=ROOT,
                            env=env, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert expect in result.stdout + result.stderr
    assert not (tmp_path / "routed.def").exists()
