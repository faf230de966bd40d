#!/usr/bin/env python3
"""The kit's main and extra DRC decks on windows cut out of a filled GDS.

sign-off leaves the kit's extra rules (sg13g2_maximal.drc) out at this size,
and its drc check of the top notes the lanes as black boxes, not checked
inside, so it does not judge the lane fill's spacing to the top's wires at
the lanes' edges. The top routes inside each lane's outline,
in the bands that the lane's abstract leaves open, and meets the lane's fill
there. This check cuts a window along each edge of every instance of the
macro cell (default ppp_lane), MARGIN to either side and MARGIN beyond the
edge's ends, flattens the windows into one cell, the kit's SRAM macros
included, and runs both of the kit's decks on it with their default
switches, the recommended rules included.

Cutting makes markers of its own (widths of cut shapes, enclosures of cut
vias), so a marker that lies wholly within BAND of the windows' outer edge
is not counted, and is listed as such. The latch-up rules (LU.*) need the
ties of a whole well, which the cut leaves out, and are not counted on
windows either. Nor is a marker that lies wholly inside the outline of one
of the kit's macros, less 0.5 um: their layout is the kit's, and breaks some
of the extra rules. Every other marker of either deck fails the check.
Density is not judged on windows.

The kit's TM2.bR (5.0 um beside a TopMetal2 line over 5.0 um wide, over a
parallel run of more than 50 um) checks the layer against its own wide part
with KLayout's default shielding, under which a wide line's own shape hides
the pair when both lines are wide: two 6 um lines 3.6 um apart pass it. The
check therefore runs the same rule, with the kit's values, without
shielding, on the whole GDS; TopMetal2 holds few shapes.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import BUILD, CannotRun, Verdict, main_guard, need_tool, run

DRC_DIR = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
DECKS = {
    "main": DRC_DIR / "ihp-sg13g2.drc",
    "maximal": DRC_DIR / "rule_decks" / "sg13g2_maximal.drc",
}
RULES = DRC_DIR / "rule_decks" / "sg13g2_tech_default.json"

# TM2.bR as the kit writes it (TopMetal2 drawing is 134/0), with the pair
# checked through the wide line's own shape
UNSHIELDED = """
require 'json'
source($input, $topcell)
report('TM2.bR without shielding', $report)
deep
threads($threads.to_i)
rules = JSON.parse(File.read($rules))['drc_rules']
value = rules.fetch('TM2_bR').to_f
half = rules.fetch('TM2_bR_w').to_f / 2
length = rules.fetch('TM2_bR_cr').to_f
topmetal2 = input(134, 0)
wide = topmetal2.sized(-half.um).sized(half.um)
topmetal2.sep(wide, value.um, projection_limits(length.um + 0.001.um, nil), transparent).output('TM2.bR',
  "Min. space beside a TopMetal2 line wider than #{2 * half} um, over a parallel run of more than #{length} um, " +
  "is #{value} um (no shielding)")
"""
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")


def windows_of(layout, top, macro, margin):
    """Window boxes in database units along each edge of every macro instance."""
    import klayout.db as db
    grow = int(round(margin / layout.dbu))
    macro_cell = layout.cell(macro)
    if macro_cell is None:
        raise CannotRun(f"the GDS has no cell {macro}")
    boxes = []
    outline = macro_cell.bbox()
    for instance in top.each_inst():
        if instance.cell_index != macro_cell.cell_index():
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            placed = outline.transformed(transformation)
            boxes += [
                db.Box(placed.left - grow, placed.bottom - grow, placed.right + grow, placed.bottom + grow),
                db.Box(placed.left - grow, placed.top - grow, placed.right + grow, placed.top + grow),
                db.Box(placed.left - grow, placed.bottom - grow, placed.left + grow, placed.top + grow),
                db.Box(placed.right - grow, placed.bottom - grow, placed.right + grow, placed.top + grow),
            ]
    if not boxes:
        raise CannotRun(f"{top.name} places no instance of {macro}")
    die = top.bbox()
    return [box & die for box in boxes]


def cut(gds, top_name, macro, margin, skip, output):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{gds} has no cell {top_name}")
    boxes = windows_of(layout, top, macro, margin)
    target = db.Layout()
    target.dbu = layout.dbu
    # clip_into copies each shape to the layer of the same index
    for index in layout.layer_indexes():
        target.insert_layer_at(index, layout.get_info(index))
    windows = target.create_cell("windows")
    for cell_index in layout.multi_clip_into(top.cell_index(), target, boxes):
        windows.insert(db.CellInstArray(cell_index, db.Trans()))
    windows.flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(windows.cell_index())
    target.write(str(output), options)
    region = db.Region()
    for box in boxes:
        region.insert(box)
    region.merge()
    inside = db.Region()
    for box in macro_boxes(layout, top, db.ICplxTrans(), skip):
        inside.insert(box.enlarged(-int(round(0.5 / layout.dbu)), -int(round(0.5 / layout.dbu))))
    return region, layout.dbu, boxes, inside


def macro_boxes(layout, cell, transformation, skip):
    """Outlines of the kit's macros under cell, in its coordinates."""
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.child_cells() == 0 and not child.name.startswith(skip):
            continue
        for placement in instance.cell_inst.each_cplx_trans():
            if child.name.startswith(skip):
                yield child.bbox().transformed(transformation * placement)
            else:
                yield from macro_boxes(layout, child, transformation * placement, skip)


