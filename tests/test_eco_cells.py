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


REBUILD = ROOT / "tests" / "cases" / "eco_cells_rebuild"


def rebuild(netlist, start, pattern, folder):
    command = [sys.executable, str(ROOT / "flow" / "eco" / "eco_cells.py"), "--netlist", str(REBUILD / netlist),
               "--start-def", str(REBUILD / start), "--lef", str(REBUILD / "cells.lef"), "--rebuild", pattern, "--one-tie-each",
               "--edits", str(folder / "edits.tcl"), "--registers", str(folder / "registers.txt"),
               "--cells", str(folder / "cells.txt"), "--swept", str(folder / "swept.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_rebuilt_cone_sweeps_the_old_one(tmp_path):
    result = rebuild("changed.v", "start.def", "u_unit.word[0]", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 registers rebuilt, 1 tie cells named, 1 spare ties, 3 start cells swept" in result.stdout
    assert (tmp_path / "registers.txt").read_text() == ""
    assert (tmp_path / "cells.txt").read_text() == (
        "eco_0 NAND2xp5_ASAP7_75t_R\nrevision_tie_0 TIEHIx1_ASAP7_75t_R\nrevision_spare_tie_0 TIELOx1_ASAP7_75t_R\n")
    swept = [line.split("\t")[:2] for line in (tmp_path / "swept.txt").read_text().splitlines()]
    assert swept == [["hold5", "BUFx2_ASAP7_75t_R"], ["u_unit._20_", "INVx1_ASAP7_75t_R"],
                     ["u_unit._21_", "AND2x2_ASAP7_75t_R"]]
    edits = (tmp_path / "edits.tcl").read_text()
    assert "[eco_start_inst {u_unit.word[0]$_DFF_P_}] findITerm D]" in edits
    assert "[eco_start_net {u_unit.sel$_DFF_P_} QN]" in edits
    for net in ("n3", "n4", "n5"):
        assert f"odb::dbNet_destroy [eco_start_named_net {{{net}}}]" in edits
    for net in ("n1", "n2"):
        assert f"lappend eco_rewired [[eco_start_named_net {{{net}}}] getName]" in edits
    assert "u_unit._22_" not in edits and "u_unit._24_" not in edits


@pytest.mark.parametrize("netlist, start, pattern, message", [
    ("changed.v", "start.def", "u_unit.missing*", "rebuild pattern u_unit.missing* names no register"),
    ("changed.v", "start.def", "u_unit.word*", "the fan-in of u_unit.word[1]$_DFF_P_ holds 0 tie cells, not one"),
    ("changed_shared_tie.v", "start.def", "u_unit.word*", "feeds the fan-in of both"),
    ("changed.v", "start_dead_register.def", "u_unit.word[0]", "leaves u_unit.other$_DFF_P_ (SDFHx1_ASAP7_75t_R) without loads"),
])
def test_bad_rebuild_fails(tmp_path, netlist, start, pattern, message):
    result = rebuild(netlist, start, pattern, tmp_path)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
    assert not (tmp_path / "edits.tcl").exists()
