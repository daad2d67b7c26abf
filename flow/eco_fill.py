# Density fill of an ECO layout

import sys
import time
import pya

# Arguments from the command line (-rd NAME=VALUE)
source_file = globals()["in"]
base_file = base
region_file = globals()["region"]
output = out
margin = float(globals().get("margin", "5.0"))
threads = int(globals().get("threads", "4"))

started = time.time()


def log(text):
    print(f"fill: {text} after {time.time() - started:.0f} s", flush=True)


def stop(text):
    print(f"fill: error: {text}", flush=True)
    sys.exit(1)


# Read the ECO's stream and the filled layout of the release
layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
dbu = layout.dbu
base_layout = pya.Layout()
base_layout.read(base_file)
base_top = base_layout.top_cell()
if base_layout.dbu != dbu:
    stop(f"database units differ: {dbu} in {source_file}, {base_layout.dbu} in {base_file}")
log(f"read {source_file} and {base_file}")


def um(value):
    return int(round(value / dbu))


# Fill rules of the release
# These numbers and the keep-outs below must stay equal to those in density_fill.py, which cannot be
# imported because it runs as a script. A change there needs the same change here, or the refilled
# region will not match the fill around it.
FILL = 22
METALS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
COPIED = (("Activ", 1), ("GatPoly", 5), ("TopMetal1", 126), ("TopMetal2", 134))
BOX = (1.6, 1.6, 2.05, 2.05)
STRIPS = {10: (1.0, 2.0, 1.42, 2.42)}
CLEARANCE = 0.45
STRIP_CLEARANCE = 0.22
BLOCK_CLEARANCE = 1.0
SEAL_CLEARANCE = 2.0
BLOCK_CELLS = ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner*", "bondpad*")
REACH = 20.0

# Read the changed region
changed = pya.Region()
with open(region_file) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4:
            stop(f"{region_file} line {number}: expected 'x1 y1 x2 y2' in um, got '{line.strip()}'")
        x1, y1, x2, y2 = (um(float(word)) for word in words)
        changed.insert(pya.Box(x1, y1, x2, y2))
if changed.is_empty():
    stop(f"{region_file} holds no box")
changed.merge()
zone = changed.sized(um(margin))
die = pya.Region(top.bbox())
print(f"fill: changed region {changed.area() * dbu * dbu:.0f} um2 in {changed.count()} boxes, "
      f"{zone.area() * dbu * dbu:.0f} um2 with a margin of {margin} um", flush=True)


# Collect a layer's shapes, leaving out the inside of the pads and macros
def shapes_of(target, number, datatype, inside_blocks=False, window=None):
    index = target.layer(number, datatype)
    if window is None:
        shapes = target.top_cell().begin_shapes_rec(index)
    else:
        shapes = pya.RecursiveShapeIterator(target, target.top_cell(), index, window, False)
    if not inside_blocks:
        for pattern in BLOCK_CELLS:
            shapes.unselect_cells(pattern)
    return shapes


# Collect the outlines of the instances by kind
# Via instances are left out, because the ECO's routing moves them. The release's Activ and GatPoly
# fill keeps clear of them only by way of this union, and no rule relates that fill to a via.
def outlines(cell):
    kinds = {"bond pads": pya.Region(), "I/O fillers": pya.Region(), "pads": pya.Region(),
             "macros": pya.Region(), "cells": pya.Region()}
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad"):
            kinds["bond pads"].insert(instance.bbox())
        elif name.startswith("sg13g2_Filler"):
            kinds["I/O fillers"].insert(instance.bbox())
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
            kinds["pads"].insert(instance.bbox())
        elif name.startswith("RM_IHPSG13"):
            kinds["macros"].insert(instance.bbox())
        elif not name.startswith("VIA"):
            kinds["cells"].insert(instance.bbox())
    for shapes in kinds.values():
        shapes.merge()
    return kinds


