import pytest

import grain_model as gm
from builders import expected_value, frame, image_rows, lut_with, window_pixels

FLAG = 1 << 63


def entry(col, row, threshold=50, background=10, offset=0, **options):
    return gm.lut_entry(col, row, threshold, background, offset, **options)


# MOMENTS
def test_single_window_moments():
    local = {(5, 2): 120, (21, 3): 80, (1, 10): 50, (7, 7): 49}
    pixels = window_pixels(2, 10, local)
    pixels.update({(34, 37): 200, (12, 64): 200, (12, 31): 200})
    lut = lut_with({0: entry(2, 10, threshold=50, background=20, offset=0x123)})
    result = gm.run_model(frame(pixels), lut)

    assert len(result.records) == 1
    record = result.records[0]
    moments = (190, 1790, 680, 28990, 3940, 5080)
    assert record.moments == moments
    assert (record.close_row, record.close_col) == (33, 3)
    assert not record.cut
    assert record.last
    assert record.value == expected_value(moments, 2, 10, 0x123, False)


def test_threshold_and_background():
    local = {(0, 0): 31, (1, 0): 30, (2, 0): 9, (3, 0): 20, (31, 23): 255}
    lut = lut_with({0: entry(6, 0, threshold=10, background=30)})
    result = gm.run_model(frame(window_pixels(6, 0, local)), lut)
    assert result.records[0].moments == (226, 6975, 5175, 216225, 119025, 160425)


def test_largest_moments():
    pixels = {(row, x): 255 for row in range(24) for x in range(32)}
    lut = lut_with({0: entry(0, 0, threshold=0, background=0)})
    result = gm.run_model(frame(pixels), lut)
    assert result.records[0].moments == (195840, 3035520, 2252160, 63745920, 35283840, 34908480)


# ROWS AND BEATS
def test_short_row_cuts_window_last_beat():
    pixels = window_pixels(2, 0, {(3, 5): 100})
    pixels.update(window_pixels(12, 0, {(3, 5): 100}))
    lut = lut_with({0: entry(2, 0), 1: entry(12, 0)})
    result = gm.run_model(frame(pixels, lengths={23: 11}), lut)

    first, second = result.records
    assert first.dot == 0 and not first.cut
    assert first.value == expected_value((90, 270, 450, 810, 2250, 1350), 2, 0, 0, False)
    assert second.dot == 1 and second.cut
    assert (second.close_row, second.close_col) == (23, 13)
    assert second.moments == (90, 270, 450, 810, 2250, 1350)
    assert second.value == FLAG
    assert second.last


def test_long_row_drops_beats_past_31():
    pixels = {(5, 483): 200, (5, 560): 200, (6, 496): 100}
    lut = lut_with({0: entry(2, 0, background=0), 1: entry(30, 0, background=0)})
    result = gm.run_model(frame(pixels, lengths={5: 40}), lut)

    low, high = result.records
    assert low.dot == 0 and low.moments == (0, 0, 0, 0, 0, 0)
    assert low.value == FLAG
    assert high.dot == 1
    assert high.moments == (300, 2200, 1600, 27400, 8600, 12600)
    assert result.frames[0].stream_beats == gm.FRAME_BEATS + 8


def test_beats_before_first_tuser_dropped():
    junk = [gm.Beat(gm.pack_pixels([200] * 16), tlast=index % 32 == 31) for index in range(50)]
    lut = lut_with({0: entry(0, 0)})
    result = gm.run_model(junk + frame(), lut)
    assert result.leading_beats == 50
    assert result.frame_beats == [50 + gm.FRAME_BEATS]
    assert result.records[0].moments[0] == 0
    assert result.records[0].value == FLAG


def test_rows_past_last_row_dropped_and_cut():
    pixels = window_pixels(0, 24, {(1, 1): 100})
    pixels.update({(row, x): 200 for row in range(31, 41) for x in range(32)})
    lut = lut_with({0: entry(0, 0), 36: entry(0, 24)})
    stream = frame(pixels, rows=41) + frame(rows=31)
    result = gm.run_model(stream, lut, last_row=30)

    assert result.frame_count == 2
    assert not result.frame_cut
    assert [record.dot for record in result.records] == [0, 36, 0, 36]
    late = result.records[1]
    assert late.cut and late.value == FLAG
    assert late.moments == (90, 90, 90, 90, 90, 90)
    assert result.records[0].value == expected_value((0,) * 6, 0, 0, 0, False) == FLAG


def test_last_row_above_263_acts_as_263():
    result = gm.run_model(frame(rows=270), lut_with({}), last_row=300)
    assert result.frame_count == 1
    assert result.frame_beats == [270 * 32]


