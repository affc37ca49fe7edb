# ----------------------------------------------------------------------
# test_pea_model.py
# Unit tests of the reference model
# ----------------------------------------------------------------------

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pea_model as model

CASES = model.REPO / "tests" / "cases"
GEN_CASES = Path(__file__).resolve().parent / "gen_cases.py"


def one_layer(width, height, kernel3, groups, tlen, relu=False):
    return model.Settings(width=width, height=height, kernel3=kernel3, relu=relu,
                          groups=groups, tlen=tlen)


def bank_of(pixels, width, height):
    return model.Bank(pixels=pixels, width=width, height=height,
                      beats=len(pixels), valid=True)


def filter_beats(weights):
    words = [model.pack_bytes(weights[i:i + 8]) for i in range(0, len(weights), 8)]
    return [(model.DEST_FILTER, i == len(words) - 1, word) for i, word in enumerate(words)]


def item(dest, words):
    return [(dest, i == len(words) - 1, word) for i, word in enumerate(words)]


def frame_beats(pixels):
    return [(pixel, i == len(pixels) - 1) for i, pixel in enumerate(pixels)]


# ----------------------------------------------------------------------
# Bitmap and package
# ----------------------------------------------------------------------

def test_bitmap_marks_nonzero_bytes():
    assert model.bitmap([0] * 16) == 0
    assert model.bitmap([1] + [0] * 15) == 0x0001
    assert model.bitmap([0] * 15 + [-128]) == 0x8000
    assert model.bitmap([0, -1, 0, 127] + [0] * 12) == 0x000A
    assert model.bitmap([5] * 16) == 0xFFFF


def test_package_lanes_is_read():
    assert model.package_lanes() in (2, 4)


def test_lanes_other_than_two_or_four_are_refused():
    with pytest.raises(ValueError):
        model.check_lanes(3)


def test_layer_register_fields():
    settings = one_layer(16, 16, True, 2, 18, relu=True)
    assert settings.register() == 0x447FF
    assert model.Settings.from_register(0x8077) == one_layer(8, 8, False, 1, 3)


# ----------------------------------------------------------------------
# Frames and banks
# ----------------------------------------------------------------------

def test_frames_are_cut_at_tlast():
    beats = [([1] * 16, False), ([2] * 16, True), ([3] * 16, True), ([4] * 16, False)]
    frames = model.split_frames(beats)
    assert [len(frame) for frame in frames] == [2, 1, 1]


def test_bank_is_valid_only_with_exactly_h_times_w_beats():
    pixel = [1] * 16
    assert model.fill_bank([pixel] * 16, 4, 4).valid
    assert not model.fill_bank([pixel] * 15, 4, 4).valid
    assert not model.fill_bank([pixel] * 17, 4, 4).valid


def test_beats_past_256_are_not_stored():
    bank = model.fill_bank([[1] * 16] * 300, 16, 16)
    assert len(bank.pixels) == 256
    assert bank.beats == 300
    assert not bank.valid


def tiny_layer_streams():
    settings = one_layer(1, 1, False, 1, 2)
    weights = [0] * 16
    weights[0] = 1
    table = [model.scale_word(1, 0, 0)] * 16
    load = item(model.DEST_TEMPLATE, model.standard_template(False))
    load += item(model.DEST_TABLE, table)
    for _ in range(16):
        load += filter_beats(weights)
    return settings, load


def test_short_frame_is_dropped_and_next_frame_used():
    settings, load = tiny_layer_streams()
    west = frame_beats([[9] * 16, [9] * 16]) + frame_beats([[7] + [0] * 15])
    result = model.simulate([settings.register()], west, load, 4)
    assert result.drops == 1
    assert result.regs[9] == 1
    assert result.lines_base[0][0][0] == 7
    assert result.passed == [(list(data), last, index in (0, 2))
                             for index, (data, last) in enumerate(west)]


