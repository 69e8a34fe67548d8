#!/usr/bin/env python3
"""Fits the flow's wire resistance and capacitance per routing layer to an
extraction of a routed top.

Usage: layer_rc_fit.py ROUTED.def EXTRACTED.spef RUN > layer_rc.tcl

For every signal net longer than 50 um, the routed length on each layer and
the via count come from the DEF, and the net's total capacitance and the sum
of its resistors from the SPEF. A least-squares fit over all such nets gives
the capacitance per um of each layer (in the SPEF's capacitance unit, which
carries the corner's scale) and the resistance per um of each layer and per
via. The output is a Tcl file of set_layer_rc and set_wire_rc commands in
the units of the standard-cell Liberty (kilo-ohm and picofarad).
Layers without routed length keep the nearest fitted layer's values.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
# The placement estimate measures Steiner trees, which the router lengthens;
# the wire RC for placement is raised by this share of detour.
DETOUR = 1.10


def read_def(path):
    nets = {}
    current = None
    in_nets = False
    dbu = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                nets[current] = [0.0] * len(LAYERS) + [0]
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(?: \d+)? (.*)", text)
            if not match or current is None or match.group(1) not in LAYERS:
                continue
            layer = LAYERS.index(match.group(1))
            rest = match.group(2)
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                nets[current][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                previous = point
            words = re.sub(r"\([^)]*\)", "", rest).split()
            nets[current][-1] += sum(1 for word in words if word.startswith("Via") or word.startswith("via"))
    if not nets:
        sys.exit("layer_rc_fit: no routed nets in " + path)
    return nets


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    unit = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                unit = float(words[1]) * scale
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                capacitance[current] = float(words[2])
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    resistance[current] += float(words[3])
    if unit is None or not capacitance:
        sys.exit("layer_rc_fit: no capacitance unit or no nets in " + path)
    return capacitance, resistance, unit


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    nets = read_def(sys.argv[1])
    capacitance, resistance, unit = read_spef(sys.argv[2])
    rows, caps, resistances = [], [], []
    for name, row in nets.items():
        if name in capacitance and sum(row[:-1]) > 50.0:
            rows.append(row)
            caps.append(capacitance[name] * unit)
            resistances.append(resistance[name])
    if len(rows) < 1000:
        sys.exit(f"layer_rc_fit: only {len(rows)} nets found in both files")
    table = np.array(rows)
    lengths = table[:, : len(LAYERS)]
    used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 1000.0]
    cap_fit = np.linalg.lstsq(lengths[:, used], np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(np.column_stack([lengths[:, used], table[:, -1]]), np.array(resistances), rcond=None)[0]
    if min(cap_fit) <= 0 or min(res_fit) <= 0:
        sys.exit(f"layer_rc_fit: a fitted value is not positive: {cap_fit} {res_fit}")
    predicted = lengths[:, used] @ cap_fit
    caps = np.array(caps)
    r_squared = 1.0 - ((caps - predicted) ** 2).sum() / ((caps - caps.mean()) ** 2).sum()

    per_layer = {}
    for index in range(len(LAYERS)):
        nearest = min(used, key=lambda other: abs(other - index))
        position = used.index(nearest)
        per_layer[LAYERS[index]] = (res_fit[position] / 1000.0, cap_fit[position], index in used)
    share = lengths[:, used].sum(axis=0) / lengths[:, used].sum()
    wire_r = float(share @ res_fit[: len(used)]) / 1000.0 * DETOUR
    wire_c = float(share @ cap_fit) * DETOUR

    print(f"# Generated by flow/scripts/layer_rc_fit.py from run {sys.argv[3]}: do not edit.")
    print(f"# {len(rows)} nets; capacitance fit R^2 {r_squared:.3f}; capacitance unit of the")
    print(f"# extraction {unit:g} pF; routed length per layer (m):")
    print("# " + ", ".join(f"{LAYERS[i]} {lengths[:, i].sum() / 1e6:.3f}" for i in range(len(LAYERS))))
    for layer, (r, c, fitted) in per_layer.items():
        note = "" if fitted else "  ;# not routed: nearest fitted layer"
        print(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}{note}")
    for via in VIAS:
        print(f"set_layer_rc -via {via} -resistance {res_fit[-1] / 1000.0:.5E}")
    print(f"set_wire_rc -signal -resistance {wire_r:.5E} -capacitance {wire_c:.5E}")
    print(f"set_wire_rc -clock -resistance {wire_r:.5E} -capacitance {wire_c:.5E}")


main()
