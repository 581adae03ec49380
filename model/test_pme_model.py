import pytest

from model.pme_model import (
    FLAG_GAP, FLAG_LOST, FLAG_NOT_READY, FLAG_OVERRUN, FLAG_SHORT, HYST_RESET, L10, L50, L90,
    FALL, NEGATIVE_WIDTH, OVERSHOOT, PERIOD, POSITIVE_WIDTH, RISE,
    Levels, Statistics, assemble, counts_as_drop, drop_count, find_crossings, find_levels, frame_stream,
    histogram, lane_histograms, levels_from_bins, measure_segment, modes,
    readout_words, record_words, segment_record, split_beat,
)

# Levels of a full-swing segment: base bin 0 and top bin 255.
# B = 128, T = 65408, A = 65280, L10 = 128 + 6528, L50 = 128 + 32640, L90 = 128 + 58752
FULL_SWING = Levels(top=65408, base=128, l10=6656, l50=32768, l90=58880)

# Levels of a square wave between bins 20 and 220, all whole codes (648, 1928, 3208).
# B = 5248, T = 56448, A = 51200
STEPS = Levels(top=56448, base=5248, l10=10368, l50=30848, l90=51328)

# Levels of a square wave between codes 1000 (bin 62) and 3000 (bin 187).
# B = 16000, T = 48000, A = 32000
SQUARE = Levels(top=48000, base=16000, l10=19200, l50=32000, l90=44800)


def crossing_summary(crossings):
    return [(c.level, c.rising, c.turn, c.time) for c in crossings]


# BEATS AND HISTOGRAMS

def test_lane_split_ignores_upper_bits():
    beat = 0xF555_FABC_F001_F7FF_F800_FFFF_F123_F000
    assert split_beat(beat) == [0x000, 0x123, 0xFFF, 0x800, 0x7FF, 0x001, 0xABC, 0x555]


def test_histogram_per_lane_and_merged():
    samples = [0x015] * 8 + [0x100 * lane + 0x00F for lane in range(8)]
    lanes = lane_histograms(samples)
    assert lanes[0][1] == 1 and lanes[0][0] == 1 and sum(lanes[0]) == 2
    assert lanes[3][1] == 1 and lanes[3][48] == 1 and sum(lanes[3]) == 2
    merged = histogram(samples)
    assert merged[1] == 8
    assert [merged[16 * lane] for lane in range(8)] == [1] * 8
    assert sum(merged) == 16


# MODES AND LEVELS

def test_modes_ties_go_to_lower_bin():
    merged = [0] * 256
    merged[5] = 100
    merged[7] = 99
    merged[9] = 100
    merged[130] = 50
    merged[200] = 50
    assert modes(merged) == (5, 130)
    merged[140] = 51
    assert modes(merged) == (5, 140)


def test_empty_upper_half_gives_bin_128():
    samples = [1000] * 2048
    levels = find_levels(histogram(samples))
    # base bin 62: B = 16000, top bin 128: T = 32896, A = 16896
    assert levels == Levels(top=32896, base=16000, l10=16000 + 1689, l50=16000 + 8448, l90=16000 + 15206)


def test_empty_lower_half_gives_bin_0():
    levels = find_levels(histogram([3000] * 2048))
    # base bin 0: B = 128, top bin 187: T = 48000, A = 47872
    assert levels == Levels(top=48000, base=128, l10=128 + 4787, l50=128 + 23936, l90=128 + 43084)


def test_levels_truncate():
    # base 127, top 130: B = 32640, T = 33408, A = 768, A/10 = 76.8, 9A/10 = 691.2
    assert levels_from_bins(127, 130) == Levels(top=33408, base=32640, l10=32716, l50=33024, l90=33331)
    # base 126, top 128: A = 512, A/10 = 51.2, 9A/10 = 460.8
    assert levels_from_bins(126, 128) == Levels(top=32896, base=32384, l10=32435, l50=32640, l90=32844)
    assert levels_from_bins(0, 255) == FULL_SWING


# CROSSINGS

