#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import namedtuple

SETUP_MODES = ("full", "fallback")
HOLD_MODES = ("full", "fallback", "shift")
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CORNER_ORDER = ("ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80")
ITEM = re.compile(r"^(-?[0-9.]+) ns \(.*\), (\S+) to (\S+)$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
BUFFER_NAME = re.compile(r"^(rebuffer|load_slew|hold)[0-9]")
BUFFER_MASTER = re.compile(r"__(clk)?(buf|dly)")
CELL_LIBRARY = "sky130_fd_sc_hd__"
SLACK_TOLERANCE = 0.001

Row = namedtuple("Row", "delay time text pin master")
Path = namedtuple("Path", "start end slack check port launch capture input_delay data stages margins")


class SummaryError(Exception):
    pass


def parse_row(line):
    tokens = line.split()
    count = next((i for i, token in enumerate(tokens) if not NUMBER.match(token)), len(tokens))
    if count == 0:
        return None
    numbers = [float(token) for token in tokens[:count]]
    rest = tokens[count + 1:] if tokens[count:count + 1] in (["^"], ["v"]) else tokens[count:]
    pin, master = (rest[0], rest[1].strip("()")) if len(rest) == 2 and rest[1].startswith("(") else (None, None)
    return Row(numbers[-2] if count > 1 else None, numbers[-1], " ".join(rest), pin, master)


def parse_path(block):
    port = "(input port" in block.split("\n", 1)[0]
    start = block.split()[1]
    rows = [row for row in map(parse_row, block.splitlines()) if row]
    texts = [row.text for row in rows]
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time")
    arrival = rows[:arrival_end]
    required = rows[arrival_end + 1:required_end]
    slack = next(row.time for row in rows[required_end:] if row.text.startswith("slack"))

    # data begins after the input delay of a port, or after the clock pin of a register or macro
    if port:
        first = texts.index("input external delay") + 1
        launch = arrival[first - 2].time
        input_delay = arrival[first - 1].delay
    else:
        first = next(i for i, row in enumerate(arrival) if row.pin and row.pin.startswith(start + "/")) + 1
        launch = arrival[first - 1].time
        input_delay = 0.0
    data = arrival[-1].time - arrival[first - 1].time
    stages = [row for row in arrival[first:-1] if row.master not in (None, "in")]

    margin_start = next(i for i, row in enumerate(required) if not row.pin and i > 0 and
                        not row.text.startswith("clock source") and not row.text.startswith("clock network"))
    margins = required[margin_start:]
    library = [row.text.split()[1] for row in margins if row.text.startswith("library ")]
    check = library[0] if library else "output"
    return Path(arrival[first].pin, arrival[-1].pin, slack, check, port,
                launch - arrival[0].time, required[margin_start - 1].time - required[0].time,
                input_delay, data, stages, margins)


def find_path(filename, check, start, end, slack):
    with open(filename) as f:
        blocks = re.split(r"^(?=Startpoint: )", f.read(), flags=re.M)[1:]
    matches = []
    for number, block in enumerate(blocks):
        try:
            path = parse_path(block)
        except (ValueError, IndexError, StopIteration):
            raise SummaryError("%s: cannot parse path %d (%s)" % (filename, number + 1, block.split()[1]))
        if (path.check, path.start, path.end) == (check, start, end):
            matches.append(path)
    if not matches:
        raise SummaryError("%s has no %s path from %s to %s" % (filename, check, start, end))

    # the slack item keeps five digits and the report four decimals
    best = min(matches, key=lambda path: abs(path.slack - slack))
    if abs(best.slack - slack) > SLACK_TOLERANCE:
        raise SummaryError("%s: %s path from %s to %s has slack %.4f ns, sign-off gives %.4f ns" %
                           (filename, check, start, end, best.slack, slack))
    return best


def buffers(path):
    found = [row for row in path.stages if BUFFER_NAME.match(row.pin) or BUFFER_MASTER.search(row.master)]
    return len(found), sum(row.delay for row in found) / path.data if path.data > 0 else 0.0


def margin(path, text):
    return sum(row.delay for row in path.margins if row.text == text)


def judge(path):
    buffer_count, share = buffers(path)
    count = "%d cell%s" % (len(path.stages), "" if len(path.stages) == 1 else "s")

    # skew net of reconvergence pessimism, since the latency gap on a shared branch is derate only
    skew = path.capture - path.launch + margin(path, "clock reconvergence pessimism")
    adverse = skew if path.check == "hold" else -skew
    if path.port:
        return "input budget, %.3f ns input delay" % path.input_delay
    if path.stages and "sram" in path.stages[0].master:
        return "SRAM read"
    if "sram" in path.end and path.check == "hold":
        return "SRAM input hold"
    if adverse > 0.5 * path.data:
        return "clock skew, capture %+.3f ns from launch" % skew
    if share > 0.5 and path.check == "hold":
        return "hold buffers, %d of %s" % (buffer_count, count)
    if share > 0.5:
        return "data path through %d buffers" % buffer_count
    return ("logic depth, " if path.check == "setup" else "short path, ") + count


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def summarize(run, title):
    report_file = os.path.join(run, "report.json")
    try:
        with open(report_file) as f:
            report = json.load(f)
    except ValueError as error:
        raise SummaryError("%s: %s" % (report_file, error))
    slack_check = report.get("checks", {}).get("slack")
    if not slack_check or not slack_check.get("items"):
        raise SummaryError("%s has no slack check items" % report_file)
    items = {item["name"]: item["text"] for item in slack_check["items"]}

    # hold corners are the ones the slack check lists, ss and ff at least
    listed = {name.split("/")[-1] for name in items}
    corners = [corner for corner in CORNER_ORDER if corner in listed or corner in HOLD_CORNERS]
    wanted = [("setup", mode, SETUP_CORNER) for mode in SETUP_MODES]
    wanted += [("hold", mode, corner) for mode in HOLD_MODES for corner in corners]

    paths = []
    for check, mode, corner in wanted:
        name = "%s/%s/%s" % (check, mode, corner)
        if name not in items:
            raise SummaryError("%s has no slack item %s" % (report_file, name))
        match = ITEM.match(items[name])
        if not match:
            raise SummaryError("slack item %s: cannot parse '%s'" % (name, items[name]))
        filename = os.path.join(run, "timing", mode, corner, check + ".rpt")
        paths.append((check, mode, corner, find_path(filename, check, match.group(2), match.group(3),
                                                      float(match.group(1)))))

    rows, notes = [], []
    for check, mode, corner, path in paths:
        estimate = "*" if "sram" in path.end or any("sram" in row.master for row in path.stages) else ""
        rows.append((check, mode, corner, "%.4f%s" % (path.slack, estimate), "%.3f" % path.launch,
                     "%.3f" % path.capture, "%.3f (%d)" % (path.data, len(path.stages)),
                     "%.0f%%" % (100 * buffers(path)[1]), "%.3f" % margin(path, "clock uncertainty"),
                     "%.3f" % margin(path, "clock reconvergence pessimism"), judge(path)))
        parts = ["``%s`` to ``%s``" % (path.start, path.end)]
        if path.stages:
            largest = max(path.stages, key=lambda row: row.delay)
            parts.append("largest stage ``%s`` (%s) %.3f ns" % (largest.pin, largest.master.replace(CELL_LIBRARY, ""),
                                                                largest.delay))
        parts += ["%s %.3f ns" % (row.text, row.delay) for row in path.margins
                  if row.text not in ("clock uncertainty", "clock reconvergence pessimism")]
        notes.append("- %s %s %s: %s." % (check.capitalize(), mode, corner, ", ".join(parts)))

    lines = [title, "=" * len(title), "", "Times are in ns. Launch and capture are clock insertion delays.", ""]
    lines += table(("Check", "Mode", "Corner", "Slack", "Launch", "Capture", "Data (cells)", "Buffers",
                    "Uncertainty", "CRPR", "Cause"), rows) + [""]
    if any(row[3].endswith("*") for row in rows):
        lines += ["A slack marked * passes through an SRAM. The slack check notes: %s." %
                  "; ".join(slack_check.get("notes", [])), ""]
    return "\n".join(lines + notes)


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst setup and hold paths of a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder holding report.json and timing/")
    parser.add_argument("--title", default="Worst timing paths", help="title of the excerpt")
    args = parser.parse_args()
    try:
        print(summarize(args.run, args.title))
    except (OSError, ValueError, SummaryError) as error:
        print("path_summary: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
