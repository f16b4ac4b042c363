# GDS merge of the routed layout
import re
import sys

import pya

design_def = def_file
layer_tech = lyt
lef_files = lefs.split()
cell_gds = gds.split()
empty_allowed = re.compile(allow_empty)

# Read the DEF with the platform's layer map and the flow's LEFs
# The LEFs are named in full, so that none is looked for beside the DEF.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"Read {design_def}: top cell {top.name}, {layout.cells()} cells")

# Empty the cells of the libraries, which the LEFs drew as abstracts
masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# Take each cell's layout from the kit's GDS
for path in cell_gds:
    layout.read(path)
    print(f"Merged {path}")

# Check that every placed cell has a layout
# Seen to fail, with exit status 1, on the final layout with allow_empty set to match nothing:
# "no layout for fakeram7_128x64, fakeregfile_128x64".
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.is_empty():
        if empty_allowed.search(cell.name):
            print(f"Cell {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print(f"Error: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Write the top cell and what it calls
# The file carries no time stamps, so that the same layout always gives the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"Wrote {output}")
