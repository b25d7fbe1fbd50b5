#!/usr/bin/env python3
"""Compare the worst slacks of the hand-off read-back with the sign-off run's.

Each read-back report holds one line 'readback MODE CORNER: setup S ns, hold H ns'. The
sign-off report (report.json) holds setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns.
Every pair must be present and within the tolerance; a missing figure or an unparsed line
fails the comparison.
"""
import argparse
import json
import re
import sys

LINE = re.compile(r"^readback (\w+) (\w+): setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("reports", nargs="+", help="read-back reports")
    args = parser.parse_args()

    with open(args.signoff) as f:
        figures = json.load(f)["figures"]

    failed = []
    rows = []
    for path in args.reports:
        with open(path) as f:
            lines = [line.strip() for line in f if line.strip()]
        match = LINE.match(lines[0]) if len(lines) == 1 else None
        if not match:
            failed.append("%s: not one read-back line" % path)
            continue
        mode, corner = match.group(1), match.group(2)
        for check, value in (("setup", float(match.group(3))), ("hold", float(match.group(4)))):
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in figures:
                failed.append("%s: sign-off has no figure %s" % (path, key))
                continue
            signoff = float(figures[key])
            diff = value - signoff
            ok = abs(diff) <= args.tolerance
            rows.append((mode, corner, check, value, signoff, diff, ok))
            if not ok:
                failed.append("%s %s %s: read-back %.4f ns, sign-off %.4f ns" %
                              (mode, corner, check, value, signoff))

    print("Hand-off read-back against sign-off (worst slack, ns; tolerance %.3f ns)" % args.tolerance)
    print()
    print("%-9s %-13s %-6s %10s %10s %8s  %s" % ("mode", "corner", "check", "read-back",
                                               "sign-off", "diff", "result"))
    for mode, corner, check, value, signoff, diff, ok in rows:
        print("%-9s %-13s %-6s %10.4f %10.4f %8.4f  %s" % (mode, corner, check, value, signoff,
                                                        diff, "match" if ok else "MISMATCH"))
    print()
    for line in failed:
        print("FAIL: " + line)
    print("read-back: %s, %d compared, %d failed" % ("PASS" if not failed else "FAIL", len(rows),
                                                     len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
