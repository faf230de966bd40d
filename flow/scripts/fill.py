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
# Metal1 to Metal3 take a denser first pass (69 % against 56 %): with the
# sparser one the top read 37.0, 35.1 and 37.0 % on them against the global
# minimum of 35 %, and one 800 um window 24.9 % Metal2 against 25 %
# (top-signoff-2). Metal4 and Metal5 keep it, since Metal5 stood at 48.5 %
# and the global maximum is 60 %.
METAL_PASSES = [(3.0, 3.0, 1.0), (1.6, 1.6, 0.6), (1.0, 1.0, 0.42)]
DENSE_METAL_PASSES = [(3.0, 3.0, 0.6), (1.6, 1.6, 0.6), (1.0, 1.0, 0.42)]
TOPMETAL_PASSES = [(5.0, 10.0, 3.0), (5.0, 5.0, 3.0)]
ACTIV_PASSES = [(1.6, 1.6, 0.6)]

# Activ and GatPoly fill are placed as one tile, a 5.0 um Activ square with a
# 2.0 um GatPoly bar beside it. The bar keeps 1.1 um (GFil.d) from the square,
# although the decks only check that distance to drawn Activ, to avoid dummy
# gates. With a 0.8 um bar the top's global GatPoly density was 13.65 %
# against the minimum of 15 % (GFil.g, top-signoff-2), while Activ stood at
# 39.2 % against 35 %.
TILE_ACTIV = (0.0, 0.0, 5.0, 5.0)
TILE_GATPOLY = (6.1, 0.0, 8.1, 5.0)
TILE_PITCH = (9.2, 5.8)

METALS = {
    "Metal1": (METAL1, metal_keepouts(METAL1), DENSE_METAL_PASSES),
    "Metal2": (METAL2, metal_keepouts(METAL2), DENSE_METAL_PASSES),
    "Metal3": (METAL3, metal_keepouts(METAL3), DENSE_METAL_PASSES),
    "Metal4": (METAL4, metal_keepouts(METAL4), METAL_PASSES),
    "Metal5": (METAL5, metal_keepouts(METAL5), METAL_PASSES),
    "TopMetal1": (TOPMETAL1, topmetal_keepouts(TOPMETAL1), TOPMETAL_PASSES),
    "TopMetal2": (TOPMETAL2, topmetal_keepouts(TOPMETAL2), TOPMETAL_PASSES),
}


# Levels that the top places as a macro. The top routes wherever their
# abstracts have no obstruction, inside the outline too (the lane's bands
# north and south of its core), so their fill stays inside each abstract's
# obstructions on the layer, by the layer's filler space (MFil.c, TM1Fil.c).
ABSTRACT_LEVELS = ("ppp_lane",)


def read_obstructions(path, macro):
    # OBS rectangles by layer, in um, of MACRO in a LEF written by OpenROAD
    found = False
    section = None
    layer = None
    result = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = found or words[1] == macro
                section = "macro" if words[1] == macro else None
                continue
            if section is None:
                continue
            if words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] == "LAYER":
                layer = words[1]
            elif section == "obs" and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}:{number}: unread obstruction '{line.strip()}'")
                result.setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
            elif section == "obs" and words[0] == "END":
                section = "macro"
            elif section == "obs":
                fail(f"{path}:{number}: unread obstruction '{line.strip()}'")
            elif words[:2] == ["END", macro]:
                section = None
    if not found:
        fail(f"{path} has no macro {macro}")
    if not result:
        fail(f"{path} has no obstruction in macro {macro}")
    return result


# arguments
input_file = globals().get("input")
output_file = globals().get("output")
level = globals().get("level")
threads = int(globals().get("threads", 4))
abstract_files = globals().get("abstracts", "").split()

if not input_file or not output_file or not level:
    fail("usage: klayout -b -r fill.py -rd input=IN.gds -rd output=OUT.gds -rd level=ppp_lane|jinjar_ppp")
if level not in LEVEL_LAYERS:
    fail(f"unknown level '{level}', expected one of {', '.join(LEVEL_LAYERS)}")
if not os.path.isfile(input_file):
    fail(f"no input file {input_file}")
