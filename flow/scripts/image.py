# ==================================================================
# image.py : layout picture of a placed design
# ==================================================================
# klayout -zz -rd design=DEF -rd lefs="A.lef B.lef" -rd out=PNG -r image.py

import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell sizes from the LEF, since the reader leaves the cells empty
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              lef.read(), re.S | re.M):
            sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Outlines by kind
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell(top.name)
kinds = {
    "die":   (picture.layer(1, 0), 0x000000, 0x000000, 0),
    "cells": (picture.layer(2, 0), 0x9ab0d0, 0x9ab0d0, 0),
    "flops": (picture.layer(3, 0), 0x2f6f3f, 0x2f6f3f, 0),
    "macro": (picture.layer(4, 0), 0xd09040, 0x804000, 0),
}
outline = pya.Region(top.bbox())
cell.shapes(kinds["die"][0]).insert(outline - outline.sized(-round(0.5 / layout.dbu)))
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith(("SDF", "DFF", "ASYNC")):
        kind = "flops"
    else:
        kind = "cells"
    cell.shapes(kinds[kind][0]).insert(sizes[name].transformed(inst.trans))

# The picture goes through a file, because a view resolves layers only
# for a layout that it loaded itself.
picture_path = out.rsplit(".", 1)[0] + ".gds"
picture.write(picture_path)

view = pya.LayoutView()
view.load_layout(picture_path, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
style = {picture.get_info(index).layer: (fill, frame, dither)
         for index, fill, frame, dither in kinds.values()}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    fill, frame, dither = style[props.source_layer]
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 1400)
print(f"image: {out}")
