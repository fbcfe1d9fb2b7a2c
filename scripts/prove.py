#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CELL_MODELS = ["tb/cells/ICGx2_ASAP7_75t_R.sv"]

# the unit with its property as outputs and registers from 0. With clk2fflogic every clock edge is a step
# of its own; with the clock gates turned into load enables (scripts/clock_gates.py) every cycle is one
READ_SCRIPT = """read_slang {files} --top {top} {parameters}
hierarchy -top {top}
proc
flatten
memory -nomap
opt_clean
memory_map
opt
"""

FFLOGIC_SCRIPT = """clk2fflogic
"""

WRITE_SCRIPT = """opt
setundef -undriven -{undefined}
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit {aiger}
"""

# every output held at 0 from the start of zeros. dprove tries simulation and bounded search first, then
# register correspondence, induction, interpolation and property-directed reachability; reach computes
# the reachable states exactly with BDDs, which served a shift-register pipeline where the others stalled
ENGINES = {
    "dprove": "read_aiger {aiger}; strash; print_stats; dprove -v",
    "reach": "read_aiger {aiger}; strash; scleanup; print_stats; reach -v -B 200000000",
    "pdr": "read_aiger {aiger}; strash; scleanup; print_stats; pdr -v",
}


def fail(message):
    print(f"proof could not run: {message}")
    return 1


