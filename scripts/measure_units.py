#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

from netlist import NetlistError, parse

UNITS = ["u_res_buf", "u_transpose", "u_quant", "u_lane_ts", "u_lane_hor", "u_lane_ver", "u_table", "u_lvl_buf",
         "u_cost", "u_regs"]
LANES = {"u_lane_ts", "u_lane_hor", "u_lane_ver"}
LANE_PARTS = ["decision units", "neighbour line", "rate and sums", "table copy", "deskew", "tokens"]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSERTED_CLOCK = re.compile(r"clkbuf_|clkload|cts_")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(input|output|inout)")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")


class MeasureError(Exception):
    pass


def read_liberty(paths):
    area = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell not in area:
                    area[cell] = float(match.group(1))
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin is not None and match.group(1) == "output":
                    outputs[cell].add(pin)
    return area, outputs


def read_lef_areas(paths, area):
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = LEF_MACRO.match(line)
                if match:
                    macro = match.group(1)
                    continue
                match = LEF_SIZE.match(line)
                if match and macro is not None and macro not in area:
                    area[macro] = float(match.group(1)) * float(match.group(2))


def part_of(name):
    fields = re.split(r"[./]", name)
    unit = fields[0]
    if unit not in UNITS:
        return None, None
    if unit not in LANES:
        return unit, None
    rest = ".".join(fields[1:])
    if re.match(r"g_(ts|bdpcm)\.g_unit\[", rest):
        return unit, "decision units"
    if re.match(r"g_(ts|bdpcm)\.u_neighbour_line", rest):
        return unit, "neighbour line"
    if re.match(r"g_(ts|bdpcm)\.u_table", rest) or rest.startswith("u_table"):
        return unit, "table copy"
    if rest.startswith("u_sums"):
        return unit, "rate and sums"
    if rest.startswith("u_deskew"):
        return unit, "deskew"
    return unit, "tokens"


