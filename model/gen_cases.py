import argparse
import math
import os
import sys
from dataclasses import dataclass
from typing import Callable

from model.pme_model import (
    HYST_RESET, L10, L50, L90, NEGATIVE_WIDTH, OVERSHOOT, PERIOD, POSITIVE_WIDTH, SAMPLES_PER_SEGMENT,
    SegmentResult, measure_segment, readout_words, samples_to_beats,
)

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
DEFAULT_FOLDER = os.path.join(CASES_FOLDER, "edge")
MAX_CROSSINGS_PER_BEAT = 6


@dataclass
class Case:
    name: str
    hyst: int
    summary: str
    samples: list[int]
    check: Callable[[SegmentResult], bool]


# WAVEFORMS

def clamp(code: float) -> int:
    return max(0, min(4095, int(round(code))))


def triangle(low: int, high: int, slope: float, start: int = 0) -> list[int]:
    span = high - low
    period = 2 * span / slope
    samples = []
    for n in range(SAMPLES_PER_SEGMENT):
        phase = ((n + start) % period) * slope
        samples.append(clamp(low + (phase if phase <= span else 2 * span - phase)))
    return samples


def sine(offset: float, amplitude: float, period: float, phase: float = 0.0, dither: int = 0) -> list[int]:
    noise = Noise(1 + int(offset) + int(amplitude))
    return [clamp(offset + amplitude * math.sin(2 * math.pi * n / period + phase) + noise.next(dither))
            for n in range(SAMPLES_PER_SEGMENT)]


class Noise:
    # Own linear congruential generator, so that the files do not depend on the library's random module.
    def __init__(self, seed: int) -> None:
        self.state = seed & 0xFFFFFFFF

    def next(self, spread: int) -> int:
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return (self.state >> 16) % (2 * spread + 1) - spread if spread else 0


def with_noise(samples: list[int], spread: int, seed: int) -> list[int]:
    noise = Noise(seed)
    return [clamp(code + noise.next(spread)) for code in samples]


