import os
from dataclasses import dataclass, field
from pathlib import Path

# the model does integer work only, so numpy needs no thread pool
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

SAMPLES = 4096
PULSES = 2048
TAPS = 256
REPLICA_TAPS = 64
NONZERO_REPLICA_TERMS = REPLICA_TAPS // 2
BINS = 32
BEATS = 1024
SAMPLES_PER_BEAT = 4
STS_WORDS = 128
POLARITIES_PER_WORD = 16
FIRST_PATH_MIN = 32
FIRST_PATH_MAX = 192
RATIO_SCALE = 64

COMMAND_WINDOW = 0xA5
COMMAND_RESTART = 0x3C

STATUS_STATE = 0x01
STATUS_FIRST_PATH = 0x02
STATUS_PACKET = 0x04
STATUS_SAMPLE_FRAME = 0x08
STATUS_STS_FRAME = 0x10
STATUS_ABORT = 0x20

SAMPLE_BITS = 8
TAP_BITS = 16
REPLICA_BITS = 22
RESIDUAL_BITS = 10
CORRELATION_BITS = 22
ENERGY_BITS = 44
FIRST_PATH_ENERGY_BITS = 32
NUMBER_BITS = 16

WORD_MASK = 0xFFFFFFFF

# verdict codes in word 0 bits 7:5
VERDICT_CLEAN = 0b011
VERDICT_FLAGGED = 0b100


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


SAMPLE_MIN, SAMPLE_MAX = signed_range(SAMPLE_BITS)
TAP_MIN, TAP_MAX = signed_range(TAP_BITS)
RESIDUAL_MIN, RESIDUAL_MAX = signed_range(RESIDUAL_BITS)

# width bounds
assert NONZERO_REPLICA_TERMS * -TAP_MIN <= signed_range(REPLICA_BITS)[1]
assert PULSES * -RESIDUAL_MIN <= signed_range(CORRELATION_BITS)[1]
assert 2 * (PULSES * -RESIDUAL_MIN) ** 2 < 1 << ENERGY_BITS
assert 2 * TAP_MIN ** 2 < 1 << FIRST_PATH_ENERGY_BITS


class AbortFault(ValueError):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(values, bits):
    low, high = signed_range(bits)
    assert low <= int(values.min()) and int(values.max()) <= high, f"value outside {bits} bits"


def check_first_path(first_path):
    assert FIRST_PATH_MIN <= first_path <= FIRST_PATH_MAX, f"first path {first_path} outside the window"


# window arithmetic

def transmitted(polarity):
    sequence = np.zeros(SAMPLES, dtype=np.int64)
    sequence[0::2] = polarity
    return sequence


def replica(taps, polarity, first_path):
    check_first_path(first_path)
    sequence = transmitted(polarity)
    values = np.zeros((2, SAMPLES), dtype=np.int64)
    for part in range(2):
        kernel = np.asarray(taps[part][first_path:first_path + REPLICA_TAPS], dtype=np.int64)
        values[part, first_path:] = np.convolve(sequence, kernel)[:SAMPLES - first_path]
    check_signed(values, REPLICA_BITS)
    return values


def residual(samples, replica_values):
    values = (16 * np.asarray(samples, dtype=np.int64) - replica_values + 8) // 16
    return np.clip(values, RESIDUAL_MIN, RESIDUAL_MAX)


def correlation(residuals, polarity, first_path):
    check_first_path(first_path)
    steps = np.arange(PULSES)
    values = np.zeros((2, BINS), dtype=np.int64)
    for delay in range(BINS):
        index = 2 * steps + first_path - 1 - delay
        inside = index < SAMPLES
        values[:, delay] = residuals[:, index[inside]] @ polarity[inside]
    check_signed(values, CORRELATION_BITS)
    return values


def bin_energy(correlation_values):
    energies = [int(i) ** 2 + int(q) ** 2 for i, q in zip(*correlation_values)]
    assert max(energies) < 1 << ENERGY_BITS
    return energies