def read_markers(path, top):
    """[(category, (x1, y1, x2, y2) in um)] of every item in a KLayout report."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"the report {path} cannot be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise CannotRun(f"the report {path} has no categories or no items section")
    markers = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "").strip("'")
        if item.findtext("cell", "") != top:
            raise CannotRun(f"an item of {category} in {path} lies in cell {item.findtext('cell')}, not in {top}")
        points = []
        for value in item.iter("value"):
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not points:
            raise CannotRun(f"an item of {category} in {path} has no geometry")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        markers.append((category, (min(xs), min(ys), max(xs), max(ys))))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--macro", default="ppp_lane", help="cell whose edges get windows")
    parser.add_argument("--margin", type=float, default=15.0, help="um to either side of an edge")
    parser.add_argument("--band", type=float, default=5.0, help="um inside the windows' edge not counted")
    parser.add_argument("--skip", default="RM_IHPSG13_", help="name prefix of the kit's macros")
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--no-unshielded", action="store_true", help="leave out TM2.bR without shielding")
    parser.add_argument("--out", type=Path, default=BUILD / "deck_windows")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    def body(verdict):
        import klayout.db as db
        need_tool("klayout")
        if not arguments.gds.exists():
            verdict.lack(arguments.gds)
            return
        decks = arguments.decks.split(",")
        for name in decks:
            if name not in DECKS:
                raise CannotRun(f"unknown deck {name}, expected {', '.join(DECKS)}")
            if not DECKS[name].exists():
                raise CannotRun(f"the kit's deck {DECKS[name]} is missing")
        arguments.out.mkdir(parents=True, exist_ok=True)
        if not arguments.no_unshielded:
            if not RULES.exists():
                raise CannotRun(f"the kit's rule values {RULES} are missing")
            deck = arguments.out / "tm2_br_unshielded.drc"
            deck.write_text(UNSHIELDED)
            report = (arguments.out / "tm2_br_unshielded.lyrdb").resolve()
            if report.exists():
                report.unlink()
            run(["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds.resolve()}", "-rd", f"topcell={arguments.top}",
                 "-rd", f"report={report}", "-rd", f"threads={arguments.threads}", "-rd", f"rules={RULES}"],
                arguments.out / "tm2_br_unshielded.log", arguments.timeout)
            if not report.exists():
                raise CannotRun(f"klayout wrote no report {report}")
            gaps = sorted({((x1 + x2) / 2, (y1 + y2) / 2) for _, (x1, y1, x2, y2) in read_markers(report, arguments.top)})
            shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in gaps[:3])
            if gaps:
                print(f"TM2.bR without shielding: {len(gaps)} at {shown}" + (" and more" if len(gaps) > 3 else ""))
            verdict.item("TM2.bR", not gaps, f"{len(gaps)} places under 5.0 um beside a wide TopMetal2 line over "
                         f"the whole {arguments.top}, checked without shielding")
        windows_gds = (arguments.out / "windows.gds").resolve()
        region, dbu, boxes, inside = cut(arguments.gds, arguments.top, arguments.macro, arguments.margin,
                                         arguments.skip, windows_gds)
        area = region.area() * dbu * dbu / 1e6
        print(f"{len(boxes)} windows, {area:.3f} mm2, flattened into {windows_gds}; "
              f"{inside.count()} macros {arguments.skip}* in the GDS")
        band = region - region.sized(-int(round(arguments.band / dbu)))
        for name in decks:
            report = (arguments.out / f"{name}.lyrdb").resolve()
            if report.exists():
                report.unlink()
            run(["klayout", "-b", "-r", DECKS[name], "-rd", f"input={windows_gds}", "-rd", "topcell=windows",
                 "-rd", f"report={report}", "-rd", f"threads={arguments.threads}",
                 "-rd", f"log={(arguments.out / f'{name}.deck.log').resolve()}"],
                arguments.out / f"{name}.log", arguments.timeout)
            if not report.exists():
                raise CannotRun(f"klayout wrote no report {report}")
            counted = {}
            edge = {}
            kit = {}
            for category, (x1, y1, x2, y2) in read_markers(report, "windows"):
                left, bottom, right, top = (int(round(value / dbu)) for value in (x1, y1, x2, y2))
                # an edge marker has no area: one database unit about it, within the windows
                marker = db.Region(db.Box(left - 1, bottom - 1, right + 1, top + 1)) & region
                if category.startswith("LU.") or (marker - band).is_empty():
                    edge[category] = edge.get(category, 0) + 1
                elif (marker - inside).is_empty():
                    kit[category] = kit.get(category, 0) + 1
                else:
                    counted.setdefault(category, []).append(((x1 + x2) / 2, (y1 + y2) / 2))
            for category, places in sorted(counted.items()):
                shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:3])
                print(f"{name} {category}: {len(places)} at {shown}" + (" and more" if len(places) > 3 else ""))
            if edge:
                verdict.note(f"{name}: latch-up markers and markers within {arguments.band} um of the windows' "
                             f"edge, made by the cut, not counted: "
                             + ", ".join(f"{c} {n}" for c, n in sorted(edge.items())))
            if kit:
                verdict.note(f"{name}: markers wholly inside the kit's macros (their own layout, a black box to "
                             f"sign-off) not counted: " + ", ".join(f"{c} {n}" for c, n in sorted(kit.items())))
            total = sum(len(places) for places in counted.values())
            verdict.item(name, total == 0,
                         f"{total} markers of {len(counted)} rules of the kit's {DECKS[name].name} in "
                         f"{len(boxes)} windows ({area:.3f} mm2)")

    main_guard(Verdict(f"kit decks on windows of {arguments.top}"), body)


if __name__ == "__main__":
    main()
