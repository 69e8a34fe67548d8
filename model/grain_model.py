import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ellipse import ellipse_record  # noqa: E402

# FRAME GEOMETRY
FRAME_ROWS = 264
ROW_BEATS = 32
BEAT_PIXELS = 16
FRAME_BEATS = FRAME_ROWS * ROW_BEATS
DOT_ROWS = 40
TILES = 4
WINDOW_ROWS = 24
WINDOW_BEATS = WINDOW_ROWS * 2
MAX_ORIGIN_COL = 30
MAX_ORIGIN_ROW = 240
LUT_ENTRIES = 512
SLOTS = 9                       # moment_tile default
MAX_SLOTS = 12
COUNT_LIMIT = 0xFFFF
MOMENT_WIDTHS = (18, 22, 22, 26, 26, 26)


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: bool = False
    tlast: bool = False


def pack_pixels(pixels):
    value = 0
    for index, pixel in enumerate(pixels):
        value |= (pixel & 0xFF) << (8 * index)
    return value


def unpack_pixels(tdata):
    return [(tdata >> (8 * index)) & 0xFF for index in range(BEAT_PIXELS)]


def stream_from_rows(rows):
    beats = []
    for row_index, row in enumerate(rows):
        for beat_index, tdata in enumerate(row):
            beats.append(Beat(tdata, tuser=row_index == 0 and beat_index == 0, tlast=beat_index == len(row) - 1))
    return beats


# LUT ENTRIES
@dataclass(frozen=True)
class Entry:
    origin_col: int
    origin_row: int
    threshold: int
    background: int
    offset: int
    enable: bool


def decode_entry(value):
    return Entry(origin_col=value & 0x1F,
                 origin_row=(value >> 5) & 0xFF,
                 threshold=(value >> 13) & 0xFF,
                 background=(value >> 21) & 0xFF,
                 offset=(value >> 32) & 0xFFF,
                 enable=bool((value >> 63) & 1))


def lut_entry(origin_col, origin_row, threshold, background, offset, enable=True, reserved=0):
    # reserved holds bits 31:29 and 62:44 in place, other bits of it are ignored
    value = (origin_col & 0x1F) | ((origin_row & 0xFF) << 5)
    value |= (threshold & 0xFF) << 13
    value |= (background & 0xFF) << 21
    value |= (offset & 0xFFF) << 32
    value |= reserved & ((0x7 << 29) | (((1 << 19) - 1) << 44))
    value |= int(bool(enable)) << 63
    return value


# FRAME INPUT
@dataclass
class Frame:
    rows: list = field(default_factory=list)   # kept beats of each delivered row
    cut_early: bool = False
    stream_beats: int = 0


def split_frames(stream, last_row):
    last = min(last_row & 0x1FF, FRAME_ROWS - 1)
    frames = []
    frame = None
    ended = False
    row_data = []
    beat_index = 0
    leading = 0

    for beat in stream:
        if beat.tuser:
            if frame is not None and not ended:
                if beat_index > 0:
                    frame.rows.append(row_data)
                frame.cut_early = len(frame.rows) <= last
            frame = Frame(stream_beats=leading if not frames else 0)
            frames.append(frame)
            ended = False
            row_data = []
            beat_index = 0

        if frame is None:
            leading += 1
            continue
        frame.stream_beats += 1
        if ended:
            continue

        if beat_index < ROW_BEATS:
            row_data.append(beat.tdata)
        beat_index += 1
        if beat.tlast:
            frame.rows.append(row_data)
            row_data = []
            beat_index = 0
            ended = len(frame.rows) > last

    if frame is not None and not ended:
        raise ValueError("stream ends inside frame %d" % (len(frames) - 1))
    return frames, leading


# TILES
@dataclass
class Window:
    dot: int
    tile: int
    slot: int
    frame: int
    entry: Entry
    moments: list = field(default_factory=lambda: [0] * 6)
    cut: bool = False
    beats: int = 0
    closed: bool = False

    @property
    def first_position(self):
        return self.frame * FRAME_BEATS + self.entry.origin_row * ROW_BEATS + self.entry.origin_col


def parity(frame_index):
    return (frame_index + 1) & 1


