# GDS merge of a routed level: the DEF is streamed with the kit's layer map,
# and each cell's LEF view is replaced by its own layout from the GDS files.
# klayout -zz -rd def_file=D -rd out_file=G -rd top=T -rd tech=LYT
#   -rd map_file=MAP -rd lefs="A B" -rd gds_files="C D" -r flow/scripts/gds.py
# Errors are raised, not passed to sys.exit, which KLayout ends with status 0.

import pya

layout = pya.Layout()
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# Cells that a GDS file provides lose their LEF shapes first. Vias made from
# the DEF are no such cells and stay as they are.
provided = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    provided.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in provided and cell.cell_index() != top_cell.cell_index():
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# Every placed cell has a layout. The SRAM layouts hold a few empty cells of
# their own, which are not checked.
used = set(top_cell.each_child_cell())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
if empty:
    raise RuntimeError(f"gds: no layout for {len(empty)} cells, such as {empty[0]}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f"gds: wrote {out_file}, {len(used)} cells under {top}")
