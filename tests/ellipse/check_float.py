#!/usr/bin/env python3
import math
import pathlib
import random
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "ellipse"))

import ellipse  # noqa: E402
from gen_vectors import HEIGHT, WIDTH, disc, gaussian, moments  # noqa: E402


def reference(m00, m10, m01, m20, m02, m11, col, row):
    """Centroid exactly, orientation and elongation in floating point from exact central moments."""
    a = m00 * m20 - m10 * m10
    b = m00 * m02 - m01 * m01
    c = m00 * m11 - m10 * m01
    centroid_x = 256 * col + min(16 * m10 // m00, 511)
    centroid_y = 16 * row + min(16 * m01 // m00, 511)
    orientation = round(math.atan2(2 * c, a - b) / (2 * math.pi) * 4096) % 4096
    s = float(a + b)
    r = math.hypot(float(a - b), float(2 * c))
    if s - r <= 0:
        elongation = 4095
    else:
        elongation = min(math.floor(256 * (s + r) / (s - r)), 4095)
    return centroid_x, centroid_y, orientation, elongation


def windows(rng, nprng, count):
    for _ in range(count):
        kind = rng.random()
        if kind < 0.5:
            block = gaussian(rng.uniform(1, 30), rng.uniform(1, 22), rng.uniform(0.3, 7),
                             rng.uniform(0.3, 7), rng.uniform(0, math.pi), rng.uniform(3, 800))
        elif kind < 0.8:
            block = nprng.integers(0, 256, size=(HEIGHT, WIDTH))
            block = np.where(nprng.random((HEIGHT, WIDTH)) < rng.random(), block, 0)
        elif kind < 0.9:
            block = disc(rng.uniform(3, 28), rng.uniform(3, 20), rng.uniform(0.5, 8), rng.randrange(1, 256))
        else:
            block = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
            x, y = rng.randrange(WIDTH - 2), rng.randrange(HEIGHT - 2)
            block[y:y + 3, x:x + 3] = nprng.integers(0, 256, size=(3, 3)) * (nprng.random((3, 3)) < 0.6)
        yield moments(block)


def check_constants():
    """The angle table and gain, recomputed, against the model and the RTL."""
    table = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 16) for i in range(ellipse.ITERATIONS))
    gain = 1.0
    for i in range(ellipse.ITERATIONS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    problems = []
    if table != ellipse.ANGLE_TABLE:
        problems.append(f"model angle table {ellipse.ANGLE_TABLE} differs from {table}")
    if round(gain * 2 ** 16) != ellipse.GAIN:
        problems.append(f"model gain {ellipse.GAIN} differs from {round(gain * 2 ** 16)}")
    cordic = (ROOT / "rtl" / "ellipse_cordic.sv").read_text()
    body = cordic.split("function automatic logic [15:0] angle_step")[1].split("endfunction")[0]
    rtl_table = tuple(int(v) for v in re.findall(r"16'd(\d+)", body))
    if rtl_table != table:
        problems.append(f"RTL angle table {rtl_table} differs from {table}")
    ratio = (ROOT / "rtl" / "ellipse_ratio.sv").read_text()
    rtl_gain = int(re.search(r"GAIN = 17'd(\d+)", ratio).group(1))
    if rtl_gain != round(gain * 2 ** 16):
        problems.append(f"RTL gain {rtl_gain} differs from {round(gain * 2 ** 16)}")
    return problems


def main():
    rng = random.Random(11)
    nprng = np.random.default_rng(11)
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    worst = {"orientation": (0, None), "elongation": (0, None)}
    spread = {"angle": 0.0, "ratio": 0.0}
    failures = []
    checked = {"centroid": 0, "orientation": 0, "elongation": 0, "grain and knot": 0}

    for values in windows(rng, nprng, count):
        if values[0] == 0:
            continue
        col, row, offset, threshold = rng.randrange(31), rng.randrange(241), rng.randrange(4096), rng.randrange(256, 1024)
        fields = ellipse.record_fields(ellipse.ellipse_record(*values, col, row, offset, 0, threshold))
        x, y, orientation, elongation = reference(*values, col, row)

        trace = ellipse.ellipse_trace(*values, col, row, offset, 0, threshold)
        a, b, c = trace["a"], trace["b"], trace["c"]
        if a - b or c:
            exact = math.atan2(2 * c, a - b) / (2 * math.pi) * 4096
            error = (trace["angle"] / 16 - exact + 2048) % 4096 - 2048
            spread["angle"] = max(spread["angle"], abs(error))
        s, r = float(a + b), math.hypot(float(a - b), float(2 * c))
        if s - r > 0 and (s + r) / (s - r) < 16 and trace["denominator"] > 0:
            error = 256 * trace["numerator"] / trace["denominator"] - 256 * (s + r) / (s - r)
            spread["ratio"] = max(spread["ratio"], abs(error))

        checked["centroid"] += 1
        if (fields["centroid_x"], fields["centroid_y"]) != (x, y):
            failures.append(("centroid", values, fields, (x, y)))

        checked["orientation"] += 1
        difference = min((fields["orientation"] - orientation) % 4096, (orientation - fields["orientation"]) % 4096)
        if difference > worst["orientation"][0]:
            worst["orientation"] = (difference, values)
        if difference > 1:
            failures.append(("orientation", values, fields, orientation))

        checked["elongation"] += 1
        difference = abs(fields["elongation"] - elongation)
        if elongation < 4095 and difference > worst["elongation"][0]:
            worst["elongation"] = (difference, values)
        if difference > 1:
            failures.append(("elongation", values, fields, elongation))

        checked["grain and knot"] += 1
        if fields["grain"] != (fields["orientation"] + offset) % 4096 or fields["knot"] != int(fields["elongation"] < threshold) or fields["flag"]:
            failures.append(("grain and knot", values, fields, None))

    for kind, (difference, values) in worst.items():
        print(f"worst {kind} difference: {difference} LSB, moments {values}")
    print(f"largest error before rounding: angle {spread['angle']:.3f} LSB, ratio {spread['ratio']:.3f} LSB")
    for failure in failures[:10]:
        print("FAIL", failure)

    problems = check_constants()
    for problem in problems:
        print("FAIL", problem)

    passed = sum(checked.values()) - len(failures) + (0 if problems else 1)
    print(f"{passed} passed, {len(failures) + len(problems)} failed")
    return 1 if failures or problems else 0


if __name__ == "__main__":
    sys.exit(main())
