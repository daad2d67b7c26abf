# Density fill of the streamed layout

import time
import pya

# Arguments from the command line (-rd NAME=VALUE)
source_file = globals()["in"]
output = out
strip_layers = globals().get("strip_layers", "Metal2").split(",")

started = time.time()
layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Collect a layer's shapes, leaving out the inside of the pads and macros
def region(number, datatype=0, inside_blocks=False):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if not inside_blocks:
        shapes.unselect_cells("RM_IHPSG13*")
        shapes.unselect_cells("sg13g2_IOPad*")
        shapes.unselect_cells("sg13g2_Corner*")
        shapes.unselect_cells("bondpad*")
    return pya.Region(shapes)


def grown(shapes, distance):
    return shapes.sized(um(distance))


# Find the area inside the seal ring
seal = region(39, 0).merged()
inside = seal.holes().sized(um(-2.0))
die = pya.Region(top.bbox())
print(f"fill: die {die.bbox().width() * dbu:.1f} x {die.bbox().height() * dbu:.1f} um", flush=True)

# Collect the outlines of the instances by kind
pads = pya.Region()
io_fillers = pya.Region()
bond_pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    elif name.startswith("sg13g2_Filler"):
        io_fillers.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
pads.merge()
io_fillers.merge()
bond_pads.merge()
macros.merge()
cells.merge()
print(f"fill: instance outlines after {time.time() - started:.0f} s", flush=True)


# Fill a region with boxes on a pitch, flat in the top cell
# The boxes are laid through a scratch cell so that the top cell gets plain shapes and no new cells.
# A second, smaller box can fill what the first leaves, at least a space away from it.
# Boxes after the first take a list of sizes, and with free_origin each free polygon gets a grid of its
# own instead of the die's.
def fill_boxes(free, layer, width, height, pitch_x, pitch_y, small=None, space=0.0, free_origin=False):
    target = layout.layer(layer, 22)
    scratch = layout.create_cell("FILL_SCRATCH")
    passes = [(width, height, pitch_x, pitch_y)]
    if small and isinstance(small[0], tuple):
        passes += small
    elif small:
        passes.append(small)
    origin = None if free_origin else pya.Point(0, 0)
    for size_x, size_y, step_x, step_y in passes:
        pattern = layout.create_cell("FILL_PATTERN")
        margin_x = (step_x - size_x) / 2
        margin_y = (step_y - size_y) / 2
        pattern.shapes(target).insert(pya.Box(um(margin_x), um(margin_y), um(margin_x + size_x), um(margin_y + size_y)))
        footprint = pya.Box(0, 0, um(step_x), um(step_y))
        remaining = pya.Region()
        scratch.fill_region(free, pattern.cell_index(), footprint, origin, remaining,
                            pya.Vector(um(space), um(space)))
        free = remaining
    scratch.flatten(True)
    count = scratch.shapes(target).size()
    top.shapes(target).insert(scratch.shapes(target))
    layout.delete_cell(scratch.cell_index())
    return count


def report(name, number, count):
    drawn = region(number, 0, True) + region(number, 22, True)
    density = drawn.merged().area() / die.area()
    print(f"fill: {name} {count} boxes, density {100 * density:.1f}% after {time.time() - started:.0f} s", flush=True)


# Fill Activ and GatPoly outside every instance
# Every device, well and implant lies inside a cell, pad or macro, so their outlines with the rules'
# largest spacing keep the fill clear of them. Activ keeps 12 um from the bond pads, because no device
# may lie under a pad or within 11.2 um of its opening (Pad.jR, Pad.d1R), and GatPoly alone fills
# there. Elsewhere the two share the free area in horizontal stripes, three rows of Activ boxes in
# 15 um and GatPoly in the next 10 um, because both start near their global minimum and neither fill
# may cross the other.
free = inside - grown(cells + macros + pads + io_fillers, 1.2)
activ_zone = pya.Region()
box = die.bbox()
for y in range(box.bottom, box.top, um(25.0)):
    activ_zone.insert(pya.Box(box.left, y, box.right, y + um(15.0)))
count = fill_boxes((free - grown(bond_pads, 12.0)) & activ_zone, 1, 4.4, 4.4, 5.0, 5.0)
report("Activ", 1, count)
count = fill_boxes(free - grown(region(1, 22), 1.2), 5, 5.0, 2.0, 5.85, 2.85)
report("GatPoly", 5, count)

# Fill Metal1 to Metal5 beside the wires, leaving the pads alone and the macros below Metal5
# Small boxes close to the rules' least spacing reach into the gaps between the wires and inside the
# filler cells, and the I/O fillers of the pad ring take fill beside their own rails, because their
# Metal2 is empty. Over the logic band beside the history banks the square boxes left Metal2 under its
# 25% minimum in two 800 um windows, so Metal2 gets a second pass of strips of the least fill width
# along its routing direction, which fit the gaps of four free tracks. The square part's logic band,
# between two rows of macros, left Metal3 under its minimum the same way, so its build asks for Metal3
# strips too (strip_layers). The double-density part's taller core left Metal1 under its minimum in two
# windows as well, where the cell rows hold little but their rails: Metal1 strips up to 2.4 um high fit
# between the rails of a row, 3.34 um apart, and its build asks for them. Every box keeps 0.42 um from
# the wires and from other fill.
strip_shapes = {"Metal1": (8, ((5.0, 2.4, 5.42, 2.82), (2.0, 2.4, 2.42, 2.82), (1.0, 2.4, 1.42, 2.82),
                               (2.0, 1.0, 2.42, 1.42), (1.0, 1.0, 1.42, 1.42))),
                "Metal2": (10, (1.0, 2.0, 1.42, 2.42)),
                "Metal3": (30, ((5.0, 1.0, 5.42, 1.42), (2.0, 1.0, 2.42, 1.42), (1.0, 1.0, 1.42, 1.42)))}
strips = dict(strip_shapes[name] for name in strip_layers)
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    over_macros = number == 67
    metal = region(number, 0, over_macros) + region(number, 2, over_macros)
    blocked = pads + bond_pads if over_macros else pads + bond_pads + macros
    clearance = 0.22 if number in strips else 0.45
    free = inside - grown(metal, clearance) - grown(blocked, 1.0)
    count = fill_boxes(free, number, 1.6, 1.6, 2.05, 2.05, strips.get(number),
                       free_origin=number in strips and number != 10)
    report(name, number, count)

# Fill TopMetal1 and TopMetal2 between the supply straps
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    metal = region(number, 0, True) + region(number, 2, True)
    free = inside - grown(metal, 3.2) - grown(pads + bond_pads, 5.0)
    count = fill_boxes(free, number, 8.0, 8.0, 11.5, 11.5)
    report(name, number, count)

# Write the filled layout
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: wrote {output} after {time.time() - started:.0f} s")
