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
# Every macro gets its LEF geometry, not an empty cell for its FOREIGN name: the fake
# SRAMs keep theirs below, and the other cells are filled from their GDS.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821

# Cells other than the top come from their own GDS, vias and fill aside. The fake SRAMs
# have no layout: each keeps the pins of its LEF, drawn on their metal as well as on the
# pin layer, so that the wires into them end on metal in this GDS and in any level that
# takes this GDS in.
allowed = re.compile(r"fake(ram|regfile)_.*")
top_index = layout.cell(design).cell_index()  # noqa: F821
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pin_layers[index] = layout.layer(info.layer, 0)
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_"):
        continue
    if allowed.fullmatch(cell.name):
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype not in (251, 2):
                cell.shapes(index).clear()
        for pin_layer, metal_layer in pin_layers.items():
            cell.shapes(metal_layer).insert(cell.shapes(pin_layer))
        if not any(not cell.shapes(metal_layer).is_empty() for metal_layer in pin_layers.values()):
            print(f"gds: the LEF of {cell.name} gave it no pin")
            sys.exit(1)
    else:
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# Every cell has layout
errors = 0
for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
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
