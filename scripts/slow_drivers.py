#!/usr/bin/env python3
"""Cells of a Liberty file whose output cannot meet the repair's slew target with a small load.

The target is the transition limit less the repair's margin (0.5 ns less 30% is 0.35 ns). A cell is listed when the
worst output transition of any of its timing arcs, interpolated at the target as input transition and at the given
load, exceeds the target: repair can then only add buffers behind it, and no buffer fixes its own output net.
Prints the names on one line; exits 1 when the file holds no transition table or a table cannot be read.

    python3 scripts/slow_drivers.py --lib SS.lib --limit 0.5 --margin 30 --load 0.005 [--verbose]
"""
import argparse
import bisect
import re
import sys

# cells that the flow never maps to: the platform's dont_use list holds them already
SKIP = re.compile(r"__(probe|lpflow|clk|dly|dlygate|dlymetal|bufbuf|buf_|inv_|fill|decap|tap|diode|conb|macro)")


def interpolate(xs, ys, x):
    index = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    x0, x1 = xs[index - 1], xs[index]
    return ys[index - 1] + (x - x0) / (x1 - x0) * (ys[index] - ys[index - 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--limit", type=float, required=True, help="transition limit, ns")
    parser.add_argument("--margin", type=float, required=True, help="repair's slew margin, percent")
    parser.add_argument("--load", type=float, required=True, help="load, pF")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    target = args.limit * (1.0 - args.margin / 100.0)
    text = open(args.lib).read()
    if 'variable_1 : "input_net_transition"' not in text or 'variable_2 : "total_output_net_capacitance"' not in text:
        sys.exit("slow_drivers: the Liberty file has no transition template indexed by input transition and load")
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell \("([^"]+)"\) \{', text)]
    if not starts:
        sys.exit("slow_drivers: no cell in " + args.lib)
    tables = 0
    listed = []
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        worst = 0.0
        for table in re.finditer(r'(rise|fall)_transition \("([^"]*)"\) \{(.*?)\}', body, re.S):
            if table.group(2) == "scalar":
                # a three-state arc's single value, the transition of no edge
                if not re.fullmatch(r'\s*values\("[0-9.]+"\);\s*', table.group(3)):
                    sys.exit(f"slow_drivers: {name}: a scalar transition table that cannot be read")
                continue
            index_1 = re.search(r'index_1\("([^"]*)"\)', table.group(3))
            index_2 = re.search(r'index_2\("([^"]*)"\)', table.group(3))
            values = re.search(r'values\((.*?)\);', table.group(3), re.S)
            if not (index_1 and index_2 and values):
                sys.exit(f"slow_drivers: {name}: a transition table without both indices and values")
            slews = [float(v) for v in index_1.group(1).split(",")]
            loads = [float(v) for v in index_2.group(1).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                sys.exit(f"slow_drivers: {name}: a transition table whose size does not match its indices")
            tables += 1
            column = [interpolate(loads, row, args.load) for row in rows]
            worst = max(worst, interpolate(slews, column, target))
        if worst > target and not SKIP.search(name):
            listed.append((worst, name))
    if tables == 0:
        sys.exit("slow_drivers: no transition table in " + args.lib)
    if args.verbose:
        for worst, name in sorted(listed, reverse=True):
            print(f"{name} {worst:.3f} ns (target {target:.3f} ns at {args.load * 1000:.1f} fF)", file=sys.stderr)
    print(" ".join(name for _, name in sorted(listed, key=lambda item: item[1])))


if __name__ == "__main__":
    main()
