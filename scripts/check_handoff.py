import argparse
import hashlib
import os
import re
import sys

HEAD_BYTES = 1 << 20

GRADE_COMMANDS = ("set_timing_derate", "set_max_transition", "set_routing_layers")
DERATE_FLAGS = {"-early", "-late", "-cell_delay", "-cell_check", "-net_delay"}
PARTIAL_DERATE_FLAGS = {"-rise", "-fall", "-clock", "-data"}
TRANSITION_FLAGS = {"-clock_path", "-data_path", "-rise", "-fall"}
ROUTING_OPTIONS = {"-clock", "-signal"}

# the grade's rules, each with the value that it must have
GRADE_RULES = (
    (("derate", "-late", "-cell_delay"), "late cell derate (aging on cells)", "above 1", lambda value: float(value) > 1),
    (("derate", "-late", "-net_delay"), "late net derate (aging on nets)", "above 1", lambda value: float(value) > 1),
    (("derate", "-early", "-cell_delay"), "early cell derate", "below 1", lambda value: float(value) < 1),
    (("derate", "-early", "-net_delay"), "early net derate", "below 1", lambda value: float(value) < 1),
    (("transition", "design"), "maximum transition on the design", "above 0", lambda value: float(value) > 0),
    (("transition", "clock_path"), "maximum transition on the clock paths", "above 0", lambda value: float(value) > 0),
    (("layers", "-clock"), "clock routing layers", "M5-M6", lambda value: value == "M5-M6"),
)


def head(path):
    with open(path, "rb") as channel:
        return channel.read(HEAD_BYTES)


def text_head(path):
    return head(path).decode("utf-8", "replace")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


# the grade's commands as a script calls them, with its variables and object queries evaluated; the script
# runs in a safe interpreter where only those commands exist, so that any other command stops the reading
def grade_calls(path):
    import tkinter
    interpreter = tkinter.Tcl()
    interpreter.eval("interp create -safe grade")
    calls = []
    interpreter.createcommand("record", lambda *words: calls.append(words) or "")
    for command in GRADE_COMMANDS:
        interpreter.eval(f"interp alias grade {command} {{}} record {command}")
    interpreter.eval("interp alias grade current_design {} list <design>")
    interpreter.eval("interp alias grade all_clocks {} list <clocks>")
    interpreter.eval("interp alias grade get_lib_cells {} list <lib_cells>")
    with open(path) as channel:
        interpreter.call("interp", "eval", "grade", channel.read())
    return calls


