# Standard cells that an ECO round added, removed, resized, moved or reconnected, against the caps of the specification
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
CLASSES = ("added", "removed", "resized", "moved")


def fail(message):
    print(f"eco_touched: FAIL: {message}")
    sys.exit(1)


# read_db aborts the whole process on a truncated or foreign file, so a forked child tries each file first
def readable(path):
    child = os.fork()
    if child == 0:
        devnull = os.open(os.devnull, os.O_WRONLY)
        os.dup2(devnull, 1)
        os.dup2(devnull, 2)
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    return os.WIFEXITED(status) and os.WEXITSTATUS(status) == 0


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not os.access(path, os.R_OK):
        fail(f"{path} is not readable")
    if not readable(path):
        fail(f"{path} is not a readable OpenDB database")
    database = odb.read_db(odb.dbDatabase.create(), path)
    chip = database.getChip() if database else None
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
    return block


# by name: master, location, orientation, physical-only
def instances(block):
    cells = {}
    macros = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        place = (master.getName(), tuple(instance.getLocation()), instance.getOrient())
        if master.isBlock():
            macros[instance.getName()] = place
        elif master.isCore() or kind.startswith("ENDCAP"):
            physical = kind.startswith(PHYSICAL_TYPES) or "decap" in master.getName() or "fill" in master.getName()
            cells[instance.getName()] = place + (physical,)
    return cells, macros


# by name: the net of each signal pin, for cells that have signal pins
def connections(block):
    signal_pins = {}
    pins = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in signal_pins:
            signal_pins[master.getName()] = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
        if not signal_pins[master.getName()]:
            continue
        nets = {}
        for iterm in instance.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                net = iterm.getNet()
                nets[iterm.getMTerm().getName()] = net.getName() if net else None
        pins[instance.getName()] = nets
    return pins


def reconnected(base, final):
    changed = {}
    for name in set(base) & set(final):
        pins = sorted(pin for pin in set(base[name]) & set(final[name]) if base[name][pin] != final[name][pin])
        if pins:
            changed[name] = [f"{pin} {base[name][pin] or 'open'} -> {final[name][pin] or 'open'}" for pin in pins]
    return changed


def spare_report(block, label):
    report = spare_cells.classify(spare_cells.OdbView(block, arguments.spare_prefix), arguments.spare_prefix)
    for line in report.lines():
        print(f"eco_touched: {label} {line}")
    for error in report.errors[:20]:
        print(f"eco_touched: {label} spare error: {error}")
    if len(report.errors) > 20:
        print(f"eco_touched: {label} and {len(report.errors) - 20} more spare errors")
    return report


def compare(base, final):
    touched = {name: set() for name in CLASSES}
    touched["added"] = set(final) - set(base)
    touched["removed"] = set(base) - set(final)
    for name in set(base) & set(final):
        if base[name][0] != final[name][0]:
            touched["resized"].add(name)
        if base[name][1:3] != final[name][1:3]:
            touched["moved"].add(name)
    return touched


def share(count, total):
    return f"{100.0 * count / total:.3f}%"


parser = argparse.ArgumentParser(prog="eco_touched.py")
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--limit", type=float, default=0.04)
parser.add_argument("--list")
parser.add_argument("--spare-prefix", default="spare_", help="spare cells, counted apart from the touched cells")
parser.add_argument("--with-removed", action="store_true", help="hold removed cells to the limit too (functional ECO)")
parser.add_argument("--reconnected-limit", type=float,
                    help="share of the base's standard cells whose pin connections may change, spare cells included")
parser.add_argument("--metal-only", action="store_true",
                    help="fail on any cell added, removed, resized or moved, physical-only cells and macros included")
arguments = parser.parse_args()

base_block = read_block(arguments.base)
final_block = read_block(arguments.final)
if base_block.getDbUnitsPerMicron() != final_block.getDbUnitsPerMicron():
    fail("the two databases have different database units")
if base_block.getName() != final_block.getName():
    fail(f"the base holds {base_block.getName()} and the final {final_block.getName()}")

base, base_macros = instances(base_block)
final, final_macros = instances(final_block)
base_logic = sum(1 for cell in base.values() if not cell[3])
if base_logic == 0:
    fail(f"{arguments.base} has no standard-cell instances")
if not any(not cell[3] for cell in final.values()):
    fail(f"{arguments.final} has no standard-cell instances")
print(f"eco_touched: base {arguments.base}")
print(f"eco_touched: final {arguments.final}")
print(f"eco_touched: base standard cells {base_logic}, {len(base)} with fill, decap, tap and diode cells; "
      f"{len(base_macros)} macros not counted")

# physical-only by the base's master, or the final's for an added cell
touched = compare(base, final)
spares = {name for name in touched["added"] if name.startswith(arguments.spare_prefix)}
touched["added"] -= spares
print(f"eco_touched: spare cells {len(spares)} (prefix {arguments.spare_prefix}), "
      f"{share(len(spares), base_logic)} of the base's standard cells, counted apart")
