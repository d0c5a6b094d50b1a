import copy
import fractions
import pathlib
import sys

import numpy
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfr_model  # noqa: E402
import gen_tables  # noqa: E402
import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("basic", "commit", "peak", "fullscale", "lead1")


# REFERENCE

def reference_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def reference_saturate(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def full_wave():
    quarter = gen_tables.sine_table()
    sine = []
    for i in range(1024):
        if i <= 256:
            sine.append(quarter[i])
        elif i <= 512:
            sine.append(quarter[512 - i])
        elif i <= 768:
            sine.append(-quarter[i - 512])
        else:
            sine.append(-quarter[1024 - i])
    return sine


SINE_WAVE = full_wave()
ROOT_TABLE = gen_tables.inverse_root_table()
INTERPOLATOR = gen_tables.interpolator_taps()


def reference_gain(power, threshold):
    exponent = 2
    while power >= (1 << exponent):
        exponent += 2
    index = (power << 8) >> exponent
    shift = exponent // 2 - 2
    if shift < 0:
        return 0
    product = threshold * ROOT_TABLE[index]
    if shift > 0:
        product = reference_round(product, shift)
    return min(product, 65536)


def reference_pass(stream, pass_number, path, configurations):
    """One pass as a plain stream: zero-stuffed full-length filters, one sample at a time."""
    length = len(stream[0])
    composite_length = 4 * length
    phases = [[0, 0]]
    for configuration in configurations:
        phases.append([(phases[-1][band] + 1024 * configuration.frequency[path][band]) % (1 << 32) for band in range(2)])

    def rotation(band, position):
        block = position // 1024
        configuration = configurations[block]
        theta = phases[block][band] + (position - 1024 * block - 28 * (pass_number - 1)) * configuration.frequency[path][band]
        index = (theta % (1 << 32)) >> 22
        return SINE_WAVE[index], SINE_WAVE[(index + 256) % 1024]

    def stuffed(band, component, position):
        if position < 0 or position % 4:
            return 0
        return stream[band][position // 4][component]

    noise_down = [[], []]
    for position in range(composite_length):
        total_real = 0
        total_imaginary = 0
        rotations = []
        for band in range(2):
            real = reference_saturate(reference_round(
                sum(INTERPOLATOR[t] * stuffed(band, 0, position - t) for t in range(31)), 15), 18)
            imaginary = reference_saturate(reference_round(
                sum(INTERPOLATOR[t] * stuffed(band, 1, position - t) for t in range(31)), 15), 18)
            sine, cosine = rotation(band, position)
            rotations.append((sine, cosine))
            total_real += reference_saturate(reference_round(real * cosine - imaginary * sine, 15), 18)
            total_imaginary += reference_saturate(reference_round(imaginary * cosine + real * sine, 15), 18)

        threshold = configurations[position // 1024].threshold[path][pass_number - 1]
        power = total_real ** 2 + total_imaginary ** 2
        noise_real = 0
        noise_imaginary = 0
        if power > threshold ** 2:
            gain = reference_gain(power, threshold)
            noise_real = total_real - reference_round(total_real * gain, 16)
            noise_imaginary = total_imaginary - reference_round(total_imaginary * gain, 16)

        for band in range(2):
            sine, cosine = rotations[band]
            noise_down[band].append((
                reference_saturate(reference_round(noise_real * cosine + noise_imaginary * sine, 15), 18),
                reference_saturate(reference_round(noise_imaginary * cosine - noise_real * sine, 15), 18)))

    result = [[], []]
    for band in range(2):
        for sample in range(length):
            position = 4 * sample + 2
            half = configurations[position // 1024].coefficient[band]
            taps = half + half[14::-1]
            filtered = []
            for component in range(2):
                total = sum(taps[t] * noise_down[band][position - t][component]
                            for t in range(31) if position - t >= 0)
                filtered.append(reference_saturate(reference_round(total, 15), 18))
            delayed = stream[band][sample - 7] if sample >= 7 else (0, 0)
            result[band].append(tuple(reference_saturate(delayed[component] - filtered[component], 16)
                                      for component in range(2)))
    return result


def reference_run(stream, configurations):
    output = numpy.zeros_like(stream)
    for path in range(2):
        samples = [[(int(stream[path, band, 0, i]), int(stream[path, band, 1, i])) for i in range(stream.shape[3])]
                   for band in range(2)]
        for pass_number in (1, 2, 3):
            samples = reference_pass(samples, pass_number, path, configurations)
        for band in range(2):
            for i, (real, imaginary) in enumerate(samples[band]):
                output[path, band, 0, i] = real
                output[path, band, 1, i] = imaginary
    return output


# STIMULUS

def reference_stimulus():
    stream = make_cases.traffic(numpy.random.default_rng(11), 3, amplitude=0.9)
    first = make_cases.design_configuration(stream[:, :, :, :256], rate=0.05,
                                            offsets=((-61.3e6, 57.9e6), (-47.1e6, 66.6e6)))
    second = make_cases.design_configuration(stream[:, :, :, 256:], rate=0.08,
                                             offsets=((-52.7e6, 49.3e6), (-70.2e6, 38.5e6)), cutoff=0.09)
    return stream, [first, second, second]


@pytest.fixture(scope="module")
def reference_case():
    stream, configurations = reference_stimulus()
    return stream, configurations, reference_run(stream, configurations)


# TESTS

def test_model_matches_reference(reference_case):
    stream, configurations, expected = reference_case
    result = cfr_model.CfrModel().run(stream, configurations)
    assert result.statistics.clipped[:, 0].min() > 0
    assert numpy.array_equal(result.output, expected)


def test_model_matches_reference_at_full_scale():
    stream, groups = make_cases.fullscale_stimulus()
    stream = stream[:, :, :, :2 * 256]
    configurations = make_cases.configurations_per_block(groups, 2)
    result = cfr_model.CfrModel().run(stream, configurations)
    assert result.statistics.saturated["subtraction"].sum() > 0
    assert numpy.array_equal(result.output, reference_run(stream, configurations))


def test_clipper_matches_reference():
    rng = numpy.random.default_rng(9)
    branches = set()
    for threshold in (0, 1, 2, 3, 7, 100, 12000, 36661, 100000, 262143):
        magnitude = max(threshold, 4)
        near = numpy.arange(8)
        real = numpy.concatenate([rng.integers(-2 * magnitude, 2 * magnitude + 1, size=400), threshold + near])
        imaginary = numpy.concatenate([rng.integers(-2 * magnitude, 2 * magnitude + 1, size=400), near[::-1]])
        composite = numpy.array([numpy.clip(real, -(1 << 18), (1 << 18) - 1),
                                 numpy.clip(imaginary, -(1 << 18), (1 << 18) - 1)], dtype=numpy.int64)
        noise, clipped, _ = cfr_model.clip_noise(composite, threshold)
        expected_clipped = 0
        for sample in range(composite.shape[1]):
            values = [int(composite[0, sample]), int(composite[1, sample])]
            power = values[0] ** 2 + values[1] ** 2
            expected = [0, 0]
            if power > threshold ** 2:
                expected_clipped += 1
                gain = reference_gain(power, threshold)
                expected = [value - reference_round(value * gain, 16) for value in values]
                exponent = (power.bit_length() + 1) // 2 * 2
                branches.add("small" if exponent < 8 else "large")
                branches.add("limited" if gain == 65536 else "scaled")
            assert [int(noise[0, sample]), int(noise[1, sample])] == expected
        assert clipped == expected_clipped
    assert branches == {"small", "large", "limited", "scaled"}


def test_misaligned_decimator_fails_reference(reference_case):
    stream, configurations, expected = reference_case
    faulty = cfr_model.CfrModel(decimation_phase=0).run(stream, configurations)
    assert not numpy.array_equal(faulty.output, expected)


def peak_noise_centroids(model):
    """Energy-weighted centre, relative to each peak, of the noise that pass 1 takes out of band A."""
    stream, configurations, peaks = make_cases.peak_stimulus()
    configuration = copy.deepcopy(configurations[0])
    for path in range(2):
        configuration.threshold[path][1:] = [cfr_model.THRESHOLD_RESET] * 2
    result = model.run(stream, [configuration] * len(configurations))
    assert result.statistics.clipped[0, 0] > 0
    assert result.statistics.clipped[:, 1:].sum() == 0

    centres = []
    for path, band, sample in peaks:
        delay = 3 * cfr_model.PASS_DELAY
        removed = stream[path, band, :, :-delay] - result.output[path, band, :, delay:]
        energy = removed[0] ** 2 + removed[1] ** 2
        offsets = numpy.arange(energy.size) - sample
        near = numpy.abs(offsets) <= 12
        assert energy[~near & (numpy.abs(offsets) < 200)].max() * 100 < energy[near].max()
        weight = sum(int(value) for value in energy[near])
        moment = sum(int(offset) * int(value) for offset, value in zip(offsets[near], energy[near]))
        centres.append((fractions.Fraction(moment, weight), int(offsets[near][numpy.argmax(energy[near])])))
    return centres


def test_peak_noise_is_centred():
    for centre, strongest in peak_noise_centroids(cfr_model.CfrModel()):
        assert strongest == 0
        assert abs(centre) < fractions.Fraction(1, 20)


def test_peak_centring_detects_misaligned_decimator():
    for centre, _ in peak_noise_centroids(cfr_model.CfrModel(decimation_phase=0)):
        assert abs(centre) > fractions.Fraction(1, 4)


def test_pass_composites_align_without_clipping():
    stream = make_cases.traffic(numpy.random.default_rng(5), 4, amplitude=0.5)
    configuration = cfr_model.Configuration()
    configuration.frequency = [[make_cases.frequency_word(-61.3e6), make_cases.frequency_word(57.9e6)],
                               [make_cases.frequency_word(-33.3e6), make_cases.frequency_word(71.1e6)]]
    result = cfr_model.CfrModel().run(stream, [configuration] * 4, trace=True)
    assert result.statistics.clipped.sum() == 0

    for path in range(2):
        first = result.composite[(path, 1)]
        for pass_number, delay in ((2, 28), (3, 56)):
            later = result.composite[(path, pass_number)]
            assert not later[:, :delay].any()
            assert numpy.array_equal(later[:, delay:], first[:, :-delay])


def test_outputs_are_causal_across_blocks():
    configuration = make_cases.design_configuration(
        make_cases.traffic(numpy.random.default_rng(3), 1, amplitude=0.9), rate=0.05,
        offsets=((-61.3e6, 57.9e6), (-47.1e6, 66.6e6)))
    stream = make_cases.traffic(numpy.random.default_rng(3), 6, amplitude=0.9)
    changed = stream.copy()
    changed[:, :, :, 3 * 256:] = make_cases.traffic(numpy.random.default_rng(4), 3, amplitude=0.9)

    model = cfr_model.CfrModel()
    first = model.run(stream, [configuration] * 6).output
    second = model.run(changed, [configuration] * 6).output
    assert numpy.array_equal(first[:, :, :, :3 * 256], second[:, :, :, :3 * 256])
    assert not numpy.array_equal(first[:, :, :, 3 * 256:], second[:, :, :, 3 * 256:])


@pytest.mark.parametrize("offsets, independent", [
    ((122.88e6, -122.88e6), True),
    ((-61.3e6, 57.9e6), False),
])
def test_block_boundaries_do_not_matter(offsets, independent):
    # Only with offsets at a multiple of a quarter of the composite rate does a shift by any whole number of
    # samples leave every NCO phase unchanged, so only then must a delayed stream give a delayed output.
    blocks = 5
    delay = 100
    stream = make_cases.traffic(numpy.random.default_rng(8), blocks, amplitude=0.9)
    configuration = make_cases.design_configuration(stream, rate=0.05, offsets=(offsets, offsets))
    delayed = numpy.zeros_like(stream)
    delayed[:, :, :, delay:] = stream[:, :, :, :-delay]

    model = cfr_model.CfrModel()
    direct = model.run(stream, [configuration] * blocks)
    shifted = model.run(delayed, [configuration] * blocks)
    assert direct.statistics.clipped[:, 0].min() > 0
    same = numpy.array_equal(shifted.output[:, :, :, delay:], direct.output[:, :, :, :-delay])
    assert same == independent


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_vectors_match_model(name):
    folder = CASES / name
    parameters = make_cases.read_case_parameters(folder / "case.txt")
    lead = int(parameters["lead"])
    blocks = int(parameters["blocks"])
    stream = make_cases.read_beats(folder / "input.hex", lead)
    configurations = make_cases.read_configurations(folder / "config.hex", blocks)
    expected = make_cases.read_beats(folder / "expect.hex", lead)
    assert stream.shape[3] == blocks * 256
    result = cfr_model.CfrModel().run(stream, configurations)
    assert numpy.array_equal(result.output, expected)
    for path in range(2):
        for pass_index in range(3):
            assert int(parameters[f"clipped_path{path}_pass{pass_index + 1}"]) == result.statistics.clipped[path, pass_index]
