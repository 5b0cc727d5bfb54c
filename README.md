# bde: bit-depth expansion engine

`bde` is the decontouring block of the monitor controller. It takes the
scaler's 8-bit YCbCr 4:2:2 stream, two pixels per clock, and hands the panel
formatter the same stream at 10 bits. Where a smooth gradient was quantized into
flat bands with single-LSB steps, each banded sample is replaced by a five-line
box average clamped to within half an input LSB; every other sample leaves as
its value times four. The block holds four line delays in eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, never stalls, and has a fixed
latency of two lines plus 27 clocks. It is built in sky130hd in two revisions
from one routed layout: the base at 77 MHz and the ECO revision at 80 MHz.

![Routed layout (run base)](runs/base_layout.png)

The routed base layout (met2 red, met3 green, met4 ochre; the met4 supply
stripes run upright across the die): the eight SRAMs in two rows, the datapath
in the channel between them, the register file at the west mouth, and the video
buses entering and leaving through the two spines on the south edge.

## Status

**Release 1.0**, figures from commit 97edbbd. Both revisions are signed off
from one clean rebuild: `make signoff` from a fresh clone of that commit ended
`SIGNOFF PASS bde: 30 passed` (base, 77 MHz) and `SIGNOFF PASS bde_eco: 31
passed` (ECO, 80 MHz), with every own check passing (`make signoff: PASS`, 54
minutes on 8 threads), and `signoff run ... --release` then passed on both
configurations (runs/release.rst). The pending list is empty.

## Targets and results

The base figures come from `signoff run signoff/bde.toml` and the ECO figures
from `signoff run signoff/bde_eco.toml`, both in the clean rebuild of the release
(`make signoff` from a fresh clone of commit 97edbbd, runs/release.rst),
unless the last column names another run. Both revisions share the routed layout,
so their layout figures are equal.

| Target | Specification | Base, 77 MHz | ECO, 80 MHz | Run, source |
|---|---|---|---|---|
| clk_pix period | 12.987 ns base, 12.5 ns ECO | 12.987 ns | 12.5 ns | sign-off `period_ns` |
| Throughput | 2 pixels per clock, no stall | 2.000 | 2.000 | bench `workload` |
| Latency beyond two lines | at most 30 clocks | 27 | 27 | every bench run |
| Bench runs | all pass | 12 of 12, and 24 of 24 on the netlists | 12 of 12, 24 of 24 | sign-off bench and gatesim |
| Setup, every mode and corner (ss worst) | no violation | +3.427 ns | +3.174 ns | sign-off slack |
| Hold, every mode and corner (ff worst) | no violation | +0.050 ns | +0.050 ns | sign-off slack |
| Video in, video out budgets | 40% and 48% of the period | 5.19 ns, 6.23 ns, met | 5.0 ns, 6.0 ns, met | sign-off sdc, slack |
| Port register skew | at most 0.5 ns | 0.471 ns | 0.471 ns | sign-off clocks |
| Clock pin slew | at most 150 ps | 119 ps at tt | 119 ps | sign-off clocks |
| Slew, capacitance, fanout | within limits | met (worst 0.437 ns at an SRAM address, limit 0.5) | met | sign-off electrical |
| Equivalence to the frozen RTL | proved | equiv and rtl pass (13 of 12,536 RTL points by random cycles) | same | sign-off equiv, rtl |
| Touched instances of the ECO | at most 4% | | 0 of 32,233 (0.000%) | `scripts/eco_touched.py`, sign-off frozen |
| Frozen function, scan, macros, pins, grid, clock roots | unchanged | | unchanged | sign-off frozen, `scripts/eco_unchanged.py` |
| Window width W | 24 to 48, 32 planned | 40 | 40 | runs/synth_widths.rst |
| Cells | about 37,000 (estimate) | 25,805 at synthesis, 3,995 flip-flops; no accepted width reaches the estimate with the flow's mapping | same | sign-off size, runs/synth_widths.rst |
| Starting utilization, aspect | 46%, 2.2 to 1 | 46.0%, 2.202 | same | `scripts/check_floorplan.py` |
| Die area | at most 5,574,000 um2 | 5,573,078 um2 | same | sign-off goal |
| Scan | full, 8 chains, no clock mixed | 3,995 flops; 552 to 554 (clk_pix) and 127 (pclk) all shift | same | `tests/scan_shift.sh` |
| Four-state simulation | no control output unknown after reset | pass (RTL) | same RTL | `tests/four_state.sh` |
| Line and branch coverage | 90% | 100%, 98.8% | same | sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 96.7%, 95% | same | sign-off mutants |
| IR drop | at most 3% per rail | 0.024% | 0.024% | sign-off ir (5 mW an SRAM assumed) |
| DRC deck, LVS, antennas, routing | clean | clean | clean | sign-off decks, layout |
| clk_pix insertion, skew | measured | 3.39 to 4.32 ns, 0.93 ns at ss | same | `scripts/clock_skew.py` |
| SRAM capture flops against `clk0` | at most 0.05 ns after | 0.067 to 0.001 ns before (estimate) | same | `scripts/clock_skew.py` |
| Power on the workload | measured | 86.8 mW (estimate) | 88.6 mW (estimate) | sign-off power |

