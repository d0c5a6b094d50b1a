import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "eco_cells"


def run(netlist, folder):
    command = [sys.executable, str(ROOT / "flow" / "eco" / "eco_cells.py"), "--netlist", str(CASE / netlist),
               "--start-def", str(CASE / "start.def"), "--lef", str(CASE / "cells.lef"),
               "--changed", "u_unit.kept*", "--edits", str(folder / "edits.tcl"),
               "--registers", str(folder / "registers.txt"), "--cells", str(folder / "cells.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_cone_is_copied(tmp_path):
    result = run("changed.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 new registers, 2 copied cells" in result.stdout
    assert (tmp_path / "registers.txt").read_text() == "u_unit.stats_new$_DFF_P_\n"
    edits = (tmp_path / "edits.tcl").read_text()
    assert "[eco_master SDFHx1_ASAP7_75t_R] {u_unit.stats_new$_DFF_P_}" in edits
    assert "[eco_start_net {u_unit.old_a[0]$_DFF_P_} QN]" in edits
    assert "[eco_start_net {u_unit.old_b$_DFF_P_} QN]" in edits
    assert "findITerm CLK" not in edits


@pytest.mark.parametrize("netlist, message", [
    ("undriven.v", "has no driver"),
    ("other_clock.v", "is clocked by start_in"),
])
def test_bad_netlist_fails(tmp_path, netlist, message):
    result = run(netlist, tmp_path)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def test_changed_register_outside_the_list_fails(tmp_path):
    command = [sys.executable, str(ROOT / "flow" / "eco" / "eco_cells.py"), "--netlist", str(CASE / "changed_kind.v"),
               "--start-def", str(CASE / "start.def"), "--lef", str(CASE / "cells.lef"),
               "--edits", str(tmp_path / "edits.tcl"), "--registers", str(tmp_path / "registers.txt"),
               "--cells", str(tmp_path / "cells.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "1 start registers changed their kind, first ['u_unit.kept$_DFF_P_']" in result.stdout + result.stderr
