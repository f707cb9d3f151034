# ==============================================================================
# picture.py
# Layout picture with the channels and lookup coloured
# ==============================================================================

import os
import re
import sys

import pya

# ------------------------------------------------------------------------------
# Groups by instance name
# ------------------------------------------------------------------------------

colours = ["#e41a1c", "#377eb8", "#4daf4a", "#984ea3",
           "#ff7f00", "#a6761d", "#f781bf", "#17becf"]
groups = [(re.compile(rf"^gen_channel\\?\[{k}\\?\]"), colours[k]) for k in range(8)]
groups.append((re.compile(r"^(u_lookup|u_event_fifo|u_credit)/"), "#222222"))
groups.append((re.compile(r"^(u_reg_port|u_decoder|u_elastic_buffer|u_link_in|u_clock_reset)/"), "#8c8c8c"))

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("sora_evr")
layers = [picture.layer(900 + number, 0) for number in range(len(groups))]
macro_layer = picture.layer(950, 0)
other_layer = picture.layer(960, 0)
die_layer = picture.layer(999, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(die_layer).insert(pya.Box(*map(int, fields[1:5])))
            continue
        if len(fields) != 6:
            sys.exit(f"picture.py: unreadable line: {line.strip()}")
        name, master = fields[0], fields[1]
        box = pya.Box(*map(int, fields[2:6]))
        if master.startswith("RM_IHPSG13"):
            top.shapes(macro_layer).insert(box)
            continue
        layer = other_layer
        for (pattern, _), group_layer in zip(groups, layers):
            if pattern.search(name):
                layer = group_layer
                break
        top.shapes(layer).insert(box)

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

# The view draws a layout read from a file, so the boxes go through one
drawing = os.environ["PICTURE_PNG"] + ".gds"
picture.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.add_missing_layers()

styles = {900 + number: colour for number, (_, colour) in enumerate(groups)}
styles[950] = "#c8c8c8"
styles[960] = "#e8e8e8"
cursor = view.begin_layers()
while not cursor.at_end():
    node = cursor.current().dup()
    colour = styles.get(node.source_layer)
    if colour is None:
        node.dither_pattern = 1
        node.frame_color = 0x000000
    else:
        node.dither_pattern = 0
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
    view.set_layer_properties(cursor, node)
    cursor.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1600")),
                int(os.environ.get("PICTURE_HEIGHT", "420")))
os.remove(drawing)
