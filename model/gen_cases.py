#!/usr/bin/env python3
import dataclasses
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# red_model comes first because it sets the numpy thread count
import red_model as model

import numpy as np

ROOT = Path(__file__).resolve().parent.parent


@dataclasses.dataclass
class Window:
    signal: str
    samples: np.ndarray
    polarity: np.ndarray
    taps: np.ndarray
    first_path: int
    ratio: int = 16
    command: int = model.COMMAND_WINDOW
    reserved: int = 0
    tap_count: int = model.TAPS
    beat_count: int = model.BEATS
    sts_count: int = model.STS_WORDS
    fault: str = "none"
    expect_flag: int = None
    expect_bin: int = None
    expect_over: tuple = None


def with_fault(window, fault, **changes):
    return dataclasses.replace(window, fault=fault, expect_flag=None, expect_bin=None, expect_over=None, **changes)


# signal parts

def random_polarity(rng):
    return np.array([rng.choice((-1, 1)) for _ in range(model.PULSES)], dtype=np.int64)


def noise(rng, spread, terms, length):
    rows = [[sum(rng.randint(-spread, spread) for _ in range(terms)) for _ in range(length)] for _ in range(2)]
    return np.array(rows, dtype=np.int64)


def delayed(polarity, delay):
    sequence = model.transmitted(polarity)
    shifted = np.zeros(model.SAMPLES, dtype=np.int64)
    shifted[delay:] = sequence[:model.SAMPLES - delay]
    return shifted


def path(amplitude, polarity, delay):
    return np.outer(np.asarray(amplitude, dtype=np.int64), delayed(polarity, delay))


def attack_delay(first_path, delay_bin):
    return first_path - 1 - delay_bin


def quantised(values):
    return np.clip(values, model.SAMPLE_MIN, model.SAMPLE_MAX)


def channel(rng, first_path, dense):
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    main = (rng.choice((-1, 1)) * rng.randint(256, 384), rng.randint(-192, 192))
    taps[:, first_path] = main
    scale = max(abs(part) for part in main)
    if dense:
        delays = range(1, model.REPLICA_TAPS)
        divider = 4 * model.REPLICA_TAPS
    else:
        delays = rng.sample(range(1, 40), rng.randint(3, 6))
        divider = 3 * model.REPLICA_TAPS // 2
    for delay in delays:
        limit = scale * (model.REPLICA_TAPS - delay) // divider
        taps[:, first_path + delay] = (rng.randint(-limit, limit), rng.randint(-limit, limit))
    return taps


# window kinds

def channel_window(rng, first_path, ratio=16, attack=None, dense=False):
    polarity = random_polarity(rng)
    truth = channel(rng, first_path, dense)
    samples = (model.replica(truth, polarity, first_path) + 8) // 16
    signal = "clean channel"
    expect_bin = None
    if attack:
        delay_bin, amplitude = attack
        samples += path(amplitude, polarity, attack_delay(first_path, delay_bin))
        signal = f"channel, attack {amplitude[0]:+d}{amplitude[1]:+d}j at bin {delay_bin}"
        expect_bin = delay_bin
    samples = quantised(samples + noise(rng, 2, 4, model.SAMPLES))
    taps = np.clip(truth + noise(rng, 4, 3, model.TAPS), model.TAP_MIN, model.TAP_MAX)
    return Window(signal, samples, polarity, taps, first_path, ratio,
                  expect_flag=int(attack is not None), expect_bin=expect_bin)


def full_scale_window(rng, first_path, ratio):
    samples = np.array([[rng.randint(model.SAMPLE_MIN, model.SAMPLE_MAX) for _ in range(model.SAMPLES)]
                        for _ in range(2)], dtype=np.int64)
    taps = np.array([[rng.randint(model.TAP_MIN, model.TAP_MAX) for _ in range(model.TAPS)]
                     for _ in range(2)], dtype=np.int64)
    return Window("random full scale", samples, random_polarity(rng), taps, first_path, ratio)