def test_bank_with_other_sampled_size_is_dropped_at_layer_start():
    settings, load = tiny_layer_streams()
    other = one_layer(2, 1, False, 1, 2).register()
    west = frame_beats([[9] * 16, [9] * 16]) + frame_beats([[5] + [0] * 15])
    result = model.simulate([settings.register()], west, load, 4,
                            samples=[other, settings.register()])
    assert result.drops == 1
    assert result.lines_base[0][0][0] == 5


# ----------------------------------------------------------------------
# First-beat marks and reset recovery
# ----------------------------------------------------------------------

def test_sender_marks_the_first_beat_and_every_beat_after_tlast():
    assert model.first_marks([False, False, True, True, False, True]) == \
        [True, False, False, True, True, False]
    beats = frame_beats([[1] * 16, [2] * 16]) + frame_beats([[3] * 16])
    assert [user for _, _, user in model.marked_west(beats)] == [True, False, True]
    load = item(model.DEST_TABLE, [1, 2, 3]) + item(model.DEST_TEMPLATE, [4])
    assert [user for *_, user in model.marked_load(load)] == [True, False, False, True]


def test_given_marks_are_kept():
    beats = [([1] * 16, False, False), ([2] * 16, True, True)]
    assert [user for _, _, user in model.marked_west(beats)] == [False, True]


def test_pass_beats_carry_the_west_marks():
    settings, load = tiny_layer_streams()
    west = [([4] * 16, False, False), ([7] + [0] * 15, True, True)]
    result = model.simulate([settings.register()], west, load, 4)
    assert [(last, user) for _, last, user in result.passed] == [(False, False), (True, True)]


def test_west_beats_ahead_of_the_first_mark_are_not_stored():
    settings, load = tiny_layer_streams()
    cut = [([9] * 16, False, False), ([9] * 16, True, False)]
    west = cut + [([7] + [0] * 15, True, True)]
    result = model.simulate([settings.register()], west, load, 4)
    assert result.drops == 0
    assert result.lines_base[0][0][0] == 7
    assert len(result.passed) == 3


def test_unmarked_rest_of_a_cut_frame_without_tlast_is_skipped():
    settings, load = tiny_layer_streams()
    west = [([9] * 16, False, False)] * 3 + [([5] + [0] * 15, True, True)]
    result = model.simulate([settings.register()], west, load, 4)
    assert result.drops == 0
    assert result.lines_base[0][0][0] == 5


def test_marks_after_the_recovery_are_ignored():
    load = tiny_layer_streams()[1]
    settings = one_layer(2, 1, False, 1, 2)
    west = [([1] * 16, False, True), ([2] * 16, True, True)]
    result = model.simulate([settings.register()], west, load, 4)
    assert result.drops == 0
    assert result.layers[0].bank.pixels == [[1] * 16, [2] * 16]


def test_load_beats_ahead_of_the_first_mark_are_dropped():
    settings, load = tiny_layer_streams()
    cut = [(model.DEST_FILTER, False, 0x0101010101010101, False)] * 2
    west = frame_beats([[3] * 16])
    result = model.simulate([settings.register()], west, cut + model.marked_load(load), 4)
    clean = model.simulate([settings.register()], west, load, 4)
    assert result.regs == clean.regs
    assert result.lines_base == clean.lines_base


def test_a_stream_with_no_mark_is_not_taken():
    assert model.recovered(model.marked_west([([1] * 16, True, False)])) == []


# ----------------------------------------------------------------------
# Row costs and dealing
# ----------------------------------------------------------------------

def test_row_cost_counts_nonzero_bytes_and_positions():
    pixels = [[1] * 16, [0] * 16, [0, 3] + [0] * 14, [0] * 16]
    costs = model.row_costs(bank_of(pixels, 2, 2))
    assert costs == [16 + 16, 1 + 16]


def test_all_zero_bank_is_dealt_evenly():
    bank = bank_of([[0] * 16] * 64, 4, 16)
    deal = model.deal_rows(model.row_costs(bank))
    assert deal == [[4 * j + r for r in range(4)] for j in range(4)]


