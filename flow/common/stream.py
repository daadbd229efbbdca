# Stream a routed DEF to GDS, with the layouts of the kit's cells and of any
# hardened partition merged in. Run as:
#   klayout -zz -rd lyt=... -rd lefs="..." -rd gds_in="..." -rd def_in=... \
#           -rd top=... -rd allow_empty=REGEX -rd gds_out=... -r stream.py
import re
import sys

import pya


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options

# LEF paths in the kit's technology file are relative, so name them in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_in, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_in}")

# Cells from LEF are placeholders; their layouts come from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_in.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# SRAM macros have no layout in the kit and stay empty, as black boxes.
allowed = re.compile(allow_empty) if allow_empty else None
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.name != top and not (allowed and allowed.match(cell.name))]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells: {' '.join(orphans[:20])}")

merged.write(gds_out)
print(f"[INFO] wrote {gds_out}")