# Compare two layouts' shapes on some layers tile by tile, on all cores
def differences(number, datatypes):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(300.0, 300.0)
    names = []
    for prefix, target in (("a", layout), ("b", base_layout)):
        for datatype in datatypes:
            name = f"{prefix}{datatype}"
            processor.input(name, shapes_of(target, number, datatype, True))
            names.append(name)
    first = " + ".join(name for name in names if name.startswith("a"))
    second = " + ".join(name for name in names if name.startswith("b"))
    result = pya.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({first}) ^ ({second}), true)")
    processor.execute(f"compare layer {number}")
    return result.merged()


def first_boxes(shapes, count=4):
    found = []
    for polygon in shapes.each():
        box = polygon.bbox()
        found.append(f"({box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f})")
        if len(found) == count:
            break
    return ", ".join(found)


# Check that the ECO stream is not filled yet
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL and not top.begin_shapes_rec(index).at_end():
        stop(f"{source_file} already holds fill on {info}")

# Check the die and the seal ring
if top.bbox() != base_top.bbox():
    stop(f"die differs: {top.bbox()} against {base_top.bbox()}")
seal = pya.Region(shapes_of(layout, 39, 0))
if not (seal ^ pya.Region(shapes_of(base_layout, 39, 0))).is_empty():
    stop("seal ring differs from the release's")
log("die and seal ring match")

# Check that the instances cover the same area by kind
# Activ and GatPoly fill keep clear of these outlines, so the release's fill stays valid only if the
# ECO placed its cells where filler cells were.
blocks = outlines(top)
base_blocks = outlines(base_top)
for kind, shapes in blocks.items():
    extra = shapes ^ base_blocks[kind]
    if not extra.is_empty():
        stop(f"outlines of the {kind} differ from the release's in {extra.count()} places, "
             f"first at {first_boxes(extra)}")
log("instance outlines match")

# Check that the top metals are unchanged
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    extra = differences(number, (0, 2))
    if not extra.is_empty():
        stop(f"{name} differs from the release's in {extra.count()} places, first at {first_boxes(extra)}")
log("TopMetal1 and TopMetal2 match")

# Check that the metals changed only inside the changed region
# A wire moved outside it could come too close to the release's fill, which is kept there. The region's
# wire outlines run through wire ends and via centres, so a changed wire may reach up to 1 um past them;
# the fill kept outside the grown region is still 4 um away.
SHAPE_REACH = 1.0
reach_zone = changed.sized(um(SHAPE_REACH))
for name, number in METALS:
    extra = differences(number, (0, 2)) - reach_zone
    if not extra.is_empty():
        stop(f"{name} differs from the release's outside the changed region in {extra.count()} places, "
             f"first at {first_boxes(extra)}")
log("Metal1 to Metal5 match outside the changed region")


# Fill a region with boxes on a pitch, flat in the top cell
# The boxes are laid through a scratch cell so that the top cell gets plain shapes and no new cells.
# A second, smaller box can fill what the first leaves. The release's fill gives the small box only
# those free polygons that took a large one. Where the region's edge cuts a free polygon, its part
# within the reach decides instead, and the piece takes small boxes if that part holds a large box.
def fill_boxes(free, layer, width, height, pitch_x, pitch_y, small=None, reach=None, settled=None):
    target = layout.layer(layer, FILL)
    scratch = layout.create_cell("FILL_SCRATCH")
    passes = [(width, height, pitch_x, pitch_y)]
    if small:
        passes.append(small)
    for size_x, size_y, step_x, step_y in passes:
        pattern = layout.create_cell("FILL_PATTERN")
        margin_x = (step_x - size_x) / 2
        margin_y = (step_y - size_y) / 2
        pattern.shapes(target).insert(pya.Box(um(margin_x), um(margin_y), um(margin_x + size_x), um(margin_y + size_y)))
        footprint = pya.Box(0, 0, um(step_x), um(step_y))
        remaining = pya.Region()
        unfilled = pya.Region()
        scratch.fill_region(free, pattern.cell_index(), footprint, pya.Point(0, 0), remaining, pya.Vector(0, 0),
                            unfilled)
        if reach is not None:
            placed = pya.Region(scratch.begin_shapes_rec(target)) + settled
            remaining += unfilled & reach.interacting(placed)
        free = remaining
    scratch.flatten(True)
    drawn = pya.Region(scratch.shapes(target))
    drawn.merged_semantics = False
    layout.delete_cell(scratch.cell_index())
    return drawn


