import functools

import gen_cases
import grain_model as gm

FLAG = 1 << 63


@functools.lru_cache(maxsize=None)
def built(name):
    return gen_cases.run_case(getattr(gen_cases, "make_" + name)())


def position(record):
    return record.close_row * gm.ROW_BEATS + record.close_col


def by_dot_row(records):
    rows = {}
    for record in records:
        rows.setdefault(record.dot // gen_cases.SLOTS, []).append(record)
    return rows


def test_cases_assume_nine_slots():
    assert gen_cases.SLOTS == gm.SLOTS == 9
    assert len(gen_cases.WORKLOAD_COLUMNS) == gen_cases.SLOTS


def test_workload_has_every_dot_in_both_frames():
    result = built("workload")["result"]
    assert result.frame_records == [360, 360]
    assert not any(record.value == FLAG for record in result.records)
    assert sum((record.value >> 62) & 1 for record in result.records) > 0
    for frame in range(2):
        assert sorted(record.dot for record in result.records if record.frame == frame) == list(range(360))


def test_adjacent_windows_close_two_cycles_apart():
    result = built("adjacent_windows")["result"]
    rows = by_dot_row(result.records)
    assert len(rows) == gm.DOT_ROWS
    for dot_row, records in rows.items():
        first = 0 if dot_row % 2 == 0 else 14
        assert [record.origin_col for record in records] == list(range(first, first + 18, 2))
        closing = [position(record) for record in records]
        assert [later - earlier for earlier, later in zip(closing, closing[1:])] == [2] * 8


def test_stall_sweep_closes_36_windows_within_17_beats():
    result = built("stall_sweep")["result"]
    phases = set()
    for group in range(10):
        records = [record for record in result.records if record.dot // gen_cases.SLOTS // 4 == group]
        closing = [position(record) for record in records]
        assert len(records) == 36
        assert max(closing) - min(closing) == 16
        assert len({record.origin_row for record in records}) == 1
        phases.add(min(record.origin_col for record in records))
    assert len(phases) == 10


def test_lut_rules_breaks_and_just_meets_each_rule():
    spec = built("lut_rules")
    result = spec["result"]
    slots = gen_cases.SLOTS
    broken = [(9 * slots + 4, 2), (10 * slots + 8, 1), (12 * slots + 3, 3), (24 * slots, 4), (39 * slots, 1)]
    for frame in range(2):
        assert [(reject.dot, reject.rule) for reject in result.rejects if reject.frame == frame] == broken
    assert result.reject_count == 10

    # entries exactly at the limit of a rule
    limits = [(9 * slots + 5, "origin_col", 13), (12 * slots, "origin_row", 72), (24 * slots + 1, "origin_row", 123),
              (39 * slots + 1, "origin_row", 240), (9 * slots + 8, "origin_col", 30)]
    for dot, name, value in limits:
        assert getattr(gm.decode_entry(spec["lut"][dot]), name) == value
        assert len([record for record in result.records if record.dot == dot]) == 2
    assert gm.decode_entry(spec["lut"][9 * slots + 3]).origin_col == 11
    assert len([record for record in result.records if record.dot == 11 * slots + 2]) == 2
    assert all(gm.decode_entry(spec["lut"][dot]).enable for dot in range(360, gm.LUT_ENTRIES))
    assert max(record.dot for record in result.records) < 360


def test_lut_update_window_is_stated():
    spec = built("lut_update")
    assert spec["update_at"] == (71, 65, 216)
    assert len(spec["updates"]) == 4 * gen_cases.SLOTS
    new_columns = [1, 5, 9, 12, 16, 20, 23, 27, 30]
    late = [record for record in spec["result"].records if record.frame == 1 and record.dot < 36]
    assert [record.origin_col for record in sorted(late, key=lambda record: record.dot)] == (new_columns * 4)[:-1]


def test_backlog_cuts_end_in_the_last_row():
    result = built("backlog_cuts")["result"]
    assert len(result.frames) == 4
    assert not result.frame_cut
    for index, frame in enumerate(result.frames):
        assert len(frame.rows) == 61
        assert [len(row) for row in frame.rows[:60]] == [gm.ROW_BEATS] * 60
        assert len(frame.rows[60]) == (9 if index in (1, 2) else gm.ROW_BEATS)
    assert result.frame_records == [90] * 4
    for record in result.records:
        assert (record.value == FLAG) == (record.dot // gen_cases.SLOTS >= 7)


def test_first_frames_open_dot_rows_at_row_zero():
    spec = built("first_frames")
    result = spec["result"]
    assert result.frame_records == [9, 72]
    assert spec["update_after"] == 9
    assert not any(record.value == FLAG for record in result.records)

    # the record of dot 45 over the whole window, with m00 30194
    first = result.records[0]
    assert (first.dot, first.value) == (45, 0x3FD471FFD416E0F8)
    assert first.moments[0] == 30194
    assert all(record.dot // gen_cases.SLOTS == 5 and record.origin_row == 0 for record in result.records[:9])

    # frame 1 under the rewritten LUT
    late = by_dot_row(result.records[9:])
    assert sorted(late) == list(range(32, gm.DOT_ROWS))
    for dot_row, records in late.items():
        assert len(records) == gen_cases.SLOTS
        assert {record.origin_row for record in records} == {0 if dot_row < 36 else gm.MAX_ORIGIN_ROW}
    assert max(record.close_row for record in result.records[9:]) == gm.FRAME_ROWS - 1
