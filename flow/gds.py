"""Stream a level's GDS from its final DEF with KLayout (klayout -zz -r flow/gds.py -rd ...)."""
import os
import re
import sys

import pya

# Settings from -rd: design, def_file, out_file, lef_files and gds_files (space separated)
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821

# Cells other than the top come from their own GDS, vias and fill aside
top_index = layout.cell(design).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# The fake SRAMs have no layout, so their cells stay empty
allowed = re.compile(r"fake(ram|regfile)_.*")
errors = 0
for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: no via cells, the LEF files were not read")
    errors += 1
if errors:
    sys.exit(1)
stream.write(out_file)  # noqa: F821
print(f"gds: wrote {out_file} with {stream.cells()} cells")  # noqa: F821
