"""Compares the frozen parts of an ECO database with the base: scan chains, clock roots, macros, pins and power grid (run as openroad -python)."""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_")
FLOP_OUTPUTS = ("Q", "Q_N")


def load(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"eco_unchanged: FAIL, cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"eco_unchanged: FAIL, no block in {path}")
    return db, chip.getBlock()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def scan_source(iterm):
    """Walks back from a scan input through buffers and inverters to a flip-flop output or a port."""
    inversions = 0
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ("open", inversions)
        driver = driver_of(net)
        if driver is None:
            return ("undriven", inversions)
        if isinstance(driver, odb.dbBTerm):
            return (driver.getName(), inversions)
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if driver.getMTerm().getName() in FLOP_OUTPUTS and not PASS_THROUGH.search(master):
            return (f"{inst.getName()}/{driver.getMTerm().getName()}", inversions)
        if not PASS_THROUGH.search(master):
            return (f"logic {inst.getName()}", inversions)
        if "inv" in master:
            inversions += 1
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return (f"logic {inst.getName()}", inversions)
        net = inputs[0].getNet()
    return ("too deep", inversions)


def scan_links(block, free_spares):
    links = {}
    for inst in block.getInsts():
        scan_input = inst.findITerm("SCD")
        if scan_input is not None and inst.getName() not in free_spares:
            links[inst.getName()] = scan_source(scan_input)
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out"):
            net = bterm.getNet()
            source = ("open", 0)
            if net is not None:
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        probe = iterm.getInst().findITerm("A")
                        if PASS_THROUGH.search(iterm.getInst().getMaster().getName()) and probe is not None:
                            source = scan_source(probe)
                        else:
                            source = (f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", 0)
            links[bterm.getName()] = source
    return links


def clock_source(net, known):
    """Walks back from a clock net through buffers, inverters and clock gates to a port or another cell's output."""
    path = []
    inversions = 0
    result = None
    for _ in range(64):
        if net is None:
            result = ("open", 0)
            break
        if net.getName() in known:
            result = known[net.getName()]
            break
        path.append((net.getName(), inversions))
        driver = driver_of(net)
        if driver is None:
            result = ("undriven", 0)
            break
        if isinstance(driver, odb.dbBTerm):
            result = (driver.getName(), 0)
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if not PASS_THROUGH.search(master) or len(inputs) != 1:
            result = (f"{inst.getName()}/{driver.getMTerm().getName()}", 0)
            break
        inversions += "inv" in master
        net = inputs[0].getNet()
    if result is None:
        result = ("too deep", 0)

    # the inversions from each net on the path to the root
    for name, before in path:
        known[name] = (result[0], result[1] + inversions - before)
    return known[path[0][0]] if path else result


def clock_roots(block, free_spares):
    roots = {}
    known = {}
    for inst in block.getInsts():
        if inst.getName() in free_spares:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() == "CLOCK" and iterm.isInputSignal():
                roots[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = clock_source(iterm.getNet(), known)
    return roots


def spares(block, label, prefix):
    report = spare_cells.classify(spare_cells.OdbView(block, prefix), prefix)
    for line in report.lines():
        print(f"eco_unchanged: {label} {line}")
    for error in report.errors[:20]:
        print(f"eco_unchanged: {label} spare error: {error}")
    if len(report.errors) > 20:
        print(f"eco_unchanged: {label} and {len(report.errors) - 20} more spare errors")
    return report


def macros(block):
    places = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            places[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                      inst.getPlacementStatus())
    return places


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


def grid(block):
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    boxes.append(("via", via.getName() if via else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                else:
                    boxes.append((box.getTechLayer().getName(), box.getWireShapeType(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax()))
        shapes[net.getName()] = sorted(boxes)
    return shapes


def through_new_flops(base, final):
    """The final's scan links with each flop that the base lacks taken out of its chain."""
    resolved = {}
    for name, (source, inversions) in final.items():
        if name not in base:
            continue
        for _ in range(len(final)):
            flop = source.rsplit("/", 1)[0]
            if source in ("open", "undriven", "too deep") or source.startswith("logic") or flop in base or flop not in final:
                break
            source, more = final[flop]
            inversions += more
        resolved[name] = (source, inversions)
    return resolved


def compare(label, base, final, show=5):
    changed = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    print(("pass: " if not changed else "FAIL: ") + f"{label}: {len(changed)} of {len(base)} differ")
    for name in changed[:show]:
        print(f"  {name}: {base.get(name)} -> {final.get(name)}")
    return not changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells; free ones are left out of the scan links and clock roots")
    parser.add_argument("--new-flops", action="store_true",
                        help="a functional ECO: flops that the base lacks are taken out of the final's chains, and their clock pins must trace to a clock port")
    arguments = parser.parse_args()

    _, base = load(arguments.base)
    _, final = load(arguments.final)

    base_spares = spares(base, "base", arguments.spare_prefix)
    final_spares = spares(final, "final", arguments.spare_prefix)
    scan_used = sorted(name for name in final_spares.used if final.findInst(name).findITerm("SCD") is not None)
    print(f"eco_unchanged: spare cells left out: {len(final_spares.free)} free (prefix {arguments.spare_prefix}); "
          f"{len(final_spares.used)} used, {len(scan_used)} of them scan cells")
    base_links = scan_links(base, set(base_spares.free))
    final_links = scan_links(final, set(final_spares.free))
    if arguments.new_flops:
        added = sorted(set(final_links) - set(base_links))
        print(f"eco_unchanged: {len(added)} flops that the base lacks taken out of the chains: {', '.join(added)}")
        final_links = through_new_flops(base_links, final_links)
    if len(base_links) == 0:
        sys.exit("eco_unchanged: FAIL, the base has no scan flip-flops")
    base_grid = grid(base)
    if sum(len(boxes) for boxes in base_grid.values()) == 0:
        sys.exit("eco_unchanged: FAIL, the base has no power grid")
    broken = [name for name, (source, _) in base_links.items() if source in ("open", "undriven", "too deep") or source.startswith("logic")]
    if broken:
        sys.exit(f"eco_unchanged: FAIL, {len(broken)} scan links of the base are not traced, {broken[:3]}")

    base_clocks = clock_roots(base, set(base_spares.free))
    final_clocks = clock_roots(final, set(final_spares.free))
    roots = {}
    for source, _ in base_clocks.values():
        key = source if "/" not in source else "a cell output"
        roots[key] = roots.get(key, 0) + 1
    print("eco_unchanged: clock pins of the base by root: " + ", ".join(f"{key} {count}" for key, count in sorted(roots.items())))
    if not roots.get("clk_pix") or not roots.get("pclk"):
        sys.exit("eco_unchanged: FAIL, the base's clock pins do not trace to both clock ports")
    new_clocks = []
    if arguments.new_flops:
        new_pins = sorted(set(final_clocks) - set(base_clocks))
        new_clocks = [f"{pin} from {final_clocks[pin][0]}" for pin in new_pins if final_clocks[pin][0] not in ("clk_pix", "pclk")]
        print(("pass: " if not new_clocks else "FAIL: ") + f"clock pins that the base lacks: {len(new_pins)}, "
              f"{len(new_clocks)} of them not on clk_pix or pclk ({', '.join(new_clocks[:3])})")
        final_clocks = {pin: root for pin, root in final_clocks.items() if pin in base_clocks}
    errors = len(base_spares.errors) + len(final_spares.errors)
    print(("pass: " if not errors else "FAIL: ") + f"spare cells free or used as combinational logic: "
          f"{len(base_spares.errors)} errors in the base, {len(final_spares.errors)} in the final")
    print(("pass: " if not scan_used else "FAIL: ") + f"used spare cells that are scan cells: {len(scan_used)} "
          f"({', '.join(scan_used[:3])})")

    results = [
        not errors,
        not scan_used,
        not new_clocks,
        compare("scan links (flip-flop or port feeding each scan input and scan_out)", base_links, final_links),
        compare("clock roots (port or cell output feeding each clock pin, and inversions; free spare cells apart)", base_clocks, final_clocks),
        compare("macros (master, place, orientation, status)", macros(base), macros(final)),
        compare("pins (shapes and layers)", pins(base), pins(final)),
        compare("power grid (special wires and vias of each supply net)", base_grid, grid(final)),
    ]
    print(f"eco_unchanged: {len(base_links)} scan links, {len(base_clocks)} clock pins, {len(macros(base))} macros, {len(pins(base))} pins, "
          f"{sum(len(boxes) for boxes in base_grid.values())} grid shapes in the base")
    if all(results):
        print("eco_unchanged: PASS")
    else:
        print("eco_unchanged: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
