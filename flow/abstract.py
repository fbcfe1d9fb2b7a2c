import argparse
import os
import re
import sys


def read_die(path):
    units = None
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    sys.exit("%s: no units before DIEAREA, or too few points" % path)
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return units, points
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    sys.exit("%s: no DIEAREA in the header" % path)


def polygon_rectangles(points):
    # horizontal slabs of a rectilinear polygon, by even-odd crossing of its vertical edges
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            sys.exit("die outline is not rectilinear")
    levels = sorted({y for _, y0, y1 in edges for y in (y0, y1)})
    rectangles = []
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, y0, y1 in edges if y0 <= bottom and top <= y1)
        rectangles += [(x0, bottom, x1, top) for x0, x1 in zip(crossings[::2], crossings[1::2])]
    return rectangles


def subtract(shapes, holes):
    # shapes minus holes as rectangles, slab by slab, merged upward where a slab repeats the one below
    levels = sorted({y for x0, y0, x1, y1 in shapes + holes for y in (y0, y1)})
    result = []
    open_rectangles = {}
    for bottom, top in zip(levels, levels[1:]):
        spans = merge_spans([(x0, x1) for x0, y0, x1, y1 in shapes if y0 <= bottom and top <= y1])
        for x0, x1 in merge_spans([(x0, x1) for x0, y0, x1, y1 in holes if y0 <= bottom and top <= y1]):
            spans = [piece for start, end in spans
                     for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[0] < piece[1]]
        current = {}
        for span in spans:
            current[span] = open_rectangles.pop(span, bottom)
        for (x0, x1), start in open_rectangles.items():
            result.append((x0, start, x1, bottom))
        open_rectangles = current
    for (x0, x1), start in open_rectangles.items():
        result.append((x0, start, x1, levels[-1]))
    return sorted(result, key=lambda box: (box[1], box[0]))


def merge_spans(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def layer_clearances(path):
    # the widest spacing that a layer asks of a wire beside wide metal, and at least its pitch
    with open(path) as channel:
        text = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", channel.read())
    clearances = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*(?:PITCH|SPACING)\s+([\d.]+)", body, re.M)]
        for table in re.findall(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body):
            for row in table.split("WIDTH")[1:]:
                values += [float(value) for value in row.split()[1:]]
        if values:
            clearances[name] = max(values)
    return clearances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, outline = read_die(arguments.def_file)
    x_origin = min(x for x, _ in outline)
    y_origin = min(y for _, y in outline)
    outline = [(x - x_origin, y - y_origin) for x, y in outline]
    die = polygon_rectangles(outline)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    clearances = layer_clearances(arguments.tech_lef)

    def dbu(text):
        return round(float(text) * units)

    def microns(value):
        return ("%.4f" % (value / units)).rstrip("0").rstrip(".")

    with open(arguments.lef) as channel:
        lines = channel.read().split("\n")

    # pin shapes and obstructions of the macro
    pins = []
    obstructions = {}
    kept = []
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
            continue
        if section == "obs":
            if words[:1] == ["END"]:
                section = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(dbu(value) for value in words[1:5]))
            elif words:
                sys.exit("%s: obstruction statement not handled: %s" % (arguments.lef, line.strip()))
            continue
        if words[:1] == ["PIN"]:
            section = "pin"
        elif section == "pin" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "pin" and words[:1] == ["RECT"]:
            pins.append((layer, tuple(dbu(value) for value in words[1:5])))
        elif section == "pin" and words[:1] == ["POLYGON"]:
            sys.exit("%s: pin polygons are not handled" % arguments.lef)
        kept.append(line)

    if not obstructions:
        sys.exit("%s: no obstructions" % arguments.lef)
    for layer, (x0, y0, x1, y1) in pins:
        inside = sum(max(0, min(x1, d1) - max(x0, d0)) * max(0, min(y1, e1) - max(y0, e0)) for d0, e0, d1, e1 in die)
        if inside != (x1 - x0) * (y1 - y0):
            sys.exit("pin shape on %s at %s leaves the die outline" % (layer, " ".join(microns(v) for v in (x0, y0, x1, y1))))

    # obstructions over the die outline alone, cut back round every pin shape on their layer by the spacing that
    # wide metal asks, so that the router reaches a pin that the whole-layer block would otherwise cover
    obs_lines = ["  OBS"]
    for layer, rectangles in obstructions.items():
        clipped = [(max(x0, d0), max(y0, e0), min(x1, d1), min(y1, e1))
                   for x0, y0, x1, y1 in rectangles for d0, e0, d1, e1 in die
                   if max(x0, d0) < min(x1, d1) and max(y0, e0) < min(y1, e1)]
        holes = []
        for pin_layer, (x0, y0, x1, y1) in pins:
            if pin_layer == layer:
                if layer not in clearances:
                    sys.exit("%s has no pitch or spacing in %s" % (layer, arguments.tech_lef))
                margin = dbu(clearances[layer])
                holes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
        obs_lines.append("    LAYER %s ;" % layer)
        for box in subtract(clipped, holes):
            obs_lines.append("     RECT  %s ;" % " ".join(microns(value) for value in box))
    obs_lines.append("  END")

    # size, origin and foreign of the die box, obstructions before the macro's end
    output = []
    macro = None
    placed = False
    for line in kept:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] in (["SIZE"], ["ORIGIN"], ["FOREIGN"]):
            continue
        elif words[:1] == ["CLASS"] and macro:
            output.append(line)
            output.append("  FOREIGN %s 0 0 ;" % macro)
            output.append("  ORIGIN 0 0 ;")
            output.append("  SIZE %s BY %s ;" % (microns(width), microns(height)))
            placed = True
            continue
        elif words == ["END", macro]:
            output += obs_lines
        output.append(line)
    if macro is None or not placed:
        sys.exit("%s: no MACRO with a CLASS" % arguments.lef)

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(output))
    print("wrote %s: %d obstruction layers over %d rectangles of the die, %d pin shapes"
          % (arguments.output, len(obstructions), len(die), len(pins)))


if __name__ == "__main__":
    main()
