#!/usr/bin/env python3
"""Compares a release's figures with its aims: sign-off figures from each revision's report.json, and the repair
buffer count that scripts/repair_buffers.py wrote. Every aim is an upper bound. Prints one line an aim and fails on a
miss, on a missing report, figure or count, or on a report whose verdict is not SIGNOFF PASS.

    python3 scripts/release_aims.py flow/aims-1.1.toml
"""
import json
import re
import sys
import tomllib

FIGURES = ("standard_cell_power_mw", "clock_power_mw", "cell_area_um2")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    aims = tomllib.load(open(sys.argv[1], "rb"))
    if not aims:
        sys.exit(f"release_aims: no revision in {sys.argv[1]}")
    failed = 0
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
        for figure in FIGURES:
            if figure not in figures:
                print(f"aims {revision}: FAIL, {figure} missing from {aim['report']}")
                failed += 1
                continue
            values[figure] = float(figures[figure])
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
            state = "pass" if value <= bound else "FAIL"
            failed += state == "FAIL"
            print(f"aims {revision}: {state} {name} {value:.6g} (aim at most {bound:g})")
    print("release aims: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
