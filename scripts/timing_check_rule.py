#!/usr/bin/env python3
"""Judge the timing checks of one SDF run against the reset-release classes.

A check is allowed only when it is one of these:
  setup or hold on the data pin of a crossing first stage that the constraints' synchronizer
  lists name and that passes the structural test of class (a);
  setup or hold on the data pin of a class (a) register, or its recovery or removal at a
  release of its own reset pin;
  recovery or removal on a class (b) or (c) register at a release of its own reset pin, with
  its data input at its reset value at the clock edge that the check names.
Every other check fails the run. The check's pin is found by its limit in the run's SDF, and the
data value and release times come from the release monitor's lines in the run's log.

Exit status: 0 when every check is allowed, 1 when one is not, 2 when an input is missing or
cannot be read.
"""
import argparse
import fnmatch
import json
import math
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
SDF_CHECKS = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL"}
# Every bench holds scan_en at 0, so the scan enable pins have no event after time zero and
# cannot be the data event of a check.
HELD_PINS = {"SCE"}
CLASS_ROWS = [
    ("crossing", "crossing first stage, setup or hold on its data pin"),
    ("a-data", "class (a), setup or hold on its data pin"),
    ("a-release", "class (a), recovery or removal at its release"),
    ("b-release", "class (b), recovery or removal, data at its reset value"),
    ("c-release", "class (c), recovery or removal, data at its reset value"),
    ("refused", "not allowed"),
]


FEMTOSECONDS = {"ps": 1000, "fs": 1}


def femtoseconds(picoseconds):
    whole, fraction = picoseconds.split(".")
    return int(whole) * 1000 + int(fraction)


def fail(message):
    print("timing-check rule: cannot judge: " + message)
    sys.exit(2)


def read_checks(path, scope, unit):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != HEADER:
        fail(path + ": no header " + " ".join(HEADER))
    rows = []
    prefix = scope + "."
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[1].startswith(prefix):
            fail("%s:%d: unparsed line: %s" % (path, number, line))
        try:
            row = dict(zip(HEADER, fields))
            for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[key] = int(row[key])
            # times to femtoseconds, to meet the monitor's; the limit stays in the report's unit
            for key in ("t_ref", "t_event"):
                row[key] *= FEMTOSECONDS[unit]
        except ValueError:
            fail("%s:%d: unparsed line: %s" % (path, number, line))
        row["instance"] = fields[1][len(prefix):]
        rows.append(row)
    return rows


def read_monitor(path):
    edges = {}
    releases = {}
    pattern_edge = re.compile(r"^reset_monitor: (\S+) edge (\d+\.\d{3}) ([01xz]) data ([01xz])$")
    pattern_release = re.compile(r"^reset_monitor: (\S+) release (\d+\.\d{3})$")
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if not line.startswith("reset_monitor:"):
            continue
        match = pattern_edge.match(line)
        if match:
            edges.setdefault(match.group(1), {})[femtoseconds(match.group(2))] = (match.group(3), match.group(4))
            continue
        match = pattern_release.match(line)
        if match:
            releases.setdefault(match.group(1), set()).add(femtoseconds(match.group(2)))
            continue
        fail(path + ": unparsed monitor line: " + line)
    return edges, releases


def read_sdf_checks(path, instances, corner_value, unit):
    """timing check entries of the named instances: (kind, pin, limit in ps)"""
    entries = {}
    wanted = set(instances)
    pattern_instance = re.compile(r"\(INSTANCE ([^)]*)\)")
    pattern_check = re.compile(
        r"\((SETUP|HOLD|RECOVERY|REMOVAL) (?:\((?:posedge |negedge )?([^ ()]+)\)|([^ ()]+)) "
        r"(?:\((?:posedge |negedge )?[^ ()]+\)|[^ ()]+) \(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)\)")
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if "(INSTANCE" in line:
                match = pattern_instance.search(line)
                name = match.group(1).replace("\\", "") if match else None
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            match = pattern_check.search(line)
            if match:
                low, typical, high = match.group(4), match.group(5), match.group(6)
                value = low if corner_value == "min" else high
                if value == "":
                    value = typical
                # the simulator rounds limits half up to the report's unit
                limit = math.floor(float(value) * 1e6 / FEMTOSECONDS[unit] + 0.5)
                entries.setdefault(current, []).append((match.group(1), match.group(2) or match.group(3), limit))
    missing = wanted - set(entries)
    if missing:
        fail(path + ": no timing checks for " + ", ".join(sorted(missing)[:5]))
    return entries


def check_pin(row, entries):
    """the pin that the check's limit names, or None when none or more than one does"""
    kind = SDF_CHECKS[row["check"]]
    pins = {pin for sdf_kind, pin, limit in entries.get(row["instance"], [])
            if sdf_kind == kind and limit == row["limit"] and pin not in HELD_PINS}
    return pins.pop() if len(pins) == 1 else None


