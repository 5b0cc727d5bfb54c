"""Headroom table of a routed database: the class summaries of scripts/headroom_classes.tcl for each period, mode and
corner, gathered into one table (python3 scripts/headroom_table.py FOLDER --periods 10.0 9.5 9.0).

FOLDER holds PERIOD/MODE_CORNER.txt for every period, mode and corner asked for; a missing file, a file without a
setup or hold line or a line that does not parse fails the table. Slack is in ns; a hold endpoint fails below
+0.050 ns, a setup endpoint below zero."""

import argparse
import os
import re
import sys

CLASSES = [
    ("reg_to_reg", "register to register"),
    ("sram_read", "SRAM read data (half cycle after the falling edge)"),
    ("sram_in", "SRAM inputs"),
    ("clock_gate", "clock-gate enables"),
    ("video_in", "video in"),
    ("video_out", "video out"),
    ("apb_crossing", "APB and crossings"),
    ("reset", "reset bounds (recovery, removal, reset ports)"),
    ("other_port", "other ports (scan and test inputs and outputs)"),
]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
LINE = re.compile(r"^(setup|hold) (\w+) (\w+) endpoints (\d+) failing (\d+) worst (-?\d+\.\d+) at (\S+)$")
LIMITS = re.compile(r"^limits (\w+) slew (\d+) capacitance (\d+)$")
ENDPOINT = re.compile(r"^endpoint (setup|hold) (\w+) (\S+) slack (-?\d+\.\d+)$")
ACCESS = re.compile(r"^access sram_read (\w+) clock (\S+) data (\S+) access (-?\d+\.\d+) slack (-?\d+\.\d+)"
                    r" longest (-?\d+\.\d+)$")


def fail(message):
    print(f"headroom table: FAIL: {message}")
    sys.exit(1)


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            limits = LIMITS.match(line)
            if limits:
                rows[("limits",)] = tuple(int(limits.group(index)) for index in (2, 3))
                continue
            endpoint = ENDPOINT.match(line)
            if endpoint:
                rows[("endpoint", endpoint.group(1), endpoint.group(3))] = float(endpoint.group(4))
                continue
            access = ACCESS.match(line)
            if access:
                rows[("access", "sram_read")] = (float(access.group(4)), float(access.group(6)), access.group(3))
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{path}: cannot parse '{line}'")
            check, cls, _mode, count, failing, worst, at = match.groups()
            if cls not in dict(CLASSES):
                fail(f"{path}: unknown class {cls}")
            rows[(check, cls)] = (int(count), int(failing), float(worst), at)
    for check in ("setup", "hold"):
        if not any(key[0] == check for key in rows):
            fail(f"{path}: no {check} line")
    if ("setup", "sram_read") in rows and ("access", "sram_read") not in rows:
        fail(f"{path}: no SRAM access line")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--gate", action="store_true",
                        help="fail on any failing endpoint, on any transition or capacitance violation, and "
                        "on a session without its limits line")
    args = parser.parse_args()

    data = {}
    for period in args.periods:
        for mode in MODES:
            for corner in CORNERS:
                data[(period, mode, corner)] = read_summary(os.path.join(args.folder, period, f"{mode}_{corner}.txt"))

    total_failing = 0
    for period in args.periods:
        print(f"clk_pix {period} ns: worst slack in ns by corner (ss / tt / ff), failing endpoints summed over corners")
        print(f"  {'class':<50} {'mode':<6} {'setup ss':>9} {'tt':>8} {'ff':>8} {'fail':>5}"
              f" {'hold ss':>8} {'tt':>8} {'ff':>8} {'fail':>5}")
        for mode in MODES:
            for cls, title in CLASSES:
                cells = []
                present = False
                for check in ("setup", "hold"):
                    failing = 0
                    for corner in CORNERS:
                        row = data[(period, mode, corner)].get((check, cls))
                        if row is None:
                            cells.append("-")
                            continue
                        present = True
                        cells.append(f"{row[2]:+.3f}")
                        failing += row[1]
                    cells.append(str(failing))
                    total_failing += failing
                if not present:
                    continue
                print(f"  {title:<50} {mode:<6} {cells[0]:>9} {cells[1]:>8} {cells[2]:>8} {cells[3]:>5}"
                      f" {cells[4]:>8} {cells[5]:>8} {cells[6]:>8} {cells[7]:>5}")
        for corner in CORNERS:
            access = data[(period, "func", corner)].get(("access", "sram_read"))
            if access:
                print(f"  SRAM read, func, {corner}: access in the worst path {access[0]:.3f} ns after the clock pin's"
                      f" falling edge; the capture flops meet up to {access[1]:.3f} ns ({access[2]})")
        worst = min((row[2], key, row[3]) for key, rows in data.items() if key[0] == period
                    for (check, *_rest), row in rows.items() if check == "setup")
        worst_hold = min((row[2], key, row[3]) for key, rows in data.items() if key[0] == period
                         for (check, *_rest), row in rows.items() if check == "hold")
        endpoints = sorted({key[2] for rows in data.values() for key in rows if key[0] == "endpoint"})
        if endpoints:
            print(f"  listed endpoints, worst setup / hold slack in ns by corner (ss / tt / ff), func")
            for name in endpoints:
                cells = []
                for check in ("setup", "hold"):
                    for corner in CORNERS:
                        value = data[(period, "func", corner)].get(("endpoint", check, name))
                        cells.append("-" if value is None else f"{value:+.3f}")
                print(f"    {name:<56} {' '.join(f'{cell:>7}' for cell in cells[:3])}  {' '.join(f'{cell:>7}' for cell in cells[3:])}")
        limit_counts = [0, 0]
        for mode in MODES:
            for corner in CORNERS:
                counts = data[(period, mode, corner)].get(("limits",))
                if counts is None:
                    if args.gate:
                        fail(f"{period}/{mode}_{corner}.txt has no limits line")
                    continue
                limit_counts = [total + count for total, count in zip(limit_counts, counts)]
        total_limits = sum(limit_counts)
        print(f"  limit violations summed over modes and corners: slew {limit_counts[0]}, capacitance "
              f"{limit_counts[1]}")
        total_failing += total_limits
        print(f"  worst setup {worst[0]:+.3f} ns ({worst[1][1]}, {worst[1][2]}) at {worst[2]}")
        print(f"  worst hold {worst_hold[0]:+.3f} ns ({worst_hold[1][1]}, {worst_hold[1][2]}) at {worst_hold[2]}")
    print(f"headroom table: {len(data)} sessions read, {total_failing} failing endpoint-corner pairs and limit "
          f"violations over all periods")
    if args.gate:
        if total_failing:
            fail(f"{total_failing} failing endpoint-corner pairs and limit violations")
        print("headroom table: PASS")


if __name__ == "__main__":
    main()
