import dataclasses

import numpy

from gen_tables import interpolator_taps, inverse_root_table, sine_table

PATHS = 2
BANDS = 2
PASSES = 3
BLOCK = 256
COMPOSITE_BLOCK = 4 * BLOCK
PASS_DELAY = 7
FILTER_HISTORY = 30
PHASE_MASK = 0xFFFFFFFF
THRESHOLD_RESET = 0x3FFFF
GAIN_LIMIT = 65536

INTERPOLATOR = numpy.array(interpolator_taps(), dtype=numpy.int64)
SINE = numpy.array(sine_table(), dtype=numpy.int64)
INVERSE_ROOT = numpy.array([inverse_root_table().get(index, 0) for index in range(256)], dtype=numpy.int64)

SATURATION_POINTS = ("interpolator", "shift_up", "shift_down", "channel_filter", "subtraction")


@dataclasses.dataclass
class Configuration:
    threshold: list = dataclasses.field(default_factory=lambda: [[THRESHOLD_RESET] * PASSES for _ in range(PATHS)])
    frequency: list = dataclasses.field(default_factory=lambda: [[0] * BANDS for _ in range(PATHS)])
    coefficient: list = dataclasses.field(default_factory=lambda: [[0] * 16 for _ in range(BANDS)])


@dataclasses.dataclass
class Statistics:
    clipped: numpy.ndarray = dataclasses.field(default_factory=lambda: numpy.zeros((PATHS, PASSES), dtype=numpy.int64))
    limited: numpy.ndarray = dataclasses.field(default_factory=lambda: numpy.zeros((PATHS, PASSES), dtype=numpy.int64))
    saturated: dict = dataclasses.field(
        default_factory=lambda: {point: numpy.zeros((PATHS, PASSES), dtype=numpy.int64) for point in SATURATION_POINTS})


@dataclasses.dataclass
class Result:
    output: numpy.ndarray
    statistics: Statistics
    composite: dict
    window_clipped: numpy.ndarray = None        # [block, path, pass], samples with p > T² in that window's context


# ARITHMETIC

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width, counter):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    counter += int(numpy.count_nonzero((value < low) | (value > high)))
    return numpy.clip(value, low, high), counter


def bit_length(value):
    powers = numpy.left_shift(numpy.int64(1), numpy.arange(40, dtype=numpy.int64))
    return numpy.sum(value[:, None] >= powers[None, :], axis=1).astype(numpy.int64)


def sine_cosine(theta):
    index = theta >> 22
    quadrant = index >> 8
    offset = index & 255
    low = SINE[offset]
    high = SINE[256 - offset]
    choices = [quadrant == 0, quadrant == 1, quadrant == 2]
    sine = numpy.select(choices, [low, high, -low], -high)
    cosine = numpy.select(choices, [high, -low, -high], low)
    return sine, cosine


def channel_taps(coefficient):
    half = list(coefficient)
    return numpy.array(half + half[14::-1], dtype=numpy.int64)


# CLIPPER

def clip_noise(composite, threshold):
    real, imaginary = composite
    power = real * real + imaginary * imaginary
    clipped = power > threshold * threshold
    noise = numpy.zeros_like(composite)
    if not clipped.any():
        return noise, 0, 0

    power = power[clipped]
    length = bit_length(power)
    exponent = length + (length & 1)
    index = numpy.where(exponent >= 8,
                        power >> numpy.maximum(exponent - 8, 0),
                        power << numpy.maximum(8 - exponent, 0))
    shift = exponent // 2 - 2
    product = threshold * INVERSE_ROOT[index]
    rounded = (product + (numpy.left_shift(1, numpy.maximum(shift - 1, 0)) * (shift > 0))) >> numpy.maximum(shift, 0)
    limited = (shift >= 0) & (rounded > GAIN_LIMIT)
    gain = numpy.where(shift < 0, 0, numpy.minimum(rounded, GAIN_LIMIT))

    for component in range(2):
        value = composite[component][clipped]
        kept = round_shift(value * gain, 16)
        noise[component][clipped] = value - kept
    return noise, int(numpy.count_nonzero(clipped)), int(numpy.count_nonzero(limited))


# ONE PASS OF ONE BLOCK

class PassState:
    def __init__(self):
        self.input_history = numpy.zeros((BANDS, 2, PASS_DELAY), dtype=numpy.int64)
        self.noise_history = numpy.zeros((BANDS, 2, FILTER_HISTORY), dtype=numpy.int64)


