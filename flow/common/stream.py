# Stream a routed DEF to GDS, with the layouts of the kit's cells and of any
# hardened partition merged in. Run as:
#   klayout -zz -rd lyt=... -rd lefs="..." -rd gds_in="..." -rd def_in=... \
#           -rd top=... -rd allow_empty=REGEX -rd blocks="NAMES" -rd gds_out=... -r stream.py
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

# A hardened block's GDS instance is set from the DEF itself, with its outline's lower
# left corner on the DEF point, because the reader has been seen to leave a mirrored
# block's outline on the wrong side of that point.
block_names = set(blocks.split()) if "blocks" in globals() and blocks else set()
wanted = []
if block_names:
    with open(def_in) as text:
        units = None
        for line in text:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in block_names:
                if units is None:
                    fail("DEF component before its UNITS line")
                scale = 1.0 / (units * layout.dbu)
                wanted.append((found.group(1), found.group(2), round(int(found.group(3)) * scale),
                               round(int(found.group(4)) * scale), found.group(5)))

# The reader keeps each instance's DEF point as its displacement, so that point finds it.
instances = [inst for inst in top_cell.each_inst() if inst.cell.name in block_names]
if len(instances) != len(wanted):
    fail(f"{len(wanted)} hardened blocks in the DEF, {len(instances)} in the layout")
for name, master, x, y, orient in wanted:
    width = layout.cell(master).bbox().width()
    found = [inst for inst in instances
             if inst.cell.name == master and inst.trans.disp == pya.Vector(x, y)]
    if len(found) != 1:
        fail(f"{name}: {len(found)} instances of {master} at its DEF point")
    inst = found[0]
    box = inst.bbox()
    inst.trans = pya.Trans(pya.Vector(x - box.left, y - box.bottom)) * inst.trans
    box = inst.bbox()
    if box.left != x or box.bottom != y or box.width() != width:
        fail(f"{name} could not be placed at its DEF point")
    print(f"[INFO] {name} {orient} at {x * layout.dbu:.3f} {y * layout.dbu:.3f} um")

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

# No time stamps, so that a layout streamed again from the same DEF is the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_out, save_options)
print(f"[INFO] wrote {gds_out}")