def first_path_energy(taps, first_path):
    energy = int(taps[0][first_path]) ** 2 + int(taps[1][first_path]) ** 2
    assert energy < 1 << FIRST_PATH_ENERGY_BITS
    return energy


def over_threshold(energies, ratio, efp):
    return any(energy > ratio * RATIO_SCALE * efp for energy in energies)


def worst_bin(energies):
    return energies.index(max(energies))


@dataclass
class WindowResult:
    number: int
    status: int
    flag: int
    worst_bin: int
    energy: int
    efp: int
    energies: list = field(default_factory=list, repr=False)

    def words(self):
        header = (self.number << 16) | (self.status << 8) | (verdict_code(self.flag) << 5) | self.worst_bin
        return [header, (self.energy >> 32) & 0xFFF, self.energy & WORD_MASK, self.efp]


def verdict_code(flag):
    return VERDICT_FLAGGED if flag else VERDICT_CLEAN


def reads_flagged(header):
    return (header >> 5) & 0b111 != VERDICT_CLEAN


def forced_result(number, status):
    return WindowResult(number, status, 1, 0, 0, 0)


def evaluate_window(samples, polarity, taps, first_path, ratio, number=0):
    samples = np.asarray(samples, dtype=np.int64)
    polarity = np.asarray(polarity, dtype=np.int64)
    residuals = residual(samples, replica(taps, polarity, first_path))
    energies = bin_energy(correlation(residuals, polarity, first_path))
    efp = first_path_energy(taps, first_path)
    worst = worst_bin(energies)
    flag = int(over_threshold(energies, ratio, efp))
    return WindowResult(number, 0, flag, worst, energies[worst], efp, energies)


# word formats

def beat_samples(beat):
    samples = []
    for lane in range(SAMPLES_PER_BEAT):
        value = beat >> (16 * lane)
        samples.append((to_signed(value >> 8, SAMPLE_BITS), to_signed(value, SAMPLE_BITS)))
    return samples


def samples_from_beats(beats):
    values = np.zeros((2, len(beats) * SAMPLES_PER_BEAT), dtype=np.int64)
    for index, beat in enumerate(beats):
        for lane, (i, q) in enumerate(beat_samples(beat)):
            values[:, SAMPLES_PER_BEAT * index + lane] = (i, q)
    return values


def beats_from_samples(samples):
    beats = []
    for start in range(0, len(samples[0]), SAMPLES_PER_BEAT):
        beat = 0
        for lane in range(SAMPLES_PER_BEAT):
            i = int(samples[0][start + lane]) & 0xFF
            q = int(samples[1][start + lane]) & 0xFF
            beat |= ((i << 8) | q) << (16 * lane)
        beats.append(beat)
    return beats


def polarity_from_words(words):
    bits = [(word >> position) & 1 for word in words for position in range(POLARITIES_PER_WORD)]
    return np.array([1 - 2 * bit for bit in bits], dtype=np.int64)


def words_from_polarity(polarity):
    words = []
    for start in range(0, len(polarity), POLARITIES_PER_WORD):
        word = 0
        for position in range(POLARITIES_PER_WORD):
            if polarity[start + position] < 0:
                word |= 1 << position
        words.append(word)
    return words


def taps_from_words(words):
    values = np.zeros((2, len(words)), dtype=np.int64)
    for index, word in enumerate(words):
        values[:, index] = (to_signed(word >> 16, TAP_BITS), to_signed(word, TAP_BITS))
    return values


def words_from_taps(taps):
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(*taps)]


def header_word(command, ratio=0, first_path=0, reserved=0):
    return (command << 24) | (ratio << 16) | (reserved << 8) | first_path


