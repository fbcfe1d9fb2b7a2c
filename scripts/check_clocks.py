#!/usr/bin/env python3
import argparse
import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
SLEW_LIMIT_PS = 60.0
TRUNK_LOW_LAYER_SHARE = 0.10
TRUNK_LOWEST_LAYER = 5

PIN_COLUMNS = ["clock", "role", "pin", "cell", "slew_ps", "late_ps", "early_ps"]
WIRE_COLUMNS = ["clock", "net", "kind", "layer", "length_um"]


class CheckError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("# "):
        raise CheckError(f"{path} has no title line")
    title = lines[0][2:]
    if lines[1].split("\t") != columns:
        raise CheckError(f"{path} has columns {lines[1]!r}, expected {' '.join(columns)}")
    end = re.fullmatch(r"# end (\d+) \w+", lines[-1])
    if not end:
        raise CheckError(f"{path} ends early, without its end line")
    rows = []
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path} line {number} is not parsed: {line!r}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    if columns == PIN_COLUMNS and len(rows) != int(end.group(1)):
        raise CheckError(f"{path} holds {len(rows)} pins, its end line says {end.group(1)}")
    return title, rows, int(end.group(1))


def number(row, key, path):
    value = row[key]
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"{path}: {row['pin'] if 'pin' in row else row['net']} has no {key} ({value})")


def database_of(title, path, expected):
    match = re.search(r"database (\S+)$", title)
    if not match:
        raise CheckError(f"{path} names no database")
    if expected is not None and match.group(1) != expected:
        raise CheckError(f"{path} was measured on {match.group(1)}, not on {expected or 'a database'}")
    return match.group(1)


def scene_of(title, path, expected):
    match = re.match(r"mode (\w+), corner (\w+), parasitics (.+), database (\S+)$", title)
    if not match:
        raise CheckError(f"{path} title is not parsed: {title!r}")
    database_of(title, path, expected)
    return match.groups()


def check_skew(args, report):
    failures = []
    for index, path in enumerate([args.judged] + args.reported):
        title, rows, _ = read_table(path, PIN_COLUMNS)
        mode, corner, parasitics, database = scene_of(title, path, args.database)
        judged = index == 0
        report.append(f"{mode} at {corner}, {'judged' if judged else 'reported only'}, parasitics {parasitics}, {database}")
        report.append(f"{'clock':6} {'sinks':>6} {'macros':>6} {'insertion':>10} {'skew':>7} {'regs only':>10}  latest sink / earliest sink")
        clocks = sorted({row["clock"] for row in rows})
        for clock in clocks:
            sinks = [row for row in rows if row["clock"] == clock and row["role"] in ("register", "macro")]
            if not sinks:
                raise CheckError(f"{path}: clock {clock} reaches no register or macro clock pin")
            late = [(number(row, "late_ps", path), row["pin"]) for row in sinks]
            early = [number(row, "early_ps", path) for row in sinks]
            registers = [value for (value, _), row in zip(late, sinks) if row["role"] == "register"]
            macros = len(sinks) - len(registers)
            insertion, latest = max(late)
            first, earliest = min(late)
            skew = max(insertion - first, max(early) - min(early))
            register_skew = max(registers) - min(registers) if registers else 0.0
            report.append(f"{clock:6} {len(sinks):6d} {macros:6d} {insertion:8.1f}ps {skew:5.1f}ps {register_skew:8.1f}ps  {latest} / {earliest}")
            if judged and insertion > INSERTION_LIMIT_PS:
                failures.append(f"{clock} insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:.0f} at {corner} ({latest})")
            if judged and skew > SKEW_LIMIT_PS:
                failures.append(f"{clock} skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} at {corner} ({latest} against {earliest})")
        report.append("")
    report.append(f"insertion is the latest late arrival at a register or macro clock pin; skew is the spread of the late "
                  f"(or early) arrivals over those pins, with the derates of the constraints and no CRPR")
    return failures


