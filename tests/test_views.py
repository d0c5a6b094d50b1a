import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
ABSTRACT = ROOT / "tests" / "cases" / "views_abstract"
MODEL = ROOT / "tests" / "cases" / "views_model"


def abstract(*args):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "views" / "abstract_lef.py"), *args],
                          capture_output=True, text=True, timeout=60)


def compare(*args):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "views" / "compare_model.py"), *args],
                          capture_output=True, text=True, timeout=60)


# ABSTRACT

def test_written_abstract_keeps_the_notch_free(tmp_path):
    lef = tmp_path / "tiny.lef"
    result = abstract("write", "--raw", str(ABSTRACT / "raw.lef"), "--def", str(ABSTRACT / "layout.def"), "--lef", str(lef))
    assert result.returncode == 0, result.stdout + result.stderr
    result = abstract("check", "--lef", str(lef), "--def", str(ABSTRACT / "layout.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "abstract: PASS" in result.stdout
    text = lef.read_text()
    assert "LAYER Pad" not in text and "RECT 0 0 30 20" not in text


def test_router_abstract_obstructs_the_notch():
    result = abstract("check", "--lef", str(ABSTRACT / "raw.lef"), "--def", str(ABSTRACT / "layout.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS obstructions: M4 reaches into the notch" in result.stdout


def test_moved_pin_fails():
    result = abstract("check", "--lef", str(ABSTRACT / "pin_moved.lef"), "--def", str(ABSTRACT / "layout.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS pins: data_out has other shapes" in result.stdout


def test_supply_pin_without_power_use_fails():
    result = abstract("check", "--lef", str(ABSTRACT / "supply_signal.lef"), "--def", str(ABSTRACT / "layout.def"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS supply: VDD has USE SIGNAL, not POWER" in result.stdout


def test_unreadable_abstract_fails():
    for lef, layout in (("unparsed.lef", "layout.def"), ("raw.lef", "no_such.def"), ("no_such.lef", "layout.def")):
        result = abstract("check", "--lef", str(ABSTRACT / lef), "--def", str(ABSTRACT / layout))
        assert result.returncode == 2, result.stdout + result.stderr
        assert "abstract: FAIL" in result.stdout


# MODEL COMPARISON

def prepare(tmp_path, model="model.lib", sdc="block.sdc"):
    return compare("prepare", "--model", str(MODEL / model), "--flat", str(MODEL / "block.tsv"),
                   "--flat-sdc", str(MODEL / sdc), "--wrapper", str(tmp_path / "model.v"),
                   "--sdc", str(tmp_path / "model.sdc"))


def test_model_constraints_count_from_the_reference(tmp_path):
    result = prepare(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cfr u_cfr (" in (tmp_path / "model.v").read_text()
    sdc = (tmp_path / "model.sdc").read_text()
    assert "-reference_pin" not in sdc and "get_lib_cells" not in sdc and "current_design" not in sdc
    assert "set_input_delay 620.0000 -clock [get_clocks {clk}] -max" in sdc
    assert "set_input_delay 240.0000 -clock [get_clocks {clk}] -min" in sdc
    assert "set_output_delay 0.0000 -clock [get_clocks {clk}] -max" in sdc
    assert "set_output_delay -280.0000 -clock [get_clocks {clk}] -min" in sdc
    assert "set_input_delay 5100.0000 -max -clock [get_clocks {pclk}]" in sdc
    assert "set_input_delay 5090.0000 -min -clock [get_clocks {pclk}]" in sdc
    assert "set_timing_derate -late 1.0500" in sdc


def test_missing_model_fails(tmp_path):
    result = prepare(tmp_path, model="no_such.lib")
    assert result.returncode == 1
    assert "FAIL no timing model" in result.stdout


def test_model_without_a_sampled_port_fails(tmp_path):
    result = prepare(tmp_path, model="model_missing_port.lib")
    assert result.returncode == 1
    assert "has no port scan_out[15]" in result.stdout


def test_inner_pin_in_constraints_fails(tmp_path):
    result = prepare(tmp_path, sdc="block_inner_pin.sdc")
    assert result.returncode == 1
    assert "names an object inside the block" in result.stdout


def table(tmp_path, model_slacks="model.tsv"):
    return compare("table", "--source", "tiny.odb", "--out", str(tmp_path / "compare.txt"),
                   "--corner", f"ss,{MODEL / 'model.lib'},{MODEL / 'block.tsv'},{MODEL / model_slacks}")


def test_table_lists_every_sampled_port(tmp_path):
    result = table(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "compare.txt").read_text()
    assert "corner SS" in text
    assert "m_axis_tdata[63]  output setup    106.0    104.5       -1.5" in text
    assert "(fakeram7_256x32, estimate)" in text


def test_port_missing_from_model_slacks_fails(tmp_path):
    result = table(tmp_path, model_slacks="model_missing_port.tsv")
    assert result.returncode == 1
    assert "no hold slack of psel for the model" in result.stdout
    assert not (tmp_path / "compare.txt").exists()


# AGREEMENT OF TWO TIMINGS

def agree(tmp_path, actual):
    return compare("agree", "--label", "func at SS", "--expected", str(MODEL / "readback_source.tsv"),
                   "--actual", str(MODEL / actual), "--out", str(tmp_path / "readback.txt"))


def test_equal_timings_agree(tmp_path):
    result = agree(tmp_path, "readback_written.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "worst setup +42.62, hold +21.23 ps" in (tmp_path / "readback.txt").read_text()


def test_moved_port_slack_fails(tmp_path):
    result = agree(tmp_path, "readback_moved_port.tsv")
    assert result.returncode == 1
    assert "m_axis_tdata[63] max 106.0 against 106.1" in result.stdout
    assert not (tmp_path / "readback.txt").exists()


def test_missing_worst_slack_fails(tmp_path):
    result = agree(tmp_path, "readback_no_worst.tsv")
    assert result.returncode == 1
    assert "no worst min slack" in result.stdout