def test_dr1_latest_straddling_pair():
    # 16 * (1978, 2078, 2178) = (31648, 33248, 34848), L50 + 16H = 33792, so the state turns
    # at 2178 and the pair (1978, 2078) gives f = floor(256 * 1120 / 1600) = 179.
    crossings = find_crossings([1978, 2078, 2178], FULL_SWING, 64)
    assert crossing_summary(crossings) == [(L50, True, 2, 179)]
    assert (crossings[0].index, crossings[0].a, crossings[0].b, crossings[0].fraction) == (0, 1978, 2078, 179)


def test_dr1_in_full_segment():
    samples = [8] * 1000 + [1978, 2078, 2178] + [4088] * 1045
    result = measure_segment(samples, 64)
    assert result.levels == FULL_SWING
    # L10: pair (8, 1978) at j = 999, f = floor(256 * 6528 / 31520) = 53, turns at 1978
    # L50: pair (1978, 2078) at j = 1000, f = 179, turns at 2178
    # L90: pair (2178, 4088) at j = 1002, f = floor(256 * 24032 / 30560) = 201, turns at 4088
    assert crossing_summary(result.crossings) == [
        (L10, True, 1000, 999 * 256 + 53),
        (L50, True, 1002, 1000 * 256 + 179),
        (L90, True, 1003, 1002 * 256 + 201),
    ]
    assert result.measurements == [(RISE, (1002 * 256 + 201) - (999 * 256 + 53))]


def test_slow_rising_ramp_below_hysteresis():
    # 16s = 32000 + 160n, pair j = 4 (32640, 32800), f = floor(256 * 128 / 160) = 204,
    # turn where 32000 + 160n > 33792, n = 12
    samples = [2000 + 10 * n for n in range(31)]
    assert crossing_summary(find_crossings(samples, FULL_SWING, 64)) == [(L50, True, 12, 4 * 256 + 204)]


def test_slow_falling_ramp_below_hysteresis():
    # 16s = 33600 - 160n, pair j = 5 (32800, 32640), f = floor(256 * 32 / 160) = 51,
    # turn where 33600 - 160n < 31744, n = 12
    samples = [2100 - 10 * n for n in range(31)]
    assert crossing_summary(find_crossings(samples, FULL_SWING, 64)) == [(L50, False, 12, 5 * 256 + 51)]


def test_slow_ramp_segment_ties_and_exact_levels():
    # Codes 1000 to 3047: bins 63 to 189 hold 16 each, so base 63 and top 128 by the tie rule.
    # B = 16256, T = 32896, A = 16640, L10 = 17920, L50 = 24576, L90 = 31232.
    # 16s = 16000 + 16n lands on each level exactly at n = 120, 536 and 952, so f = 0 there.
    result = measure_segment([1000 + n for n in range(2048)], 16)
    assert result.levels == Levels(top=32896, base=16256, l10=17920, l50=24576, l90=31232)
    # turns where 16000 + 16n > L + 256
    assert crossing_summary(result.crossings) == [
        (L10, True, 137, 120 * 256),
        (L50, True, 553, 536 * 256),
        (L90, True, 969, 952 * 256),
    ]
    assert result.measurements == [(RISE, 952 * 256 - 120 * 256)]


def test_hysteresis_above_amplitude_gives_no_crossing():
    # Triangle from 1998 to 2098 around L50 (code 2048), H = 100 codes: 16 * 2098 < 32768 + 1600
    samples = [1998 + 2 * abs(50 - n % 100) for n in range(2048)]
    assert min(samples) == 1998 and max(samples) == 2098
    assert find_crossings(samples, FULL_SWING, 100) == []
    assert len(find_crossings(samples, FULL_SWING, 0)) > 0


