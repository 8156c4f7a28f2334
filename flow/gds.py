# Stream a routed DEF to GDS with the cells' layouts

import re
import sys

import pya

# Read the DEF with the kit's layer map and every LEF named by absolute path,
# because the technology file's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
print(f"reading {design}")
layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias, then read the cells' layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split():
    print(f"merging {name}")
    layout.read(name)

# copy the top and what it uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Stop on a cell without layout, except the macros that have none.
errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"cell {cell.name} stays empty")
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top}")
        errors += 1

merged.write(gds)
print(f"wrote {gds} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