def attribute(module, outputs):
    driver = {}
    inputs_of = {}
    for instance in module.instances:
        pins = outputs.get(instance.master, set())
        inputs = []
        for pin, bits in instance.connections.items():
            if pin in pins:
                for bit in bits:
                    driver[bit] = instance.name
            else:
                inputs.extend(bits)
        inputs_of[instance.name] = inputs
    for target, source in module.assigns:
        for left, right in zip(target, source):
            if right in driver:
                driver[left] = driver[right]

    owner = {}

    def resolve(name, depth=0):
        if name in owner:
            return owner[name]
        unit, part = part_of(name)
        if unit is not None:
            owner[name] = (unit, part)
            return owner[name]
        result = ("top", None)
        if depth < 64:
            for bit in inputs_of.get(name, []):
                source = driver.get(bit)
                if source is not None and source != name:
                    result = resolve(source, depth + 1)
                    break
        owner[name] = result
        return result

    return resolve


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="colusa_rc")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs, for areas and pin directions")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files or globs, for the areas of cells without Liberty")
    parser.add_argument("--power", help="instance power table: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        paths = sorted({path for word in args.liberty for pattern in word.split() for path in glob.glob(pattern)})
        if not paths:
            raise MeasureError(f"no Liberty file matches {args.liberty}")
        area, outputs = read_liberty(paths)
        read_lef_areas(sorted({path for word in args.lef for pattern in word.split() for path in glob.glob(pattern)}), area)
        module = parse(args.netlist, args.top)
        resolve = attribute(module, outputs)

        cells = collections.Counter()
        cell_area = collections.Counter()
        flops = collections.Counter()
        gates = collections.Counter()
        master_of = {}
        for instance in module.instances:
            master = instance.master
            master_of[instance.name] = master
            if master not in area:
                raise MeasureError(f"{instance.name}: master {master} has no area in the Liberty files")
            if PHYSICAL.match(master):
                key = ("taps and fill", None)
            elif INSERTED_CLOCK.match(instance.name):
                key = ("clock buffers", None)
            else:
                key = resolve(instance.name)
            for group in (key, (key[0], "all")):
                cells[group] += 1
                cell_area[group] += area[master]
                if FLOP.match(master):
                    flops[group] += 1
                if CLOCK_GATE.match(master):
                    gates[group] += 1

        power = None
        if args.power:
            power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
            leakage_by_threshold = collections.Counter()
            seen = 0
            with open(args.power) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                    raise MeasureError(f"{args.power}: unexpected header {header}")
                for number, line in enumerate(handle, start=2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6:
                        raise MeasureError(f"{args.power}:{number}: line not parsed")
                    name, master = fields[0], fields[1]
                    internal, switching, leakage = (float(value) for value in fields[2:5])
                    if name not in master_of:
                        raise MeasureError(f"{args.power}:{number}: {name} is not in the netlist")
                    seen += 1
                    clock = False
                    if PHYSICAL.match(master):
                        unit = "taps and fill"
                    elif INSERTED_CLOCK.match(name):
                        unit = "clock buffers"
                        clock = True
                    elif master.startswith("fakeram"):
                        unit = "macros"
                    else:
                        unit = resolve(name)[0]
                        clock = bool(CLOCK_GATE.match(master))
                    entry = power[unit]
                    if clock:
                        entry[0] += internal + switching
                    else:
                        entry[1] += switching
                        entry[2] += internal
                    entry[3] += leakage
                    match = THRESHOLD.search(master)
                    leakage_by_threshold[match.group(1) if match else "macro" if master.startswith("fakeram") else "other"] += leakage
            if seen != len(master_of):
                raise MeasureError(f"{args.power} has {seen} instances and the netlist {len(master_of)}")
    except (OSError, NetlistError, MeasureError, ValueError) as error:
        print(f"unit measurement could not run: {error}")
        return 1

    order = UNITS + ["top", "clock buffers", "taps and fill"]
    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n\n")
        report.write(f"{'unit':16} {'part':16} {'cells':>8} {'area_um2':>10} {'flops':>7} {'gates':>6}\n")
        for unit in order:
            key = (unit, "all")
            if cells[key] == 0:
                continue
            report.write(f"{unit:16} {'':16} {cells[key]:8d} {cell_area[key]:10.1f} {flops[key]:7d} {gates[key]:6d}\n")
            if unit in LANES:
                for part in LANE_PARTS:
                    key = (unit, part)
                    report.write(f"{'':16} {part:16} {cells[key]:8d} {cell_area[key]:10.1f} {flops[key]:7d} {gates[key]:6d}\n")
        total = sum(cells[(unit, "all")] for unit in order)
        total_area = sum(cell_area[(unit, "all")] for unit in order)
        report.write(f"{'total':16} {'':16} {total:8d} {total_area:10.1f}\n")
        lanes = sum(cell_area[(unit, "all")] for unit in LANES)
        report.write(f"lanes' cell area {lanes:.1f} um2, cells {sum(cells[(unit, 'all')] for unit in LANES)}\n")
        if power is not None:
            report.write(f"\npower from {args.power}, mW (clock tree: the inserted clock buffers, and each unit's clock gates)\n")
            report.write(f"{'unit':16} {'clock tree':>10} {'switching':>10} {'internal':>10} {'leakage':>10} {'total':>10}\n")
            sums = [0.0] * 4
            for unit in order + ["macros"]:
                if unit not in power:
                    continue
                entry = power[unit]
                sums = [a + b for a, b in zip(sums, entry)]
                report.write(f"{unit:16} " + " ".join(f"{1000 * value:10.3f}" for value in entry)
                             + f" {1000 * sum(entry):10.3f}\n")
            report.write(f"{'total':16} " + " ".join(f"{1000 * value:10.3f}" for value in sums) + f" {1000 * sum(sums):10.3f}\n")
            report.write("\nleakage by threshold, mW\n")
            for tag in ("SL", "L", "R", "macro", "other"):
                report.write(f"{tag:16} {1000 * leakage_by_threshold[tag]:10.4f}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
