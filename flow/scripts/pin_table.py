import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

NUMBER = re.compile(r"-?(\d+(\.\d*)?|\.\d+)")
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SYMMETRIES = {"X", "Y", "R90"}
PIN_IGNORED = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN", "PROPERTY"}
MACRO_IGNORED = {"FOREIGN", "EEQ", "SITE", "FIXEDMASK", "PROPERTY", "SOURCE"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LIBRARY_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
LISTED_RECTANGLES = 4


class TableError(Exception):
    pass


def number(token, line, where):
    if not NUMBER.fullmatch(token):
        raise TableError(f"line {line}: '{token}' is not a number in {where}")
    return Decimal(token)


def text(value):
    if value == 0:
        return "0"
    return format(value.normalize(), "f")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF READER
class Reader:
    def __init__(self, path):
        try:
            content = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise TableError(f"cannot read {path}: {error}")
        self.tokens = []
        for line, content_line in enumerate(content.splitlines(), 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', content_line):
                if token.startswith("#"):
                    break
                self.tokens.append((token, line))
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self, where):
        if self.done():
            raise TableError(f"the file ends inside {where}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, where):
        words = []
        while True:
            token, line = self.next(where)
            if token == ";":
                return words
            words.append((token, line))

    def skip_to(self, *closing):
        while True:
            token, _ = self.next(f"a block that ends with {' '.join(closing)}")
            if token != closing[0]:
                continue
            if len(closing) == 1 or (not self.done() and self.tokens[self.position][0] == closing[1]):
                self.position += len(closing) - 1
                return


def read_geometry(reader, where, in_port):
    layer = None
    rectangles = []
    layers = set()
    while True:
        keyword, line = reader.next(where)
        if keyword == "END":
            return rectangles, layers
        words = reader.statement(f"{keyword} in {where}")
        values = [word for word, _ in words]
        if keyword == "LAYER":
            if not values:
                raise TableError(f"line {line}: LAYER without a name in {where}")
            layer = values[0]
            options = values[1:]
            while options:
                if options[0] == "EXCEPTPGNET":
                    options = options[1:]
                elif options[0] in ("SPACING", "DESIGNRULEWIDTH") and len(options) > 1:
                    number(options[1], line, where)
                    options = options[2:]
                else:
                    raise TableError(f"line {line}: cannot parse LAYER {' '.join(values)} in {where}")
        elif keyword == "RECT":
            if layer is None:
                raise TableError(f"line {line}: RECT before any LAYER in {where}")
            if len(values) != 4:
                raise TableError(f"line {line}: RECT {' '.join(values)} is not four numbers in {where}")
            x1, y1, x2, y2 = (number(value, line, where) for value in values)
            rectangles.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            layers.add(layer)
        elif keyword == "POLYGON" and not in_port:
            if layer is None:
                raise TableError(f"line {line}: POLYGON before any LAYER in {where}")
            if len(values) < 6 or len(values) % 2:
                raise TableError(f"line {line}: POLYGON needs at least three points in {where}")
            for value in values:
                number(value, line, where)
            layers.add(layer)
        elif keyword == "WIDTH" and len(values) == 1:
            number(values[0], line, where)
        elif keyword == "CLASS" and in_port and values in (["NONE"], ["CORE"], ["BUMP"]):
            pass
        else:
            raise TableError(f"line {line}: cannot parse {keyword} {' '.join(values)} in {where}")


def read_pin(reader, name):
    where = f"PIN {name}"
    pin = {"direction": "-", "use": "-", "rectangles": []}
    while True:
        keyword, line = reader.next(where)
        if keyword == "END":
            closing, closing_line = reader.next(where)
            if closing != name:
                raise TableError(f"line {closing_line}: END {closing} inside {where}")
            return pin
        if keyword == "PORT":
            rectangles, _ = read_geometry(reader, f"a PORT of {where}", True)
            pin["rectangles"] += rectangles
            continue
        values = [word for word, _ in reader.statement(f"{keyword} in {where}")]
        if keyword == "DIRECTION" and tuple(values) in DIRECTIONS:
            pin["direction"] = "_".join(values)
        elif keyword == "USE" and len(values) == 1 and values[0] in USES:
            pin["use"] = values[0]
        elif keyword.startswith("ANTENNA") or keyword in PIN_IGNORED:
            pass
        else:
            raise TableError(f"line {line}: cannot parse {keyword} {' '.join(values)} in {where}")


def read_macro(reader, name):
    where = f"MACRO {name}"
    macro = {"name": name, "class": None, "size": None, "origin": None, "symmetry": None,
             "pins": {}, "obstructed": set()}
    while True:
        keyword, line = reader.next(where)
        if keyword == "END":
            closing, closing_line = reader.next(where)
            if closing != name:
                raise TableError(f"line {closing_line}: END {closing} inside {where}")
            return macro
        if keyword == "PIN":
            pin_name, _ = reader.next(where)
            if pin_name in macro["pins"]:
                raise TableError(f"line {line}: PIN {pin_name} appears twice in {where}")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            _, layers = read_geometry(reader, f"the OBS of {where}", False)
            macro["obstructed"] |= layers
            continue
        if keyword == "DENSITY":
            reader.skip_to("END")
            continue
        values = [word for word, _ in reader.statement(f"{keyword} in {where}")]
        statement = f"{keyword} {' '.join(values)}"
        field = keyword.lower()
        if field in ("class", "size", "origin", "symmetry") and macro[field] is not None:
            raise TableError(f"line {line}: a second {keyword} in {where}")
        if keyword == "CLASS" and values and all(value.isalpha() and value.isupper() for value in values):
            macro["class"] = values
        elif keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
            macro["size"] = (number(values[0], line, where), number(values[2], line, where))
        elif keyword == "ORIGIN" and len(values) == 2:
            macro["origin"] = tuple(number(value, line, where) for value in values)
        elif keyword == "SYMMETRY" and values and set(values) <= SYMMETRIES:
            macro["symmetry"] = values
        elif keyword in MACRO_IGNORED:
            pass
        else:
            raise TableError(f"line {line}: cannot parse {statement} in {where}")


def read_lef(path, wanted):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        keyword, line = reader.next("the library")
        if keyword == "MACRO":
            name, _ = reader.next("a MACRO statement")
            if name in macros:
                raise TableError(f"line {line}: MACRO {name} appears twice")
            macros[name] = read_macro(reader, name)
        elif keyword == "END":
            closing, _ = reader.next("END LIBRARY")
            if closing != "LIBRARY":
                raise TableError(f"line {line}: END {closing} outside any block")
            break
        elif keyword in LIBRARY_BLOCKS:
            reader.skip_to("END", keyword)
        elif keyword in LIBRARY_NAMED_BLOCKS:
            name, _ = reader.next(keyword)
            reader.skip_to("END", name)
        elif keyword == "BEGINEXT":
            reader.skip_to("ENDEXT")
        else:
            reader.statement(keyword)

    if wanted:
        if wanted not in macros:
            raise TableError(f"{path} has no MACRO {wanted}")
        macro = macros[wanted]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise TableError(f"{path} has {len(macros)} macros, give one with --macro")

    # A missing ORIGIN is LEF's default of 0 0.
    if macro["size"] is None:
        raise TableError(f"MACRO {macro['name']} in {path} has no SIZE")
    if macro["origin"] is None:
        macro["origin"] = (Decimal(0), Decimal(0))
    if not macro["pins"]:
        raise TableError(f"MACRO {macro['name']} in {path} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["rectangles"]:
            raise TableError(f"PIN {name} in {path} has no rectangle")
    return macro


# TABLE
def rectangle_text(rectangle):
    return " ".join([rectangle[0]] + [text(value) for value in rectangle[1:]])


def macro_row(macro):
    return " ".join([
        "macro", macro["name"],
        "class", *(macro["class"] or ["-"]),
        "size", text(macro["size"][0]), text(macro["size"][1]),
        "origin", text(macro["origin"][0]), text(macro["origin"][1]),
        "symmetry", *(macro["symmetry"] or ["-"]),
    ])


def table_lines(macro, source):
    rows = []
    for name in sorted(macro["pins"], key=natural_key):
        pin = macro["pins"][name]
        for rectangle in sorted(pin["rectangles"]):
            rows.append(["pin", name, pin["direction"], pin["use"], rectangle[0]]
                        + [text(value) for value in rectangle[1:]])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [
        f"# Generated by flow/scripts/pin_table.py from {source}. Not edited by hand.",
        "# Listed are the macro (class, size and origin in um, symmetry), every pin rectangle",
        "# (pin, direction, use, layer, x1 y1 x2 y2 in um, lower left corner first) and every",
        "# layer that carries an obstruction. The obstruction shapes are not listed. A LEF",
        "# without ORIGIN gives 0 0, and a missing statement is written as -.",
        macro_row(macro),
    ]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += [f"obs {layer}" for layer in sorted(macro["obstructed"], key=natural_key)]
    return lines


def read_macro_row(words, line, path):
    where = str(path)
    try:
        size, origin, symmetry = (words.index(keyword) for keyword in ("size", "origin", "symmetry"))
    except ValueError:
        return None
    if words[2] != "class" or size < 4 or origin != size + 3 or symmetry != origin + 3 \
            or symmetry + 1 == len(words):
        return None
    classes = words[3:size]
    symmetries = words[symmetry + 1:]
    return {
        "name": words[1],
        "class": None if classes == ["-"] else classes,
        "size": tuple(number(value, line, where) for value in words[size + 1:origin]),
        "origin": tuple(number(value, line, where) for value in words[origin + 1:symmetry]),
        "symmetry": None if symmetries == ["-"] else symmetries,
    }


def read_table(path):
    try:
        content = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")
    table = {"name": None, "pins": {}, "obstructed": set()}
    for line, row in enumerate(content.splitlines(), 1):
        words = row.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and table["name"] is None and len(words) > 2:
            fields = read_macro_row(words, line, path)
            if fields:
                table.update(fields)
                continue
        if words[0] == "pin" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            rectangle = (layer, *(number(value, line, str(path)) for value in words[5:]))
            pin = table["pins"].setdefault(name, {"direction": direction, "use": use, "rectangles": []})
            if (pin["direction"], pin["use"]) == (direction, use):
                pin["rectangles"].append(rectangle)
                continue
        if words[0] == "obs" and len(words) == 2:
            table["obstructed"].add(words[1])
            continue
        raise TableError(f"line {line}: cannot parse '{row.strip()}' in {path}")
    if table["name"] is None:
        raise TableError(f"{path} has no macro row")
    if not table["pins"]:
        raise TableError(f"{path} has no pins")
    return table


# COMPARISON
def listing(rectangles):
    shown = "; ".join(rectangle_text(rectangle) for rectangle in rectangles[:LISTED_RECTANGLES])
    if len(rectangles) > LISTED_RECTANGLES:
        shown += f"; and {len(rectangles) - LISTED_RECTANGLES} more"
    return shown


def words_text(words):
    return " ".join(words) if words else "-"


def pin_change(name, before, after):
    first, second = before[0], after[0]
    shapes = f"{rectangle_text(first)} in the table, {rectangle_text(second)} in the LEF"
    size_before = (first[3] - first[1], first[4] - first[2])
    size_after = (second[3] - second[1], second[4] - second[2])
    if first[0] != second[0]:
        return f"pin {name} moved from {first[0]} to {second[0]}: {shapes}"
    if size_before != size_after:
        return (f"pin {name} resized from {text(size_before[0])} x {text(size_before[1])} um "
                f"to {text(size_after[0])} x {text(size_after[1])} um: {shapes}")
    return f"pin {name} moved by ({text(second[1] - first[1])}, {text(second[2] - first[2])}) um: {shapes}"


def compare(table, macro):
    differences = []
    if table["name"] != macro["name"]:
        differences.append(f"macro {table['name']} in the table, {macro['name']} in the LEF")
    if table["class"] != macro["class"]:
        differences.append(f"class {words_text(table['class'])} in the table, {words_text(macro['class'])} in the LEF")
    for field in ("size", "origin"):
        if table[field] != macro[field]:
            differences.append(f"{field} {' '.join(text(value) for value in table[field])} in the table, "
                               f"{' '.join(text(value) for value in macro[field])} in the LEF")
    if table["symmetry"] != macro["symmetry"]:
        differences.append(f"symmetry {words_text(table['symmetry'])} in the table, "
                           f"{words_text(macro['symmetry'])} in the LEF")

    for name in sorted(set(table["pins"]) | set(macro["pins"]), key=natural_key):
        before = table["pins"].get(name)
        after = macro["pins"].get(name)
        if after is None:
            differences.append(f"pin {name} removed, the table has {listing(sorted(before['rectangles']))}")
            continue
        if before is None:
            differences.append(f"pin {name} added: {listing(sorted(after['rectangles']))}")
            continue
        for field in ("direction", "use"):
            if before[field] != after[field]:
                differences.append(f"pin {name} {field} {before[field]} in the table, {after[field]} in the LEF")
        only_before = list(before["rectangles"])
        only_after = []
        for rectangle in after["rectangles"]:
            if rectangle in only_before:
                only_before.remove(rectangle)
            else:
                only_after.append(rectangle)
        only_before.sort()
        only_after.sort()
        if len(only_before) == 1 and len(only_after) == 1:
            differences.append(pin_change(name, only_before, only_after))
        elif only_before or only_after:
            differences.append(f"pin {name} has {len(only_before)} rectangles only in the table "
                               f"({listing(only_before) or 'none'}) and {len(only_after)} only in the LEF "
                               f"({listing(only_after) or 'none'})")

    for layer in sorted(table["obstructed"] - macro["obstructed"], key=natural_key):
        differences.append(f"no obstruction on {layer} in the LEF, the table has one")
    for layer in sorted(macro["obstructed"] - table["obstructed"], key=natural_key):
        differences.append(f"obstruction on {layer} in the LEF, the table has none")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--source", help="the LEF as named in the first line of the table")
    parser.add_argument("--macro")
    parser.add_argument("--compare", type=Path, metavar="TABLE")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef, arguments.macro)
        table = read_table(arguments.compare) if arguments.compare else None
    except TableError as error:
        print(f"FAIL pin_table: {error}")
        return 1

    lines = table_lines(macro, arguments.source or str(arguments.lef))
    try:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL pin_table: cannot write {arguments.output}: {error}")
        return 1
    rectangles = sum(len(pin["rectangles"]) for pin in macro["pins"].values())
    summary = (f"macro {macro['name']} {text(macro['size'][0])} x {text(macro['size'][1])} um, "
               f"{len(macro['pins'])} pins, {rectangles} pin rectangles, "
               f"{len(macro['obstructed'])} obstructed layers")
    print(f"wrote {arguments.output}: {summary}")
    if table is None:
        return 0

    differences = compare(table, macro)
    for difference in differences:
        print(f"FAIL pin_table: {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL pin_table: {count} between {arguments.lef} and {arguments.compare}")
        return 1
    print(f"PASS pin_table: {arguments.lef} agrees with {arguments.compare}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
