#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH_FILES = ["models/fakeram7_128x64.sv", "tb/cells/ICGx2_ASAP7_75t_R.sv", "tb/colusa_rc_xreset_tb.sv"]
BENCH_TOP = "colusa_rc_xreset_tb"
BLACKBOXES = ["ICGx2_ASAP7_75t_R", "fakeram7_128x64"]

# both resets from power-up and released together, and both falling together a few cycles after
# power-up at their minimum lengths
SEQUENCES = ["held", "together"]

# An if on an unknown condition takes its else branch in RTL simulation, so an unknown request can
# leave a register known. The design is therefore also run as elaborated with tests that pass an
# unknown on as gates do, as in the netlist.
def elaborate(args, top, rtl_files, defines, folder):
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, f"{top}.sv")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([f"-D{name}={value}" for name, value in defines.items()]
                               + [os.path.abspath(path) for path in rtl_files + BENCH_FILES[:2]]) + "\n")
    log = os.path.join(folder, "elaborate.log")
    command = shlex.split(args.elaborate) + [top, output, file_list] + BLACKBOXES
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"the elaboration ran past {args.timeout} s"
    except OSError as error:
        return None, f"the elaboration did not start ({error})"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(output):
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        return None, f"the elaboration failed (exit {result.returncode}, see {log}): {' | '.join(tail)}"
    return output, None


def simulate(args, design_files, defines, sequence, folder):
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    words = [f"+define+{name}={value}" for name, value in defines.items()] + [f"+sequence={sequence}"]
    with open(file_list, "w") as handle:
        handle.write("\n".join(words + [os.path.abspath(path) for path in design_files + BENCH_FILES]) + "\n")
    command = shlex.split(args.simulate) + [file_list, BENCH_TOP]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"ran past {args.timeout} s", None
    except OSError as error:
        return None, f"the simulator did not start ({error})", None
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("XRESET FAIL")]
    if failures:
        return False, f"{failures[0]} ({len(failures)} failing checks, see {log})", log
    if result.returncode != 0 or "XRESET PASS" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        return None, f"exit {result.returncode} without XRESET PASS: {' | '.join(tail)}", log
    return True, "", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's rtl/ files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--elaborate", required=True, help="command that writes the design elaborated with tests that pass an unknown on")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        rtl_files = [os.path.join(args.rtl_root, path) for path in design["files"]]
        defines = design.get("defines") or {}
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"four-state reset check could not run: no file list in {args.design} ({error})")
        return 1
    missing = [path for path in rtl_files + BENCH_FILES if not os.path.isfile(path)]
    if missing:
        print(f"four-state reset check could not run: missing {', '.join(missing)}")
        return 1

    elaborated, error = elaborate(args, top, rtl_files, defines, os.path.join(args.work, "elaborated"))
    if error:
        print(f"four-state reset check could not run: {error}")
        return 1

    failed = []
    for form, files, form_defines in (("RTL", rtl_files, defines), ("elaborated", [elaborated], {})):
        for sequence in SEQUENCES:
            folder = os.path.join(args.work, "rtl" if form == "RTL" else "elaborated", sequence)
            passed, text, log = simulate(args, files, form_defines, sequence, folder)
            if passed is None:
                print(f"four-state reset check could not run: {form}, sequence {sequence}: {text}")
                return 1
            if not passed:
                print(f"four-state reset check failed: {form}, sequence {sequence}: {text}")
                failed.append(f"{form} {sequence}")
            else:
                print(f"four-state reset check: {form}, sequence {sequence} passed (log {log})")
    if failed:
        return 1
    print(f"four-state reset check passed: sequences {' and '.join(SEQUENCES)} on the RTL and as elaborated,"
          f" {len(rtl_files)} RTL files{''.join(f', {name}={value}' for name, value in defines.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