def test_unwrapped_sums_never_rise_or_fall():
    # H = 3000, 16H = 48000: L50 + 48000 = 80768 and L90 + 48000 exceed 65535, so neither rises.
    # L10 + 48000 = 54656 < 65520 rises at sample 1 with f = floor(256 * 6656 / 65520) = 26.
    rising_first = [0, 4095] * 8
    assert crossing_summary(find_crossings(rising_first, FULL_SWING, 3000)) == [(L10, True, 1, 26)]
    # Starting high: L50 - 48000 and L10 - 48000 are below 0, so neither falls.
    # L90 - 48000 = 10880 falls at sample 1 with f = floor(256 * 6640 / 65520) = 25,
    # overshoot 65520 - 65408 = 112 from sample 0.
    falling_first = [4095, 0] * 8
    crossings = find_crossings(falling_first, FULL_SWING, 3000)
    assert crossing_summary(crossings) == [(L90, False, 1, 25)]
    assert crossings[0].overshoot == 112


def test_zero_hysteresis_noise():
    # 16 * (2047, 2048, 2049) = (32752, 32768, 32784) around L50 = 32768.
    # A sample on the level turns nothing. The pair (2048, 2049) is rising with f = 0.
    samples = [2047, 2049, 2047, 2048, 2049, 2047]
    crossings = find_crossings(samples, FULL_SWING, 0)
    assert crossing_summary(crossings) == [
        (L50, True, 1, 128),
        (L50, False, 2, 256 + 128),
        (L50, True, 4, 3 * 256),
        (L50, False, 5, 4 * 256 + 128),
    ]
    assert assemble(crossings) == [
        (POSITIVE_WIDTH, 384 - 128),
        (PERIOD, 768 - 128),
        (NEGATIVE_WIDTH, 768 - 384),
        (POSITIVE_WIDTH, 1152 - 768),
    ]


def test_levels_are_whole_codes_when_the_bins_differ_by_a_multiple_of_five():
    assert levels_from_bins(20, 220) == STEPS
    assert all(level % 16 == 0 for level in STEPS.by_index())
    assert levels_from_bins(126, 128).l10 % 16 != 0
    for base_bin in range(128):
        for top_bin in range(128, 256):
            whole = all(level % 16 == 0 for level in levels_from_bins(base_bin, top_bin).by_index())
            assert whole == ((top_bin - base_bin) % 5 == 0)


@pytest.mark.parametrize("level, code", [(L10, 648), (L50, 1928), (L90, 3208)])
def test_zero_hysteresis_sample_on_the_level(level, code):
    assert crossing_summary(find_crossings([code - 8, code, code + 8, code, code - 8], STEPS, 0)) == [
        (level, True, 2, 256),
        (level, False, 4, 768),
    ]
    assert crossing_summary(find_crossings([code - 8, code, code - 8, code, code + 8], STEPS, 0)) == [
        (level, True, 4, 768),
    ]
    assert crossing_summary(find_crossings([code + 8, code, code + 8, code, code - 8], STEPS, 0)) == [
        (level, False, 4, 768),
    ]
    assert find_crossings([code - 8, code, code - 8], STEPS, 0) == []
    assert find_crossings([code + 8, code, code + 8], STEPS, 0) == []


def test_zero_hysteresis_steps_through_every_level():
    rising = [640, 648, 656, 1920, 1928, 1936, 3200, 3208, 3216]
    assert crossing_summary(find_crossings(rising, STEPS, 0)) == [
        (L10, True, 2, 256),
        (L50, True, 5, 1024),
        (L90, True, 8, 1792),
    ]
    assert crossing_summary(find_crossings(rising[::-1], STEPS, 0)) == [
        (L90, False, 2, 256),
        (L50, False, 5, 1024),
        (L10, False, 8, 1792),
    ]


@pytest.mark.parametrize("level, code", [(L10, 648), (L50, 1928), (L90, 3208)])
def test_sample_on_the_hysteresis_threshold(level, code):
    assert crossing_summary(find_crossings([code - 2, code + 4, code + 4, code + 5], STEPS, 4)) == [
        (level, True, 3, 85),
    ]
    assert crossing_summary(find_crossings([code + 2, code - 4, code - 4, code - 5], STEPS, 4)) == [
        (level, False, 3, 85),
    ]
    assert crossing_summary(find_crossings([code - 2, code + 4, code - 2, code + 4, code + 5], STEPS, 4)) == [
        (level, True, 4, 512 + 85),
    ]
    assert find_crossings([code - 2, code + 4, code - 2, code + 4], STEPS, 4) == []
    assert find_crossings([code + 2, code - 4, code + 2, code - 4], STEPS, 4) == []


