#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py  Worst path of a sign-off timing report, in brief
# ============================================================================
"""Usage: path_excerpt.py REPORT [LARGEST]

REPORT is a setup.rpt or hold.rpt that sign-off wrote (report_checks format,
times in ns). Prints the path of least slack: its start, end, path group,
slack, the launch and capture clock arrivals, and the LARGEST (default 3)
delays of its data part, all in ps. Exits with 1 on a report that holds no
complete path.
"""

import re
import sys

ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v])\s+(.*\S)\s*$")
NOTE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(\S.*\S)\s*$")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        lines = ("Startpoint: " + block).splitlines()
        head = " ".join(lines[:6])
        start = re.search(r"Startpoint: (\S+)", head)
        end = re.search(r"Endpoint: (\S+)", head)
        group = re.search(r"Path Group: (.+?) Path Type", head)
        slack = [l for l in lines if l.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
        if not (start and end and group and slack):
            continue
        yield {
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack[0].split()[0]),
            "lines": lines,
        }


def split(path):
    """Rows of the arrival part (clock, then data) and of the required part."""
    arrival, required, part = [], [], "arrival"
    for line in path["lines"]:
        if "data arrival time" in line:
            part = "required"
            continue
        if "data required time" in line:
            break
        row = ROW.match(line)
        note = NOTE.match(line)
        if row:
            numbers = row.group(1).split()
            entry = (float(numbers[-2]), float(numbers[-1]), row.group(3))
        elif note:
            numbers = note.group(1).split()
            entry = (float(numbers[-2]), float(numbers[-1]), note.group(2))
        else:
            continue
        (arrival if part == "arrival" else required).append(entry)
    return arrival, required


def excerpt(path, largest):
    arrival, required = split(path)
    if not arrival or not required:
        raise ValueError("path from %s has no arrival or required part" % path["start"])

    # The data part begins after the launch register's clock pin, or at the
    # input's external delay
    begin = None
    for index, (delay, time, text) in enumerate(arrival):
        if text.startswith(path["start"] + "/") or text.startswith("input external delay"):
            begin = index
            break
    if begin is None:
        raise ValueError("no launch point found for %s" % path["start"])
    launch = arrival[begin][1]
    data = arrival[begin + 1:]
    capture = [time for delay, time, text in required if text.startswith(path["end"] + "/")]

    out = ["%s to %s (group %s): slack %+.1f ps" % (path["start"], path["end"], path["group"], path["slack"] * 1e3)]
    clock = "launch %.1f ps at the start" % (launch * 1e3)
    if capture:
        clock += ", capture clock %.1f ps at the end" % (capture[0] * 1e3)
    elif path["group"] == "path delay":
        clock += ", no capture clock (maximum delay)"
    else:
        clock += ", output port"
    out.append("  %s, data arrival %.1f ps" % (clock, data[-1][1] * 1e3 if data else launch * 1e3))
    top = sorted(data, key=lambda entry: -entry[0])[:largest]
    out.append("  largest delays:")
    out += ["    %7.1f ps  %s" % (delay * 1e3, text) for delay, time, text in top]
    return "\n".join(out)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    largest = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    with open(sys.argv[1]) as report:
        found = list(paths(report.read()))
    if not found:
        print("path_excerpt: no complete path in %s" % sys.argv[1], file=sys.stderr)
        sys.exit(1)
    print(excerpt(min(found, key=lambda path: path["slack"]), largest))


if __name__ == "__main__":
    main()