SETTING = re.compile(r"localparam int SAMPLES_PER_CYCLE = \d+;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", help="a mutant, as a patch that also renames its module, or a patch of the proof")
    parser.add_argument("--proof", required=True, help="the miter or the unit with its property, as outputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--samples", type=int, help="SAMPLES_PER_CYCLE of a copy of the design's files")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="dprove")
    parser.add_argument("--undefined", choices=["anyseq", "zero"], default="anyseq",
                        help="undefined values free in every step, or 0 (the same in both copies of a miter)")
    parser.add_argument("--clocks", choices=["fflogic", "enables"], default="fflogic",
                        help="clock edges as steps of their own, or the clock gates turned into load enables")
    parser.add_argument("--replace", action="store_true",
                        help="a patch of the design takes the place of the file that it patches")
    parser.add_argument("--files", nargs="+", required=True, help="the design's files that the unit needs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            return fail(f"no {tool} on PATH")

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # a copy of the design's files at another setting of S, so rtl/ itself is never touched
    files = list(args.files)
    if args.samples is not None:
        setting_root = os.path.join(args.work, "setting")
        files = []
        for path in args.files:
            target = os.path.join(setting_root, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            files.append(target)
        package = os.path.join(setting_root, "rtl/rc_pkg.sv")
        if not os.path.isfile(package):
            return fail("--samples needs rtl/rc_pkg.sv among the files")
        text, count = SETTING.subn(f"localparam int SAMPLES_PER_CYCLE = {args.samples};", open(package).read())
        if count != 1:
            return fail(f"no SAMPLES_PER_CYCLE setting in {package}")
        open(package, "w").write(text)

    if args.patch:
        mutant_root = os.path.join(args.work, "mutant")
        with open(args.patch) as patch_text:
            patched = re.findall(r"^\+\+\+ b/(\S+)", patch_text.read(), re.M)
        if not patched:
            return fail(f"{args.patch} changes no file")
        # a file of the design at another setting of S is patched from its copy
        sources = {}
        for path in files:
            for name in patched:
                if os.path.normpath(path).endswith(os.path.normpath(name)):
                    sources[name] = path
        for path in patched:
            os.makedirs(os.path.dirname(os.path.join(mutant_root, path)), exist_ok=True)
            shutil.copyfile(sources.get(path, path), os.path.join(mutant_root, path))
        with open(args.patch) as patch_text:
            result = subprocess.run(["patch", "-s", "-d", mutant_root, "-p1", "--fuzz=0"], stdin=patch_text,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            return fail(f"{args.patch} does not apply: {result.stdout}{result.stderr}")
        # a patch of the proof itself takes its place, and a patch of the design stands beside it (a mutant
        # that renames its module) or, with --replace, in place of the file that it patches
        proof = args.proof
        for path in patched:
            if path == args.proof:
                proof = os.path.join(mutant_root, path)
            elif args.replace:
                if path not in sources:
                    return fail(f"{args.patch} patches {path}, which is not among the files")
                files[files.index(sources[path])] = os.path.join(mutant_root, path)
            else:
                files.append(os.path.join(mutant_root, path))
    else:
        proof = args.proof

    files += CELL_MODELS + [proof]
    for path in files:
        if not os.path.isfile(path):
            return fail(f"missing file {path}")

    aiger = os.path.join(args.work, "proof.aig")
    build_log = os.path.join(args.work, "build.log")
    parameters = " ".join(f"-G {parameter}" for parameter in args.parameter)
    read = READ_SCRIPT.format(files=" ".join(files), top=args.top, parameters=parameters)
    write = WRITE_SCRIPT.format(undefined=args.undefined, aiger=aiger)
    if args.clocks == "fflogic":
        with open(os.path.join(args.work, "build.ys"), "w") as script:
            script.write(read + FFLOGIC_SCRIPT + write)
        command = ["yosys", "-q", "-l", build_log, "-s", os.path.join(args.work, "build.ys")]
        environment = None
    else:
        for stage, text in (("read", read), ("write", write)):
            with open(os.path.join(args.work, f"{stage}.ys"), "w") as script:
                script.write(text)
        command = ["yosys", "-q", "-l", build_log, "-y", os.path.join(os.path.dirname(__file__), "clock_gates.py")]
        environment = dict(os.environ, PROOF_READ=os.path.join(args.work, "read.ys"),
                           PROOF_WRITE=os.path.join(args.work, "write.ys"))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    built = result.stdout
    if result.returncode != 0 or not os.path.isfile(aiger):
        return fail(f"the proof did not build (see {build_log}): {result.stderr.strip()[-400:]}")

    prove_log = os.path.join(args.work, "prove.log")
    start = time.time()
    try:
        result = subprocess.run(["yosys-abc", "-c", ENGINES[args.engine].format(aiger=aiger)], capture_output=True,
                                text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + f"\nno answer within {args.timeout} s\n"
    seconds = time.time() - start
    with open(prove_log, "w") as log:
        log.write(text)

    # the answer is the last line that gives one; any other end is undecided
    plain = re.sub(r"\x1b\[[0-9;]*m", "", text)
    summary = [line.strip() for line in plain.splitlines()
               if re.search(r"latches|Latch-corr|K-step|Invariant|Verification of invariant|was asserted in frame"
                            r"|Networks are|Property UNDECIDED|No output failed|i/o =|Reachability analysis|proved unreachable"
                            r"|Property proved",
                            line, re.I)]
    summary = [line.strip() for line in built.splitlines() if line.startswith("clock gates to enables")] + summary
    proved = re.search(r"^(Networks are equivalent\.|The miter is proved unreachable|Property proved\.)", text,
                       re.M) is not None
    found = re.search(r"^(Networks are not equivalent\.|Output \d+ of miter .* was asserted in frame)", text,
                      re.M) is not None
    mutant = args.patch is not None and proof == args.proof and not args.replace
    what = "the mutant" if mutant else "the property"
    if proved and not found:
        verdict = "PROVED: the mutant is equivalent to the design" if mutant else "PROVED: the property holds"
    elif found:
        verdict = "FAILED: the mutant differs from the design" if mutant else "FAILED: the property fails"
    else:
        verdict = f"FAILED: the proof of {what} ended without an answer"

    with open(args.report, "w") as report:
        setting = f", S = {args.samples}" if args.samples else ""
        report.write(f"{args.patch or args.proof}, top {args.top} {' '.join(args.parameter)}{setting}, "
                     f"{args.engine}, {seconds:.1f} s\n")
        report.write("\n".join(summary) + "\n")
        report.write(verdict + "\n")
    with open(args.report) as report:
        print(report.read(), end="")
    return 0 if verdict.startswith("PROVED") else 1


if __name__ == "__main__":
    sys.exit(main())
