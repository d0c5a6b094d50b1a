diff -ruN a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py	2026-12-24 17:20:38.300300083 +0000
+++ b/model/cfr_model.py	2026-12-24 17:27:51.231912872 +0000
@@ -42,6 +42,7 @@
     output: numpy.ndarray
     statistics: Statistics
     composite: dict
+    window_clipped: numpy.ndarray = None        # [block, path, pass], samples with p > T² in that window's context
 
 
 # ARITHMETIC
@@ -206,6 +207,7 @@
         output = numpy.zeros_like(stream)
         statistics = Statistics()
         composite = {}
+        window_clipped = numpy.zeros((blocks, PATHS, PASSES), dtype=numpy.int64)
         for path in range(PATHS):
             states = [PassState() for _ in range(PASSES)]
             phase = [0] * BANDS
@@ -221,6 +223,7 @@
                         configuration.threshold[path][pass_index], frequency, phase,
                         configuration.coefficient, counters, traces[pass_index])
                     statistics.clipped[path, pass_index] += clipped
+                    window_clipped[block, path, pass_index] = clipped
                     statistics.limited[path, pass_index] += limited
                     for point in SATURATION_POINTS:
                         statistics.saturated[point][path, pass_index] += counters[point]
@@ -229,4 +232,80 @@
             if trace:
                 for pass_index in range(PASSES):
                     composite[(path, pass_index + 1)] = numpy.concatenate(traces[pass_index], axis=1)
-        return Result(output=output, statistics=statistics, composite=composite)
+        return Result(output=output, statistics=statistics, composite=composite, window_clipped=window_clipped)
+
+
+# CLIP STATISTICS
+
+CONTEXT_CYCLES = 512
+WINDOW_CYCLES = 6 * CONTEXT_CYCLES
+PASS3_CONTEXT = (4, 5)                          # lead path, second path
+INDEX_MASK = 0xFFFF
+NUMBER_LAST = 65535
+
+
+@dataclasses.dataclass(frozen=True)
+class ClipSet:
+    index: int = 0
+    number: int = 0
+    counts: tuple = (0, 0, 0)
+
+    def words(self):
+        """CLIP_REPORT and CLIP_COUNT of passes 1 to 3, as a read returns them."""
+        return (self.number << 16 | self.index, *self.counts)
+
+
+class ClipStatistics:
+    """The sets that each path publishes, frame by frame, with underrun stops and core resets.
+
+    Cycles are those of the frame: window k of a frame whose first beat was accepted in cycle t0 starts
+    in t0 + 3072 (k + 1). depth is CLIP_PUBLISH_DEPTH.
+    """
+
+    def __init__(self, depth):
+        assert 2 <= depth <= CONTEXT_CYCLES
+        self.depth = depth
+        self.number = [0] * PATHS
+        self.changes = [[(-1, ClipSet())] for _ in range(PATHS)]
+
+    def publication_cycle(self, first_accept, window, second):
+        context = PASS3_CONTEXT[1 if second else 0]
+        return first_accept + WINDOW_CYCLES * (window + 1) + CONTEXT_CYCLES * context + CONTEXT_CYCLES - 1 + self.depth
+
+    def frame(self, window_clipped, lead, first_accept, late_window=None, reset_cycle=None):
+        """Publishes the windows of one frame and returns them as (cycle, path, ClipSet), in order.
+
+        window_clipped[k][path][pass] are the model's counts of the frame's block k. A late block k, of
+        either path, stops the frame, and no window from k on is published. A core reset in reset_cycle
+        cuts the frame, and nothing is published from that cycle on.
+        """
+        windows = len(window_clipped) if late_window is None else min(late_window, len(window_clipped))
+        due = []
+        for window in range(windows):
+            for second, path in ((False, lead), (True, 1 - lead)):
+                cycle = self.publication_cycle(first_accept, window, second)
+                if reset_cycle is None or cycle < reset_cycle:
+                    due.append((cycle, path, window))
+
+        published = []
+        for cycle, path, window in sorted(due):
+            self.number[path] = self.number[path] % NUMBER_LAST + 1
+            counts = tuple(int(count) for count in window_clipped[window][path])
+            assert all(0 <= count <= COMPOSITE_BLOCK for count in counts)
+            change = ClipSet(window & INDEX_MASK, self.number[path], counts)
+            self.changes[path].append((cycle, change))
+            published.append((cycle, path, change))
+        return published
+
+    def core_reset(self, cycle):
+        self.number = [0] * PATHS
+        for path in range(PATHS):
+            self.changes[path].append((cycle, ClipSet()))
+
+    def standing(self, path, cycle):
+        """The set that a read sampled in this cycle returns."""
+        current = ClipSet()
+        for changed, value in self.changes[path]:
+            if changed <= cycle:
+                current = value
+        return current
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-24 17:20:38.300458440 +0000
+++ b/model/make_cases.py	2026-12-24 18:54:21.894055272 +0000
@@ -10,6 +10,7 @@
 COMPOSITE_RATE = 491.52e6
 FULL_SCALE = 32767
 HEADER = "// Generated by model/make_cases.py; do not edit."
