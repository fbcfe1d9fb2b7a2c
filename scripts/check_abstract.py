import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


def read_die(path):
    units = design = None
    try:
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if units is None or design is None or len(points) < 2:
                        raise Unreadable("%s: DIEAREA without units, design or points" % path)
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    return units, design, points
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    break
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable("%s: %s" % (path, error))
    raise Unreadable("%s: no DIEAREA in the header" % path)


def inside_polygon(x, y, points):
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and min(ya, yb) <= y < max(ya, yb) and x < xa:
            crossings += 1
    return crossings % 2 == 1


def read_lef(path, units):
    # the statements that an abstract holds; anything else makes the file unreadable, not clean
    macro = {"pins": {}, "obs": [], "origin": (0, 0)}
    pin = None
    layer = None
    section = "top"

    def dbu(text):
        return round(float(text) * units)

    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if section == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                    continue
                if words[0] == "UNITS" or words == ["END", "UNITS"]:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro["name"] = words[1]
                    section = "macro"
                    continue
                if words == ["END", "LIBRARY"]:
                    section = "done"
                    continue
            elif section == "macro":
                if words[0] == "CLASS":
                    macro["class"] = words[1]
                    continue
                if words[0] == "FOREIGN" and words[-1] == ";":
                    macro["foreign"] = (words[1], tuple(dbu(value) for value in words[2:4]))
                    continue
                if words[0] == "ORIGIN" and len(words) == 4:
                    macro["origin"] = (dbu(words[1]), dbu(words[2]))
                    continue
                if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (dbu(words[1]), dbu(words[3]))
                    continue
                if words[0] == "SYMMETRY":
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = []
                    section = "pin"
                    continue
                if words == ["OBS"]:
                    section = "obs"
                    continue
                if words == ["END", macro["name"]]:
                    section = "top"
                    continue
            elif section == "pin":
                if words[0] in ("DIRECTION", "USE", "SHAPE", "PORT"):
                    continue
                if words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    macro["pins"][pin].append((layer, tuple(dbu(value) for value in words[1:5])))
                    continue
                if words == ["END"]:
                    layer = None
                    continue
                if words == ["END", pin]:
                    section = "macro"
                    continue
            elif section == "obs":
                if words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    macro["obs"].append((layer, tuple(dbu(value) for value in words[1:5])))
                    continue
                if words == ["END"]:
                    layer = None
                    section = "macro"
                    continue
            raise Unreadable("%s: statement not understood in %s: %s" % (where, section, line.strip()))
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable("%s: %s" % (path, error))
    if section != "done":
        raise Unreadable("%s: ends inside %s" % (path, section))
    for key in ("name", "size", "foreign"):
        if key not in macro:
            raise Unreadable("%s: the macro has no %s" % (path, key.upper()))
    return macro


def overlap(first, second):
    return max(first[0], second[0]) < min(first[2], second[2]) and max(first[1], second[1]) < min(first[3], second[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--west-pins", default="ctx_*", help="pins on the notch's west edge")
    parser.add_argument("--floor-pins", default="lvl_*", help="pins on the notch's south edge")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        units, design, outline = read_die(arguments.def_file)
        macro = read_lef(arguments.lef, units)
    except Unreadable as error:
        failures.append("could not run: %s" % error)
        outline = None

    if outline:
        # the notch is the die box less the die outline, and must be one rectangle at the north-east corner
        x_origin = min(x for x, _ in outline)
        y_origin = min(y for _, y in outline)
        outline = [(x - x_origin, y - y_origin) for x, y in outline]
        width = max(x for x, _ in outline)
        height = max(y for _, y in outline)
        xs = sorted({x for x, _ in outline})
        ys = sorted({y for _, y in outline})
        cells = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
                 if not inside_polygon((x0 + x1) / 2, (y0 + y1) / 2, outline)]
        if len(cells) != 1 or cells[0][2:] != (width, height):
            failures.append("could not run: the die in %s is not an L with its notch at the north-east corner" % arguments.def_file)
        else:
            notch = cells[0]
            box = (0, 0, width, height)

            def microns(values):
                return " ".join(("%.4f" % (value / units)).rstrip("0").rstrip(".") for value in values)

            lines.append("die %s um, notch %s um" % (microns(box[2:]), microns(notch)))

            if macro["name"] != design or macro["foreign"] != (design, (0, 0)):
                failures.append("macro %s, FOREIGN %s: both must name %s at 0 0" % (macro["name"], macro["foreign"], design))
            if macro["size"] != (width, height):
                failures.append("SIZE %s differs from the die box %s" % (microns(macro["size"]), microns(box[2:])))
            if macro["origin"] != (0, 0):
                failures.append("ORIGIN %s is not 0 0" % microns(macro["origin"]))

            # no shape in the notch or outside the die box
            shapes = [("OBS", layer, rectangle) for layer, rectangle in macro["obs"]]
            shapes += [("PIN " + name, layer, rectangle) for name, pin_shapes in macro["pins"].items() for layer, rectangle in pin_shapes]
            intruders = [shape for shape in shapes if overlap(shape[2], notch)]
            outside = [shape for shape in shapes
                       if shape[2][0] < 0 or shape[2][1] < 0 or shape[2][2] > width or shape[2][3] > height]
            for label, found in (("in the notch", intruders), ("outside the die box", outside)):
                if found:
                    failures.append("%d shapes %s, first %s" % (len(found), label, "; ".join(
                        "%s %s %s" % (kind, layer, microns(rectangle)) for kind, layer, rectangle in found[:3])))
            lines.append("%d obstruction and %d pin shapes read" % (len(macro["obs"]), len(shapes) - len(macro["obs"])))

            # pins on the notch's edges: a face on the edge, uncovered, with room on the notch side
            obstructions = {}
            for layer, rectangle in macro["obs"]:
                obstructions.setdefault(layer, []).append(rectangle)
            for pattern, edge in ((arguments.west_pins, "west"), (arguments.floor_pins, "south")):
                names = sorted(name for name in macro["pins"] if fnmatch.fnmatchcase(name, pattern))
                if not names:
                    failures.append("could not run: no pin matches %s" % pattern)
                    continue
                closed = []
                for name in names:
                    exposed = False
                    for layer, (x0, y0, x1, y1) in macro["pins"][name]:
                        if edge == "west" and x1 == notch[0] and notch[1] <= y0 and y1 <= notch[3]:
                            room = (x1, y0, x1 + (x1 - x0), y1)
                        elif edge == "south" and y1 == notch[1] and notch[0] <= x0 and x1 <= notch[2]:
                            room = (x0, y1, x1, y1 + (y1 - y0))
                        else:
                            continue
                        blocking = [rectangle for rectangle in obstructions.get(layer, [])
                                    if overlap(rectangle, (x0, y0, x1, y1)) or overlap(rectangle, room)]
                        if not blocking:
                            exposed = True
                    if not exposed:
                        closed.append(name)
                if closed:
                    failures.append("%d of %d pins %s are not exposed on the notch's %s edge, first %s" % (
                        len(closed), len(names), pattern, edge, " ".join(closed[:5])))
                else:
                    lines.append("%d pins %s exposed on the notch's %s edge" % (len(names), pattern, edge))

    lines += ["FAIL " + failure for failure in failures]
    lines.append("abstract check %s: %s" % ("failed" if failures else "passed", arguments.lef))
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
