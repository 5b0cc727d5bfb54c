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
                        help="give the first mux the select in place of its inverse, to see the check fail")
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

    def new_net():
        nonlocal created
        net = odb.dbNet_create(block, f"eco13_net{created}")
        if net is None:
            fail(f"cannot create net eco13_net{created}")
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


if __name__ == "__main__":
    main()
