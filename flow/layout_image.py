"""Layout picture from the boxes that layout_image.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x808080, "macro": 0xa0a0a0, "pin": 0xffffff, "clock": 0xff2020, "other": 0x707070,
    "u_clock_reset": 0xff8000, "u_apb": 0xc000c0, "u_ingress": 0x2080ff, "u_detector": 0x00c0c0,
    "u_store": 0x40c040, "u_rotator": 0xe0e000, "u_tap": 0xff6080, "u_egress": 0x8060ff,
    "added": 0xffffff,
}

boxes_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
numbers = {}
with open(boxes_file) as boxes:
    for line in boxes:
        group, *coords = line.split()
        if group not in numbers:
            numbers[group] = len(numbers) + 1
        layer = layout.layer(numbers[group], 0)
        top.shapes(layer).insert(db.DBox(*(float(value) for value in coords)))

# The die is drawn as a frame, everything else filled.
for group, number in numbers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    colour = COLOURS.get(group, COLOURS["other"])
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if group == "die" else 0
    view.insert_layer(view.end_layers(), props)

view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(image_file, width, int(width * box.height() / box.width()))