class CfrModel:
    """Streaming three-pass crest factor reduction in integer arithmetic, the reference for the RTL.

    decimation_phase selects the composite index M (mod 4) at which the channel filter output is kept.
    The design uses 2; the tests set 0 to show that their checks detect a misaligned decimator.
    """

    def __init__(self, decimation_phase=2):
        self.decimation_phase = decimation_phase

    def run_pass(self, state, samples, pass_number, threshold, frequency, phase, coefficient, counters, trace):
        extended = numpy.concatenate([state.input_history, samples], axis=2)

        # INTERPOLATOR
        interpolated = numpy.zeros((BANDS, 2, COMPOSITE_BLOCK), dtype=numpy.int64)
        for branch in range(4):
            count = 8 if branch < 3 else 7
            total = numpy.zeros((BANDS, 2, BLOCK), dtype=numpy.int64)
            for k in range(count):
                total += INTERPOLATOR[branch + 4 * k] * extended[:, :, PASS_DELAY - k:PASS_DELAY - k + BLOCK]
            interpolated[:, :, branch::4], counters["interpolator"] = saturate(
                round_shift(total, 15), 18, counters["interpolator"])

        # NCO
        index = numpy.arange(COMPOSITE_BLOCK, dtype=numpy.int64) - 28 * (pass_number - 1)
        rotations = []
        for band in range(BANDS):
            theta = (phase[band] + index * frequency[band]) & PHASE_MASK
            rotations.append(sine_cosine(theta))

        # SHIFT UP AND COMPOSITE
        composite = numpy.zeros((2, COMPOSITE_BLOCK), dtype=numpy.int64)
        for band in range(BANDS):
            sine, cosine = rotations[band]
            real, imaginary = interpolated[band]
            shifted_real, counters["shift_up"] = saturate(
                round_shift(real * cosine - imaginary * sine, 15), 18, counters["shift_up"])
            shifted_imaginary, counters["shift_up"] = saturate(
                round_shift(imaginary * cosine + real * sine, 15), 18, counters["shift_up"])
            composite[0] += shifted_real
            composite[1] += shifted_imaginary
        if trace is not None:
            trace.append(composite.copy())

        # CLIPPER
        noise, clipped, limited = clip_noise(composite, threshold)

        # SEPARATOR
        filtered = numpy.zeros((BANDS, 2, BLOCK), dtype=numpy.int64)
        noise_extended = numpy.zeros((BANDS, 2, FILTER_HISTORY + COMPOSITE_BLOCK), dtype=numpy.int64)
        for band in range(BANDS):
            sine, cosine = rotations[band]
            down_real, counters["shift_down"] = saturate(
                round_shift(noise[0] * cosine + noise[1] * sine, 15), 18, counters["shift_down"])
            down_imaginary, counters["shift_down"] = saturate(
                round_shift(noise[1] * cosine - noise[0] * sine, 15), 18, counters["shift_down"])
            noise_extended[band, :, :FILTER_HISTORY] = state.noise_history[band]
            noise_extended[band, 0, FILTER_HISTORY:] = down_real
            noise_extended[band, 1, FILTER_HISTORY:] = down_imaginary

            taps = channel_taps(coefficient[band])
            total = numpy.zeros((2, BLOCK), dtype=numpy.int64)
            for t in range(31):
                start = FILTER_HISTORY + self.decimation_phase - t
                total += taps[t] * noise_extended[band, :, start:start + COMPOSITE_BLOCK:4]
            filtered[band], counters["channel_filter"] = saturate(
                round_shift(total, 15), 18, counters["channel_filter"])

        # SUBTRACTOR
        output, counters["subtraction"] = saturate(
            extended[:, :, :BLOCK] - filtered, 16, counters["subtraction"])

        state.input_history = extended[:, :, -PASS_DELAY:].copy()
        state.noise_history = noise_extended[:, :, -FILTER_HISTORY:].copy()
        return output, clipped, limited

    def run(self, stream, configurations, trace=False):
        """Process stream[path, band, component, sample] (I = component 0) block by block.

        configurations[k] is the configuration in force for block k. The result's output has the input's
        shape, and output sample i is input sample i - 21 after three passes.
        """
        stream = numpy.asarray(stream, dtype=numpy.int64)
        blocks = stream.shape[3] // BLOCK
        assert stream.shape == (PATHS, BANDS, 2, blocks * BLOCK)
        assert len(configurations) >= blocks

        output = numpy.zeros_like(stream)
        statistics = Statistics()
        composite = {}
        window_clipped = numpy.zeros((blocks, PATHS, PASSES), dtype=numpy.int64)
        for path in range(PATHS):
            states = [PassState() for _ in range(PASSES)]
            phase = [0] * BANDS
            traces = [[] for _ in range(PASSES)] if trace else [None] * PASSES
            for block in range(blocks):
                configuration = configurations[block]
                frequency = [configuration.frequency[path][band] & PHASE_MASK for band in range(BANDS)]
                samples = stream[path, :, :, block * BLOCK:(block + 1) * BLOCK]
                for pass_index in range(PASSES):
                    counters = {point: 0 for point in SATURATION_POINTS}
                    samples, clipped, limited = self.run_pass(
                        states[pass_index], samples, pass_index + 1,
                        configuration.threshold[path][pass_index], frequency, phase,
                        configuration.coefficient, counters, traces[pass_index])
                    statistics.clipped[path, pass_index] += clipped
                    window_clipped[block, path, pass_index] = clipped
                    statistics.limited[path, pass_index] += limited
                    for point in SATURATION_POINTS:
                        statistics.saturated[point][path, pass_index] += counters[point]
                output[path, :, :, block * BLOCK:(block + 1) * BLOCK] = samples
                phase = [(phase[band] + COMPOSITE_BLOCK * frequency[band]) & PHASE_MASK for band in range(BANDS)]
            if trace:
                for pass_index in range(PASSES):
                    composite[(path, pass_index + 1)] = numpy.concatenate(traces[pass_index], axis=1)
        return Result(output=output, statistics=statistics, composite=composite, window_clipped=window_clipped)


