import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
lefs = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tags[vt] for vt in os.environ["FLOW_VT"].split()]
lefs.append(platform + "/lef/fakeram7_128x64.lef")

sizes = {}
for lef in lefs:
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)

# the outline, cells, taps, macros and signal pins as plain boxes
drawing = pya.Layout()
drawing.dbu = 1 / units
sheet = drawing.create_cell("colusa_rc")
kinds = ["outline", "cell", "tap", "macro", "pin"]
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(kinds, 1)}
if len(die) == 2:
    die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
sheet.shapes(layers["outline"]).insert(pya.Polygon([pya.Point(x, y) for x, y in die]))
for master, x, y, orientation in re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S | re.M):
    width, height = sizes.get(master, (0, 0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("fakeram") else "tap" if master.startswith("TAPCELL") else "cell"
    sheet.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units)))
for block in re.findall(r"^\s*- .*?;", pins, re.S | re.M):
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S)
    if shape:
        x0, y0, x1, y1, x, y = map(int, shape.groups())
        sheet.shapes(layers["pin"]).insert(pya.Box(x + x0, y + y0, x + x1, y + y1).enlarged(300, 300))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.clear_layers()
colours = {"outline": 0x000000, "cell": 0x6f8fbf, "tap": 0xc0c0c0, "macro": 0xd08040, "pin": 0xc00000}
for number, kind in enumerate(kinds, 1):
    properties = pya.LayerProperties()
    properties.source = "%d/0" % number
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "outline" else 0
    properties.width = 2 if kind == "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 950)
