"""Verdict of the strict antenna deck on a layout.

The deck is the kit's antenna deck with three changes (tests/flow/Makefile,
target antenna-deck): a diode or driver counts for a metal layer only when
that layer or one below it joins it to the gate, and the rule with a diode
(Ant.e) gives way to the one without (Ant.b), whose limit is 200. The kit's
own deck counts a diode that only a higher metal joins.

This script reads the deck's report. Each gate over a limit is listed once,
with the first rule that it breaks and its worst cumulative ratio. Every item
of the report fails the check; a report that is missing, cannot be read,
lacks any of the deck's last rules or holds a value that is not understood
fails too.

Usage: antenna_strict.py REPORT.lyrdb [--name NAME]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

# The deck writes these categories last; a report without them is cut off.
LAST_CATEGORIES = ("Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i")
ORDER = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
              "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}
FLOAT = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def layer_rank(category):
    layer = category.split("_", 1)[1] if "_" in category else ""
    return ORDER.index(layer) if layer in ORDER else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--name", default="antenna_strict")
    args = parser.parse_args()
    name = args.name

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(name, f"cannot read the report {args.report}: {error}")

    categories = [c.find("name").text for c in root.iter("category") if c.find("name") is not None]
    missing = [c for c in LAST_CATEGORIES if c not in categories]
    if missing:
        fail(name, f"the report {args.report} lacks the deck's last rules {', '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail(name, f"the report {args.report} has no items section")

    gates = {}
    for number, item in enumerate(items.findall("item"), start=1):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = FLOAT.match(text)
            if match:
                try:
                    ratios[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(name, f"item {number} ({category}): value not understood: {text}")
                continue
            match = POLYGON.match(text)
            if match and polygon is None:
                polygon = match.group(1)
                continue
            fail(name, f"item {number} ({category}): value not understood: {text}")
        if not category or polygon is None:
            fail(name, f"item {number} has no category or no gate polygon")
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = ratios.get(CUMULATIVE.get(layer, ""), None)
        key = (cell, polygon)
        entry = gates.setdefault(key, {"first": category, "worst": (ratio, category)})
        if layer_rank(category) < layer_rank(entry["first"]):
            entry["first"] = category
        if ratio is not None and (entry["worst"][0] is None or ratio > entry["worst"][0]):
            entry["worst"] = (ratio, category)

    if not gates:
        print(f"PASS {name}: no gate over the limits in {args.report} ({len(categories)} rules read)")
        return

    for (cell, polygon), entry in sorted(gates.items(), key=lambda g: -(g[1]["worst"][0] or 0)):
        corners = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
        x = min(p[0] for p in corners)
        y = min(p[1] for p in corners)
        ratio, category = entry["worst"]
        shown = "no ratio" if ratio is None else f"{ratio:.2f}"
        print(f"  gate in {cell} at ({x:.3f}, {y:.3f}): first {entry['first']}, worst {shown} on {category}")
    fail(name, f"{len(gates)} gates over the limits in {args.report}")


if __name__ == "__main__":
    main()
