#!/usr/bin/env python3
"""Plans spare groups beside the sample banks and the read data register until scripts/spare_capacity.py passes.

    openroad -python -no_splash -exit scripts/capacity_plan.py --odb UNSPARED.odb --lib SLOW.lib --plan PLAN.txt \
        --first 62 --most-cells 220 [--out-odb PLANNED.odb]
"""
import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_capacity  # noqa: E402
import spare_map  # noqa: E402
from spare_capacity import CapacityError, fail  # noqa: E402

# group contents, widest first, as eco/spares.tcl places them
MEMBERS = ("sdfxtp_1", "mux2_1", "a21oi_1", "buf_2", "inv_2", "inv_1", "nand2_1", "nor2_1", "conb_1")
FREE_MASTERS = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+$")
FREE, TAKEN, UNDER_MET1 = 0, 1, 2


def say(line):
    print(f"capacity_plan: {line}")


# Sites of every row: taken by cells (fillers and decaps aside, since the ECO stage removes them first) and hard
# blockages, or under signal met1 and li1 or met1 vias. A conb_1 keeps one site free on each side (npc.2).
class Sites:
    def __init__(self, block):
        rows = list(block.getRows())
        if not rows:
            fail("the block has no rows")
        site = rows[0].getSite()
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()
        if any(row.getSite().getWidth() != self.site_width or row.getSite().getHeight() != self.row_height
               for row in rows):
            fail("the rows have more than one site")
        self.bottom = min(row.getOrigin()[1] for row in rows)
        self.rows_at = {}
        self.rows = []
        for row in rows:
            x, y = row.getOrigin()
            if (y - self.bottom) % self.row_height:
                fail(f"row {row.getName()} is off the row grid")
            entry = {"name": row.getName(), "x": x, "y": y, "count": row.getSiteCount(),
                     "orient": str(row.getOrient()), "sites": bytearray(row.getSiteCount())}
            self.rows.append(entry)
            self.rows_at.setdefault((y - self.bottom) // self.row_height, []).append(entry)

        for inst in block.getInsts():
            master = inst.getMaster()
            if not inst.isPlaced() or FREE_MASTERS.match(master.getName()):
                continue
            box = inst.getBBox()
            pad = 1 if master.getName() == spare_capacity.TIE else 0
            self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), pad, TAKEN)
        for blockage in block.getBlockages():
            if not blockage.isSoft():
                box = blockage.getBBox()
                self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0, TAKEN)
        paths, path, shape_item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                while paths.getNextShape(shape_item):
                    shape = shape_item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via is None or via.getBottomLayer().getName() not in ("li1", "met1"):
                            continue
                    elif shape.getTechLayer() is None or shape.getTechLayer().getName() != "met1":
                        continue
                    self.mark(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), 0, UNDER_MET1)

    def mark(self, xmin, ymin, xmax, ymax, pad, kind):
        first = (ymin - self.bottom) // self.row_height
        last = (ymax - 1 - self.bottom) // self.row_height
        for index in range(first, last + 1):
            for row in self.rows_at.get(index, []):
                start = max(0, (xmin - row["x"]) // self.site_width - pad)
                end = min(row["count"] - 1, -(-(xmax - row["x"]) // self.site_width) - 1 + pad)
                if start > end:
                    continue
                sites = row["sites"]
                if kind == TAKEN:
                    sites[start:end + 1] = bytes([TAKEN]) * (end - start + 1)
                else:
                    sites[start:end + 1] = bytes(sites[start:end + 1]).replace(bytes([FREE]), bytes([kind]))

    def find(self, width, target_x, target_y, search_rows, met1_penalty):
        """Nearest run of free sites to the target, preferring runs with no signal met1 over them."""
        pattern = bytes(width)
        line = int(math.floor((target_y - self.bottom) / self.row_height))
        found = {"strict": None, "loose": None}
        for step in range(2 * search_rows + 1):
            index = line + (-(step + 1) // 2 if step % 2 else step // 2)
            rise = abs(self.bottom + (index + 0.5) * self.row_height - target_y)
            loose, strict = found["loose"], found["strict"]
            if loose and rise > loose[0] + met1_penalty and (strict is None or rise > strict[0]):
                break
            for row in self.rows_at.get(index, []):
                if row["count"] < width:
                    continue
                column = min(max(0, int(round((target_x - row["x"]) / self.site_width - width / 2.0))),
                             row["count"] - width)
                strict_sites = bytes(row["sites"])
                loose_sites = strict_sites.replace(bytes([UNDER_MET1]), bytes([FREE]))
                for name, sites in (("strict", strict_sites), ("loose", loose_sites)):
                    for start in (sites.find(pattern, column), sites.rfind(pattern, 0, column + width)):
                        if start < 0:
                            continue
                        cost = abs(row["x"] + (start + width / 2.0) * self.site_width - target_x) + rise
                        if found[name] is None or cost < found[name][0]:
                            found[name] = (cost, row, start)
        strict, loose = found["strict"], found["loose"]
        if loose is None:
            return None
        if strict is not None and strict[0] <= loose[0] + met1_penalty:
            return strict + (False,)
        return loose + (any(site == UNDER_MET1 for site in loose[1]["sites"][loose[2]:loose[2] + width]),)

    def take(self, row, start, width):
        row["sites"][start:start + width] = bytes([TAKEN]) * width


def supplies(block):
    power = [net for net in block.getNets() if net.getSigType() == "POWER"]
    ground = [net for net in block.getNets() if net.getSigType() == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        fail("expected one power and one ground net")
    return power[0], ground[0]


# a point within the aim of every register, moved from the wanted place toward the farthest ones
def within_aim(point, registers, aim):
    x, y = point
    for _ in range(50):
        far = max(registers, key=lambda place: math.dist((x, y), place))
        distance = math.dist((x, y), far)
        if distance <= aim:
            return (x, y)
        share = (distance - aim * 0.999) / distance
        x, y = x + (far[0] - x) * share, y + (far[1] - y) * share
    return None


def middle(entry):
    return tuple((entry["place"][axis] + entry["driver_place"][axis]) / 2 for axis in (0, 1))


def select_pins(design, bank):
    points, _, _ = spare_capacity.net_points(design, design["block"].findNet(bank["select"]))
    return tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))


def next_target(design, result, aim, visits):
    """The place of the next group, and what it is for."""
    rows = sorted((row for row in result["rows"] if row["lacking"]), key=lambda row: -len(row["lacking"]))
    for row in rows:
        lacking = row["lacking"]
        seed = lacking[0]
        cluster = sorted(lacking, key=lambda entry: math.dist(middle(entry), middle(seed)))[:3]
        while cluster:
            wanted = tuple(sum(middle(entry)[axis] for entry in cluster) / len(cluster) for axis in (0, 1))
            target = within_aim(wanted, [entry["place"] for entry in cluster], aim)
            if target:
                return target, f"{row['bank']['name']} bits " + ", ".join(str(entry["bit"]) for entry in cluster)
            cluster = cluster[:-1]
    # Banks without an inverted select, then any bank, least visited first: the select's own pins and the bank's
    # registers both want the generator near.
    banks = [row for row in result["rows"] if not row["select_found"]] or result["rows"]
    row = min(banks, key=lambda item: visits.get(item["bank"]["name"], 0))
    bank = row["bank"]
    visits[bank["name"]] = visits.get(bank["name"], 0) + 1
    registers = [entry["place"] for entry in bank["bits"]]
    centre = tuple((min(place[axis] for place in registers) + max(place[axis] for place in registers)) / 2
                   for axis in (0, 1))
    pins = select_pins(design, bank)
    target = within_aim(tuple((centre[axis] + pins[axis]) / 2 for axis in (0, 1)), registers, aim)
    if target is None:
        fail(f"bank {bank['name']}: no place lies within {aim:.0f} um of all its registers")
    return target, f"{bank['name']} inverted select"


def main():
    parser = argparse.ArgumentParser()
    spare_capacity.add_options(parser)
    parser.add_argument("--plan", required=True, help="one line a cell: INSTANCE MASTER X_DBU Y_DBU ORIENT")
    parser.add_argument("--out-odb", help="a copy with the plan applied and the fillers removed")
    parser.add_argument("--first", type=int, default=62, help="number of the first new group")
    parser.add_argument("--most-cells", type=int, default=220)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--spread", type=float, default=10.0, help="um from a group's target to its members")
    parser.add_argument("--search-rows", type=int, default=30)
    parser.add_argument("--met1-penalty", type=float, default=10.0,
                        help="um of distance a site under signal met1 costs")
    args = parser.parse_args()

    try:
        database, block = spare_capacity.read_block(args.odb)
        design = spare_capacity.read_design(block, args)
        groups = spare_capacity.find_groups(block)
        sites = Sites(block)
        power, ground = supplies(block)
        masters = {}
        for kind in MEMBERS:
            masters[kind] = database.findMaster(spare_capacity.PREFIX + kind)
            if masters[kind] is None:
                fail(f"no master {spare_capacity.PREFIX}{kind}")
        dbu = block.getDbUnitsPerMicron()
        say(f"{len(groups)} spare groups in {args.odb}")

        aim = args.reach - args.spread
        planned = []
        under_met1 = 0
        worst_spread = 0.0
        visits = {}
        first_result = None
        number = args.first
        while True:
            result = spare_capacity.evaluate(design, groups)
            if first_result is None:
                first_result = result
            if result["passed"]:
                break
            banks_short = [reason for reason in result["reasons"] if "read data" not in reason]
            if banks_short:
                target, purpose = next_target(design, result, aim, visits)
            else:
                registers = design["read_data"]
                centre = tuple((min(place[axis] for place in registers) + max(place[axis] for place in registers)) / 2
                               for axis in (0, 1))
                target = within_aim(centre, registers, aim)
                if target is None:
                    fail(f"no place lies within {aim:.0f} um of every read data register")
                purpose = "read data"
            if len(planned) + len(MEMBERS) > args.most_cells:
                fail(f"the rule is not met within {args.most_cells} cells: " + "; ".join(result["reasons"]))

            # the group, member by member at the nearest free sites of its target
            name = f"{args.prefix}g{number:02d}"
            if block.findNet(f"{name}_tie_lo") is not None or any(block.findInst(f"{name}_{kind}") for kind in MEMBERS):
                fail(f"the block already holds the group {name}")
            tie_net = odb.dbNet_create(block, f"{name}_tie_lo")
            members = []
            for kind in MEMBERS:
                master = masters[kind]
                padded = 1 if kind == "conb_1" else 0
                width = master.getWidth() // sites.site_width + 2 * padded
                spot = sites.find(width, target[0] * dbu, target[1] * dbu, args.search_rows, args.met1_penalty * dbu)
                if spot is None:
                    fail(f"no free sites for {kind} of {name} near ({target[0]:.1f}, {target[1]:.1f}) um")
                _, row, start, covered = spot
                sites.take(row, start, width)
                under_met1 += covered
                x = row["x"] + (start + padded) * sites.site_width
                inst = odb.dbInst_create(block, master, f"{name}_{kind}")
                inst.setOrient(row["orient"])
                inst.setLocation(x, row["y"])
                inst.setPlacementStatus("PLACED")
                for iterm in inst.getITerms():
                    if iterm.getSigType() == "POWER":
                        iterm.connect(power)
                    elif iterm.getSigType() == "GROUND":
                        iterm.connect(ground)
                    elif iterm.isInputSignal():
                        iterm.connect(tie_net)
                members.append(inst)
                planned.append((inst.getName(), master.getName(), x, row["y"], row["orient"]))
                worst_spread = max(worst_spread, math.dist(spare_map.centre(inst), target))
            members[-1].findITerm("LO").connect(tie_net)
            group = spare_capacity.read_group(members[-1])
            if group is None or sum(len(cells) for cells in group["cells"].values()) != len(MEMBERS) - 1:
                fail(f"the new group {name} does not read back as a free spare group")
            groups.append(group)
            say(f"{name} for {purpose}: target ({target[0]:.1f}, {target[1]:.1f}) um, "
                f"centre ({group['place'][0]:.1f}, {group['place'][1]:.1f}) um")
            number += 1
            if worst_spread > 2 * args.spread:
                fail(f"{name}: a member lies {worst_spread:.1f} um from its target, over {2 * args.spread:.0f} um")
    except CapacityError as error:
        say(f"FAIL ({error})")
        sys.exit(1)

    # plan, and the summary
    with open(args.plan, "w") as plan:
        plan.write(f"# {len(planned) // len(MEMBERS)} capacity spare groups, {len(planned)} cells, "
                   f"from scripts/capacity_plan.py\n")
        for line in planned:
            plan.write(" ".join(str(item) for item in line) + "\n")
    say(f"{len(planned) // len(MEMBERS)} groups, {len(planned)} cells ({under_met1} under signal met1), "
        f"members within {worst_spread:.1f} um of their targets; plan {args.plan}")
    for before, after in zip(first_result["rows"], result["rows"]):
        say(f"bank {before['bank']['name']}: slots {before['placed'] + before['select_found']}/{before['needed']} "
            f"before, {after['placed'] + after['select_found']}/{after['needed']} after")
    say(f"read data: {len(first_result['read_near'])} groups within {args.reach:.0f} um before, "
        f"{len(result['read_near'])} after")
    for line in spare_capacity.format_rows(design, result):
        say(line)

    if args.out_odb:
        # as the ECO stage has it: fillers removed, the planned cells held from the resizer
        removed = 0
        for inst in list(block.getInsts()):
            if FREE_MASTERS.match(inst.getMaster().getName()):
                odb.dbInst_destroy(inst)
                removed += 1
        for name, *_ in planned:
            block.findInst(name).setDoNotTouch(True)
        for number_done in range(args.first, number):
            block.findNet(f"{args.prefix}g{number_done:02d}_tie_lo").setDoNotTouch(True)
        odb.write_db(database, args.out_odb)
        say(f"{args.out_odb}: the plan applied, {removed} fillers removed")


if __name__ == "__main__":
    main()
