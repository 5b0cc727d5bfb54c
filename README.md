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

![Routed layout, release 1.1 (run base-1.1)](runs/base-1.1_layout.png)

The routed base layout of release 1.1 (met2 red, met3 green, met4 ochre; the
met4 supply stripes run upright across the die): the eight SRAMs in two rows,
the datapath in the channel between them, the register file at the west mouth,
and the video buses entering and leaving through the two spines on the south
edge. Release 1.0's layout is in runs/base_layout.png.

## Status

**Release 1.1**, figures from commit 92b7936. Release 1.1 is the power and
area recovery of release 1.0 at the same RTL, outline, pins, power grid, macros
and constraints. Both revisions are signed off from one clean rebuild: `make
signoff` from a fresh clone of that commit built and checked both, and every
sign-off check and own check passed but the sign-off's `record`, which had no
1.1 row yet (and the aims check, which needs passing verdicts); the same tree then recorded the 1.1 figures and ran `signoff run
... --release` on both: `SIGNOFF PASS bde-1.1: 30 passed` (base, 77 MHz) and
`SIGNOFF PASS bde_eco-1.1: 31 passed` (ECO, 80 MHz), release true
(runs/release_1.1_signoff.rst). Every figure of the aims table is below release
1.0's in both revisions; the base's standard-cell power and both revisions'
area miss their aims and stay open in the pending list (below).

Release 1.0 stays buildable from the same tree (`make signoff REV=1.0`). After
the switch to 1.1, a clean run of that target from a fresh clone of commit
1dd7b2d gave release 1.0's database byte for byte and signed it off again
(runs/rebuild_1.0.rst).

## Release 1.1 against release 1.0

The aims of release 1.1 are the job's, not the specification's: the sign-off
records them with no bound, and `scripts/release_aims.py` compares them in
`make signoff`. Power is on the sign-off's workload at each revision's period
(5 mW assumed for each SRAM, so the totals are estimates); repair buffers are
counted by `scripts/repair_buffers.py` as the flow report counts them.

| Figure | 1.0 base | 1.1 base (aim) | 1.0 ECO | 1.1 ECO (aim) |
|---|---|---|---|---|
| Standard-cell power, `power_mw - macro_power_mw` | 29.60 mW | 25.11 (missed, pending) mW (25.0) | 30.73 mW | 26.07 mW (26.5) |
| Clock power, `clock_power_mw` | 12.70 mW | 8.43 mW (9.0) | 13.18 mW | 8.75 mW (9.5) |
| Standard-cell area, `cell_area_um2` | 287,974 um2 | 274,242 (missed, pending) um2 (265,000) | 287,974 um2 | 274,242 (missed, pending) um2 (267,000) |
| Timing repair buffers | 6,039 | 3,471 (4,000) | 6,039 | 3,471 (4,000) |

