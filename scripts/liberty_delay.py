"""Clock-to-output delay of one cell in Liberty files, for the slowdown from one corner to another.

    python3 scripts/liberty_delay.py --cell sky130_fd_sc_hd__dfxtp_1 --pin Q --slew 0.15 --load 0.005 LIB...

For each file it prints the cell_rise and cell_fall tables' values at the smallest input slew and load (the first
entry) and, by bilinear interpolation, at the slew (ns) and load (pF) given, then the ratio of each file's figures to
the first file's. A missing cell, pin or table, or a point outside the table, fails."""

import argparse
import re
import sys


def fail(message):
    print(f"liberty_delay: FAIL: {message}")
    sys.exit(1)


def block_after(text, start):
    """The text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces")


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*"([^)]*)"\s*\)', body)
    if not match:
        fail(f"no {name} in the table")
    return [float(value) for value in re.sub(r'[\s"\\]', "", match.group(1)).split(",")]


def table(body, kind):
    match = re.search(kind + r'\s*\(\s*"[^"]*"\s*\)\s*\{', body)
    if not match:
        fail(f"no {kind} table")
    inner = block_after(body, match.start())
    slews = numbers(inner, "index_1")
    loads = numbers(inner, "index_2")
    values_match = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
    if not values_match:
        fail(f"no values in the {kind} table")
    flat = [float(value) for value in re.sub(r'[\s"\\]', "", values_match.group(1)).split(",")]
    if len(flat) != len(slews) * len(loads):
        fail(f"the {kind} table has {len(flat)} values for {len(slews)} x {len(loads)}")
    rows = [flat[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def interpolate(slews, loads, rows, slew, load):
    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            fail(f"{value} lies outside the table's {axis[0]} to {axis[-1]}")
        for i in range(len(axis) - 1):
            if axis[i] <= value <= axis[i + 1]:
                return i, (value - axis[i]) / (axis[i + 1] - axis[i])
        return len(axis) - 2, 1.0
    i, a = bracket(slews, slew)
    j, b = bracket(loads, load)
    low = rows[i][j] * (1 - b) + rows[i][j + 1] * b
    high = rows[i + 1][j] * (1 - b) + rows[i + 1][j + 1] * b
    return low * (1 - a) + high * a


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    first = None
    for path in args.libs:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        match = re.search(r'cell\s*\(\s*"' + re.escape(args.cell) + r'"\s*\)', text)
        if not match:
            fail(f"no cell {args.cell} in {path}")
        cell = block_after(text, match.start())
        match = re.search(r'\bpin\s*\(\s*"' + re.escape(args.pin) + r'"\s*\)', cell)
        if not match:
            fail(f"no pin {args.pin} of {args.cell} in {path}")
        pin = block_after(cell, match.start())
        figures = []
        for kind in ("cell_rise", "cell_fall"):
            slews, loads, rows = table(pin, kind)
            figures += [rows[0][0], interpolate(slews, loads, rows, args.slew, args.load)]
        if first is None:
            first = figures
        ratios = " ".join(f"{value / base:.2f}" for value, base in zip(figures, first))
        print(f"{path.rsplit('/', 1)[-1]}: {args.cell} {args.pin} rise {figures[0]:.3f} ns (first entry),"
              f" {figures[1]:.3f} ns at {args.slew} ns / {args.load * 1000:g} fF; fall {figures[2]:.3f}, {figures[3]:.3f} ns;"
              f" against the first file x {ratios}")


if __name__ == "__main__":
    main()
