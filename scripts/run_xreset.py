#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH_FILES = ["models/fakeram7_128x64.sv", "tb/cells/ICGx2_ASAP7_75t_R.sv", "tb/colusa_rc_xreset_tb.sv"]
BENCH_TOP = "colusa_rc_xreset_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's rtl/ files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design_files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"four-state reset check could not run: no file list in {args.design} ({error})")
        return 1
    files = [os.path.join(args.rtl_root, path) for path in design_files] + BENCH_FILES
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"four-state reset check could not run: missing {', '.join(missing)}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(args.simulate) + [file_list, BENCH_TOP]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"four-state reset check could not run: the simulation ran past {args.timeout} s")
        return 1
    except OSError as error:
        print(f"four-state reset check could not run: the simulator did not start ({error})")
        return 1
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("XRESET FAIL")]
    if failures:
        print(f"four-state reset check failed: {failures[0]} ({len(failures)} failing checks, see {log})")
        return 1
    if result.returncode != 0 or "XRESET PASS" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        print(f"four-state reset check could not run: exit {result.returncode} without XRESET PASS: {' | '.join(tail)}")
        return 1
    print(f"four-state reset check passed ({len(design_files)} RTL files, log {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
