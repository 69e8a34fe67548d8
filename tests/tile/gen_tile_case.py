#!/usr/bin/env python3
import argparse
import os
import random

BEATS_PER_ROW = 32
WINDOW_ROWS = 24


def parameter_word(window):
    return (window["col"]
            | window["row"] << 5
            | window["threshold"] << 13
            | window["background"] << 21
            | window["offset"] << 29
            | window["dot"] << 41
            | window["parity"] << 50)


def pixel_value(pixel, window):
    if pixel >= window["threshold"] and pixel > window["background"]:
        return pixel - window["background"]
    return 0


def make_windows(rng, frame, rows, tile, slots, saturate):
    # Origins of successive dot rows of one tile follow the entry rules 3 and 4.
    parity = 1 - frame % 2
    groups = []
    origins = []
    for step in range(40 // 4):
        dot_row = 4 * step + tile
        if origins:
            low = origins[-1] + 24
            if len(origins) > 1:
                low = max(low, origins[-2] + 27)
            origin_row = low + rng.choice([0, 0, 1, 3, 6])
        else:
            origin_row = rng.randrange(0, 7)
        if origin_row > min(240, rows - WINDOW_ROWS):
            break
        count = rng.choice([0, 1, 3, 6, slots, slots, rng.randrange(1, slots + 1)])
        if count == 0:
            continue
        origins.append(origin_row)
        used = sorted(rng.sample(range(slots), count))
        spread = sorted(rng.randrange(0, 30 - 2 * (count - 1) + 1) for _ in range(count))
        group = []
        for index, slot in enumerate(used):
            if saturate:
                threshold, background = 0, 0
            else:
                threshold = rng.randrange(0, 200)
                background = rng.choice([0, rng.randrange(0, 256), max(0, threshold - rng.randrange(0, 40))])
            group.append({
                "slot": slot,
                "col": spread[index] + 2 * index,
                "row": origin_row,
                "threshold": threshold,
                "background": background,
                "offset": rng.randrange(0, 4096),
                "dot": dot_row * slots + slot,
                "parity": parity,
                "first_row": step == 0,
            })
        groups.append(group)
    return groups


def make_reload_windows(rng, frame, rows, tile, slots, saturate, last_close):
    # Two dot rows a frame, loaded as one group. A slot that has a window in
    # both gets its second set written right after its first, so that the
    # second write meets the move of the first set. Every slot is paired in
    # the first frame. A slot's first load waits until its previous window
    # has closed, so that the slot is idle when the pair arrives.
    parity = 1 - frame % 2
    first_row = rng.randrange(0, 4)
    second_row = first_row + WINDOW_ROWS + rng.choice([0, 1, 3])
    assert second_row + WINDOW_ROWS <= rows
    if frame == 0:
        paired = set(range(slots))
        single = set()
    else:
        paired = set(rng.sample(range(slots), rng.randrange(1, slots + 1)))
        single = set(rng.sample(sorted(set(range(slots)) - paired), rng.randrange(0, slots - len(paired) + 1)))
    rows_used = [(0, first_row, sorted(paired | single)), (1, second_row, sorted(paired))]
    windows = {}
    for step, origin_row, used in rows_used:
        dot_row = tile + 4 * (2 * frame + step)
        count = len(used)
        spread = sorted(rng.randrange(0, 30 - 2 * (count - 1) + 1) for _ in range(count))
        for index, slot in enumerate(used):
            if saturate:
                threshold, background = 0, 0
            else:
                threshold = rng.randrange(0, 200)
                background = rng.choice([0, rng.randrange(0, 256), max(0, threshold - rng.randrange(0, 40))])
            windows[slot, step] = {
                "slot": slot,
                "col": spread[index] + 2 * index,
                "row": origin_row,
                "threshold": threshold,
                "background": background,
                "offset": rng.randrange(0, 4096),
                "dot": dot_row * slots + slot,
                "parity": parity,
                "first_row": True,
                "pair": step == 0 and slot in paired,
                "wait_for": last_close.get(slot) if step == 0 else None,
            }
    group = []
    for slot in range(slots):
        for step in (0, 1):
            if (slot, step) in windows:
                group.append(windows[slot, step])
    return [group]


def make_frame_beats(rng, rows, saturate, row_lengths, cut_from):
    # Rows from cut_from on stand for a frame that ended early, and are
    # broadcast with every beat cut.
    beats = []
    for row in range(rows):
        short = rng.random() < 0.01
        length = rng.randrange(1, BEATS_PER_ROW) if short else BEATS_PER_ROW
        length = row_lengths.get(row, length)
        if row >= cut_from:
            length = 0
        for col in range(BEATS_PER_ROW):
            cut = col >= length or rng.random() < 0.002
            if cut:
                pixels = [0] * 16
            elif saturate:
                pixels = [255] * 16
            else:
                pixels = [rng.choice([rng.randrange(256), rng.randrange(256), 255, 0]) for _ in range(16)]
            beats.append({"row": row, "col": col, "cut": cut, "pixels": pixels})
    beats[0]["sof"] = True
    return beats


def idle_line(rng):
    # Idle cycles carry stale tags and data that must be ignored.
    return {"valid": False, "row": rng.randrange(512), "col": rng.randrange(32), "cut": False,
            "sof": rng.random() < 0.5, "pixels": [rng.randrange(256) for _ in range(16)]}


def beat_word(beat):
    data = 0
    for index, pixel in enumerate(beat["pixels"]):
        data |= pixel << (8 * index)
    return (data
            | beat["col"] << 128
            | beat["row"] << 133
            | int(beat["cut"]) << 142
            | int(beat.get("sof", False)) << 143
            | int(beat.get("valid", True)) << 144
            | int(beat.get("closes", False)) << 145)


def accumulate(beats, windows):
    pushes = []
    sums = {}
    for beat in beats:
        for window in windows:
            y = beat["row"] - window["row"]
            x_base = beat["col"] - window["col"]
            if not (0 <= y < WINDOW_ROWS and x_base in (0, 1)):
                continue
            key = window["dot"]
            if y == 0 and x_base == 0:
                sums[key] = [0] * 6 + [False]
            moments = sums[key]
            for index, pixel in enumerate(beat["pixels"]):
                value = pixel_value(pixel, window)
                x = 16 * x_base + index
                moments[0] += value
                moments[1] += value * x
                moments[2] += value * y
                moments[3] += value * x * x
                moments[4] += value * y * y
                moments[5] += value * x * y
            moments[6] = moments[6] or beat["cut"]
            if y == WINDOW_ROWS - 1 and x_base == 1:
                beat["closes"] = True
                pushes.append((window, moments))
    return pushes


def push_word(window, moments):
    widths = [18, 22, 22, 26, 26, 26]
    data = 0
    shift = 0
    for value, width in zip(moments[:6], widths):
        assert value < 1 << width
        data |= value << shift
        shift += width
    return (data
            | window["offset"] << 140
            | window["row"] << 152
            | window["col"] << 160
            | window["dot"] << 165
            | int(moments[6]) << 174)


def write_hex(path, header, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write a random moment tile case with its expected pushes.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=9)
    parser.add_argument("--tile", type=int, default=2)
    parser.add_argument("--rows", default="264,72,144", help="rows broadcast in each frame")
    parser.add_argument("--saturate", type=int, default=1, help="frame with full pixels and no threshold")
    parser.add_argument("--cut-frame", type=int, default=2, help="frame that ends early")
    parser.add_argument("--cut-from", type=int, default=100, help="first cut row of that frame")
    parser.add_argument("--reload", action="store_true",
                        help="pairs of loads to one slot instead of the loader's dot rows")
    parser.add_argument("--out", default="tests/cases/tile_random")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frame_rows = [int(rows) for rows in args.rows.split(",")]

    lines = []
    loads = []
    pushes = []
    start_loads = []
    last_close = {}
    for frame, rows in enumerate(frame_rows):
        saturate = frame == args.saturate
        if args.reload:
            groups = make_reload_windows(rng, frame, rows, args.tile, args.slots, saturate, last_close)
        else:
            groups = make_windows(rng, frame, rows, args.tile, args.slots, saturate)

        # A short row that ends just before the last beat of one window
        row_lengths = {}
        if frame == 0 and len(groups) > 1:
            window = groups[1][-1]
            row_lengths[window["row"] + WINDOW_ROWS - 1] = window["col"] + 1
        cut_from = args.cut_from if frame == args.cut_frame else rows
        beats = make_frame_beats(rng, rows, saturate, row_lengths, cut_from)
        windows = [window for group in groups for window in group]
        pushes += accumulate(beats, windows)
        for window in windows:
            last_close[window["slot"]] = next(beat for beat in beats
                                              if beat["row"] == window["row"] + WINDOW_ROWS - 1
                                              and beat["col"] == window["col"] + 1)

        needed = len(loads)
        if groups and groups[0][0]["first_row"]:
            needed += len(groups[0])
        start_loads.append(needed)
        for group in groups:
            for index, window in enumerate(group):
                word = (parameter_word(window)
                        | window["slot"] << 51
                        | int(index == 0) << 55
                        | int(window.get("pair", False)) << 56)
                loads.append((word, window.get("wait_for")))

        lines += [idle_line(rng) for _ in range(rng.randrange(5, 40))]
        for beat in beats:
            while rng.random() < 0.03:
                lines.append(idle_line(rng))
            lines.append(beat)
    lines += [idle_line(rng) for _ in range(8)]

    # A load that waits for a window's last beat is written once the feeder
    # has sent three lines beyond it. The slot is idle by then, even when
    # the tile is frozen between the feeder and the match stage.
    position = {id(line): index for index, line in enumerate(lines)}
    loads = [word | (position[id(beat)] + 4 if beat else 0) << 57 for word, beat in loads]
    load_digits = max(14, (max(loads).bit_length() + 3) // 4)

    os.makedirs(args.out, exist_ok=True)
    header = f"Generated by tests/tile/gen_tile_case.py --seed {args.seed} --slots {args.slots} " \
             f"--tile {args.tile} --rows {args.rows} --saturate {args.saturate} " \
             f"--cut-frame {args.cut_frame} --cut-from {args.cut_from}" + (" --reload" if args.reload else "")
    write_hex(os.path.join(args.out, "beats.hex"), header, [beat_word(line) for line in lines], 37)
    write_hex(os.path.join(args.out, "loads.hex"), header, loads, load_digits)
    write_hex(os.path.join(args.out, "expect.hex"), header, [push_word(*push) for push in pushes], 44)
    meta = [len(lines), len(loads), len(pushes), len(frame_rows), args.slots] + start_loads
    meta += [0] * (16 - len(meta))
    write_hex(os.path.join(args.out, "meta.hex"), header, meta, 8)
    cut_pushes = sum(1 for _, moments in pushes if moments[6])
    print(f"beats {len(lines)} loads {len(loads)} pushes {len(pushes)} cut pushes {cut_pushes} "
          f"frames {len(frame_rows)}")


if __name__ == "__main__":
    main()