if level in ABSTRACT_LEVELS and not abstract_files:
    fail(f"{level} is a macro of the top: give its abstracts with -rd abstracts='A.lef B.lef'")
for abstract_file in abstract_files:
    if not os.path.isfile(abstract_file):
        fail(f"no abstract {abstract_file}")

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


GRID = um(0.005)


def layer_indexes(number, datatype=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number
            and (datatype is None or layout.get_info(index).datatype == datatype)]


def occupies(cell, number):
    return any(not cell.bbox_per_layer(index).empty() for index in layer_indexes(number))


# die
boundary = pya.Region()
for index in layer_indexes(PRBOUNDARY):
    boundary.insert(top.shapes(index))
die_box = boundary.bbox() if not boundary.is_empty() else top.bbox()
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
cell_outlines.merged_semantics = False
cell_instances = []
macro_outlines = {}
wiring_depth = 0
for instance in top.each_inst():
    cell_index = instance.cell_index
    if cell_index not in kind:
        wiring_depth = max(wiring_depth, layout.cell(cell_index).hierarchy_levels() + 1)
        continue
    for transformation in instance.cell_inst.each_cplx_trans():
        box = outline[cell_index].transformed(transformation)
        if kind[cell_index] == "macro":
            macro_outlines.setdefault(cell_index, pya.Region()).insert(box)
        else:
            cell_outlines.insert(box)
            cell_instances.append((cell_index, transformation))

macro_names = sorted(layout.cell(index).name for index in macro_outlines)
print(f"fill: {level}, die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um, "
      f"{sum(region.count() for region in macro_outlines.values())} macros ({', '.join(macro_names)})")


def obstacles(fill_layer, keepouts, front_end):
    # A macro that holds any keep-out shape is kept out whole, grown by the
    # largest spacing, so its contents need not be read.
    margin = um(max(spacing for _, _, spacing in keepouts))
    blocked = flat()
    skipped = [cell_index for cell_index in kind if kind[cell_index] == "cell"]
    for cell_index, region in macro_outlines.items():
        if any(occupies(layout.cell(cell_index), number) for number, _, _ in keepouts):
            blocked += region.sized(margin)
            skipped.append(cell_index)

    # standard cells: keep-outs worked out once per cell and placed with each instance
    halos = {}
    for cell_index in kind:
        if kind[cell_index] != "cell":
            continue
        cell = layout.cell(cell_index)
        halo = flat()
        for number, datatype, spacing in keepouts:
            for index in layer_indexes(number, datatype):
                halo += flat(cell.begin_shapes_rec(index)).sized(um(spacing))
        halo = halo.merged()
        if front_end:
            halo -= pya.Region(outline[cell_index])
        if not halo.is_empty():
            halos[cell_index] = halo
    for cell_index, transformation in cell_instances:
        if cell_index in halos:
            blocked += halos[cell_index].transformed(transformation)
    if front_end:
        blocked += cell_outlines

    # Wiring and via cells, read no deeper than they go. Without the limit the
    # iterator walks every instance inside the macros although they are unselected.
    for number, datatype, spacing in keepouts:
        for index in layer_indexes(number, datatype):
            shapes = top.begin_shapes_rec(index)
            shapes.max_depth = wiring_depth
            shapes.unselect_cells(skipped)
            blocked += flat(shapes).sized(um(spacing))
    for index in layer_indexes(fill_layer, NOFILL):
        blocked += flat(top.begin_shapes_rec(index))
    return blocked, die_box.enlarged(-margin, -margin)


# Keep-outs and fill stay unmerged. Merged keep-outs form huge polygons with
# holes, against which selecting the fill boxes took minutes.
def flat(shapes=None):
    region = pya.Region()
    if shapes is not None:
        region.insert(shapes)
    region.merged_semantics = False
    return region


# fill
scratch = pya.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("scratch")
scratch_layer = scratch.layer(1, 0)


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


