# The base of release 1.3 is a metal-only change on the routed base of release 1.2: every cell keeps its master,
# place and orientation, fill included, and the change's wires lie on met3 and below.
[frozen]
start = "build/flow/base-1.2/results/sky130hd/bde/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "release 1.3 reaches the block only through metal, on release 1.2's spare cells, as it would once the base masks are made"
