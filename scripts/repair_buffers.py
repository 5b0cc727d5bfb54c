"""Timing repair buffers of a database, counted as the flow's cell report counts them.

A repair buffer is an instance that the resizer added (source type TIMING) of a non-inverting single-input buffer
master (buf, clkbuf, clkdlybuf, dlygate, dlymetal) whose output net is not a clock net, and the group buffers that release 1.1 places on scan_en and test_mode in place of
the placer's repair buffers (flow/scan_enable_tree.tcl, source type NONE). Clock tree buffers, inverters, tie cells and
the scan port buffers are not counted. Prints the count, the logic instances and the count by
master, and fails when the database cannot be read, holds no instance, or the count exceeds --max.

    openroad -python -no_splash -exit scripts/repair_buffers.py --odb 6_final.odb [--max 4000]
"""
import argparse
import collections
import os
import re
import sys

import odb

ENABLE_GROUP = re.compile(r"^(scan_en|test_mode)_group_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--max", type=int, default=None)
    args = parser.parse_args()

    if not os.path.isfile(args.odb) or os.path.getsize(args.odb) == 0:
        sys.exit(f"repair_buffers: {args.odb} is missing or empty")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"repair_buffers: cannot read {args.odb}")
    block = db.getChip().getBlock()
    logic = 0
    by_master = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        if "decap" in master.getName() or "fill" in master.getName():
            continue
        logic += 1
        enable_group = ENABLE_GROUP.match(inst.getName()) is not None
        if not enable_group and (inst.getSourceType() != "TIMING" or not BUFFER.match(master.getName())):
            continue
        output = inst.findITerm("X")
        if output is None or output.getNet() is None or output.getNet().getSigType() == "CLOCK":
            continue
        by_master[master.getName().replace("sky130_fd_sc_hd__", "")] += 1
    if logic == 0:
        sys.exit(f"repair_buffers: no logic instance in {args.odb}")
    count = sum(by_master.values())
    masters = ", ".join(f"{name} {number}" for name, number in by_master.most_common())
    print(f"repair buffers: {count} of {logic} logic instances ({args.odb}); {masters}")
    if args.max is not None and count > args.max:
        print(f"repair buffers: FAIL, {count} over {args.max}")
        sys.exit(1)


if __name__ == "__main__":
    main()
