#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH_FILES = ["models/fakeram7_128x64.sv", "tb/cells/ICGx2_ASAP7_75t_R.sv", "tb/rc_model_pkg.sv", "tb/rc_tb_pkg.sv",
               "tb/colusa_rc_tb.sv", "tb/rc_early_win_check.sv", "tb/rc_win_contract_check.sv", "tb/rc_park_check.sv",
               "tb/rc_half_check.sv", "tb/rc_stage_check.sv"]
# each bound check's last line and the mark of its errors
COUNTS = ["early wins: ", "win contract: ", "park: ", "table halves: ", "stage valids: "]
MARKS = ["EARLY WIN", "WIN CONTRACT", "PARK:", "HALF:", "STAGE:"]
BENCH_TOP = "colusa_rc_tb"
SETTING = re.compile(r"localparam int SAMPLES_PER_CYCLE = \d+;")


def fail(message):
    print(f"bound checks could not run: {message}")
    return 1


# copy of the RTL with SAMPLES_PER_CYCLE set, so rtl/ itself is never touched
def rtl_copy(design_files, rtl_root, folder, samples):
    shutil.rmtree(folder, ignore_errors=True)
    paths = []
    for path in design_files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(rtl_root, path), target)
        paths.append(target)
    package = os.path.join(folder, "rtl/rc_pkg.sv")
    text = open(package).read()
    text, count = SETTING.subn(f"localparam int SAMPLES_PER_CYCLE = {samples};", text)
    if count != 1:
        raise ValueError(f"no SAMPLES_PER_CYCLE setting in {package}")
    open(package, "w").write(text)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's rtl/ files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--samples", type=int, action="append", required=True, help="SAMPLES_PER_CYCLE, 4 or 8")
    parser.add_argument("--runs", help="plusargs of the runs, ';' between runs (default: every run of design.json)")
    parser.add_argument("--extra-runs", default="", help="plusargs of runs after those, ';' between runs")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        design_files = design["files"]
        runs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"no file list or runs in {args.design} ({error})")
    if args.runs:
        runs = [run.strip() for run in args.runs.split(";") if run.strip()]
    runs += [run.strip() for run in args.extra_runs.split(";") if run.strip()]
    missing = [path for path in BENCH_FILES + [os.path.join(args.rtl_root, p) for p in design_files] if not os.path.isfile(path)]
    if missing:
        return fail(f"missing {', '.join(missing)}")

    failed = 0
    for samples in args.samples:
        folder = os.path.join(args.work, f"s{samples}")
        try:
            rtl = rtl_copy(design_files, args.rtl_root, folder, samples)
        except (OSError, ValueError) as error:
            return fail(str(error))
        sources = [os.path.abspath(path) for path in BENCH_FILES[:2] + rtl + BENCH_FILES[2:]]
        for number, run in enumerate(runs):
            # the simulator takes plusargs from its file list
            file_list = os.path.join(folder, f"run{number}.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(shlex.split(run) + sources) + "\n")
            command = shlex.split(args.simulate) + [file_list, BENCH_TOP]
            start = time.monotonic()
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                return fail(f"S = {samples}, {run}: the simulation ran past {args.timeout} s")
            except OSError as error:
                return fail(f"the simulator did not start ({error})")
            seconds = time.monotonic() - start
            log = os.path.join(folder, f"run{number}.log")
            with open(log, "w") as handle:
                handle.write(result.stdout + result.stderr)
            lines = result.stdout.splitlines()
            output = (result.stdout + result.stderr).splitlines()
            counts = [[line for line in lines if line.startswith(prefix)] for prefix in COUNTS]
            errors = [[line[line.index(mark):] for line in output if mark in line] for mark in MARKS]
            found = [found for found in errors if found]
            bench = [line[line.index("BENCH ERROR"):] for line in output if "BENCH ERROR" in line]
            if found:
                print(f"bound checks failed: S = {samples}, {run}: {found[0][0].strip()} ({len(found[0])} in all, see {log})")
                failed = 1
            elif bench:
                print(f"bound checks failed: S = {samples}, {run}: {bench[0].strip()} ({len(bench)} in all, see {log})")
                failed = 1
            elif "BENCH PASS" not in lines or result.returncode != 0 or not all(counts):
                tail = output[-2:]
                print(f"bound checks could not run: S = {samples}, {run}: exit {result.returncode} without BENCH PASS"
                      f" and every count: {' | '.join(tail)}")
                failed = 1
            else:
                print(f"S = {samples}, {run}: BENCH PASS, {', '.join(count[-1] for count in counts)}, {seconds:.1f} s")
    if failed:
        return 1
    print(f"bound checks passed: no winner lacked its first word, the lanes kept the win order proof's rules, every"
          f" beat left the park as taken, every build started as its half became free, and every decision stage was valid"
          f" only for a sample that reached it, at S ="
          f" {', '.join(map(str, args.samples))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
