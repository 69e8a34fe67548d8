import grain_model as gm


def image_rows(pixels=None, rows=gm.FRAME_ROWS, lengths=None):
    pixels = pixels or {}
    lengths = lengths or {}
    grid = [[[0] * gm.BEAT_PIXELS for _ in range(lengths.get(row, gm.ROW_BEATS))] for row in range(rows)]
    for (row, x), value in pixels.items():
        grid[row][x // gm.BEAT_PIXELS][x % gm.BEAT_PIXELS] = value
    return [[gm.pack_pixels(beat) for beat in row] for row in grid]


def frame(pixels=None, rows=gm.FRAME_ROWS, lengths=None):
    return gm.stream_from_rows(image_rows(pixels, rows, lengths))


def lut_with(entries):
    table = [0] * gm.LUT_ENTRIES
    for dot, value in entries.items():
        table[dot] = value
    return table


def window_pixels(origin_col, origin_row, local):
    # local maps window coordinates (x, y) to a pixel value
    return {(origin_row + y, 16 * origin_col + x): value for (x, y), value in local.items()}


def expected_value(moments, origin_col, origin_row, offset, cut, knot_threshold=0x180):
    return gm.ellipse_record(*moments, origin_col, origin_row, offset, int(cut), knot_threshold)
