#!/usr/bin/env python3
"""Spare capacity beside the reconstruction sample banks and the register file's read data, at the slow corner.

    openroad -python -no_splash -exit scripts/spare_capacity.py --odb FINAL.odb --lib SLOW.lib
"""
import argparse
import itertools
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
import spare_map  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
KINDS = ("sdfxtp_1", "mux2_1", "a21oi_1", "buf_2", "inv_2", "inv_1", "nand2_1", "nor2_1")
TIE = PREFIX + "conb_1"
FIRST_STAGES = tuple(first for first, second in spare_map.SLOTS if second)
INVERTERS = ("inv_1", "inv_2")
# data, select and output pin of each slot's first cell
SLOT_PINS = {"mux2_1": ("A1", "S", "X"), "nand2_1": ("A", "B", "Y"), "a21oi_1": ("A1", "A2", "Y")}
# input and output pin of each cell that can invert a bank's select
GENERATORS = {"nor2_1": ("A", "Y"), "inv_2": ("A", "Y"), "inv_1": ("A", "Y")}
# weights of a slot's distance to its bank's inverted select, tried in turn
WEIGHTS = (1.0, 4.0)
BANKS = ("Y0=u_recon/g_luma[0].u_sample", "Cb=u_recon/g_chroma[0].u_sample",
         "Y1=u_recon/g_luma[1].u_sample", "Cr=u_recon/g_chroma[1].u_sample")
READ_DATA = "u_regfile/prdata[*]$_DFFE_PN0P_"
SLOW_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")


class CapacityError(Exception):
    pass


def fail(message):
    raise CapacityError(message)


def add_options(parser):
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lib", action="append", help="Liberty of the slow corner, repeated for more than one")
    parser.add_argument("--bank", action="append", metavar="NAME=INSTANCE",
                        help="a sample bank by the hierarchy of its registers, repeated; the four banks by default")
    parser.add_argument("--bits", type=int, default=10)
    parser.add_argument("--read-data", default=READ_DATA, help="the read data register, * as the wildcard")
    parser.add_argument("--read-data-groups", type=int, default=2)
    parser.add_argument("--reach", type=float, default=100.0, help="um from a group's centre to a register")
    parser.add_argument("--max-slew", type=float, default=0.5, help="ns, the SDC's set_max_transition")
    parser.add_argument("--margin", type=float, default=0.1, help="share of the limits kept free by the estimate")
    parser.add_argument("--input-slew", type=float, default=0.5, help="ns, assumed at every driver's input")
    parser.add_argument("--wire-cap", type=float, default=0.215e-3, help="pF/um, the highest of met1 to met3")
    parser.add_argument("--detour", type=float, default=1.25, help="routed length over the spanning tree")
    parser.add_argument("--generators", type=int, default=6, help="inverted-select choices of each bank searched")
    parser.add_argument("--search-limit", type=int, default=2000,
                        help="assignments tried before the check gives up and fails")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
    return database, block


# several Liberty files, each cell from the first that has it
class Libraries:
    def __init__(self, paths):
        self.libraries = []
        for path in paths:
            if not os.path.isfile(path):
                fail(f"no Liberty file {path}")
            library = spare_map.Library(path)
            if not library.bodies:
                fail(f"no cells read from {path}")
            self.libraries.append(library)

    def holder(self, cell):
        for library in self.libraries:
            if cell in library.bodies:
                return library
        fail(f"no Liberty cell {cell}")

    def pin(self, cell, pin):
        pins = self.holder(cell).cell(cell)
        if pin not in pins:
            fail(f"no pin {pin} of {cell} in the Liberty")
        return pins[pin]

    def transition(self, cell, pin, slew, load):
        self.pin(cell, pin)
        return self.holder(cell).transition(cell, pin, slew, load)


def plain(name):
    return eco_patch.plain(name)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def kind_of(inst):
    name = inst.getMaster().getName()
    return name[len(PREFIX):] if name.startswith(PREFIX) else None


