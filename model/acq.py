from dataclasses import dataclass

from model.beamform import beamform
from model.correlate import correlate, report_word
from model.nsu import NullSteer

ANTENNAS = 4
WORDS_PER_SYMBOL = 127
SYMBOLS_PER_WINDOW = 16
WORDS_PER_WINDOW = WORDS_PER_SYMBOL * SYMBOLS_PER_WINDOW
SAMPLES_PER_WORD = 4
SNAPSHOT_SPACING = 16


@dataclass
class Settings:
    code: int
    threshold: int
    forget: int
    delta: int
    shift: int


@dataclass
class WindowResult:
    window_number: int
    weights: list
    y: list
    peak_lag: int
    peak_mag: int
    report: int | None


def nibble(value):
    return value - 16 if value & 8 else value


def sample(word, index):
    field = (word >> (8 * index)) & 0xFF
    return nibble(field >> 4), nibble(field & 0xF)


def run_windows(settings, words):
    steer = NullSteer(settings.delta)
    results = []
    windows = len(words) // WORDS_PER_WINDOW

    for window in range(windows):
        base = window * WORDS_PER_WINDOW
        acc = [[(0, 0)] * (WORDS_PER_SYMBOL * SAMPLES_PER_WORD) for _ in range(ANTENNAS)]

        # accumulate by phase, snapshots in arrival order
        for symbol in range(SYMBOLS_PER_WINDOW):
            for word_index in range(WORDS_PER_SYMBOL):
                lanes = words[base + symbol * WORDS_PER_SYMBOL + word_index]
                for antenna in range(ANTENNAS):
                    for index in range(SAMPLES_PER_WORD):
                        n = SAMPLES_PER_WORD * word_index + index
                        sample_i, sample_q = sample(lanes[antenna], index)
                        acc_i, acc_q = acc[antenna][n]
                        acc[antenna][n] = (acc_i + sample_i, acc_q + sample_q)
                if word_index % SNAPSHOT_SPACING == 0:
                    snapshot = [sample(lanes[antenna], 0) for antenna in range(ANTENNAS)]
                    steer.absorb(snapshot, settings.forget)

        weights = [tuple(weight) for weight in steer.solve()]
        y = beamform(acc, weights, settings.shift)
        peak_lag, peak_mag, _ = correlate(y, settings.code)
        report = None
        if peak_mag > settings.threshold:
            report = report_word(window, peak_lag, peak_mag)
        results.append(WindowResult(window, weights, y, peak_lag, peak_mag, report))

    return results


BUFFER_DEPTH = 8
LANE_PERIOD_NS = 8.012
CORE_PERIOD_NS = 7.142


def lost_writes(write_times, pop_times, depth=BUFFER_DEPTH):
    # a write is lost when the words written on the lane minus the words popped exceed the depth
    pops = sorted(pop_times)
    popped = 0
    lost = []
    for written, time in enumerate(sorted(write_times), start=1):
        while popped < len(pops) and pops[popped] <= time:
            popped += 1
        if written - popped > depth:
            lost.append(written - 1)
    return lost


def gap_losses(skew_ns, gap_words, latency_ns, words=48, gap_after=16):
    # the latest lane pauses for gap_words after word gap_after, the earliest runs on,
    # and every common pop follows the latest lane's write by latency_ns
    earliest = [word * LANE_PERIOD_NS for word in range(words)]
    latest = [(word + (gap_words if word > gap_after else 0)) * LANE_PERIOD_NS + skew_ns for word in range(words)]
    pops = [time + latency_ns for time in latest]
    return lost_writes(earliest, pops)