+ECO_HEADER = "// Generated by model/make_cases.py with eco/clip_statistics_model.patch applied; do not edit."
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
 THRESHOLD_ADDRESS = 0x010
@@ -217,17 +218,17 @@
     return parameters
 
 
-def write_case(name, description, stream, groups, lead):
+def write_case(name, description, stream, groups, lead, header=HEADER):
     blocks = stream.shape[3] // cfr_model.BLOCK
     result = cfr_model.CfrModel().run(stream, configurations_per_block(groups, blocks))
     folder = CASES / name
     folder.mkdir(parents=True, exist_ok=True)
 
-    (folder / "input.hex").write_text("\n".join([HEADER, *beat_words(stream, lead)]) + "\n")
-    (folder / "expect.hex").write_text("\n".join([HEADER, *beat_words(result.output, lead)]) + "\n")
+    (folder / "input.hex").write_text("\n".join([header, *beat_words(stream, lead)]) + "\n")
+    (folder / "expect.hex").write_text("\n".join([header, *beat_words(result.output, lead)]) + "\n")
 
     # A later group writes only the registers that it changes
-    config_lines = [HEADER]
+    config_lines = [header]
     previous = None
     for block, configuration in groups:
         for write in register_writes(configuration):
@@ -251,7 +252,7 @@
             for pass_index in range(cfr_model.PASSES):
                 parameters.append((f"saturated_{point}_path{path}_pass{pass_index + 1}",
                                    statistics.saturated[point][path, pass_index]))
-    (folder / "case.txt").write_text("\n".join([HEADER, *(f"{key}={value}" for key, value in parameters)]) + "\n")
+    (folder / "case.txt").write_text("\n".join([header, *(f"{key}={value}" for key, value in parameters)]) + "\n")
 
     composite_samples = blocks * cfr_model.COMPOSITE_BLOCK
     print(f"{name}: {blocks} blocks, lead path {lead}, configuration from blocks "
@@ -329,14 +330,127 @@
                stream, [(0, configuration)], lead=1)
 
 