# the rules that the calls set, as {key: value}; a call whose options are not read stops the reading
def grade_settings(calls):
    settings = {}
    for command, *words in calls:
        flags = {word for word in words if word.startswith("-") and not number(word)}
        values = [word for word in words if number(word)]
        objects = [word for word in words if word not in flags and not number(word)]
        if command == "set_routing_layers":
            if len(words) % 2 or any(option not in ROUTING_OPTIONS for option in words[::2]):
                raise ValueError(f"{command} {' '.join(words)}")
            settings.update({("layers", option): value for option, value in zip(words[::2], words[1::2])})
            continue

        known = DERATE_FLAGS | PARTIAL_DERATE_FLAGS if command == "set_timing_derate" else TRANSITION_FLAGS
        if len(values) != 1 or flags - known:
            raise ValueError(f"{command} {' '.join(words)}")
        if command == "set_timing_derate" and not objects and not flags & PARTIAL_DERATE_FLAGS:
            corners = flags & {"-early", "-late"} or {"-early", "-late"}
            kinds = flags & {"-cell_delay", "-cell_check", "-net_delay"} or {"-cell_delay", "-cell_check", "-net_delay"}
            settings.update({("derate", corner, kind): values[0] for corner in corners for kind in kinds})
        elif command == "set_max_transition" and not flags and objects == ["<design>"]:
            settings[("transition", "design")] = values[0]
        elif command == "set_max_transition" and flags == {"-clock_path"} and objects == ["<clocks>"]:
            settings[("transition", "clock_path")] = values[0]
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="the extraction rules that the SPEF was written with")
    parser.add_argument("--grade", nargs="+", required=True, help="the grade's scripts, which together hold its rules")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    top = arguments.top

    # each view of the set, with what its head must hold
    views = {
        f"{top}.gds": ("a GDS stream", lambda data: data[:4] == b"\x00\x06\x00\x02"),
        f"{top}.lef": (f"a LEF abstract of {top}", lambda data: re.search(rb"^MACRO %s\s*$" % top.encode(), data, re.M)),
        f"{top}.def": (f"a DEF of {top}", lambda data: re.search(rb"^DESIGN %s ;" % top.encode(), data, re.M)),
        f"{top}.v": (f"a netlist of {top}", lambda data: re.search(rb"^module %s\b" % top.encode(), data, re.M)),
    }
    for name in arguments.grade:
        views[name] = ("a grade script", lambda data: any(command.encode() in data for command in GRADE_COMMANDS))
    for mode in arguments.modes:
        views[f"{top}_{mode}.sdc"] = ("an SDC with clocks", lambda data: b"create_clock" in data)
    for corner in arguments.corners:
        views[f"{top}_{corner}.lib"] = (f"a Liberty library {top}_{corner}",
                                        lambda data, name=f"{top}_{corner}": re.search(rb"^library \(%s\)" % name.encode(), data, re.M))
        views[f"{top}_{corner}.spef"] = (f"a SPEF of {top}", lambda data: re.search(rb'^\*DESIGN "%s"' % top.encode(), data, re.M))

    lines = []
    failures = []
    present = {}
    if not os.path.isdir(arguments.folder):
        failures.append(f"could not run: no folder {arguments.folder}")
    else:
        for name, (kind, test) in views.items():
            path = os.path.join(arguments.folder, name)
            if not os.path.isfile(path):
                failures.append(f"missing: {name}")
            elif os.path.getsize(path) == 0:
                failures.append(f"empty: {name}")
            elif not test(head(path)):
                failures.append(f"{name} is not {kind}")
            else:
                present[name] = path
                lines.append(f"{name:32} {os.path.getsize(path):>12} bytes, {kind}")
        for name in sorted(os.listdir(arguments.folder)):
            if name not in views:
                failures.append(f"not in the set: {name}")

    # every rule of the grade, over all of its scripts in the set
    settings = {}
    sources = {}
    for name in arguments.grade:
        if name not in present:
            continue
        try:
            found = grade_settings(grade_calls(present[name]))
        except ImportError as error:
            failures.append(f"could not run: no Tcl interpreter to read {name}: {error}")
            continue
        except Exception as error:
            failures.append(f"could not run: {name} not read: {error}")
            continue
        settings.update(found)
        sources.update(dict.fromkeys(found, name))
    for key, rule, expected, test in GRADE_RULES:
        if key not in settings:
            failures.append(f"the grade sets no {rule}, which must be {expected}")
            continue
        try:
            held = test(settings[key])
        except ValueError:
            held = False
        if held:
            lines.append(f"grade: {rule} {settings[key]}, in {sources[key]}")
        else:
            failures.append(f"{sources[key]}: {rule} {settings[key]}, which must be {expected}")

    # the corners' timing views must be of distinct conditions
    conditions = {}
    for corner in arguments.corners:
        name = f"{top}_{corner}.lib"
        if name in present:
            text = text_head(present[name])
            found = [re.search(r"^\s*%s : ([-\d.]+);" % key, text, re.M) for key in ("nom_voltage", "nom_temperature")]
            if not all(found):
                failures.append(f"{name} gives no nominal voltage or temperature")
                continue
            conditions[corner] = tuple(float(match.group(1)) for match in found)
            lines.append(f"{name:32} {conditions[corner][0]:g} V, {conditions[corner][1]:g} C")
    if len(set(conditions.values())) != len(conditions):
        failures.append(f"two corners' timing views have the same conditions: {conditions}")

    # one extraction serves every corner only where the rules hold one RC model, and then every corner's
    # SPEF must be that extraction
    try:
        with open(arguments.rules) as channel:
            models = re.findall(r"^DensityModel\s+(\d+)\s*$", channel.read(), re.M)
    except OSError as error:
        failures.append(f"could not run: {arguments.rules}: {error.strerror}")
        models = None
    if models is not None:
        if len(models) != 1:
            failures.append(f"{arguments.rules} holds {len(models)} extraction models, so one SPEF cannot serve every corner")
        else:
            lines.append(f"extraction rules {arguments.rules}: one RC model, for every corner")
    spefs = {corner: present[f"{top}_{corner}.spef"] for corner in arguments.corners if f"{top}_{corner}.spef" in present}
    if len(spefs) == len(arguments.corners):
        digests = {corner: digest(path) for corner, path in spefs.items()}
        if len(set(digests.values())) != 1:
            failures.append("the corners' SPEF files differ, so they are not one RC corner: " + ", ".join(
                f"{corner} {value[:12]}" for corner, value in digests.items()))
        else:
            lines.append(f"SPEF of {', '.join(spefs)}: one extraction, sha256 {next(iter(digests.values()))[:12]}")

    lines += ["FAIL " + failure for failure in failures]
    lines.append("hand-off set check %s: %s" % ("failed" if failures else "passed", arguments.folder))
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
