#!/usr/bin/env python3
"""Compares a release's figures with its aims and with the release before it.

Each revision's sign-off figures come from its report.json, and its repair buffer count from the file that
scripts/repair_buffers.py wrote. An aims file takes one of two layouts.

Release 1.1's layout has one table a revision with flat keys: ``FIGURE`` is an upper bound and ``previous_FIGURE``
the previous release's figure. Every figure must also be below the previous release's, since 1.1 was a power and area
recovery: that is the release's bar, and a figure that fails it always fails. Its pending rows are keyed
``aim_REVISION_FIGURE`` (aim_base_cell_area_um2).

From release 1.2 on, the file opens with ``release`` and ``previous_release``, and each aim of a revision is a table
``FIGURE = { at_most = X, previous = Y }`` or ``{ at_least = X, previous = Y }``. The direction and bound decide the
verdict. The previous release's figure is printed beside the difference and is not a bar, because a release that adds
cells may rightly exceed it. FIGURE is any figure of report.json (hold_slack_ns, the worst hold slack over every mode
and corner, is the fast corner's in practice) or repair_buffers. Its pending rows carry the release,
``aim_RELEASE_REVISION_FIGURE`` (aim_1.2_base_hold_slack_ns), so they never clash with 1.1's.

A missed aim fails unless the pending list (signoff/pending) holds its row, with no colon; such a row under an aim
that is met fails too, since it must then be removed, as does an ``aim_`` row of this file's kind that names no aim
of it. Rows of another release are left to that release's run. The run also fails on an aims file it cannot read, a
missing report, figure, count or pending list that cannot be read, and on a report whose verdict is not a pass.

    python3 scripts/release_aims.py flow/aims-1.2.toml [--pending signoff/pending]
"""
import argparse
import json
import math
import os
import re
import sys
import tomllib

LEGACY_FIGURES = ("standard_cell_power_mw", "clock_power_mw", "cell_area_um2", "repair_buffers")
RELEASE_ROW = re.compile(r"^aim_\d+(\.\d+)+_")
DIRECTIONS = {"at_most": "at most", "at_least": "at least"}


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


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{where} is not a number")
    return float(value)


def legacy_aims(revision, table):
    aims = []
    for name in LEGACY_FIGURES:
        aims.append({
            "name": name,
            "direction": "at_most",
            "bound": number(table[name], f"{revision}.{name}"),
            "previous": number(table["previous_" + name], f"{revision}.previous_{name}"),
            "key": f"aim_{revision}_{name}",
        })
    return aims


def release_aims(release, revision, table):
    aims = []
    for name, aim in table.items():
        if name in ("report", "buffers"):
            continue
        if not isinstance(aim, dict):
            raise ValueError(f"{revision}.{name} is not a table of direction and previous figure")
        directions = [key for key in aim if key in DIRECTIONS]
        unknown = sorted(set(aim) - set(DIRECTIONS) - {"previous"})
        if len(directions) != 1 or "previous" not in aim or unknown:
            raise ValueError(f"{revision}.{name} needs one direction (at_most or at_least) and previous, and nothing else")
        direction = directions[0]
        aims.append({
            "name": name,
            "direction": direction,
            "bound": number(aim[direction], f"{revision}.{name}.{direction}"),
            "previous": number(aim["previous"], f"{revision}.{name}.previous"),
            "key": f"aim_{release}_{revision}_{name}",
        })
    if not aims:
        raise ValueError(f"{revision} has no aim")
    return aims


def read_figures(revision, table, names, label):
    values = {}
    failed = 0
    try:
        report = json.load(open(table["report"]))
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"aims {label}: FAIL, cannot read {table.get('report')}: {error}")
        return None, 1
    if verdict != "PASS":
        print(f"aims {label}: FAIL, sign-off verdict {verdict} in {table['report']}")
        failed += 1

    for name in names:
        if name == "repair_buffers":
            continue
        try:
            values[name] = number(figures[name], name)
        except KeyError:
            print(f"aims {label}: FAIL, {name} missing from {table['report']}")
            failed += 1
        except ValueError as error:
            print(f"aims {label}: FAIL, {error} in {table['report']}")
            failed += 1

    if "repair_buffers" in names:
        match = None
        try:
            match = re.search(r"^repair buffers: (\d+) of", open(table["buffers"]).read(), re.M)
        except (OSError, KeyError) as error:
            print(f"aims {label}: FAIL, cannot read {table.get('buffers')}: {error}")
        if match:
            values["repair_buffers"] = int(match.group(1))
        else:
            print(f"aims {label}: FAIL, no repair buffer count in {table.get('buffers')}")
            failed += 1
    return values, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("aims")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        aims_file = tomllib.load(open(args.aims, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"release_aims: cannot read {args.aims}: {error}")
    release = aims_file.pop("release", None)
    previous_release = aims_file.pop("previous_release", None)
    if (release is None) != (previous_release is None):
        sys.exit(f"release_aims: {args.aims} needs both release and previous_release, or neither")
    if release is not None and not (isinstance(release, str) and re.fullmatch(r"\d+(\.\d+)+", release)):
        sys.exit(f"release_aims: release {release!r} in {args.aims} is not a release number")
    if not aims_file:
        sys.exit(f"release_aims: no revision in {args.aims}")
    pending = read_pending(args.pending)
    failed = 0
    open_aims = 0
    used = set()

    for revision, table in aims_file.items():
        label = revision if release is None else f"{release} {revision}"
        try:
            if not isinstance(table, dict):
                raise ValueError(f"{revision} is not a table")
            aims = legacy_aims(revision, table) if release is None else release_aims(release, revision, table)
        except (KeyError, ValueError) as error:
            print(f"aims {label}: FAIL, {args.aims}: {error}")
            failed += 1
            continue
        values, missing = read_figures(revision, table, [aim["name"] for aim in aims], label)
        failed += missing
        if values is None:
            continue

        for aim in aims:
            name, key, bound, previous = aim["name"], aim["key"], aim["bound"], aim["previous"]
            if name not in values:
                continue
            value = values[name]
            met = value <= bound if aim["direction"] == "at_most" else value >= bound
            if release is None and not value < previous:
                state = "FAIL (not below the previous release)"
            elif met:
                state = "pass"
            elif key in pending:
                state = "open (pending)"
            else:
                state = "FAIL"
            if key in pending:
                used.add(key)
                if met:
                    state = "FAIL (met, but listed as pending)"
            failed += state.startswith("FAIL")
            open_aims += state.startswith("open")
            if release is None:
                print(f"aims {label}: {state} {name} {value:.6g} (aim at most {bound:g}, previous release {previous:g})")
            else:
                print(f"aims {label}: {state} {name} {value:.6g} (aim {DIRECTIONS[aim['direction']]} {bound:g};"
                      f" release {previous_release} {previous:g}, {value - previous:+.6g})")

    if release is None:
        ours = [key for key in pending if key.startswith("aim_") and not RELEASE_ROW.match(key)]
    else:
        ours = [key for key in pending if key.startswith(f"aim_{release}_")]
    for key in sorted(key for key in ours if key not in used):
        print(f"aims: FAIL, pending row {key} names no aim of {args.aims}")
        failed += 1

    if failed:
        print("release aims: FAIL")
    elif open_aims and release is None:
        print(f"release aims: OPEN, {open_aims} aims missed and listed as pending; every figure below the previous release")
    elif open_aims:
        print(f"release aims: OPEN, {open_aims} aims missed and listed as pending")
    else:
        print("release aims: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