# FULL-SWING ALTERNATION, 24 CROSSINGS A BEAT

def alternating_segment():
    return [0 if n % 2 == 0 else 4095 for n in range(2048)]


def test_24_crossings_in_one_beat_and_their_order():
    result = measure_segment(alternating_segment(), 16)
    assert result.levels == FULL_SWING
    # rising pair (0, 4095), 16b = 65520: f = 26, 128, 230 for L10, L50, L90
    # falling pair (4095, 0): f = 25, 127, 229 for L90, L50, L10
    beat_one = [c for c in result.crossings if 8 <= c.turn < 16]
    assert len(beat_one) == 24
    assert crossing_summary(beat_one[:6]) == [
        (L90, False, 8, 7 * 256 + 25),
        (L50, False, 8, 7 * 256 + 127),
        (L10, False, 8, 7 * 256 + 229),
        (L10, True, 9, 8 * 256 + 26),
        (L50, True, 9, 8 * 256 + 128),
        (L90, True, 9, 8 * 256 + 230),
    ]
    # 1024 rising and 1023 falling turns on each level
    assert len(result.crossings) == 3 * 2047


def test_alternating_segment_statistics_and_words():
    result = measure_segment(alternating_segment(), 16)
    units = result.statistics()
    # rise 230 - 26, fall 229 - 25, period 512, positive width 256 - 1, negative width 256 + 1,
    # overshoot 65520 - 65408
    expected = {
        RISE: (1024, 204),
        FALL: (1023, 204),
        PERIOD: (1023, 512),
        POSITIVE_WIDTH: (1023, 255),
        NEGATIVE_WIDTH: (1023, 257),
        OVERSHOOT: (1023, 112),
    }
    for unit, (count, value) in expected.items():
        assert units[unit].snapshot() == (count, count * value, count * value * value, value, value, 0)

    assert result.record(sequence=0) == [0x0000_0000_FF80_0080, 0x1A00_8000_E600_0010, 0x17FD_0000_0000_0000]
    words = readout_words(units)
    assert len(words) == 30
    assert words[0:5] == [0x400, 0x33000, 0x28A4000, 0, 0xCC000CC]
    assert words[25] == 0x5000_0000_0000_03FF


# SQUARE WAVE AND OVERSHOOT

