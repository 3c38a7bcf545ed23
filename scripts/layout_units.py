"""Draws the cells of scripts/layout_units.tcl's list, one colour a unit,
with the partitions and SRAMs as grey blocks and the clock tree in white,
and a legend beside the die.
    layout_units.py CSV PNG WIDTH"""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

listing, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colours = {
    "partition": 0x505050, "sram": 0x303030, "clock": 0xffffff, "other": 0x9a9a9a,
    "u_arb": 0xe6194b, "u_retry": 0x3cb44b, "u_llrtab": 0x4363d8, "u_offs": 0xf58231,
    "u_regs": 0x911eb4, "u_bmpipe": 0xffe119, "u_mux": 0x46f0f0, "u_rst": 0xf032e6,
}
spare = [0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {}
sums = {}
die = None
with open(listing) as handle:
    for row in csv.DictReader(handle):
        box = db.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]))
        unit = row["unit"]
        if unit == "die":
            die = box
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
            if unit not in colours:
                colours[unit] = spare[len([u for u in layers if u not in colours]) % len(spare)]
        top.shapes(layers[unit]).insert(box)
        if unit not in ("partition", "sram", "clock", "other"):
            total = sums.setdefault(unit, [0.0, 0.0, 0])
            total[0] += box.center().x
            total[1] += box.center().y
            total[2] += 1
if die is None:
    sys.exit("no die line in " + listing)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)
labels = layout.layer(101, 0, "names")
# a legend beside the die: a square of each colour and the unit's name
step = die.height() / 22
legend_x = die.right + step
order = sorted(sums) + [u for u in ("other", "clock", "partition", "sram") if u in layers]
for index, unit in enumerate(order):
    y = die.top - (index + 1) * step
    top.shapes(layers[unit]).insert(db.DBox(legend_x, y, legend_x + step * 0.7, y + step * 0.7))
    text = db.DText(unit, db.DTrans(db.DVector(legend_x + step, y + step * 0.1)))
    text.size = step * 0.6
    top.shapes(labels).insert(text)
frame = db.DBox(die.left, die.bottom, legend_x + step * 7, die.top)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step * 0.6))
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("units").cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    unit = None
    for candidate, number in [(u, layout.get_info(layers[u]).layer) for u in layers]:
        if props.source_layer == number:
            unit = candidate
    props.dither_pattern = 0
    if unit is not None:
        props.fill_color = colours[unit]
        props.frame_color = colours[unit]
        props.width = 0
    elif props.source_layer == 100:
        props.dither_pattern = 1
        props.frame_color = 0xffffff
        props.width = 1
    else:
        props.frame_color = 0xffffff
        props.fill_color = 0xffffff
    view.set_layer_properties(iterator, props)
    iterator.next()
view.max_hier()
view.zoom_box(frame.enlarged(die.width() / 100, die.width() / 100))
height = int(width * frame.height() / frame.width())
view.save_image(picture, width, height)
print("units: " + ", ".join(f"{u} #{colours[u]:06x}" for u in layers))
