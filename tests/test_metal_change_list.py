import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).parent.parent
CASE = ROOT / "tests" / "cases" / "metal_changes"


def run(name, tmp_path):
    command = [sys.executable, str(ROOT / "flow" / "metal" / "change_list.py"), "--changes", str(CASE / name),
               "--edits", str(tmp_path / "edits.tsv")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_list_gives_every_edit(tmp_path):
    result = run("good.changes", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in (tmp_path / "edits.tsv").read_text().splitlines()]
    assert len(rows) == 8
    assert rows[1] == ["3", "connect_driver", "u_registers._0412_", "B", "revision_spare_tie_0", "L"]
    assert rows[-1] == ["11", "connect_net", "u_registers.read_misc\\[1\\]$_DFF_P_", "D", "spare_12_buf_1_Y", ""]


@pytest.mark.parametrize("name, expect", [
    ("unparsed.changes", "unparsed.changes:2: unparsed line"),
    ("twice.changes", "is changed twice the same way"),
    ("empty.changes", "no change"),
    ("self.changes", "drives itself"),
    ("absent.changes", "No such file"),
])
def test_bad_list_fails(name, expect, tmp_path):
    result = run(name, tmp_path)
    assert result.returncode == 1
    assert expect in result.stdout
    assert not (tmp_path / "edits.tsv").exists()
