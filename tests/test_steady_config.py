import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "power" / "steady_config.py"
CASES = ROOT / "tests" / "cases"


def run(config, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--config", str(config), "--from-ns", "6370.149",
                           "--to-ns", "8452.965", "--out", str(out)], capture_output=True, text=True)


def test_window_replaced(tmp_path):
    result = run(ROOT / "signoff" / "cfr.toml", tmp_path / "steady.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "steady.toml").read_text()
    assert "from_ns = 6370.149\nto_ns = 8452.965" in text
    assert text.count("[power]") == 1


def test_no_power_table_fails(tmp_path):
    result = run(CASES / "steady_config_no_power" / "cfr.toml", tmp_path / "steady.toml")
    assert result.returncode == 1
    assert "has no [power] table" in result.stderr


def test_key_twice_fails(tmp_path):
    result = run(CASES / "steady_config_twice" / "cfr.toml", tmp_path / "steady.toml")
    assert result.returncode == 1
    assert "gives to_ns 2 times" in result.stderr
