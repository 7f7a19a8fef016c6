#!/usr/bin/env python3
# ============================================================================
# model_arcs.py  Clock and port arcs of a hand-off timing model
# ============================================================================
"""Usage: model_arcs.py LIBERTY

LIBERTY is a view that write_timing_model wrote (svw_slow.lib or
svw_fast.lib, times in ps, loads in fF). Prints the clock tree path at clk,
then for each port group the range of its clock-to-output delays at the first
load point of each table, or the largest setup and hold constraints of its
inputs. Exits with 1 when the clock tree path or a group is missing.
"""

import re
import sys

GROUPS = [
    ("q_* inputs", "input", lambda name: name.startswith("q_")),
    ("q_ready", "output", lambda name: name == "q_ready"),
    ("r_* outputs", "output", lambda name: name.startswith("r_")),
    ("m_* inputs", "input", lambda name: name.startswith("m_")),
    ("m_* outputs", "output", lambda name: name.startswith("m_")),
    ("scan_in", "input", lambda name: name.startswith("scan_in")),
    ("scan_out", "output", lambda name: name.startswith("scan_out")),
]


def pins(text):
    """Each pin's name, direction and timing groups, by brace matching."""
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        timings = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            values = {}
            for table in re.finditer(r"(\w+)\([^)]*\)\s*\{[^}]*?values\(\"([^\"]+)\"", timing.group(1)):
                values[table.group(1)] = float(table.group(2).split(",")[0])
            timings.append((kind.group(1) if kind else "combinational", values))
        yield match.group(1), direction.group(1) if direction else "", timings


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as view:
        found = list(pins(view.read()))
    failed = False

    tree = {}
    for name, direction, timings in found:
        if name == "clk":
            for kind, values in timings:
                if kind.endswith("clock_tree_path") and "cell_rise" in values:
                    tree[kind] = values["cell_rise"]
    if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
        print("model_arcs: no clock tree path at clk", file=sys.stderr)
        sys.exit(1)
    print("clk clock tree path, rise: %.1f to %.1f ps" % (tree["min_clock_tree_path"], tree["max_clock_tree_path"]))

    for label, direction, member in GROUPS:
        arcs = {"out": [], "setup": [], "hold": []}
        for name, pin_direction, timings in found:
            if pin_direction != direction or not member(name):
                continue
            for kind, values in timings:
                if kind == "rising_edge":
                    arcs["out"] += [values[key] for key in ("cell_rise", "cell_fall") if key in values]
                elif kind == "setup_rising":
                    arcs["setup"] += [values[key] for key in ("rise_constraint", "fall_constraint") if key in values]
                elif kind == "hold_rising":
                    arcs["hold"] += [values[key] for key in ("rise_constraint", "fall_constraint") if key in values]
        if direction == "output" and arcs["out"]:
            print("%s: clk to output %.1f to %.1f ps" % (label, min(arcs["out"]), max(arcs["out"])))
        elif direction == "input" and arcs["setup"] and arcs["hold"]:
            print("%s: setup at most %.1f ps, hold at most %.1f ps" % (label, max(arcs["setup"]), max(arcs["hold"])))
        else:
            print("model_arcs: no arcs for %s" % label, file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