def select(shape, pitch_x, pitch_y, inside, blocked):
    # Every position of the shape on a grid anchored at the die corner is a
    # candidate. The tiles run through the gaps of the grid, so that each
    # candidate falls into exactly one tile and the result is exact.
    step_x = um(pitch_x)
    step_y = um(pitch_y)
    first_x = -((die_box.left + shape.left - inside.left) // step_x)
    first_y = -((die_box.bottom + shape.bottom - inside.bottom) // step_y)
    last_x = (inside.right - die_box.left - shape.right) // step_x
    last_y = (inside.top - die_box.bottom - shape.top) // step_y
    selected = flat()
    if last_x < first_x or last_y < first_y:
        return selected

    pattern = scratch.create_cell("pattern")
    pattern.shapes(scratch_layer).insert(shape)
    corner = pya.Vector(die_box.left + first_x * step_x, die_box.bottom + first_y * step_y)
    scratch_top.insert(pya.CellInstArray(pattern.cell_index(), pya.Trans(corner),
                                         pya.Vector(step_x, 0), pya.Vector(0, step_y),
                                         last_x - first_x + 1, last_y - first_y + 1))

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    per_tile_x = max(1, int(100.0 / pitch_x))
    per_tile_y = max(1, int(100.0 / pitch_y))
    processor.tile_size(per_tile_x * pitch_x, per_tile_y * pitch_y)
    processor.tile_origin((die_box.left + shape.right) * dbu + (step_x - shape.width()) * dbu / 2,
                      (die_box.bottom + shape.top) * dbu + (step_y - shape.height()) * dbu / 2)
    processor.input("candidates", scratch_top.begin_shapes_rec(scratch_layer))
    blocked.merged_semantics = False
    processor.input("blocked", blocked)
    processor.output("selected", selected)
    processor.queue("_output(selected, candidates.not_overlapping(blocked), false)")
    processor.execute("fill")

    scratch_top.clear_insts()
    scratch.delete_cell(pattern.cell_index())
    # tiles finish in any order, merging sorts the result
    selected = selected.merged()
    selected.merged_semantics = False
    return selected


def fill_passes(blocked, inside, passes, space):
    placed = flat()
    for width, height, pass_space in passes:
        boxes = select(box(0, 0, width, height), width + pass_space, height + pass_space, inside, blocked)
        blocked = blocked + boxes.sized(um(space))
        placed += boxes
    return placed


def fill_aligned(blocked, inside, passes, space):
    # Top metal fill is aligned to each free strip instead of the die grid,
    # because on the grid most gaps between the power straps stay empty.
    blocked.merged_semantics = True
    free = pya.Region(inside) - blocked
    placed = flat()
    for width, height, pass_space in passes:
        pattern = scratch.create_cell("pattern")
        pattern.shapes(scratch_layer).insert(box(0, 0, width, height))
        remaining = pya.Region()
        scratch_top.fill_region(free, pattern.cell_index(), box(0, 0, width, height),
                                pya.Vector(um(width + pass_space), 0), pya.Vector(0, um(height + pass_space)),
                                None, remaining, pya.Vector(um(space), um(space)), None)
        placed += flat(scratch_top.begin_shapes_rec(scratch_layer))
        scratch_top.clear_insts()
        scratch.delete_cell(pattern.cell_index())
        free = remaining
    return placed


fill = {}

# NWell notches
# Opened filler gaps in two rows that share a well end at different places
# and leave NWell notches narrower than NW.b (21 markers in lane-signoff-2).
# They are closed on the NWell layer, before the Activ fill keeps its
# distance from the wells.
NWELL_SPACE = 0.62
nwell = pya.Region()
for index in layer_indexes(NWELL, 0):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell for cell in macro_outlines])
    nwell.insert(shapes)
nwell.merge()
patches = pya.Region()
for pair in nwell.space_check(um(NWELL_SPACE)).each():
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        patches.insert(pya.Box(min(first.x1, second.x1), low, max(first.x1, second.x1), high))
    elif first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        patches.insert(pya.Box(low, min(first.y1, second.y1), high, max(first.y1, second.y1)))
    else:
        fail(f"NWell notch with slanted edges at {pair.bbox()}")
