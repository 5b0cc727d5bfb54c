# Copy of a GDS with one top-level cell instance moved, as a bad input for scripts/mask_diff.py
# (klayout -b -r tests/mask_move_cell.py -rd gds=IN.gds -rd out=OUT.gds -rd instance=NAME|-rd cell=CELL -rd dx=0.46 [-rd dy=0])

import sys

import pya

settings = globals()
layout = pya.Layout()
layout.read(settings["gds"])
top = layout.top_cell()
wanted_instance = settings.get("instance")
wanted_cell = settings.get("cell")
if bool(wanted_instance) == bool(wanted_cell):
    print("mask_move_cell: give either instance or cell")
    sys.exit(1)

# the DEF instance name is kept as a property of the GDS instance
chosen = None
for instance in top.each_inst():
    if wanted_instance and wanted_instance in [str(value) for value in instance.properties().values()]:
        chosen = instance
        break
    if wanted_cell and instance.cell.name == wanted_cell:
        chosen = instance
        break
if chosen is None:
    print(f"mask_move_cell: no instance {wanted_instance or 'of ' + wanted_cell} in {top.name}")
    sys.exit(1)

before = chosen.dcplx_trans
offset = pya.DVector(float(settings.get("dx", "0")), float(settings.get("dy", "0")))
chosen.transform(pya.DTrans(offset))
print(f"mask_move_cell: {chosen.cell.name} {' '.join(str(value) for value in chosen.properties().values())} "
      f"moved from {before} to {chosen.dcplx_trans}")
layout.write(settings["out"])
