# Standard cells that an ECO round added, removed, resized or moved, against the 4% cap of the raised clock
import argparse
import os
import sys

import odb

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

# held to the limit: added, resized or moved logic cells over the base's logic cells
held = total if arguments.with_removed else len(changed)
verdict = "PASS" if held <= arguments.limit * base_logic else "FAIL"
print(f"eco_touched: {verdict} {share(held, base_logic)} added, resized or moved"
      f"{', or removed' if arguments.with_removed else ''}, limit {share(arguments.limit, 1)}")
sys.exit(0 if verdict == "PASS" else 1)