class Tile:
    def __init__(self, index, slots):
        self.index = index
        self.active = [None] * slots
        self.pending = [None] * slots
        self.pending_count = 0

    def ready(self):
        return self.pending_count == 0

    def activate(self, window, next_position):
        # an infinitely fast loader must never be late for a window's first beat
        if window.first_position < next_position:
            raise ModelError("dot %d of frame %d activated after its first beat" % (window.dot, window.frame))
        self.active[window.slot] = window

    def load(self, window, next_position):
        current = self.active[window.slot]
        if current is None or current.closed:
            self.activate(window, next_position)
        else:
            self.pending[window.slot] = window
            self.pending_count += 1

    def beat(self, frame_index, row, col, data, cut, next_position):
        match = None
        for window in self.active:
            if window is None or window.closed:
                continue
            if parity(window.frame) != parity(frame_index):
                continue
            entry = window.entry
            if not entry.origin_row <= row < entry.origin_row + WINDOW_ROWS:
                continue
            if col - entry.origin_col not in (0, 1):
                continue
            if match is not None:
                raise ModelError("two slots of tile %d match row %d beat %d" % (self.index, row, col))
            match = window
        if match is None:
            return None
        if match.frame != frame_index:
            raise ModelError("dot %d of frame %d matched a beat of frame %d" % (match.dot, match.frame, frame_index))

        accumulate(match, row, col, data, cut)
        entry = match.entry
        if (row, col) != (entry.origin_row + WINDOW_ROWS - 1, entry.origin_col + 1):
            return None

        if match.beats != WINDOW_BEATS:
            raise ModelError("dot %d closed after %d beats" % (match.dot, match.beats))
        match.closed = True
        waiting = self.pending[match.slot]
        if waiting is not None:
            self.pending[match.slot] = None
            self.pending_count -= 1
            self.activate(waiting, next_position)
        return match


def accumulate(window, row, col, data, cut):
    window.beats += 1
    window.cut = window.cut or cut
    if data == 0:
        return

    entry = window.entry
    local_row = row - entry.origin_row
    x_base = BEAT_PIXELS * (col - entry.origin_col)
    sum_v = 0
    sum_vx = 0
    sum_vxx = 0
    for index in range(BEAT_PIXELS):
        pixel = (data >> (8 * index)) & 0xFF
        if pixel >= entry.threshold and pixel > entry.background:
            value = pixel - entry.background
            x = x_base + index
            sum_v += value
            sum_vx += value * x
            sum_vxx += value * x * x

    moments = window.moments
    moments[0] += sum_v
    moments[1] += sum_vx
    moments[2] += sum_v * local_row
    moments[3] += sum_vxx
    moments[4] += sum_v * local_row * local_row
    moments[5] += sum_vx * local_row


# PARAMETER LOADING
@dataclass(frozen=True)
class Reject:
    frame: int
    dot: int
    rule: int


def broken_rule(entry, previous_col, limit_near, limit_far):
    if entry.origin_col > MAX_ORIGIN_COL or entry.origin_row > MAX_ORIGIN_ROW:
        return 1
    if previous_col is not None and entry.origin_col < previous_col + 2:
        return 2
    if limit_near is not None and entry.origin_row < limit_near + 24:
        return 3
    if limit_far is not None and entry.origin_row < limit_far + 27:
        return 4
    return 0


class Loader:
    def __init__(self, slots, lut_for_frame):
        self.slots = slots
        self.lut_for_frame = lut_for_frame
        self.frame = 0
        self.dot_row = 0
        self.row_maxima = []    # highest accepted origin_row of each dot row read, None when empty
        self.rejects = []
        self.reads = []         # (frame, dot row, broadcast position of the next beat)
        self.sent = 0

    def position(self):
        return self.frame, self.dot_row

    def run(self, tiles, started_frames, next_position):
        while self.step(tiles, started_frames, next_position):
            pass

    def step(self, tiles, started_frames, next_position):
        # The loader stays at most one frame ahead of the feeder, so a frame parity never aliases.
        if self.frame > started_frames:
            return False
        tile = tiles[self.dot_row % TILES]
        if not tile.ready():
            return False

        lut = self.lut_for_frame(self.frame)
        near = [value for value in self.row_maxima[:max(self.dot_row - 3, 0)] if value is not None]
        far = [value for value in self.row_maxima[:max(self.dot_row - 7, 0)] if value is not None]
        limit_near = max(near) if near else None
        limit_far = max(far) if far else None
        previous_col = None
        highest = None

        for slot in range(self.slots):
            dot = self.dot_row * self.slots + slot
            entry = decode_entry(lut[dot])
            if not entry.enable:
                continue
            rule = broken_rule(entry, previous_col, limit_near, limit_far)
            if rule:
                self.rejects.append(Reject(self.frame, dot, rule))
                continue
            previous_col = entry.origin_col
            highest = entry.origin_row if highest is None else max(highest, entry.origin_row)
            tile.load(Window(dot=dot, tile=tile.index, slot=slot, frame=self.frame, entry=entry), next_position)
            self.sent += 1

        self.row_maxima.append(highest)
        self.reads.append((self.frame, self.dot_row, next_position))
        self.dot_row += 1
        if self.dot_row == DOT_ROWS:
            self.frame += 1
            self.dot_row = 0
            self.row_maxima = []
        return True


