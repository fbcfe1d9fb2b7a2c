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

# the outline, logic cells, clock tree cells, taps, macros, signal pins and the clock's wires; fill and decap
# cells are left out, so that the logic's density shows
drawing = pya.Layout()
drawing.dbu = 1 / units
sheet = drawing.create_cell("colusa_rc")
kinds = ["outline", "cell", "tap", "macro", "pin", "clock_leaf", "clock_trunk", "clock_cell"]
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(kinds, 1)}
if len(die) == 2:
    die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
sheet.shapes(layers["outline"]).insert(pya.Polygon([pya.Point(x, y) for x, y in die]))
for name, master, x, y, orientation in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master.startswith(("FILLER", "DECAP")):
        continue
    width, height = sizes.get(master, (0, 0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("fakeram") else "tap" if master.startswith("TAPCELL") else "cell"
    box = pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        kind = "clock_cell"
        box = box.enlarged(int(0.4 * units), int(0.4 * units))
    sheet.shapes(layers[kind]).insert(box)

# routed wires of the clock nets: M5 and M6 as the trunk, the rest as leaves
nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
for block in re.findall(r"^\s*- [^;]*?\+ USE CLOCK[^;]*;", nets.group(0) if nets else "", re.M):
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", block):
        kind = "clock_trunk" if layer in ("M5", "M6") else "clock_leaf"
        previous = None
        for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            point = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
            if previous is not None and point != previous:
                width = int((0.3 if kind == "clock_trunk" else 0.1) * units)
                sheet.shapes(layers[kind]).insert(pya.Path([pya.Point(*previous), pya.Point(*point)], width))
            previous = point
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
colours = {"outline": 0x000000, "cell": 0xa8bfdf, "tap": 0xd8d8d8, "macro": 0xd08040, "pin": 0xc00000,
           "clock_leaf": 0x70c070, "clock_trunk": 0x006000, "clock_cell": 0x004000}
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
