"""Places of the cells that an ECO added or resized, and of its spare cells, for the layout picture (openroad -python).

    openroad -python -no_splash -exit scripts/eco_marks.py --base BASE.odb --final FINAL.odb --out MARKS.txt

Each line of the output is 'changed' or 'spare' and the cell's box in um. With --new-spares, a spare cell that the
base lacks is marked 'new_spare'. With --used-spares (a metal-only change), a spare cell whose connections differ
from the base's is marked 'changed', and the run fails where none is.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--new-spares", action="store_true", help="mark the spare cells that the base lacks apart")
parser.add_argument("--used-spares", action="store_true", help="mark the spare cells that the change connects as changed")
arguments = parser.parse_args()


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"eco_marks: FAIL, no block in {path}")
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        box = inst.getBBox()
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else "")
                            for iterm in inst.getITerms()))
        found[inst.getName()] = (master.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                 block.getDbUnitsPerMicron(), pins)
    return found


base = cells(arguments.base)
final = cells(arguments.final)
counts = {"changed": 0, "spare": 0, "new_spare": 0}
with open(arguments.out, "w") as out:
    for name, (master, x0, y0, x1, y1, dbu, pins) in sorted(final.items()):
        if arguments.used_spares and name.startswith(arguments.spare_prefix) and name in base and base[name][6] != pins:
            kind = "changed"
        elif name.startswith(arguments.spare_prefix):
            kind = "new_spare" if arguments.new_spares and name not in base else "spare"
        elif name not in base or base[name][0] != master:
            kind = "changed"
        else:
            continue
        counts[kind] += 1
        out.write(f"{kind} {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}\n")
print(f"eco_marks: {counts['changed']} {'used spare' if arguments.used_spares else 'added or resized'} cells, "
      f"{counts['spare']} {'free ' if arguments.used_spares else ''}spare cells"
      + (f" of the base and {counts['new_spare']} new" if arguments.new_spares else ""))
counts["spare"] += counts["new_spare"]
if counts["changed"] == 0:
    sys.exit("eco_marks: FAIL, no changed cell")
