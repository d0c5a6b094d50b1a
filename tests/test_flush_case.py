import importlib.util
import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfr_model  # noqa: E402
import make_cases  # noqa: E402

FOLDER = ROOT / "tests" / "cases" / "flush"


def generator():
    spec = importlib.util.spec_from_file_location("flush_case", FOLDER / "make_case.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_flush_vectors_match_model():
    parameters = make_cases.read_case_parameters(FOLDER / "case.txt")
    blocks = int(parameters["blocks"])
    stream = make_cases.read_beats(FOLDER / "input.hex", 0)
    expected = make_cases.read_beats(FOLDER / "expect.hex", 0)
    configurations = make_cases.read_configurations(FOLDER / "config.hex", blocks)
    assert numpy.array_equal(stream, generator().flush_stream())
    assert numpy.array_equal(cfr_model.CfrModel().run(stream, configurations).output, expected)


def test_flush_block_is_zero():
    parameters = make_cases.read_case_parameters(FOLDER / "case.txt")
    data_blocks = int(parameters["data_blocks"])
    assert int(parameters["blocks"]) == data_blocks + 1
    stream = make_cases.read_beats(FOLDER / "input.hex", 0)
    assert not stream[:, :, :, data_blocks * cfr_model.BLOCK:].any()
    assert stream[:, :, :, (data_blocks - 1) * cfr_model.BLOCK:data_blocks * cfr_model.BLOCK].any()
