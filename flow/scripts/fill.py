import os
import sys
import time

import pya

FILLER = 22
NOFILL = 23

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL = 46
METAL1 = 8
METAL2 = 10
METAL3 = 30
METAL4 = 50
METAL5 = 67
TOPMETAL1 = 126
TOPMETAL2 = 134
NOMETFILLER = 160
PRBOUNDARY = 189

DEVICE_LAYERS = (ACTIV, GATPOLY, CONT, NWELL)
MACRO_LAYERS = (METAL3, METAL4, METAL5, TOPMETAL1, TOPMETAL2)

LEVEL_LAYERS = {
    "ppp_lane": ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"),
    "jinjar_ppp": ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"),
}


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


# keep-outs: (layer, datatype or None for every datatype, spacing in um)
def metal_keepouts(layer):
    return [(layer, None, 0.42), (TRANS, None, 1.0), (NOMETFILLER, 0, 0.0)]


def topmetal_keepouts(layer):
    return [(layer, None, 3.0), (TRANS, None, 4.9), (NOMETFILLER, 0, 0.0)]


ACTIV_KEEPOUTS = [
    (ACTIV, None, 0.42),
    (GATPOLY, None, 1.1),
    (CONT, None, 1.1),
    (NWELL, None, 1.0),
    (NBULAY, None, 1.0),
    (TRANS, None, 1.0),
    (PWELL, 21, 1.5),
]

GATPOLY_KEEPOUTS = [
    (ACTIV, None, 1.1),
    (GATPOLY, None, 1.1),
    (CONT, None, 1.1),
    (PSD, None, 1.1),
    (NSD, 21, 1.1),
    (SALBLOCK, None, 1.1),
    (NWELL, None, 1.1),
    (NBULAY, None, 1.1),
    (TRANS, None, 1.1),
]

# fill passes: (width, height, space), largest first
METAL_PASSES = [(3.0, 3.0, 1.2), (1.6, 1.6, 0.6), (1.0, 1.0, 0.42)]
TOPMETAL_PASSES = [(5.0, 10.0, 3.0), (5.0, 5.0, 3.0)]
ACTIV_PASSES = [(1.6, 1.6, 0.6)]

# Activ and GatPoly fill are placed as one tile, a 5.0 um Activ square with a
# 0.8 um GatPoly bar beside it. The bar keeps 1.1 um (GFil.d) from the square,
# although the decks only check that distance to drawn Activ, to avoid dummy
# gates.
TILE_ACTIV = (0.0, 0.0, 5.0, 5.0)
TILE_GATPOLY = (6.1, 0.0, 6.9, 5.0)
TILE_PITCH = (8.0, 5.8)

METALS = {
    "Metal1": (METAL1, metal_keepouts(METAL1), METAL_PASSES),
    "Metal2": (METAL2, metal_keepouts(METAL2), METAL_PASSES),
    "Metal3": (METAL3, metal_keepouts(METAL3), METAL_PASSES),
    "Metal4": (METAL4, metal_keepouts(METAL4), METAL_PASSES),
    "Metal5": (METAL5, metal_keepouts(METAL5), METAL_PASSES),
    "TopMetal1": (TOPMETAL1, topmetal_keepouts(TOPMETAL1), TOPMETAL_PASSES),
    "TopMetal2": (TOPMETAL2, topmetal_keepouts(TOPMETAL2), TOPMETAL_PASSES),
}


# arguments
input_file = globals().get("input")
output_file = globals().get("output")
level = globals().get("level")

if not input_file or not output_file or not level:
    fail("usage: klayout -b -r fill.py -rd input=IN.gds -rd output=OUT.gds -rd level=ppp_lane|jinjar_ppp")
if level not in LEVEL_LAYERS:
    fail(f"unknown level '{level}', expected one of {', '.join(LEVEL_LAYERS)}")
if not os.path.isfile(input_file):
    fail(f"no input file {input_file}")

