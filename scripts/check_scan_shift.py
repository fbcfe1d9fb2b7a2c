#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, parse

CELL = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*;", re.M)
ANSI_PORT = re.compile(r"(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


class CheckError(Exception):
    pass


def pin_directions(text):
    directions = {}
    for match in MODULE.finditer(text):
        name, _, header, body = match.groups()
        pins = {}
        for kind, port in ANSI_PORT.findall(header or ""):
            pins[port] = kind
        for kind, names in DECLARATION.findall(body):
            for port in names.split(","):
                if port.strip():
                    pins[port.strip()] = kind
        directions[name] = pins
    return directions


def cell_models(module, cell_folder, macro_models, work):
    sources = sorted(glob.glob(os.path.join(cell_folder, "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no cell models in {cell_folder}")
    kit_text = "".join(open(path).read() for path in sources)
    suffixes = sorted({CELL.fullmatch(instance.master).group(2) for instance in module.instances if CELL.fullmatch(instance.master)})

    # the kit ships RVT models only; the other thresholds behave the same under their own names
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        for suffix in suffixes:
            handle.write(kit_text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    kit_pins = pin_directions(kit_text)
    directions = {}
    for suffix in suffixes:
        for name, pins in kit_pins.items():
            directions[name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")] = pins
    for model in macro_models:
        directions.update(pin_directions(open(model).read()))

    # taps, fillers and decaps have no model and no signal pins, so they get empty ones
    unmodelled = {instance.master for instance in module.instances if instance.master not in directions}
    connected = {instance.master for instance in module.instances if instance.master in unmodelled and instance.connections}
    with open(path, "a") as handle:
        for master in sorted(unmodelled - connected):
            handle.write(f"\nmodule {master};\nendmodule\n")
            directions[master] = {}
    missing = sorted(connected)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    return path, directions


def drivers_of(module, directions):
    drivers = {}

    def add(net, driver):
        if net.startswith("'"):
            return
        if net in drivers:
            raise CheckError(f"net {net} has two drivers: {drivers[net]} and {driver}")
        drivers[net] = driver

    for port in module.ports:
        if module.directions[port] == "input":
            bounds = module.widths.get(port)
            nets = [port] if bounds is None else [f"{port}[{index}]" for index in range(min(bounds), max(bounds) + 1)]
            for net in nets:
                add(net, ("port", net))
    for instance in module.instances:
        pins = directions[instance.master]
        for pin, nets in instance.connections.items():
            if pin not in pins:
                raise CheckError(f"{instance.name} connects {pin}, which {instance.master} does not have")
            if pins[pin] == "output":
                for net in nets:
                    add(net, ("pin", instance, pin))
    for left, right in module.assigns:
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)}")
        for net, source in zip(left, right):
            add(net, ("alias", source))
    return drivers


def single(instance, pin):
    nets = instance.connections.get(pin, [])
    if len(nets) != 1:
        raise CheckError(f"{instance.name} has no single net on {pin}")
    return nets[0]


def trace_chain(chain, drivers):
    # walk back from scan_out through buffers, inverters and scan flops to scan_in
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain {chain} loops at {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise CheckError(f"chain {chain}: net {net} has no driver")
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] == "port":
            if net != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} reaches port {net}, not scan_in[{chain}]")
            break
        _, instance, pin = driver
        match = CELL.fullmatch(instance.master)
        base = match.group(1) if match else instance.master
        if re.match(r"(BUF|HB)", base):
            net = single(instance, "A")
        elif re.match(r"(CK)?INV", base):
            inversions += 1
            net = single(instance, "A")
        elif base.startswith("SDF") and pin in ("Q", "QN"):
            flops.append(instance.name)
            inversions += pin == "QN"
            net = single(instance, "SI")
        else:
            raise CheckError(f"chain {chain} reaches {instance.name} ({instance.master}) pin {pin}, "
                             f"neither a buffer, an inverter nor a scan flop")
    if not flops:
        raise CheckError(f"chain {chain} holds no scan flop")
    return list(reversed(flops)), inversions % 2


def testbench(module, top, lengths, inverts, clocks, held, extra):
    chains = len(lengths)
    cycles = max(lengths) + extra
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};",
        "",
    ]
    connections = []
    for port in module.ports:
        bounds = module.widths.get(port)
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        if module.directions[port] == "output":
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port in held:
            lines.append(f"  logic {width}{port} = '{held[port]};")
        else:
            lines.append(f"  logic {width}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines += ["", "  logic sent [CHAINS][1:CYCLES];", "  logic [15:0] pattern [CHAINS];", "  int checked [CHAINS];",
              "  int errors [CHAINS];", "  int failed;", ""]
    for clock in clocks:
        if clock in module.directions:
            lines.append(f"  always #5 {clock} = ~{clock};")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  task automatic compare(input int cycle);",
        "    logic expected;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (cycle >= LENGTH[chain]) begin",
        "        expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTS[chain];",
        "        checked[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          errors[chain]++;",
        "          if (errors[chain] <= 3) begin",
        "            $display(\"SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 16'hace1 ^ 16'(chain * 16'h1357);",
        "      checked[chain] = 0;",
        "      errors[chain] = 0;",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      if (cycle > 1) begin",
        "        compare(cycle - 1);",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        sent[chain][cycle] = pattern[chain][0];",
        "        scan_in[chain] = pattern[chain][0];",
        "        pattern[chain] = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5], pattern[chain][15:1]};",
        "      end",
        "    end",
        f"    @(negedge {clocks[0]});",
        "    compare(CYCLES);",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN CHAIN %0d length %0d inverts %0d checked %0d errors %0d\", chain, LENGTH[chain], INVERTS[chain], checked[chain], errors[chain]);",
        "      if (errors[chain] != 0 || checked[chain] == 0) begin",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed == 0) begin",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $display(\"SCAN FAIL %0d chains\", failed);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(args, report):
    os.makedirs(args.work, exist_ok=True)
    try:
        module = parse(args.netlist, args.top)
    except (OSError, ValueError) as error:
        raise CheckError(f"{args.netlist}: {error}")
    except NetlistError as error:
        raise CheckError(f"{args.netlist}: {error}")
    for port in ("scan_in", "scan_out"):
        bounds = module.widths.get(port)
        if bounds is None or abs(bounds[0] - bounds[1]) + 1 != args.chains:
            raise CheckError(f"{args.top} has no {args.chains}-bit {port}")

    cells, directions = cell_models(module, args.cells, args.macro_model, args.work)
    drivers = drivers_of(module, directions)
    lengths = []
    inverts = []
    in_chains = set()
    report.append(f"netlist {args.netlist}, top {args.top}")
    report.append(f"{'chain':5} {'flops':>6} {'inverts':>7}  first / last")
    for chain in range(args.chains):
        flops, invert = trace_chain(chain, drivers)
        repeated = in_chains.intersection(flops)
        if repeated:
            raise CheckError(f"chain {chain} shares {sorted(repeated)[0]} with another chain")
        in_chains.update(flops)
        lengths.append(len(flops))
        inverts.append(invert)
        report.append(f"{chain:5d} {len(flops):6d} {invert:7d}  {flops[0]} / {flops[-1]}")
    scan_flops = [instance.name for instance in module.instances if instance.master.startswith("SDF")]
    outside = sorted(set(scan_flops) - in_chains)
    report.append(f"{len(in_chains)} of {len(scan_flops)} scan flops in chains; outside: {', '.join(outside[:20]) or 'none'}"
                  + (f" and {len(outside) - 20} more" if len(outside) > 20 else ""))

    held = dict(item.split("=") for item in args.held)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(module, args.top, lengths, inverts, args.clocks, held, args.extra))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([cells] + [os.path.abspath(model) for model in args.macro_model]
                               + [os.path.abspath(args.netlist), bench]) + "\n")

    command = shlex.split(args.simulate) + [file_list, "scan_shift_tb"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    output = result.stdout.splitlines()
    report.append("")
    report.append(f"shift simulation ({' '.join(command)}), exit {result.returncode}:")
    report += [line for line in output if line.startswith("SCAN")]
    results = {}
    for line in output:
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) inverts (\d) checked (\d+) errors (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if result.returncode != 0 and not results:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"the simulation failed with exit {result.returncode}: {' | '.join(tail)}")
    if sorted(results) != list(range(args.chains)):
        raise CheckError(f"the simulation reported chains {sorted(results)}, not all {args.chains}")
    failures = [f"chain {chain} ({length} flops): {errors} of {checked} bits wrong"
                for chain, (length, _, checked, errors) in sorted(results.items()) if errors or not checked]
    if not failures and (result.returncode != 0 or "SCAN PASS" not in output):
        raise CheckError(f"the simulation exited {result.returncode} without SCAN PASS")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="colusa_rc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--held", nargs="*", default=["scan_en=1", "scan_mode=1", "rst_n=1", "presetn=1"])
    parser.add_argument("--extra", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    report = []
    try:
        failures = run(args, report)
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
        print(f"scan shift check could not run: {reason}")
        return 1
    if failures:
        print(f"scan shift check failed: {'; '.join(failures)}")
        return 1
    print(f"scan shift check passed: {args.chains} chains flushed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
