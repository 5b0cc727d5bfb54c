#!/usr/bin/env python3
"""Compares a release's figures with its aims and with the release before it.

Each revision's sign-off figures come from its report.json, and its repair buffer count from the file that
scripts/repair_buffers.py wrote. Every aim is an upper bound. A figure must also be below the previous release's
(``previous_FIGURE`` in the aims file): that is the release's bar, and a figure that fails it always fails. A missed
aim fails unless the pending list (signoff/pending) holds a row for it, keyed ``aim_REVISION_FIGURE`` with no colon;
such a row under an aim that is met fails too, since it must then be removed. The run also fails on a missing report,
figure, count or pending list that cannot be read, and on a report whose verdict is not a pass.

    python3 scripts/release_aims.py flow/aims-1.1.toml [--pending signoff/pending]
"""
import argparse
import json
import os
import re
import sys
import tomllib

FIGURES = ("standard_cell_power_mw", "clock_power_mw", "cell_area_um2", "repair_buffers")


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not reason.strip():
            sys.exit(f"release_aims: {path}:{number}: a row without a reason")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("aims")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    aims = tomllib.load(open(args.aims, "rb"))
    if not aims:
        sys.exit(f"release_aims: no revision in {args.aims}")
    pending = read_pending(args.pending)
    failed = 0
    open_aims = 0
    used = set()
    for revision, aim in aims.items():
        try:
            report = json.load(open(aim["report"]))
            figures = report["figures"]
            verdict = report["verdict"]
        except (OSError, KeyError, ValueError) as error:
            print(f"aims {revision}: FAIL, cannot read {aim.get('report')}: {error}")
            failed += 1
            continue
        if verdict != "PASS":
            print(f"aims {revision}: FAIL, sign-off verdict {verdict} in {aim['report']}")
            failed += 1
        values = {}
        for figure in FIGURES[:3]:
            if figure in figures:
                values[figure] = float(figures[figure])
            else:
                print(f"aims {revision}: FAIL, {figure} missing from {aim['report']}")
                failed += 1
        try:
            match = re.search(r"^repair buffers: (\d+) of", open(aim["buffers"]).read(), re.M)
        except OSError as error:
            match = None
            print(f"aims {revision}: FAIL, cannot read {aim['buffers']}: {error}")
        if match:
            values["repair_buffers"] = int(match.group(1))
        else:
            print(f"aims {revision}: FAIL, no repair buffer count in {aim['buffers']}")
            failed += 1
        for name, value in values.items():
            bound = aim[name]
            previous = aim["previous_" + name]
            key = f"aim_{revision}_{name}"
            improved = value < previous
            if not improved:
                state = "FAIL (not below the previous release)"
            elif value <= bound:
                state = "pass"
            elif key in pending:
                state = "open (pending)"
            else:
                state = "FAIL"
            if key in pending:
                used.add(key)
                if value <= bound:
                    state = "FAIL (met, but listed as pending)"
            failed += state.startswith("FAIL")
            open_aims += state.startswith("open")
            print(f"aims {revision}: {state} {name} {value:.6g} (aim at most {bound:g}, previous release {previous:g})")
    for key in sorted(k for k in pending if k.startswith("aim_") and k not in used):
        print(f"aims: FAIL, pending row {key} names no aim of {args.aims}")
        failed += 1
    if failed:
        print("release aims: FAIL")
    elif open_aims:
        print(f"release aims: OPEN, {open_aims} aims missed and listed as pending; every figure below the previous release")
    else:
        print("release aims: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
