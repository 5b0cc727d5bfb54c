#!/usr/bin/env python3
"""Setup slack of a metal-only change's endpoints at 10.0 ns, before and after the mapping.

    python3 scripts/metal_slack.py endpoints CHANGE.json ENDPOINTS.txt
    python3 scripts/metal_slack.py table FOLDER

The table reads FOLDER/base_extracted.txt (the base on its extraction), base_estimated.txt and mapped_estimated.txt
(pin-place estimates of the base and the mapped database), as scripts/headroom_classes.tcl writes them. The slack
after the mapping is the extracted slack plus the difference of the two estimates.
"""
import json
import os
import re
import sys

ENDPOINT = re.compile(r"^endpoint (setup|hold) (\w+) (\S+) slack (-?\d+\.\d+)$")
SESSIONS = ("base_extracted", "base_estimated", "mapped_estimated")


def fail(message):
    print(f"metal_slack: FAIL: {message}")
    sys.exit(1)


def read_session(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slack = {}
    with open(path) as handle:
        for line in handle:
            match = ENDPOINT.match(line.strip())
            if match and match.group(1) == "setup":
                slack[match.group(3)] = float(match.group(4))
    if not slack:
        fail(f"{path} has no endpoint lines")
    return slack


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "endpoints":
        names = [entry["endpoint"].replace("[", "\\[").replace("]", "\\]") for entry in json.load(open(sys.argv[2]))]
        if not names:
            fail(f"{sys.argv[2]} lists no endpoint")
        with open(sys.argv[3], "w") as handle:
            handle.write("".join(name + "\n" for name in names))
        return
    if len(sys.argv) != 3 or sys.argv[1] != "table":
        fail("usage: metal_slack.py endpoints CHANGE.json OUT | table FOLDER")
    sessions = {name: read_session(os.path.join(sys.argv[2], name + ".txt")) for name in SESSIONS}
    names = sorted(sessions["base_extracted"])
    for name, slack in sessions.items():
        if sorted(slack) != names:
            fail(f"{name} lists other endpoints than base_extracted")
    print("setup slack at clk_pix 10.0 ns, func, ss_100C_1v60, in ns")
    print(f"  {'endpoint':<56} {'before':>8} {'est. before':>12} {'est. after':>11} {'after':>8}")
    for name in names:
        before = sessions["base_extracted"][name]
        estimated_before = sessions["base_estimated"][name]
        estimated_after = sessions["mapped_estimated"][name]
        after = before + estimated_after - estimated_before
        print(f"  {name:<56} {before:>+8.3f} {estimated_before:>+12.3f} {estimated_after:>+11.3f} {after:>+8.3f}")
    worst = min(sessions["base_extracted"][name] + sessions["mapped_estimated"][name] - sessions["base_estimated"][name]
                for name in names)
    print(f"metal_slack: {len(names)} endpoints, worst estimate after the mapping {worst:+.3f} ns")


if __name__ == "__main__":
    main()
