import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
BASE = "tests/cases/metal_upper_layers/base.def"


def run(tmp_path, pattern):
    env = dict(os.environ)
    env.update({
        "LEF_FILES": f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "BASE_DEF": BASE,
        "PATCHED_DEF": str(tmp_path / "patched.def"),
        "ROUTED_DEF": str(tmp_path / "routed.def"),
        "CHANGED_NETS_FILE": str(tmp_path / "changed_nets.txt"),
        "DRC_FILE": str(tmp_path / "drc.rpt"),
        "MIN_ROUTING_LAYER": "M2",
        "TIE_TOP_LAYER": "M5",
        "HELD_LAYERS": "M6 M7 M8 M9 V5 V6 V7 V8 V9",
        "TIE_NET_PATTERN": pattern,
    })
    return subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", "flow/eco/eco_tie_route.tcl"], cwd=ROOT,
                          env=env, capture_output=True, text=True, timeout=300)


def test_a_pattern_that_names_no_net_stops(tmp_path):
    result = run(tmp_path, "^spare_[0-9]+_(low|high)$")
    assert result.returncode != 0
    assert "no net matches ^spare_[0-9]+_(low|high)$" in result.stdout + result.stderr
    assert not (tmp_path / "routed.def").exists()


def test_a_tie_net_below_the_held_layers_is_left_alone(tmp_path):
    # n1 lies on M2 to M5 alone, so nothing is routed and the layout is written as it was read
    result = run(tmp_path, "^n1$")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco tie route: 0 of 1 tie nets have wires on M6 M7 M8 M9 V5 V6 V7 V8 V9" in result.stdout
    assert (tmp_path / "changed_nets.txt").read_text() == ""
    assert (tmp_path / "routed.def").exists()


def test_a_tie_net_on_the_held_layers_is_chosen_and_loses_its_wires(tmp_path):
    # n2 climbs to M7; the patched DEF is written before routing, with n2's wires gone and n1's kept
    result = run(tmp_path, "^n[12]$")
    assert "eco tie route: 1 of 2 tie nets have wires on M6 M7 M8 M9 V5 V6 V7 V8 V9" in result.stdout
    assert (tmp_path / "changed_nets.txt").read_text() == "n2\n"
    patched = (tmp_path / "patched.def").read_text()
    n1 = patched[patched.index("- n1 "):patched.index("- n2 ")]
    n2 = patched[patched.index("- n2 "):patched.index("END NETS")]
    assert "ROUTED" in n1
    assert "ROUTED" not in n2 and "M7" not in n2