def test_stream_ending_inside_frame_is_refused():
    with pytest.raises(ValueError):
        gm.run_model(frame(rows=20), lut_with({}), last_row=30)


def test_lut_size_is_checked():
    with pytest.raises(ValueError):
        gm.run_model(frame(), [0] * 360)


# FRAME END
def test_early_tuser_cuts_frame():
    lut = lut_with({0: entry(0, 0), 36: entry(0, 30)})
    later = window_pixels(0, 30, {(0, 0): 60})
    result = gm.run_model(frame(rows=10) + frame(later), lut)

    assert result.frame_cut
    assert result.frame_records == [2, 2]
    assert [record.cut for record in result.records] == [True, True, False, False]
    assert [record.last for record in result.records] == [False, True, False, True]
    assert result.records[3].moments == (50, 0, 0, 0, 0, 0)


def test_mid_row_tuser_ends_row_short():
    lut = lut_with({0: entry(0, 0), 1: entry(4, 0)})
    first = image_rows(window_pixels(0, 0, {(1, 23): 70}), rows=24, lengths={23: 5})
    stream = gm.stream_from_rows(first)
    stream[-1] = gm.Beat(stream[-1].tdata)
    stream += frame({(0, 0): 99})
    result = gm.run_model(stream, lut)

    assert result.frame_cut
    assert result.frame_beats == [23 * 32 + 5, gm.FRAME_BEATS]
    whole, cut, next_whole, next_empty = result.records
    assert whole.dot == 0 and not whole.cut
    assert whole.moments == (60, 60, 1380, 60, 31740, 1380)
    assert cut.dot == 1 and cut.cut and cut.last
    assert next_whole.frame == 1 and next_whole.moments == (89, 0, 0, 0, 0, 0)
    assert next_empty.value == FLAG


def test_tuser_inside_last_row_is_not_a_cut_frame():
    lut = lut_with({1: entry(4, 0)})
    stream = gm.stream_from_rows(image_rows(rows=24, lengths={23: 5}))
    stream[-1] = gm.Beat(stream[-1].tdata)
    result = gm.run_model(stream + frame(rows=24), lut, last_row=23)
    assert not result.frame_cut
    assert [record.cut for record in result.records] == [True, False]


# PARAMETER LOADING
def lut_for_rules():
    return lut_with({
        0: entry(0, 0),
        1: entry(1, 0),                       # rule 2 fails by one beat
        2: entry(2, 0, reserved=(1 << 64) - 1),
        3: entry(31, 0),                      # rule 1, column
        4: entry(30, 0),
        5: entry(31, 255, enable=False),
        36: entry(0, 23),                     # rule 3 fails by one row
        37: entry(0, 24),
        108: entry(0, 50),                    # rule 4 fails by one row
        109: entry(0, 51),
        144: entry(0, 74),                    # rule 3
        145: entry(4, 75),
        146: entry(5, 200),                   # rule 2, and its row must not count
        180: entry(0, 99),
        351: entry(0, 241),                   # rule 1, row
        352: entry(2, 240),
        359: entry(31, 240),                  # rule 1, last loaded entry
        360: entry(31, 255),
        511: entry(31, 255),
    })


def test_each_rule_just_passes_and_just_fails():
    result = gm.run_model(frame(), lut_for_rules())

    frame_rejects = [(reject.dot, reject.rule) for reject in result.rejects if reject.frame == 0]
    assert frame_rejects == [(1, 2), (3, 1), (36, 3), (108, 4), (144, 3), (146, 2), (351, 1), (359, 1)]
    assert [record.dot for record in result.records] == [0, 2, 4, 37, 109, 145, 180, 352]
    assert result.records[-1].close_row == 263


def test_reject_count_includes_read_ahead_of_next_frame():
    result = gm.run_model(frame(), lut_for_rules())
    ahead = [(reject.dot, reject.rule) for reject in result.read_ahead_rejects]
    assert ahead == [(1, 2), (3, 1), (36, 3), (108, 4)]
    assert result.reject_count == 12
    assert result.loader_stop == (1, 16)


def test_default_slots_is_nine():
    result = gm.run_model(frame(), lut_with({9: entry(0, 0)}))
    assert result.slots == 9
    assert [(record.dot, record.tile) for record in result.records] == [(9, 1)]


