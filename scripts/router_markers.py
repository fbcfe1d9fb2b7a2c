#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from pin_table import EDGE_ORDER, TableError, die_edges, edge_of, read_def

MARKER = re.compile(r"violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\n")


def read_markers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            break
        kind, sources, x0, y0, x1, y1, layer = match.groups()
        markers.append({"type": kind.strip(), "sources": sources.split(), "layer": layer,
                        "box": tuple(float(value) for value in (x0, y0, x1, y1))})
        position = match.end()
    rest = text[position:]
    if rest.strip():
        line = text.count("\n", 0, position + len(rest) - len(rest.lstrip())) + 1
        raise TableError(f"{path}:{line} not parsed: {rest.strip().splitlines()[0][:80]!r}")
    return markers


def touches(box, shape, units):
    x0, y0, x1, y1 = box
    _, sx0, sy0, sx1, sy1 = shape
    return sx0 / units <= x1 and x0 <= sx1 / units and sy0 / units <= y1 and y0 <= sy1 / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router checker's report")
    parser.add_argument("def_file", help="a DEF of the same layout, for its outline and pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        markers = read_markers(args.report)
        units, corners, pins = read_def(args.def_file)
        edges = die_edges(corners)
        ports = {}
        for pin in pins:
            if pin["use"] not in ("power", "ground"):
                ports[pin["name"]] = (pin, edge_of(pin, edges)["name"])
    except TableError as error:
        print(f"router markers could not be classified: {error}")
        return 1

    # a marker is put at a port's pin when one of its nets is the port's and its box meets the pin shape
    classes = collections.Counter()
    by_pin = collections.defaultdict(list)
    for marker in markers:
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        against = sorted({source.split(":")[0] for source in marker["sources"] if not source.startswith("net:")})
        place = "elsewhere"
        for net in nets:
            if net in ports and touches(marker["box"], ports[net][0]["shapes"][0], units):
                place = f"pin on {ports[net][1]} edge"
                by_pin[net].append(marker["type"])
        sources = "net" if nets else ""
        sources = " and ".join(filter(None, [sources] + against)) or "none given"
        classes[(marker["type"], marker["layer"], sources, place)] += 1

    lines = [f"router markers in {args.report}: {len(markers)}, outline and pins from {args.def_file}", ""]
    lines.append(f"{'count':>6}  {'type':<26} {'layer':<6} {'between':<24} place")
    for (kind, layer, sources, place), count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{count:>6}  {kind:<26} {layer:<6} {sources:<24} {place}")
    lines.append("")
    for edge in EDGE_ORDER:
        names = [name for name, (_, edge_name) in ports.items() if edge_name == edge]
        if not names:
            continue
        marked = [name for name in names if name in by_pin]
        patterns = collections.Counter(" and ".join(sorted(by_pin[name])) for name in marked)
        detail = ", ".join(f"{count} with {pattern}" for pattern, count in sorted(patterns.items()))
        lines.append(f"{edge} edge: {len(marked)} of {len(names)} pins with markers" + (f" ({detail})" if detail else ""))
    elsewhere = sum(count for key, count in classes.items() if key[3] == "elsewhere")
    lines.append(f"markers away from every port pin: {elsewhere}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
