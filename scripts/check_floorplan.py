"""Holds the placed bde and its flow settings to the floorplan and scan targets of the specification (run as openroad -python)."""

import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

# targets of the specification
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.2
ASPECT_TOLERANCE = 0.02
NORTH = ["MY", "R0", "MY", "R0"]
SOUTH = ["R180", "MX", "R180", "MX"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
VIDEO_PORTS = re.compile(r"^(vin|vout)_")
CHAIN_CLOCKS = {**{chain: "clk_pix" for chain in range(7)}, 7: "pclk"}
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_NAME = re.compile(r"g_buffer\\?\[([0-3])\\?\].*g_parity\\?\[([01])\\?\]")

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area(master):
    return master.getWidth() * master.getHeight()


def utilization_and_aspect(block):
    core = block.getCoreArea()
    used = sum(area(inst.getMaster()) for inst in block.getInsts())
    return used / (core.dx() * core.dy()), core.dx() / core.dy()


def check_outline(block, plan, label):
    # the outline frozen in the plan, to the database unit
    dbu = block.getDbUnitsPerMicron()
    outline = plan["outline"]
    core, die = block.getCoreArea(), block.getDieArea()
    core_size = (core.dx() / dbu, core.dy() / dbu)
    die_size = (die.dx() / dbu, die.dy() / dbu)
    check(abs(core_size[0] - outline["core_width_um"]) < 0.001 and abs(core_size[1] - outline["core_height_um"]) < 0.001,
          f"{label} core {core_size[0]:.2f} x {core_size[1]:.2f} um is the plan's {outline['core_width_um']} x {outline['core_height_um']}")
    check(abs(die_size[0] - outline["die_width_um"]) < 0.001 and abs(die_size[1] - outline["die_height_um"]) < 0.001,
          f"{label} die {die_size[0]:.2f} x {die_size[1]:.2f} um is the plan's {outline['die_width_um']} x {outline['die_height_um']}")


def check_macros(block, plan):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    check(len(macros) == 8, f"8 SRAM macros placed ({len(macros)})")
    check(plan["macros"]["north"] == NORTH, f"plan's north row orientations {plan['macros']['north']} are {NORTH}")
    check(plan["macros"]["south"] == SOUTH, f"plan's south row orientations {plan['macros']['south']} are {SOUTH}")
    slots = {}
    for inst in macros:
        match = MACRO_NAME.search(inst.getName())
        if not match:
            check(False, f"macro {inst.getName()} names its buffer and parity")
            continue
        line, parity = int(match.group(1)), int(match.group(2))
        slots[(line, parity)] = inst
        expected = (NORTH if parity else SOUTH)[line]
        actual = inst.getOrient()
        check(actual == expected,
              f"macro of line {line}, {'odd' if parity else 'even'} words, is {expected}")

    # rows and columns: odd words north of even words, line buffers west to east
    for line in range(4):
        if (line, 0) in slots and (line, 1) in slots:
            even, odd = slots[(line, 0)].getBBox(), slots[(line, 1)].getBBox()
            check(odd.yMin() > even.yMax(), f"line {line}: odd words in the north row")
            if line:
                check(even.xMin() > slots[(line - 1, 0)].getBBox().xMax(), f"line {line} east of line {line - 1}")

    # keep-outs: no row and no cell within the halo of a macro
    dbu = block.getDbUnitsPerMicron()
    halo = int(round(plan["macros"]["halo_um"] * dbu))
    check(halo > 0, f"plan's macro halo {plan['macros']['halo_um']} um is set")
    intruders = 0
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < x1 and x0 < rbox.xMax() and rbox.yMin() < y1 and y0 < rbox.yMax():
                intruders += 1
    check(intruders == 0, f"no row within the {plan['macros']['halo_um']} um halo of a macro ({intruders} found)")
    return slots


def check_pins(block, slots):
    die = block.getDieArea()
    wrong = []

    # video buses within the south row's spines: west between lines 0 and 1, east between lines 2 and 3
    spines = {}
    if all((line, 0) in slots for line in range(4)):
        spines["vin_"] = (slots[(0, 0)].getBBox().xMax(), slots[(1, 0)].getBBox().xMin())
        spines["vout_"] = (slots[(2, 0)].getBBox().xMax(), slots[(3, 0)].getBBox().xMin())
    check(len(spines) == 2, "both spines found between the south row macros")
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        for shape in pins[0].getBoxes():
            layers.add(shape.getTechLayer().getName())
        on_south = box.yMin() == die.yMin()
        on_west = box.xMin() == die.xMin()
        if VIDEO_PORTS.match(name) and not on_south:
            wrong.append(f"{name} not on the south edge")
        for prefix, (left, right) in spines.items():
            if name.startswith(prefix) and not (left <= box.xMin() and box.xMax() <= right):
                wrong.append(f"{name} outside its spine")
        if not VIDEO_PORTS.match(name) and not on_west:
            wrong.append(f"{name} not on the west edge")
    check(not wrong, f"video pins on the south edge within their spines, all others on the west ({', '.join(wrong[:5])})")
    check(layers <= set(SIGNAL_LAYERS), f"pin layers {sorted(layers)} within met1 to met4")


def check_layers(values):
    low, high = values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")
    check(low == SIGNAL_LAYERS[0] and high == SIGNAL_LAYERS[-1], f"signal routing layers {low} to {high} are met1 to met4")
    clock = values.get("MIN_CLK_ROUTING_LAYER", low)
    check(clock in SIGNAL_LAYERS, f"clock routing from {clock} within met1 to met4")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    for _ in range(20):
        net = iterm.getNet()
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None


def first_stage(inst, root):
    """A synchronizer's first stage: one flop of its own clock as the only logic load, fed by a tie, a port or another clock."""
    net = inst.findITerm("Q").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"]
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or not is_scan_flop(loads[0].getInst()):
        return False
    if clock_root(loads[0].getInst().findITerm("CLK")) != root:
        return False
    data = inst.findITerm("D").getNet()
    if data is None:
        return True
    if data.getBTerms():
        return True
    source = driver(data)
    if source is None:
        return True
    if not is_scan_flop(source.getInst()):
        return "conb" in source.getInst().getMaster().getName()
    return clock_root(source.getInst().findITerm("CLK")) != root


def check_spares(block, prefix):
    """Spare cells, free or used as combinational logic; the free ones are left out of the scan checks."""
    report = spare_cells.classify(spare_cells.OdbView(block, prefix), prefix)
    for line in report.lines():
        print(line)
    for error in report.errors[:20]:
        print(f"  {error}")
    if len(report.errors) > 20:
        print(f"  and {len(report.errors) - 20} more")
    flops = sum(1 for cell in report.free.values() if cell.sequential)
    print(f"spare cells left out of the scan checks: {len(report.free)}, {flops} of them flops (prefix {prefix})")
    check(not report.errors, f"spare cells free, or used as combinational logic between driven nets and loads "
                             f"({len(report.errors)} errors)")
    return set(report.free)


def check_scan(block, chains_file, spare_prefix):
    spares = check_spares(block, spare_prefix)
    flops = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or "sdlclkp" in master.getName() or inst.getName() in spares:
            continue
        (flops if is_scan_flop(inst) else plain).append(inst)
    check(not plain, f"every flop is a scan flop ({len(plain)} plain: {', '.join(i.getName() for i in plain[:3])})")

    if chains_file is None:
        print("note: chains not checked (no stitching record given)")
        return

    def source(net, through_port=False):
        """The flop or port that drives a net, through buffers."""
        for _ in range(50):
            if net is None:
                return None
            if net.getBTerms() and not through_port:
                return net.getBTerms()[0].getName()
            through_port = False
            iterm = driver(net)
            if iterm is None:
                return None
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "Q":
                return inst
            if inst.findITerm("A") is None or inst.findITerm("X") is None or len(inst.getMaster().getMTerms()) > 6:
                return None
            net = inst.findITerm("A").getNet()
        return None

    recorded = {}
    for line in open(chains_file):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain":
            sys.exit(f"check_floorplan: unparsed stitching record line: {line!r}")
        recorded[int(fields[1])] = (fields[2], int(fields[3]))
    check(sorted(recorded) == list(range(8)), f"stitching record lists chains 0 to 7 ({sorted(recorded)})")

    seen = {}
    for chain in range(8):
        members = []
        flop = source(block.findBTerm(f"scan_out[{chain}]").getNet(), through_port=True)
        while isinstance(flop, odb.dbInst) and flop.getName() not in seen and len(members) <= len(flops):
            members.append(flop)
            seen[flop.getName()] = chain
            flop = source(flop.findITerm("SCD").getNet())
        members.reverse()
        if flop != f"scan_in[{chain}]" or not members:
            check(False, f"chain {chain} runs from scan_in[{chain}] through scan flops to scan_out[{chain}] (stopped at {flop})")
            continue
        if chain in recorded:
            check(recorded[chain] == (CHAIN_CLOCKS[chain], len(members)),
                  f"chain {chain} as recorded: {recorded[chain][1]} flops on {recorded[chain][0]}, traced {len(members)}")
        roots = {clock_root(member.findITerm("CLK")) for member in members}
        check(roots == {CHAIN_CLOCKS[chain]}, f"chain {chain}: {len(members)} flops, all on {CHAIN_CLOCKS[chain]} ({sorted(map(str, roots))})")
        check(not first_stage(members[-1], CHAIN_CLOCKS[chain]), f"chain {chain} ends on {members[-1].getName()}, no synchronizer's first stage")
    check(len(seen) == len(flops), f"every scan flop is on one chain ({len(seen)} of {len(flops)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan (utilization and aspect)")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="ORFS settings")
    parser.add_argument("--plan", required=True, help="floorplan plan")
    parser.add_argument("--chains", help="stitching record; chains are checked when given")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells; free ones are left out of the scan checks")
    arguments = parser.parse_args()

    plan = tomllib.load(open(arguments.plan, "rb"))
    values = settings(arguments.config)

    outline = plan["outline"]
    check(outline["utilization"] == UTILIZATION and outline["aspect"] == ASPECT,
          f"plan's outline targets {outline['utilization']} and {outline['aspect']}")
    plan_aspect = outline["core_width_um"] / outline["core_height_um"]
    check(abs(plan_aspect - ASPECT) <= ASPECT_TOLERANCE, f"plan's frozen core aspect {plan_aspect:.3f} is 2.2 within 0.02")

    _, floorplan = load(arguments.floorplan)
    check_outline(floorplan, plan, "floorplan")
    utilization, aspect = utilization_and_aspect(floorplan)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"utilization at the floorplan {100 * utilization:.1f}% is 46% within 1 point")
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f} is 2.2 within 0.02")

    _, placed = load(arguments.placed)
    check_outline(placed, plan, "placed")
    slots = check_macros(placed, plan)
    check_pins(placed, slots)
    check_layers(values)
    check_scan(placed, arguments.chains, arguments.spare_prefix)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
