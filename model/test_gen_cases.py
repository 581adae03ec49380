import os
import re

from model.gen_cases import (
    CASES_FOLDER, DEFAULT_FOLDER, cases, main, on_hysteresis_thresholds, on_level_zero_hyst, on_threshold, render,
    reset_cases, small_swing,
)
from model.pme_model import HYST_RESET, measure_segment


def lines(name):
    with open(os.path.join(DEFAULT_FOLDER, name)) as handle:
        return handle.read().splitlines()


def test_committed_cases_match_the_model():
    for name, text in render().items():
        with open(os.path.join(DEFAULT_FOLDER, name)) as handle:
            assert handle.read() == text, f"{name} is stale, run python3 -m model.gen_cases"


def test_committed_reset_cases_match_the_model():
    for name, text in render("reset_hysteresis").items():
        with open(os.path.join(CASES_FOLDER, "reset_hysteresis", name)) as handle:
            assert handle.read() == text, f"{name} is stale, run python3 -m model.gen_cases --set reset_hysteresis"


def test_check_mode_reports_a_changed_file(tmp_path):
    assert main(["--out", str(tmp_path)]) == 0
    assert main(["--out", str(tmp_path), "--check"]) == 0
    expect = tmp_path / "expect.hex"
    words = expect.read_text().splitlines()
    words[40] = f"{int(words[40], 16) ^ 1:016x}"
    expect.write_text("\n".join(words) + "\n")
    assert main(["--out", str(tmp_path), "--check"]) == 1


def test_file_formats():
    config = lines("config.hex")
    segments = len(config) - 1
    assert 16 <= segments <= 32
    assert config[-1] == "0000"
    assert all(re.fullmatch(r"[89a-f][0-9a-f]{3}", word) and int(word, 16) & 0x7000 == 0 for word in config[:-1])

    samples = lines("samples.hex")
    assert len(samples) == 256 * segments
    assert all(re.fullmatch(r"(0[0-9a-f]{3}){8}", word) for word in samples)

    expect = lines("expect.hex")
    assert len(expect) == 33 * segments
    assert all(re.fullmatch(r"[0-9a-f]{16}", word) for word in expect)


def test_square_wave_segment_words():
    # The square wave between codes 1000 and 3000 worked by hand in test_pme_model:
    # T = 48000, B = 16000, L10 = 19200, L50 = 32000, L90 = 44800, H = 16, 765 crossings,
    # 128 rises of 205 and 127 falls of 205.
    config = lines("config.hex")
    number = next(int(m.group(1)) for m in map(re.compile(r"(\d+)\s+square_16 ").match, lines("README.rst")) if m)
    assert config[number] == "8010"
    samples = lines("samples.hex")[256 * number:256 * number + 2]
    assert samples == ["03e8" * 8, "0bb8" * 8]
    words = [int(word, 16) for word in lines("expect.hex")[33 * number:33 * number + 33]]
    assert words[0:3] == [0x0000_0000_BB80_3E80, 0x4B00_7D00_AF00_0010, 0x02FD_0000_0000_0000]
    assert words[3:8] == [128, 128 * 205, 128 * 205 * 205, 0, 205 << 20 | 205]
    assert words[8:13] == [1 << 60 | 127, 127 * 205, 127 * 205 * 205, 0, 205 << 20 | 205]


def test_level_and_threshold_cases_fail_their_checks_at_another_hysteresis():
    by_name = {case.name: case for case in cases()}
    zero = by_name["on_level_zero_hyst"]
    threshold = by_name["on_threshold"]
    assert on_level_zero_hyst(measure_segment(zero.samples, 0))
    assert not on_level_zero_hyst(measure_segment(zero.samples, 1))
    assert not on_level_zero_hyst(measure_segment(by_name["on_level_steps"].samples, 0))
    assert on_threshold(measure_segment(threshold.samples, 4))
    assert not on_threshold(measure_segment(threshold.samples, 3))
    assert not on_threshold(measure_segment(threshold.samples, 5))


def test_reset_cases_depend_on_the_reset_value():
    # square_18 measures at 8 codes and not at 9, square_16 at 7 and not at 8, and no case measures at 16.
    by_name = {case.name: case for case in reset_cases()}
    assert HYST_RESET == 8
    assert all(case.hyst == HYST_RESET for case in reset_cases())
    assert small_swing(measure_segment(by_name["square_18"].samples, 8))
    assert measure_segment(by_name["square_18"].samples, 9).measurements == []
    assert on_hysteresis_thresholds(measure_segment(by_name["square_16"].samples, 8))
    assert not on_hysteresis_thresholds(measure_segment(by_name["square_16"].samples, 7))
    assert all(measure_segment(case.samples, 16).measurements == [] for case in reset_cases())


def test_reset_case_files():
    folder = os.path.join(CASES_FOLDER, "reset_hysteresis")
    with open(os.path.join(folder, "config.hex")) as handle:
        config = handle.read().splitlines()
    assert config == ["8008"] * len(reset_cases()) + ["0000"]