patches = patches.merged()
top.shapes(layout.layer(NWELL, 0)).insert(patches)
left = (nwell + patches).merged().space_check(um(NWELL_SPACE))
if not left.is_empty():
    fail(f"{left.count()} NWell notches under {NWELL_SPACE} um are left, first at {left[0].bbox()}")
print(f"fill: {patches.count()} NWell notches closed, {time.time() - start:.0f} s")

# front end
activ_blocked, activ_inside = obstacles(ACTIV, ACTIV_KEEPOUTS, True)
gatpoly_blocked, gatpoly_inside = obstacles(GATPOLY, GATPOLY_KEEPOUTS, True)
tile_box = box(TILE_ACTIV[0], TILE_ACTIV[1], TILE_GATPOLY[2], TILE_GATPOLY[3])
tiles = select(tile_box, *TILE_PITCH, activ_inside & gatpoly_inside, activ_blocked + gatpoly_blocked)
fill[ACTIV] = flat()
fill[GATPOLY] = flat()
for tile in tiles.each():
    corner = tile.bbox().p1 - tile_box.p1
    fill[ACTIV].insert(box(*TILE_ACTIV).moved(corner))
    fill[GATPOLY].insert(box(*TILE_GATPOLY).moved(corner))
activ_blocked += fill[ACTIV].sized(um(0.42)) + fill[GATPOLY].sized(um(1.1))
fill[ACTIV] += fill_passes(activ_blocked, activ_inside, ACTIV_PASSES, 0.42)
print(f"fill: front end done, {time.time() - start:.0f} s")

# open ground of the abstracts
# On each layer, everything outside the abstracts' obstructions shrunk by the
# filler space is blocked, as four boxes about each obstruction rectangle's
# hole, since a region with a hole slows the selection.
obstructions = [read_obstructions(path, level) for path in abstract_files]


def outside_abstracts(name, space):
    allowed = pya.Region(die_box)
    for path, layers in zip(abstract_files, obstructions):
        if name not in layers:
            fail(f"{path} has no obstruction on {name}")
        layer_region = pya.Region()
        for x1, y1, x2, y2 in layers[name]:
            layer_region.insert(box(x1, y1, x2, y2))
        allowed &= layer_region.merged().sized(-um(space))
    return (pya.Region(die_box) - allowed).decompose_convex_to_region(), allowed


# metals
for name in LEVEL_LAYERS[level]:
    number, keepouts, passes = METALS[name]
    blocked, inside = obstacles(number, keepouts, False)
    if abstract_files:
        space = keepouts[0][2]
        outside, allowed = outside_abstracts(name, space)
        blocked += outside
        box_text = ", ".join(f"{b.left * dbu:.2f} {b.bottom * dbu:.2f} {b.right * dbu:.2f} {b.top * dbu:.2f}"
                             for b in (polygon.bbox() for polygon in allowed.each()))
        print(f"fill: {name} only inside the abstracts' obstructions less {space} um: {box_text}")
    place = fill_aligned if number in (TOPMETAL1, TOPMETAL2) else fill_passes
    fill[number] = place(blocked, inside, passes, min(space for _, _, space in passes))
    print(f"fill: {name} done, {time.time() - start:.0f} s")

# copy into the top cell, on the manufacturing grid only
for number, shapes in fill.items():
    off_grid = [polygon for polygon in shapes.each() if any(value % GRID for value in (
        polygon.bbox().left, polygon.bbox().bottom, polygon.bbox().right, polygon.bbox().top))]
    if off_grid:
        fail(f"{len(off_grid)} fill shapes on layer {number} are off the grid, first at {off_grid[0].bbox()}")
names = {ACTIV: "Activ", GATPOLY: "GatPoly"}
names.update({number: name for name, (number, _, _) in METALS.items()})
for number, shapes in fill.items():
    top.shapes(layout.layer(number, FILLER)).insert(shapes)
    print(f"fill: {names[number]:<10} {shapes.count():>8} shapes, {shapes.area() * dbu * dbu:12.1f} um2, "
          f"{100.0 * shapes.area() / die_area:5.2f} % of the die")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)
print(f"fill: wrote {output_file} in {time.time() - start:.0f} s")
