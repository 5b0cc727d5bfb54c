"""Compares the frozen parts of an ECO database with the base: scan chains, macros, pins and power grid (run as openroad -python)."""

import argparse
import re
import sys

import odb

PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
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


def scan_links(block, spare_prefix):
    links = {}
    for inst in block.getInsts():
        scan_input = inst.findITerm("SCD")
        if scan_input is not None and not inst.getName().startswith(spare_prefix):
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
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells, left out of the scan links")
    parser.add_argument("--new-flops", action="store_true",
                        help="a functional ECO: flops that the base lacks are taken out of the final's chains")
    arguments = parser.parse_args()

    _, base = load(arguments.base)
    _, final = load(arguments.final)

    spares = sum(1 for inst in final.getInsts() if inst.getName().startswith(arguments.spare_prefix))
    print(f"eco_unchanged: spare cells left out: {spares} (prefix {arguments.spare_prefix})")
    base_links = scan_links(base, arguments.spare_prefix)
    final_links = scan_links(final, arguments.spare_prefix)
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

    results = [
        compare("scan links (flip-flop or port feeding each scan input and scan_out)", base_links, final_links),
        compare("macros (master, place, orientation, status)", macros(base), macros(final)),
        compare("pins (shapes and layers)", pins(base), pins(final)),
        compare("power grid (special wires and vias of each supply net)", base_grid, grid(final)),
    ]
    print(f"eco_unchanged: {len(base_links)} scan links, {len(macros(base))} macros, {len(pins(base))} pins, "
          f"{sum(len(boxes) for boxes in base_grid.values())} grid shapes in the base")
    if all(results):
        print("eco_unchanged: PASS")
    else:
        print("eco_unchanged: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
