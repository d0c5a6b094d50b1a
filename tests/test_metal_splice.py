import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "metal_splice"


def run(tmp_path, routed="routed.def", patched="patched.def", drc="clean.rpt", bound=2, config="bound_2.toml"):
    command = [sys.executable, str(ROOT / "flow" / "metal" / "splice.py"), "--base", str(CASE / "base.def"),
               "--patched", str(CASE / patched), "--routed", str(CASE / routed), "--changed", str(CASE / "changed.txt"),
               "--drc", str(CASE / drc), "--max-rerouted", str(bound), "--out", str(tmp_path / "spliced.def"),
               "--report", str(tmp_path / "nets.txt")]
    if config:
        command += ["--config", str(CASE / config)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("drc", ["clean.rpt", "held.rpt"])
def test_splice_takes_the_changed_net_alone(tmp_path, drc):
    result = run(tmp_path, drc=drc)
    assert result.returncode == 0, result.stdout + result.stderr
    spliced = (tmp_path / "spliced.def").read_text()
    assert "NEW M2 ( 1200 15000 ) ( 15000 * )" in spliced
    assert "- n2 ( u_b Y ) ( u_c A ) + USE SIGNAL\n      + ROUTED M5 ( 15100 1200 ) ( * 3000 )" in spliced
    assert (tmp_path / "nets.txt").read_text().startswith("nets_rerouted 1\n")
    assert "3 of 3 cells as in the base" in result.stdout


@pytest.mark.parametrize("settings, status, expect", [
    ({"bound": 0, "config": None}, 1, "MISS 1 rerouted nets exceed the bound of 0"),
    ({"config": "bound_8.toml"}, 2, "bound_8.toml bounds nets_rerouted by [8], and the change's settings by 2"),
    ({"drc": "changed_short.rpt"}, 1, "MISS route violation Short on M2: net:n1 net:n2"),
    ({"patched": "patched_stray.def"}, 1, "MISS n2 differs from the base release but is no changed net"),
    ({"patched": "patched_resized.def"}, 1, "MISS cell u_c differs from the base release: BUFx2_ASAP7_75t_R"),
    ({"routed": "routed_new_pin.def"}, 2, "the routing session changed the pins of n1"),
    ({"drc": "unparsed.rpt"}, 2, "unparsed line"),
    ({"drc": "absent.rpt"}, 2, "No such file"),
])
def test_bad_splice_fails(tmp_path, settings, status, expect):
    result = run(tmp_path, **settings)
    assert result.returncode == status, result.stdout + result.stderr
    assert expect in result.stdout
