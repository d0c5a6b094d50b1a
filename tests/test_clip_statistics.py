import pathlib
import sys

import numpy
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfr_model  # noqa: E402
import make_cases  # noqa: E402

DEPTH = 40


def read_clip_statistics(path):
    counts = {}
    for line in make_cases.data_lines(path):
        window, path_number, *passes = (int(field) for field in line.split())
        counts[(window, path_number)] = tuple(passes)
    windows = 1 + max(window for window, _ in counts)
    return numpy.array([[counts[(window, path)] for path in range(cfr_model.PATHS)] for window in range(windows)])


def model_counts(name):
    if name.endswith("_passthrough"):
        return make_cases.case_window_clipped(name.removesuffix("_passthrough"), passthrough=True)
    if name == "symmetric":
        stream, groups, _ = make_cases.symmetric_stimulus()
        blocks = stream.shape[3] // cfr_model.BLOCK
        return cfr_model.CfrModel().run(stream, make_cases.configurations_per_block(groups, blocks)).window_clipped
    return make_cases.case_window_clipped(name)


@pytest.fixture(scope="module")
def cases():
    folder = ROOT / "tests" / "cases"
    previous = make_cases.CASES
    make_cases.CASES = folder
    yield folder
    make_cases.CASES = previous


# COUNTING

def test_window_counts_are_the_compare_per_context():
    stream = make_cases.traffic(numpy.random.default_rng(12), 3, amplitude=0.9)
    configuration = make_cases.design_configuration(stream, rate=0.06, offsets=make_cases.BASIC_OFFSETS)
    configuration.threshold[1] = [9000, 0, cfr_model.THRESHOLD_RESET]
    result = cfr_model.CfrModel().run(stream, [configuration] * 3, trace=True)
    assert numpy.array_equal(result.window_clipped.sum(axis=0), result.statistics.clipped)

    for path in range(cfr_model.PATHS):
        for pass_index in range(cfr_model.PASSES):
            composite = result.composite[(path, pass_index + 1)]
            threshold = configuration.threshold[path][pass_index]
            for block in range(3):
                part = composite[:, block * cfr_model.COMPOSITE_BLOCK:(block + 1) * cfr_model.COMPOSITE_BLOCK]
                power = [int(real) ** 2 + int(imaginary) ** 2 for real, imaginary in part.T]
                expected = sum(value > threshold * threshold for value in power)
                assert result.window_clipped[block, path, pass_index] == expected
    assert (result.window_clipped[1:, 1, 1] == cfr_model.COMPOSITE_BLOCK).all()
    assert (result.window_clipped[:, 1, 2] == 0).all()
    assert (result.window_clipped[:, 0] > 0).all()


def test_unity_gain_sample_is_counted():
    composite = numpy.array([[1023, 1023, 1024], [1, 0, 0]], dtype=numpy.int64)
    noise, clipped, _ = cfr_model.clip_noise(composite, 1023)
    assert clipped == 2
    assert not noise[:, :2].any()
    assert noise[:, 2].any()


