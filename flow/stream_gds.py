# ----------------------------------------------------------------------
# stream_gds.py: DEF and cell GDS merged into the final GDS
# ----------------------------------------------------------------------

import re
import sys

import pya

# ---- reader options ----------------------------------------------------

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning, so every LEF
# is given by its absolute path here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {def_file}")

# ---- cell layouts ------------------------------------------------------

# Cells keep their instances; their LEF abstracts are emptied and filled
# from the kit's GDS. Vias made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# ---- checks and output -------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in output.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no GDS and stays an empty cell")
        else:
            print(f"stream_gds: ERROR {cell.name} has no GDS")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

output.write(out)
print(f"stream_gds: wrote {out} with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