# Spare groups by connectivity: every signal input of a free cell is on the net of a conb_1 LO, and its output
# drives nothing. Names are only labels.
def read_group(tie):
    net = tie.findITerm("LO").getNet()
    if net is None:
        return None
    cells = {}
    seen = {tie.getName()}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        kind = kind_of(inst)
        if kind not in KINDS or iterm.isOutputSignal():
            continue
        free = True
        for other in signal_iterms(inst):
            other_net = other.getNet()
            if other.isInputSignal() and (other_net is None or other_net.getName() != net.getName()):
                free = False
            if other.isOutputSignal() and other_net is not None and pin_count(other_net) > 1:
                free = False
        if free and inst.isPlaced():
            cells.setdefault(kind, []).append(inst)
    if not cells:
        return None
    members = [inst for insts in cells.values() for inst in insts]
    place = tuple(sum(spare_map.centre(inst)[axis] for inst in members) / len(members) for axis in (0, 1))
    match = re.match(r"(.*_)?(g\d+)_conb_1$", tie.getName())
    return {"name": match.group(2) if match else plain(net.getName()), "tie": net.getName(), "cells": cells,
            "place": place}


def find_groups(block):
    groups = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == TIE:
            group = read_group(inst)
            if group is not None:
                groups.append(group)
    return groups


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def is_register(inst):
    master = inst.getMaster()
    return all(master.findMTerm(pin) is not None for pin in ("D", "Q", "CLK"))


# The bank's registers: bits named sample[b] give the bus that their Q drives, and every bit, bit 0 among them
# (named by number), is then the register of the bank that drives its bit of that bus.
def find_bank(name, prefix, registers, width):
    inside = [inst for path, inst in registers.items() if path.startswith(prefix + "/")]
    if not inside:
        fail(f"bank {name}: no registers under {prefix}")
    by_q = {}
    for inst in inside:
        net = inst.findITerm("Q").getNet()
        if net is not None:
            by_q.setdefault(plain(net.getName()), []).append(inst)
    offsets = set()
    bus = set()
    for inst in inside:
        match = re.match(r"sample\[(\d+)\]", plain(inst.getName())[len(prefix) + 1:])
        net = inst.findITerm("Q").getNet()
        if match and net is not None:
            bit_match = re.match(r"(.*)\[(\d+)\]$", plain(net.getName()))
            if bit_match:
                bus.add(bit_match.group(1))
                offsets.add(int(bit_match.group(2)) - int(match.group(1)))
    if len(bus) > 1 or len(offsets) > 1:
        fail(f"bank {name}: the registers named sample[b] drive no single bus in bit order")
    bits = []
    for bit in range(width):
        names = [f"{prefix}/sample[{bit}]"]
        if bus:
            names.append(f"{next(iter(bus))}[{next(iter(offsets)) + bit}]")
        found = {inst.getName(): inst for net_name in names for inst in by_q.get(net_name, [])}
        if len(found) != 1:
            fail(f"bank {name}: {len(found)} registers drive {' or '.join(names)}")
        inst = next(iter(found.values()))
        match = re.match(r"sample\[(\d+)\]", plain(inst.getName())[len(prefix) + 1:])
        if match and int(match.group(1)) != bit:
            fail(f"bank {name}: {plain(inst.getName())} drives bit {bit}")
        if not inst.isPlaced():
            fail(f"bank {name}: {plain(inst.getName())} is not placed")
        data = inst.findITerm("D").getNet()
        if data is None:
            fail(f"bank {name}: {plain(inst.getName())}/D is open")
        drivers = [iterm for iterm in data.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or data.getBTerms():
            fail(f"bank {name}: {plain(data.getName())} has no single driving cell")
        bits.append({"bank": name, "bit": bit, "inst": inst, "data": data, "driver": drivers[0].getInst(),
                     "place": spare_map.centre(inst), "driver_place": spare_map.centre(drivers[0].getInst())})

    # the select: the input net shared by the most drivers of the D nets
    shared = {}
    for entry in bits:
        for iterm in signal_iterms(entry["driver"]):
            if iterm.isInputSignal() and iterm.getNet() is not None:
                shared.setdefault(iterm.getNet().getName(), set()).add(entry["driver"].getName())
    counts = sorted(((len(users), net_name) for net_name, users in shared.items()), reverse=True)
    if not counts or counts[0][0] < 2 or (len(counts) > 1 and counts[1][0] == counts[0][0]):
        fail(f"bank {name}: no single input net is shared by the most drivers of its D nets")
    return {"name": name, "prefix": prefix, "bits": bits, "select": counts[0][1], "select_users": counts[0][0]}


def read_design(block, args):
    library = Libraries(args.lib or [SLOW_LIB])
    if block.getDbUnitsPerMicron() != 1000:
        fail("the estimate takes 1000 database units a micron")
    if args.bits < 1 or args.reach <= 0:
        fail("--bits and --reach must be positive")
    specs = args.bank or list(BANKS)
    registers = {}
    read_pattern = pattern(args.read_data)
    read_data = []
    for inst in block.getInsts():
        if is_register(inst):
            path = plain(inst.getName())
            registers[path] = inst
            if read_pattern.match(path):
                read_data.append(inst)
    banks = []
    for spec in specs:
        if "=" not in spec:
            fail(f"cannot read the bank '{spec}' (NAME=INSTANCE)")
        name, prefix = spec.split("=", 1)
        if not name or any(bank["name"] == name for bank in banks):
            fail(f"bank name '{name}' is empty or repeated")
        banks.append(find_bank(name, prefix.rstrip("/"), registers, args.bits))
    if not read_data:
        fail(f"no register matches the read data {args.read_data}")
    return {"block": block, "library": library, "args": args, "banks": banks,
            "read_data": [spare_map.centre(inst) for inst in read_data]}


# pins of a net, leaving some out: their places, the sinks' capacitance, and the driving cell pin
def net_points(design, net, leave_out=()):
    library = design["library"]
    points, sinks, drivers = [], 0.0, []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) in leave_out:
            continue
        points.append(spare_map.centre(iterm.getInst()))
        cell, pin = iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            drivers.append((cell, pin))
        else:
            sinks += library.pin(cell, pin)["capacitance"]
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            fail(f"{plain(net.getName())} is driven by a port, which the estimate does not model")
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            fail(f"the port {bterm.getName()} has no pin place")
        points.append((x / 1000.0, y / 1000.0))
    if len(drivers) != 1:
        fail(f"{plain(net.getName())} has {len(drivers)} driving cells")
    return points, sinks, drivers[0]


