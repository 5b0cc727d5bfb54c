#!/usr/bin/env python3
"""Copies the routed wires of a metal-only change into the patched database, which keeps the base's module hierarchy.

Run with openroad -python. The change is routed and spliced as DEF, and a database read back from DEF is flat: the
timer then finds no instance of a hierarchical name in the extracted parasitics. So the final database is the patched
one, whose cells and connections are the change's, with the wires of the changed nets taken from the routed one. Every
net, instance and wire of the two is then compared, and any difference fails.

    openroad -python -no_splash -exit scripts/wire_copy.py --patched MAPPED.odb --routed ROUTED.odb --nets NETS.txt \
        --out FINAL.odb
"""
import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_trim  # noqa: E402


def fail(message):
    print(f"wire_copy: FAIL, {message}")
    sys.exit(1)


def connections(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return pins | {f"PIN {bterm.getName()}" for bterm in net.getBTerms()}


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return collections.Counter()
    return wire_trim.database_shapes(wire, wire_trim.decode(wire, net.getName()))


def copy_wire(source, target, block):
    """The source net's wire, encoded again on the target net with the target database's layers, vias and pins."""
    statements = wire_trim.decode(source.getWire(), source.getName())
    found = wire_trim.pieces(statements)
    edges = wire_trim.build_graph(found)
    nodes = {node for ends in edges.values() for node in ends}
    nodes |= {(piece["layer"], piece["x"], piece["y"]) for piece in found.values() if piece["kind"] == "rect"}
    calls, _ = wire_trim.plan(statements, found, set(edges), nodes, source)
    tech = block.getDataBase().getTech()
    translated = []
    for call in calls:
        kind = call[0]
        if kind == "path":
            _, layer, wire_type, rule = call
            layer = tech.findLayer(layer.getName())
            if rule is not None:
                rule = block.findNonDefaultRule(rule.getName())
                if rule is None:
                    fail(f"{source.getName()}: no rule {call[3].getName()} in the patched database")
            translated.append(("path", layer, wire_type, rule))
        elif kind == "techvia":
            via = tech.findVia(call[1].getName())
            if via is None:
                fail(f"{source.getName()}: no technology via {call[1].getName()} in the patched database")
            translated.append(("techvia", via))
        elif kind == "via":
            via = block.findVia(call[1].getName())
            if via is None:
                fail(f"{source.getName()}: no via {call[1].getName()} in the patched database")
            translated.append(("via", via))
        elif kind == "iterm":
            inst = block.findInst(call[1].getInst().getName())
            iterm = inst.findITerm(call[1].getMTerm().getName()) if inst else None
            if iterm is None:
                fail(f"{source.getName()}: no pin {wire_trim.pin_name(call[1])} in the patched database")
            translated.append(("iterm", iterm))
        elif kind == "bterm":
            translated.append(("bterm", block.findBTerm(call[1].getName())))
        else:
            translated.append(call)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    wire = odb.dbWire.create(target)
    wire_trim.encode(wire, translated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="database of the mapping, with the base's hierarchy")
    parser.add_argument("--routed", required=True, help="database read from the spliced DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line (routed, trimmed or extended)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    databases = []
    for path in (args.patched, args.routed):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        if db.getChip() is None:
            fail(f"no block in {path}")
        databases.append(db)
    patched = databases[0].getChip().getBlock()
    routed = databases[1].getChip().getBlock()
    names = sorted({line.strip() for line in open(args.nets) if line.strip()})
    if not names:
        fail(f"no nets listed in {args.nets}")

    for name in names:
        target, source = patched.findNet(name), routed.findNet(name)
        if target is None or source is None:
            fail(f"net {name} is missing from one of the databases")
        if connections(target) != connections(source):
            fail(f"net {name} has other connections in the routed database")
        if source.getWire() is None:
            if target.getWire() is not None:
                odb.dbWire.destroy(target.getWire())
            continue
        copy_wire(source, target, patched)

    # the two databases as one: instances, connections and the wires of every net
    instances = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                 for inst in patched.getInsts()}
    others = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in routed.getInsts()}
    if instances != others:
        differ = sorted(set(instances.items()) ^ set(others.items()))
        fail(f"{len(differ)} instances differ, first {differ[:2]}")
    patched_nets = {net.getName(): net for net in patched.getNets()}
    routed_nets = {net.getName(): net for net in routed.getNets()}
    if patched_nets.keys() != routed_nets.keys():
        fail(f"the nets differ: {sorted(patched_nets.keys() ^ routed_nets.keys())[:5]}")
    differ = [name for name in sorted(routed_nets)
              if connections(patched_nets[name]) != connections(routed_nets[name])
              or (not routed_nets[name].isSpecial()
                  and wire_shapes(patched_nets[name]) != wire_shapes(routed_nets[name]))]
    if differ:
        fail(f"{len(differ)} nets differ in connections or wires, first {differ[:5]}")
    odb.write_db(databases[0], args.out)
    print(f"wire_copy: {len(names)} changed nets copied; {len(instances)} instances and {len(routed_nets)} nets "
          f"(connections and wires) equal in the two databases")


if __name__ == "__main__":
    main()
