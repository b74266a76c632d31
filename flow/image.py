import os

import pya

build = os.environ["BUILD_DIR"]
colours = {"die": 0x000000, "m7_reserved": 0xd8d8d8, "sram": 0x4060c0, "gate": 0x30a040,
           "buffer": 0xe0b000, "register": 0xd04020, "pin": 0x000000}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {name: picture.layer(index, 0) for index, name in enumerate(colours, 1)}
with open(os.path.join(build, "3_3_detail_place.boxes")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "die":
            # outline only, 0.2 um wide
            for edge in (pya.Box(box.left, box.bottom, box.right, box.bottom + 200),
                         pya.Box(box.left, box.top - 200, box.right, box.top),
                         pya.Box(box.left, box.bottom, box.left + 200, box.top),
                         pya.Box(box.right - 200, box.bottom, box.right, box.top)):
                canvas.shapes(layers[kind]).insert(edge)
        else:
            canvas.shapes(layers[kind]).insert(box)
path = os.path.join(build, "3_3_detail_place.picture.gds")
picture.write(path)

view = pya.LayoutView()
view.load_layout(path, True)
view.max_hier()
for node in view.each_layer():
    name = list(colours)[node.source_layer - 1]
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1200, 800)