def estimate(design, name, driver, points, sinks):
    args, library = design["args"], design["library"]
    cell, pin = driver
    wire = spare_map.tree_length(points) * args.detour
    load = sinks + wire * args.wire_cap
    slew = library.transition(cell, pin, args.input_slew, load)
    limit = library.pin(cell, pin)["max_capacitance"]
    ok = slew <= args.max_slew * (1 - args.margin) and (limit is None or load <= limit * (1 - args.margin))
    return {"name": name, "wire": wire, "load": load, "slew": slew, "ok": ok}


def capacitance(design, kind, pin):
    return design["library"].pin(PREFIX + kind, pin)["capacitance"]


# Free slots of a group: each mux2_1, and each first stage into an inverter, SLOTS's pairs first
def group_slots(group):
    cells = {kind: list(insts) for kind, insts in group["cells"].items()}
    slots = [("mux2_1", [inst]) for inst in cells.get("mux2_1", [])]
    for first, second in spare_map.SLOTS:
        if second:
            while cells.get(first) and cells.get(second):
                slots.append((first, [cells[first].pop(0), cells[second].pop(0)]))
    for first in FIRST_STAGES:
        for inst in cells.get(first, []):
            inverter = next((kind for kind in INVERTERS if cells.get(kind)), None)
            if inverter:
                slots.append((first, [inst, cells[inverter].pop(0)]))
    return slots


def assign(cost):
    """Least-cost assignment of rows to distinct columns, most rows first; None for a row left without a column."""
    rows = len(cost)
    if rows == 0:
        return []
    left_out, barred = 1e6, 1e9
    matrix = [[barred if value is None else value for value in row] + [left_out] * rows for row in cost]
    columns = len(matrix[0])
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
                    value = matrix[row0 - 1][column - 1] - u[row0] - v[column]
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
        if owner[column] and column <= len(cost[0]) and cost[owner[column] - 1][column - 1] is not None:
            result[owner[column] - 1] = column - 1
    return result


