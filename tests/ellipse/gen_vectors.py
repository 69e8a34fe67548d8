#!/usr/bin/env python3
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ellipse import ellipse_record  # noqa: E402

WIDTH = 32
HEIGHT = 24
X = np.arange(WIDTH, dtype=np.int64)[None, :]
Y = np.arange(HEIGHT, dtype=np.int64)[:, None]
WIDTHS = (18, 22, 22, 26, 26, 26)


def moments(block):
    block = np.asarray(block, dtype=np.int64)
    return (int(block.sum()), int((block * X).sum()), int((block * Y).sum()),
            int((block * X * X).sum()), int((block * Y * Y).sum()), int((block * X * Y).sum()))


def gaussian(cx, cy, sx, sy, theta, amplitude):
    c, s = math.cos(theta), math.sin(theta)
    u = (X - cx) * c + (Y - cy) * s
    w = -(X - cx) * s + (Y - cy) * c
    values = amplitude * np.exp(-0.5 * ((u / sx) ** 2 + (w / sy) ** 2))
    return np.clip(values, 0, 255).astype(np.int64)


def disc(cx, cy, radius, value):
    inside = (X - cx) ** 2 + (Y - cy) ** 2 <= radius ** 2
    return np.where(inside, value, 0)


def pack_moments(values):
    packed = 0
    position = 0
    for value, width in zip(values, WIDTHS):
        packed |= (value & ((1 << width) - 1)) << position
        position += width
    return packed


class Writer:
    def __init__(self):
        self.inputs = []
        self.expects = []
        self.names = {}

    def window(self, name, values, col, row, offset, cut, threshold):
        assert all(0 <= v < (1 << w) for v, w in zip(values, WIDTHS)), (name, values)
        record = ellipse_record(*values, col, row, offset, cut, threshold)
        line = (threshold << 168) | (0 << 167) | (cut << 166) | (col << 161) | (row << 153) \
            | (offset << 141) | pack_moments(values)
        self.inputs.append(f"{line:045x}")
        self.expects.append(f"{record:017x}")
        self.names[name] = self.names.get(name, 0) + 1

    def marker(self, threshold):
        self.inputs.append(f"{(threshold << 168) | (1 << 167):045x}")
        self.expects.append(f"{1 << 64:017x}")
        self.names["marker"] = self.names.get("marker", 0) + 1


