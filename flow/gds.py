# GDS stream of the final layout

import sys
import pya

# Arguments from the command line (-rd NAME=VALUE)
def_file = globals()["def"]
lef_files = lefs.split()
cell_files = cells.split()
layer_map = globals()["map"]
output = out

# Read the DEF with the cells' layouts in place of their LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# Stop on a cell without a layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_cells() == 0]
allowed = [name for name in empty if name.startswith("RM_IHPSG13_") and "BITKIT" in name]
missing = [name for name in empty if name not in allowed]
if missing:
    print(f"gds: cells without a layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Add the seal ring, flat in the top cell
if seal:
    seal_layout = pya.Layout()
    seal_layout.read(seal)
    seal_top = seal_layout.top_cell()
    seal_top.flatten(True)
    mapping = pya.LayerMapping()
    mapping.create_full(layout, seal_layout)
    for source, target in mapping.table().items():
        top.shapes(target).insert(seal_top.shapes(source))
    print(f"gds: seal ring from {seal}")

# Write the layout
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"gds: wrote {output}")