@pytest.mark.parametrize("slots", [8, 9, 12])
def test_slots_parameter_maps_dots_to_rows(slots):
    last = 40 * slots - 1
    lut = lut_with({0: entry(0, 0), slots - 1: entry(2, 0), slots: entry(0, 0), last: entry(0, 234),
                    last + 1: entry(31, 255)})
    result = gm.run_model(frame(), lut, slots=slots)
    assert [(record.dot, record.tile) for record in result.records] == [
        (0, 0), (slots, 1), (slots - 1, 0), (last, 3)]
    assert result.reject_count == 0


def test_slots_above_twelve_are_refused():
    with pytest.raises(ValueError):
        gm.run_model(frame(), lut_with({}), slots=13)


# RECORD ORDER
def test_record_order_ties_by_tile_index():
    lut = lut_with({
        0: entry(4, 0),
        9: entry(4, 0),
        10: entry(6, 24),
        18: entry(2, 0),
        27: entry(4, 0),
        36: entry(6, 24),
    })
    result = gm.run_model(frame(), lut)
    assert [record.dot for record in result.records] == [18, 0, 9, 27, 36, 10]
    assert [record.tile for record in result.records] == [2, 0, 1, 3, 0, 1]


# FRAMES
def test_back_to_back_frames_keep_their_own_pixels():
    lut = lut_with({0: entry(0, 0, background=0), 37: entry(2, 30, background=0)})
    stream = []
    for index in range(3):
        pixels = window_pixels(0, 0, {(index, 0): 100 + index})
        pixels.update(window_pixels(2, 30, {(0, index): 60}))
        stream.append(frame(pixels))
    result = gm.run_model(stream, lut)

    assert result.frame_records == [2, 2, 2]
    assert [record.last for record in result.records] == [False, True] * 3
    for index in range(3):
        first, second = result.records[2 * index:2 * index + 2]
        assert first.frame == second.frame == index
        assert first.moments == (100 + index, (100 + index) * index, 0, (100 + index) * index * index, 0, 0)
        assert second.moments == (60, 0, 60 * index, 0, 60 * index * index, 0)


def test_frame_parity_keeps_next_frame_window_out():
    old = lut_with({0: entry(0, 0, background=0)})
    new = lut_with({0: entry(0, 200, background=0)})
    first = {(row, x): 100 for row in range(200, 224) for x in range(32)}
    first[(0, 0)] = 60
    result = gm.run_model([frame(first), frame({(210, 3): 70})], old, lut_by_frame={1: new})

    assert [record.moments for record in result.records] == [
        (60, 0, 0, 0, 0, 0),
        (70, 210, 700, 630, 7000, 2100),
    ]
    early = [position for frame_index, row, position in result.reads if (frame_index, row) == (1, 0)]
    assert early and early[0] < gm.FRAME_BEATS


def test_loader_stays_one_frame_ahead():
    # Frame 1 loads nothing, so only the wait for the feeder keeps frame 2 apart from frame 0.
    first = lut_with({0: entry(0, 0, background=0)})
    third = lut_with({0: entry(0, 100, background=0)})
    bright = {(row, x): 100 for row in range(100, 124) for x in range(32)}
    stream = [frame(bright), frame(), frame({(110, 0): 80})]
    result = gm.run_model(stream, first, lut_by_frame={1: lut_with({}), 2: third})
    assert [(record.frame, record.moments[0]) for record in result.records] == [(0, 0), (2, 80)]


def test_frame_without_records_has_no_tlast():
    lut = lut_with({0: entry(0, 0), 1: entry(2, 0)})
    result = gm.run_model([frame(), frame(), frame()], lut, lut_by_frame={1: lut_with({}), 2: lut})
    assert result.frame_records == [2, 0, 2]
    assert [record.last for record in result.records] == [False, True, False, True]


def test_no_enabled_dot():
    lut = lut_with({dot: entry(0, 0, enable=False) for dot in range(gm.LUT_ENTRIES)})
    result = gm.run_model([frame(), frame()], lut)
    assert result.records == []
    assert result.reject_count == 0
    assert result.frame_count == 2
    assert result.frame_records == [0, 0]


# MODEL SELF-CHECK
def test_late_window_is_detected_when_rules_are_bypassed(monkeypatch):
    monkeypatch.setattr(gm, "broken_rule", lambda *arguments: 0)
    lut = lut_with({0: entry(0, 0), 36: entry(0, 10)})
    with pytest.raises(gm.ModelError):
        gm.run_model(frame(), lut)


def test_missing_beat_is_detected(monkeypatch):
    original = gm.accumulate

    def skip_first(window, row, col, data, cut):
        if (row, col) != (0, 0):
            original(window, row, col, data, cut)

    monkeypatch.setattr(gm, "accumulate", skip_first)
    with pytest.raises(gm.ModelError):
        gm.run_model(frame(), lut_with({0: entry(0, 0)}))