def check_slew(args, report):
    failures = []
    over = []
    report.append(f"{'mode':6} {'corner':6} {'pins':>7} {'worst':>8}  pin")
    for path in args.tables:
        title, rows, _ = read_table(path, PIN_COLUMNS)
        mode, corner, parasitics, database = scene_of(title, path, args.database)
        worst = (-1.0, "")
        for row in rows:
            slew = number(row, "slew_ps", path)
            worst = max(worst, (slew, row["pin"]))
            if slew > SLEW_LIMIT_PS:
                over.append((slew, mode, corner, row["role"], row["pin"], row["cell"]))
        report.append(f"{mode:6} {corner:6} {len(rows):7d} {worst[0]:6.1f}ps  {worst[1]}  ({parasitics}, {database})")
    report.append("")
    if over:
        over.sort(reverse=True)
        report.append(f"{len(over)} clock pins over {SLEW_LIMIT_PS:.0f} ps:")
        for slew, mode, corner, role, pin, cell in over:
            report.append(f"  {slew:7.1f} ps  {mode:5} {corner:3} {role:8} {pin} ({cell})")
        slew, mode, corner, role, pin, cell = over[0]
        scenes = sorted({f"{entry[1]} {entry[2]}" for entry in over})
        failures.append(f"{len(over)} clock pin slews over {SLEW_LIMIT_PS:.0f} ps in {', '.join(scenes)}, worst {slew:.1f} ps at {pin}")
    return failures


def check_wire(args, report):
    title, rows, count = read_table(args.wires, WIRE_COLUMNS)
    database_of(title, args.wires, args.database)
    report.append(title)
    unrouted = sorted({row["net"] for row in rows if row["layer"] == "none"})
    nets = {row["net"] for row in rows}
    if len(nets) != count:
        raise CheckError(f"{args.wires} lists {len(nets)} nets, its end line says {count}")
    totals = {}
    layers = set()
    for row in rows:
        if row["layer"] == "none":
            continue
        layer = re.fullmatch(r"M(\d+)", row["layer"])
        if not layer:
            raise CheckError(f"{args.wires}: layer {row['layer']} of {row['net']} is not a routing layer")
        layers.add(int(layer.group(1)))
        key = (row["clock"], row["kind"], int(layer.group(1)))
        totals[key] = totals.get(key, 0.0) + float(row["length_um"])
    clocks = sorted({row["clock"] for row in rows})
    columns = sorted(layers)
    table = [f"{'clock':6} {'part':6} " + " ".join(f"{'M' + str(layer):>9}" for layer in columns) + f" {'total':>10}"]
    trunk = 0.0
    trunk_low = 0.0
    for clock in clocks:
        for kind in ("trunk", "leaf"):
            lengths = [totals.get((clock, kind, layer), 0.0) for layer in columns]
            table.append(f"{clock:6} {kind:6} " + " ".join(f"{length:9.1f}" for length in lengths) + f" {sum(lengths):10.1f}")
            if kind == "trunk":
                trunk += sum(lengths)
                trunk_low += sum(length for layer, length in zip(columns, lengths) if layer < TRUNK_LOWEST_LAYER)
    report.extend(wire_table(rows, totals, clocks, columns) if args.full else table)
    report.append("lengths in um; the trunk is every clock net that drives no register or macro clock pin directly")
    if unrouted:
        raise CheckError(f"{len(unrouted)} clock nets have no routed wire, first {unrouted[0]}")
    if trunk <= 0.0:
        raise CheckError("the clock trunk has no routed wire")
    share = trunk_low / trunk
    if args.full:
        for clock in clocks:
            own = [totals.get((clock, "trunk", layer), 0.0) for layer in columns]
            own_low = sum(length for layer, length in zip(columns, own) if layer < TRUNK_LOWEST_LAYER)
            own_share = f"{100 * own_low / sum(own):.1f}%" if sum(own) > 0 else "no trunk wire"
            report.append(f"{clock} trunk below M{TRUNK_LOWEST_LAYER}: {own_low:.1f} of {sum(own):.1f} um ({own_share})")
        report.append(f"judged against the limit of {100 * TRUNK_LOW_LAYER_SHARE:.0f}%, over the trunks of all clocks together:")
    report.append(f"trunk below M{TRUNK_LOWEST_LAYER}: {trunk_low:.1f} of {trunk:.1f} um ({100 * share:.1f}%)")
    if share > TRUNK_LOW_LAYER_SHARE:
        return [f"{100 * share:.1f}% of the clock trunk ({trunk_low:.1f} of {trunk:.1f} um) lies below M{TRUNK_LOWEST_LAYER}, "
                f"limit {100 * TRUNK_LOW_LAYER_SHARE:.0f}%"]
    return []


