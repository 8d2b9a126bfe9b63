"""Render a layout as a PNG with KLayout.

    klayout -zz -r scripts/layout_picture.py -rd def_path=X.def -rd out=X.png
        [-rd size=N | -rd width=W -rd height=H] [-rd hide=M8,M9] [-rd extra_lefs=A.lef,B.lef]
    klayout -zz -r scripts/layout_picture.py -rd gds_path=X.gds -rd out=X.png [...]

A DEF is read with the kit's LEFs and shows a hardened partition as its abstract; a GDS
shows every cell's own layout, the partitions' too, with the platform's layer names.
hide leaves layers out of the picture, for example the top's M8 and M9 supply straps,
which cover everything below them.
"""
import glob
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
hidden = [name for name in globals().get("hide", "").split(",") if name]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

if "gds_path" in globals():
    # Layer names from the platform's layer map: 'M8 : 80/0' and so on
    with open(os.path.join(platform, "KLayout/asap7.lyt")) as file:
        layer_map = dict(re.findall(r"'([A-Za-z0-9]+) : (\d+)/0'", file.read()))
    view.load_layout(gds_path, True)
    numbers = {}
    for name in hidden:
        if name not in layer_map:
            raise RuntimeError(f"no layer {name} in the platform's layer map")
        numbers[layer_map[name]] = name
    layer = view.begin_layers()
    found = set()
    while not layer.at_end():
        props = layer.current()
        number = props.source.split("/")[0]
        if number in numbers:
            props.visible = False
            found.add(numbers[number])
            view.set_layer_properties(layer, props)
        layer.next()
else:
    lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    lefs += [path for path in globals().get("extra_lefs", "").split(",") if path]
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (0/0)"
    view.load_layout(def_path, options, True)
    layer = view.begin_layers()
    found = set()
    while not layer.at_end():
        props = layer.current()
        base = re.split(r"[ .]", props.source)[0]
        if base in hidden:
            props.visible = False
            found.add(base)
            view.set_layer_properties(layer, props)
        layer.next()

missing = [name for name in hidden if name not in found]
if missing:
    raise RuntimeError(f"no layer named {', '.join(missing)} in the picture's layers")

view.max_hier()
width = int(globals().get("width", globals().get("size", 1200)))
height = int(globals().get("height", globals().get("size", 1200)))
view.zoom_fit()
view.save_image(out, width, height)
print(f"wrote {out}")
