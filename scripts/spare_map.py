#!/usr/bin/env python3
"""Maps a metal-only change onto the routed database's free spare cells.

Run with openroad -python. The change comes from scripts/eco_patch.py --metal-json: an endpoint either takes an
existing net, or keeps its data behind an AND NOT of an existing select net. Each sample's bits (the endpoints on one
select) take two spare groups, three bits each: a mux2_1 with its A1 left on the tie, a nand2_1 into an inv_1, and an
a21oi_1 (B1 left on the tie) into an inv_2. One nor2_1 with B left on the tie inverts the select for the sample, and a
buf_2 repeats the select where the estimate asks for it. Every net that the change creates or extends is estimated at
the slow corner before routing; the mapping stops when a sample has too few free spares within reach, or when no
choice keeps every estimate within the limits. The edited database is then simulated against the new netlist.

    openroad -python -no_splash -exit scripts/spare_map.py --odb BASE.odb --change CHANGE.json --json NEW.json \
        --lib SLOW.lib --out-odb MAPPED.odb --out-nets NETS.txt --report MAP.txt
"""
import argparse
import itertools
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
KINDS = ("mux2_1", "nand2_1", "a21oi_1", "inv_1", "inv_2", "nor2_1", "buf_2")
# three bits a group: the cells of each slot, the data and select pins, and the output stage
SLOTS = (("mux2_1", None), ("nand2_1", "inv_1"), ("a21oi_1", "inv_2"))


def fail(message):
    print(f"spare_map: ERROR {message}")
    sys.exit(1)


# Liberty at the slow corner: input capacitances, and each output's transition tables and capacitance limit
def cell_bodies(path):
    text = open(path).read()
    bodies = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        bodies[match.group(1)] = text[match.end():position - 1]
    return bodies


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path):
        self.bodies = cell_bodies(path)
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        body = self.bodies.get(name)
        if body is None:
            fail(f"no Liberty cell {name}")
        pins = {}
        for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            start = match.end()
            following = re.search(r'\n\s{8}pin\s*\(', body[start:])
            end = start + following.start() if following else len(body)
            text = body[start:end]
            pin = {"direction": re.search(r"direction\s*:\s*\"?(\w+)", text).group(1)}
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", text)
            pin["capacitance"] = float(capacitance.group(1)) if capacitance else 0.0
            limit = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", text)
            pin["max_capacitance"] = float(limit.group(1)) if limit else None
            tables = []
            for table in re.finditer(r"(?:rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
                inner = table.group(1)
                slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner).group(1))
                loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner).group(1))
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", inner, re.S).group(1))
                if len(values) != len(slews) * len(loads):
                    fail(f"{name}/{match.group(1)}: a transition table of unexpected size")
                tables.append((slews, loads, [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]))
            pin["tables"] = tables
            pins[match.group(1)] = pin
        self.cells[name] = pins
        return pins

    def transition(self, cell, pin, slew, load):
        tables = self.cell(cell)[pin]["tables"]
        if not tables:
            fail(f"{cell}/{pin} has no transition table")
        return max(interpolate(table, slew, load) for table in tables)