# CLIP STATISTICS

CONTEXT_CYCLES = 512
WINDOW_CYCLES = 6 * CONTEXT_CYCLES
PASS3_CONTEXT = (4, 5)                          # lead path, second path
INDEX_MASK = 0xFFFF
NUMBER_LAST = 65535


@dataclasses.dataclass(frozen=True)
class ClipSet:
    index: int = 0
    number: int = 0
    counts: tuple = (0, 0, 0)

    def words(self):
        """CLIP_REPORT and CLIP_COUNT of passes 1 to 3, as a read returns them."""
        return (self.number << 16 | self.index, *self.counts)


class ClipStatistics:
    """The sets that each path publishes, frame by frame, with underrun stops and core resets.

    Cycles are those of the frame: window k of a frame whose first beat was accepted in cycle t0 starts
    in t0 + 3072 (k + 1). depth is CLIP_PUBLISH_DEPTH.
    """

    def __init__(self, depth):
        assert 2 <= depth <= CONTEXT_CYCLES
        self.depth = depth
        self.number = [0] * PATHS
        self.changes = [[(-1, ClipSet())] for _ in range(PATHS)]

    def publication_cycle(self, first_accept, window, second):
        context = PASS3_CONTEXT[1 if second else 0]
        return first_accept + WINDOW_CYCLES * (window + 1) + CONTEXT_CYCLES * context + CONTEXT_CYCLES - 1 + self.depth

    def frame(self, window_clipped, lead, first_accept, late_window=None, reset_cycle=None):
        """Publishes the windows of one frame and returns them as (cycle, path, ClipSet), in order.

        window_clipped[k][path][pass] are the model's counts of the frame's block k. A late block k, of
        either path, stops the frame, and no window from k on is published. A core reset in reset_cycle
        cuts the frame, and nothing is published from that cycle on.
        """
        windows = len(window_clipped) if late_window is None else min(late_window, len(window_clipped))
        due = []
        for window in range(windows):
            for second, path in ((False, lead), (True, 1 - lead)):
                cycle = self.publication_cycle(first_accept, window, second)
                if reset_cycle is None or cycle < reset_cycle:
                    due.append((cycle, path, window))

        published = []
        for cycle, path, window in sorted(due):
            self.number[path] = self.number[path] % NUMBER_LAST + 1
            counts = tuple(int(count) for count in window_clipped[window][path])
            assert all(0 <= count <= COMPOSITE_BLOCK for count in counts)
            change = ClipSet(window & INDEX_MASK, self.number[path], counts)
            self.changes[path].append((cycle, change))
            published.append((cycle, path, change))
        return published

    def core_reset(self, cycle):
        self.number = [0] * PATHS
        for path in range(PATHS):
            self.changes[path].append((cycle, ClipSet()))

    def standing(self, path, cycle):
        """The set that a read sampled in this cycle returns."""
        current = ClipSet()
        for changed, value in self.changes[path]:
            if changed <= cycle:
                current = value
        return current