Figures on paths into and out of the SRAMs, and the power (5 mW assumed for
each SRAM), rest on the macro's typical-only model and are estimates.

## Revisions

The base revision's RTL, flow scripts and settings are frozen: `make` rebuilds
its database exactly (runs/rebuild.rst). The one later edit of the settings
(commit 97edbbd) makes two make variables evaluate once, for speed, and the
release rebuild gave the same database byte for byte. The RTL froze at commit 0921089
(`rtl/`, W = 40) and the outline with it, which the floorplan plan
(`flow/floorplan.toml`) now gives as numbers: core 3,485.42 x 1,583.04 um,
die 3,496.46 x 1,593.92 um.

The ECO revision is made by `eco/round.tcl` on the routed base
(`make eco`, build/flow/eco/round1). A round times the design at 12.5 ns in
both modes at every corner with its own extraction, lists what fails, repairs
only that by sizing and buffering with incremental global and detailed routing,
and times it again. Round 1 found nothing failing (worst setup +3.174 ns at
ss), so it changed nothing and its database is the base's
(runs/eco_round1.rst). The repair branch was tried on a copy at 8.5 ns
(runs/eco_trial.rst: 44 cells touched, WNS -0.562 to -0.047 ns, clean
incremental route). The sign-off's `frozen` check starts from the base's DEF,
because it takes no start that is the final database file itself.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bde_pkg.sv` holds W and the derived constants |
| `tb/` | self-checking testbench (`bde_tb`) and a quiet simulation model of the SRAM macro |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`gen_cases.py`), generated cases in `tests/cases/`, bench runner, four-state and scan shift simulations |
| `flow/` | ORFS settings, constraints by mode, floorplan, pins, power grid, scan, clock tree and hook scripts |
| `eco/` | the ECO round: repair script, per-corner timing and extraction, make rules |
| `scripts/` | floorplan generation, floorplan and scan check, clock skew, ECO touched share and frozen parts, hand-off views, pictures, timing triage |
| `signoff/` | sign-off configurations of both revisions, their shared settings and the locked limits |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run table, sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Tools

The project needs the tools installed on this machine: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 with NumPy, KLayout, Magic and Netgen, the sky130A PDK
(`$PDK_ROOT`), and the sign-off command `signoff`, which is the project's
sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Commands

The test command, which CI runs from a clean clone:

    make ci

It runs `signoff run signoff/bde.toml --only lock,design,bench,coverage,mutants`
and the four-state simulation beside the flow through detailed placement, then
the flow's checks in every mode, the floorplan and scan check and the early
sign-off on the legal placement side by side. From a clean clone of commit
064f337 with an empty HOME it took 9 minutes 50 seconds on an idle machine
(runs/ci.rst).

The whole sign-off, from a clean checkout:

    make signoff

builds the base to GDS (`build/flow/base`), runs the ECO round on it
(`build/flow/eco/round1`), runs `signoff run signoff/bde.toml` and
`signoff run signoff/bde_eco.toml` side by side, and the project's own checks
on each revision: the scan shift simulation through every chain with a capture
cycle under the tester protocol (`tests/scan_shift.sh`), the clock skew script
and the floorplan check, the four-state simulation once, and for the ECO
revision the touched-instance share (`scripts/eco_touched.py`, at most 4%) and
the comparison of scan links, macros, pins and power grid with the base
(`scripts/eco_unchanged.py`). Any failure fails the target.

Other targets: `make views` writes both revisions' hand-off views under
`build/views/base` and `build/views/eco` (GDS, abstract LEF, netlist, SDC of
each mode, SPEF and Liberty of each corner, one corner a session); `make eco`;
`make skew`; `make eco-headroom`; `make layout-picture`; `make synth`,
`floorplan`, `place`, `cts`, `route`, `finish`, `report-place`, `picture`,
`early`, `widths`. `tests/run_bench.sh` runs the bench outside sign-off
(`--width 24` or `--width 48` for the short benches at the other widths,
`--random-start` from random initial states).

## Open items

Nothing stands in the pending list. Known weaknesses, none of them a miss:
rtl's equivalence rests on random cycles for 13 of 12,536 points (the
vertical accumulator's column sums); the scan bench's capture is not compared
with a model; the clock leaves of the line-3 macros land up to 0.8 ns after
the mean of the flops; the routed database carries 6,039 repair buffers, mostly
for the design-wide 0.5 ns transition limit (runs/base_questions.rst plans
their recovery after the release); and the ECO repair branch has run only on a
copy at 8.5 ns, never on a released revision. The locked `cells` limit of
74,000 is a ceiling for the size check at twice the specification's estimate.
