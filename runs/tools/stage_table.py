#!/usr/bin/env python3
# ============================================================================
# stage_table.py  Wall time, peak memory and database hash of each stage
# ============================================================================
"""Usage: stage_table.py LEVEL_BUILD [REFERENCE_BUILD]

LEVEL_BUILD is one level's flow folder (build/svw or build/svw_strip). For
each stage log of the base and eco variants it prints the wall time and peak
memory that the log's closing line gives, and the first 12 digits of the
SHA-1 of the database that the stage wrote (of a GDS, with the dates of its
library and cells set to zero). A log without that line (the ECO stage's own
scripts) gets its wall time from the log file's birth and last change, and
no memory figure. With REFERENCE_BUILD, each hash is compared with the same
file there. Exits with 1 when a log or database is missing.
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import release_hashes  # noqa: E402

RESULTS = "results/asap7/svw"
LOGS = "logs/asap7/svw"
CLOSING = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+\.\d+)\[h:\]min:sec\..*Peak memory: (\d+)KB")
# Database written by each stage whose log name is not the database's
WRITES = {"6_1_merge": "6_final.gds", "6_report": "6_final.odb", "eco": "6_1_fill.odb"}
# Logs of checks and reports, not of stages
SKIP = re.compile(r"^(check_|targets|port_|feed_|ports_|layout_image|congestion|report_place|cts_try|handoff)")


def digest(path):
    """First 12 digits of the file's SHA-1, as release_hashes.py takes it."""
    return release_hashes.digest(path)[:12]


def stages(build):
    rows = []
    for variant in ("base", "eco"):
        folder = os.path.join(build, LOGS, variant)
        if not os.path.isdir(folder):
            rows.append((variant, "(no logs)", 0, "n/a", None))
            continue
        logs = sorted(name for name in os.listdir(folder) if name.endswith(".log") and not name.endswith(".tmp.log") and not SKIP.match(name))
        for name in sorted(logs, key=lambda name: os.stat(os.path.join(folder, name)).st_mtime):
            stem = name[:-4]
            path = os.path.join(folder, name)
            with open(path, errors="replace") as handle:
                found = CLOSING.findall(handle.read())
            if found:
                hours, minutes, seconds, peak = found[-1]
                wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
                memory = "%.1f" % (int(peak) / 1048576.0)
            else:
                born = int(subprocess.run(["stat", "-c", "%W", path], capture_output=True, text=True).stdout or 0)
                if born <= 0:
                    raise SystemExit("stage_table: %s has no closing line and no birth time" % path)
                wall = os.stat(path).st_mtime - born
                memory = "n/a"
            database = WRITES.get(stem, stem + ".odb")
            if stem.startswith("eco_route_"):
                database = "6_1_fill.odb"
            rows.append((variant, stem, wall, memory, os.path.join(RESULTS, variant, database)))
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    build = sys.argv[1]
    reference = sys.argv[2] if len(sys.argv) == 3 else None
    missing = False
    print("%-5s %-24s %9s %8s  %-12s %s" % ("var", "stage", "wall", "peak GB", "sha1", "against reference" if reference else ""))
    for variant, stem, wall, memory, database in stages(build):
        if database is None:
            print("%-5s %-24s not reached" % (variant, stem))
            missing = True
            continue
        path = os.path.join(build, database)
        if not os.path.isfile(path):
            sha, verdict = "none", ""
            if stem not in ("1_1_yosys_canonicalize", "1_2_yosys"):
                missing = True
                verdict = "missing"
        else:
            sha = digest(path)
            verdict = ""
            if reference:
                other = os.path.join(reference, database)
                verdict = ("same" if digest(other) == sha else "differs") if os.path.isfile(other) else "no reference"
        print("%-5s %-24s %6d:%02d %8s  %-12s %s" % (variant, stem, wall // 60, wall % 60, memory, sha, verdict))
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
