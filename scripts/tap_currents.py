#!/usr/bin/env python3
"""Supply tap currents of the block's sign-off IR analysis as reStructuredText."""
import argparse
import csv
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
EDGES = ("north", "south")
TAPS_PER_EDGE = 5
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The analysis script gives its sources in database units, the current file in um.
UNITS = 1000

# The solver writes each current to four figures, so the taps may miss the cells' total by that much.
TOLERANCE = 0.001


class TapError(Exception):
    pass


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise TapError(f"{where}: '{word}' is not a number") from None
    if not math.isfinite(value):
        raise TapError(f"{where}: '{word}' is not a number")
    return value


def quoted(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def setting(text, name, path):
    match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not match:
        raise TapError(f"{path}: no ::so::{name}")
    return quoted(match.group(1))


def read_script(path, rail, layer):
    text = Path(path).read_text()
    net = setting(text, "net", path)
    if net != [rail]:
        raise TapError(f"{path}: analyses {' '.join(net) or 'no net'}, not {rail}")

    # load current
    volts = setting(text, "volts", path)
    if len(volts) != 1 or number(volts[0], path) <= 0:
        raise TapError(f"{path}: ::so::volts is not one voltage above zero")
    watts = setting(text, "watts", path)
    if not watts or len(watts) % 2:
        raise TapError(f"{path}: ::so::watts is not a list of instances and their power")
    total = sum(number(value, path) for value in watts[1::2]) / number(volts[0], path)

    # sources
    words = setting(text, "sources", path)
    if not words or len(words) % 5:
        raise TapError(f"{path}: ::so::sources is not a list of layers and boxes")
    boxes = []
    for index in range(0, len(words), 5):
        on, box = words[index], words[index + 1:index + 5]
        if on != layer:
            raise TapError(f"{path}: a source lies on {on}, and the taps are on {layer}")
        if not all(re.fullmatch(r"-?\d+", value) for value in box):
            raise TapError(f"{path}: source box {' '.join(box)} is not in database units")
        boxes.append(tuple(int(value) for value in box))
    return total, boxes


def read_segments(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        line = 1
        try:
            if next(rows, None) != HEADER:
                raise TapError(f"{path}: the header is not that of the solver's current file")
            for line, row in enumerate(rows, 2):
                if len(row) != len(HEADER):
                    raise TapError(f"{path} line {line}: {len(row)} fields, not {len(HEADER)}")
                where = f"{path} line {line}"
                first = (row[0], round(number(row[1], where) * UNITS), round(number(row[2], where) * UNITS))
                second = (row[3], round(number(row[4], where) * UNITS), round(number(row[5], where) * UNITS))
                yield first, second, number(row[6], where)
        except csv.Error as error:
            raise TapError(f"{path} line {line + 1}: {error}") from None


def tap_currents(folder, rail, layer):
    total, boxes = read_script(folder / f"{rail}.tcl", rail, layer)

    def tap_of(node):
        if node[0] == layer:
            for index, (x1, y1, x2, y2) in enumerate(boxes):
                if x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                    return index
        return None

    # The solver holds every node inside a source at the supply, so a tap's current is that of the segments
    # that leave its nodes. A segment between two sources carries nothing and is skipped.
    currents = [0.0] * len(boxes)
    held = [0] * len(boxes)
    low, high = math.inf, -math.inf
    path = folder / f"{rail}.current.csv"
    for first, second, current in read_segments(path):
        low, high = min(low, first[2], second[2]), max(high, first[2], second[2])
        ends = [tap_of(first), tap_of(second)]
        for index in ends:
            if index is not None:
                held[index] += 1
        if ends.count(None) == 1:
            currents[ends[0] if ends[1] is None else ends[1]] += abs(current)
    if low > high:
        raise TapError(f"{path}: no segment")

    # taps by edge
    middle = (low + high) / 2
    edges = {edge: [] for edge in EDGES}
    for (x1, y1, x2, y2), current, count in zip(boxes, currents, held):
        where = f"{rail}: the source at x {(x1 + x2) / 2 / UNITS:.2f} um, y {y1 / UNITS:.2f} to {y2 / UNITS:.2f} um"
        if not count:
            raise TapError(f"{where} covers no node of the grid")
        if y1 > middle:
            edges["north"].append(((x1 + x2) / 2, current))
        elif y2 < middle:
            edges["south"].append(((x1 + x2) / 2, current))
        else:
            raise TapError(f"{where} reaches across the middle of the grid, so it is no tap at an edge")
    for edge, taps in edges.items():
        if len(taps) != TAPS_PER_EDGE:
            raise TapError(f"{rail}: {len(taps)} taps on the {edge} edge, not {TAPS_PER_EDGE}")
        taps.sort()

    # taps against the cells
    delivered = sum(currents)
    if total <= 0 or abs(delivered - total) > TOLERANCE * total:
        raise TapError(f"{rail}: the taps deliver {delivered * 1e3:.3f} mA, and the cells draw {total * 1e3:.3f} mA")
    return {edge: [current for _, current in taps] for edge, taps in edges.items()}, delivered, total


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def render(rails, folder, run):
    files = [f"{rail}{suffix}" for rail in RAILS for suffix in (".current.csv", ".tcl")]
    lines = [f".. generated by scripts/tap_currents.py from {', '.join(files[:-1])} and {files[-1]}"
             f" in {folder}, not to be edited", ""]
    columns = [(rail, edge) for rail in RAILS for edge in EDGES]
    rows = [[str(tap + 1)] + [f"{rails[rail][0][edge][tap] * 1e3:.2f}" for rail, edge in columns]
            for tap in range(TAPS_PER_EDGE)]
    rows.append(["All five"] + [f"{sum(rails[rail][0][edge]) * 1e3:.2f}" for rail, edge in columns])
    caption = f"Tap currents at the workload, {run} (mA)" if run else "Tap currents at the workload (mA)"
    lines += list_table(caption, (20, 20, 20, 20, 20), ["Tap"] + [f"{rail} {edge}" for rail, edge in columns], rows)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="supply tap currents of the block's sign-off IR analysis as reStructuredText")
    parser.add_argument("--signoff", default="build/signoff/jinjar_ppp", help="the block's sign-off folder")
    parser.add_argument("--run", help="run to name in the table's title, as release-12")
    parser.add_argument("--layer", default="TopMetal2", help="layer of the taps")
    parser.add_argument("--output", default="doc/jinjar_ppp_taps.inc", help="file to write, or - for standard output")
    args = parser.parse_args(argv)

    folder = Path(args.signoff) / "ir"
    try:
        rails = {rail: tap_currents(folder, rail, args.layer) for rail in RAILS}
        text = render(rails, folder, args.run)
        if args.output == "-":
            sys.stdout.write(text)
        else:
            Path(args.output).parent.mkdir(parents=True, exist_ok=True)
            Path(args.output).write_text(text)
    except (TapError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    if args.output != "-":
        for rail, (_, delivered, total) in rails.items():
            print(f"{rail}: the taps deliver {delivered * 1e3:.3f} mA, the cells draw {total * 1e3:.3f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