def test_dealing_with_ties_and_partial_last_group():
    deal = model.deal_rows([10, 30, 30, 5, 7, 7])
    assert deal == [[1, 2, 0, 3], [None, None, 5, 4]]
    assert model.deal_registers(deal) == [0xF3021, 0xC4500, 0, 0]


def test_dealing_gives_densest_row_to_lowest_total():
    deal = model.deal_rows([40, 30, 20, 10, 1, 2, 3, 4])
    assert deal[0] == [0, 1, 2, 3]
    assert deal[1] == [4, 5, 6, 7]


# ----------------------------------------------------------------------
# Column scheduler
# ----------------------------------------------------------------------

def filters_with_counts(counts, taps=144):
    return [[1] * count + [0] * (taps - count) for count in counts]


def least_count_without_capacity(counts):
    totals = [0] * 4
    columns = []
    for count in counts:
        column = min(range(4), key=lambda c: (totals[c], c))
        columns.append(column)
        totals[column] += count
    return [columns.count(column) for column in range(4)]


def place(counts, lanes):
    scheduler = model.Scheduler(lanes)
    for weights in filters_with_counts(counts):
        scheduler.add(weights)
    return scheduler


def test_scheduler_r3_sequence_gives_four_filters_per_column():
    counts = [60, 60] + [20] * 14
    assert least_count_without_capacity(counts) == [3, 3, 5, 5]
    scheduler = place(counts, 4)
    columns = [column for column, _ in scheduler.sets[-1]]
    assert [columns.count(column) for column in range(4)] == [4, 4, 4, 4]
    assert scheduler.fmap() == 0x44E4EEE4
    assert scheduler.counts == [120, 120, 80, 80]


def test_scheduler_r9_sequence_gives_four_filters_per_column():
    counts = [0] * 4 + [50] * 12
    assert least_count_without_capacity(counts)[0] == 7
    scheduler = place(counts, 4)
    columns = [column for column, _ in scheduler.sets[-1]]
    assert columns[:4] == [0, 0, 0, 0]
    assert [columns.count(column) for column in range(4)] == [4, 4, 4, 4]
    assert [lane for _, lane in scheduler.sets[-1][:4]] == [0, 1, 2, 3]


def test_scheduler_with_two_lanes():
    scheduler = place([60, 20, 20, 20, 20, 20, 20, 20], 2)
    columns = [column for column, _ in scheduler.sets[-1]]
    assert [columns.count(column) for column in range(4)] == [2, 2, 2, 2]
    assert scheduler.fmap() >> 16 == 0


def test_filter_beats_past_the_32nd_are_neither_stored_nor_counted():
    scheduler = model.Scheduler(2)
    words = [0x0101010101010101] * 34
    weights = model.filter_weights(words[:model.FILTER_BEATS])
    scheduler.add(weights)
    assert scheduler.counts[0] == 256
    settings, load = tiny_layer_streams()
    long_filter = filter_beats([1] * (34 * 8))
    load = load[:-len(filter_beats([0] * 16))] + long_filter
    result = model.simulate([settings.register()], frame_beats([[1] * 16]), load, 4)
    assert sum(result.regs[5:9]) == 15 + 256


def test_count_saturates():
    scheduler = model.Scheduler(4)
    scheduler.counts = [65530, 65530, 65530, 65530]
    scheduler.add([1] * 144)
    assert scheduler.counts[0] == 65535


# ----------------------------------------------------------------------
# Template and padding
# ----------------------------------------------------------------------

def test_standard_template_keeps_the_slot_rule():
    words = model.standard_template(True)
    assert len(words) == 18
    assert model.word_taps(words[1]) == list(range(8, 16))
    model.check_template(words)


def test_slot_rule_violation_is_refused():
    with pytest.raises(ValueError):
        model.check_template([model.taps_word([1, 0, 2, 3, 4, 5, 6, 7])])
    model.check_template([model.taps_word([255] * 8)])


