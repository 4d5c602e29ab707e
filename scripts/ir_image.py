import csv
import os

import pya

net = os.environ["IMAGE_NET"]
folder = os.environ["IMAGE_DIR"]
load = os.environ.get("IMAGE_LOAD", "scaled")
size = int(os.environ.get("IMAGE_SIZE", "1400"))
tile = float(os.environ.get("IMAGE_TILE_UM", "10"))
supply = 1.2
voltages = f"{folder}/ir_{net}_{load}_voltages.csv"
image = f"{folder}/ir_{net}.png"

# Worst drop of each tile, from the voltage at every instance pin.
drops = {}
with open(voltages) as handle:
    for row in csv.DictReader(handle):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
        except (KeyError, ValueError):
            continue
        drop = 1000.0 * (supply - voltage if net == "VDD" else voltage)
        key = (int(x // tile), int(y // tile))
        drops[key] = max(drop, drops.get(key, drop))
if not drops:
    raise SystemExit(f"ir_image: no voltages read from {voltages}")

# Ten bands from no drop to the worst tile, cool to hot.
COLOURS = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
           "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
worst = max(drops.values())
step = worst / len(COLOURS)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"ir_{net}")
band_layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
outline_layer = layout.layer(20, 0)
sram_layer = layout.layer(21, 0)
pad_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
for (column, row), drop in drops.items():
    band = min(int(drop / step), len(COLOURS) - 1) if step > 0 else 0
    top.shapes(band_layers[band]).insert(pya.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

die = None
with open(f"{folder}/ir_outlines.csv") as handle:
    for row in csv.DictReader(handle):
        box = pya.DBox(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]))
        if row["kind"] == "die":
            die = box
            top.shapes(outline_layer).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                        pya.DPoint(box.right, box.bottom), box.p1], 4.0))
        elif row["kind"] == "sram":
            top.shapes(sram_layer).insert(box)
        elif row["kind"] == net:
            top.shapes(pad_layer).insert(box)
if die is None:
    raise SystemExit("ir_image: no die outline")

# Legend below the die: one box per band with its upper bound in mV.
legend_width = die.width() / len(COLOURS)
for index in range(len(COLOURS)):
    x0 = die.left + index * legend_width
    top.shapes(band_layers[index]).insert(pya.DBox(x0, die.bottom - 160, x0 + legend_width, die.bottom - 60))
    top.shapes(text_layer).insert(pya.DText(f"{(index + 1) * step:.1f}", x0 + legend_width / 2, die.bottom - 220))
top.shapes(text_layer).insert(pya.DText(f"{net} drop (mV), {load} load, worst {worst:.2f} mV", die.left, die.bottom - 320))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "60")
view.set_config("text-font", "1")
styles = [(layer, colour, 0) for layer, colour in zip(band_layers, COLOURS)]
styles += [(outline_layer, "#000000", 1), (sram_layer, "#808080", 1), (pad_layer, "#000000", 0), (text_layer, "#000000", 1)]
for layer, colour, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, size, size)
print(f"wrote {image}: {len(drops)} tiles of {tile:g} um, worst {worst:.2f} mV, bands of {step:.2f} mV")