def repeat(pattern: list[int]) -> list[int]:
    return (pattern * (SAMPLES_PER_SEGMENT // len(pattern) + 1))[:SAMPLES_PER_SEGMENT]


def square(low: int, high: int, width: int) -> list[int]:
    return repeat([low] * width + [high] * width)


def edges(low: int, high: int, rising: list[list[int]], falling: list[list[int]], plateau: int) -> list[int]:
    samples = []
    index = 0
    while len(samples) < SAMPLES_PER_SEGMENT:
        samples += [low] * plateau + rising[index % len(rising)]
        samples += [high] * plateau + falling[index % len(falling)]
        index += 1
    return samples[:SAMPLES_PER_SEGMENT]


# CHECKS THAT A CASE HOLDS WHAT IT CLAIMS

def fractions(result: SegmentResult, level: int, rising: bool) -> set[int]:
    return {c.fraction for c in result.crossings if c.level == level and c.rising == rising}


def turns_late(result: SegmentResult) -> bool:
    return any(c.turn > c.index + 1 for c in result.crossings)


def lands_on_levels(result: SegmentResult) -> bool:
    targets = result.levels.by_index()
    on_level = [c for c in result.crossings if 16 * c.a == targets[c.level]]
    return {(c.level, c.rising) for c in on_level} == {(i, r) for i in (L10, L50, L90) for r in (True, False)}


def reaches(value: int, directions: tuple[bool, ...] = (True, False)) -> Callable[[SegmentResult], bool]:
    def check(result: SegmentResult) -> bool:
        return all(value in fractions(result, i, r) for i in (L10, L50, L90) for r in directions)
    return check


def unwrapped_sums(result: SegmentResult) -> bool:
    band = 16 * result.hyst
    levels = result.levels.by_index()
    return (any(level + band > 65535 for level in levels)
            and any(level - band < 0 for level in levels)
            and len(result.crossings) > 0)


def dr1_pair(result: SegmentResult) -> bool:
    return any(c.level == L50 and (c.a, c.b, c.fraction) == (1978, 2078, 179) and c.turn == c.index + 2
               for c in result.crossings) and result.levels.l50 == 32768


def whole_code_levels(result: SegmentResult) -> bool:
    return all(level % 16 == 0 for level in result.levels.by_index())


def touches(result: SegmentResult, level: int, above: bool) -> bool:
    target = result.levels.by_index()[level]
    samples = [16 * code for code in result.samples]
    side = (lambda value: value > target) if above else (lambda value: value < target)
    return any(samples[n] == target and side(samples[n - 1]) and side(samples[n + 1])
               for n in range(1, len(samples) - 1))


def on_level_zero_hyst(result: SegmentResult) -> bool:
    targets = result.levels.by_index()
    on_level = [c for c in result.crossings if 16 * c.a == targets[c.level]]
    return (result.hyst == 0
            and whole_code_levels(result)
            and lands_on_levels(result)
            and all(c.fraction == 0 and c.turn == c.index + 1 for c in on_level)
            and all(0 <= c.fraction <= 255 for c in result.crossings)
            and all(touches(result, i, above) for i in (L10, L50, L90) for above in (True, False)))


def on_threshold(result: SegmentResult) -> bool:
    band = 16 * result.hyst
    targets = result.levels.by_index()
    samples = [16 * code for code in result.samples]

    def held_then_turned(c) -> bool:
        sign = 1 if c.rising else -1
        threshold = targets[c.level] + sign * band
        return samples[c.turn - 1] == threshold and samples[c.turn] == threshold + sign * 16

    return (result.hyst > 0
            and whole_code_levels(result)
            and {(c.level, c.rising) for c in result.crossings if held_then_turned(c)}
            == {(i, r) for i in (L10, L50, L90) for r in (True, False)})


def has_overshoot(result: SegmentResult) -> bool:
    return any(unit == OVERSHOOT and value > 0 for unit, value in result.measurements)


def measures_all(result: SegmentResult) -> bool:
    return {unit for unit, _ in result.measurements} == set(range(6))


def no_crossings(result: SegmentResult) -> bool:
    return result.crossings == []


def widths_only(result: SegmentResult) -> bool:
    return {unit for unit, _ in result.measurements} == {PERIOD, POSITIVE_WIDTH, NEGATIVE_WIDTH}


def small_swing(result: SegmentResult) -> bool:
    swing = max(result.samples) - min(result.samples)
    return (17 <= swing <= 31
            and widths_only(result)
            and measure_segment(result.samples, 2 * result.hyst).measurements == [])


def on_hysteresis_thresholds(result: SegmentResult) -> bool:
    return result.measurements == [] and widths_only(measure_segment(result.samples, result.hyst - 1))


# SEGMENTS

def cases() -> list[Case]:
    # square wave between bins 20 and 220: L10, L50 and L90 are 16 * (648, 1928, 3208)
    low, high = 328, 3528
    on_level_rising = [[648], [1928], [3208], [648, 1928, 3208]]
    on_level_falling = [[3208], [1928], [648], [3208, 1928, 648]]
    near_rising = [[649], [1929], [3209]]
    near_falling = [[3207], [1927], [647]]
    dr1_ramp_up = [78 + 100 * k for k in range(40)]

    # touch each level, fall back, then cross it from a sample that lies on it
    zero_hyst_rising = [[648, 328, 640, 648, 656],
                        [1200, 1928, 1200, 1928, 1936],
                        [2600, 3208, 2600, 3208, 3216],
                        [640, 648, 656, 1920, 1928, 1936, 3200, 3208, 3216]]
    zero_hyst_falling = [[3208, 3528, 3216, 3208, 3200],
                         [2600, 1928, 2600, 1928, 1920],
                         [1200, 648, 1200, 648, 640],
                         [3216, 3208, 3200, 1936, 1928, 1920, 656, 648, 640]]

    # H = 4: reach L + 16H or L - 16H, fall back, reach it twice, then go one code beyond
    threshold_rising = [[652, 328, 646, 652, 652, 653],
                        [1200, 1932, 1200, 1926, 1932, 1932, 1933],
                        [2600, 3212, 2600, 3206, 3212, 3212, 3213]]
    threshold_falling = [[3204, 3528, 3210, 3204, 3204, 3203],
                         [2600, 1924, 2600, 1930, 1924, 1924, 1923],
                         [1200, 644, 1200, 650, 644, 644, 643]]

    return [
        Case("slow_triangle", 64, "triangle of 5 codes a sample, below the hysteresis",
             triangle(500, 3500, 5, start=300), lambda r: turns_late(r) and measures_all(r)),
        Case("slow_trapezoid", 100, "trapezoid with ramps of 5 codes a sample, below the hysteresis",
             edges(500, 3500, [[500 + 5 * k for k in range(1, 600)]], [[3500 - 5 * k for k in range(1, 600)]], 120),
             lambda r: turns_late(r) and measures_all(r)),
        Case("unit_ramp", 16, "ramp of one code a sample, tied modes, every level hit exactly",
             [1000 + n for n in range(SAMPLES_PER_SEGMENT)], lambda r: turns_late(r) and reaches(0, (True,))(r)),
        Case("falling_ramp", 32, "falling ramp of 1.75 codes a sample",
             [clamp(3600 - 1.75 * n) for n in range(SAMPLES_PER_SEGMENT)], turns_late),
        Case("noisy_triangle", 8, "triangle of 3 codes a sample with noise of 2 codes",
             with_noise(triangle(700, 3300, 3), 2, 7), turns_late),
        Case("sine_full", 16, "sine, offset 2048, amplitude 2000, period 64.7",
             sine(2048, 2000, 64.7), measures_all),
        Case("sine_low", 8, "sine, offset 1700, amplitude 600, period 200.3",
             sine(1700, 600, 200.3, 0.4), measures_all),
        Case("sine_upper_half", 32, "sine in the upper half alone (base bin 0), offset 3000, amplitude 900, period 23.3",
             sine(3000, 900, 23.3, 1.1), lambda r: r.levels.base == 128 and len(r.crossings) > 0),
        Case("sine_small", 4, "sine, offset 2048, amplitude 40, period 150",
             sine(2048, 40, 150, 2.0), measures_all),
        Case("sine_bottom", 16, "sine clipped at code 0, offset 1500, amplitude 1600, period 97",
             sine(1500, 1600, 97, 0.7), measures_all),
        Case("sine_top", 24, "sine clipped at code 4095, offset 2600, amplitude 1600, period 41",
             sine(2600, 1600, 41, 2.9), measures_all),
        Case("zero_hyst_dither", 0, "H = 0, sine of period 300 with noise of one code",
             sine(2048, 1500, 300, 0.2, dither=1), lambda r: len(r.crossings) > 6 * 2048 // 300),
        Case("zero_hyst_sine", 0, "H = 0, clean sine, offset 1500, amplitude 1000, period 77.7",
             sine(1500, 1000, 77.7, 0.5), measures_all),
        Case("hyst_above_amplitude", 200, "H = 200 above a sine of amplitude 100",
             sine(2048, 100, 90, 0.3), no_crossings),
        Case("hyst_beyond_range", 3000, "H = 3000 on a full swing, L + 16H above 65535 and L - 16H below 0",
             square(8, 4088, 64), unwrapped_sums),
        Case("hyst_max", 4095, "H = 4095, no state can turn",
             square(8, 4088, 32), no_crossings),
        Case("on_level_steps", 16, "steps of one sample landing exactly on L10, L50 and L90",
             edges(low, high, on_level_rising, on_level_falling, 28), lands_on_levels),
        Case("fraction_255", 16, "one sample just past each level, f = 255 rising and falling",
             edges(low, high, near_rising, near_falling, 28), reaches(255)),
        Case("dr1_ramp", 64, "ramp in steps of 100 codes through 1978, 2078, 2178 with H = 64",
             edges(8, 4088, [dr1_ramp_up], [dr1_ramp_up[::-1]], 150), dr1_pair),
        Case("flat_low", 16, "constant code 2000, empty upper half",
             [2000] * SAMPLES_PER_SEGMENT, no_crossings),
        Case("flat_high", 16, "constant code 3000, empty lower half",
             [3000] * SAMPLES_PER_SEGMENT, no_crossings),
        Case("square_16", 16, "square wave of period 16 between codes 1000 and 3000",
             square(1000, 3000, 8), measures_all),
        Case("clear_threshold", 0, "H = 0, one-sample dips 3/16 of a code under L10 on every lane (period 17)",
             repeat([2050] * 16 + [2027]), lambda r: r.levels.l10 == 32435 and len(r.crossings) > 0),
        Case("clear_threshold_hyst", 2, "H = 2, one-sample dips 3/16 of a code under L10 - 16H on every lane",
             repeat([2050] * 16 + [2025]), lambda r: r.levels.l10 == 32435 and len(r.crossings) > 0),
        Case("clear_threshold_l90", 0, "H = 0, dips 6/16 of a code under L90 on every lane (period 17, bins 127 and 128)",
             repeat([2040] * 6 + [2060] * 4 + [2054] * 2 + [2060] * 5), lambda r: r.levels.l90 == 32870 and len(r.crossings) > 0),
        Case("ringing_step", 16, "steps with ringing after each edge",
             edges(800, 3200, [[3600, 2950, 3380, 3090]], [[400, 1050, 620, 910]], 60),
             lambda r: has_overshoot(r) and measures_all(r)),
        Case("on_level_zero_hyst", 0, "H = 0, steps through samples equal to L10, L50 and L90, and touches of each",
             edges(low, high, zero_hyst_rising, zero_hyst_falling, 28), on_level_zero_hyst),
        Case("on_threshold", 4, "H = 4, samples equal to L + 16H and L - 16H, then one code beyond",
             edges(low, high, threshold_rising, threshold_falling, 28), on_threshold),
    ]


def reset_cases() -> list[Case]:
    # Codes 2032 to 2063 lie in bins 127 and 128 alone, which puts B, L50 and T at the codes 2040, 2048 and 2056.
    # No segment reaches code 2063, the least that turns L90 high, or starts above L90, so none measures a rise,
    # a fall or an overshoot.
    return [
        Case("square_18", HYST_RESET, "square wave of period 64 between codes 2039 and 2057",
             square(2039, 2057, 32), small_swing),
        Case("pulses_24", HYST_RESET, "pulses of 10 samples at code 2060 every 37 samples on code 2036",
             repeat([2036] * 27 + [2060] * 10), small_swing),
        Case("triangle_28", HYST_RESET, "triangle of one code a sample between codes 2034 and 2062",
             triangle(2034, 2062, 1), small_swing),
        Case("sine_28", HYST_RESET, "sine, offset 2048, amplitude 14, period 97.3, starting at its minimum",
             sine(2048, 14, 97.3, -math.pi / 2), small_swing),
        Case("noisy_square_20", HYST_RESET, "square wave of period 48 between codes 2038 and 2058 with noise of 2 codes",
             with_noise(square(2038, 2058, 24), 2, 11), small_swing),
        Case("square_16", HYST_RESET, "square wave of period 64 between codes 2040 and 2056, on both thresholds",
             square(2040, 2056, 32), on_hysteresis_thresholds),
    ]


@dataclass
class CaseSet:
    title: str
    cases: Callable[[], list[Case]]
    about: list[str]


SETS = {
    "edge": CaseSet("Crossing and interpolation edge cases", cases, []),
    "reset_hysteresis": CaseSet("Segments at the reset hysteresis", reset_cases, [
        "Every segment is measured at the hysteresis that ``HYST`` holds after a",
        "reset, 8 codes, so the testbench writes no ``HYST`` before them. Their codes",
        "lie in bins 127 and 128, which gives every segment B = 2040, L50 = 2048 and",
        "T = 2056 in codes. The L50 state turns on a sample above 2056 or below 2040.",
        "The swings of 18 to 28 codes give periods and widths and no rise or fall, and",
        "no measurement at all with 16 codes of hysteresis. The swing of 16 codes lies",
        "on both thresholds and gives no measurement.",
        "",
    ]),
}


# FILES

def crossings_per_beat(result: SegmentResult) -> int:
    counts = [0] * (SAMPLES_PER_SEGMENT // 8)
    for crossing in result.crossings:
        counts[crossing.turn // 8] += 1
    return max(counts)


def render(name: str = "edge") -> dict[str, str]:
    case_set = SETS[name]
    samples_lines, config_lines, expect_lines = [], [], []
    rows = []
    for number, case in enumerate(case_set.cases()):
        assert len(case.samples) == SAMPLES_PER_SEGMENT, case.name
        result = measure_segment(case.samples, case.hyst)
        if not case.check(result):
            raise AssertionError(f"segment {number} ({case.name}) does not hold what it claims")
        busiest = crossings_per_beat(result)
        if busiest > MAX_CROSSINGS_PER_BEAT:
            raise AssertionError(f"segment {number} ({case.name}) has {busiest} crossings in one beat")

        samples_lines += [f"{beat:032x}" for beat in samples_to_beats(case.samples)]
        config_lines.append(f"{0x8000 | case.hyst:04x}")
        expect_lines += [f"{word:016x}" for word in result.record() + readout_words(result.statistics())]
        rows.append((number, case.name, case.hyst, len(result.crossings), case.summary))
    config_lines.append("0000")

    return {
        "samples.hex": "\n".join(samples_lines) + "\n",
        "config.hex": "\n".join(config_lines) + "\n",
        "expect.hex": "\n".join(expect_lines) + "\n",
        "README.rst": readme(case_set, name, rows),
    }


def readme(case_set: CaseSet, name: str, rows: list[tuple[int, str, int, int, str]]) -> str:
    widths = [7, max(len(r[1]) for r in rows), 4, 9, max(len(r[4]) for r in rows)]
    rule = " ".join("=" * w for w in widths)
    header = ("segment", "name", "H", "crossings", "waveform")
    command = "python3 -m model.gen_cases" if name == "edge" else f"python3 -m model.gen_cases --set {name}"
    lines = [
        case_set.title,
        "=" * len(case_set.title),
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from the",
        "reference model and must not be edited by hand. To regenerate them, run",
        f"``{command}`` from the repository root, and",
        f"``{command} --check`` to compare them with the model.",
        "",
        *case_set.about,
        "``samples.hex`` holds 256 beats a segment (lane 0 in bits 15:0),",
        "``config.hex`` one word a segment (bit 15 set, hysteresis in bits 11:0) and a",
        "closing ``0000``, and ``expect.hex`` 33 words a segment: the three record words",
        "with the sequence number and reread cycles at 0, then the 30 readout words of",
        "the statistics of that segment alone. No beat holds more than six crossings.",
        "",
        rule,
        " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append(" ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases",
                                     description="Write a set of case segments and their expected words.")
    parser.add_argument("--set", default="edge", choices=sorted(SETS), help="case set (default edge)")
    parser.add_argument("--out", help="target folder (default tests/cases/SET)")
    parser.add_argument("--check", action="store_true", help="compare the folder with the model and write nothing")
    args = parser.parse_args(argv)
    if args.out is None:
        args.out = os.path.join(CASES_FOLDER, args.set)

    files = render(args.set)
    if args.check:
        stale = []
        for name, text in files.items():
            path = os.path.join(args.out, name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        for name in stale:
            print(f"gen_cases: {os.path.join(args.out, name)} differs from the model", file=sys.stderr)
        return 1 if stale else 0

    os.makedirs(args.out, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"gen_cases: {len(files['config.hex'].split()) - 1} segments written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
