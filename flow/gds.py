# Stream a routed block: the DEF's wires over the kit's cell layouts (klayout -b -r)
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The kit's cell layouts replace the LEF abstracts, and the DEF's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Fake SRAMs have no layout and stay empty, as GDS_ALLOW_EMPTY allows.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} left empty")
        else:
            print(f"gds: no layout for {cell.name}")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

stream.write(out)
print(f"gds: {out} with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
