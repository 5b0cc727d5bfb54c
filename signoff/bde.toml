include = ["signoff/bde.limits.toml", "signoff/bde_common.toml", "signoff/release-$rev.toml", "signoff/base-$rev.toml"]
design = "$design"
patience = 4
# Each release is a variant with records of its own: bde-1.0, bde-1.1, bde-1.2 (make signoff REV=...), with the
# settings of its own in signoff/release-REV.toml and signoff/base-REV.toml.
name = "bde-$rev"

[vars]
rev = "1.0"
# the design file of the release: design.json for 1.0 and 1.1, design-1.2.json for 1.2
design = "design.json"
run = "base"
stage = "6_final"

[files]
synth = "build/flow/$run/results/sky130hd/bde/base/1_2_yosys.v"
odb = "build/flow/$run/results/sky130hd/bde/base/$stage.odb"
gds = "build/flow/$run/results/sky130hd/bde/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bde_shift.sdc"]
