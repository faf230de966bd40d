#!/usr/bin/env python3
"""Antenna check of a GDS with a diode counted only below the layer checked.

The kit's antenna deck counts a protection diode for a gate wherever the
diode joins the gate's net, even through a metal above the layer checked.
While a layer is etched, only a diode that the layers up to it already join
protects the gate. This check runs a copy of the kit's deck, changed as
`signoff help closing` (ihp-sg13g2) gives, in which the metal area of a layer
counts as zero only when the layers up to that one join a diode of over
0.16 um2 to the gate, and the limit without a diode (Ant.b, Ant.d) holds for
every gate. The copy is written into the output folder at run time; the kit
is not copied into the project.

Every gate that the deck reports fails the check; the report lists each gate
once, with its cell, position and largest cumulative ratio.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import BUILD, CannotRun, Verdict, main_guard, need_tool, run

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"

# (pattern, replacement): each must match exactly once in the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(folder):
    kit_deck = DECK_DIR / "antenna.drc"
    if not kit_deck.exists():
        raise CannotRun(f"the kit's antenna deck {kit_deck} is missing")
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            raise CannotRun(f"the kit's antenna deck has {count} places for {pattern!r}, not one")
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECK_DIR}'", text,
                          flags=re.M)
    if count != 1:
        raise CannotRun(f"the kit's antenna deck sets script_dir {count} times, not once")
    deck = folder / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(path):
    """{(cell, polygon): (ratio, first category)} of every gate in the report."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"the report {path} cannot be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise CannotRun(f"the report {path} has no categories or no items section")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        raise CannotRun(f"the report {path} has no Ant.b category")
    gates = {}
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            found = re.fullmatch(r"\[#(sum_\w+)\] float: (\S+)", text)
            if found:
                ratio = max(ratio or 0.0, float(found.group(2)))
        if polygon is None:
            raise CannotRun(f"an item of {category} in {path} has no polygon")
        if ratio is None:
            # single-layer rules (Ant.a, Ant.c, Ant.g to Ant.i) and Metal1 carry no sum
            singles = [float(v.text.split()[-1]) for v in item.iter("value")
                       if v.text and re.match(r"\[#\w+_ratio\] float: ", v.text)]
            ratio = max(singles) if singles else float("nan")
        key = (cell, polygon)
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, category if key not in gates else gates[key][1])
    return gates


def centre(polygon):
    points = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", type=Path, default=BUILD / "antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    arguments = parser.parse_args()

    def body(verdict):
        need_tool("klayout")
        if not arguments.gds.exists():
            verdict.lack(arguments.gds)
            return
        arguments.out.mkdir(parents=True, exist_ok=True)
        deck = strict_deck(arguments.out)
        report = (arguments.out / f"{arguments.top}.lyrdb").resolve()
        if report.exists():
            report.unlink()
        run(["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds.resolve()}", "-rd", f"topcell={arguments.top}",
             "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"],
            arguments.out / f"{arguments.top}.log", arguments.timeout)
        if not report.exists():
            raise CannotRun(f"klayout wrote no report {report}")
        gates = read_report(report)
        for (cell, polygon), (ratio, category) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
            x, y = centre(polygon)
            print(f"gate in {cell} at ({x:.2f}, {y:.2f}) um: ratio {ratio:.1f}, first reported by {category}")
        worst = max((ratio for ratio, _ in gates.values()), default=0.0)
        verdict.item("gates", not gates,
                     f"{len(gates)} gate polygons over the kit's antenna limits with a diode counted only below the "
                     f"layer checked" + (f", largest cumulative ratio {worst:.1f}" if gates else ""))

    main_guard(Verdict(f"stricter antenna check of {arguments.top}"), body)


if __name__ == "__main__":
    main()