start = time.time()
layout = pya.Layout()
layout.read(input_file)
if len(layout.top_cells()) != 1:
    fail(f"{input_file} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
if top.name != level:
    fail(f"top cell is {top.name}, expected {level}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_indexes(number, datatype=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number
            and (datatype is None or layout.get_info(index).datatype == datatype)]


def occupies(cell, number):
    return any(not cell.bbox_per_layer(index).empty() for index in layer_indexes(number))


# die
die = pya.Region()
for index in layer_indexes(PRBOUNDARY):
    die.insert(top.shapes(index))
die_box = die.bbox() if not die.is_empty() else top.bbox()
die = pya.Region(die_box)
die_area = die_box.width() * die_box.height()

# cell outlines
# A macro is a cell with devices and wiring above Metal2. The kit's standard
# cells reach Metal2 at most, and via cells have no devices.
kind = {}
outline = {}
for cell in layout.each_cell():
    if not any(occupies(cell, number) for number in DEVICE_LAYERS):
        continue
    if any(occupies(cell, number) for number in MACRO_LAYERS):
        kind[cell.cell_index()] = "macro"
        outline[cell.cell_index()] = cell.bbox()
    else:
        kind[cell.cell_index()] = "cell"
        boundary = pya.Region()
        for index in layer_indexes(PRBOUNDARY):
            boundary.insert(cell.shapes(index))
        outline[cell.cell_index()] = boundary.bbox() if not boundary.is_empty() else cell.bbox()

cell_outlines = pya.Region()
macro_outlines = {}
for instance in top.each_inst():
    cell_index = instance.cell_index
    if cell_index not in kind:
        continue
    for transformation in instance.cell_inst.each_cplx_trans():
        box = outline[cell_index].transformed(transformation)
        if kind[cell_index] == "macro":
            macro_outlines.setdefault(cell_index, pya.Region()).insert(box)
        else:
            cell_outlines.insert(box)
cell_outlines.merge()

macro_names = sorted(layout.cell(index).name for index in macro_outlines)
print(f"fill: {level}, die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um, "
      f"{sum(region.count() for region in macro_outlines.values())} macros ({', '.join(macro_names)})")


def allowed_region(fill_layer, keepouts, with_cell_outlines):
    # Macros that use the fill layer are kept out whole, grown by the largest
    # spacing, so their contents need not be read.
    margin = um(max(spacing for _, _, spacing in keepouts))
    blocked = pya.Region()
    skipped = []
    for cell_index, region in macro_outlines.items():
        if occupies(layout.cell(cell_index), fill_layer):
            blocked += region.sized(margin)
            skipped.append(cell_index)
    if with_cell_outlines:
        blocked += cell_outlines
    free = die.sized(-margin) - blocked

    # only shapes within the margin of the free area can reach it
    near = free.sized(margin)
    obstacles = pya.Region()
    for number, datatype, spacing in keepouts:
        for index in layer_indexes(number, datatype):
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            shapes.region = near
            shapes.overlapping = True
            region = pya.Region(shapes)
            obstacles += region.sized(um(spacing)) if spacing > 0 else region
    for index in layer_indexes(fill_layer, NOFILL):
        obstacles += pya.Region(top.begin_shapes_rec(index))
    return free - obstacles


# fill
scratch = pya.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("scratch")
origin = pya.Point(die_box.left, die_box.bottom)


def pattern(name, shapes):
    cell = scratch.create_cell(name)
    for number, box in shapes:
        cell.shapes(scratch.layer(number, FILLER)).insert(box)
    return cell


def place(region, cell, footprint, pitch_x, pitch_y):
    scratch_top.fill_region(region, cell.cell_index(), footprint,
                            pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                            origin)


def placed(number):
    return pya.Region(scratch_top.begin_shapes_rec(scratch.layer(number, FILLER)))


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


def fill_passes(number, region, passes, space):
    for width, height, pass_space in passes:
        before = placed(number)
        free = region - before.sized(um(space))
        cell = pattern(f"fill_{number}_{width}_{height}", [(number, box(0, 0, width, height))])
        place(free, cell, box(0, 0, width, height), width + pass_space, height + pass_space)


report = []

# front end
activ_free = allowed_region(ACTIV, ACTIV_KEEPOUTS, True)
gatpoly_free = allowed_region(GATPOLY, GATPOLY_KEEPOUTS, True)
tile = pattern("fill_tile", [(ACTIV, box(*TILE_ACTIV)), (GATPOLY, box(*TILE_GATPOLY))])
tile_box = box(TILE_ACTIV[0], TILE_ACTIV[1], TILE_GATPOLY[2], TILE_GATPOLY[3])
place(activ_free & gatpoly_free, tile, tile_box, *TILE_PITCH)
activ_free -= placed(GATPOLY).sized(um(1.1))
fill_passes(ACTIV, activ_free, ACTIV_PASSES, 0.42)
report += [("Activ", ACTIV), ("GatPoly", GATPOLY)]
print(f"fill: front end done, {time.time() - start:.0f} s")

# metals
for name in LEVEL_LAYERS[level]:
    number, keepouts, passes = METALS[name]
    fill_passes(number, allowed_region(number, keepouts, False), passes, min(space for _, _, space in passes))
    report.append((name, number))
    print(f"fill: {name} done, {time.time() - start:.0f} s")

# copy into the top cell
for name, number in report:
    shapes = placed(number)
    top.shapes(layout.layer(number, FILLER)).insert(shapes)
    print(f"fill: {name:<10} {shapes.count():>8} shapes, {shapes.area() * dbu * dbu:12.1f} um2, "
          f"{100.0 * shapes.area() / die_area:5.2f} % of the die")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)
print(f"fill: wrote {output_file} in {time.time() - start:.0f} s")