def exact_window(rng, first_path, main, attacks, ratio, signal):
    polarity = random_polarity(rng)
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    taps[:, first_path] = (16 * main[0], 16 * main[1])
    samples = path(main, polarity, first_path)
    for delay_bin, amplitude in attacks:
        samples += path(amplitude, polarity, attack_delay(first_path, delay_bin))
    return Window(signal, samples, polarity, taps, first_path, ratio)


def saturation_window(first_path, tap, pulse, sample, ratio, signal):
    polarity = np.full(model.PULSES, pulse, dtype=np.int64)
    taps = np.outer(np.asarray(tap, dtype=np.int64), np.ones(model.TAPS, dtype=np.int64))
    samples = np.outer(np.asarray(sample, dtype=np.int64), np.ones(model.SAMPLES, dtype=np.int64))
    return Window(signal, samples, polarity, taps, first_path, ratio)


def rounding_tie_window(rng, first_path, attack, ratio):
    polarity = random_polarity(rng)
    main = (rng.randint(12, 24), -rng.randint(12, 24))
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    taps[:, first_path] = (16 * main[0] + 8, 16 * main[1] + 8)
    delay_bin, amplitude = attack
    samples = path(main, polarity, first_path) + path(amplitude, polarity, attack_delay(first_path, delay_bin))
    samples = quantised(samples + noise(rng, 1, 3, model.SAMPLES))
    signal = f"half-unit tap, rounding ties, attack at bin {delay_bin}"
    window = Window(signal, samples, polarity, taps, first_path, ratio, expect_bin=delay_bin)
    assert rounding_matters(window)
    return window


def zero_window(rng, first_path):
    zeros = np.zeros((2, model.SAMPLES), dtype=np.int64)
    taps = np.zeros((2, model.TAPS), dtype=np.int64)
    return Window("all zero, ratio 0", zeros, random_polarity(rng), taps, first_path, 0, expect_flag=0, expect_bin=0)


# checks on the construction

def evaluate(window):
    return model.evaluate_window(window.samples, window.polarity, window.taps, window.first_path, window.ratio)


