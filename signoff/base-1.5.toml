# The base of release 1.5 is a metal-only change on the routed base of release 1.3: every cell of base 1.3, spares and
# fill included, keeps its master, place and orientation, and the change reaches the block through met1 to met3 and
# their vias alone, on free spare cells that keep their names.
[frozen]
start = "build/flow/base-1.3/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change after the base masks: the base layers, the ports, pins and outline, the clock tree and the wiring above met3 stay as signed off in release 1.3; only met1 to met3 and their vias change, to join spare cells to the logic"
