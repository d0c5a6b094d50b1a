import pathlib
import subprocess
import sys

GATE = pathlib.Path(__file__).parent.parent / "flow" / "pending_gate.py"


def run_gate(tmp_path, pending, output, code):
    (tmp_path / "pending").write_text(pending)
    command = [sys.executable, "-c", f"print({output!r}); raise SystemExit({code})"]
    return subprocess.run([sys.executable, str(GATE), "--check", "check_floorplan", "--pending", str(tmp_path / "pending"), "--", *command], capture_output=True, text=True)


def test_listed_miss_passes(tmp_path):
    result = run_gate(tmp_path, "check_floorplan/scan  chain 7 ends on pready\n", "MISS scan: chain 7", 1)
    assert result.returncode == 0, result.stdout + result.stderr


def test_unlisted_miss_fails(tmp_path):
    result = run_gate(tmp_path, "check_floorplan/pins  other\n", "MISS scan: chain 7", 1)
    assert result.returncode != 0
    assert "UNLISTED check_floorplan/scan" in result.stdout


def test_crash_fails_even_when_listed(tmp_path):
    result = run_gate(tmp_path, "check_floorplan/scan  chain 7\n", "MISS scan: chain 7", 2)
    assert result.returncode != 0


def test_failure_without_misses_fails(tmp_path):
    result = run_gate(tmp_path, "", "something broke", 1)
    assert result.returncode != 0