def square_wave():
    return [1000 if (n // 8) % 2 == 0 else 3000 for n in range(2048)]


def test_square_wave_measurements():
    result = measure_segment(square_wave(), 16)
    assert result.levels == SQUARE
    # rising pair j = 7 + 16k: f = floor(256 * (L - 16000) / 32000) = 25, 128, 230
    # falling pair j = 15 + 16k: f = floor(256 * (48000 - L) / 32000) = 25, 128, 230 for L90, L50, L10
    assert crossing_summary(result.crossings[:6]) == [
        (L10, True, 8, 7 * 256 + 25),
        (L50, True, 8, 7 * 256 + 128),
        (L90, True, 8, 7 * 256 + 230),
        (L90, False, 16, 15 * 256 + 25),
        (L50, False, 16, 15 * 256 + 128),
        (L10, False, 16, 15 * 256 + 230),
    ]
    # 128 rising edges (n = 8 to 2040) and 127 falling edges (n = 16 to 2032)
    assert len(result.crossings) == 3 * (128 + 127)
    units = result.statistics()
    expected = {
        RISE: (128, 205),
        FALL: (127, 205),
        PERIOD: (127, 4096),
        POSITIVE_WIDTH: (127, 2048),
        NEGATIVE_WIDTH: (127, 2048),
        OVERSHOOT: (127, 0),
    }
    for unit, (count, value) in expected.items():
        assert units[unit].snapshot() == (count, count * value, count * value * value, value, value, 0)


def test_overshoot_peak_window():
    # 16 * 3100 = 49600 and 16 * 3300 = 52800 against T = 48000
    samples = [1000, 1000, 3000, 3100, 3050, 1000, 3300, 1000, 3000, 1000]
    crossings = [c for c in find_crossings(samples, SQUARE, 16) if c.level == L90 and not c.rising]
    assert [(c.turn, c.overshoot) for c in crossings] == [(5, 1600), (7, 4800), (9, 0)]


def test_overshoot_from_sample_zero_when_started_high():
    crossings = find_crossings([3100, 3000, 1000], SQUARE, 16)
    assert [(c.level, c.rising, c.overshoot) for c in crossings] == [(L90, False, 1600), (L50, False, 0), (L10, False, 0)]
    # both falls on the pair (3000, 1000) at j = 1: L90 f = 25, L10 f = 230
    assert assemble(crossings) == [(OVERSHOOT, 1600), (FALL, 230 - 25)]


def test_rise_needs_r10_and_is_cleared_by_l10_fall():
    # A runt pulse turns L10 up and down without L90, then a full edge follows.
    samples = [1000, 2000, 1000, 3000]
    crossings = find_crossings(samples, SQUARE, 16)
    assert [(c.level, c.rising, c.turn) for c in crossings] == [
        (L10, True, 1), (L10, False, 2), (L10, True, 3), (L50, True, 3), (L90, True, 3)]
    # 16 * 2000 = 32000 stays on L50, which needs more than 32256.
    # Only the last L10 rise (pair j = 2, f = 25) pairs with L90 (j = 2, f = 230).
    assert assemble(crossings) == [(RISE, 230 - 25)]


# STATISTICS AT NARROWED WIDTHS

def narrow():
    return Statistics(value_width=8, count_width=10, sum_width=12, squares_width=16)


def test_count_saturates_alone():
    unit = narrow()
    for _ in range(1023):
        unit.add(0)
    assert unit.snapshot() == (1023, 0, 0, 0, 0, 0)
    unit.add(0)
    unit.add(0)
    assert unit.snapshot() == (1023, 0, 0, 0, 0, 0b001)


def test_sum_saturates_alone():
    unit = narrow()
    for _ in range(511):
        unit.add(8)
    unit.add(7)
    # 511 * 8 + 7 = 4095 lands on the largest sum without overflow
    assert unit.snapshot() == (512, 4095, 511 * 64 + 49, 7, 8, 0)
    unit.add(0)
    assert unit.overflow == 0
    unit.add(1)
    assert unit.snapshot() == (514, 4095, 511 * 64 + 49 + 1, 0, 8, 0b010)
    unit.add(8)
    assert unit.snapshot() == (515, 4095, 511 * 64 + 49 + 1 + 64, 0, 8, 0b010)


def test_squares_saturate_alone():
    unit = narrow()
    unit.add(255)
    assert unit.snapshot() == (1, 255, 65025, 255, 255, 0)
    unit.add(255)
    assert unit.snapshot() == (2, 510, 65535, 255, 255, 0b100)


def test_clear_restores_reset_values():
    unit = narrow()
    unit.add(255)
    unit.add(255)
    unit.clear()
    assert unit.snapshot() == (0, 0, 0, 255, 0, 0)
    full = Statistics()
    assert full.snapshot() == (0, 0, 0, 0xFFFFF, 0, 0)


# WORDS

def test_record_words_packing():
    levels = Levels(top=0x1234, base=0x0567, l10=0x0A0B, l50=0x0C0D, l90=0x0E0F)
    assert record_words(0xBEEF, 0b10000, levels, 0xABC, 0x0321, 0x0150) == [
        0xBEEF_0010_1234_0567, 0x0A0B_0C0D_0E0F_0ABC, 0x0321_0150_0000_0000]


def test_readout_words_packing():
    units = [Statistics() for _ in range(6)]
    units[3].count = 5
    units[3].total = 0x1_0000_0001
    units[3].squares = (0xDEADBEEF << 64) | 0x0123_4567_89AB_CDEF
    units[3].minimum = 0x00012
    units[3].maximum = 0xFEDCB
    units[3].overflow = 0b101
    words = readout_words(units)
    assert words[15:20] == [0x3005_0000_0000_0005, 0x1_0000_0001, 0x0123_4567_89AB_CDEF, 0xDEADBEEF, 0xFEDCB_00012]
    assert words[0:5] == [0, 0, 0, 0, 0xFFFFF]


# STREAM FRAMING

def idle(cycles):
    return [(0, 0, 0)] * cycles


def burst(beats, data=0):
    return [(1, 1, data)] + [(1, 0, data)] * (beats - 1)


def outcome(segments):
    return [(s.sequence, s.edge, s.flags, s.complete) for s in segments]


def test_first_marker_accepted_at_edge_72():
    assert outcome(frame_stream(idle(71) + burst(256))) == [(0, 72, 0, True)]


@pytest.mark.parametrize("edge", [72, 100, 149])
def test_marker_not_ready_until_configured(edge):
    assert outcome(frame_stream(idle(edge - 1) + burst(256), configured_edge=150)) == [(0, edge, FLAG_NOT_READY, False)]


def test_first_marker_accepted_once_configured():
    assert outcome(frame_stream(idle(149) + burst(256), configured_edge=150)) == [(0, 150, 0, True)]


@pytest.mark.parametrize("edge", [4, 5, 40, 70, 71])
def test_marker_not_ready_from_edge_4_to_71(edge):
    assert outcome(frame_stream(idle(edge - 1) + burst(256))) == [(0, edge, FLAG_NOT_READY, False)]


@pytest.mark.parametrize("edge", [1, 2, 3])
def test_marker_in_reset_is_ignored(edge):
    assert frame_stream(idle(edge - 1) + burst(256)) == []


def test_beat_after_reset_counts_for_gap():
    # A stray beat at edge 4 leaves 67 idle cycles before a marker at edge 72.
    assert outcome(frame_stream(idle(3) + [(1, 0, 0)] + idle(67) + burst(256))) == [(0, 72, FLAG_GAP, False)]


def test_gap_of_95_drops_and_96_accepts():
    # first segment at edges 72 to 327
    short_gap = frame_stream(idle(71) + burst(256) + idle(95) + burst(256))
    assert outcome(short_gap) == [(0, 72, 0, True), (1, 423, FLAG_GAP, False)]
    full_gap = frame_stream(idle(71) + burst(256) + idle(96) + burst(256))
    assert outcome(full_gap) == [(0, 72, 0, True), (1, 424, 0, True)]


def test_short_segment_then_not_ready_then_accepted():
    # 100 beats at edges 72 to 171, marker at 268 cuts them, its own segment is dropped
    # while the banks are cleared, and the marker at 268 + 256 + 96 = 620 is accepted.
    stream = idle(71) + burst(100) + idle(96) + burst(256) + idle(96) + burst(256)
    segments = frame_stream(stream)
    assert outcome(segments) == [(0, 72, FLAG_SHORT, False), (1, 268, FLAG_NOT_READY, False), (2, 620, 0, True)]
    assert segment_record(segments[1]) == [0x0001_0004_0000_0000, 0x0000_0000_0000_0008, 0]


def test_cutting_marker_without_idle_is_gap_only():
    segments = frame_stream(idle(71) + burst(10) + burst(256))
    assert outcome(segments) == [(0, 72, FLAG_SHORT, False), (1, 82, FLAG_GAP, False)]


def test_beats_are_counted_not_cycles():
    stream = idle(71) + burst(128, 1) + idle(50) + [(0, 1, 9)] + [(1, 0, 2)] * 128 + idle(96) + burst(256)
    segments = frame_stream(stream)
    # The marker bit with sample_valid at 0 is no marker. The segment ends at edge 71 + 128 + 51 + 128 = 378.
    assert outcome(segments) == [(0, 72, 0, True), (1, 475, 0, True)]
    assert segments[0].beats == [1] * 128 + [2] * 128


def test_hysteresis_in_force_at_marker():
    stream = idle(71) + burst(256) + idle(96) + burst(256)
    hyst = [HYST_RESET] * 423 + [40] * (len(stream) - 423)
    segments = frame_stream(stream, hyst)
    # marker edges 72 and 424, the new value is first held at edge 424
    assert [s.hyst for s in segments] == [HYST_RESET, 40]


def test_sequence_number_wraps():
    segments = frame_stream(idle(71) + [(1, 1, 0)] * 65537)
    assert len(segments) == 65537
    assert segments[-2].sequence == 0xFFFF
    assert segments[-1].sequence == 0
    # Each marker cuts nothing after the first, because every later segment is already dropped.
    assert segments[0].flags == FLAG_SHORT
    assert segments[1].flags == FLAG_GAP
    assert segments[-1].flags == FLAG_GAP


# DROPS COUNTER (INTERFACE REVISION C)

def markers(count):
    return [(1, 1, 0)] * count


def record_flags(segment):
    return segment_record(segment)[0] >> 32 & 0xFFFF


@pytest.mark.parametrize("flags, counted", [
    (0, False),
    (FLAG_GAP, True),
    (FLAG_SHORT, True),
    (FLAG_NOT_READY, False),
    (FLAG_OVERRUN, False),
    (FLAG_LOST, False),
    (FLAG_LOST | FLAG_OVERRUN, False),
    (FLAG_LOST | FLAG_GAP, True),
    (FLAG_LOST | FLAG_SHORT, True),
    (FLAG_LOST | FLAG_NOT_READY, False),
])
def test_drops_count_every_drop_but_not_ready(flags, counted):
    assert counts_as_drop(flags) == counted


def test_drops_leave_out_the_reset_wait():
    # Revision B counted this NOT_READY drop, revision C does not.
    segments = frame_stream(idle(39) + burst(256))
    assert outcome(segments) == [(0, 40, FLAG_NOT_READY, False)]
    assert drop_count(segments) == 0


def test_drops_of_the_interface_example():
    # The example of the interface document: a NOT_READY marker at edge 40 and a GAP marker at the next
    # beat, then twice an accepted segment of 100 beats cut after 96 idle cycles by a marker that finds
    # the banks being cleared, the first cutting marker followed by a GAP marker at the next beat. With
    # result_ready held at 0 the buffer takes the records of segments 0 to 3 and loses those of 4 to 6,
    # which the model does not decide and the count does not depend on. Seven drops, of which DROPS
    # counts the four flagged GAP or SHORT, two of them with their record lost.
    stream = (idle(39) + markers(2) + idle(96) + burst(100) + idle(96) + markers(2)
              + idle(96) + burst(100) + idle(96) + markers(1))
    segments = frame_stream(stream)
    assert outcome(segments) == [
        (0, 40, FLAG_NOT_READY, False),
        (1, 41, FLAG_GAP, False),
        (2, 138, FLAG_SHORT, False),
        (3, 334, FLAG_NOT_READY, False),
        (4, 335, FLAG_GAP, False),
        (5, 432, FLAG_SHORT, False),
        (6, 628, FLAG_NOT_READY, False),
    ]
    assert sum(s.dropped for s in segments) == 7
    assert drop_count(segments) == 4
    # The rule reads the same from the records' flag fields.
    assert [counts_as_drop(record_flags(s)) for s in segments] == [False, True, True, False, True, True, False]


def test_drops_leave_out_complete_segments():
    segments = frame_stream(idle(71) + burst(256) + idle(95) + burst(256) + idle(96) + burst(256))
    assert outcome(segments) == [(0, 72, 0, True), (1, 423, FLAG_GAP, False), (2, 775, 0, True)]
    assert drop_count(segments) == 1
    assert [counts_as_drop(record_flags(s)) for s in segments] == [False, True, False]


def test_drops_count_segments_whose_record_was_lost():
    # A marker at every beat drops a segment a cycle, faster than the one record in three cycles that
    # leaves the buffer, so most of these records are lost. DROPS counts every one of them.
    segments = frame_stream(idle(71) + markers(30))
    assert [s.flags for s in segments] == [FLAG_SHORT] + [FLAG_GAP] * 29
    assert drop_count(segments) == 30