Release 1.1's base misses its standard-cell power aim by 0.11 mW, and both
revisions miss the area aim, after three attempts each (signoff/pending,
runs/release_1.1.rst); every figure is below release 1.0's in both revisions.
The clock tree went from 369 `clkbuf_16` and 327 dummy loads to `clkbuf_8`
leaves with no dummy load; the repair buffers fell with a placement without the
timing-driven mode, the weak drivers kept out of synthesis and the scan enable
driven in groups (runs/release_1.1.rst has each step's figures).

## Targets and results

The 1.1 figures come from `signoff run signoff/bde.toml` (variant `bde-1.1`)
and `signoff run signoff/bde_eco.toml` (`bde_eco-1.1`) in the clean rebuild of
release 1.1 (`make signoff` from a fresh clone of commit 92b7936,
runs/release_1.1_signoff.rst); the 1.0 figures from the clean rebuild of
commit 97edbbd (runs/release.rst). Both revisions of a release share its
routed layout, so their layout figures are equal.

| Target | Specification | 1.0 base / ECO | 1.1 base, 77 MHz | 1.1 ECO, 80 MHz | Source |
|---|---|---|---|---|---|
| clk_pix period | 12.987 ns base, 12.5 ns ECO | 12.987 / 12.5 ns | 12.987 ns | 12.5 ns | sign-off `period_ns` |
| Throughput | 2 pixels per clock, no stall | 2.000 | 2.000 | 2.000 | bench `workload` |
| Latency beyond two lines | at most 30 clocks | 27 | 27 | 27 | every bench run |
| Bench runs | all pass | 12 of 12, 24 of 24 on the netlists | 12 of 12, 24 of 24 | 12 of 12, 24 of 24 | sign-off bench and gatesim |
| Setup, every mode and corner (ss worst) | no violation | +3.427 / +3.174 ns | +3.317 ns | +2.830 ns | sign-off slack |
| Hold, every mode and corner (ff worst) | no violation | +0.050 ns | +0.006 ns | +0.006 ns | sign-off slack |
| Video in, video out budgets | 40% and 48% of the period | met | 5.19 ns, 6.23 ns, met | 5.0 ns, 6.0 ns, met | sign-off sdc, slack |
| Port register skew | at most 0.5 ns | 0.471 ns | 0.458 ns | 0.458 ns | sign-off clocks |
| Clock pin slew | at most 150 ps | 119 ps at tt | 130 ps at tt | 130 ps | sign-off clocks |
| Slew, capacitance, fanout | within limits | met (worst slew 0.437 ns) | met (worst slew 0.370 ns at an SRAM address, limit 0.5) | met | sign-off electrical |
| Equivalence to the frozen RTL | proved | equiv and rtl pass (13 of 12,536 points by random cycles) | equiv and rtl pass (14 of 12,536 by random cycles) | same | sign-off equiv, rtl |
| Touched instances of the ECO | at most 4% | 0 of 32,233 | | 0 of 29,682 (0.000%) | `scripts/eco_touched.py`, sign-off frozen |
| Frozen function, scan, macros, pins, grid, clock roots | unchanged | unchanged | | unchanged | sign-off frozen, `scripts/eco_unchanged.py` |
| ECO headroom of the base at 12.5 ns | at most 2% of the cells to repair | 0 failing | 0 failing (+2.829 ns) | | `make eco-headroom` |
| Window width W | 24 to 48, 32 planned | 40 | 40 | 40 | runs/synth_widths.rst |
| Cells | measured (about 37,000 first planned) | 25,805 at synthesis, 32,233 logic cells placed | 25,649 at synthesis, 29,682 placed; 3,995 flip-flops | same | sign-off size, `scripts/repair_buffers.py` |
| Utilization, aspect | 46% at RTL freeze, 2.2 to 1; reported | 47.4%, 2.202 | 47.2%, 2.202 | same | sign-off, `scripts/check_floorplan.py` |
| Die area | at most 5,574,000 um2 | 5,573,078 um2 | 5,573,078 um2 | same | sign-off goal |
| Scan | full, 8 chains, no clock mixed | 3,995 flops, all shift | 3,995 flops; 552 to 554 and 127, all shift | same | `tests/scan_shift.sh` |
| Four-state simulation | no control output unknown after reset | pass | pass (RTL) | same | `tests/four_state.sh` |
| Line and branch coverage | 90% | 100%, 98.8% | 100%, 98.8% | same | sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 96.7%, 95% | 96.7%, 95% | same | sign-off mutants |
| IR drop | at most 3% per rail | 0.024% | 0.024% | 0.024% | sign-off ir (5 mW an SRAM assumed) |
| DRC deck, LVS, antennas, routing | clean | clean | clean | clean | sign-off decks, layout |
| clk_pix insertion, skew at ss | measured | 3.39 to 4.32 ns, 0.93 ns | mean 3.73 ns, skew 0.74 ns | same | sign-off clocks, `scripts/clock_skew.py` |
| Power on the workload | measured | 86.8 / 88.6 mW (estimate) | 82.3 mW (estimate) | 83.9 mW (estimate) | sign-off power |

Figures on paths into and out of the SRAMs, and the power (5 mW assumed for
each SRAM), rest on the macro's typical-only model and are estimates.

## Revisions and releases

Release 1.0's RTL, flow scripts and settings are frozen, and `make ...
REV=1.0` still rebuilds its database byte for byte (runs/rebuild_1.0.rst).
Release 1.1 keeps them and reads `flow/release-1.1.mk` on top
(`REV=1.1`, the default): placement without the timing-driven mode, 28 weak
drivers kept out of synthesis (`scripts/slow_drivers.py`), `scan_en` driven
through one buffer a group of pins, the 300 um repeater pass held to the SRAM
input nets, each scan chain ending on the flop nearest its port, and a
`clkbuf_8` clock tree without dummy loads. The RTL froze at commit 0921089
(`rtl/`, W = 40) and the outline with it: core 3,485.42 x 1,583.04 um, die
3,496.46 x 1,593.92 um (`flow/floorplan.toml`).

The ECO revision of each release is made by `eco/round.tcl` on that release's
routed base (`make eco`; build/flow/eco for 1.0, build/flow/eco_base-1.1 for
1.1). A round times the design at 12.5 ns in both modes at every corner with
its own extraction, lists what fails, repairs only that by sizing and buffering
with incremental global and detailed routing, and times it again. In both
releases round 1 found nothing failing (1.1: worst setup +2.829 ns at ss), so
it changed nothing and its database is the base's (runs/eco_round1.rst,
runs/release_1.1_signoff.rst). The repair branch was tried on a copy at 8.5 ns
(runs/eco_trial.rst). The sign-off's `frozen` check starts from the base's
DEF, because it takes no start that is the final database file itself.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bde_pkg.sv` holds W and the derived constants |
| `tb/` | self-checking testbench (`bde_tb`) and a quiet simulation model of the SRAM macro |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`gen_cases.py`), generated cases in `tests/cases/`, bench runner, four-state and scan shift simulations |
| `flow/` | ORFS settings (release 1.0 in `config.mk`, release 1.1 on top in `release-1.1.mk`), release 1.1's aims, constraints by mode, floorplan, pins, power grid, scan, clock tree and hook scripts |
| `eco/` | the ECO round: repair script, per-corner timing and extraction, make rules |
| `scripts/` | floorplan generation, floorplan and scan check, clock skew, ECO touched share and frozen parts, weak drivers, repair buffer count, release aims, stage power estimate, hand-off views, pictures, timing triage |
| `signoff/` | sign-off configurations of both revisions (variants by release), their shared settings, the locked limits and the pending list |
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
and the four-state simulation beside release 1.1's flow through detailed
placement, then the flow's checks in every mode, the floorplan and scan check
and the early sign-off on the legal placement side by side (runs/ci.rst).