def main():
    rng = random.Random(20240607)
    nprng = np.random.default_rng(7)
    out = Writer()
    threshold = 0x180

    def origin():
        return rng.randrange(31), rng.randrange(241), rng.randrange(4096)

    # EMPTY AND CUT WINDOWS
    out.window("m00 zero", (0,) * 6, 4, 10, 100, 0, threshold)
    out.window("m00 zero cut", (0,) * 6, 4, 10, 100, 1, threshold)
    for _ in range(20):
        block = nprng.integers(0, 256, size=(HEIGHT, WIDTH))
        out.window("cut", moments(block), *origin(), 1, threshold)
    out.marker(threshold)

    # ROUND SPOTS AND SINGLE PIXELS
    for cx, cy, radius, value in ((15.5, 11.5, 6, 200), (10, 10, 3, 255), (20, 7, 5, 1),
                                  (3, 3, 2, 90), (28, 20, 3, 255), (16, 12, 11, 255)):
        out.window("round disc", moments(disc(cx, cy, radius, value)), *origin(), 0, threshold)
    for _ in range(10):
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        x, y = rng.randrange(1, WIDTH - 1), rng.randrange(1, HEIGHT - 1)
        block[y - 1:y + 2, x - 1:x + 2] = rng.randrange(1, 256)
        out.window("round square", moments(block), *origin(), 0, threshold)
    for _ in range(10):
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        block[rng.randrange(HEIGHT), rng.randrange(WIDTH)] = rng.randrange(1, 256)
        out.window("single pixel", moments(block), *origin(), 0, threshold)

    # LINES
    for _ in range(10):
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        x = rng.randrange(WIDTH)
        block[rng.randrange(12):rng.randrange(13, 25), x] = rng.randrange(1, 256)
        out.window("single column", moments(block), *origin(), 0, threshold)
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        y = rng.randrange(HEIGHT)
        block[y, rng.randrange(16):rng.randrange(17, 33)] = rng.randrange(1, 256)
        out.window("single row", moments(block), *origin(), 0, threshold)
    for sign in (1, -1):
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        for i in range(20):
            block[2 + i, 5 + i if sign > 0 else 26 - i] = 200
        out.window("diagonal", moments(block), *origin(), 0, threshold)

    # LIMITS
    full = np.full((HEIGHT, WIDTH), 255)
    out.window("maximum moments", moments(full), 30, 240, 4095, 0, threshold)
    out.window("maximum moments", moments(full), 0, 0, 0, 0, threshold)
    out.window("maximum moments", moments(full), 30, 255, 2048, 0, threshold)
    corner = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    corner[20:24, 28:32] = 255
    out.window("far corner", moments(corner), 30, 240, 4095, 0, threshold)
    for _ in range(10):
        block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        x, y = rng.randrange(WIDTH - 1), rng.randrange(HEIGHT - 1)
        block[y, x] = 255
        block[y, x + 1] = 1
        block[y + 1, x] = 1
        out.window("bright pixel", moments(block), *origin(), 0, threshold)
    out.marker(threshold)

    # SPOTS
    for _ in range(600):
        block = gaussian(rng.uniform(2, 29), rng.uniform(2, 21), rng.uniform(0.4, 6),
                         rng.uniform(0.4, 6), rng.uniform(0, math.pi), rng.uniform(5, 600))
        out.window("spot", moments(block), *origin(), 0, threshold)
        if rng.random() < 0.05:
            out.marker(threshold)

    # RANDOM PIXEL BLOCKS
    # The threshold changes between groups, so the knot bit sees both outcomes.
    for group_threshold in (0x180, 0x1C0, 0x1A0, 0x100):
        for _ in range(750):
            sparse = rng.random() < 0.5
            block = nprng.integers(0, 256, size=(HEIGHT, WIDTH))
            if sparse:
                block = np.where(nprng.random((HEIGHT, WIDTH)) < rng.random(), block, 0)
            out.window("random block", moments(block), *origin(), 0, group_threshold)
            if rng.random() < 0.02:
                out.marker(group_threshold)

    # UNCONSTRAINED MOMENTS
    # Values that no window produces still have to match the model bit for bit.
    for _ in range(300):
        values = tuple(rng.randrange(1 << w) for w in WIDTHS)
        if values[0] == 0:
            continue
        out.window("unconstrained", values, rng.randrange(32), rng.randrange(256),
                   rng.randrange(4096), 0, rng.randrange(4096) if rng.random() < 0.1 else 0x100)
    out.marker(0x100)

    folder = ROOT / "tests" / "cases" / "ellipse"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "input.hex").write_text("\n".join(out.inputs) + "\n")
    (folder / "expect.hex").write_text("\n".join(out.expects) + "\n")
    (folder / "meta.hex").write_text(f"{len(out.inputs):08x}\n")
    readme = ["Generated by tests/ellipse/gen_vectors.py from model/ellipse.py, do not edit.",
              "",
              "input.hex: one entry per line, 45 hex digits. Bits 179:168 knot threshold,",
              "167 marker, 166 cut, 165:161 origin_col, 160:153 origin_row, 152:141 offset,",
              "140 unused, 139:0 moments packed as win_data.",
              "expect.hex: one output per line, 17 hex digits. Bit 64 out_marker, 63:0 the record.",
              "meta.hex: the number of entries.",
              "",
              "Entries by kind:"]
    readme += [f"  {name}: {count}" for name, count in out.names.items()]
    (folder / "README.txt").write_text("\n".join(readme) + "\n")
    print(f"{len(out.inputs)} entries written to {folder}")


if __name__ == "__main__":
    main()
