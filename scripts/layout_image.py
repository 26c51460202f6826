# Plankton-DIR layout picture
# Run as: klayout -zz -rd boxes=TXT -rd image=PNG [-rd width=PIXELS] -r scripts/layout_image.py

import re
import pya

# Group colours and legend names, drawn in this order
groups = {
    "fill": (0xeeeeee, "fill and decap"),
    "tap": (0xcfcfcf, "tap cells"),
    "bank0": (0x4e79a7, "bank 0 and its arbiter"),
    "bank1": (0x59a14f, "bank 1 and its arbiter"),
    "table": (0xe15759, "transaction table"),
    "chain": (0xb07aa1, "pending chains"),
    "snoop": (0x9c755f, "snoop sequencer"),
    "ingress": (0xff9da7, "ingress"),
    "egress": (0xedc948, "egress"),
    "ahb": (0x76b7b2, "AHB-Lite slave"),
    "regs": (0xf28e2b, "registers and counters"),
    "top": (0x7f7f7f, "top level and resets"),
    "repair": (0xb8b8b8, "repair buffers"),
    "port": (0x404040, "port buffers"),
    "hold": (0x17becf, "hold buffers"),
    "clock": (0x000000, "clock tree"),
    "spare": (0xff00ff, "spare pool"),
}
heat = [0xffffff, 0xe8f0ff, 0xc8dcff, 0x9ec8f0, 0x7ad0a0, 0xc8e060, 0xf0d040, 0xf0a030, 0xe06020, 0xc00000]
for step, color in enumerate(heat):
    name = f"{step * 10}% to {step * 10 + 10}% of tracks" if step < 9 else "90% of tracks or more"
    groups[f"heat{step}"] = (color, name)
groups["macro"] = (0x505050, "SRAM macro")
numbers = {name: 100 + index for index, name in enumerate(groups)}
die_layer = 1
label_layer = 2
legend_layer = 3

# Put each group of boxes on a layer of its own
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
present = set()
macros = []
for line in open(boxes):
    group, *fields = line.split()
    if len(fields) < 4:
        raise ValueError(f"{boxes}: no box in line '{line.strip()}'")
    box = pya.DBox(*map(float, fields[:4]))
    if group == "die":
        die = box
        canvas.shapes(picture.layer(die_layer, 0)).insert(box)
        continue
    if group not in groups:
        raise ValueError(f"{boxes}: unknown group {group}")
    present.add(group)
    canvas.shapes(picture.layer(numbers[group], 0)).insert(box)
    if group == "macro":
        macros.append((box, fields[4]))

# Text is drawn at a fixed pixel size, so spacing around text is set in pixels and scaled to um
width = int(globals().get("width", 900))
scale = die.width() * 1.04 / width
text_size = 11 * scale

# Name each macro by its bank and way, one word a line
for box, name in macros:
    name = re.sub(r"^u_bank([0-9])\.u_sharers_([0-9])\..*", r"bank\1 way\2", name)
    name = re.sub(r"^u_bank([0-9])\.u_tag\..*", r"bank\1 tag", name)
    name = re.sub(r"^u_chain\.u_store\..*", r"chain store", name)
    words = name.split()
    for row, word in enumerate(words):
        offset = (len(words) - 1 - 2 * row) * text_size
        text = pya.DText(word, pya.DTrans(pya.DVector(box.center().x, box.center().y + offset)))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        canvas.shapes(picture.layer(label_layer, 0)).insert(text)

# Lay the legend out in rows of three under the die
# Each text starts on its swatch's frame, which hides the dot that marks a text's origin.
entries = [name for name in groups if name in present]
columns = 3
column_width = die.width() / columns
row_height = 22 * scale
swatch = 12 * scale
legend_top = die.bottom - 16 * scale
for index, name in enumerate(entries):
    left = die.left + column_width * (index % columns)
    bottom = legend_top - row_height * (index // columns + 1)
    canvas.shapes(picture.layer(numbers[name], 0)).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    canvas.shapes(picture.layer(die_layer, 0)).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    text = pya.DText(" " + groups[name][1], pya.DTrans(pya.DVector(left + swatch, bottom + swatch / 2)))
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(picture.layer(legend_layer, 0)).insert(text)
legend_bottom = legend_top - row_height * ((len(entries) + columns - 1) // columns) - 6 * scale

# Draw it, later layers over earlier ones
# Macros get a white frame so that abutted macros stay apart.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("default-text-size", f"{text_size:.3f}")
view.show_layout(picture, True)
view.clear_layers()
styles = [(numbers[name], color, color, 0) for name, (color, _) in groups.items()]
styles[-1] = (numbers["macro"], groups["macro"][0], 0xffffff, 0)
styles += [(die_layer, 0x000000, 0x000000, 1), (label_layer, 0xffffff, 0xffffff, 1)]
styles += [(legend_layer, 0x000000, 0x000000, 1)]
for layer, color, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layer
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = die.width() * 0.02
frame = pya.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(image, width, height)
print(f"Image: {image}, {width} x {height} pixels")