def judge(row, pin, classes, edges, releases):
    """(class key, note) of one check"""
    name = row["instance"]
    register = classes["registers"].get(name)
    crossing = classes["crossings"].get(name)
    if row["check"] in ("$setup", "$hold"):
        if not (crossing and crossing.get("structural")) and not (register and register["class"] == "a"):
            return "refused", "%s outside a crossing's first stage and class (a)" % row["check"]
        if pin is None:
            return "refused", "pin not identified by its limit"
        if crossing and crossing.get("structural") and pin == "D":
            return "crossing", "data pin of " + crossing.get("list", "?")
        if register and register["class"] == "a" and pin == register["data_pin"]:
            return "a-data", "data pin"
        return "refused", "%s on pin %s" % (row["check"], pin)
    if row["check"] in ("$recovery", "$removal"):
        if register is None:
            return "refused", "not in the reset-release list"
        if pin != register["reset_pin"]:
            return "refused", "reset pin not identified by its limit"
        if row["t_ref"] not in releases.get(name, set()):
            return "refused", "no release of its reset pin at %.3f ps" % (row["t_ref"] / 1000)
        if register["class"] == "a":
            return "a-release", "at a release of its reset pin"
        if register["class"] in ("b", "c"):
            edge = edges.get(name, {}).get(row["t_event"])
            if edge is None:
                return "refused", "no monitored clock edge at %.3f ps" % (row["t_event"] / 1000)
            data = edge[1]
            if data != str(register["reset_value"]):
                return "refused", "data %s at the edge, reset value %d" % (data, register["reset_value"])
            return register["class"] + "-release", "data %s at the edge" % data
        return "refused", "class " + register["class"]
    return "refused", row["check"] + " is never allowed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sdf-value", choices=["min", "max"], required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--time-unit", choices=sorted(FEMTOSECONDS), default="ps",
                        help="unit of the checks' times and limits, the bench's time precision")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", help="one line of counts: total, crossing, class (a), (b), (c), refused")
    parser.add_argument("--without", action="append", default=[],
                        help="leave registers and crossings matching this pattern out of the class list")
    arguments = parser.parse_args()

    try:
        classes = json.load(open(arguments.classes))
    except (OSError, ValueError) as error:
        fail(str(error))
    if not classes.get("registers") or "crossings" not in classes:
        fail(arguments.classes + ": no registers or crossings")
    for pattern in arguments.without:
        for table in ("registers", "crossings"):
            classes[table] = {name: value for name, value in classes[table].items()
                              if not fnmatch.fnmatchcase(name, pattern)}

    rows = read_checks(arguments.checks, arguments.scope, arguments.time_unit)
    edges, releases = read_monitor(arguments.log)
    if not releases:
        fail(arguments.log + ": no release monitor lines")
    # pins are looked up only where the verdict depends on them
    judged = set(classes["registers"]) | {name for name, crossing in classes["crossings"].items()
                                          if crossing.get("structural")}
    entries = read_sdf_checks(arguments.sdf, {row["instance"] for row in rows if row["check"] in SDF_CHECKS
                                              and row["instance"] in judged}, arguments.sdf_value, arguments.time_unit)

    counts = {key: 0 for key, _ in CLASS_ROWS}
    allowed_releases = []
    refused = []
    for row in rows:
        pin = check_pin(row, entries) if row["check"] in SDF_CHECKS and row["instance"] in entries else None
        key, note = judge(row, pin, classes, edges, releases)
        counts[key] += 1
        register = classes["registers"].get(row["instance"], {})
        if key.endswith("-release"):
            allowed_releases.append((row, register.get("group", "?"), note))
        elif key == "refused":
            refused.append((row, note))

    verdict = "pass" if not refused else "FAIL"
    out = []
    title = "Timing checks, " + arguments.title
    out += [title, "~" * len(title), ""]
    out.append("%d checks in %s: %d allowed, %d not allowed. Classes from %s%s." % (
        len(rows), arguments.checks, len(rows) - len(refused), len(refused), arguments.classes,
        "".join(", without " + pattern for pattern in arguments.without)))
    out.append("")
    width = max(len(text) for _, text in CLASS_ROWS)
    out += ["=" * width + "  ======", "Class".ljust(width) + "  checks", "=" * width + "  ======"]
    for key, text in CLASS_ROWS:
        out.append(text.ljust(width) + "  %6d" % counts[key])
    out += ["=" * width + "  ======", ""]
    if allowed_releases:
        out += ["Recovery and removal checks allowed (times in ps)::", ""]
        for row, group, note in allowed_releases:
            out.append("    %-9s %-52s release %.3f  edge %.3f  %s  %s" % (
                row["check"], row["instance"], row["t_ref"] / 1000, row["t_event"] / 1000, group, note))
        out.append("")
    if refused:
        out += ["Checks not allowed (times in ps, the first 40)::", ""]
        for row, note in refused[:40]:
            out.append("    %-9s %-52s ref %.3f  event %.3f  limit %d %s  %s" % (
                row["check"], row["instance"], row["t_ref"] / 1000, row["t_event"] / 1000, row["limit"],
                arguments.time_unit, note))
        out.append("")
    out.append("timing-check rule: %s" % verdict)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("%d %d %d %d %d %d\n" % (
                len(rows), counts["crossing"], counts["a-data"] + counts["a-release"],
                counts["b-release"], counts["c-release"], counts["refused"]))
    print("\n".join(out))
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