logic = {}
for name in CLASSES:
    source = final if name == "added" else base
    logic[name] = {instance for instance in touched[name] if not source[instance][3]}
    line = f"eco_touched: {name} {len(logic[name])}"
    if len(touched[name]) != len(logic[name]):
        line += f" ({len(touched[name])} with physical-only cells)"
    print(line)

# macros apart, though the sign-off's cells_moved counts them too
macros = compare(base_macros, final_macros)
if any(macros.values()):
    print("eco_touched: macros " + ", ".join(f"{name} {len(macros[name])}" for name in CLASSES) + ", not counted")

# reconnected: cells in both whose signal pins moved to other nets, spare cells and logic alike
base_spares = spare_report(base_block, "base")
final_spares = spare_report(final_block, "final")
moved_pins = reconnected(connections(base_block), connections(final_block))
reconnected_logic = {name for name in moved_pins if name in base and not base[name][3]}
reconnected_macros = {name for name in moved_pins if name in base_macros}
reconnected_spares = {name for name in reconnected_logic if name.startswith(arguments.spare_prefix)}
print(f"eco_touched: reconnected {len(reconnected_logic)} of {base_logic} ({share(len(reconnected_logic), base_logic)}), "
      f"{len(reconnected_spares)} of them spare cells ({len(final_spares.used)} used in the final, "
      f"{len(base_spares.used)} in the base); physical-only cells "
      f"{len(moved_pins) - len(reconnected_logic) - len(reconnected_macros)}, macros {len(reconnected_macros)}")
for name in sorted(moved_pins)[:50]:
    print(f"eco_touched:   {name}: {', '.join(moved_pins[name])}")
if len(moved_pins) > 50:
    print(f"eco_touched:   and {len(moved_pins) - 50} more")

both = logic["resized"] & logic["moved"]
if both:
    print(f"eco_touched: {len(both)} cells both resized and moved, counted once below")
changed = logic["added"] | logic["resized"] | logic["moved"]
changed_all = touched["added"] | touched["resized"] | touched["moved"]
total = len(changed) + len(logic["removed"])
print(f"eco_touched: added, resized or moved {len(changed)} of {base_logic} ({share(len(changed), base_logic)}); "
      f"with physical-only cells {len(changed_all)} of {len(base)} ({share(len(changed_all), len(base))})")
print(f"eco_touched: with removed {total} of {base_logic} ({share(total, base_logic)}), not held to the limit")

if arguments.list:
    with open(arguments.list, "w") as handle:
        for name in CLASSES:
            for instance in sorted(touched[name]):
                suffix = "" if instance in logic[name] else "\tphysical"
                handle.write(f"{name}\t{instance}{suffix}\n")
        for instance in sorted(moved_pins):
            suffix = "" if instance in reconnected_logic else "\tmacro" if instance in reconnected_macros else "\tphysical"
            handle.write(f"reconnected\t{instance}{suffix}\n")

# held to the limit: added, resized or moved logic cells over the base's logic cells
held = total if arguments.with_removed else len(changed)
verdict = "PASS" if held <= arguments.limit * base_logic else "FAIL"
print(f"eco_touched: {verdict} {share(held, base_logic)} added, resized or moved"
      f"{', or removed' if arguments.with_removed else ''}, limit {share(arguments.limit, 1)}")
passed = verdict == "PASS"

if arguments.reconnected_limit is not None:
    verdict = "PASS" if len(reconnected_logic) <= arguments.reconnected_limit * base_logic else "FAIL"
    print(f"eco_touched: {verdict} {share(len(reconnected_logic), base_logic)} reconnected, "
          f"limit {share(arguments.reconnected_limit, 1)}")
    passed &= verdict == "PASS"

# A metal-only revision keeps every base layer, so no instance of any kind may change.
if arguments.metal_only:
    changes = sum(len(touched[name]) for name in CLASSES) + len(spares) + sum(len(macros[name]) for name in CLASSES)
    verdict = "PASS" if changes == 0 else "FAIL"
    print(f"eco_touched: {verdict} metal-only: {changes} instances added, removed, resized or moved, "
          f"physical-only cells, spare cells and macros included")
    for name in CLASSES:
        for instance in sorted(touched[name] | (spares if name == "added" else set()) | macros[name])[:10]:
            print(f"eco_touched:   {name} {instance}")
    passed &= verdict == "PASS"

errors = len(base_spares.errors) + len(final_spares.errors)
print(f"eco_touched: {'PASS' if errors == 0 else 'FAIL'} spare cells free or used as combinational logic "
      f"({len(base_spares.errors)} errors in the base, {len(final_spares.errors)} in the final)")
passed &= errors == 0
sys.exit(0 if passed else 1)
