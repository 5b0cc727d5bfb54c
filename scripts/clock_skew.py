#!/usr/bin/env python3
"""Clock skew and insertion delay of the routed bde at each corner and mode, from scripts/clock_skew.tcl sessions."""

import argparse
import collections
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
RULES = f"{PDK}/sky130A/libs.tech/openlane"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS = {
    "slow": ("sky130_fd_sc_hd__ss_100C_1v60.lib", "slow", "max"),
    "fast": ("sky130_fd_sc_hd__ff_n40C_1v95.lib", "fast", "min"),
    "typical": ("sky130_fd_sc_hd__tt_025C_1v80.lib", "typical", "nom"),
}
MODES = {"func": "flow/constraints/bde_func.sdc", "shift": "flow/constraints/bde_shift.sdc"}
CAPTURE_FLOPS = 32

# A capture flop may be clocked no later than its macro's clk0 plus the hold uncertainty of the specification, since
# the read data go invalid soon after the rising edge and the macro's Liberty has no arc for it.
CAPTURE_LATE_LIMIT = 0.05

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def run_session(arguments, corner, mode, spef):
    cell_library, view, rules = CORNERS[corner]
    out = os.path.join(arguments.out, f"{mode}_{corner}.tsv")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ,
                       SKEW_ODB=arguments.odb,
                       SKEW_SDC=arguments.sdc.get(mode, MODES[mode]),
                       SKEW_LIBS=f"{CELLS}/{cell_library} {arguments.kit}/{MACRO}_{view}.lib",
                       SKEW_RULES=f"{RULES}/rules.openrcx.sky130A.{rules}.calibre",
                       SKEW_SPEF=spef,
                       SKEW_OUT=out)
    log = os.path.join(arguments.out, f"{mode}_{corner}.log")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", "scripts/clock_skew.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"{mode}/{corner}: session timed out after {arguments.timeout} s ({log})"
    if result.returncode != 0:
        return None, f"{mode}/{corner}: session ended with status {result.returncode} ({log})"
    return out, None


def read_table(path):
    table = {"limit": [], "register": [], "macro": [], "capture": [], "slew": []}
    lines = open(path).read().split("\n")
    if "end" not in lines:
        raise ValueError(f"{path} has no end line (session cut short)")
    for line in lines:
        if not line or line == "end":
            continue
        fields = line.split("\t")
        kind = fields[0]
        widths = {"limit": 3, "register": 4, "macro": 6, "capture": 6, "slew": 4}
        if kind not in widths or len(fields) != widths[kind]:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        table[kind].append(fields[1:])
    return table


