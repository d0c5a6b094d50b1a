import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "metal_upper_layers"
LAYERS = "M6 M7 M8 M9 V5 V6 V7 V8 V9"


def run(layout, layers=LAYERS):
    command = [sys.executable, str(ROOT / "flow" / "metal" / "upper_layers.py"), "--base", str(CASE / "base.def"),
               "--def", str(CASE / layout), "--lef", str(CASE / "vias.lef"), "--layers", layers]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("layout", ["base.def", "lower_only.def"])
def test_unchanged_upper_layers_pass(layout):
    result = run(layout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "upper layers: PASS 0 differences in 7 statements" in result.stdout


@pytest.mark.parametrize("layout, expect", [
    ("m7_moved.def", "MISS added nets n2: M7 (15100 6000) (15280 6000) (15280 14000)"),
    ("v5_added.def", "MISS added nets n1: M5 (1200 1100) VIA56"),
    ("stripe_removed.def", "MISS removed specialnets VDD: M7 544 SHAPE STRIPE"),
])
def test_changed_upper_layer_fails(layout, expect):
    result = run(layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert expect in result.stdout


def test_unreadable_layout_fails():
    result = run("no_nets.def")
    assert result.returncode == 2
    assert "no NETS section" in result.stdout


def test_layers_that_hold_nothing_fail():
    result = run("base.def", layers="M9")
    assert result.returncode == 2
    assert "has no wire or via on M9" in result.stdout
