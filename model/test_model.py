import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# red_model comes first because it sets the numpy thread count
import red_model as model

import numpy as np

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def single_tap(first_path, i, q):
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    taps[:, first_path] = (i, q)
    return taps


def constant(value):
    return np.full((2, model.SAMPLES), value, dtype=np.int64)


def test_single_tap_channel():
    # r = (-2, 1) s[n-100], so every odd bin sums 1998 pulses and every even bin none
    taps = single_tap(100, 32, -16)
    polarity = np.ones(model.PULSES, dtype=np.int64)
    result = model.evaluate_window(constant(0), polarity, taps, 100, 243, number=5)
    assert result.energies[:4] == [0, 19960020, 0, 19960020]
    assert (result.flag, result.worst_bin, result.energy, result.efp) == (1, 1, 19960020, 1280)
    assert result.words() == [0x00050081, 0, 19960020, 1280]
    clean = model.evaluate_window(constant(0), polarity, taps, 100, 244)
    assert clean.flag == 0
    assert clean.words() == [0x00000061, 0, 19960020, 1280]


def test_verdict_code():
    assert (model.verdict_code(0), model.verdict_code(1)) == (0b011, 0b100)
    assert bin(model.VERDICT_CLEAN ^ model.VERDICT_FLAGGED).count("1") == 3
    readings = [model.reads_flagged(code << 5) for code in range(8)]
    assert readings == [True, True, True, False, True, True, True, True]
    assert not model.reads_flagged(0xFFFF1F7F)


def test_replica_definition():
    generator = np.random.default_rng(3)
    taps = generator.integers(model.TAP_MIN, model.TAP_MAX + 1, (2, model.TAPS))
    polarity = generator.choice([-1, 1], model.PULSES)
    values = model.replica(taps, polarity, 33)
    for n in (0, 32, 33, 34, 95, 96, 97, 4095):
        expected = [0, 0]
        for j in range(model.REPLICA_TAPS):
            k = n - 33 - j
            if 0 <= k < model.SAMPLES and k % 2 == 0:
                expected = [expected[part] + int(taps[part][33 + j]) * int(polarity[k // 2]) for part in range(2)]
        assert list(values[:, n]) == expected


def test_saturation():
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    taps[:, 40:40 + model.REPLICA_TAPS] = model.TAP_MIN
    positive = np.ones(model.PULSES, dtype=np.int64)
    low = model.replica(taps, positive, 40)
    high = model.replica(taps, -positive, 40)
    assert int(low[0, 4000]) == -(1 << 20) and int(high[1, 4000]) == 1 << 20
    assert low[0, 40:43].tolist() == [model.TAP_MIN, model.TAP_MIN, 2 * model.TAP_MIN]
    assert list(model.residual(constant(127), low)[:, 4000]) == [511, 511]
    assert list(model.residual(constant(-128), high)[:, 4000]) == [-512, -512]
    assert list(model.residual(constant(127), low)[:, 39]) == [127, 127]
    assert model.first_path_energy(taps, 40) == 1 << 31


def test_rounding_tie():
    x = np.array([[1, -1, 0, 0], [3, -3, 0, 0]], dtype=np.int64)
    y = np.array([[8, -8, 24, -24], [56, -56, 40, -40]], dtype=np.int64)
    assert model.residual(x, y).tolist() == [[1, 0, -1, 2], [0, 1, -2, 3]]


def test_rounding_tie_window():
    taps = single_tap(64, 24, -24)
    polarity = np.ones(model.PULSES, dtype=np.int64)
    polarity[1] = -1
    residuals = model.residual(constant(0), model.replica(taps, polarity, 64))
    assert residuals[:, 63:67].tolist() == [[0, -1, 0, 2], [0, 2, 0, -1]]


def test_worst_bin_tie():
    assert model.worst_bin([5, 9, 9, 2]) == 1
    assert model.worst_bin([7, 7, 7]) == 0
    assert model.worst_bin([0, 1, 0, 1]) == 1


def window_packet(first_path=100, ratio=16, command=model.COMMAND_WINDOW, reserved=0, taps=model.TAPS):
    words = [(1, model.header_word(command, ratio, first_path, reserved))]
    return words + [(0, 0x00100000)] * taps


def frame(length):
    return [(0, 0)] * (length - 1) + [(1, 0)]


def restart():
    return [(1, model.header_word(model.COMMAND_RESTART))]


def test_forced_fields():
    taps = restart() + window_packet(command=0x5A) + window_packet(first_path=193)
    taps += window_packet(reserved=1) + window_packet(taps=10) + window_packet()
    beats = frame(model.BEATS) * 3 + frame(7) + frame(model.BEATS)
    sts = frame(model.STS_WORDS) * 4 + frame(1)
    results = model.stream_results(taps, beats, sts)
    statuses = [result.status for result in results]
    assert statuses == [0x04, 0x02, 0x04, 0x04 | 0x08, 0x10]
    for number, result in enumerate(results):
        assert result.words() == [(number << 16) | (result.status << 8) | 0x80, 0, 0, 0]
    stream = model.result_stream(results)
    assert [last for last, _ in stream] == [0, 0, 0, 1] * 5


def test_abort_faults_raise():
    full_taps = restart() + window_packet()
    beats = frame(model.BEATS)
    sts = frame(model.STS_WORDS)
    assert model.stream_results(full_taps, beats, sts)[0].status == 0
    faults = [
        (window_packet(), beats, sts),
        (full_taps + [(0, 0)], beats, sts),
        (full_taps + restart(), beats, sts),
        (restart() + window_packet(taps=20), beats, sts),
        (full_taps, [(0, 0)] * model.BEATS, sts),
        (full_taps, beats, [(0, 0)] * (model.STS_WORDS + 1)),
        (full_taps, beats + beats, sts),
    ]
    for taps, sample_beats, sts_words in faults:
        try:
            model.stream_results(taps, sample_beats, sts_words)
        except model.AbortFault:
            continue
        raise AssertionError("an abort-scope fault was accepted")


def test_word_formats():
    generator = np.random.default_rng(4)
    samples = generator.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (2, 16))
    assert model.samples_from_beats(model.beats_from_samples(samples)).tolist() == samples.tolist()
    assert model.beats_from_samples([[1, 0, 0, -1], [-2, 0, 0, 127]]) == [0xFF7F0000000001FE]
    polarity = generator.choice([-1, 1], 32)
    assert model.polarity_from_words(model.words_from_polarity(polarity)).tolist() == polarity.tolist()
    assert model.words_from_polarity([-1] + [1] * 14 + [-1]) == [0x8001]
    assert model.words_from_taps([[-1, 2], [3, -32768]]) == [0xFFFF0003, 0x00028000]
    assert model.header_fields(0xA5104020) == (0xA5, 0x10, 0x40, 0x20)


def test_committed_cases():
    names = sorted(path.name[:-len("_taps.hex")] for path in CASES.glob("*_taps.hex"))
    assert names, f"no cases in {CASES}"
    for name in names:
        taps = model.read_hex(CASES / f"{name}_taps.hex", 33)
        beats = model.read_hex(CASES / f"{name}_samples.hex", 65)
        sts = model.read_hex(CASES / f"{name}_sts.hex", 17)
        expected = model.read_hex(CASES / f"{name}_results.hex", 33)
        assert model.result_stream(model.stream_results(taps, beats, sts)) == expected, name


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
            else:
                print(f"pass {name}")
    sys.exit(1 if failures else 0)