def test_null_and_invalid_taps_hold_zero():
    assert not model.tap_valid(255, True)
    assert not model.tap_valid(9 * 16, True)
    assert model.tap_valid(8 * 16 + 15, True)
    assert not model.tap_valid(16, False)
    bank = bank_of([[1] * 16], 1, 1)
    weights = [1] * 160
    total, macs = model.convolve(bank, [255, 17, 16 + 2, 3], weights, 0, 0, False)
    assert (total, macs) == (1, 1)


def ones_in_channel_zero(width, height):
    return bank_of([[1] + [0] * 15 for _ in range(width * height)], width, height)


def test_padding_of_a_three_by_three_kernel():
    bank = ones_in_channel_zero(3, 3)
    taps = model.template_taps(model.standard_template(True))
    weights = [0] * 144
    for position in range(9):
        weights[16 * position] = 1
    sums = [[model.convolve(bank, taps, weights, y, x, True)[0] for x in range(3)]
            for y in range(3)]
    assert sums == [[4, 6, 4], [6, 9, 6], [4, 6, 4]]


def test_tap_position_and_channel():
    pixels = [[0] * 16 for _ in range(4)]
    pixels[3][5] = 2
    bank = bank_of(pixels, 2, 2)
    tap = 8 * 16 + 5
    assert model.tap_activation(bank, tap, 0, 0, True) == 2
    assert model.tap_activation(bank, tap, 1, 1, True) == 0


def test_products_are_signed_and_sums_wrap():
    bank = bank_of([[-128] + [0] * 15], 1, 1)
    total, _ = model.convolve(bank, [0], [-128] + [0] * 15, 0, 0, False)
    assert total == 16384
    assert model.wrap32(2 ** 31) == -2 ** 31
    assert model.wrap32(-2 ** 31 - 1) == 2 ** 31 - 1


# ----------------------------------------------------------------------
# Requantization
# ----------------------------------------------------------------------

@pytest.mark.parametrize("total, scale, shift, base, eco", [
    (5, 3, 0, 15, 15),
    (-5, 3, 0, -15, -15),
    (5, 1, 1, 2, 2),
    (7, 1, 1, 3, 4),
    (-1, 1, 1, -1, 0),
    (-3, 1, 1, -2, -2),
    (-5, 1, 1, -3, -2),
    (-7, 1, 1, -4, -4),
    (6, 1, 2, 1, 2),
    (5, 1, 2, 1, 1),
    (7, 1, 2, 1, 2),
    (-6, 1, 2, -2, -2),
    (-10, 1, 2, -3, -2),
    (-9, 1, 2, -3, -2),
    (3, 3, 2, 2, 2),
])
def test_truncation_and_round_half_even(total, scale, shift, base, eco):
    word = model.scale_word(scale, shift, 0)
    assert model.requantize(total, word, False, False) == base
    assert model.requantize(total, word, False, True) == eco


def test_bias_saturation_and_relu():
    word = model.scale_word(1, 0, 0)
    assert model.requantize(1000, word, False, False) == 127
    assert model.requantize(-1000, word, False, False) == -128
    assert model.requantize(-1000, word, True, False) == 0
    assert model.requantize(-1, word, True, True) == 0
    assert model.requantize(1, word, True, False) == 1
    assert model.requantize(-5, model.scale_word(1, 0, -1), False, False) == -6
    assert model.requantize(100, model.scale_word(1, 0, 27), False, False) == 127
    assert model.requantize(100, model.scale_word(1, 0, 28), False, False) == 127
    assert model.requantize(-100, model.scale_word(1, 0, -28), False, False) == -128
    assert model.requantize(-100, model.scale_word(1, 0, -29), False, False) == -128


def test_rounding_can_reach_the_limit():
    word = model.scale_word(1, 1, 0)
    assert model.requantize(253, word, False, False) == 126
    assert model.requantize(253, word, False, True) == 126
    assert model.requantize(255, word, False, True) == 127
    assert model.requantize(-255, word, False, False) == -128
    assert model.requantize(-257, word, False, True) == -128