def wire_table(rows, totals, clocks, columns):
    nets = {}
    for row in rows:
        nets.setdefault((row["clock"], row["kind"]), set()).add(row["net"])
    parts = []
    for clock in clocks:
        parts += [(clock, "trunk", [clock], ["trunk"]), (clock, "leaf", [clock], ["leaf"]), (clock, "all", [clock], ["trunk", "leaf"])]
    parts += [("all", "trunk", clocks, ["trunk"]), ("all", "leaf", clocks, ["leaf"]), ("all", "all", clocks, ["trunk", "leaf"])]
    layer_names = [f"M{layer}" for layer in columns]
    header = f"{'clock':6} {'part':6} {'nets':>6} " + " ".join(f"{name:>9}" for name in layer_names)
    lengths_table = [header + f" {'total':>10} {'below M' + str(TRUNK_LOWEST_LAYER):>9}"]
    shares_table = [header]
    for clock, part, part_clocks, kinds in parts:
        count = sum(len(nets.get((name, kind), ())) for name in part_clocks for kind in kinds)
        lengths = [sum(totals.get((name, kind, layer), 0.0) for name in part_clocks for kind in kinds) for layer in columns]
        total = sum(lengths)
        low = sum(length for layer, length in zip(columns, lengths) if layer < TRUNK_LOWEST_LAYER)
        share = f"{100 * low / total:8.1f}%" if total > 0 else f"{'-':>9}"
        lengths_table.append(f"{clock:6} {part:6} {count:6d} " + " ".join(f"{length:9.1f}" for length in lengths)
                             + f" {total:10.1f} {share}")
        shares_table.append(f"{clock:6} {part:6} {count:6d} " + " ".join(
            f"{100 * length / total:8.1f}%" if total > 0 else f"{'-':>9}" for length in lengths))
    return (["routed length by layer (um)"] + lengths_table + ["", "share of each layer in the row's length"]
            + shares_table + [""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--database", help="the database that every table must have been measured on")
    checks = parser.add_subparsers(dest="check", required=True)
    skew = checks.add_parser("skew")
    skew.add_argument("judged")
    skew.add_argument("reported", nargs="*")
    slew = checks.add_parser("slew")
    slew.add_argument("tables", nargs="+")
    wire = checks.add_parser("wire")
    wire.add_argument("wires")
    wire.add_argument("--full", action="store_true", help="the whole table: nets, every part and the share of each layer")
    args = parser.parse_args()

    report = []
    try:
        failures = {"skew": check_skew, "slew": check_slew, "wire": check_wire}[args.check](args, report)
    except CheckError as error:
        failures = None
        reason = str(error)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        if failures is None:
            handle.write(f"FAIL could not check: {reason}\n")
        for failure in failures or []:
            handle.write(f"FAIL {failure}\n")
    if failures is None:
        print(f"clock {args.check} check could not run: {reason}")
        return 1
    if failures:
        print(f"clock {args.check} check failed: {'; '.join(failures)}")
        return 1
    print(f"clock {args.check} check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
