import argparse
import sys
from dataclasses import dataclass, field
from typing import Iterable, Sequence

LANES = 8
BEATS_PER_SEGMENT = 256
SAMPLES_PER_SEGMENT = LANES * BEATS_PER_SEGMENT
BINS = 256
CODE_MASK = 0xFFF

HYST_RESET = 8

MIN_IDLE_CYCLES = 96
RESET_IGNORED_EDGES = 3
FIRST_READY_EDGE = 72
CUT_CLEAR_CYCLES = FIRST_READY_EDGE - RESET_IGNORED_EDGES - 1

L10, L50, L90 = 0, 1, 2
RISING_ORDER = (L10, L50, L90)
FALLING_ORDER = (L90, L50, L10)

RISE, FALL, PERIOD, POSITIVE_WIDTH, NEGATIVE_WIDTH, OVERSHOOT = range(6)
UNIT_NAMES = ("rise", "fall", "period", "positive_width", "negative_width", "overshoot")
MEASUREMENT_MASK = (1 << 20) - 1

FLAG_GAP = 1 << 0
FLAG_SHORT = 1 << 1
FLAG_NOT_READY = 1 << 2
FLAG_OVERRUN = 1 << 3
FLAG_LOST = 1 << 4

OVF_COUNT = 1 << 0
OVF_SUM = 1 << 1
OVF_SQUARES = 1 << 2


# BEATS AND HISTOGRAMS

def split_beat(beat: int) -> list[int]:
    return [(beat >> (16 * lane)) & CODE_MASK for lane in range(LANES)]


def join_beat(codes: Sequence[int]) -> int:
    beat = 0
    for lane, code in enumerate(codes):
        beat |= (code & CODE_MASK) << (16 * lane)
    return beat


def beats_to_samples(beats: Iterable[int]) -> list[int]:
    samples = []
    for beat in beats:
        samples.extend(split_beat(beat))
    return samples


def samples_to_beats(samples: Sequence[int]) -> list[int]:
    return [join_beat(samples[i:i + LANES]) for i in range(0, len(samples), LANES)]


def lane_histograms(samples: Sequence[int]) -> list[list[int]]:
    histograms = [[0] * BINS for _ in range(LANES)]
    for index, code in enumerate(samples):
        histograms[index % LANES][code >> 4] += 1
    return histograms


def merge_histograms(histograms: Iterable[Sequence[int]]) -> list[int]:
    merged = [0] * BINS
    for histogram in histograms:
        for k, count in enumerate(histogram):
            merged[k] += count
    return merged


def histogram(samples: Sequence[int]) -> list[int]:
    return merge_histograms(lane_histograms(samples))


# LEVELS

@dataclass(frozen=True)
class Levels:
    top: int
    base: int
    l10: int
    l50: int
    l90: int

    def by_index(self) -> tuple[int, int, int]:
        return (self.l10, self.l50, self.l90)


def mode(counts: Sequence[int], first: int) -> int:
    # The strict comparison keeps the lower bin on a tie.
    best = first
    for k in range(first, first + len(counts)):
        if counts[k - first] > counts[best - first]:
            best = k
    return best


def modes(merged: Sequence[int]) -> tuple[int, int]:
    half = BINS // 2
    return mode(merged[:half], 0), mode(merged[half:], half)


def bin_level(k: int) -> int:
    return 256 * k + 128