def test_unused_scale_bits_are_ignored_and_shift_31_is_exact():
    word = model.scale_word(65535, 31, 0)
    noisy = word | (0x7FF << 21) | (0xFFFF << 48)
    for candidate in (word, noisy):
        assert model.requantize(2 ** 20, candidate, False, False) == 31
        assert model.requantize(2 ** 20, candidate, False, True) == 32
        assert model.requantize(-1, candidate, False, False) == -1
        assert model.requantize(-1, candidate, False, True) == 0
        assert model.requantize(2 ** 31 - 1, candidate, False, False) == 127


# ----------------------------------------------------------------------
# Line packing
# ----------------------------------------------------------------------

def test_lines_with_four_lanes():
    results = [[[16 * g + 4 * p + k for k in range(16)] for p in range(3)] for g in range(2)]
    lines = model.pack_lines(results, 3, 4)
    assert len(lines) == 6
    assert lines[4] == (results[1][1], False)
    assert [last for _, last in lines] == [False, False, True] * 2


def test_lines_with_two_lanes_and_odd_group_count():
    results = [[[10 * g + p + 1] * 8 for p in range(2)] for g in range(3)]
    lines = model.pack_lines(results, 2, 2)
    assert len(lines) == 4
    assert lines[0] == ([1] * 8 + [11] * 8, False)
    assert lines[1] == ([2] * 8 + [12] * 8, True)
    assert lines[2] == ([21] * 8 + [0] * 8, False)
    assert lines[3] == ([22] * 8 + [0] * 8, True)


def test_two_and_four_lanes_give_the_same_bytes():
    pixels = [[(7 * p + c) % 11 - 5 for c in range(16)] for p in range(4)]
    weights = [[(3 * k + t) % 7 - 3 for t in range(16)] for k in range(16)]
    table = [model.scale_word(1 + k, k % 3, k - 8) for k in range(16)]
    lines = []
    for lanes, groups in ((4, 1), (2, 2)):
        settings = one_layer(2, 2, False, groups, 2)
        load = item(model.DEST_TEMPLATE, model.standard_template(False))
        load += item(model.DEST_TABLE, table)
        for filter_weights in weights:
            load += filter_beats(filter_weights)
        result = model.simulate([settings.register()], frame_beats(pixels), load, lanes)
        lines.append(result.lines_eco)
    assert lines[0] == lines[1]


def test_identity_layer_reproduces_its_input():
    pixel = [0, 5, -7, 0, 127, -128, 1, 0, 0, 0, 3, 0, 0, -1, 0, 2]
    load = item(model.DEST_TEMPLATE, model.standard_template(False))
    load += item(model.DEST_TABLE, [model.scale_word(1, 0, 0)] * 16)
    for channel in range(16):
        weights = [0] * 16
        weights[channel] = 1
        load += filter_beats(weights)
    settings = one_layer(1, 1, False, 1, 2)
    result = model.simulate([settings.register()], frame_beats([pixel]), load, 4)
    assert result.lines_base == [(pixel, True)]
    assert result.layers[0].macs == 8


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def test_line_formats():
    assert model.load_line(2, True, 0x1234) == "50000000000001234"
    assert model.load_line(2, True, 0x1234, True) == "d0000000000001234"
    assert model.west_line([1] + [0] * 15, True) == "1" + "0" * 30 + "01"
    assert model.west_line([1] + [0] * 15, False, True) == "2" + "0" * 30 + "01"
    data = [0] * 15 + [-1]
    assert model.result_line(data, True) == "18000" + "ff" + "0" * 30


