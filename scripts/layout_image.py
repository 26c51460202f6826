# Plankton-DIR layout picture
# Run as: klayout -zz -rd boxes=TXT -rd image=PNG [-rd tech=LYT -rd in_def=DEF] -r scripts/layout_image.py

import os
import pya

groups = {
    "macro": 0x303030, "clock": 0xe02020, "buffer": 0xc8c8c8, "logic": 0xa8a8a8,
    "u_bank0": 0x4878d0, "u_bank1": 0x6acc64, "u_table": 0xd65f5f, "u_chain": 0x956cb4,
    "u_snoop": 0x8c613c, "u_ingress": 0xdc7ec0, "u_egress": 0xd5bb67, "u_arb0": 0x82c6e2,
    "u_arb1": 0x82c6e2, "u_ahb": 0x404080, "u_regs": 0x804040,
}
heat = [0xffffff, 0xe8f0ff, 0xc8dcff, 0x9ec8f0, 0x7ad0a0, 0xc8e060, 0xf0d040, 0xf0a030, 0xe06020, 0xc00000]
groups.update({f"heat{step}": color for step, color in enumerate(heat)})
wire_colors = {20: 0x3060ff, 30: 0x20a020, 40: 0xe08000, 50: 0xc02090, 60: 0x00a0c0, 70: 0xc00000}

# Put each group of cell boxes on a layer of its own
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
numbers = {name: 100 + index for index, name in enumerate(groups)}
for line in open(boxes):
    group, *corners = line.split()
    box = pya.DBox(*map(float, corners))
    layer = 1 if group == "die" else numbers.get(group, numbers["logic"])
    canvas.shapes(picture.layer(layer, 0)).insert(box)

# Add the signal wires of a routed DEF
if "in_def" in globals():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.produce_special_routing = False
    config.lef_files = [os.path.join(os.path.dirname(os.path.realpath(in_def)), lef) for lef in config.lef_files]
    options.lefdef_config = config
    source = pya.Layout()
    source.read(in_def, options)
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype == 0 and info.layer in wire_colors:
            target = picture.layer(info.layer, 0)
            for shape in source.top_cell().shapes(index).each():
                canvas.shapes(target).insert(shape.dbbox())

scratch = image + ".oas"
picture.write(scratch)

# Draw it, later layers over earlier ones
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.clear_layers()
styles = [(number, groups[name], 0) for name, number in numbers.items() if name.startswith("heat")]
styles += [(number, groups[name], 0) for name, number in numbers.items() if not name.startswith("heat")]
styles += [(layer, color, 1) for layer, color in wire_colors.items()]
styles += [(1, 0x000000, 1)]
for layer, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layer
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 720)
os.remove(scratch)
print(f"Image: {image}")
