# Fast revision (100 MHz speed grade): the routed base retimed and repaired for clk_pix at 10.0 ns, under the limits
# of the 100 MHz grade
include = ["signoff/bde_fast.limits.toml", "signoff/bde_common.toml", "signoff/release-$rev.toml"]
design = "build/eco/design-fast-$rev.json"
patience = 4
# Each release from 1.4 on is a variant with records of its own: bde_fast-1.4 (make signoff REV=1.4).
name = "bde_fast-$rev"

[vars]
rev = "1.4"
run = "base-1.3"
eco = "eco_fast_base-1.3"
round = "round1"

[files]
synth = "build/flow/$run/results/sky130hd/bde/base/1_2_yosys.v"
odb = "build/flow/$eco/$round/6_final.odb"
gds = "build/flow/$eco/$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bde_func.sdc"]
vars = { CLK_PIX_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bde_shift.sdc"]

# The start is the flow's DEF of the routed base, which holds the same cells, places and wires as its database. A
# round that changes nothing leaves the base's database file as its own.
[frozen]
start = "build/flow/$run/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "an ECO round may only size and buffer the routed base; the netlist function, the scan chains, the clock tree, the pins and the outline stay as signed off"

[[goal]]
figure = "period_ns"
max = 10.0
