import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "metal_rehearsal"


def run(layout, tmp_path):
    command = [sys.executable, str(ROOT / "flow" / "metal" / "rehearsal_changes.py"), "--def", str(CASE / layout),
               "--out", str(tmp_path / "revision_02.changes")]
    return subprocess.run(command, capture_output=True, text=True)


def test_nearest_island_past_the_distance_is_taken(tmp_path):
    result = run("layout.def", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "island 7, 38.7 um" in result.stdout
    lines = [line for line in (tmp_path / "revision_02.changes").read_text().splitlines() if line and not line.startswith("#")]
    assert lines == [
        "disconnect u_registers._4101_/A1",
        "connect u_registers._4101_/A1 driver revision_spare_tie_0/L",
        "disconnect spare_7_buf_0/A",
        "connect spare_7_buf_0/A driver spare_7_tiehi/H",
        "disconnect spare_7_buf_1/A",
        "connect spare_7_buf_1/A driver spare_7_buf_0/Y",
        "disconnect u_registers._4102_/A1",
        "connect u_registers._4102_/A1 driver spare_7_buf_1/Y",
    ]
    check = subprocess.run([sys.executable, str(ROOT / "flow" / "metal" / "change_list.py"), "--changes",
                            str(tmp_path / "revision_02.changes"), "--edits", str(tmp_path / "edits.tsv")],
                           capture_output=True, text=True)
    assert check.returncode == 0, check.stdout


@pytest.mark.parametrize("layout, expect", [
    ("revision_02.def", "revision_tie_0 is TIELOx1_ASAP7_75t_R, not a TIEHI cell"),
    ("near_islands.def", "no island with a tie-high and two open buffers lies 20 um or more"),
])
def test_unfit_layout_fails(layout, expect, tmp_path):
    result = run(layout, tmp_path)
    assert result.returncode == 1
    assert expect in result.stdout
    assert not (tmp_path / "revision_02.changes").exists()
