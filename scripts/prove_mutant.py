#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CELL_MODELS = ["tb/cells/ICGx2_ASAP7_75t_R.sv"]

# both copies in one module, every clock edge a step of its own, registers from 0 and the miter's output
# as the one property
BUILD_SCRIPT = """read_slang {files} --top {top}
hierarchy -top {top}
proc
flatten
memory -nomap
opt_clean
memory_map
opt
clk2fflogic
opt
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit {aiger}
"""

# sequential equivalence of the miter's output to 0: simulation and bounded search first, then register
# correspondence, induction, interpolation and property-directed reachability
PROVE_SCRIPT = "read_aiger {aiger}; strash; print_stats; dprove -v"


def fail(message):
    print(f"mutant proof could not run: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the mutant, a patch that also renames its module")
    parser.add_argument("--miter", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the design's files that the unit needs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            return fail(f"no {tool} on PATH")

    shutil.rmtree(args.work, ignore_errors=True)
    mutant_root = os.path.join(args.work, "mutant")
    os.makedirs(mutant_root)
    with open(args.patch) as patch_text:
        patched = re.findall(r"^\+\+\+ b/(\S+)", patch_text.read(), re.M)
    if not patched:
        return fail(f"{args.patch} changes no file")
    for path in patched:
        os.makedirs(os.path.dirname(os.path.join(mutant_root, path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(mutant_root, path))
    with open(args.patch) as patch_text:
        result = subprocess.run(["patch", "-s", "-d", mutant_root, "-p1", "--fuzz=0"], stdin=patch_text,
                                capture_output=True, text=True)
    if result.returncode != 0:
        return fail(f"{args.patch} does not apply: {result.stdout}{result.stderr}")

    files = args.files + [os.path.join(mutant_root, path) for path in patched] + CELL_MODELS + [args.miter]
    for path in files:
        if not os.path.isfile(path):
            return fail(f"missing file {path}")

    aiger = os.path.join(args.work, "miter.aig")
    build_log = os.path.join(args.work, "build.log")
    with open(os.path.join(args.work, "build.ys"), "w") as script:
        script.write(BUILD_SCRIPT.format(files=" ".join(files), top=args.top, aiger=aiger))
    result = subprocess.run(["yosys", "-q", "-l", build_log, "-s", os.path.join(args.work, "build.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(aiger):
        return fail(f"the miter did not build (see {build_log}): {result.stderr.strip()[-400:]}")

    prove_log = os.path.join(args.work, "prove.log")
    start = time.time()
    try:
        result = subprocess.run(["yosys-abc", "-c", PROVE_SCRIPT.format(aiger=aiger)], capture_output=True,
                                text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + f"\nno answer within {args.timeout} s\n"
    seconds = time.time() - start
    with open(prove_log, "w") as log:
        log.write(text)

    # the answer is the last line that gives one; any other end is undecided
    summary = [line.strip() for line in text.splitlines()
               if re.search(r"latches|Latch-corr|K-step|Invariant|Verification of invariant|was asserted in frame"
                            r"|Networks are|Property UNDECIDED|No output failed", line, re.I)]
    equivalent = re.search(r"^Networks are equivalent\.", text, re.M) is not None
    different = re.search(r"^Networks are not equivalent\.", text, re.M) is not None
    if equivalent and not different:
        verdict = "PROVED: the mutant is equivalent to the design"
    elif different:
        verdict = "FAILED: the mutant differs from the design"
    else:
        verdict = "FAILED: the proof ended without an answer"

    with open(args.report, "w") as report:
        report.write(f"mutant {args.patch}, miter {args.top}, {seconds:.1f} s\n")
        report.write("\n".join(summary) + "\n")
        report.write(verdict + "\n")
    with open(args.report) as report:
        print(report.read(), end="")
    return 0 if verdict.startswith("PROVED") else 1


if __name__ == "__main__":
    sys.exit(main())
