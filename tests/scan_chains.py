#!/usr/bin/env python3
"""Reads the scan chain list of a stitched run and writes the testbench's chain include."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import spare_cells  # noqa: E402

CHAINS = 8
CLOCKS = ["clk_pix"] * 7 + ["pclk"]
LINE = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w*)$")


def verilog_name(name):
    # The list gives OpenROAD names, where brackets of the flat name are escaped.
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_list(path):
    chains = {}
    errors = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                errors.append(f"line {number}: unparsed: {text}")
                continue
            chain, clock, length, first, last = match.groups()
            chain = int(chain)
            if chain >= CHAINS:
                errors.append(f"line {number}: chain {chain} out of range")
            elif chain in chains:
                errors.append(f"line {number}: chain {chain} listed twice")
            elif clock != CLOCKS[chain]:
                errors.append(f"line {number}: chain {chain} on {clock}, expected {CLOCKS[chain]}")
            elif int(length) < 1:
                errors.append(f"line {number}: chain {chain} has length {length}")
            else:
                chains[chain] = (clock, int(length), first, last)
    for chain in range(CHAINS):
        if chain not in chains:
            errors.append(f"chain {chain} missing or rejected")
    return chains, errors


def net_names(text):
    """The nets of one pin connection, a concatenation split most significant bit first, escaped names kept."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [item.strip() for item in text.split(",") if item.strip()]


def count_flops(path, spare_prefix, models):
    """Scan and other flops of a netlist, free spare cells apart, and the spare cell classification."""
    scan = 0
    plain = 0
    with open(path) as handle:
        text = handle.read()
    instances = INSTANCE.findall(text)
    statements = len(re.findall(r"^\s*sky130_\w+\s", text, re.M))
    if statements != len(instances):
        sys.exit(f"FAIL: {path}: {statements - len(instances)} cell statements unparsed")
    cells = []
    for master, name, body in instances:
        name = name.strip().lstrip("\\")
        pins = {pin: net_names(nets) for pin, nets in PIN.findall(body) if net_names(nets)}
        cells.append((master, name, pins))

    # block ports bit by bit, as the netlist names them
    ports = []
    for direction, high, low, name in PORT.findall(text[:INSTANCE.search(text).start()] if instances else ""):
        if high:
            step = 1 if int(low) <= int(high) else -1
            ports += [(direction, f"{name}[{bit}]") for bit in range(int(low), int(high) + step, step)]
        else:
            ports.append((direction, name))
    if not ports:
        sys.exit(f"FAIL: {path}: no port declarations of module bde")

    view = spare_cells.NetlistView(cells, ports, models, spare_prefix)
    report = spare_cells.classify(view, spare_prefix)
    if view.missing:
        report.errors.append(f"no model of {', '.join(sorted(view.missing)[:5])}")
    for master, name, _ in cells:
        match = FLOP.match(master)
        if match and name not in report.free:
            if match.group(1).startswith(("sdf", "sedf")):
                scan += 1
            else:
                plain += 1
    return scan, plain, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("include")
    parser.add_argument("--netlist", help="check that the chains hold every flop of this netlist")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells; the chains leave out free ones")
    parser.add_argument("--models", nargs="+", default=[], help="Verilog models of the netlist's cells, for pin directions")
    args = parser.parse_args()

    chains, errors = read_list(args.chain_list)
    if args.netlist and not args.models:
        errors.append("no cell models given (--models), so spare cells cannot be told free or used")
    if args.netlist and not errors:
        listed = sum(length for _, length, _, _ in chains.values())
        scan, plain, report = count_flops(args.netlist, args.spare_prefix, spare_cells.read_models(args.models))
        print(f"netlist: {scan} scan flops, {plain} other flops; chain list: {listed} flops")
        for line in report.lines():
            print(line)
        spare_flops = sum(1 for cell in report.free.values() if cell.sequential)
        print(f"spare cells left out: {len(report.free)}, {spare_flops} of them flops (prefix {args.spare_prefix})")
        for error in report.errors[:20]:
            print(f"spare error: {error}")
        if report.errors:
            errors.append(f"{len(report.errors)} spare cell errors, neither free nor used as combinational logic "
                          f"({'; '.join(report.errors[:2])})")
        if plain:
            errors.append(f"{plain} flops in {args.netlist} have no scan input")
        if scan != listed:
            errors.append(f"the chains hold {listed} flops, the netlist {scan}")
    if errors:
        for error in errors:
            print(f"FAIL: {args.chain_list}: {error}")
        return 1

    with open(args.include, "w") as out:
        out.write(f"// Generated by tests/scan_chains.py from {args.chain_list}; do not edit\n")
        out.write(f"localparam int MAX_LISTED = {max(length for _, length, _, _ in chains.values())};\n")
        out.write("function automatic int listed_length(int chain);\n")
        out.write("  case (chain)\n")
        for chain in range(CHAINS):
            out.write(f"    {chain}: return {chains[chain][1]};\n")
        out.write("    default: return 0;\n")
        out.write("  endcase\n")
        out.write("endfunction\n")
        for chain in range(CHAINS):
            _, _, first, last = chains[chain]
            out.write(f"assign first_q[{chain}] = dut.{verilog_name(first)}.Q;\n")
            out.write(f"assign last_q[{chain}] = dut.{verilog_name(last)}.Q;\n")
    for chain in range(CHAINS):
        clock, length, first, last = chains[chain]
        print(f"chain {chain} {clock} {length} {first.replace(chr(92), '')} {last.replace(chr(92), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