def header_fields(word):
    return (word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF


# stream level

@dataclass
class Packet:
    header: int
    taps: list = field(default_factory=list)


def split_packets(tap_words):
    if not tap_words or not tap_words[0][0] or header_fields(tap_words[0][1])[0] != COMMAND_RESTART:
        raise AbortFault("the tap stream must open with a RESTART header")
    packets = []
    for position, (first, data) in enumerate(tap_words[1:], start=1):
        if first and header_fields(data)[0] == COMMAND_RESTART:
            raise AbortFault(f"tap word {position}: RESTART inside the stream aborts the windows in flight")
        if first:
            packets.append(Packet(data))
        elif not packets or len(packets[-1].taps) == TAPS:
            raise AbortFault(f"tap word {position}: stray tap word where a header is due")
        else:
            packets[-1].taps.append(data)
    if packets and len(packets[-1].taps) < TAPS:
        raise AbortFault("the last packet is short and no header ends it")
    return packets


def split_frames(words, length, name):
    frames = []
    current = []
    for position, (last, data) in enumerate(words):
        current.append(data)
        if last:
            frames.append(current)
            current = []
        elif len(current) == length:
            raise AbortFault(f"{name} word {position}: no last marker on word {length - 1} of the window")
    if current:
        raise AbortFault(f"the {name} stream ends inside a window")
    return frames


def packet_status(packet):
    command, _, reserved, first_path = header_fields(packet.header)
    status = 0
    if not FIRST_PATH_MIN <= first_path <= FIRST_PATH_MAX:
        status |= STATUS_FIRST_PATH
    if command != COMMAND_WINDOW or reserved != 0 or len(packet.taps) < TAPS:
        status |= STATUS_PACKET
    return status


def stream_results(tap_words, sample_beats, sts_words):
    packets = split_packets(tap_words)
    sample_frames = split_frames(sample_beats, BEATS, "sample")
    sts_frames = split_frames(sts_words, STS_WORDS, "STS")
    if not len(packets) == len(sample_frames) == len(sts_frames):
        raise AbortFault(f"window counts differ: {len(packets)} packets, "
                         f"{len(sample_frames)} sample frames, {len(sts_frames)} STS frames")

    # stale contents start at zero
    tap_memory = [0] * TAPS
    sample_memory = [0] * BEATS
    polarity_memory = [0] * (2 * STS_WORDS)

    results = []
    for window, (packet, beats, sts) in enumerate(zip(packets, sample_frames, sts_frames)):
        tap_memory[:len(packet.taps)] = packet.taps
        sample_memory[:len(beats)] = beats
        half = (window % 2) * STS_WORDS
        polarity_memory[half:half + len(sts)] = sts

        number = window % (1 << NUMBER_BITS)
        status = packet_status(packet)
        if len(beats) < BEATS:
            status |= STATUS_SAMPLE_FRAME
        if len(sts) < STS_WORDS:
            status |= STATUS_STS_FRAME
        if status:
            results.append(forced_result(number, status))
            continue

        _, ratio, _, first_path = header_fields(packet.header)
        results.append(evaluate_window(samples_from_beats(sample_memory),
                                       polarity_from_words(polarity_memory[half:half + STS_WORDS]),
                                       taps_from_words(tap_memory), first_path, ratio, number))
    return results


def result_stream(results):
    stream = []
    for result in results:
        words = result.words()
        stream.extend((int(index == len(words) - 1), word) for index, word in enumerate(words))
    return stream


# hex files

def write_hex(path, entries, bits):
    digits = (bits + 3) // 4
    lines = [f"{len(entries):0{digits}x}"]
    lines.extend(f"{(marker << (bits - 1)) | data:0{digits}x}" for marker, data in entries)
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, bits):
    values = [int(line, 16) for line in Path(path).read_text().split()]
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count {values[:1]} does not match {len(values) - 1} entries")
    data_mask = (1 << (bits - 1)) - 1
    return [(value >> (bits - 1), value & data_mask) for value in values[1:]]
