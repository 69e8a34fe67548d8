import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

TOP = "grain_analyzer"
TILE = "moment_tile"
TILE_COUNT = 4
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
TIMED_CORNERS = ("slow", "fast")
EXTRACTION = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
REPORTS = ("summary", "clocks", "setup", "hold", "ports")
SUPPLIES = ("VDD", "VSS")

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def info(text):
    print(f"INFO {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_file(label, handed, reference):
    if not reference.is_file():
        fail(f"{label}: no {reference}")
        return
    if not handed.is_file():
        fail(f"{label}: no {handed}")
        return
    ours, theirs = sha256(handed), sha256(reference)
    if ours != theirs:
        fail(f"{label}: {handed.name} is {ours[:12]}, {reference} is {theirs[:12]}")
    else:
        info(f"{label}: {handed.name} {ours[:12]}")


# FILES OF A LEVEL
def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    for mode in MODES:
        for corner in TIMED_CORNERS:
            names.append(f"{level}_{mode}_{corner}.sdc")
            names += [f"timing/{mode}_{corner}/{report}.rpt" for report in REPORTS]
    return names


# PORTS OF EACH VIEW
# Every view gives a map from port name to its bit count.
def bus_widths(names):
    widths = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = widths.get(base, 0) + 1
    return widths


def lef_ports(path):
    text = path.read_text()
    signals, supplies = [], {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+)", match[2])
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", match[2])))
        if use and use[1] in ("POWER", "GROUND"):
            supplies[match[1]] = (use[1], layers)
        else:
            signals.append(match[1])
    if not signals:
        raise ValueError(f"{path} has no signal pin")
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    layers = re.findall(r"LAYER (\S+) ;", obstructions[1]) if obstructions else []
    return bus_widths(signals), supplies, layers


def liberty_ports(path):
    text = path.read_text()
    first = text.splitlines()[0] if text else ""
    names = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    if not names:
        raise ValueError(f"{path} has no pin")
    return first, bus_widths(names)


def module_ports(path, module):
    text = path.read_text()
    body = re.search(rf"^module {module} \(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        raise ValueError(f"{path} has no module {module}")
    widths = {}
    for range_text, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", body[1], re.M):
        width = 1
        if range_text:
            high, low = map(int, re.findall(r"\d+", range_text))
            width = abs(high - low) + 1
        widths[name] = width
    if not widths:
        raise ValueError(f"{path}: module {module} has no port")
    return widths


def tile_instances(path):
    text = path.read_text()
    found = {}
    for match in re.finditer(rf"^\s*{TILE}\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        found[match[1]] = set(re.findall(r"\.(\w+)\(", match[2]))
    return found


def compare_ports(label, views):
    names = list(views)
    reference = views[names[0]]
    for name in names[1:]:
        if views[name] != reference:
            missing = sorted(set(reference.items()) ^ set(views[name].items()))[:6]
            fail(f"{label}: the ports of {names[0]} and {name} differ, for example {missing}")
            return
    info(f"{label}: {', '.join(names)} agree on {len(reference)} ports, {sum(reference.values())} bits")


def check_level(level, handoff):
    folder = handoff / level
    lef, supplies, obstructions = lef_ports(folder / f"{level}.lef")
    views = {"LEF": lef}
    # write_timing_model lists the supplies as plain inputs, which the
    # comparison leaves out.
    for corner in CORNERS:
        first, ports = liberty_ports(folder / f"{level}_{corner}.lib")
        if first != f"library ({level}_{corner}) {{":
            fail(f"{level}_{corner}.lib starts with '{first}'")
        listed = [supply for supply in SUPPLIES if ports.pop(supply, None)]
        if listed and corner == CORNERS[0]:
            info(f"{level} Liberty lists {' and '.join(listed)} as input pins")
        views[f"Liberty {corner}"] = ports
    views["netlist"] = module_ports(folder / f"{level}.v", level)
    compare_ports(f"{level} ports", views)

    for supply in SUPPLIES:
        if supply not in supplies:
            fail(f"{level}.lef has no supply pin {supply}")
        else:
            info(f"{level}.lef: {supply} is {supplies[supply][0]} on {', '.join(supplies[supply][1])}")
    info(f"{level}.lef: obstructions on {', '.join(obstructions) or 'no layer'}")
    power_ports = module_ports(folder / f"{level}.pg.v", level)
    for supply in SUPPLIES:
        if supply not in power_ports:
            fail(f"{level}.pg.v has no port {supply}")

    # The standalone constraints need nothing of the sign-off tool.
    for mode in MODES:
        for corner in TIMED_CORNERS:
            sdc = folder / f"{level}_{mode}_{corner}.sdc"
            for number, line in enumerate(sdc.read_text().splitlines(), start=1):
                if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff", line):
                    fail(f"{sdc.name} line {number} is not standalone: {line.strip()}")


# TILE IN THE TOP
def check_tile_in_top(handoff, tile_views):
    for name in [f"{TILE}.lef"] + [f"{TILE}_{corner}.lib" for corner in CORNERS]:
        same_file("tile view of the top's flow", handoff / TILE / name, tile_views / name)
    instances = tile_instances(handoff / TOP / f"{TOP}.v")
    if len(instances) != TILE_COUNT:
        fail(f"{TOP}.v holds {len(instances)} {TILE} instances, not {TILE_COUNT}")
    lef, _, _ = lef_ports(handoff / TILE / f"{TILE}.lef")
    for instance, connected in sorted(instances.items()):
        if connected != set(lef):
            fail(f"{instance} connects {sorted(connected ^ set(lef))[:6]} unlike the tile's LEF")
    info(f"{TOP}.v: {', '.join(sorted(instances))} connect the {len(lef)} ports of the handed tile LEF")


# SIGN-OFF RUN
def check_signoff_inputs(handoff, signoff):
    read_by = {
        TOP: {f"{TOP}/base/6_final.gds": handoff / TOP / f"{TOP}.gds",
              f"{TILE}/base/6_final.gds": handoff / TILE / f"{TILE}.gds",
              f"{TILE}/base/{TILE}.lef": handoff / TILE / f"{TILE}.lef"},
        TILE: {f"{TILE}/base/6_final.gds": handoff / TILE / f"{TILE}.gds"},
    }
    for corner in CORNERS:
        read_by[TOP][f"{TILE}/base/{TILE}_{corner}.lib"] = handoff / TILE / f"{TILE}_{corner}.lib"
    figures = {}
    for level, files in read_by.items():
        report = json.loads((signoff / level / "report.json").read_text())
        info(f"sign-off of {level}: {report['verdict']}")
        figures[level] = report["figures"]
        inputs = report["inputs"]
        for suffix, handed in files.items():
            keys = [key for key in inputs if key.endswith(suffix)]
            if len(keys) != 1:
                fail(f"sign-off of {level} lists {len(keys)} inputs ending in {suffix}")
                continue
            ours = sha256(handed)
            if ours != inputs[keys[0]]:
                fail(f"{handed.name} is {ours[:12]}, sign-off of {level} read {inputs[keys[0]][:12]} ({keys[0]})")
            else:
                info(f"sign-off of {level} read {handed.name} {ours[:12]}")
        same_file(f"sign-off netlist of {level}", handoff / level / f"{level}.v", signoff / level / "layout/final.v")
        same_file(f"sign-off netlist of {level}", handoff / level / f"{level}.pg.v",
                  signoff / level / "layout/final.pg.v")
        for corner in CORNERS:
            same_file(f"sign-off parasitics of {level}", handoff / level / f"{level}_{corner}.spef",
                      signoff / level / "parasitics" / f"{EXTRACTION[corner]}.spef")
    return figures


# SLACKS
def report_slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(setup|hold)\s+worst slack (-?\d+\.\d+) ns, ", line)
        if match:
            found[match[1]] = float(match[2])
    if set(found) != {"setup", "hold"}:
        raise ValueError(f"{path} has no setup and hold summary lines")
    return found


def recorded_slacks(path):
    rows = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            rows[(row["name"], row["figure"])] = float(row["value"])
    return rows


def check_slacks(handoff, figures, rows, tolerance):
    print(f"{'level':15} {'mode':6} {'corner':6} {'setup':>9} {'sign-off':>9} {'diff':>7} "
          f"{'hold':>9} {'sign-off':>9} {'diff':>7}")
    for level in (TILE, TOP):
        worst = {"setup": None, "hold": None}
        for mode in MODES:
            for corner in TIMED_CORNERS:
                ours = report_slacks(handoff / level / "timing" / f"{mode}_{corner}" / "summary.rpt")
                cells = []
                for check in ("setup", "hold"):
                    if worst[check] is None or ours[check] < worst[check]:
                        worst[check] = ours[check]
                    key = f"{check}_slack_{mode}_{EXTRACTION[corner]}_ns"
                    if key not in figures[level]:
                        fail(f"sign-off of {level} has no figure {key}")
                        cells += [f"{ours[check]:9.4f}", f"{'-':>9}", f"{'-':>7}"]
                        continue
                    difference = ours[check] - figures[level][key]
                    cells += [f"{ours[check]:9.4f}", f"{figures[level][key]:9.4f}", f"{difference * 1000:+5.1f}ps"]
                    if abs(difference) > tolerance:
                        fail(f"{level} {mode} {corner} {check} slack {ours[check]:.4f} ns, "
                             f"sign-off {figures[level][key]:.4f} ns")
                print(f"{level:15} {mode:6} {corner:6} {' '.join(cells)}")
        for check in ("setup", "hold"):
            key = (level, f"{check}_slack_ns")
            if key not in rows:
                fail(f"runs/signoff.csv has no row {level},{check}_slack_ns")
                continue
            difference = worst[check] - rows[key]
            line = (f"{level} worst {check} slack {worst[check]:.4f} ns, runs/signoff.csv {rows[key]:.4f} ns, "
                    f"difference {difference * 1000:+.1f} ps")
            if abs(difference) > tolerance:
                fail(line)
            else:
                info(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--tile-views", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    arguments = parser.parse_args()

    try:
        for level in (TOP, TILE):
            missing = [name for name in expected_files(level)
                       if not (arguments.handoff / level / name).is_file()
                       or (arguments.handoff / level / name).stat().st_size == 0]
            if missing:
                fail(f"{len(missing)} hand-off files of {level} are missing or empty: {missing[:6]}")
        if failures:
            raise SystemExit
        for level in (TOP, TILE):
            check_level(level, arguments.handoff)
        check_tile_in_top(arguments.handoff, arguments.tile_views)
        figures = check_signoff_inputs(arguments.handoff, arguments.signoff)
        check_slacks(arguments.handoff, figures, recorded_slacks(arguments.csv), arguments.tolerance)
    except SystemExit:
        pass
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        fail(f"cannot check the hand-off: {error}")

    if failures:
        print(f"FAIL hand-off agreement: {len(failures)} items differ or could not be read")
        sys.exit(1)
    print(f"PASS hand-off agreement: views of {TOP} and {TILE} match the sign-off run, slacks within "
          f"{arguments.tolerance * 1000:.0f} ps of runs/signoff.csv")


if __name__ == "__main__":
    main()