# Grow each fill box by the margin of its pass, so that it covers the pitch cell it was placed in
def footprints(boxes, number):
    margins = {}
    for size_x, size_y, step_x, step_y in (BOX, STRIPS.get(number, BOX)):
        margins[(um(size_x), um(size_y))] = (um((step_x - size_x) / 2), um((step_y - size_y) / 2))
    widest = max(margins.values())
    result = pya.Region()
    for polygon in boxes.each():
        box = polygon.bbox()
        grow_x, grow_y = margins.get((box.width(), box.height()), widest)
        result.insert(box.enlarged(grow_x, grow_y))
    return result.merged()


# Copy the release's fill on the layers the ECO leaves alone
for name, number in COPIED:
    source = base_layout.layer(number, FILL)
    target = layout.layer(number, FILL)
    top.shapes(target).insert(base_top.shapes(source))
    print(f"fill: {name} {top.shapes(target).size()} boxes copied", flush=True)

# Draw Metal1 to Metal5 again around the change
# A release box that touches the grown region is dropped, and its pitch cell joins the area to fill, so
# the new boxes reach exactly as far as the dropped ones. The kept boxes' pitch cells stay out of it,
# which keeps the new fill as far from them as the release's own fill is from itself.
inside = seal.merged().holes().sized(um(-SEAL_CLEARANCE))
pads = blocks["pads"] + blocks["bond pads"]
for name, number in METALS:
    release_fill = pya.Region(base_top.shapes(base_layout.layer(number, FILL)))
    release_fill.merged_semantics = False
    dropped = release_fill.interacting(zone)
    kept = release_fill.not_interacting(zone)
    area = (zone + footprints(dropped, number)).merged()
    window = area.sized(um(REACH + BOX[2]))
    kept_near = kept.interacting(window)

    over_macros = number == 67
    metal = pya.Region(shapes_of(layout, number, 0, over_macros, window))
    metal += pya.Region(shapes_of(layout, number, 2, over_macros, window))
    blocked = pads if over_macros else pads + blocks["macros"]
    clearance = STRIP_CLEARANCE if number in STRIPS else CLEARANCE
    open_area = inside - metal.sized(um(clearance)) - blocked.sized(um(BLOCK_CLEARANCE))
    free = (open_area & area) - footprints(kept_near, number)
    if number in STRIPS:
        reach = open_area & area.sized(um(REACH))
        drawn = fill_boxes(free, number, *BOX, STRIPS[number], reach, kept_near)
    else:
        drawn = fill_boxes(free, number, *BOX)

    # Stop if a new box came closer to a kept one than the release's fill keeps
    passes = (BOX, STRIPS[number]) if number in STRIPS else (BOX,)
    spacing = min(min(step_x - size_x, step_y - size_y) for size_x, size_y, step_x, step_y in passes)
    close = drawn.separation_check(kept_near, um(spacing))
    if not close.is_empty():
        stop(f"{name}: {close.count()} new boxes closer than {spacing:.2f} um to the release's fill")

    target = layout.layer(number, FILL)
    top.shapes(target).insert(kept)
    top.shapes(target).insert(drawn)
    print(f"fill: {name} {dropped.count()} of {release_fill.count()} boxes dropped, {drawn.count()} drawn "
          f"in {area.area() * dbu * dbu:.0f} um2", flush=True)
log("refill done")


# Measure the density of drawn shapes and fill over the die, tile by tile
def density(number):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(300.0, 300.0)
    processor.input("drawn", shapes_of(layout, number, 0, True))
    processor.input("fill", shapes_of(layout, number, FILL, True))
    result = pya.Region()
    processor.output("result", result)
    processor.queue("_output(result, (drawn + fill).merged, true)")
    processor.execute(f"density of layer {number}")
    result.merged_semantics = False
    return result.area() / die.area()


for name, number in COPIED[:2] + METALS + COPIED[2:]:
    count = top.shapes(layout.layer(number, FILL)).size()
    print(f"fill: {name} {count} boxes, density {100 * density(number):.1f}%", flush=True)
log("densities measured")

# Write the filled layout
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log(f"wrote {output}")
