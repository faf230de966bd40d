#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 0.005


class LefError(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise LefError("unexpected end of file")
        word = self.words[self.index]
        self.index += 1
        return word

    def done(self):
        return self.index >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            word = self.next()
            if word == "END" and not self.done() and self.words[self.index] == name:
                self.index += 1
                return


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{where}: '{word}' is not a number") from None


def read_port(reader, pin):
    layer = None
    shapes = []
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        rest = reader.statement()
        if word == "LAYER":
            layer = rest[0]
        elif word in ("RECT", "POLYGON"):
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            if layer is None:
                raise LefError(f"pin {pin}: {word} before any LAYER")
            values = [number(value, f"pin {pin}") for value in rest]
            if word == "RECT" and len(values) != 4 or len(values) < 4 or len(values) % 2:
                raise LefError(f"pin {pin}: malformed {word}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))


def read_pin(reader, name):
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.next()
            return pin
        if word == "PORT":
            pin["shapes"] += read_port(reader, name)
            continue
        rest = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = rest[0]
        elif word == "USE":
            pin["use"] = rest[0]


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.next()
            break
        if word == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        else:
            rest = reader.statement()
            if word == "SIZE":
                if len(rest) != 3 or rest[1] != "BY":
                    raise LefError(f"macro {name}: malformed SIZE")
                macro["size"] = (number(rest[0], name), number(rest[2], name))
            elif word == "ORIGIN":
                macro["origin"] = (number(rest[0], name), number(rest[1], name))

    # shapes are given about the origin, the outline starts at its negative
    x, y = macro["origin"]
    for pin in macro["pins"]:
        pin["shapes"] = [(layer, x1 + x, y1 + y, x2 + x, y2 + y) for layer, x1, y1, x2, y2 in pin["shapes"]]
    return macro


def read_lef(path):
    reader = Reader(tokens(Path(path).read_text()))
    macros = {}
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END":
            reader.next()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_to_end(reader.next())
        else:
            reader.statement()
    return macros


def place(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    touches = {
        "north": abs(y2 - height) <= TOLERANCE,
        "east": abs(x2 - width) <= TOLERANCE,
        "south": abs(y1) <= TOLERANCE,
        "west": abs(x1) <= TOLERANCE,
    }
    edge = next((edge for edge in EDGES if touches[edge]), "inside")
    if edge in ("north", "south"):
        return edge, (x1 + x2) / 2, x2 - x1
    if edge in ("east", "west"):
        return edge, (y1 + y2) / 2, y2 - y1
    return edge, (x1 + x2) / 2, x2 - x1


def check(macro):
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']}: no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']}: no PIN")
    width, height = macro["size"]
    bare = [pin["name"] for pin in macro["pins"] if not pin["shapes"]]
    if bare:
        raise LefError(f"macro {macro['name']}: pins without a shape: {', '.join(bare)}")
    for pin in macro["pins"]:
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < -TOLERANCE or y1 < -TOLERANCE or x2 > width + TOLERANCE or y2 > height + TOLERANCE:
                raise LefError(f"pin {pin['name']}: shape on {layer} lies outside the outline")


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(macro, grouped):
    width, height = macro["size"]
    entries = []
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        base, bit = split_bus(pin["name"])
        for shape in pin["shapes"]:
            edge, position, _ = place(shape, width, height)
            entries.append((edge, shape[0], pin["direction"].lower(), base, bit, position))

    runs = {}
    for entry in entries:
        edge, layer, direction, base, bit, position = entry
        key = (edge, layer, direction, base) if grouped and bit is not None else entry
        runs.setdefault(key, []).append(entry)

    rows = []
    for members in runs.values():
        members.sort(key=lambda entry: (entry[4] is None, entry[4]))
        run = [members[0]]
        for entry in members[1:] + [None]:
            if entry is not None and run[-1][4] is not None and entry[4] == run[-1][4] + 1:
                run.append(entry)
                continue
            rows.append(row_of(run))
            run = [entry]
    rows.sort(key=lambda row: (EDGES.index(row[0]) if row[0] in EDGES else len(EDGES), row[5]))
    return rows


def row_of(run):
    edge, layer, direction, base, bit, _ = run[0]
    positions = [entry[5] for entry in run]
    if bit is None:
        name = base
    elif len(run) == 1:
        name = f"{base}[{bit}]"
    else:
        name = f"{base}[{run[-1][4]}:{bit}]"
    low, high = min(positions), max(positions)
    span = f"{low:.2f}" if len(run) == 1 else f"{low:.2f} to {high:.2f}"
    return edge, name, direction, layer, span, low


def supply_rows(macro):
    width, height = macro["size"]
    groups = {}
    for pin in macro["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        for shape in pin["shapes"]:
            edge, position, size = place(shape, width, height)
            groups.setdefault((pin["name"], edge, shape[0], round(size, 3)), []).append(position)
    rows = []
    for (name, edge, layer, size), positions in groups.items():
        positions.sort()
        rows.append((name, edge, layer, size, positions))
    rows.sort(key=lambda row: (row[0], EDGES.index(row[1]) if row[1] in EDGES else len(EDGES)))
    return rows


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def render(macro, source, grouped=True):
    width, height = macro["size"]
    lines = [f".. generated by scripts/pin_table.py from {Path(source).name}, not to be edited", ""]
    lines += list_table(f"Outline of ``{macro['name']}``", (50, 50), ["Width (um)", "Height (um)"],
                        [[f"{width:.2f}", f"{height:.2f}"]])
    signals = [[edge, f"``{name}``", direction, layer, span]
               for edge, name, direction, layer, span, _ in signal_rows(macro, grouped)]
    lines += list_table("Signal pins", (12, 34, 12, 14, 28),
                        ["Edge", "Pins", "Direction", "Layer", "Position (um)"], signals)
    supplies = [[f"``{name}``", edge, layer, f"{size:.2f}", str(len(positions)),
                 ", ".join(f"{position:.2f}" for position in positions)]
                for name, edge, layer, size, positions in supply_rows(macro)]
    if supplies:
        lines += list_table("Supply pins", (10, 10, 14, 12, 8, 46),
                            ["Rail", "Edge", "Layer", "Width (um)", "Shapes", "Position (um)"], supplies)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="pin table of a block's LEF as reStructuredText")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to read, when the LEF holds more than one")
    parser.add_argument("--output", help="file to write, instead of standard output")
    parser.add_argument("--each-bit", action="store_true", help="one row a bus bit")
    args = parser.parse_args(argv)

    try:
        macros = read_lef(args.lef)
        if args.macro:
            if args.macro not in macros:
                raise LefError(f"no macro {args.macro} in {args.lef}")
            macro = macros[args.macro]
        elif len(macros) == 1:
            macro = next(iter(macros.values()))
        else:
            raise LefError(f"{args.lef} holds {len(macros)} macros, name one with --macro")
        check(macro)
        text = render(macro, args.lef, grouped=not args.each_bit)
    except (LefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