def test_written_case_reads_back(tmp_path):
    pixels = [[(p * 5 + c) % 9 - 4 for c in range(16)] for p in range(4)]
    settings = one_layer(2, 2, True, 1, 18, relu=True)
    table = [model.scale_word(3, 1, k) for k in range(16)]
    load = item(model.DEST_TEMPLATE, model.standard_template(True))
    load += item(model.DEST_TABLE, table)
    for k in range(16):
        load += filter_beats([(k + t) % 5 - 2 for t in range(144)])
    west = frame_beats(pixels)
    result = model.simulate([settings.register()], west, load, 4)
    model.write_case(tmp_path, [settings.register()], west, load, result, 16)

    widths = {"config.hex": 8, "west.hex": 33, "load.hex": 17, "expect_base.hex": 37,
              "expect_eco.hex": 37, "regs.hex": 8, "pass.hex": 33}
    for name, width in widths.items():
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0].startswith("//") and "gen_cases.py" in lines[0]
        assert all(len(line) == width for line in lines[1:])

    config, registers, west_back, load_back = model.read_case(tmp_path)
    assert config == [settings.register(), 4, len(load), 4, 1, 16, 0, 0]
    assert registers == [settings.register()]
    assert west_back == model.marked_west(west)
    assert load_back == model.marked_load(load)
    again = model.simulate(registers, west_back, load_back, 4)
    expected = model.read_hex(tmp_path / "expect_base.hex")
    assert [int(model.result_line(*line), 16) for line in again.lines_base] == expected
    assert len(model.read_hex(tmp_path / "regs.hex")) == model.REGS_WORDS


def test_generator_is_deterministic_and_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(GEN_CASES), "--out", str(tmp_path), "small", "sat", "halves"],
                   check=True, capture_output=True)
    for name in ("small", "sat", "halves"):
        comparison = filecmp.dircmp(tmp_path / name, CASES / name)
        assert not comparison.diff_files and not comparison.left_only


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------

def case_result(name, lanes):
    _, registers, west, load = model.read_case(CASES / name)
    return model.simulate(registers, west, load, lanes)


def filters_per_column(fmap, lanes):
    columns = [(fmap >> (2 * k)) & 3 for k in range(4 * lanes)]
    return [columns.count(column) for column in range(4)]


@pytest.mark.parametrize("name", ["r3_counts", "r9_zero"])
def test_review_cases_show_lanes_filters_per_column(name):
    lanes = model.package_lanes()
    regs = model.read_hex(CASES / name / "regs.hex")
    assert filters_per_column(regs[0], lanes) == [lanes] * 4


def test_sat_case_reaches_both_limits_and_exact_halves():
    lanes = model.package_lanes()
    result = case_result("sat", lanes)
    for lines in (result.lines_base, result.lines_eco):
        values = [value for data, _ in lines for value in data]
        assert 127 in values and -128 in values
    assert result.lines_base != result.lines_eco

    run = result.layers[0]
    group = 4 * lanes
    halves = set()
    for group_index, group_sums in enumerate(run.sums):
        for position_sums in group_sums:
            for k, total in enumerate(position_sums):
                scale, shift, _ = model.split_scale_word(run.table[group_index * group + k])
                product = total * scale
                if shift and product % (1 << shift) == 1 << (shift - 1):
                    halves.add((product > 0, (product >> shift) & 1))
    assert halves == {(True, 0), (True, 1), (False, 0), (False, 1)}


def test_halves_case_rounds_apart_at_every_shift_in_every_column():
    """The round bit is bit n - 1 of the product and the sticky bits lie
    below it. Every column must see, at every shift n from 2 to 31, an
    exact half with an even and with an odd quotient, and at odd n a
    product whose dropped bits are n - 1 and n - 2 alone with an even
    quotient."""
    lanes = model.package_lanes()
    run = case_result("halves", lanes).layers[0]
    group = 4 * lanes
    seen = {column: set() for column in range(4)}
    for group_index, group_sums in enumerate(run.sums):
        for position_sums in group_sums:
            for k, total in enumerate(position_sums):
                index = group_index * group + k
                column, _ = run.placements[index]
                scale, shift, _ = model.split_scale_word(run.table[index])
                product = total * scale
                if shift < 2:
                    continue
                dropped = product % (1 << shift)
                odd = (product >> shift) & 1
                if dropped == 1 << (shift - 1):
                    seen[column].add(("half", shift, odd))
                if dropped == 3 << (shift - 2) and not odd:
                    seen[column].add(("three quarters", shift, 0))
    for column in range(4):
        for shift in range(2, 32):
            assert ("half", shift, 0) in seen[column]
            assert ("half", shift, 1) in seen[column]
            if shift % 2:
                assert ("three quarters", shift, 0) in seen[column]


