#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

EDGE_ORDER = ["west", "notch west", "notch south", "south", "north", "east", "notch east", "notch north"]

# DEF orientations as maps of a shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    for name, match in (("UNITS", units), ("DIEAREA", die), ("PINS", pins)):
        if not match:
            raise TableError(f"{path} has no {name} section")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    statements = [statement.strip() for statement in pins.group(2).split(";") if statement.strip()]
    if len(statements) != int(pins.group(1)):
        raise TableError(f"{path} lists {len(statements)} pins, its PINS line says {pins.group(1)}")
    return int(units.group(1)), corners, [parse_pin(statement) for statement in statements]


def parse_pin(statement):
    head = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement, re.S)
    if not head:
        raise TableError(f"pin not parsed: {statement[:80]!r}")
    name, rest = head.group(1), head.group(3)
    direction = re.search(r"\+ DIRECTION (\w+)", rest)
    use = re.search(r"\+ USE (\w+)", rest)
    ports = []
    for port in re.split(r"\+ PORT", rest)[1:] or [rest]:
        shapes = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in
                  re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
        if len(shapes) != port.count("+ LAYER"):
            raise TableError(f"pin {name} has a layer shape that is not parsed")
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if re.search(r"\+ (POLYGON|VIA)\b", port):
            raise TableError(f"pin {name} has a polygon or via shape, which this table does not read")
        if not shapes or not place:
            raise TableError(f"pin {name} has a port without a placed rectangle")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise TableError(f"pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            ports.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).lower() if use else "signal",
        "shapes": ports,
    }


def die_edges(corners):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    low_x = min(x for x, _ in corners)
    high_x = max(x for x, _ in corners)
    low_y = min(y for _, y in corners)
    high_y = max(y for _, y in corners)
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 != x1 and y0 != y1:
            raise TableError(f"the die outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
        # outward normal: right of the direction of travel on a clockwise outline, left on an anticlockwise one
        normal_x, normal_y = (y1 - y0, x0 - x1) if area > 0 else (y0 - y1, x1 - x0)
        if x0 == x1:
            facing = "east" if normal_x > 0 else "west"
            outer = x0 == (high_x if facing == "east" else low_x)
            name = facing if outer else {"east": "notch west", "west": "notch east"}[facing]
            edges.append({"name": name, "axis": "x", "at": x0, "span": (min(y0, y1), max(y0, y1)), "facing": facing})
        else:
            facing = "north" if normal_y > 0 else "south"
            outer = y0 == (high_y if facing == "north" else low_y)
            name = facing if outer else {"north": "notch south", "south": "notch north"}[facing]
            edges.append({"name": name, "axis": "y", "at": y0, "span": (min(x0, x1), max(x0, x1)), "facing": facing})
    return edges


def edge_of(pin, edges):
    if len(pin["shapes"]) != 1:
        raise TableError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, this table takes one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    found = []
    for edge in edges:
        low, high = edge["span"]
        side = {"west": x0, "east": x1, "south": y0, "north": y1}[edge["facing"]]
        along = (y0, y1) if edge["axis"] == "x" else (x0, x1)
        if side == edge["at"] and low <= along[0] and along[1] <= high:
            found.append(edge)
    if len(found) != 1:
        raise TableError(f"pin {pin['name']} at ({x0}, {y0}) ({x1}, {y1}) touches {len(found)} edges of the die, not one")
    return found[0]


def microns(value, units):
    return f"{value / units:.3f}"


def signal_rows(pins, edges, units):
    placed = []
    for pin in pins:
        edge = edge_of(pin, edges)
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        along = centre[1] if edge["axis"] == "x" else centre[0]
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        placed.append({
            "pin": pin, "edge": edge["name"], "layer": layer, "centre": centre, "along": along,
            "base": bus.group(1) if bus else pin["name"], "index": int(bus.group(2)) if bus else None,
        })

    # runs of one bus, bit after bit along an edge
    groups = []
    for edge in sorted({entry["edge"] for entry in placed}, key=EDGE_ORDER.index):
        members = sorted((entry for entry in placed if entry["edge"] == edge), key=lambda entry: entry["along"])
        for entry in members:
            if groups:
                last = groups[-1]
                previous = last[-1]
                step = None if entry["index"] is None or previous["index"] is None else entry["index"] - previous["index"]
                same = (previous["edge"] == edge and previous["base"] == entry["base"] and step in (1, -1)
                        and previous["layer"] == entry["layer"]
                        and previous["pin"]["direction"] == entry["pin"]["direction"]
                        and (len(last) == 1 or step == last[1]["index"] - last[0]["index"]))
                if same:
                    last.append(entry)
                    continue
            groups.append([entry])

    rows = []
    for group in groups:
        first, last = group[0], group[-1]
        if len(group) == 1:
            name = first["pin"]["name"]
        else:
            name = f"{first['base']}[{first['index']}:{last['index']}]"
        xs = sorted({entry["centre"][0] for entry in group})
        ys = sorted({entry["centre"][1] for entry in group})
        x = microns(xs[0], units) if len(xs) == 1 else f"{microns(first['centre'][0], units)} to {microns(last['centre'][0], units)}"
        y = microns(ys[0], units) if len(ys) == 1 else f"{microns(first['centre'][1], units)} to {microns(last['centre'][1], units)}"
        steps = sorted({round(b["along"] - a["along"]) for a, b in zip(group, group[1:])})
        if not steps:
            pitch = ""
        elif len(steps) == 1:
            pitch = microns(steps[0], units)
        else:
            pitch = f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
        rows.append([f"``{name}``", first["edge"], first["layer"], first["pin"]["direction"], x, y, pitch])
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        layers = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            layers.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, shapes in sorted(layers.items()):
            widths = sorted({min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in shapes})
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in shapes)
            if vertical or horizontal:
                centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for x0, y0, x1, y1 in shapes)
                steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
                pitch = "" if not steps else microns(steps[0], units) if len(steps) == 1 else \
                    f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
                run = "vertical" if vertical else "horizontal"
            else:
                pitch, run = "", "mixed"
            width = " or ".join(microns(value, units) for value in widths)
            rows.append([f"``{pin['name']}``", pin["use"], layer, str(len(shapes)), run, width, pitch])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, corners, pins = read_def(args.def_file)
        edges = die_edges(corners)
        supplies = [pin for pin in pins if pin["use"] in ("power", "ground")]
        signals = [pin for pin in pins if pin["use"] not in ("power", "ground")]
        if not signals or not supplies:
            raise TableError(f"{args.def_file} has {len(signals)} signal and {len(supplies)} supply pins")
        signal_table = signal_rows(signals, edges, units)
        supply_table = supply_rows(supplies, units)
    except TableError as error:
        print(f"pin table could not be written: {error}")
        return 1

    outline = ", ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in corners)
    text = (f"The die's outline has the corners {outline}, in um. Pin positions are the centres of the pin shapes, "
            "in um from the die's origin, listed along each edge from south to north or from west to east. A bus "
            "row names its bits in the order of their positions and gives the spacing between neighbouring bits "
            "as its pitch.")
    lines = [f".. generated by scripts/pin_table.py from {args.def_file}; make pin-table writes it again", ""]
    lines += textwrap.wrap(text, 100) + [""]
    lines += list_table("Signal pins", ["pins", "edge", "layer", "direction", "x (um)", "y (um)", "pitch (um)"],
                        signal_table)
    lines += list_table("Supply pins", ["pin", "use", "layer", "shapes", "run", "width (um)", "pitch (um)"],
                        supply_table)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin table written to {args.output}: {len(signals)} signal pins in {len(signal_table)} rows, "
          f"{len(supplies)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