def test_boundary_case_counts(cases):
    window_clipped = model_counts("clip_boundary")
    assert (window_clipped[0, 0] < 32).all()
    assert (window_clipped[1, 0] > 900).all()
    assert (window_clipped[:, 1] > cfr_model.COMPOSITE_BLOCK // 3).all()


# PUBLICATION

def test_publication_cycles_and_order():
    statistics = cfr_model.ClipStatistics(DEPTH)
    counts = numpy.arange(4 * 2 * 3).reshape(4, 2, 3)
    published = statistics.frame(counts, lead=1, first_accept=100)
    assert [(cycle, path) for cycle, path, _ in published][:4] == [
        (100 + 3072 + 2559 + DEPTH, 1), (100 + 3072 + 3071 + DEPTH, 0),
        (100 + 6144 + 2559 + DEPTH, 1), (100 + 6144 + 3071 + DEPTH, 0)]
    for cycle, path, change in published:
        window = (cycle - 100 - 3072 - DEPTH) // 3072
        assert change.index == window
        assert change.number == window + 1
        assert change.counts == tuple(counts[window][path])
    assert statistics.standing(0, 100 + 3072 + 3071 + DEPTH - 1).number == 0
    assert statistics.standing(0, 100 + 3072 + 3071 + DEPTH).words() == (1 << 16, 0, 1, 2)


def test_late_blocks_and_restart():
    statistics = cfr_model.ClipStatistics(DEPTH)
    counts = numpy.arange(3 * 2 * 3).reshape(3, 2, 3) + 1

    # Lead path late in window 2: the second path's window 1 comes during the stop, after the check
    published = statistics.frame(counts, lead=0, first_accept=0, late_window=2)
    assert [(path, change.index) for _, path, change in published] == [(0, 0), (1, 0), (0, 1), (1, 1)]
    assert published[-1][0] == 3 * 3072 - 1 + DEPTH
    assert published[-1][0] > 3 * 3072

    # Second path late in window 1 of the next frame: the lead path's pass 1 of window 1 is dropped
    published = statistics.frame(counts, lead=1, first_accept=20000, late_window=1)
    assert [(path, change.index, change.number) for _, path, change in published] == [(1, 0, 3), (0, 0, 3)]

    # A frame stopped in window 0 publishes nothing, and the next one counts on
    assert statistics.frame(counts, lead=0, first_accept=40000, late_window=0) == []
    published = statistics.frame(counts, lead=0, first_accept=50000)
    assert [change.number for _, _, change in published] == [4, 4, 5, 5, 6, 6]


def test_core_reset_clears_and_numbers_restart():
    statistics = cfr_model.ClipStatistics(DEPTH)
    counts = numpy.ones((3, 2, 3), dtype=numpy.int64)
    reset = 3072 + 3072 + 2559 + DEPTH + 100
    published = statistics.frame(counts, lead=0, first_accept=0, reset_cycle=reset)
    assert [(path, change.index) for _, path, change in published] == [(0, 0), (1, 0), (0, 1)]
    statistics.core_reset(reset)
    assert statistics.standing(0, reset - 1).number == 1 + 1
    assert statistics.standing(0, reset).words() == (0, 0, 0, 0)
    assert statistics.standing(1, reset).words() == (0, 0, 0, 0)
    published = statistics.frame(counts, lead=1, first_accept=reset + 10, late_window=1)
    assert [(path, change.number) for _, path, change in published] == [(1, 1), (0, 1)]


def test_number_wraps_to_one_and_index_to_zero():
    statistics = cfr_model.ClipStatistics(DEPTH)
    statistics.number = [cfr_model.NUMBER_LAST - 1, 0]
    counts = numpy.zeros((3, 2, 3), dtype=numpy.int64)
    published = statistics.frame(counts, lead=0, first_accept=0)
    assert [change.number for _, path, change in published if path == 0] == [cfr_model.NUMBER_LAST, 1, 2]
    assert cfr_model.ClipSet(65536 & cfr_model.INDEX_MASK, 1).words()[0] == 1 << 16


def test_depth_outside_bounds_is_refused():
    for depth in (1, 513):
        with pytest.raises(AssertionError):
            cfr_model.ClipStatistics(depth)


# COMMITTED COUNTS

@pytest.mark.parametrize("name", (*make_cases.STATISTICS_CASES, "symmetric",
                                  *(f"{case}_passthrough" for case in make_cases.PASSTHROUGH_CASES)))
def test_committed_counts_match_model(cases, name):
    committed = read_clip_statistics(cases / "clip_statistics" / f"{name}.txt")
    assert numpy.array_equal(committed, model_counts(name))


def test_count_comparison_detects_one_count_off(cases, tmp_path):
    lines = (cases / "clip_statistics" / "basic.txt").read_text().splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("//"):
            fields = line.split()
            fields[3] = str(int(fields[3]) + 1)
            lines[number] = " ".join(fields)
            break
    (tmp_path / "basic.txt").write_text("\n".join(lines) + "\n")
    assert not numpy.array_equal(read_clip_statistics(tmp_path / "basic.txt"), model_counts("basic"))
