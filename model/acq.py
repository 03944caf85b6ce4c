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


@dataclass
class OverrunEvent:
    time: float
    popped: int
    count_bound: float
    lap_bound: float | None
    lanes: list


def lane_writes(delays_ns, gapped, gap_words, words=40, gap_after=16):
    # word n of lane k is written at n lane periods plus the lane's delay, and the gapped lane
    # writes nothing for gap_words after word gap_after
    return [[(word + (gap_words if lane == gapped and word > gap_after else 0)) * LANE_PERIOD_NS + delay
             for word in range(words)] for lane, delay in enumerate(delays_ns)]


def overrun_event(write_times, core_phase_ns, depth=BUFFER_DEPTH):
    # the locked core at each core edge: a lane's synchronized count holds the words written
    # before the edge two cycles earlier, its head entry the words written before this edge, and
    # the lanes pop together when none is empty. Returns the first overrun event, or None
    lanes = range(len(write_times))
    last = max(times[-1] for times in write_times)
    edges = [core_phase_ns + CORE_PERIOD_NS * index for index in range(-3, int(last / CORE_PERIOD_NS) + 3)]
    seen = [0] * len(write_times)
    written = [0] * len(write_times)
    popped = 0
    for index in range(2, len(edges)):
        for lane in lanes:
            times = write_times[lane]
            while seen[lane] < len(times) and times[seen[lane]] < edges[index - 2]:
                seen[lane] += 1
            while written[lane] < len(times) and times[written[lane]] < edges[index]:
                written[lane] += 1
        ready = all((seen[lane] - popped) % 16 != 0 for lane in lanes)
        involved = []
        for lane in lanes:
            beyond = (seen[lane] - popped) % 16 > depth
            # the head entry holds the last word written to its slot, a later lap when that is
            # word popped + 8 or later
            head = popped + depth * ((written[lane] - 1 - popped) // depth)
            later_lap = ready and (head >> 3) % 2 != (popped >> 3) % 2
            if beyond or later_lap:
                involved.append(lane)
        if involved:
            return OverrunEvent(edges[index], popped, edges[index - 2], edges[index] if ready else None, involved)
        if ready:
            popped += 1
    return None


def involved_reach(event, depth=BUFFER_DEPTH):
    # a lane that runs on without gaps, word n at n lane periods plus its delay, is involved in
    # the event when its delay is below this; the bound is relative to word 0 of the earliest lane
    bound = event.lap_bound if event.lap_bound is not None else event.count_bound
    return bound - (event.popped + depth) * LANE_PERIOD_NS
