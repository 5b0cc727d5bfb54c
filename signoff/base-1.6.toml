# The base of release 1.6 is a functional ECO on the routed base of release 1.5: its outline, pins, clock tree and
# placement stay as they were.
[frozen]
start = "build/flow/base-1.5/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed base of release 1.5: the patch's cells are added beside their loads with every other cell in place, and no clock buffer is added, moved or resized"