+def boundary_stimulus():
+    """Path 0 holds band A at (1023, 0) for a block and then at (1023, 1), against a threshold of 1023.
+
+    With T = 1023, c = (1023, 1) gives p = T² + 1, which is counted although its gain rounds to unity,
+    and c = (1023, 0) gives p = T², which is not. Path 1 carries traffic clipped heavily in every pass.
+    """
+    blocks = 2
+    stream = numpy.zeros((cfr_model.PATHS, cfr_model.BANDS, 2, blocks * cfr_model.BLOCK), dtype=numpy.int64)
+    stream[0, 0, 0] = BOUNDARY_THRESHOLD
+    stream[0, 0, 1, cfr_model.BLOCK:] = 1
+    stream[1] = traffic(numpy.random.default_rng(31), blocks, amplitude=0.9)[1]
+
+    configuration = cfr_model.Configuration()
+    configuration.frequency = [[0, 0], [frequency_word(-47.1e6), frequency_word(66.6e6)]]
+    configuration.coefficient = [channel_coefficients(), channel_coefficients(0.1)]
+    traced = cfr_model.CfrModel().run(stream, [configuration] * blocks, trace=True)
+    composite = traced.composite[(1, 1)]
+    power = sorted(int(real) ** 2 + int(imaginary) ** 2 for real, imaginary in composite.T)
+    heavy = math.isqrt(power[int(0.1 * len(power))])
+
+    # Each pass takes the largest peaks off, so the later passes need lower thresholds to clip as often
+    configuration.threshold = [[BOUNDARY_THRESHOLD] * cfr_model.PASSES, [heavy, heavy * 7 // 10, heavy // 2]]
+    return stream, [(0, configuration)]
+
+
+def symmetric_stimulus():
+    """The basic case as the testbench turns it into equal bands: band B takes band A's samples, offsets
+    and coefficients, and every coefficient takes the Booth digits +2 and -2 in its low positions."""
+    folder = CASES / "basic"
+    lead = int(read_case_parameters(folder / "case.txt")["lead"])
+    stream = read_beats(folder / "input.hex", lead)
+    stream[:, 1] = stream[:, 0]
+
+    writes = [tuple(int(field, 16) for field in line.split()) for line in data_lines(folder / "config.hex")]
+    values = {(block, address): data for block, address, data in writes}
+    changed = []
+    for block, address, data in writes:
+        if FREQUENCY_ADDRESS <= address < FREQUENCY_ADDRESS + 16:
+            data = values[(block, address & ~0x004)]
+        if address >= COEFFICIENT_ADDRESS[1]:
+            data = values[(block, address - 0x040)]
+        if address >= COEFFICIENT_ADDRESS[0]:
+            data = (data & ~0x3E) | 0x18
+        changed.append((block, address, data))
+
+    configuration = cfr_model.Configuration()
+    starts = []
+    for block in sorted({block for block, _, _ in changed}):
+        configuration = copy.deepcopy(configuration)
+        for _, address, data in (write for write in changed if write[0] == block):
+            apply_write(configuration, address, data)
+        starts.append((block, configuration))
+    return stream, starts, lead
+
+
+# CLIP STATISTICS
+
+BOUNDARY_THRESHOLD = 1023
+STATISTICS_CASES = ("basic", "commit", "peak", "fullscale", "lead1", "flush", "clip_boundary")
+PASSTHROUGH_CASES = ("basic", "lead1")
+
+
+def write_clip_statistics(name, window_clipped):
+    """Counts of each window, path and pass, which a frame of the case publishes once per window and path."""
+    folder = CASES / "clip_statistics"
+    folder.mkdir(parents=True, exist_ok=True)
+    lines = [ECO_HEADER, "// window, path, samples with p > T² in passes 1, 2 and 3"]
+    for window, paths in enumerate(window_clipped):
+        for path, counts in enumerate(paths):
+            lines.append(f"{window} {path} " + " ".join(str(int(count)) for count in counts))
+    (folder / f"{name}.txt").write_text("\n".join(lines) + "\n")
+
+
+def case_window_clipped(name, passthrough=False):
+    """Counts of a case's stream with its own configurations, or with the reset configuration throughout."""
+    folder = CASES / name
+    parameters = read_case_parameters(folder / "case.txt")
+    blocks = int(parameters["blocks"])
+    stream = read_beats(folder / "input.hex", int(parameters["lead"]))
+    if passthrough:
+        configurations = [cfr_model.Configuration()] * blocks
+    else:
+        configurations = read_configurations(folder / "config.hex", blocks)
+    return cfr_model.CfrModel().run(stream, configurations).window_clipped
+
+
+def make_clip_boundary():
+    stream, groups = boundary_stimulus()
+    result = write_case("clip_boundary", "path 0 at T = 1023 with c = (1023, 0), then (1023, 1), "
+                        "path 1 clipped heavily in every pass", stream, groups, lead=0, header=ECO_HEADER)
+    assert (result.window_clipped[0, 0] < 32).all()
+    assert (result.window_clipped[1, 0] > 900).all()
+    assert (result.window_clipped[:, 1] > cfr_model.COMPOSITE_BLOCK // 3).all()
+
+
+def make_clip_statistics():
+    for name in STATISTICS_CASES:
+        write_clip_statistics(name, case_window_clipped(name))
+    for name in PASSTHROUGH_CASES:
+        write_clip_statistics(f"{name}_passthrough", case_window_clipped(name, passthrough=True))
+    stream, groups, lead = symmetric_stimulus()
+    blocks = stream.shape[3] // cfr_model.BLOCK
+    result = cfr_model.CfrModel().run(stream, configurations_per_block(groups, blocks))
+    assert numpy.array_equal(result.output[:, 0], result.output[:, 1])
+    write_clip_statistics("symmetric", result.window_clipped)
+    names = [*STATISTICS_CASES, *(f"{name}_passthrough" for name in PASSTHROUGH_CASES), "symmetric"]
+    print(f"clip statistics: {', '.join(names)} in {CASES / 'clip_statistics'}")
+
+
 MAKERS = {"basic": make_basic, "commit": make_commit, "peak": make_peak,
-          "fullscale": make_fullscale, "lead1": make_lead1}
+          "fullscale": make_fullscale, "lead1": make_lead1,
+          "clip_boundary": make_clip_boundary, "clip_statistics": make_clip_statistics}
 
 
 def main():
+    global CASES
     parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases.")
     parser.add_argument("names", nargs="*", metavar="NAME", help=f"cases to write, from {', '.join(MAKERS)}")
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES, help="the tests/cases folder to write into")
     arguments = parser.parse_args()
+    CASES = arguments.cases
     unknown = sorted(set(arguments.names) - set(MAKERS))
     if unknown:
         parser.error(f"unknown case {', '.join(unknown)}")
diff -ruN a/model/test_clip_statistics.py b/model/test_clip_statistics.py
--- a/model/test_clip_statistics.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/test_clip_statistics.py	2026-12-24 18:52:49.915026313 +0000
@@ -0,0 +1,175 @@
+import pathlib
+import sys
+
+import numpy
+import pytest
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+
+import cfr_model  # noqa: E402
+import make_cases  # noqa: E402
+
+DEPTH = 40
+
+
+# The model also runs from a patched copy inside the build folder, so the cases are found by walking
+# up from the file's unresolved path
+def cases_folder():
+    for folder in pathlib.Path(__file__).absolute().parents:
+        if (folder / "tests" / "cases" / "basic" / "case.txt").is_file():
+            return folder / "tests" / "cases"
+    raise AssertionError(f"no tests/cases folder above {pathlib.Path(__file__).absolute()}")
+
+
+def read_clip_statistics(path):
+    counts = {}
+    for line in make_cases.data_lines(path):
+        window, path_number, *passes = (int(field) for field in line.split())
+        counts[(window, path_number)] = tuple(passes)
+    windows = 1 + max(window for window, _ in counts)
+    return numpy.array([[counts[(window, path)] for path in range(cfr_model.PATHS)] for window in range(windows)])
+
+
+def model_counts(name):
+    if name.endswith("_passthrough"):
+        return make_cases.case_window_clipped(name.removesuffix("_passthrough"), passthrough=True)
+    if name == "symmetric":
+        stream, groups, _ = make_cases.symmetric_stimulus()
+        blocks = stream.shape[3] // cfr_model.BLOCK
+        return cfr_model.CfrModel().run(stream, make_cases.configurations_per_block(groups, blocks)).window_clipped
+    return make_cases.case_window_clipped(name)
+
+
+@pytest.fixture(scope="module")
+def cases():
+    folder = cases_folder()
+    previous = make_cases.CASES
+    make_cases.CASES = folder
+    yield folder
+    make_cases.CASES = previous
+
+
+# COUNTING
+
+def test_window_counts_are_the_compare_per_context():
+    stream = make_cases.traffic(numpy.random.default_rng(12), 3, amplitude=0.9)
+    configuration = make_cases.design_configuration(stream, rate=0.06, offsets=make_cases.BASIC_OFFSETS)
+    configuration.threshold[1] = [9000, 0, cfr_model.THRESHOLD_RESET]
+    result = cfr_model.CfrModel().run(stream, [configuration] * 3, trace=True)
+    assert numpy.array_equal(result.window_clipped.sum(axis=0), result.statistics.clipped)
+
+    for path in range(cfr_model.PATHS):
+        for pass_index in range(cfr_model.PASSES):
+            composite = result.composite[(path, pass_index + 1)]
+            threshold = configuration.threshold[path][pass_index]
+            for block in range(3):
+                part = composite[:, block * cfr_model.COMPOSITE_BLOCK:(block + 1) * cfr_model.COMPOSITE_BLOCK]
+                power = [int(real) ** 2 + int(imaginary) ** 2 for real, imaginary in part.T]
+                expected = sum(value > threshold * threshold for value in power)
+                assert result.window_clipped[block, path, pass_index] == expected
+    assert (result.window_clipped[1:, 1, 1] == cfr_model.COMPOSITE_BLOCK).all()
+    assert (result.window_clipped[:, 1, 2] == 0).all()
+    assert (result.window_clipped[:, 0] > 0).all()
+
+
+def test_unity_gain_sample_is_counted():
+    composite = numpy.array([[1023, 1023, 1024], [1, 0, 0]], dtype=numpy.int64)
+    noise, clipped, _ = cfr_model.clip_noise(composite, 1023)
+    assert clipped == 2
+    assert not noise[:, :2].any()
+    assert noise[:, 2].any()
+
+
+def test_boundary_case_counts(cases):
+    window_clipped = model_counts("clip_boundary")
+    assert (window_clipped[0, 0] < 32).all()
+    assert (window_clipped[1, 0] > 900).all()
+    assert (window_clipped[:, 1] > cfr_model.COMPOSITE_BLOCK // 3).all()
+
+
+# PUBLICATION
+
+def test_publication_cycles_and_order():
+    statistics = cfr_model.ClipStatistics(DEPTH)
+    counts = numpy.arange(4 * 2 * 3).reshape(4, 2, 3)
+    published = statistics.frame(counts, lead=1, first_accept=100)
+    assert [(cycle, path) for cycle, path, _ in published][:4] == [
+        (100 + 3072 + 2559 + DEPTH, 1), (100 + 3072 + 3071 + DEPTH, 0),
+        (100 + 6144 + 2559 + DEPTH, 1), (100 + 6144 + 3071 + DEPTH, 0)]
+    for cycle, path, change in published:
+        window = (cycle - 100 - 3072 - DEPTH) // 3072
+        assert change.index == window
+        assert change.number == window + 1
+        assert change.counts == tuple(counts[window][path])
+    assert statistics.standing(0, 100 + 3072 + 3071 + DEPTH - 1).number == 0
+    assert statistics.standing(0, 100 + 3072 + 3071 + DEPTH).words() == (1 << 16, 0, 1, 2)
+
+
+def test_late_blocks_and_restart():
+    statistics = cfr_model.ClipStatistics(DEPTH)
+    counts = numpy.arange(3 * 2 * 3).reshape(3, 2, 3) + 1
+
+    # Lead path late in window 2: the second path's window 1 comes during the stop, after the check
+    published = statistics.frame(counts, lead=0, first_accept=0, late_window=2)
+    assert [(path, change.index) for _, path, change in published] == [(0, 0), (1, 0), (0, 1), (1, 1)]
+    assert published[-1][0] == 3 * 3072 - 1 + DEPTH
+    assert published[-1][0] > 3 * 3072
+
+    # Second path late in window 1 of the next frame: the lead path's pass 1 of window 1 is dropped
+    published = statistics.frame(counts, lead=1, first_accept=20000, late_window=1)
+    assert [(path, change.index, change.number) for _, path, change in published] == [(1, 0, 3), (0, 0, 3)]
+
+    # A frame stopped in window 0 publishes nothing, and the next one counts on
+    assert statistics.frame(counts, lead=0, first_accept=40000, late_window=0) == []
+    published = statistics.frame(counts, lead=0, first_accept=50000)
+    assert [change.number for _, _, change in published] == [4, 4, 5, 5, 6, 6]
+
+
+def test_core_reset_clears_and_numbers_restart():
+    statistics = cfr_model.ClipStatistics(DEPTH)
+    counts = numpy.ones((3, 2, 3), dtype=numpy.int64)
+    reset = 3072 + 3072 + 2559 + DEPTH + 100
+    published = statistics.frame(counts, lead=0, first_accept=0, reset_cycle=reset)
+    assert [(path, change.index) for _, path, change in published] == [(0, 0), (1, 0), (0, 1)]
+    statistics.core_reset(reset)
+    assert statistics.standing(0, reset - 1).number == 1 + 1
+    assert statistics.standing(0, reset).words() == (0, 0, 0, 0)
+    assert statistics.standing(1, reset).words() == (0, 0, 0, 0)
+    published = statistics.frame(counts, lead=1, first_accept=reset + 10, late_window=1)
+    assert [(path, change.number) for _, path, change in published] == [(1, 1), (0, 1)]
+
+
+def test_number_wraps_to_one_and_index_to_zero():
+    statistics = cfr_model.ClipStatistics(DEPTH)
+    statistics.number = [cfr_model.NUMBER_LAST - 1, 0]
+    counts = numpy.zeros((3, 2, 3), dtype=numpy.int64)
+    published = statistics.frame(counts, lead=0, first_accept=0)
+    assert [change.number for _, path, change in published if path == 0] == [cfr_model.NUMBER_LAST, 1, 2]
+    assert cfr_model.ClipSet(65536 & cfr_model.INDEX_MASK, 1).words()[0] == 1 << 16
+
+
+def test_depth_outside_bounds_is_refused():
+    for depth in (1, 513):
+        with pytest.raises(AssertionError):
+            cfr_model.ClipStatistics(depth)
+
+
+# COMMITTED COUNTS
+
+@pytest.mark.parametrize("name", (*make_cases.STATISTICS_CASES, "symmetric",
+                                  *(f"{case}_passthrough" for case in make_cases.PASSTHROUGH_CASES)))
+def test_committed_counts_match_model(cases, name):
+    committed = read_clip_statistics(cases / "clip_statistics" / f"{name}.txt")
+    assert numpy.array_equal(committed, model_counts(name))
+
+
+def test_count_comparison_detects_one_count_off(cases, tmp_path):
+    lines = (cases / "clip_statistics" / "basic.txt").read_text().splitlines()
+    for number, line in enumerate(lines):
+        if not line.startswith("//"):
+            fields = line.split()
+            fields[3] = str(int(fields[3]) + 1)
+            lines[number] = " ".join(fields)
+            break
+    (tmp_path / "basic.txt").write_text("\n".join(lines) + "\n")
+    assert not numpy.array_equal(read_clip_statistics(tmp_path / "basic.txt"), model_counts("basic"))
