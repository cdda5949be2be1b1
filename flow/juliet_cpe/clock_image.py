"""Picture of the top's clock distribution: tiles, the H-tree as Manhattan
segments from each driver to its loads, and the band's root.

usage: clock_image.py SEGMENTS PNG (run with a Python that has klayout)
"""
import sys

import klayout.db as db
import klayout.lay as lay

segments_path, png_path = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "tile", "buffer", "pin", "band"], 1)}
count = 0
with open(segments_path) as segments:
    for line in segments:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("die", "tile"):
            x0, y0, x1, y1 = map(int, fields[1:5])
            shape = db.Box(x0, y0, x1, y1)
            top.shapes(layers[fields[0]]).insert(shape if fields[0] == "tile" else db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 600))
        elif fields[0] == "segment":
            kind = fields[1]
            x0, y0, x1, y1 = map(int, fields[2:6])
            path = db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1)], 1500)
            top.shapes(layers[kind]).insert(path)
            count += 1
        else:
            sys.exit(f"clock_image: unparsed line: {line.strip()}")
if count < 20:
    sys.exit(f"clock_image: only {count} segments")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
styles = {"die": "#000000", "tile": "#c8e6c9", "buffer": "#1565c0", "pin": "#c62828", "band": "#ef6c00"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = [key for key, value in layers.items() if value == properties.layer_index()]
    if name:
        properties.fill_color = int(styles[name[0]][1:], 16)
        properties.frame_color = int(styles[name[0]][1:], 16)
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 1000)
print(f"clock picture: {count} segments to {png_path}")