def interpolate(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, row_share = bracket(slews, slew)
    column, column_share = bracket(loads, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_share
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_share
    return low + (high - low) * row_share


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tree_length(points):
    """Rectilinear minimum spanning tree, an upper bound of the Steiner tree within a factor of 1.5."""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    distance = [manhattan(points[0], point) for point in points[1:]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=lambda i: distance[i])
        total += distance[index]
        point = rest.pop(index)
        distance.pop(index)
        distance = [min(d, manhattan(point, other)) for d, other in zip(distance, rest)]
        inside.append(point)
    return total


# Direct slots by form: the cells, the select-side pins (on a copy of the select, or of its AND inputs), the data
# pin, the joins inside the slot, the output and the inputs left on the tie.
def recipe(cells, side, data, inside, output, tied=()):
    return {"cells": cells, "side": side, "data": data, "inside": inside, "output": output, "tied": tied}


DIRECT_SLOTS = {
    # data OR select on an and2 select: on its inputs, or on the select itself
    "or_and2": [recipe(("a21oi_1", stage), [("input0", "a21oi_1", "A1"), ("input1", "a21oi_1", "A2")],
                       [("a21oi_1", "B1")], [(("a21oi_1", "Y"), [(stage, "A")])], (stage, "Y"))
                for stage in ("inv_1", "inv_2")]
    + [recipe(("nor2_1", stage), [("select", "nor2_1", "B")], [("nor2_1", "A")], [(("nor2_1", "Y"), [(stage, "A")])],
              (stage, "Y")) for stage in ("inv_1", "inv_2")],
    # data OR select on another select, as a nor2 or as an a21oi with both AND inputs on the select
    "or": [recipe(("nor2_1", stage), [("select", "nor2_1", "B")], [("nor2_1", "A")], [(("nor2_1", "Y"), [(stage, "A")])],
                  (stage, "Y")) for stage in ("inv_1", "inv_2")]
    + [recipe(("a21oi_1", stage), [("select", "a21oi_1", "A1"), ("select", "a21oi_1", "A2")], [("a21oi_1", "B1")],
              [(("a21oi_1", "Y"), [(stage, "A")])], (stage, "Y")) for stage in ("inv_1", "inv_2")],
    # data AND NOT select: a mux with A1 on the tie (X = S ? A1 : A0), or the data inverted (by an inverter, or by a
    # nand2 on both inputs) into a nor2 on the select or an a21oi with B1 on it (Y = !(!data | select))
    "and_not": [recipe(("mux2_1",), [("select", "mux2_1", "S")], [("mux2_1", "A0")], [], ("mux2_1", "X"), ("A1",))]
    + [recipe((stage, "nor2_1"), [("select", "nor2_1", "B")], [(stage, "A")], [((stage, "Y"), [("nor2_1", "A")])],
              ("nor2_1", "Y")) for stage in ("inv_1", "inv_2")]
    + [recipe(("nand2_1", "a21oi_1"), [("select", "a21oi_1", "B1")], [("nand2_1", "A"), ("nand2_1", "B")],
              [(("nand2_1", "Y"), [("a21oi_1", "A1"), ("a21oi_1", "A2")])], ("a21oi_1", "Y"))]
    + [recipe(("nand2_1", "nor2_1"), [("select", "nor2_1", "B")], [("nand2_1", "A"), ("nand2_1", "B")],
              [(("nand2_1", "Y"), [("nor2_1", "A")])], ("nor2_1", "Y"))],
}


def map_direct(args, block, library, change, groups, tie_of, free, place, say, report, net_points, estimate,
               kind_cell, pin_cap, check_and_write):
    """Each gate on its own select: data OR select on an and2 select as an a21oi_1 with A1 and A2 on the select's
    inputs and B1 on the data, into an inverter; data OR select on another select as a nor2_1 into an inverter; data
    AND NOT select as a mux2_1 with S on the select, A0 on the data and A1 left on the group's tie (low)."""
    bits = []
    reconnect = []
    for entry in change:
        name, pin = entry["endpoint"].rsplit("/", 1)
        inst = block.findInst(eco_patch.escaped(name))
        if inst is None:
            fail(f"no instance {name}")
        if entry["form"] == "net":
            net = block.findNet(eco_patch.escaped(entry["net"]))
            if net is None:
                fail(f"no net {entry['net']}")
            reconnect.append((inst, pin, net))
            continue
        select = block.findNet(eco_patch.escaped(entry["select"]))
        sources = [block.findNet(eco_patch.escaped(source)) for source in entry["sources"]]
        if select is None or None in sources:
            fail(f"{entry['endpoint']}: a net of the change is not in the database")
        # the select side may take any database net of the same value (a buffered copy), the net itself first
        def nets_of(names):
            nets = [block.findNet(eco_patch.escaped(name)) for name in names]
            return [net for net in nets if net is not None and not net.isSpecial()]
        sides = {"select": nets_of(entry.get("select_copies", [entry["select"]]))}
        if not entry["value"]:
            form = "and_not"
        elif "select_inputs" in entry:
            form = "or_and2"
            sides["input0"], sides["input1"] = (nets_of(names) for names in entry["select_inputs"])
        else:
            form = "or"
        # The present net comes first as the data: it keeps its driver's access, where a net left with its driver
        # alone would lose it.
        data = block.findNet(eco_patch.escaped(entry["data"]))
        sources = [data] + [source for source in sources if source.getName() != data.getName()]
        bits.append({"inst": inst, "pin": pin, "data": data, "select": select, "form": form, "sources": sources,
                     "sides": sides})

    def endpoint(bit):
        return (bit["inst"].getName(), bit["pin"])

    def side_choices(bit, number, slot):
        """For each select-side pin of a slot, the cheapest nets of the right value by the wire that they add."""
        choices = []
        for side, cell, pin in slot["side"]:
            nets = bit["sides"][side]
            ranked = []
            for net in nets:
                points, sinks, driver = net_points(net)
                # a copy driven by a port or by a cell whose tables this reader does not take (a register) is left out
                if driver is None or not library.cell(driver[0])[driver[1]]["tables"]:
                    continue
                grown = estimate(driver, points + [place[number]], sinks + pin_cap(cell, pin))
                if not grown["ok"]:
                    continue
                added = grown["wire"] - tree_length(points) * args.detour
                ranked.append((added + args.pin_penalty * len(points), net.getName(), net))
            choices.append([(cost, net, cell, pin) for cost, _, net in sorted(ranked)[:args.side_choices]])
        return choices

    # A group's tie must trim clean once the slots' inputs leave it (scripts/wire_trim.py); checked on a copy of the
    # database, so that this one keeps its connections in their order.
    import wire_trim
    copy = odb.dbDatabase.create()
    odb.read_db(copy, args.odb)
    copy_block = copy.getChip().getBlock()
    trims = {}

    def tie_trims(number, pins):
        key = (number, frozenset(pins))
        if key not in trims:
            tie = copy_block.findNet(tie_of[number].getName())
            iterms = [copy_block.findInst(groups[number][kind].getName()).findITerm(pin) for kind, pin in sorted(pins)]
            tie.setDoNotTouch(False)
            for iterm in iterms:
                iterm.getInst().setDoNotTouch(False)
                iterm.disconnect()
            try:
                wire_trim.trim(copy_block, tie, lost=iterms, apply=False, cut=True)
                trims[key] = None
            except wire_trim.TrimError as error:
                trims[key] = str(error)
            for iterm in iterms:
                iterm.connect(tie)
        return trims[key]

    def cut_pins(number, slot):
        """The slot's inputs that leave the tie."""
        pins = set()
        for cell in slot["cells"]:
            for iterm in groups[number][cell].getITerms():
                if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND") \
                        and not (cell == slot["cells"][0] and iterm.getMTerm().getName() in slot["tied"]):
                    pins.add((cell, iterm.getMTerm().getName()))
        return pins

    # free spares within reach of each bit, and the bit's slots with their own estimates
    short = []
    options = []
    for bit in bits:
        flop = centre(bit["inst"])
        near = sorted((manhattan(flop, place[number]), number) for number in groups
                      if manhattan(flop, place[number]) <= args.reach)
        counts = {kind: sum(kind in free[number] for _, number in near) for kind in KINDS}
        say(f"bit {bit['inst'].getName()}/{bit['pin']} ({bit['form']} on {bit['select'].getName()}): "
            f"{len(near)} groups within {args.reach:.0f} um: "
            + ", ".join(f"g{number:02d} at {distance:.0f} um" for distance, number in near[:8])
            + (" ..." if len(near) > 8 else ""))
        say("  free within reach: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS))
        found = []
        untrimmed = 0
        for distance, number in near:
            for slot in DIRECT_SLOTS[bit["form"]]:
                cells = slot["cells"]
                if not all(cell in free[number] for cell in cells):
                    continue
                trim_fault = tie_trims(number, cut_pins(number, slot))
                if trim_fault is not None:
                    untrimmed += 1
                    if args.verbose:
                        say(f"    g{number:02d} {'+'.join(cells)}: {trim_fault}")
                    continue
                output = estimate((kind_cell(slot["output"][0]), slot["output"][1]), [place[number], flop],
                                  library.cell(bit["inst"].getMaster().getName())[bit["pin"]]["capacitance"])
                choices = side_choices(bit, number, slot)
                if not all(choices):
                    continue
                for rank, source in enumerate(bit["sources"]):
                    points, sinks, driver = net_points(source, {endpoint(bit)})
                    data = estimate(driver, points + [place[number]],
                                    sinks + sum(pin_cap(cell, pin) for cell, pin in slot["data"]))
                    added = data["wire"] - tree_length(points) * args.detour
                    cost = added + args.pin_penalty * len(points) + output["wire"] + rank
                    for picks in itertools.product(*choices):
                        found.append({"group": number, "cells": cells, "slot": slot, "source": source, "data": data,
                                      "output": output, "cost": cost + sum(pick[0] for pick in picks),
                                      "side": [(net, cell, pin) for _, net, cell, pin in picks],
                                      "ok": data["ok"] and output["ok"], "distance": distance})
        say(f"  slots whose group's tie would not trim clean: {untrimmed}")
        good = sorted((item for item in found if item["ok"]), key=lambda item: item["cost"])
        if not good:
            short.append(f"{bit['inst'].getName()}/{bit['pin']}: no free {bit['form']} slot "
                         f"within {args.reach:.0f} um keeps its data and output nets within the limits")
            say(f"  short: {short[-1]}")
            for item in sorted(found, key=lambda item: item["cost"])[:3]:
                say(f"  closest: g{item['group']:02d} data {item['source'].getName()} {item['data']['slew']:.3f} ns, "
                    f"output {item['output']['slew']:.3f} ns")
        options.append(good[:args.top])
        if args.verbose:
            for item in good[:args.top]:
                say(f"    option g{item['group']:02d} {'+'.join(item['cells'])} cost {item['cost']:.0f}")
    if short:
        report.close()
        fail("; ".join(short))

    # bits that share a select-side net are chosen together, so that its added loads are estimated as one
    cluster_of = list(range(len(bits)))

    def root(index):
        while cluster_of[index] != index:
            index = cluster_of[index]
        return index
    side_names = {}
    for index, bit in enumerate(bits):
        for net in {net for item in options[index] for net, _, _ in item["side"]}:
            if net.getName() in side_names and root(index) != root(side_names[net.getName()]):
                cluster_of[root(index)] = root(side_names[net.getName()])
            side_names.setdefault(net.getName(), index)
    clusters = {}
    for index in range(len(bits)):
        clusters.setdefault(root(index), []).append(index)

    chosen = {}
    taken = set()
    side_estimates = {}
    for members in clusters.values():
        best = None
        tried = 0

        def joint_estimates(picks):
            added = {}
            for index, item in zip(members, picks):
                for net, cell, pin in item["side"]:
                    added.setdefault(net.getName(), (net, []))[1].append((place[item["group"]], pin_cap(cell, pin)))
            estimates = {}
            for name, (net, loads) in added.items():
                points, sinks, driver = net_points(net)
                estimates[name] = estimate(driver, points + [point for point, _ in loads],
                                           sinks + sum(cap for _, cap in loads))
                estimates[name]["before"] = tree_length(points) * args.detour
            return estimates

        # depth first, cut where a shared net breaks its limits or the cost passes the best so far
        def search(position, picks, used):
            nonlocal best, tried
            estimates = joint_estimates(picks)
            if not all(item["ok"] for item in estimates.values()):
                return
            total = sum(item["cost"] for item in picks)
            if best is not None and total >= best[0]:
                return
            if position == len(members):
                tried += 1
                # a group that holds two slots must still trim clean with both
                by_group = {}
                for item in picks:
                    by_group.setdefault(item["group"], set()).update(cut_pins(item["group"], item["slot"]))
                if any(tie_trims(number, pins) is not None for number, pins in by_group.items()
                       if sum(item["group"] == number for item in picks) > 1):
                    return
                total += sum(item["wire"] - item["before"] for item in estimates.values())
                if best is None or total < best[0]:
                    best = (total, list(picks), estimates)
                return
            for item in options[members[position]]:
                cells = {(item["group"], cell) for cell in item["cells"]}
                if cells & used or cells & taken:
                    continue
                search(position + 1, picks + [item], used | cells)
        search(0, [], set())
        names = ", ".join(f"{bits[index]['inst'].getName()}/{bits[index]['pin']}" for index in members)
        say(f"choices tried for {names}: {tried}")
        if best is None:
            # the estimates of the cheapest choice of distinct cells, for the record
            for first in options[members[0]][:3]:
                for item in (options[members[1]] if len(members) > 1 else [None]):
                    picks = [first] + ([item] if item else [])
                    if item and {(first["group"], cell) for cell in first["cells"]} & \
                            {(item["group"], cell) for cell in item["cells"]}:
                        continue
                    for name, value in joint_estimates(picks).items():
                        say(f"  closest: g{first['group']:02d}{' and g%02d' % item['group'] if item else ''}: {name} "
                            f"wire {value['wire']:.0f} um, load {value['load'] * 1000:.1f} fF, slew {value['slew']:.3f} ns")
                    break
            report.close()
            fail(f"no choice of free spares keeps the select-side nets of {names} within the limits")
        for index, item in zip(members, best[1]):
            chosen[index] = item
            taken.update((item["group"], cell) for cell in item["cells"])
        side_estimates.update(best[2])
    for name, item in sorted(side_estimates.items()):
        say(f"  estimate {name} with its added loads: wire {item['wire']:.0f} um (was {item['before']:.0f}), "
            f"load {item['load'] * 1000:.1f} fF, slew {item['slew']:.3f} ns")

    # edits: free names first, then each bit on its slot
    taken_names = [item.getName() for item in list(block.getNets()) + list(block.getInsts())
                   if item.getName().startswith(args.prefix)]
    if taken_names:
        fail(f"the prefix {args.prefix} is taken in the database: {' '.join(sorted(taken_names)[:5])}")
    changed_nets = set()
    gained = set()
    lost = {}
    new_pins = {}
    created_nets = set()
    created = 0

    def new_net():
        nonlocal created
        net = odb.dbNet_create(block, f"{args.prefix}net{created}")
        if net is None:
            fail(f"cannot create net {args.prefix}net{created}")
        created += 1
        created_nets.add(net.getName())
        return net

    # the access vias of a pin on its net's routed wire, where its new net must reach it again to leave li1 as it is
    decoded = {}

    def access_points(net, iterm):
        if net.getName() not in decoded:
            decoded[net.getName()] = wire_trim.pieces(wire_trim.decode(net.getWire(), net.getName()))
        pin_rects = [rect for layer, rect in wire_trim.iterm_rects(iterm) if layer == "li1"]
        return sorted({(piece["x"], piece["y"]) for piece in decoded[net.getName()].values()
                       if piece["kind"] == "via" and piece["from"] == "li1"
                       and any(layer == "li1" and wire_trim.touches(rect, pin_rect)
                               for layer, rect in wire_trim.via_rects(piece["via"], piece["x"], piece["y"])
                               for pin_rect in pin_rects)})

    accesses = []

    def join(inst, pin, net):
        iterm = inst.findITerm(pin)
        before = iterm.getNet()
        if before is not None:
            changed_nets.add(before.getName())
            lost.setdefault(before.getName(), []).append(iterm)
            if before.getWire() is not None:
                accesses.extend((f"{inst.getName()}/{pin}", x, y) for x, y in access_points(before, iterm))
            iterm.disconnect()
        iterm.connect(net)
        changed_nets.add(net.getName())
        gained.add(net.getName())
        new_pins.setdefault(net.getName(), []).append(f"{inst.getName()}/{pin}")
        say(f"  {inst.getName()}/{pin}: {before.getName() if before else 'open'} -> {net.getName()}")

    used_cells = []
    used_groups = set()

    def take(number, kind):
        inst = groups[number][kind]
        inst.setDoNotTouch(False)
        tie_of[number].setDoNotTouch(False)
        used_cells.append(inst)
        used_groups.add(number)
        return inst

    faulted = False
    for index, bit in enumerate(bits):
        item = chosen[index]
        number, cells, source = item["group"], item["cells"], item["source"]
        say(f"bit {bit['inst'].getName()}/{bit['pin']}: g{number:02d} {'+'.join(cells)} at {item['distance']:.0f} um "
            f"from its register, data from {source.getName()}; data net {item['data']['slew']:.3f} ns, output "
            f"{item['output']['wire']:.0f} um {item['output']['slew']:.3f} ns")
        slot = item["slot"]
        members = {cell: take(number, cell) for cell in cells}
        for net, cell, pin in item["side"]:
            join(members[cell], pin, net)
        for cell, pin in slot["data"]:
            join(members[cell], pin, source)
        middle = None
        for (from_cell, from_pin), loads in slot["inside"]:
            middle = new_net()
            join(members[from_cell], from_pin, middle)
            for to_cell, to_pin in loads:
                join(members[to_cell], to_pin, middle)
        output = new_net()
        join(members[slot["output"][0]], slot["output"][1], output)
        if args.fault and not faulted and middle is not None and bit["form"] != "and_not":
            # the fault takes the first OR's register input ahead of its inverter, of the wrong polarity
            join(bit["inst"], bit["pin"], middle)
            faulted = True
        else:
            join(bit["inst"], bit["pin"], output)

    for inst, pin, net in reconnect:
        join(inst, pin, net)
        say(f"reconnected {inst.getName()}/{pin} to {net.getName()}")

    for inst in used_cells:
        inst.setDoNotTouch(True)
    for number in groups:
        tie_of[number].setDoNotTouch(True)

    # A net that only lost pins keeps the wiring that still serves, cut back to the pins that it keeps, and one that
    # only gained pins keeps all of its wiring and gets a branch to the new pins; the route stage holds that wiring.
    # Every other changed net, and a net whose trim fails, is routed again whole.
    lost_only = sorted(name for name in changed_nets - gained if block.findNet(name) is not None)
    gained_only = sorted(name for name in gained - set(lost) - created_nets)
    both = sorted((gained & set(lost)) - created_nets)
    trimmed = []
    extended = []
    anchors = {}
    rerouted = []
    for name in sorted(changed_nets):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        if (name in lost_only and args.trim) or (name in both and args.trim and args.extend):
            import wire_trim
            try:
                # A net that would fall into pieces is routed again whole instead, with every pin that it keeps held
                # to its base access via, as the pins that leave it are.
                figures = wire_trim.trim(block, net, None, lost=lost[name], gained=new_pins.get(name, ()), cut=True,
                                         apply=False)
                if len(figures["pieces"]) > 1:
                    for iterm in net.getITerms():
                        accesses.extend((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", x, y)
                                        for x, y in access_points(net, iterm))
                    say(f"  {name}: the trim would leave {len(figures['pieces'])} pieces; routed again whole, every "
                        f"pin on its base access via")
                    odb.dbWire_destroy(net.getWire())
                    rerouted.append(name)
                    continue
                wire_trim.trim(block, net, say, lost=lost[name], gained=new_pins.get(name, ()), cut=True)
                trimmed.append(name)
                if name in both:
                    extended.append(name)
                continue
            except wire_trim.TrimError as error:
                say(f"  {name}: not trimmed ({error}); routed again whole")
        elif name in gained_only and args.extend:
            extended.append(name)
            continue
        odb.dbWire_destroy(net.getWire())
        rerouted.append(name)
    say(f"cells used: {len(used_cells)} in {len(used_groups)} groups, nets created: {created}, "
        f"nets changed: {len(changed_nets)}: {len(trimmed)} trimmed, {len(extended)} extended, {len(rerouted)} routed "
        f"again whole, {len(created_nets)} new")
    for title, names in (("trimmed", trimmed), ("extended", extended), ("routed again whole", rerouted)):
        say(f"  {title}: {' '.join(names) or 'none'}")
    if args.out_trimmed:
        with open(args.out_trimmed, "w") as listing:
            listing.write("".join(name + "\n" for name in trimmed))
    if args.out_accesses:
        with open(args.out_accesses, "w") as listing:
            listing.write("".join(f"{pin} {x} {y}\n" for pin, x, y in accesses))
    if args.out_extended:
        with open(args.out_extended, "w") as listing:
            listing.write("".join(" ".join([name] + [f"new:{pin}" for pin in new_pins.get(name, [])]
                                           + [f"anchor:{pin}" for pin in anchors.get(name, [])]) + "\n"
                                  for name in extended))
    check_and_write(changed_nets - (set(trimmed) - set(extended)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--change", required=True, help="eco_patch.py --metal-json")
    parser.add_argument("--json", required=True, help="the new netlist, flattened by Yosys")
    parser.add_argument("--lib", required=True, help="Liberty of the slow corner")
    parser.add_argument("--out-odb", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=150.0,
                        help="um from the centre of a sample's registers to a group's centre, as eco/spares.tcl places them")
    parser.add_argument("--max-slew", type=float, default=0.5, help="ns, the SDC's set_max_transition")
    parser.add_argument("--margin", type=float, default=0.1, help="share of the limits kept free by the estimate")
    parser.add_argument("--input-slew", type=float, default=0.5, help="ns, assumed at every driver's input")
    parser.add_argument("--wire-cap", type=float, default=0.215e-3, help="pF/um, the highest of met1 to met3")
    parser.add_argument("--detour", type=float, default=1.25, help="routed length over the spanning tree")
    parser.add_argument("--fault", choices=["polarity"],
                        help="give the first mux the select in place of its inverse (with --direct: the first OR's "
                        "register input from ahead of its inverter), to see the check fail")
    parser.add_argument("--direct", action="store_true",
                        help="map each gate directly on its select: an OR on an and2 select as an a21oi_1 on the "
                        "select's inputs into an inverter, an OR on another select as a nor2_1 into an inverter, an "
                        "AND NOT as a mux2_1 with its A1 left on the tie; no inverted select")
    parser.add_argument("--prefix", default="eco13_", help="prefix of the nets that the mapping creates")
    parser.add_argument("--trim", action="store_true",
                        help="with --direct, keep the wiring of nets that only lost pins, cut back to the pins they keep "
                        "(scripts/wire_trim.py), instead of routing them again")
    parser.add_argument("--out-trimmed", help="with --direct, the nets kept trimmed, one a line")
    parser.add_argument("--out-accesses", help="with --direct, each pin that leaves a routed net and its access via "
                        "there (INSTANCE/PIN X Y in database units), one a line")
    parser.add_argument("--extend", action="store_true",
                        help="with --direct, keep the wiring of nets that only gained pins, to be extended by a branch")
    parser.add_argument("--out-extended", help="with --extend, each extended net with its new pins (new:INSTANCE/PIN) "
                        "and, for a net cut into pieces, one pin of each (anchor:INSTANCE/PIN), one net a line")
    parser.add_argument("--pin-penalty", type=float, default=0.0,
                        help="with --direct, um of cost for each pin of a net that the change extends")
    parser.add_argument("--side-choices", type=int, default=3,
                        help="with --direct, the cheapest nets of the select's value tried for each select-side pin")
    parser.add_argument("--verbose", action="store_true", help="with --direct, say why each slot is left out")
    parser.add_argument("--top", type=int, default=12, help="with --direct, the cheapest slots of each bit searched")
    args = parser.parse_args()

    library = Library(args.lib)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    change = json.load(open(args.change))
    report = open(args.report, "w")

    def say(line):
        print(f"spare_map: {line}")
        report.write(line + "\n")

    # spare groups and their free members: inputs all on the group's tie, output open
    groups = {}
    tie_of = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    for number, members in groups.items():
        if "conb_1" not in members:
            fail(f"group {number} has no tie")
        tie_of[number] = members["conb_1"].findITerm("LO").getNet()

    def is_free(inst, number):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or net.getName() != tie_of[number].getName()):
                return False
            if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                return False
        return True

    free = {number: {kind for kind, inst in members.items() if kind in KINDS and is_free(inst, number)}
            for number, members in groups.items()}
    place = {number: tuple(sum(centre(inst)[axis] for inst in members.values()) / len(members) for axis in (0, 1))
             for number, members in groups.items()}
    say(f"spare groups: {len(groups)}; free cells by kind: "
        + ", ".join(f"{kind} {sum(kind in kinds for kinds in free.values())}" for kind in KINDS))

    # pin places of a net, and the estimate of a driver on a net with added and removed pins
    def net_points(net, leave_out=()):
        points, sinks = [], 0.0
        driver = None
        for iterm in net.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or (iterm.getInst().getName(), iterm.getMTerm().getName()) in leave_out:
                continue
            points.append(centre(iterm.getInst()))
            if iterm.isOutputSignal():
                driver = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            else:
                sinks += library.cell(iterm.getInst().getMaster().getName())[iterm.getMTerm().getName()]["capacitance"]
        for bterm in net.getBTerms():
            ok, x, y = bterm.getFirstPinLocation()
            if ok:
                points.append((x / 1000.0, y / 1000.0))
        return points, sinks, driver

    # the register input leaves the net that it reads now
    def endpoint(bit):
        return (bit["inst"].getName(), bit["pin"])

    def estimate(driver, points, sinks):
        cell, pin = driver
        wire = tree_length(points) * args.detour
        load = sinks + wire * args.wire_cap
        slew = library.transition(cell, pin, args.input_slew, load)
        limit = library.cell(cell)[pin]["max_capacitance"]
        ok = slew <= args.max_slew * (1 - args.margin) and (limit is None or load <= limit * (1 - args.margin))
        return {"wire": wire, "load": load, "slew": slew, "ok": ok}

    def kind_cell(kind):
        return f"sky130_fd_sc_hd__{kind}"

    def pin_cap(kind, pin):
        return library.cell(kind_cell(kind))[pin]["capacitance"]

    def check_and_write(changed_nets):
        # the edited database against the new netlist on fresh random values
        liberty = eco_patch.read_liberty(args.lib)
        eco_patch.SEED = "bde-metal"
        mapped = eco_patch.read_database(block, liberty)
        new = eco_patch.read_new(args.json, liberty)
        match, added, _ = eco_patch.match_registers(mapped, new, "spare_")
        if added:
            fail(f"registers only in the new netlist: {added[:5]}")
        new_state = {name for name in new.cells if new.kind(name) in ("register", "latch")}
        mapped.simulate(lambda name: name)
        new.simulate(lambda name: match.get(name, "new:" + name))
        left = eco_patch.changed_endpoints(mapped, new, match, new_state, ["scan_out*"])
        say(f"check: {len(left)} endpoints of the mapped database differ from the new netlist")
        for name, pin, _ in left[:20]:
            say(f"  {name}/{pin}")
        if left:
            report.close()
            fail("the mapping does not match the new netlist")

        # free spares left, and the worst distance from a logic cell to a free spare of each kind
        free_after = {number: {kind for kind, inst in members.items() if kind in KINDS and is_free(inst, number)}
                      for number, members in groups.items()}
        logic = [centre(inst) for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and not SPARE.match(inst.getName())
                 and not re.search(r"(fill|decap|tap|conb)", inst.getMaster().getName())]
        for kind in KINDS:
            places = [place[number] for number in groups if kind in free_after[number]]
            worst = max(min(manhattan(point, other) for other in places) for point in logic) if places else float("inf")
            say(f"free {kind}: {len(places)} left, worst distance from a logic cell {worst:.1f} um (Manhattan)")

        odb.write_db(db, args.out_odb)
        with open(args.out_nets, "w") as listing:
            listing.write("\n".join(sorted(name for name in changed_nets if block.findNet(name) is not None)) + "\n")
        report.close()


    if args.direct:
        map_direct(args, block, library, change, groups, tie_of, free, place, say, report, net_points, estimate,
                   kind_cell, pin_cap, check_and_write)
        return

    # the bits of each sample, by select net; the data behind an OR of the same select is taken from ahead of it
    samples = {}
    reconnect = []
    for entry in change:
        name, pin = entry["endpoint"].rsplit("/", 1)
        inst = block.findInst(eco_patch.escaped(name))
        if inst is None:
            fail(f"no instance {name}")
        if entry["form"] == "net":
            reconnect.append((inst, pin, entry["net"]))
            continue
        if entry["value"] != 0:
            fail(f"{entry['endpoint']}: only an AND NOT of the select is mapped")
        data = block.findNet(eco_patch.escaped(entry["data"]))
        select = block.findNet(eco_patch.escaped(entry["select"]))
        sources = [data]
        driver = next((iterm for iterm in data.getITerms() if iterm.isOutputSignal()), None)
        if driver is not None and re.search(r"__or2_\d+$", driver.getInst().getMaster().getName()):
            inputs = [iterm.getNet() for iterm in driver.getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
            others = [net for net in inputs if net.getName() != select.getName()]
            if len(inputs) == 2 and len(others) == 1:
                sources.insert(0, others[0])
        samples.setdefault(select.getName(), []).append({"inst": inst, "pin": pin, "data": data, "sources": sources})

    # The inverted select is a NAND of the select's AND inputs, made in one group: the AND's inputs come from strong
    # drivers, while the AND itself cannot carry a net to the nearest group.
    for select, bits in samples.items():
        driver = next((iterm for iterm in block.findNet(select).getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not re.search(r"__and2_\d+$", driver.getInst().getMaster().getName()):
            fail(f"{select} is not driven by an AND of two nets")
        bits[0]["and_inputs"] = [driver.getInst().findITerm(pin).getNet() for pin in ("A", "B")]

    # groups within reach of each sample, with their free cells
    here = {select: tuple(sum(centre(bit["inst"])[axis] for bit in bits) / len(bits) for axis in (0, 1))
            for select, bits in samples.items()}
    near = {}
    short = []
    for select, bits in sorted(samples.items()):
        near[select] = sorted((math.dist(here[select], place[number]), number) for number in groups
                              if math.dist(here[select], place[number]) <= args.reach)
        counts = {kind: sum(kind in free[number] for _, number in near[select]) for kind in KINDS}
        say(f"sample on {select}: {len(bits)} bits, registers around ({here[select][0]:.1f}, {here[select][1]:.1f}) um; "
            f"{len(near[select])} groups within {args.reach:.0f} um: "
            + ", ".join(f"g{number:02d} at {distance:.0f} um" for distance, number in near[select]))
        say("  free within reach: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS))
        slots = sum(all(kind in free[number] for kind in slot if kind) for _, number in near[select] for slot in SLOTS)
        if slots < len(bits) + 1:
            short.append(f"{select}: {slots} bit slots within reach for {len(bits)} bits and the inverted select")
            say(f"  short: {short[-1]}")
    candidates = sorted({number for items in near.values() for _, number in items})

    # a generator of the inverted select: (group, cell, repeated by the group's buf_2)
    def generators(select):
        for _, number in near[select]:
            for cell in ("nand2_1", "a21oi_1"):
                if cell not in free[number]:
                    continue
                for repeated in (False, True):
                    if not repeated or "buf_2" in free[number]:
                        yield (number, cell, repeated)

    def bit_cost(bit, number, slot):
        best = None
        flop = centre(bit["inst"])
        for source in bit["sources"]:
            points, sinks, driver = net_points(source, {endpoint(bit)})
            data_pin = {"mux2_1": "A1", "nand2_1": "A", "a21oi_1": "A1"}[slot[0]]
            data = estimate(driver, points + [place[number]], sinks + pin_cap(slot[0], data_pin))
            stage = slot[1] or slot[0]
            output = estimate((kind_cell(stage), "Y" if slot[1] else "X"), [place[number], flop],
                              library.cell(bit["inst"].getMaster().getName())[bit["pin"]]["capacitance"])
            if data["ok"] and output["ok"]:
                cost = data["wire"] + output["wire"] + (0 if source is bit["sources"][0] else 1.0)
                if best is None or cost < best[0]:
                    best = (cost, source, data, output)
        return best

    all_bits = [(select, bit) for select in sorted(samples) for bit in samples[select]]
    all_slots = [(number, slot) for number in candidates for slot in SLOTS
                 if all(kind in free[number] for kind in slot if kind)]
    table = [[bit_cost(bit, number, slot) if any(n == number for _, n in near[select]) else None
              for number, slot in all_slots] for select, bit in all_bits]

    def assign(cost):
        """Least-cost assignment of rows to distinct columns (rows <= columns); None where a row has no column."""
        rows, columns = len(cost), len(cost[0])
        big = 1e9
        u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
        owner, way = [0] * (columns + 1), [0] * (columns + 1)
        for row in range(1, rows + 1):
            owner[0] = row
            column0 = 0
            least = [math.inf] * (columns + 1)
            used = [False] * (columns + 1)
            while True:
                used[column0] = True
                row0, delta, column1 = owner[column0], math.inf, 0
                for column in range(1, columns + 1):
                    if not used[column]:
                        value = cost[row0 - 1][column - 1]
                        value = (big if value is None else value) - u[row0] - v[column]
                        if value < least[column]:
                            least[column], way[column] = value, column0
                        if least[column] < delta:
                            delta, column1 = least[column], column
                for column in range(columns + 1):
                    if used[column]:
                        u[owner[column]] += delta
                        v[column] -= delta
                    else:
                        least[column] -= delta
                column0 = column1
                if owner[column0] == 0:
                    break
            while column0:
                column1 = way[column0]
                owner[column0] = owner[column1]
                column0 = column1
        result = [None] * rows
        for column in range(1, columns + 1):
            if owner[column]:
                result[owner[column] - 1] = column - 1
        if any(cost[row][result[row]] is None for row in range(rows)):
            return None
        return result

    # every pair of generators; the bits take the other free slots; all estimates within the limits
    best = None
    closest = None
    selects = sorted(samples)
    tried = 0
    assigned = 0
    for picks in itertools.product(*([] if short else list(generators(select)) for select in selects)):
        taken = {(number, cell) for number, cell, _ in picks}
        if len(taken) != len(picks):
            continue
        taken_buffers = [number for number, _, repeated in picks if repeated]
        if len(taken_buffers) != len(set(taken_buffers)):
            continue
        tried += 1
        cost = [[None if any((number, kind) in taken for kind in slot if kind) else entry[0] if entry else None
                 for (number, slot), entry in zip(all_slots, row)] for row in table]
        order = assign(cost)
        if order is None:
            continue
        assigned += 1
        estimates = {}
        total = sum(cost[row][order[row]] for row in range(len(all_bits)))
        for select, (number, cell, repeated) in zip(selects, picks):
            first, second = samples[select][0]["and_inputs"]
            gate_pins = ("A", "B") if cell == "nand2_1" else ("A1", "A2")
            for net, pin in zip((first, second), gate_pins):
                points, sinks, driver = net_points(net)
                estimates[f"{select} {net.getName()}"] = estimate(driver, points + [place[number]], sinks + pin_cap(cell, pin))
            loads = [all_slots[order[row]] for row, (other, _) in enumerate(all_bits) if other == select]
            pins = [place[slot_number] for slot_number, _ in loads]
            caps = sum(pin_cap(slot[0], {"mux2_1": "S", "nand2_1": "B", "a21oi_1": "A2"}[slot[0]]) for _, slot in loads)
            if repeated:
                estimates[f"{select} inverted"] = estimate((kind_cell(cell), "Y"), [place[number]] * 2, pin_cap("buf_2", "A"))
                estimates[f"{select} inverted, repeated"] = estimate((kind_cell("buf_2"), "X"), [place[number]] + pins, caps)
            else:
                estimates[f"{select} inverted"] = estimate((kind_cell(cell), "Y"), [place[number]] + pins, caps)
            total += sum(item["wire"] for name, item in estimates.items() if name.startswith(select))
        failing = sorted(name for name, item in estimates.items() if not item["ok"])
        if failing:
            if closest is None or len(failing) < len(closest[0]):
                closest = (failing, picks, {name: estimates[name] for name in failing})
            continue
        if best is None or total < best[0]:
            best = (total, picks, order, estimates)
    say(f"choices of the inverted selects tried: {tried}, with a bit for every register input: {assigned}")
    if best is None and closest is not None:
        failing, picks, items = closest
        say("closest choice: " + ", ".join(f"g{number:02d} {cell}{' with buf_2' if repeated else ''}"
                                           for number, cell, repeated in picks) + f"; {len(failing)} estimates over:")
        for name in failing:
            say(f"  {name}: wire {items[name]['wire']:.0f} um, load {items[name]['load'] * 1000:.1f} fF, "
                f"slew {items[name]['slew']:.3f} ns")
    if best is None:
        # the best that any group within reach gives each bit, for the record
        say(f"no choice keeps every estimate within {args.max_slew * (1 - args.margin):.3f} ns; best estimates by bit:")
        for select, bit in all_bits:
            flop = centre(bit["inst"])
            data_best, output_best = None, None
            for _, number in near[select]:
                for source in bit["sources"]:
                    points, sinks, driver = net_points(source, {endpoint(bit)})
                    data = estimate(driver, points + [place[number]], sinks + pin_cap("mux2_1", "A1"))
                    if data_best is None or data["slew"] < data_best[0]["slew"]:
                        data_best = (data, source, number, driver[0])
                for stage, pin in (("inv_2", "Y"), ("inv_1", "Y"), ("mux2_1", "X")):
                    output = estimate((kind_cell(stage), pin), [place[number], flop],
                                      library.cell(bit["inst"].getMaster().getName())[bit["pin"]]["capacitance"])
                    if output_best is None or output["slew"] < output_best[0]["slew"]:
                        output_best = (output, stage, number)
            data, source, number, driver = data_best
            row = all_bits.index((select, bit))
            within = sorted({f"g{slot_number:02d}" for (slot_number, _), entry in zip(all_slots, table[row]) if entry})
            say(f"  {bit['inst'].getName()}/{bit['pin']}: within the limits at {', '.join(within) or 'no group'}")
            say(f"  {bit['inst'].getName()}/{bit['pin']}: data {source.getName()} ({driver.replace('sky130_fd_sc_hd__', '')}) "
                f"to g{number:02d}: {data['wire']:.0f} um, {data['load'] * 1000:.1f} fF, {data['slew']:.3f} ns; "
                f"output {output_best[1]} of g{output_best[2]:02d}: {output_best[0]['wire']:.0f} um, "
                f"{output_best[0]['slew']:.3f} ns")
        report.close()
        fail("; ".join(short) if short else "no choice of spares within reach keeps every estimate within the limits")
    total, picks, order, estimates = best
    say(f"chosen: estimated wire {total:.0f} um in all")
    for name, item in sorted(estimates.items()):
        say(f"  estimate {name}: wire {item['wire']:.0f} um, load {item['load'] * 1000:.1f} fF, slew {item['slew']:.3f} ns")

    # edits
    changed_nets = set()
    created = 0
    taken_names = [item.getName() for item in list(block.getNets()) + list(block.getInsts())
                   if item.getName().startswith(args.prefix)]
    if taken_names:
        fail(f"the prefix {args.prefix} is taken in the database: {' '.join(sorted(taken_names)[:5])}")

    def new_net():
        nonlocal created
        net = odb.dbNet_create(block, f"{args.prefix}net{created}")
        if net is None:
            fail(f"cannot create net {args.prefix}net{created}")
        created += 1
        return net

    def join(inst, pin, net):
        iterm = inst.findITerm(pin)
        before = iterm.getNet()
        if before is not None:
            changed_nets.add(before.getName())
            iterm.disconnect()
        iterm.connect(net)
        changed_nets.add(net.getName())
        say(f"  {inst.getName()}/{pin}: {before.getName() if before else 'open'} -> {net.getName()}")

    used_cells = []
    used_groups = set()

    def take(number, kind):
        inst = groups[number][kind]
        inst.setDoNotTouch(False)
        tie_of[number].setDoNotTouch(False)
        used_cells.append(inst)
        used_groups.add(number)
        return inst

    inverted = {}
    faulted = False
    for select, (number, cell, repeated) in zip(selects, picks):
        first, second = samples[select][0]["and_inputs"]
        gate = take(number, cell)
        say(f"inverted select of {select}: g{number:02d} {cell} from {first.getName()} and {second.getName()}"
            + (", repeated by the group's buf_2" if repeated else ""))
        net = new_net()
        join(gate, "A" if cell == "nand2_1" else "A1", first)
        join(gate, "B" if cell == "nand2_1" else "A2", second)
        join(gate, "Y", net)
        if repeated:
            buffer = take(number, "buf_2")
            output = new_net()
            join(buffer, "A", net)
            join(buffer, "X", output)
            net = output
        inverted[select] = net

    for row, (select, bit) in enumerate(all_bits):
        number, slot = all_slots[order[row]]
        cost, source, data_estimate, output_estimate = table[row][order[row]]
        output = new_net()
        if slot[0] == "mux2_1":
            mux = take(number, "mux2_1")
            # X = S ? A1 : A0, with A0 left on the tie
            join(mux, "A1", source)
            join(mux, "S", block.findNet(select) if args.fault and not faulted else inverted[select])
            faulted = True
            join(mux, "X", output)
        else:
            gate = take(number, slot[0])
            stage = take(number, slot[1])
            middle = new_net()
            join(gate, "A" if slot[0] == "nand2_1" else "A1", source)
            join(gate, "B" if slot[0] == "nand2_1" else "A2", inverted[select])
            join(gate, "Y", middle)
            join(stage, "A", middle)
            join(stage, "Y", output)
        join(bit["inst"], bit["pin"], output)
        say(f"bit {bit['inst'].getName()}/{bit['pin']}: g{number:02d} {'+'.join(k for k in slot if k)} "
            f"at {manhattan(place[number], centre(bit['inst'])):.0f} um from its register, data from {source.getName()}; "
            f"data net {data_estimate['slew']:.3f} ns, output {output_estimate['wire']:.0f} um {output_estimate['slew']:.3f} ns")
        if not any(iterm.isInputSignal() for iterm in bit["data"].getITerms()):
            say(f"  {bit['data'].getName()} has no load left; its driver keeps its inputs")

    for inst, pin, name in reconnect:
        join(inst, pin, block.findNet(eco_patch.escaped(name)))
        say(f"reconnected {inst.getName()}/{pin} to {name}")

    for inst in used_cells:
        inst.setDoNotTouch(True)
    for number in groups:
        tie_of[number].setDoNotTouch(True)

    # wires of every changed net go; the route stage lays them again on met3 and below
    for name in sorted(changed_nets):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    say(f"cells used: {len(used_cells)} in {len(used_groups)} groups, nets created: {created}, "
        f"nets changed: {len(changed_nets)}")

    check_and_write(changed_nets)

if __name__ == "__main__":
    main()
