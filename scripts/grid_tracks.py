#!/usr/bin/env python3
"""Routing tracks that the supply grid takes, layer by layer, over the core.

Writes the grid's track shares that the documents quote for each layer.
"""

import argparse
import re
import sys

import klayout.db as db


class Unread(Exception):
    pass


def section(text, name):
    body = re.search(r"^%s\b.*?$(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not body:
        raise Unread("no %s section" % name)
    return body.group(1)


def read_lef(path, scale):
    layers = {}
    vias = {}
    text = open(path).read()
    for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\b", text, re.S | re.M):
        shapes = []
        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", body):
            a, b, c, d = (int(round(float(v) * scale)) for v in rect.split())
            shapes.append((layer, db.Box(a, b, c, d)))
        vias[name] = shapes
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        body = re.sub(r"#[^\n]*", "", body)
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body, flags=re.S)
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not direction or not width:
            raise Unread("layer %s has no direction or width in %s" % (name, path))
        table = []
        found = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:WIDTH[\s\d.]+)+);", body, re.S)
        if found:
            for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=WIDTH|$)", found.group(1)):
                values = [float(v) for v in row.split()]
                table.append((values[0], values[-1]))
        else:
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if not spacing:
                raise Unread("layer %s has no spacing in %s" % (name, path))
            table.append((0.0, float(spacing.group(1))))
        layers[name] = {
            "vertical": direction.group(1) == "VERTICAL",
            "width": float(width.group(1)),
            "table": table,
        }
    if not layers:
        raise Unread("no routing layer in %s" % path)
    return layers, vias


def spacing(layer, width):
    # the long parallel run column of the layer's table, for the shape's narrow side
    value = layer["table"][0][1]
    for least, space in layer["table"]:
        if width >= least - 1e-9:
            value = space
    return value