def test_bad_frame_case_drops_a_short_and_a_long_frame():
    regs = model.read_hex(CASES / "bad_frame" / "regs.hex")
    config = model.read_hex(CASES / "bad_frame" / "config.hex")
    frames = model.split_frames(model.read_case(CASES / "bad_frame")[2])
    assert regs[9] == 2
    assert [len(frame) for frame in frames] == [15, model.BANK_WORDS + 44, 16]
    assert config[1] == 15 + model.BANK_WORDS + 44 + 16


def test_regs_hold_the_macs_of_the_last_layer():
    lanes = model.package_lanes()
    for name in ("small", "two_layers", "r9_zero"):
        result = case_result(name, lanes)
        regs = model.read_hex(CASES / name / "regs.hex")
        assert regs[10] == result.layers[-1].macs > 0


def test_two_layer_case_store_holds_a_valid_fourth_word():
    lanes = model.package_lanes()
    config, registers, west, load = model.read_case(CASES / "two_layers")
    result = model.simulate(registers, west, load, lanes)
    run = result.layers[1]
    store = []
    for dest, words in model.load_items(load):
        if dest == model.DEST_TEMPLATE:
            store[:len(words)] = words
    assert len(run.template) == 3 and len(store) >= 4
    assert any(model.tap_valid(tap, False) for tap in model.word_taps(store[3]))
    longer = model.LayerRun(settings=run.settings, bank=run.bank, template=store[:4],
                            table=run.table, placements=run.placements,
                            weights=run.weights, deal=run.deal)
    model.compute_layer(longer, lanes)
    assert longer.sums != run.sums


def test_recovery_case_begins_with_unmarked_beats_and_loses_none_of_its_layer():
    lanes = model.package_lanes()
    _, registers, west, load = model.read_case(CASES / "recovery")
    assert not any(user or last for _, last, user in west[:5]) and west[5][2]
    assert not any(user or last for _, last, _, user in load[:3]) and load[3][3]
    assert sum(user for _, _, user in west) == 2
    result = model.simulate(registers, west, load, lanes)
    clean = model.simulate(registers, west[5:], load[3:], lanes)
    assert result.drops == 0
    assert result.lines_base == clean.lines_base and result.regs == clean.regs
    assert len(result.passed) == len(west)


def test_limits_case_drops_what_lies_past_the_stores():
    lanes = model.package_lanes()
    _, registers, west, load = model.read_case(CASES / "limits")
    items = model.load_items(load)
    assert [len(words) for dest, words in items if dest == model.DEST_TABLE] == [260]
    assert any(dest == 3 for dest, _ in items)
    assert max(len(words) for dest, words in items if dest == model.DEST_FILTER) == 34
    table = [words for dest, words in items if dest == model.DEST_TABLE][0]
    assert all(table[256 + k] != table[k] for k in range(4))
    result = model.simulate(registers, west, load, lanes)
    values = [data[1] for data, _ in result.lines_base]
    assert 127 in values and -128 in values
    assert model.Settings.from_register(registers[0]).width == 1


@pytest.mark.parametrize("name", ["stall", "stall_rows"])
def test_stall_cases_have_sixteen_groups(name):
    config = model.read_hex(CASES / name / "config.hex")
    assert model.Settings.from_register(config[0]).groups == 16
    assert config[5] == 16 * 4 * model.package_lanes()


def test_two_layer_case_config():
    config = model.read_hex(CASES / "two_layers" / "config.hex")
    assert config[4] == 2
    assert model.Settings.from_register(config[6]).tlen == 3


