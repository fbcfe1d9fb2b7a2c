#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

import klayout.db as kdb

from pin_table import TableError
from router_markers import read_markers

# the shape classes that explain the markers, with the marker types seen in each and whether the layout breaks
# the technology LEF's rule there
CLASSES = {
    "inside own net": ({"Lef58EolKeepOut", "Lef58SpacingEndOfLine", "Metal Spacing", "Corner Spacing"}, False,
                       "the box lies inside the merged metal of its one net, where the layout has no edge or gap"),
    "patch of own net": ({"Min Width"}, False,
                         "the box is a patch of its net narrower than the layer's width, laid over a via pad or wire "
                         "of the same net that is as wide as the layer's width, so the merged metal is not narrow"),
    "corner of own net": ({"Metal Spacing"}, False,
                          "the box is empty and the shapes of its one net beside it touch, so they are one polygon "
                          "and the box is a concave corner of its outline"),
    "no corner in merged metal": ({"Corner Spacing", "Lef58EolKeepOut"}, False,
                                  "the box is empty, and no convex corner of the merged metal on one side faces one "
                                  "on the other side closer than the rule's spacing"),
    "corner below the rule": ({"Corner Spacing", "Lef58EolKeepOut"}, True,
                              "the box is empty, and convex corners of the merged metal on either side face each "
                              "other closer than the rule's spacing"),
}
METAL = ("net", "pin", "supply", "obstruction", "blockage")
# the margin (dbu) within which the layout script lists the shapes around a box
MARGIN = 100
# shapes and corners this far (um) from a box count as its sides
NEAR = 0.04
TOKEN = re.compile(r"\{[^{}]*\}|\S+")
PATCH = re.compile(r"(?:NEW|ROUTED) (\S+) (?:(?:TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+) )*"
                   r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def tokens(line):
    return [token[1:-1] if token.startswith("{") else token for token in TOKEN.findall(line)]


def read_rules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    rules = {}
    for layer, body in re.findall(r"^LAYER (M\d+)\s*\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        corner = re.search(r"CORNERSPACING .*?SPACING ([\d.]+)", body, re.S)
        keepout = re.search(r"EOLKEEPOUT ([\d.]+)", body)
        rules[layer] = {"width": float(width.group(1)) if width else None,
                        "Corner Spacing": float(corner.group(1)) if corner else None,
                        "Lef58EolKeepOut": float(keepout.group(1)) if keepout else None}
    if not rules:
        raise TableError(f"{path} has no metal layers")
    return rules


def read_shapes(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    units = None
    macros = {}
    markers = {}
    shapes = collections.defaultdict(list)
    declared = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = tokens(line)
        try:
            if ended or not words:
                raise ValueError
            if words[0] == "die" and len(words) == 6:
                units = int(words[1])
            elif words[0] == "macro" and len(words) == 6:
                macros[words[1]] = tuple(int(value) for value in words[2:])
            elif words[0] == "markers" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "marker" and len(words) == 8:
                markers[int(words[1])] = (words[2], words[3], tuple(int(value) for value in words[4:]))
            elif words[0] == "shape" and words[2] in METAL \
                    and len(words) == (11 if words[2] in ("net", "supply") else 12):
                index = int(words[1])
                if index not in markers:
                    raise ValueError
                shapes[index].append({"kind": words[2], "owner": words[3], "detail": words[4:-5],
                                      "layer": words[-5], "box": tuple(int(value) for value in words[-4:])})
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number} not parsed: {line[:80]!r}")
    if units is None or declared is None or not ended:
        raise TableError(f"{path} is incomplete: no die, marker count or end line")
    if declared != len(markers):
        raise TableError(f"{path} declares {declared} markers and lists {len(markers)}")
    return units, macros, markers, shapes


def read_patches(path, markers, shapes):
    # the router's patches are RECT statements in the DEF's routes, which the database's wire paths leave out
    areas = collections.defaultdict(list)
    for index, (_, layer, box) in markers.items():
        for x in range((box[0] - MARGIN) // 1000, (box[2] + MARGIN) // 1000 + 1):
            for y in range((box[1] - MARGIN) // 1000, (box[3] + MARGIN) // 1000 + 1):
                areas[(x, y)].append(index)
    count = 0
    net = None
    in_nets = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("NETS "):
                    in_nets = True
                elif line.startswith("END NETS"):
                    break
                elif in_nets:
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                    if "RECT" not in line:
                        continue
                    match = PATCH.search(line)
                    if not match or net is None:
                        raise TableError(f"{path}: patch of net {net} not parsed: {line.strip()[:80]!r}")
                    layer = match.group(1)
                    x, y, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    rect = (x + x0, y + y0, x + x1, y + y1)
                    count += 1
                    found = set()
                    for gx in range(rect[0] // 1000, rect[2] // 1000 + 1):
                        for gy in range(rect[1] // 1000, rect[3] // 1000 + 1):
                            for index in areas.get((gx, gy), ()):
                                _, marker_layer, box = markers[index]
                                if index not in found and marker_layer == layer \
                                        and meets(rect, grown(box, MARGIN), False):
                                    found.add(index)
                                    shapes[index].append({"kind": "net", "owner": net, "detail": ["patch", "-"],
                                                          "layer": layer, "box": rect})
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not in_nets:
        raise TableError(f"{path} has no NETS section")
    return count


def meets(box, other, strict):
    if strict:
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, other):
    return other[0] <= box[0] and box[2] <= other[2] and other[1] <= box[1] and box[3] <= other[3]


def line_covered(box, rectangles):
    # a box of no area, a line or a point, is covered when every point of it lies in a rectangle
    axis = 0 if box[2] > box[0] else 1
    spans = sorted((r[axis], r[axis + 2]) for r in rectangles
                   if r[0] <= box[0] and box[2] <= r[2] and r[1] <= box[1] and box[3] <= r[3]
                   or (r[1 - axis] <= box[1 - axis] and box[3 - axis] <= r[3 - axis]
                       and r[axis] <= box[axis + 2] and box[axis] <= r[axis + 2]))
    reached = box[axis]
    for start, end in spans:
        if start > reached:
            break
        reached = max(reached, end)
    return bool(spans) and reached >= box[axis + 2]


def covered(box, rectangles):
    # share of the box's area under the rectangles
    area = (box[2] - box[0]) * (box[3] - box[1])
    if area == 0:
        return 1.0 if line_covered(box, rectangles) else 0.0
    xs = sorted({box[0], box[2]} | {min(max(value, box[0]), box[2]) for r in rectangles for value in (r[0], r[2])})
    ys = sorted({box[1], box[3]} | {min(max(value, box[1]), box[3]) for r in rectangles for value in (r[1], r[3])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                total += (right - left) * (top - bottom)
    return total / area


def groups(pieces):
    roots = list(range(len(pieces)))

    def root(index):
        while roots[index] != index:
            index = roots[index]
        return index

    for i, first in enumerate(pieces):
        for j in range(i + 1, len(pieces)):
            if meets(first["box"], pieces[j]["box"], False):
                roots[root(i)] = root(j)
    found = collections.defaultdict(list)
    for index, piece in enumerate(pieces):
        found[root(index)].append(piece)
    return list(found.values())


def convex_corners(pieces):
    # each convex corner of the merged metal, with the signs of the quadrant that it faces
    region = kdb.Region()
    for piece in pieces:
        region.insert(kdb.Box(*piece["box"]))
    corners = []
    for polygon in region.merged().each():
        points = [(point.x, point.y) for point in polygon.each_point_hull()]
        area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
        for i, point in enumerate(points):
            before = points[i - 1]
            after = points[(i + 1) % len(points)]
            incoming = (point[0] - before[0], point[1] - before[1])
            outgoing = (after[0] - point[0], after[1] - point[1])
            turn = incoming[0] * outgoing[1] - incoming[1] * outgoing[0]
            if turn * area > 0:
                facing = incoming[0] - outgoing[0], incoming[1] - outgoing[1]
                corners.append((point, (sign(facing[0]), sign(facing[1]))))
    return corners


def sign(value):
    return (value > 0) - (value < 0)


def least_corner_gap(first, second, box, near):
    # the least distance between convex corners of the two sides that face each other across the box
    area = grown(box, near)
    least = None
    for (a, facing_a) in convex_corners(first):
        if not meets((a[0], a[1], a[0], a[1]), area, False):
            continue
        for (b, facing_b) in convex_corners(second):
            if not meets((b[0], b[1], b[0], b[1]), area, False):
                continue
            dx, dy = b[0] - a[0], b[1] - a[1]
            if (sign(dx), sign(dy)) == facing_a and (-sign(dx), -sign(dy)) == facing_b:
                gap = math.hypot(dx, dy)
                least = gap if least is None else min(least, gap)
    return least


def owner(shape):
    if shape["kind"] in ("net", "supply"):
        return unescape(shape["owner"])
    if shape["kind"] == "pin" and shape["detail"][2] != "-":
        return unescape(shape["detail"][2])
    return f"inst:{unescape(shape['owner'])}"


def unescape(name):
    return name.replace("\\", "")


def classify(marker, box, shapes, units, rules):
    layer = marker["layer"]
    nets = {unescape(source[4:]) for source in marker["sources"] if source.startswith("net:")}
    cells = {unescape(source) for source in marker["sources"] if source.startswith("inst:")}
    sides = nets | cells
    unknown = [source for source in marker["sources"] if source.split(":")[0] not in ("net", "inst")]
    own = [shape for shape in shapes if owner(shape) in nets]
    foreign = [shape for shape in shapes if owner(shape) not in nets]
    near = [shape for shape in shapes if meets(shape["box"], grown(box, NEAR * units), False)]
    empty = not any(meets(shape["box"], box, True) for shape in shapes)
    width = round((rules.get(layer, {}).get("width") or 0) * units)
    result = {"kind": "unexplained", "gap": None, "patch": any(s["detail"][0] == "patch" for s in near)}

    if unknown or not sides:
        return result
    if len(nets) == 1 and not cells and covered(box, [s["box"] for s in own]) >= 0.999 \
            and not any(meets(s["box"], box, True) for s in foreign):
        if marker["type"] == "Min Width":
            patches = [s for s in own if s["detail"][0] == "patch" and inside(box, s["box"])]
            if width and any(meets(patch["box"], other["box"], True) and other["detail"][0] != "patch"
                             and min(other["box"][2] - other["box"][0], other["box"][3] - other["box"][1]) >= width
                             for patch in patches for other in own):
                result["kind"] = "patch of own net"
        else:
            result["kind"] = "inside own net"
    elif empty and len(nets) == 1 and not cells:
        pieces = [s for s in near if owner(s) in nets]
        parts = groups(pieces)
        if len(parts) == 1:
            result["kind"] = "corner of own net"
        elif len(parts) >= 2:
            result.update(corner_class(marker, box, parts[0], [s for part in parts[1:] for s in part], units, rules))
    elif empty and len(sides) == 2 and sides <= {owner(s) for s in near}:
        first = sorted(sides)[0]
        # the far side is all other metal near the box, whatever its net, as the deck sees it
        result.update(corner_class(marker, box, [s for s in near if owner(s) == first],
                                   [s for s in near if owner(s) != first], units, rules))
    if result["kind"] in CLASSES and marker["type"] not in CLASSES[result["kind"]][0]:
        result["kind"] = "unexplained"
    return result


def corner_class(marker, box, first, second, units, rules):
    spacing = rules.get(marker["layer"], {}).get(marker["type"])
    if spacing is None:
        return {"kind": "unexplained"}
    gap = least_corner_gap(first, second, box, round(NEAR * units))
    below = gap is not None and gap < round(spacing * units)
    return {"kind": "corner below the rule" if below else "no corner in merged metal",
            "gap": gap / units if gap is not None else None}


def place_of(box, shapes, units, macros, notch):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    reach = 2 * units
    if notch and (abs(x - notch[0]) <= reach and y >= notch[1] - reach
                  or abs(y - notch[1]) <= reach and x >= notch[0] - reach):
        return "notch"
    if any(m[0] - reach <= x <= m[2] + reach and m[1] - reach <= y <= m[3] + reach for m in macros.values()):
        return "beside a macro"
    supply = [shape for shape in shapes if shape["kind"] == "supply"]
    if any(shape["layer"] in ("M1", "M2") for shape in supply):
        return "by a rail"
    if any(shape["detail"][0] == "via" for shape in supply):
        return "supply stack"
    return "rows"


def pieces_of(box, shapes):
    names = set()
    for shape in shapes:
        if not meets(shape["box"], box, False):
            continue
        if shape["kind"] in ("net", "supply"):
            names.add(shape["detail"][1] if shape["detail"][0] == "via" else shape["detail"][0])
        else:
            names.add(shape["kind"])
    return "+".join(sorted(names)) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="OpenROAD's checker report")
    parser.add_argument("shapes", help="the markers as stored in the database, with the shapes near each")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the checker read, for its patches")
    parser.add_argument("--lef", required=True, help="the technology LEF, for the layers' rules")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"), help="the notch's corner, in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        markers = read_markers(args.report)
        rules = read_rules(args.lef)
        units, macros, stored, shapes = read_shapes(args.shapes)
        unmatched = collections.defaultdict(list)
        for index, (kind, layer, box) in stored.items():
            unmatched[(kind, layer, box)].append(index)
        pairs = []
        for marker in markers:
            box = tuple(round(value * units) for value in marker["box"])
            key = (marker["type"], marker["layer"], box)
            if not unmatched.get(key):
                raise TableError(f"report marker {marker['type']} on {marker['layer']} at {marker['box']} "
                                 f"is not in the database")
            pairs.append((marker, box, unmatched[key].pop()))
        left = sum(len(indices) for indices in unmatched.values())
        if left:
            raise TableError(f"{left} markers of the database are not in the report")
        patches = read_patches(args.def_file, stored, shapes)
        notch = tuple(round(value * units) for value in args.notch) if args.notch else None
        results = []
        for marker, box, index in pairs:
            result = classify(marker, box, shapes[index], units, rules)
            result["place"] = place_of(box, shapes[index], units, macros, notch)
            result["pieces"] = pieces_of(box, shapes[index])
            results.append((marker, box, result))
    except TableError as error:
        print(f"checker markers could not be classified: {error}")
        return 1

    classes = collections.Counter()
    places = collections.Counter()
    pieces = collections.Counter()
    gaps = collections.defaultdict(list)
    for marker, box, result in results:
        classes[(result["kind"], marker["type"], marker["layer"])] += 1
        places[(result["kind"], result["place"])] += 1
        pieces[(result["kind"], result["pieces"])] += 1
        if result["gap"] is not None:
            gaps[(result["kind"], marker["type"], marker["layer"])].append(result["gap"])

    lines = [f"checker markers in {args.report}: {len(markers)}, all {len(stored)} found in {args.shapes}",
             f"router patches in {args.def_file}: {patches}", ""]
    lines.append(f"{'count':>6}  {'class':<26} {'type':<22} layer")
    order = list(CLASSES) + ["unexplained"]
    for (kind, marker_type, layer), count in sorted(classes.items(), key=lambda item: (order.index(item[0][0]), -item[1])):
        lines.append(f"{count:>6}  {kind:<26} {marker_type:<22} {layer}")
    lines += ["", f"{'count':>6}  {'class':<26} place"]
    for (kind, place), count in sorted(places.items(), key=lambda item: (order.index(item[0][0]), -item[1])):
        lines.append(f"{count:>6}  {kind:<26} {place}")
    lines += ["", f"{'count':>6}  {'class':<26} shapes at the box"]
    for (kind, piece), count in sorted(pieces.items(), key=lambda item: (order.index(item[0][0]), -item[1])):
        lines.append(f"{count:>6}  {kind:<26} {piece}")
    lines += ["", "least distance between facing convex corners of the merged metal (um), against the rule"]
    for (kind, marker_type, layer), values in sorted(gaps.items()):
        lines.append(f"  {kind:<26} {marker_type:<16} {layer}  {min(values):.4f} to {max(values):.4f}, "
                     f"rule {rules[layer][marker_type]}")
    gapped = [result for _, _, result in results if result["kind"] == "no corner in merged metal"]
    lines.append(f"  no corner in merged metal: {sum(r['patch'] for r in gapped)} of {len(gapped)} with a router patch "
                 f"near the box, {sum(r['gap'] is None for r in gapped)} with no facing corners near it")
    lines.append("")
    for kind, (_, real, cause) in CLASSES.items():
        count = sum(value for key, value in classes.items() if key[0] == kind)
        lines.append(f"{kind}: {count}, {'breaks' if real else 'keeps'} the LEF's rule; {cause}")
    unexplained = [(marker, box) for marker, box, result in results if result["kind"] == "unexplained"]
    total = sum(classes.values())
    real = sum(value for key, value in classes.items() if key[0] in CLASSES and CLASSES[key[0]][1])
    lines.append(f"classified {total} of {len(markers)}, unexplained {len(unexplained)}, "
                 f"breaking the LEF's rule {real}")
    for marker, box in unexplained[:20]:
        lines.append(f"  unexplained: {marker['type']} on {marker['layer']} at {marker['box']} "
                     f"{' '.join(marker['sources'])}")
    failed = unexplained or total != len(markers)
    if failed:
        lines.append("checker markers not explained")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