def judge(table, corner, mode):
    label = f"{mode}/{corner}"

    # clocks: skew and insertion delay over their registers
    latencies = collections.defaultdict(list)
    for clock, pin, latency in table["register"]:
        latencies[clock].append(float(latency))
    for clock in ("clk_pix", "pclk"):
        values = latencies.get(clock)
        if not values:
            fail(f"{label}: no register latency read for {clock}")
            continue
        print(f"{label:14s} {clock:8s} registers {len(values):5d}  insertion min {min(values):.3f}  mean {statistics.mean(values):.3f}"
              f"  max {max(values):.3f} ns  skew {max(values) - min(values):.3f} ns")

    # macro leaves
    macros = {}
    for name, pin, net, late, early in table["macro"]:
        macros[name] = (net, late, early)
    if len(macros) != 8:
        fail(f"{label}: {len(macros)} macros read, expected 8")
    captures = collections.defaultdict(list)
    for name, pin, net, late, early in table["capture"]:
        captures[name].append((pin, net, late, early))
    for name, (net, late, early) in sorted(macros.items()):
        flops = captures.get(name, [])
        if len(flops) != CAPTURE_FLOPS:
            fail(f"{label}: {name} has {len(flops)} capture flops, expected {CAPTURE_FLOPS}")
            continue
        if net == "none" or late == "none":
            fail(f"{label}: {name}/clk0 is on no clock net")
            continue
        apart = [pin for pin, flop_net, _, _ in flops if flop_net != net]
        if apart:
            fail(f"{label}: {name}: {len(apart)} capture flops are not on the leaf group of clk0 ({net}), e.g. {apart[0]}")
        if any(value == "none" for flop in flops for value in flop[2:]):
            fail(f"{label}: {name}: a capture flop has no clock arrival")
            continue
        offsets = [float(flop_late) - float(late) for _, _, flop_late, _ in flops]
        offsets += [float(flop_early) - float(early) for _, _, _, flop_early in flops]
        short = name.split("/")[1] if "/" in name else name
        print(f"{label:14s} {short:28s} capture flops minus clk0: {min(offsets):+.3f} to {max(offsets):+.3f} ns (estimate)")
        if max(offsets) > CAPTURE_LATE_LIMIT:
            fail(f"{label}: {name}: a capture flop is clocked {max(offsets):.3f} ns after clk0 (limit {CAPTURE_LATE_LIMIT} ns, estimate)")

    # clock-path slew
    slews = collections.defaultdict(list)
    for clock, pin, slew in table["slew"]:
        slews[clock].append((float(slew), pin))
    for clock in ("clk_pix", "pclk"):
        if not slews.get(clock):
            fail(f"{label}: no clock tree slew read for {clock}")
            continue
        worst, pin = max(slews[clock])
        sinks = [(slew, name) for slew, name in slews[clock] if name.endswith("/CLK") or name.endswith("/clk0")]
        if not sinks:
            fail(f"{label}: no clock pin of a register or macro read on the {clock} tree")
            continue
        worst_sink, sink = max(sinks)
        print(f"{label:14s} {clock:8s} clock tree pins {len(slews[clock]):5d}  worst slew {worst:.3f} ns at {pin};"
              f" clock pins {len(sinks)}, worst {worst_sink:.3f} ns at {sink}")
    limits = collections.defaultdict(list)
    for clocks, value in table["limit"]:
        for clock in clocks.split(","):
            limits[clock].append(float(value))
    if not limits:
        print(f"{label:14s} the SDC sets no clock-path slew limit (set_max_transition -clock_path), so none is checked here")
    for clock, values in limits.items():
        limit = min(values)
        over = [(slew, pin) for slew, pin in slews.get(clock, []) if slew > limit]
        if not slews.get(clock):
            fail(f"{label}: clock-path slew limit on {clock}, but no pin of its tree was read")
        for slew, pin in sorted(over, reverse=True)[:10]:
            fail(f"{label}: slew {slew:.3f} ns at {pin} is over the clock-path limit {limit} ns of {clock}")
        if over:
            fail(f"{label}: {len(over)} pins of the {clock} tree over {limit} ns")
        else:
            print(f"{label:14s} {clock:8s} every clock tree pin within the clock-path limit of {limit} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--kit", required=True, help="folder of the run-time SRAM views")
    parser.add_argument("--out", required=True, help="folder for parasitics, tables and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="another SDC for a mode")
    arguments = parser.parse_args()
    try:
        arguments.sdc = dict(item.split("=", 1) for item in arguments.sdc)
    except ValueError:
        sys.exit("clock_skew: FAIL, --sdc takes MODE=FILE")
    if set(arguments.sdc) - set(MODES):
        sys.exit(f"clock_skew: FAIL, no mode {sorted(set(arguments.sdc) - set(MODES))}")

    if not os.path.isfile(arguments.odb):
        sys.exit(f"clock_skew: FAIL, no database {arguments.odb}")
    os.makedirs(arguments.out, exist_ok=True)

    # Each corner's first session extracts its parasitics and the others read them.
    spefs = {corner: os.path.join(arguments.out, f"{corner}.spef") for corner in CORNERS}
    for spef in spefs.values():
        if os.path.exists(spef) and os.path.getmtime(spef) < os.path.getmtime(arguments.odb):
            os.remove(spef)

    def corner_sessions(corner):
        results = []
        for mode in MODES:
            results.append((corner, mode, *run_session(arguments, corner, mode, spefs[corner])))
        return results

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = [item for batch in pool.map(corner_sessions, CORNERS) for item in batch]

    print("Clock arrivals with extracted parasitics. Figures on clk0 rest on the SRAM's typical-only Liberty (pin")
    print("capacitance, and no arc for the end of its read data), so they are estimates.")
    for corner, mode, out, error in sessions:
        if error:
            fail(error)
            continue
        try:
            table = read_table(out)
        except (OSError, ValueError) as problem:
            fail(f"{mode}/{corner}: {problem}")
            continue
        judge(table, corner, mode)

    if failures:
        print(f"clock_skew: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("clock_skew: PASS")


if __name__ == "__main__":
    main()
