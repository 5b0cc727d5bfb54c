# ECO revision: the routed base retimed and repaired for clk_pix at 12.5 ns, under the same limits
include = ["signoff/bde.limits.toml", "signoff/bde_common.toml", "signoff/release-$rev.toml"]
design = "build/eco/design-$rev.json"
patience = 4
# Each release is a variant with records of its own: bde_eco-1.0, bde_eco-1.1, bde_eco-1.2 (make signoff REV=...).
name = "bde_eco-$rev"

[vars]
rev = "1.0"
run = "base"
eco = "eco"
round = "round1"

[files]
synth = "build/flow/$run/results/sky130hd/bde/base/1_2_yosys.v"
odb = "build/flow/$eco/$round/6_final.odb"
gds = "build/flow/$eco/$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bde_func.sdc"]
vars = { CLK_PIX_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bde_shift.sdc"]

# The start is the flow's DEF of the routed base, which holds the same cells, places and wires as its database. A
# round that changes nothing leaves the base's database file as its own, and the check takes no start that is the
# final layout itself.
[frozen]
start = "build/flow/$run/results/sky130hd/bde/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "an ECO round may only size and buffer the routed base; the netlist function, the scan chains, the clock tree, the pins and the outline stay as signed off"

[[goal]]
figure = "period_ns"
max = 12.5
