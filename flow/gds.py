# ---------------------------------------------------------------
# gds.py  final DEF merged with the cell and SRAM layouts
# ---------------------------------------------------------------

import pya

lef_files = lefs.split()
layout_files = layouts.split()

# ===============================================================
# DEF with the LEF views
# ===============================================================

# The LEF and map paths are given whole, because the technology's own
# settings find them relative to the DEF's folder, and a miss there only
# costs the vias with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: the DEF holds no cell {top}")

# ===============================================================
# Cell and SRAM layouts
# ===============================================================

# Cells drawn from their LEF are emptied, so that the kit's own layouts
# take their place. The vias that the DEF made stay.
def_vias = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        def_vias.add(cell.name)
        continue
    cell.clear()

for layout_file in layout_files:
    layout.read(layout_file)

# Every cell that the top places must have drawn shapes now.
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.name in def_vias:
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Cells of the read files that the top does not use are dropped.
unused = [index for index in layout.each_top_cell() if index != top_cell.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

# No time stamp, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"gds: wrote {out_gds} with {len(list(layout.each_cell()))} cells")