def evaluate(design, groups):
    args = design["args"]
    if not groups:
        fail("the block holds no spare groups")
    reach = args.reach
    banks = design["banks"]
    bits = [entry for bank in banks for entry in bank["bits"]]
    register_cap = {}

    # columns: the free slots within reach of some bit
    columns = []
    for index, group in enumerate(groups):
        if any(math.dist(group["place"], entry["place"]) <= reach for entry in bits):
            for kind, cells in group_slots(group):
                columns.append({"group": index, "kind": kind, "cells": cells})

    # the estimates of each bit in each slot: the D net into the data pin, the slot's own net, the output to D
    table = []
    for entry in bits:
        register = entry["inst"]
        key = register.getMaster().getName()
        if key not in register_cap:
            register_cap[key] = design["library"].pin(key, "D")["capacitance"]
        points, sinks, driver = net_points(design, entry["data"], {(register.getName(), "D")})
        data_name = plain(entry["data"].getName())
        row = []
        for column in columns:
            group = groups[column["group"]]
            distance = math.dist(group["place"], entry["place"])
            if distance > reach:
                row.append(None)
                continue
            data_pin, _, output_pin = SLOT_PINS[column["kind"]]
            first = column["cells"][0]
            last = column["cells"][-1]
            label = f"{group['name']} {kind_of(first)}"
            nets = [estimate(design, f"{data_name} (data of bit {entry['bit']})", driver,
                             points + [spare_map.centre(first)], sinks + capacitance(design, column["kind"], data_pin))]
            if len(column["cells"]) == 2:
                nets.append(estimate(design, f"{label}/{output_pin} into {kind_of(last)}",
                                     (PREFIX + column["kind"], output_pin),
                                     [spare_map.centre(first), spare_map.centre(last)],
                                     capacitance(design, kind_of(last), "A")))
                output = (PREFIX + kind_of(last), "Y")
            else:
                output = (PREFIX + column["kind"], output_pin)
            nets.append(estimate(design, f"{group['name']} {kind_of(last)}/{output[1]} to bit {entry['bit']} D", output,
                                 [spare_map.centre(last), entry["place"]], register_cap[key]))
            if all(net["ok"] for net in nets):
                row.append({"cost": sum(net["wire"] for net in nets), "nets": nets, "distance": distance})
            else:
                row.append(None)
        table.append(row)

    # generators of each bank's inverted select: in a group within reach of all its registers, repeated or not
    options = []
    for bank in banks:
        found = []
        for index, group in enumerate(groups):
            distance = max(math.dist(group["place"], entry["place"]) for entry in bank["bits"])
            if distance > reach:
                continue
            buffers = group["cells"].get("buf_2", [])
            for kind in GENERATORS:
                for inst in group["cells"].get(kind, []):
                    for buffer in [None] + buffers[:1]:
                        found.append({"group": index, "kind": kind, "inst": inst, "buffer": buffer,
                                      "distance": distance})
        options.append(found)

    select_nets = {bank["select"]: net_points(design, design["block"].findNet(bank["select"])) for bank in banks}

    def generator_nets(bank, option, slots):
        group = groups[option["group"]]
        input_pin, output_pin = GENERATORS[option["kind"]]
        place = spare_map.centre(option["inst"])
        label = f"{group['name']} {option['kind']}"
        sinks = [spare_map.centre(column["cells"][0]) for column in slots]
        sink_cap = sum(capacitance(design, column["kind"], SLOT_PINS[column["kind"]][1]) for column in slots)
        if option["buffer"] is None:
            return [estimate(design, f"{label}/{output_pin} (inverted select)", (PREFIX + option["kind"], output_pin),
                             [place] + sinks, sink_cap)]
        buffer_place = spare_map.centre(option["buffer"])
        return [estimate(design, f"{label}/{output_pin} into buf_2", (PREFIX + option["kind"], output_pin),
                         [place, buffer_place], capacitance(design, "buf_2", "A")),
                estimate(design, f"{group['name']} buf_2/X (inverted select)", (PREFIX + "buf_2", "X"),
                         [buffer_place] + sinks, sink_cap)]

    def select_estimates(choice):
        result = []
        for select, (points, sinks, driver) in select_nets.items():
            users = [option for bank, option in zip(banks, choice) if bank["select"] == select and option]
            extra = [spare_map.centre(option["inst"]) for option in users]
            cap = sum(capacitance(design, option["kind"], GENERATORS[option["kind"]][0]) for option in users)
            result.append(estimate(design, f"{plain(select)} (select)", driver, points + extra, sinks + cap))
        return result

    bank_index = {bank["name"]: number for number, bank in enumerate(banks)}
    row_bank = [bank_index[entry["bank"]] for entry in bits]
    column_place = [spare_map.centre(column["cells"][0]) for column in columns]
    bank_centre = [tuple((min(entry["place"][axis] for entry in bank["bits"])
                          + max(entry["place"][axis] for entry in bank["bits"])) / 2 for axis in (0, 1))
                   for bank in banks]

    def hub(option):
        return spare_map.centre(option["buffer"] or option["inst"])

    def cells_of(choice):
        return [cell.getName() for option in choice if option for cell in (option["inst"], option["buffer"]) if cell]

    # Least-cost assignment of the bits; with generators chosen, a slot also pays for its distance to its bank's
    # inverted select, so that a bank's slots gather where one net can reach them all.
    def solve(choice, weight):
        barred = set(cells_of(choice))
        hubs = [hub(option) if option else None for option in choice]
        cost = []
        for row, line in enumerate(table):
            centre = hubs[row_bank[row]]
            cost.append([None if item is None or any(cell.getName() in barred for cell in column["cells"])
                         else item["cost"] + (weight * spare_map.manhattan(place, centre) if centre else 0.0)
                         for column, item, place in zip(columns, line, column_place)])
        return assign(cost) if columns else [None] * len(bits)

    def slots_of(order, number):
        return [columns[order[row]] for row in range(len(bits)) if row_bank[row] == number and order[row] is not None]

    def bank_nets(choice, order, number):
        option = choice[number]
        select_name = f"{plain(banks[number]['select'])} (select)"
        return [net for net in select_estimates(choice) if net["name"] == select_name] + \
            generator_nets(banks[number], option, slots_of(order, number))

    def complete(order):
        return all(row is not None for row in order)

    # Generators whose select extension passes alone: two of each group (a nor2_1 before an inverter, repeated
    # first), nearest the bank first, at most --generators of each bank.
    usable = []
    for number, found in enumerate(options):
        by_group = {}
        for option in sorted(found, key=lambda option: (list(GENERATORS).index(option["kind"]),
                                                         option["buffer"] is None)):
            alone = [None] * len(banks)
            alone[number] = option
            if len(by_group.get(option["group"], [])) < 2 and all(net["ok"] for net in select_estimates(alone)):
                by_group.setdefault(option["group"], []).append(option)
        keep = sorted((option for kept in by_group.values() for option in kept),
                      key=lambda option: (round(math.dist(hub(option), bank_centre[number])), option["buffer"] is None))
        usable.append(keep[:args.generators])

    order = solve([None] * len(banks), 0.0)
    best, closest = None, None
    solves = 0
    cut = False
    if complete(order) and all(usable):
        for indices in sorted(itertools.product(*[range(len(found)) for found in usable]), key=sum):
            choice = [found[index] for found, index in zip(usable, indices)]
            cells = cells_of(choice)
            if len(cells) != len(set(cells)):
                continue
            for weight in WEIGHTS:
                if solves >= args.search_limit:
                    cut = True
                    break
                solves += 1
                trial = solve(choice, weight)
                if not complete(trial):
                    continue
                nets = [net for number in range(len(banks)) for net in bank_nets(choice, trial, number)]
                failing = sum(not net["ok"] for net in nets)
                if failing == 0:
                    best = (choice, trial)
                    break
                if closest is None or failing < closest[0]:
                    closest = (failing, choice, trial)
            if best or cut:
                break

    # per bank: the chosen or the closest choice; where bits lack a slot, each bank's nearest generator alone
    if best or closest:
        choice, final_order = best if best else closest[1:]
    else:
        final_order = order
        choice = [found[0] if found else None for found in usable]
    rows = []
    for number, bank in enumerate(banks):
        entries = [(row, entry) for row, entry in enumerate(bits) if row_bank[row] == number]
        within = sum(1 for column in columns if any(math.dist(groups[column["group"]]["place"], entry["place"]) <= reach
                                                    for _, entry in entries))
        nets, distances, placed, lacking = [], [], 0, []
        for row, entry in entries:
            if final_order[row] is None:
                lacking.append(entry)
                continue
            item = table[row][final_order[row]]
            placed += 1
            nets += item["nets"]
            distances.append(item["distance"])
        option = choice[number]
        found = False
        if option is not None:
            alone = [None] * len(banks)
            alone[number] = option
            generator = bank_nets(choice if best or closest else alone, final_order, number)
            found = all(net["ok"] for net in generator)
            nets += generator
            distances.append(option["distance"])
        worst = max(nets, key=lambda net: net["slew"]) if nets else None
        rows.append({"bank": bank, "placed": placed, "select_found": found, "lacking": lacking,
                     "needed": len(entries) + 1, "within": within, "distance": max(distances) if distances else None,
                     "worst": worst, "generator": option and groups[option["group"]]["name"] + " " + option["kind"]
                     + (" with buf_2" if option["buffer"] else "") + ("" if found else " (over the limits)")})

    read_groups = sorted((max(math.dist(group["place"], point) for point in design["read_data"]), group["name"])
                         for group in groups)
    read_near = [item for item in read_groups if item[0] <= reach]

    reasons = []
    for row in rows:
        found = row["placed"] + row["select_found"]
        if found < row["needed"]:
            reasons.append(f"{row['bank']['name']} {found} of {row['needed']} slots")
    if cut:
        reasons.append(f"the search of inverted selects stopped after {args.search_limit} assignments")
    elif best is None and not reasons:
        reasons.append("no choice of inverted selects keeps every estimate within the limits")
    if len(read_near) < args.read_data_groups:
        reasons.append(f"{len(read_near)} of {args.read_data_groups} groups by the read data register")
    return {"rows": rows, "read_groups": read_groups, "read_near": read_near, "reasons": reasons,
            "passed": not reasons, "solves": solves, "groups": len(groups)}