def via_shapes(vias_text):
    shapes = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", vias_text, re.S | re.M):
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if rects:
            shapes[name] = [(layer, db.Box(int(a), int(b), int(c), int(d))) for layer, a, b, c, d in rects]
            continue
        rule = {}
        for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            found = re.search(r"\+\s*%s\s+" % key + r"\s+".join([r"(\S+)"] * count), body)
            if found:
                rule[key] = found.groups()
            elif key == "ROWCOL":
                # a via rule without ROWCOL has one cut
                rule[key] = ("1", "1")
            else:
                raise Unread("via %s has no %s" % (name, key))
        if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", body):
            raise Unread("via %s has an origin, offset or pattern, which this script does not read" % name)
        cut_x, cut_y = (int(v) for v in rule["CUTSIZE"])
        gap_x, gap_y = (int(v) for v in rule["CUTSPACING"])
        rows, cols = (int(v) for v in rule["ROWCOL"])
        span_x = cols * cut_x + (cols - 1) * gap_x
        span_y = rows * cut_y + (rows - 1) * gap_y
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in rule["ENCLOSURE"])
        bottom, _, top = rule["LAYERS"]
        shapes[name] = [
            (bottom, db.Box(-span_x // 2 - bottom_x, -span_y // 2 - bottom_y, span_x // 2 + bottom_x, span_y // 2 + bottom_y)),
            (top, db.Box(-span_x // 2 - top_x, -span_y // 2 - top_y, span_x // 2 + top_x, span_y // 2 + top_y)),
        ]
    return shapes


def grid_shapes(special_text, vias):
    shapes = []
    nets = 0
    for net in re.split(r"^\s*-\s+", special_text, flags=re.M)[1:]:
        nets += 1
        for part in re.split(r"\+\s*ROUTED\s+|\bNEW\s+", net)[1:]:
            part = part.strip().rstrip(";").strip()
            found = re.match(r"(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?(.*)$", part, re.S)
            if not found:
                raise Unread("special wiring not read: %s" % part[:80])
            layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", "", rest).split()
            if len(points) == 1 and len(tail) == 1 and tail[0] in vias:
                x, y = int(points[0][0]), int(points[0][1])
                shapes += [(name, box.moved(x, y)) for name, box in vias[tail[0]]]
                continue
            if len(points) < 2 or tail:
                raise Unread("special wiring not read: %s" % part[:80])
            last = None
            for px, py in points:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                if last is not None:
                    half = width // 2
                    shapes.append((layer, db.Box(min(last[0], x) - half * (last[0] == x), min(last[1], y) - half * (last[1] == y),
                                                 max(last[0], x) + half * (last[0] == x), max(last[1], y) + half * (last[1] == y))))
                last = (x, y)
    if not nets:
        raise Unread("no special net")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for directions, widths and spacings")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--report", required=True)
    parser.add_argument("--gcell", type=float, help="global routing cell in um, for a DEF written before global routing")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
        if not units or not die:
            raise Unread("no units or die area")
        scale = int(units.group(1))
        corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(corners) == 2:
            outline = db.Region(db.Box(*corners[0], *corners[1]))
        else:
            outline = db.Region(db.Polygon([db.Point(x, y) for x, y in corners]))
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
        if not rows:
            raise Unread("no rows")

        # core: the die less the margin of its lowest, leftmost row
        frame = outline.bbox()
        margin_x = min(x for x, _ in rows) - frame.left
        margin_y = min(y for _, y in rows) - frame.bottom
        core = outline.sized(-margin_x, -margin_y, 2)

        gcells = {}
        for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
            gcells[axis] = (int(start), int(step))
        if set(gcells) != {"X", "Y"} and args.gcell:
            step = int(round(args.gcell * scale))
            gcells = {"X": (frame.left, step), "Y": (frame.bottom, step)}
        if set(gcells) != {"X", "Y"}:
            raise Unread("no global routing grid (GCELLGRID) in X and Y, and no --gcell")

        tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            tracks.setdefault((layer, axis), set()).update(int(start) + i * int(step) for i in range(int(count)))

        layers, vias = read_lef(args.lef, scale)
        if re.search(r"^VIAS\b", text, re.M):
            vias.update(via_shapes(section(text, "VIAS")))
        shapes = grid_shapes(section(text, "SPECIALNETS"), vias)
    except (OSError, Unread) as error:
        print("grid track measurement failed: %s" % error, file=sys.stderr)
        return 1

    lines = ["supply grid's share of routing tracks over the core, written by scripts/grid_tracks.py",
             "def %s" % args.def_file,
             "core area %.1f um2 (die less %.3f x %.3f um)" % (core.area() / scale ** 2, margin_x / scale, margin_y / scale),
             "a track is taken where a wire of the layer's least width on it would be closer to a grid shape than the",
             "layer's spacing for that shape (the long parallel run column); lengths are of the track inside the core;",
             "'cut' counts a track as taken over the whole global routing cell (%.3f x %.3f um) wherever a shape" % (
                 gcells["X"][1] / scale, gcells["Y"][1] / scale),
             "takes it within that cell, as the global router sees it",
             "",
             "%-6s %-10s %8s %8s %12s %12s %8s %12s %8s" % ("layer", "direction", "pitch", "tracks", "length_um", "taken_um",
                                                           "share", "cut_um", "cut")]
    failed = False
    for name in args.layers.split(","):
        if name not in layers:
            lines.append("%-6s not in the technology LEF" % name)
            failed = True
            continue
        layer = layers[name]
        axis = "X" if layer["vertical"] else "Y"
        positions = sorted(tracks.get((name, axis), ()))
        if not positions:
            lines.append("%-6s has no %s tracks in the DEF" % (name, axis))
            failed = True
            continue
        pitch = min(b - a for a, b in zip(positions, positions[1:])) if len(positions) > 1 else 0
        half_wire = int(round(layer["width"] * scale / 2))

        taken = db.Region()
        for shape_layer, box in shapes:
            if shape_layer != name:
                continue
            narrow = min(box.width(), box.height()) / scale
            grow = int(round(spacing(layer, narrow) * scale))
            if layer["vertical"]:
                taken.insert(box.enlarged(grow + half_wire, grow))
            else:
                taken.insert(box.enlarged(grow, grow + half_wire))
        taken.merge()

        lanes = db.Region()
        for position in positions:
            if layer["vertical"]:
                lanes.insert(db.Box(position - 1, frame.bottom, position + 1, frame.top))
            else:
                lanes.insert(db.Box(frame.left, position - 1, frame.right, position + 1))
        lanes = lanes & core
        used = lanes & taken
        length = lanes.area() / 2 / scale
        blocked = used.area() / 2 / scale

        # each taken piece of a track, widened to the global routing cells that it touches
        start, step = gcells["Y" if layer["vertical"] else "X"]
        cells = db.Region()
        for piece in used.each_merged():
            box = piece.bbox()
            if layer["vertical"]:
                low = start + (box.bottom - start) // step * step
                high = start + -(-(box.top - start) // step) * step
                cells.insert(db.Box(box.left, low, box.right, high))
            else:
                low = start + (box.left - start) // step * step
                high = start + -(-(box.right - start) // step) * step
                cells.insert(db.Box(low, box.bottom, high, box.top))
        cut = (lanes & cells).area() / 2 / scale

        lines.append("%-6s %-10s %8.3f %8d %12.0f %12.0f %7.1f%% %12.0f %7.1f%%" % (
            name, "vertical" if layer["vertical"] else "horizontal", pitch / scale, len(positions), length, blocked,
            100.0 * blocked / length if length else 0.0, cut, 100.0 * cut / length if length else 0.0))

    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