def test_banks_full_case_has_two_full_frames_and_a_short_one():
    config, registers, west, load = model.read_case(CASES / "banks_full")
    frames = model.split_frames(west)
    assert [len(frame) for frame in frames] == [16, 16, 15]
    assert registers[0] == registers[1]
    assert sum(dest == model.DEST_TEMPLATE for dest, *_ in load) == 2
    assert model.read_hex(CASES / "banks_full" / "regs.hex")[9] == 1


@pytest.mark.parametrize("name, width, kernel3", [("overlap_width", 4, True),
                                                  ("overlap_kernel", 8, False)])
def test_overlap_cases_change_width_or_kernel_on_one_load(name, width, kernel3):
    config, registers, west, load = model.read_case(CASES / name)
    first, second = (model.Settings.from_register(value) for value in registers)
    assert (first.width, first.height, first.kernel3) == (8, 8, True)
    assert (second.width, second.height, second.kernel3) == (width, 8, kernel3)
    assert [dest for dest, _ in model.load_items(load)].count(model.DEST_TEMPLATE) == 1


def test_template_wait_case_tells_the_two_templates_apart():
    lanes = model.package_lanes()
    _, registers, west, load = model.read_case(CASES / "template_wait")
    result = model.simulate(registers, west, load, lanes)
    filters = [index for index, beat in enumerate(load) if beat[0] == model.DEST_FILTER]
    second = next(index for index in range(filters[0], len(load)) if load[index][0] != model.DEST_FILTER)
    second_filters = next(index for index in range(second, len(load)) if load[index][0] == model.DEST_FILTER)
    early = load[:filters[0]] + load[second:second_filters] + load[filters[0]:second] + load[second_filters:]
    wrong = model.simulate(registers, west, early, lanes)
    positions = model.Settings.from_register(registers[0]).positions
    assert wrong.lines_base[:positions] != result.lines_base[:positions]
    assert wrong.lines_base[positions:] == result.lines_base[positions:]


# ----------------------------------------------------------------------
# Selector bound and cycle estimate
# ----------------------------------------------------------------------

def test_selector_bound():
    assert model.selector_bound(0.175) == pytest.approx(0.785, abs=0.001)
    assert model.selector_bound(0.0) == 0.0


def estimate_for(density_pixels, weights_value):
    settings = one_layer(4, 4, False, 1, 2)
    pixels = [[density_pixels] * 16 for _ in range(16)]
    load = item(model.DEST_TEMPLATE, model.standard_template(False))
    load += item(model.DEST_TABLE, [model.scale_word(1, 0, 0)] * 16)
    for _ in range(16):
        load += filter_beats([weights_value] * 16)
    result = model.simulate([settings.register()], frame_beats(pixels), load, 4)
    run = result.layers[0]
    return run, model.estimate_cycles(run, 4)


def test_estimate_of_a_dense_layer_keeps_lanes_busy():
    run, estimate = estimate_for(1, 1)
    assert estimate.macs == run.macs == 16 * 16 * 16
    assert estimate.busy > 0.9


def test_estimate_of_an_empty_layer_skips_eight_entries_a_cycle():
    run, estimate = estimate_for(0, 1)
    words = 4 * 2
    assert estimate.macs == 0
    assert estimate.cycles <= words + 4


def test_quick_shifts_case_steps_every_shift_in_every_column():
    lanes = model.package_lanes()
    result = case_result("quick_shifts", lanes)
    run = result.layers[0]
    group = 4 * lanes
    seen = {column: set() for column in range(4)}
    for group_index, placement in enumerate(run.placements[index:index + group]
                                            for index in range(0, len(run.placements), group)):
        for k, (column, lane) in enumerate(placement):
            assert (column, lane) == (k % 4, k // 4)
            total = run.sums[group_index][0][k]
            scale, shift, bias = model.split_scale_word(run.table[group_index * group + k])
            seen[column].add(shift)
            if shift <= 16:
                assert -128 < (total * scale >> shift) + bias < 127
    assert all(shifts == set(range(32)) for shifts in seen.values())