def rounding_matters(window):
    replica = model.replica(window.taps, window.polarity, window.first_path)
    difference = 16 * window.samples - replica
    away = np.clip(np.sign(difference) * ((np.abs(difference) + 8) // 16), model.RESIDUAL_MIN, model.RESIDUAL_MAX)
    energies = []
    for residuals in (model.residual(window.samples, replica), away):
        energies.append(model.bin_energy(model.correlation(residuals, window.polarity, window.first_path)))
    return max(energies[0]) != max(energies[1])


def margin_ratio(window):
    result = evaluate(window)
    ratio = -(-result.energy // (model.RATIO_SCALE * result.efp)) - 1
    assert 0 <= ratio < 255, f"margin ratio {ratio} out of range"
    return ratio


def threshold_pair(window):
    ratio = margin_ratio(window)
    above = dataclasses.replace(window, ratio=ratio, expect_flag=1, expect_over=(window.expect_bin,))
    below = dataclasses.replace(window, ratio=ratio + 1, expect_flag=0, expect_over=())
    return [above, below]


# cases

def case_clean(rng):
    return [channel_window(rng, 96, 16)]


def case_workload(rng):
    return [
        channel_window(rng, 120, 24),
        channel_window(rng, 192, 32, attack=(12, (9, -7))),
        channel_window(rng, 32, 16),
        channel_window(rng, 192, 40),
        channel_window(rng, 77, 20, attack=(3, (-6, 10))),
        channel_window(rng, 160, 24),
        channel_window(rng, 32, 28, attack=(31, (12, 4))),
        channel_window(rng, 192, 16, attack=(0, (-8, -8))),
        full_scale_window(rng, 55, 48),
        channel_window(rng, 140, 64),
    ]


def case_attack(rng):
    bins = [(0, 60), (7, 100), (31, 150), (1, 180), (15, 36), (16, 130), (24, 90), (30, 64)]
    windows = []
    for delay_bin, first_path in bins:
        amplitude = (rng.choice((-1, 1)) * rng.randint(7, 14), rng.randint(-10, 10))
        windows.append(channel_window(rng, first_path, rng.randint(6, 14), attack=(delay_bin, amplitude)))
    windows.insert(4, channel_window(rng, 110, 16))
    return windows


def case_threshold(rng):
    windows = threshold_pair(channel_window(rng, 88, attack=(5, (6, -5))))
    windows += threshold_pair(channel_window(rng, 170, attack=(20, (-4, 9))))
    equal = exact_window(rng, 32, (8, 0), [(31, (5, 0))], 100, "exact path 8, attack 5 at bin 31, E equals threshold")
    windows += [dataclasses.replace(equal, expect_flag=0, expect_bin=31, expect_over=()),
                dataclasses.replace(equal, ratio=99, expect_flag=1, expect_bin=31, expect_over=(31,))]
    windows.append(dataclasses.replace(channel_window(rng, 64, 0), expect_flag=1))
    windows.append(channel_window(rng, 128, 255, attack=(9, (48, 20))))
    windows.append(channel_window(rng, 150, 255))
    return windows


def case_edges(rng):
    windows = []
    for first_path in (32, 33, 191, 192):
        for delay_bin in (31, 30):
            amplitude = (rng.randint(8, 12), -rng.randint(4, 8))
            windows.append(channel_window(rng, first_path, 16, attack=(delay_bin, amplitude), dense=True))
    return windows


def case_arithmetic(rng):
    return [
        saturation_window(40, (model.TAP_MIN, model.TAP_MIN), -1, (-128, -128), 15,
                          "replica +2^20, residual -512, largest Efp"),
        saturation_window(192, (model.TAP_MIN, model.TAP_MAX), 1, (127, -128), 16,
                          "replica -2^20 and +1048544, residual 511 and -512"),
        saturation_window(32, (model.TAP_MAX, model.TAP_MAX), 1, (-128, 127), 17,
                          "replica +1048544, residual -512, correlation near -2^20"),
        rounding_tie_window(rng, 100, (9, (7, -3)), 16),
        rounding_tie_window(rng, 57, (21, (-5, 6)), 16),
        dataclasses.replace(exact_window(rng, 100, (20, -10), [(10, (3, 4)), (11, (5, 0))], 16,
                                         "bins 10 and 11 tie"), expect_bin=10),
        dataclasses.replace(exact_window(rng, 141, (-15, 15), [(19, (0, -6)), (20, (-6, 0))], 16,
                                         "bins 19 and 20 tie"), expect_bin=19),
        zero_window(rng, 120),
        full_scale_window(rng, 161, 200),
    ]


def case_packet(rng):
    return [
        with_fault(channel_window(rng, 100), "unknown command 5A", command=0x5A),
        channel_window(rng, 101),
        with_fault(channel_window(rng, 102, attack=(4, (8, 8))), "reserved bits 80", reserved=0x80),
        channel_window(rng, 103, attack=(6, (-9, 5))),
        with_fault(channel_window(rng, 104), "short packet, 100 taps", tap_count=100),
        channel_window(rng, 105),
        with_fault(channel_window(rng, 32), "first path 31", first_path=31),
        channel_window(rng, 106, attack=(26, (10, 0))),
        with_fault(channel_window(rng, 192), "first path 193", first_path=193),
        channel_window(rng, 107),
        with_fault(channel_window(rng, 108), "command 00, first path 255, no taps",
                   command=0x00, first_path=255, tap_count=0),
        channel_window(rng, 109),
    ]


def case_frame(rng):
    return [
        channel_window(rng, 70),
        with_fault(channel_window(rng, 71), "sample_last on beat 500", beat_count=501),
        channel_window(rng, 72, attack=(2, (8, -8))),
        with_fault(channel_window(rng, 73), "sts_last on word 60", sts_count=61),
        channel_window(rng, 74),
        with_fault(channel_window(rng, 75), "sample_last on beat 0, sts_last on word 0", beat_count=1, sts_count=1),
        channel_window(rng, 76, attack=(13, (0, 11))),
        with_fault(channel_window(rng, 77), "sample_last on beat 1022", beat_count=1023),
        channel_window(rng, 78),
        with_fault(channel_window(rng, 79), "sts_last on word 126", sts_count=127),
        channel_window(rng, 80),
    ]


CASES = [
    ("clean", 11, case_clean),
    ("workload", 12, case_workload),
    ("attack", 13, case_attack),
    ("threshold", 14, case_threshold),
    ("edges", 15, case_edges),
    ("arith", 16, case_arithmetic),
    ("packet", 17, case_packet),
    ("frame", 18, case_frame),
]


# files

def framed(words):
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def streams(windows):
    taps = [(1, model.header_word(model.COMMAND_RESTART))]
    beats = []
    sts = []
    for window in windows:
        header = model.header_word(window.command, window.ratio, window.first_path, window.reserved)
        taps.append((1, header))
        taps.extend((0, word) for word in model.words_from_taps(window.taps)[:window.tap_count])
        beats.extend(framed(model.beats_from_samples(window.samples)[:window.beat_count]))
        sts.extend(framed(model.words_from_polarity(window.polarity)[:window.sts_count]))
    return taps, beats, sts


def check_intent(name, windows, results):
    for number, (window, result) in enumerate(zip(windows, results)):
        where = f"{name} window {number}"
        assert (result.status != 0) == (window.fault != "none"), where
        if window.expect_flag is not None:
            assert result.flag == window.expect_flag, f"{where}: flag {result.flag}"
        if window.expect_bin is not None:
            assert result.worst_bin == window.expect_bin, f"{where}: bin {result.worst_bin}"
        if window.expect_over is not None:
            threshold = window.ratio * model.RATIO_SCALE * result.efp
            over = tuple(delay for delay, energy in enumerate(result.energies) if energy > threshold)
            assert over == window.expect_over, f"{where}: over the threshold at bins {over}"


def window_table(windows, results):
    lines = [f"{'window':<7} {'f':<4} {'ratio':<6} {'command':<8} {'status':<7} {'flag':<5} {'bin':<4} "
             f"{'fault':<42} signal"]
    for number, (window, result) in enumerate(zip(windows, results)):
        lines.append(f"{number:<7} {window.first_path:<4} {window.ratio:<6} {window.command:02X}{'':<6} "
                     f"{result.status:02X}{'':<5} {result.flag:<5} {result.worst_bin:<4} "
                     f"{window.fault:<42} {window.signal}")
    return "\n".join(lines) + "\n"


def write_case(directory, name, windows):
    taps, beats, sts = streams(windows)
    results = model.stream_results(taps, beats, sts)
    check_intent(name, windows, results)
    model.write_hex(directory / f"{name}_taps.hex", taps, 33)
    model.write_hex(directory / f"{name}_samples.hex", beats, 65)
    model.write_hex(directory / f"{name}_sts.hex", sts, 17)
    model.write_hex(directory / f"{name}_results.hex", model.result_stream(results), 33)
    (directory / f"{name}_windows.txt").write_text(window_table(windows, results))
    return results


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    for old in list(directory.glob("*.hex")) + list(directory.glob("*_windows.txt")):
        old.unlink()

    print(f"{'case':<10} {'windows':>7} {'flagged':>7} {'faulted':>7}  statuses")
    for name, seed, build in CASES:
        results = write_case(directory, name, build(random.Random(seed)))
        statuses = " ".join(f"{result.status:02X}" for result in results)
        flagged = sum(result.flag for result in results)
        faulted = sum(result.status != 0 for result in results)
        print(f"{name:<10} {len(results):>7} {flagged:>7} {faulted:>7}  {statuses}")


if __name__ == "__main__":
    main()