def levels_from_bins(base_bin: int, top_bin: int) -> Levels:
    top = bin_level(top_bin)
    base = bin_level(base_bin)
    amplitude = top - base
    return Levels(top=top,
                  base=base,
                  l10=base + amplitude // 10,
                  l50=base + amplitude // 2,
                  l90=base + 9 * amplitude // 10)


def find_levels(merged: Sequence[int]) -> Levels:
    base_bin, top_bin = modes(merged)
    return levels_from_bins(base_bin, top_bin)


# CROSSINGS

@dataclass(frozen=True)
class Crossing:
    level: int          # L10, L50 or L90
    rising: bool
    turn: int           # sample at which the state turned
    index: int          # j, sample a of the straddling pair
    a: int
    b: int
    fraction: int
    overshoot: int = 0

    @property
    def time(self) -> int:
        return 256 * self.index + self.fraction


def fraction(level: int, a: int, b: int, rising: bool) -> int:
    if rising:
        assert 16 * a <= level < 16 * b
        return (256 * (level - 16 * a)) // (16 * b - 16 * a)
    assert 16 * a >= level > 16 * b
    return (256 * (16 * a - level)) // (16 * a - 16 * b)


def find_crossings(samples: Sequence[int], levels: Levels, hyst: int) -> list[Crossing]:
    targets = levels.by_index()
    band = 16 * hyst
    high = [16 * samples[0] > level for level in targets]
    rising_pair: list[tuple[int, int, int] | None] = [None, None, None]
    falling_pair: list[tuple[int, int, int] | None] = [None, None, None]
    peak = 16 * samples[0] if high[L90] else 0
    crossings = []

    for n in range(1, len(samples)):
        a = samples[n - 1]
        b = samples[n]
        value = 16 * b

        # straddling pairs ending at this sample
        for i, level in enumerate(targets):
            if 16 * a <= level < 16 * b:
                rising_pair[i] = (n - 1, a, b)
            if 16 * a >= level > 16 * b:
                falling_pair[i] = (n - 1, a, b)

        # Python integers never wrap, which gives the unwrapped sums of the document.
        for i in RISING_ORDER:
            if not high[i] and value > targets[i] + band:
                j, pa, pb = rising_pair[i]
                crossings.append(Crossing(i, True, n, j, pa, pb, fraction(targets[i], pa, pb, True)))
                high[i] = True
                if i == L90:
                    peak = value
        for i in FALLING_ORDER:
            if high[i] and value < targets[i] - band:
                j, pa, pb = falling_pair[i]
                overshoot = max(0, peak - levels.top) if i == L90 else 0
                crossings.append(Crossing(i, False, n, j, pa, pb, fraction(targets[i], pa, pb, False), overshoot))
                high[i] = False

        if high[L90]:
            peak = max(peak, value)

    return crossings


# ASSEMBLER

def assemble(crossings: Iterable[Crossing]) -> list[tuple[int, int]]:
    r10 = f90 = r50 = f50 = None
    measurements = []

    def emit(unit: int, value: int) -> None:
        assert 0 <= value <= MEASUREMENT_MASK
        measurements.append((unit, value))

    for crossing in crossings:
        t = crossing.time
        if crossing.level == L10 and crossing.rising:
            r10 = t
        elif crossing.level == L10:
            if f90 is not None:
                emit(FALL, t - f90)
                f90 = None
            r10 = None
        elif crossing.level == L90 and crossing.rising:
            if r10 is not None:
                emit(RISE, t - r10)
                r10 = None
            f90 = None
        elif crossing.level == L90:
            f90 = t
            emit(OVERSHOOT, crossing.overshoot)
        elif crossing.rising:
            if r50 is not None:
                emit(PERIOD, t - r50)
            if f50 is not None:
                emit(NEGATIVE_WIDTH, t - f50)
            r50 = t
        else:
            if r50 is not None:
                emit(POSITIVE_WIDTH, t - r50)
            f50 = t

    return measurements


# STATISTICS

@dataclass
class Statistics:
    value_width: int = 20
    count_width: int = 48
    sum_width: int = 64
    squares_width: int = 96
    count: int = 0
    total: int = 0
    squares: int = 0
    minimum: int = 0
    maximum: int = 0
    overflow: int = 0

    def __post_init__(self) -> None:
        self.clear()

    def clear(self) -> None:
        self.count = 0
        self.total = 0
        self.squares = 0
        self.minimum = (1 << self.value_width) - 1
        self.maximum = 0
        self.overflow = 0

    def _saturate(self, value: int, width: int, flag: int) -> int:
        # The overflow bit is set only when the true value exceeds the range, not when it lands on the largest value.
        largest = (1 << width) - 1
        if value > largest:
            self.overflow |= flag
            return largest
        return value

    def add(self, value: int) -> None:
        assert 0 <= value < (1 << self.value_width)
        self.count = self._saturate(self.count + 1, self.count_width, OVF_COUNT)
        self.total = self._saturate(self.total + value, self.sum_width, OVF_SUM)
        self.squares = self._saturate(self.squares + value * value, self.squares_width, OVF_SQUARES)
        self.minimum = min(self.minimum, value)
        self.maximum = max(self.maximum, value)

    def snapshot(self) -> tuple[int, int, int, int, int, int]:
        return (self.count, self.total, self.squares, self.minimum, self.maximum, self.overflow)


def unit_statistics(measurements: Iterable[tuple[int, int]], units: list[Statistics] | None = None) -> list[Statistics]:
    if units is None:
        units = [Statistics() for _ in UNIT_NAMES]
    for unit, value in measurements:
        units[unit].add(value)
    return units


# RECORD AND READOUT WORDS

def record_words(sequence: int, flags: int, levels: Levels | None, hyst: int,
                 crossings: int, reread_cycles: int) -> list[int]:
    if levels is None:
        levels = Levels(0, 0, 0, 0, 0)
    word0 = (sequence & 0xFFFF) << 48 | (flags & 0xFFFF) << 32 | levels.top << 16 | levels.base
    word1 = levels.l10 << 48 | levels.l50 << 32 | levels.l90 << 16 | (hyst & CODE_MASK)
    word2 = (crossings & 0xFFFF) << 48 | (reread_cycles & 0xFFFF) << 32
    return [word0, word1, word2]


def readout_words(units: Sequence[Statistics]) -> list[int]:
    words = []
    mask64 = (1 << 64) - 1
    for number, unit in enumerate(units):
        words.append(number << 60 | unit.overflow << 48 | unit.count)
        words.append(unit.total)
        words.append(unit.squares & mask64)
        words.append(unit.squares >> 64)
        words.append(unit.maximum << 20 | unit.minimum)
    assert all(0 <= word <= mask64 for word in words)
    return words


# WHOLE SEGMENT

@dataclass
class SegmentResult:
    samples: list[int]
    hyst: int
    levels: Levels
    crossings: list[Crossing]
    measurements: list[tuple[int, int]]

    def record(self, sequence: int = 0, reread_cycles: int = 0) -> list[int]:
        return record_words(sequence, 0, self.levels, self.hyst, len(self.crossings), reread_cycles)

    def statistics(self) -> list[Statistics]:
        return unit_statistics(self.measurements)


def measure_segment(samples: Sequence[int], hyst: int) -> SegmentResult:
    assert len(samples) == SAMPLES_PER_SEGMENT
    levels = find_levels(histogram(samples))
    crossings = find_crossings(samples, levels, hyst)
    return SegmentResult(list(samples), hyst, levels, crossings, assemble(crossings))


# STREAM FRAMING

@dataclass
class Segment:
    sequence: int
    edge: int           # clk_core edge of the marker, counted from the reset pin's rise
    hyst: int
    flags: int = 0
    beats: list[int] = field(default_factory=list)

    @property
    def complete(self) -> bool:
        return self.flags == 0 and len(self.beats) == BEATS_PER_SEGMENT

    @property
    def dropped(self) -> bool:
        return self.flags != 0


def frame_stream(cycles: Iterable[tuple[int, int, int]], hyst: int | Sequence[int] = HYST_RESET,
                 cut_clear_cycles: int = CUT_CLEAR_CYCLES,
                 configured_edge: int = FIRST_READY_EDGE) -> list[Segment]:
    """Apply the marker rules to (valid, first, data) per clk_core cycle, the first entry being edge 1 after a core reset.

    configured_edge is the first edge at which the configuration that crossed after the reset is in force.
    The crossing's timing lies outside the model, so the caller gives it.
    """
    segments: list[Segment] = []
    current: Segment | None = None
    idle = None                      # None stands for the full count after reset
    clearing_until = max(FIRST_READY_EDGE, configured_edge)
    sequence = 0

    for edge, (valid, first, data) in enumerate(cycles, start=1):
        if edge <= RESET_IGNORED_EDGES:
            continue
        if not valid:
            if idle is not None:
                idle += 1
            continue

        if first:
            if current is not None and len(current.beats) < BEATS_PER_SEGMENT:
                current.flags |= FLAG_SHORT
                current.beats = []
                clearing_until = edge + cut_clear_cycles
            flags = 0
            if idle is not None and idle < MIN_IDLE_CYCLES:
                flags = FLAG_GAP
            elif edge < clearing_until:
                flags = FLAG_NOT_READY
            in_force = hyst if isinstance(hyst, int) else hyst[edge - 1]
            current = Segment(sequence, edge, in_force, flags)
            segments.append(current)
            sequence = (sequence + 1) & 0xFFFF
            if flags:
                current = None
        if current is not None and len(current.beats) < BEATS_PER_SEGMENT:
            current.beats.append(data)
        idle = 0

    return segments


def segment_record(segment: Segment) -> list[int]:
    if segment.dropped:
        return record_words(segment.sequence, segment.flags, None, segment.hyst, 0, 0)
    result = measure_segment(beats_to_samples(segment.beats), segment.hyst)
    return result.record(segment.sequence)


# DROPS COUNTER

def counts_as_drop(flags: int) -> bool:
    """Whether DROPS counts the segment of a record with these flags (interface revision C).

    A dropped segment counts unless it is flagged NOT_READY. The count does not depend on whether the
    segment's record was written or lost, so LOST and OVERRUN play no part.
    """
    dropped = flags & (FLAG_GAP | FLAG_SHORT | FLAG_NOT_READY)
    return bool(dropped) and not flags & FLAG_NOT_READY


def drop_count(segments: Iterable[Segment]) -> int:
    """DROPS over the segments framed after a core reset, those whose record was lost included.

    The model does not keep the result buffer, so it counts from the segments and not from the records.
    The register wraps at 32 bits, which no stream of the tests reaches.
    """
    return sum(counts_as_drop(segment.flags) for segment in segments)


# HEX FILES

def read_hex(path: str) -> list[int]:
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_cases(samples_path: str, config_path: str) -> list[tuple[list[int], int]]:
    beats = read_hex(samples_path)
    cases = []
    for index, word in enumerate(read_hex(config_path)):
        if not word >> 15:
            break
        segment_beats = beats[index * BEATS_PER_SEGMENT:(index + 1) * BEATS_PER_SEGMENT]
        if len(segment_beats) != BEATS_PER_SEGMENT:
            raise ValueError(f"segment {index}: {len(segment_beats)} beats in {samples_path}")
        cases.append((beats_to_samples(segment_beats), word & CODE_MASK))
    else:
        raise ValueError(f"{config_path} has no closing 0000 line")
    return cases


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.pme_model",
                                     description="Print the model's record and statistics for each segment of a case folder.")
    parser.add_argument("samples", help="samples.hex, 256 beats a segment")
    parser.add_argument("config", help="config.hex, one word a segment and a closing 0000")
    parser.add_argument("--crossings", action="store_true", help="also list every crossing")
    args = parser.parse_args(argv)

    for number, (samples, hyst) in enumerate(read_cases(args.samples, args.config)):
        result = measure_segment(samples, hyst)
        levels = result.levels
        print(f"segment {number}: hyst {hyst} top {levels.top} base {levels.base} "
              f"L10 {levels.l10} L50 {levels.l50} L90 {levels.l90} crossings {len(result.crossings)}")
        if args.crossings:
            for crossing in result.crossings:
                edge = "rise" if crossing.rising else "fall"
                print(f"  L{(10, 50, 90)[crossing.level]} {edge} turn {crossing.turn} time {crossing.time}")
        for name, unit in zip(UNIT_NAMES, result.statistics()):
            print(f"  {name:15s} count {unit.count} sum {unit.total} sumsq {unit.squares} "
                  f"min {unit.minimum} max {unit.maximum} ovf {unit.overflow}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