def format_rows(design, result):
    args = design["args"]
    lines = []
    for row in result["rows"]:
        bank = row["bank"]
        worst = row["worst"]
        distance = "-" if row["distance"] is None else f"{row['distance']:.1f} um"
        estimate_text = "-" if worst is None else f"{worst['slew']:.3f} ns ({worst['name']})"
        lines.append(f"bank {bank['name']}: select {plain(bank['select'])} ({bank['select_users']} of "
                     f"{len(bank['bits'])} D-net drivers); slots {row['placed'] + row['select_found']}/{row['needed']} "
                     f"(free slots within {args.reach:.0f} um: {row['within']}; inverted select: "
                     f"{row['generator'] or 'none'}); worst distance {distance}; worst estimate {estimate_text}")
        if row["lacking"]:
            lines.append(f"  bits without a slot: " + ", ".join(str(entry["bit"]) for entry in row["lacking"]))
    near = ", ".join(f"{name} at {distance:.1f} um" for distance, name in result["read_near"]) or "none"
    closest = result["read_groups"][0] if result["read_groups"] else None
    lines.append(f"read data {args.read_data} ({len(design['read_data'])} registers): {len(result['read_near'])} "
                 f"groups within {args.reach:.0f} um of every bit ({near})"
                 + (f"; nearest {closest[1]} at {closest[0]:.1f} um" if closest and not result["read_near"] else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    add_options(parser)
    args = parser.parse_args()
    try:
        _, block = read_block(args.odb)
        design = read_design(block, args)
        groups = find_groups(block)
        print(f"spare_capacity: {len(groups)} spare groups; free cells by kind: "
              + ", ".join(f"{kind} {sum(len(group['cells'].get(kind, [])) for group in groups)}" for kind in KINDS))
        result = evaluate(design, groups)
    except CapacityError as error:
        print(f"capacity: FAIL ({error})")
        sys.exit(1)
    for line in format_rows(design, result):
        print(f"spare_capacity: {line}")
    if result["passed"]:
        print("capacity: PASS")
    else:
        print(f"capacity: FAIL ({'; '.join(result['reasons'])})")
        sys.exit(1)


if __name__ == "__main__":
    main()