The whole sign-off of release 1.1, from a clean checkout:

    make signoff

builds the base to GDS (`build/flow/base-1.1`), runs the ECO round on it
(`build/flow/eco_base-1.1/round1`), runs `signoff run signoff/bde.toml` and
`signoff run signoff/bde_eco.toml` side by side as the variants `bde-1.1` and
`bde_eco-1.1`, and the project's own checks on each revision: the scan shift
simulation through every chain with a capture cycle under the tester protocol
(`tests/scan_shift.sh`), the clock skew script and the floorplan check, the
four-state simulation once, for the ECO revision the touched-instance share
(`scripts/eco_touched.py`, at most 4%) and the comparison of scan links,
macros, pins and power grid with the base (`scripts/eco_unchanged.py`), the
repair buffer count of both (`scripts/repair_buffers.py`), the ECO headroom of
the base at 12.5 ns, and the comparison of the figures with the release's aims
(`scripts/release_aims.py`). Any failure fails the target; an aim listed in
`signoff/pending` after three attempts leaves it open, not failed.
`make signoff REV=1.0` does the same for release 1.0 in `build/flow/base`
and `build/flow/eco`.

Other targets (each takes `REV=`): `make views` writes both revisions'
hand-off views under `build/views/REV/base` and `build/views/REV/eco` (GDS,
abstract LEF, netlist, SDC of each mode, SPEF and Liberty of each corner, one
corner a session); `make eco`; `make skew`; `make eco-headroom`;
`make layout-picture`; `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `report-place`, `picture`, `early`, `widths`.
`scripts/stage_power.tcl` estimates a stage database's power on the workload.
`tests/run_bench.sh` runs the bench outside sign-off (`--width 24` or
`--width 48` for the short benches at the other widths, `--random-start` from
random initial states).

## Open items

The pending list (`signoff/pending`) holds three aims of release 1.1 that
three attempts each missed: the base's standard-cell power (25.11 mW against
25.0; the best layout, 24.85 mW with `clkbuf_8` chunk buffers, broke the
150 ps clock pin slew) and the standard-cell area of both revisions (274,242
um2 against 265,000 and 267,000; the 0.5 ns transition limit with the repair's
30% margin binds it). Known weaknesses: the worst hold at ff is +0.006 ns
(release 1.0: +0.050), a direct scan hop from `output_data[22]` to
`u_recon`'s `center_stage[0][9]/SCD` between two leaves, which the flow's hold
repair saw above its 0.05 ns margin with placement parasitics; rtl's
equivalence rests on random cycles for 14 of 12,536 points (the vertical
accumulator's column sums); the scan bench's capture is not compared with a
model; the clock leaves of the line-3 macros land up to 0.4 ns after the mean
of the flops (tree estimate); and the ECO repair branch has run only on a copy
at 8.5 ns, never on a released revision. The locked `cells` limit of 74,000 is
a ceiling for the size check at twice the first planned size.