# RESULTS
@dataclass
class Record:
    frame: int
    dot: int
    tile: int
    close_row: int
    close_col: int
    origin_col: int
    origin_row: int
    offset: int
    moments: tuple
    cut: bool
    value: int
    last: bool = False

    @property
    def line(self):
        return (int(self.last) << 64) | self.value


@dataclass
class Result:
    records: list
    frames: list
    leading_beats: int
    rejects: list
    reads: list
    frame_cut: bool
    slots: int
    loader_stop: tuple

    @property
    def reject_count(self):
        return min(len(self.rejects), COUNT_LIMIT)

    @property
    def read_ahead_rejects(self):
        return [reject for reject in self.rejects if reject.frame >= len(self.frames)]

    @property
    def frame_count(self):
        return len(self.frames) & COUNT_LIMIT

    @property
    def frame_records(self):
        counts = [0] * len(self.frames)
        for record in self.records:
            counts[record.frame] += 1
        return counts

    @property
    def frame_beats(self):
        return [frame.stream_beats for frame in self.frames]


def flatten(stream):
    beats = []
    for item in stream:
        if isinstance(item, Beat):
            beats.append(item)
        else:
            beats.extend(item)
    return beats


def run_model(stream, lut, last_row=263, knot_threshold=0x180, slots=SLOTS, lut_by_frame=None):
    """Run the whole block on a pixel stream.

    stream is a list of Beat, or a list of frames each given as a list of Beat.
    lut_by_frame maps a frame index to the LUT that the loader reads for that
    frame and the frames after it, on top of lut.
    """
    if not 1 <= slots <= MAX_SLOTS:
        raise ValueError("SLOTS must be 1 to %d" % MAX_SLOTS)
    if len(lut) != LUT_ENTRIES:
        raise ValueError("the LUT must have %d entries" % LUT_ENTRIES)
    changes = sorted((lut_by_frame or {}).items())

    def lut_for_frame(frame_index):
        current = lut
        for first, table in changes:
            if frame_index >= first:
                current = table
        return current

    frames, leading = split_frames(flatten(stream), last_row)
    tiles = [Tile(index, slots) for index in range(TILES)]
    loader = Loader(slots, lut_for_frame)
    records = []
    started = 0
    loader.run(tiles, started, 0)

    # BROADCAST
    for frame_index, frame in enumerate(frames):
        if loader.position() < (frame_index, 4):
            raise ModelError("frame %d starts before dot rows 0 to 3 are loaded" % frame_index)
        started += 1
        first_record = len(records)

        for row in range(FRAME_ROWS):
            kept = frame.rows[row] if row < len(frame.rows) else []
            for col in range(ROW_BEATS):
                cut = col >= len(kept)
                data = 0 if cut else kept[col]
                next_position = frame_index * FRAME_BEATS + row * ROW_BEATS + col + 1
                for tile in tiles:
                    window = tile.beat(frame_index, row, col, data, cut, next_position)
                    if window is not None:
                        records.append(make_record(window, row, col, knot_threshold))
                loader.run(tiles, started, next_position)

        for tile in tiles:
            for window in tile.active:
                if window is not None and window.frame == frame_index and not window.closed:
                    raise ModelError("dot %d of frame %d never closed" % (window.dot, frame_index))
        if len(records) > first_record:
            records[-1].last = True

    return Result(records=records, frames=frames, leading_beats=leading, rejects=loader.rejects,
                  reads=loader.reads, frame_cut=any(frame.cut_early for frame in frames), slots=slots,
                  loader_stop=loader.position())


def make_record(window, row, col, knot_threshold):
    moments = tuple(window.moments)
    for value, width in zip(moments, MOMENT_WIDTHS):
        if value >> width:
            raise ModelError("moment %d of dot %d exceeds %d bits" % (value, window.dot, width))
    entry = window.entry
    value = ellipse_record(*moments, entry.origin_col, entry.origin_row, entry.offset,
                           int(window.cut), knot_threshold)
    if (window.cut or moments[0] == 0) and value != 1 << 63:
        raise ModelError("flagged window of dot %d gave record %016x" % (window.dot, value))
    return Record(frame=window.frame, dot=window.dot, tile=window.tile, close_row=row, close_col=col,
                  origin_col=entry.origin_col, origin_row=entry.origin_row, offset=entry.offset,
                  moments=moments, cut=window.cut, value=value)
