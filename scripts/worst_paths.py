#!/usr/bin/env python3
"""Worst setup and hold path of each mode at the slow and fast corners, from sign-off's timing reports.

Usage: worst_paths.py TIMING_DIR RUN OUT

TIMING_DIR is a sign-off run's timing folder (MODE/CORNER/setup.rpt and hold.rpt). Each report lists
paths one after another, each ending in a "slack (MET)" or "slack (VIOLATED)" line; the path with the
least slack is copied to OUT under a heading, with a table of the worst slacks first. A report that is
missing, holds no path or has a path whose slack cannot be read makes the script fail.
"""
import os
import re
import sys

MODES = ["func", "bist", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(message):
    print(f"worst paths: FAIL {message}")
    sys.exit(1)


def paths(report):
    """Split a report into (slack, lines) paths."""
    found = []
    current = []
    with open(report) as text:
        for line in text:
            if line.startswith("Startpoint:") and current:
                fail(f"{report}: a path without a slack line before '{line.strip()}'")
            if line.strip() or current:
                current.append(line.rstrip("\n"))
            if "slack (" in line:
                match = SLACK.match(line)
                if not match:
                    fail(f"{report}: unread slack line '{line.strip()}'")
                found.append((float(match.group(1)), current))
                current = []
    if any(line.strip() for line in current):
        fail(f"{report}: text after the last slack line")
    if not found:
        fail(f"{report}: no path")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    timing, run, out = sys.argv[1:]
    table = []
    sections = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    fail(f"no report {report}")
                found = paths(report)
                slack, lines = min(found, key=lambda item: item[0])
                start = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Startpoint:")), "?")
                end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), "?")
                group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "?")
                table.append((mode, corner, check, slack, group, len(found)))
                sections.append((f"{mode} {corner} {check}: slack {slack:.4f} ns, group {group}, "
                                  f"{start} -> {end}", lines))
    with open(out, "w") as text:
        text.write(f"Worst setup and hold paths of each mode at the slow and fast corners, run {run}\n")
        text.write("Written by scripts/worst_paths.py from sign-off's timing reports "
                   "(timing/MODE/CORNER/setup.rpt and hold.rpt); each report lists the worst paths of each "
                   "path group, and the one with the least slack is copied here.\n\n")
        text.write(f"{'mode':6} {'corner':16} {'check':5} {'slack ns':>9}  {'group':16} paths read\n")
        for mode, corner, check, slack, group, count in table:
            text.write(f"{mode:6} {corner:16} {check:5} {slack:9.4f}  {group:16} {count}\n")
        for heading, lines in sections:
            text.write("\n" + "=" * len(heading) + "\n" + heading + "\n" + "=" * len(heading) + "\n")
            text.write("\n".join(lines) + "\n")
    worst_setup = min(row[3] for row in table if row[2] == "setup")
    worst_hold = min(row[3] for row in table if row[2] == "hold")
    print(f"worst paths: {len(table)} reports, worst setup {worst_setup:.4f} ns, worst hold {worst_hold:.4f} ns, "
          f"written to {out}")


if __name__ == "__main__":
    main()
