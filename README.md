# bde: bit-depth expansion engine

`bde` is the decontouring block of the monitor controller. It takes the
scaler's 8-bit YCbCr 4:2:2 stream, two pixels per clock, and hands the panel
formatter the same stream at 10 bits. Where a smooth gradient was quantized into
flat bands with single-LSB steps, each banded sample is replaced by a five-line
box average clamped to within half an input LSB; every other sample leaves as
its value times four. From release 1.2 a correction map (`CTRL[3]`) shows where
the block acts: with it set, every reconstructed sample leaves as the marker
code 1018. Release 1.3 gives chroma its own marker, 514, in the RTL, model and
cases, but has no layout: its metal-only change could not be mapped onto the
spare cells (below). The block holds four line delays in eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, never stalls, and has a fixed
latency of two lines plus 27 clocks. It is built in sky130hd in two revisions
from one routed layout: the base at 77 MHz and the ECO revision at 80 MHz.

![Routed layout, release 1.2 (run base-1.2)](runs/base-1.2_layout.png)

The routed base layout of release 1.2 (met2 red, met3 green, met4 ochre; the
met4 supply stripes run upright across the die): the eight SRAMs in two rows,
the datapath in the channel between them, the register file at the west mouth,
and the video buses entering and leaving through the two spines on the south
edge. Release 1.2 is release 1.1's routed layout with a functional ECO: the
cells it added are marked as red squares (the correction map in the register
file, the frame control and the reconstruction, with their buffers and hold
delay cells) and the 61 spare-cell groups as blue squares, each square 12 um
wide so that it shows at this scale. Release 1.1's layout is in
runs/base-1.1_layout.png and release 1.0's in runs/base_layout.png.

## Status

**Release 1.3** (RTL, model and cases; no layout), figures from commit 1bb9dcd
(`make metal REV=1.3` and `make metal-trial REV=1.3`). With the map applied, a
reconstructed chroma sample leaves as 514 in place of 1018 and `PARAM` reads
W | 0x300. The 1.3 RTL passes the bench (12 of 12), coverage (lines 559 of 559,
branches 168 of 170), mutants (29 of 30, 19 of 20) and the four-state
simulation, and CI runs them. The layout was to be a metal-only change on
release 1.2's spare cells. `make metal REV=1.3` derives the change against
base 1.2 (12 sample bits and one `PARAM` bit) and stops at the mapping onto the
spares: the Cr sample has one spare group within 150 um for six bits, and with
the reach widened to 250 um no choice keeps every new net within the 0.5 ns
transition limit at the slow corner by the mapping's estimate. A trial with the
limit lifted broke it on 7 of its 46 nets with the flow's own placement
estimate, up to 0.83 ns (runs/release_1.3.rst). So release 1.3 is blocked at
the mapping, and release 1.2 stays the latest signed-off release and the
default of `make`.

**Release 1.2**, figures from commit dd0644d. Release 1.2 adds the correction map (`CTRL[3]` MAP)
and version 2 in `PARAM`, made as a functional ECO on release 1.1's routed base
with 61 spare-cell groups for later metal-only fixes, and brings the worst hold
at ff back from +0.006 to +0.068 ns. Both revisions are signed off from one
clean rebuild: `make signoff` from a fresh clone of that commit built and
checked both, and every sign-off check and own check passed but the sign-off's
`record`, which had no 1.2 row yet (and the aims check, which needs passing
verdicts); the same tree then recorded the 1.2 figures (commit cde280b) and ran
`signoff run ... --release` on both: `SIGNOFF PASS bde-1.2: 31 passed` (base,
77 MHz) and `SIGNOFF PASS bde_eco-1.2: 31 passed` (ECO, 80 MHz), release true,
and `release aims: PASS` (runs/release_1.2.rst). The change with its repair
touches 122 of base 1.1's 29,682 standard cells (0.411%) and the 549 spare
cells come on top (1.850%).

Release 1.2 stays buildable from the same tree after the 1.3 work: a clean
run of `make signoff REV=1.2` from a fresh clone of commit 1bb9dcd gave base
1.2's database byte for byte and signed both 1.2 variants off again,
`SIGNOFF PASS bde-1.2: 31 passed` and `SIGNOFF PASS bde_eco-1.2: 31 passed`,
with every own check and the aims (runs/rebuild_1.2.rst).

Release 1.1 stays buildable from the same tree (`make signoff REV=1.1`).
After the switch to 1.2, a clean run of that target from a fresh clone of
commit f1f8072 gave release 1.1's database byte for byte and signed it off
again with the locked cases: `SIGNOFF PASS bde-1.1: 30 passed` and
`SIGNOFF PASS bde_eco-1.1: 31 passed` (runs/rebuild_1.1.rst).

Release 1.1 (figures from commit 92b7936, runs/release_1.1_signoff.rst) is the
power and area recovery of release 1.0 at the same RTL, outline, pins, power
grid, macros and constraints: `SIGNOFF PASS bde-1.1: 30 passed` and
`SIGNOFF PASS bde_eco-1.1: 31 passed` with `--release`. Release 1.0 (commit
97edbbd, runs/release.rst) rebuilt byte for byte and signed off again after the
switch to 1.1 (runs/rebuild_1.0.rst).

## Release 1.2 against release 1.1

The aims of release 1.2 are the job's, not the specification's: the sign-off
records the figures with no bound, and `scripts/release_aims.py
flow/aims-1.2.toml` judges each with its direction in `make signoff`, beside
release 1.1's figure of the same revision. Power is on the sign-off's workload
at each revision's period (5 mW assumed for each SRAM, so power figures are
estimates); repair buffers are counted by `scripts/repair_buffers.py` as the
flow report counts them.

| Figure | 1.1 base / ECO | 1.2 base (aim) | 1.2 ECO (aim) |
|---|---|---|---|
| Worst hold at ff | +0.006 / +0.006 ns | +0.068 ns (at least +0.050) | +0.068 ns (at least +0.050) |
| Standard-cell power, `power_mw - macro_power_mw` | 25.11 / 26.07 mW | 25.14 mW (at most 25.5) | 26.10 mW (at most 26.5) |
| Clock power, `clock_power_mw` | 8.43 / 8.75 mW | 8.44 mW (at most 8.6) | 8.76 mW (at most 9.0) |
| Standard-cell area, `cell_area_um2` | 274,242 um2 | 279,342 um2 (at most 282,000) | 279,342 um2 (at most 282,000) |
| Timing repair buffers | 3,471 | 3,517 (at most 3,600) | 3,517 (at most 3,600) |

Every aim is met in both revisions (`scripts/release_aims.py flow/aims-1.2.toml`
on the release). Hold at ff came back from +0.006 to +0.068 ns with 27 delay
cells on the extracted parasitics; the power, clock power, area and buffer
figures rise by the patch, its buffers and delay cells and the 549 spare cells
(about 5,100 um2), within their aims (runs/release_1.2.rst).

## Targets and results

The 1.2 figures come from `signoff run signoff/bde.toml` (variant `bde-1.2`)
and `signoff run signoff/bde_eco.toml` (`bde_eco-1.2`) in the clean rebuild of
release 1.2 (`make signoff` from a fresh clone of commit dd0644d,
runs/release_1.2.rst); the 1.1 figures from the clean rebuild of commit 92b7936
(runs/release_1.1_signoff.rst); the 1.0 figures from that of commit 97edbbd
(runs/release.rst). Both revisions of a release share its routed layout, so
their layout figures are equal.

| Target | Specification | 1.0 base / ECO | 1.1 base / ECO | 1.2 base, 77 MHz | 1.2 ECO, 80 MHz | Source |
|---|---|---|---|---|---|---|
| clk_pix period | 12.987 ns base, 12.5 ns ECO | 12.987 / 12.5 ns | 12.987 / 12.5 ns | 12.987 ns | 12.5 ns | sign-off `period_ns` |
| Throughput | 2 pixels per clock, no stall | 2.000 | 2.000 | 2.000 | 2.000 | bench `workload` |
| Latency beyond two lines | at most 30 clocks | 27 | 27 | 27 | 27 | every bench run |
| Bench runs | all pass | 12 of 12, 24 of 24 on the netlists | same | 12 of 12 on `tests/cases-1.2`, 24 of 24 | same | sign-off bench and gatesim |
| Setup, every mode and corner (ss worst) | no violation | +3.427 / +3.174 ns | +3.317 / +2.830 ns | +3.316 ns | +2.829 ns | sign-off slack |
| Hold, every mode and corner (ff worst) | no violation | +0.050 ns | +0.006 ns | +0.068 ns | +0.068 ns | sign-off slack |
| Port register skew | at most 0.5 ns | 0.471 ns | 0.458 ns | 0.439 ns | 0.439 ns | sign-off clocks |
| Clock pin slew | at most 150 ps | 119 ps at tt | 130 ps at tt | 129 ps at tt | 129 ps | sign-off clocks |
| Slew, capacitance, fanout | within limits | met (worst slew 0.437 ns) | met (0.370 ns) | met (0.370 ns) | met | sign-off electrical |
| Equivalence | proved | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass (12 of 12,551 by random cycles) | same | sign-off equiv, rtl |
| Touched instances | 1.2 change at most 1% of 1.1's base; ECO round at most 4% | 0 of 32,233 | 0 of 29,682 | 122 of 1.1's 29,682 (0.411%): 76 patch cells, 19 buffers, 27 delay cells; none removed, resized or moved | 0 of 30,353 (0.000%) | `scripts/eco_touched.py`, sign-off frozen |
| Spare cells | at most 2%, every logic cell within about 150 um | | | 549 in 61 groups (1.850%), worst 143.6 um | same | `eco/spares.tcl`, `scripts/eco_touched.py` |
| Frozen pins, outline, macros, grid, clock tree, scan order | unchanged | unchanged | unchanged | unchanged against 1.1, the five new flops aside | unchanged against base 1.2 | sign-off frozen, `scripts/eco_unchanged.py` |
| ECO headroom of the base at 12.5 ns | at most 2% of the cells to repair | 0 failing | 0 failing (+2.829 ns) | 0 failing (+2.828 ns) | | `make eco-headroom` |
| Cells | measured (about 37,000 first planned) | 25,805 at synthesis, 32,233 placed | 25,649 at synthesis, 29,682 placed | 25,538 at synthesis, 30,353 placed (549 of them spares) | same | sign-off size, `scripts/eco_touched.py` |
| Wire length | measured | 1,318,730 um | 1,340,030 um | 1,346,863 um | same | sign-off |
| Die area | at most 5,574,000 um2 | 5,573,078 um2 | 5,573,078 um2 | 5,573,078 um2 | same | sign-off goal |
| Scan | full, 8 chains, no clock mixed | 3,995 flops, all shift | 3,995 flops, all shift | 4,000 flops in chains of 552 to 557 and 129, all shift; 61 spare flops in none | same | `tests/scan_shift.sh` |
| Four-state simulation | no control output unknown after reset | pass | pass | pass (1.2 RTL) | same | `tests/four_state.sh` |
| Line and branch coverage | 90% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | same | sign-off coverage |
| Mutants caught | 85% of all, 70% in control | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | same | sign-off mutants |
| IR drop | at most 3% per rail | 0.024% | 0.024% | 0.024% | same | sign-off ir (5 mW an SRAM assumed) |
| DRC deck, LVS, antennas, routing | clean | clean | clean | clean | same | sign-off decks, layout |
| Power on the workload | measured | 86.8 / 88.6 mW (estimate) | 82.3 / 83.9 mW (estimate) | 82.3 mW (estimate) | 84.0 mW (estimate) | sign-off power |

Figures on paths into and out of the SRAMs, and the power (5 mW assumed for
each SRAM), rest on the macro's typical-only model and are estimates.

## Revisions and releases

Each release builds in its own folder from the same tree (`make ... REV=`).
Release 1.0's RTL, flow scripts and settings are frozen; release 1.1 keeps them
and reads `flow/release-1.1.mk` on top (placement without the timing-driven
mode, 28 weak drivers kept out of synthesis, `scan_en` driven through one
buffer a group of pins, the 300 um repeater pass held to the SRAM input nets,
each scan chain ending on the flop nearest its port, and a `clkbuf_8` clock
tree without dummy loads). The RTL of 1.0 and 1.1 froze at commit 0921089
(`rtl/`, W = 40) and the outline with it: core 3,485.42 x 1,583.04 um, die
3,496.46 x 1,593.92 um (`flow/floorplan.toml`).

Release 1.2 has RTL of its own. The six files that the correction map changes
(`bde_pkg.sv` with version 2, `bde_regfile.sv`, `bde_frame_ctrl.sv`,
`bde_recon.sv`, `bde_recon_sample.sv` and `bde.sv`) stand whole in
`rtl/rev1.2/`, and `design-1.2.json` lists them with the thirteen unchanged
files of `rtl/`. Full copies, rather than one file set with a switch, keep the
RTL of 1.0 and 1.1 untouched, so that their databases still rebuild byte for
byte. The 1.2 bench reads its own cases, `tests/cases-1.2`, written by the 1.2
model from the same stimuli with the map frames appended; `tests/cases` stays
as locked and serves 1.0 and 1.1.

Release 1.3 changes two files, `bde_pkg.sv` (version 3, a marker for each
component) and `bde_recon_sample.sv`, which stand in `rtl/rev1.3/` over those
of `rtl/rev1.2/` and `rtl/`, listed by `design-1.3.json`. Its bench reads
`tests/cases-1.3`, written by the 1.3 model from the 1.2 stimuli; the
verification notes list every difference from the 1.2 cases.

The base of release 1.2 is a functional ECO on release 1.1's routed base, not a
new run of the flow (`make finish REV=1.2`, build/flow/base-1.2):

1. The 1.2 RTL is synthesized with release 1.1's script (`flow/release-1.2.mk`
   reads `flow/release-1.1.mk`); that netlist is the sign-off's `files.synth`.
2. `scripts/eco_patch.py` simulates that netlist and 1.1's routed database on
   the same random values of their registers and inputs, finds the endpoints
   whose function changed (the 40 sample outputs of the reconstruction, three
   `PARAM`/`CTRL` read bits and the five new registers) and copies only what
   the database lacks: a select gate and one OR or AND gate behind each sample
   register, the read and staging logic, and the five registers as scan flops
   beside their siblings on existing clock leaves. It checks the patched
   netlist against the new one on other random values before it writes the
   patch.
3. `eco/functional.tcl` applies the patch to 1.1's database, legalizes the new
   cells with every other cell locked, buffers the patch's long nets, adds the
   spare-cell groups (`eco/spares.tcl`), stitches the new flops into the chain
   of their clock next to their neighbour, and routes the changed nets
   incrementally with antenna repair and fill.
4. `eco/round.tcl` at 12.987 ns times the result in both modes at every corner
   on extracted parasitics and repairs hold up to 0.05 ns with delay cells.

The ECO revision of each release is made by `eco/round.tcl` on that release's
routed base at 12.5 ns (`make eco`; build/flow/eco for 1.0,
build/flow/eco_base-REV for later releases). A round times the design in both
modes at every corner with its own extraction, lists what fails (in release
1.2, also hold below 0.05 ns), repairs only that with incremental routing, and
times it again. In every release so far round 1 found nothing failing (1.2: worst setup
+2.828 ns at ss, hold +0.068 ns at ff), so it changed nothing and its database
is the base's (runs/release_1.2.rst). The repair branch has run on a copy at
8.5 ns (runs/eco_trial.rst), and its hold repair in the functional ECO of 1.2. The sign-off's `frozen` check of an ECO revision
starts from its base's DEF, and that of base 1.2 from base 1.1's DEF.

Release 1.3 was to be a metal-only change on base 1.2 (`make metal REV=1.3`,
build/flow/base-1.3): base 1.2's cells, fill included, keep their masters and
places, and the change's wires lie on met3 and below.

1. The 1.3 RTL is synthesized with release 1.1's script.
2. `scripts/eco_patch.py --metal-json` finds the changed endpoints against base
   1.2's database and writes each as a reconnection to an existing net or as
   an AND NOT of an existing select behind the present data.
3. `scripts/spare_map.py` maps those gates onto free spares within reach: a
   mux2_1, or a nand2_1 or a21oi_1 into an inverter, fed by one inverted
   select a sample made from the select's inputs. It counts the free spares of
   each kind within reach of each sample, estimates every new or extended net
   at the slow corner, stops when either falls short, and simulates the mapped
   database against the new netlist.
4. `eco/metal_route.tcl` routes the changed nets in a scratch session from the
   patched DEF, every other net held as special wiring and met3 the top layer,
   and `scripts/def_splice.py` splices their wiring into the patched DEF,
   failing on any other difference from the base; the final session writes the
   database and streams the GDS.
5. `scripts/mask_diff.py` compares two GDS files layer by layer and fails on
   any change below mcon or above met3.

On base 1.2 the stage stops at step 3 (runs/release_1.3.rst). Steps 4 and 5
have run on test inputs only: step 4 on one spare inverter and buffer joined
on base 1.2, and on the 1.3 trial mapping with the slew limit lifted, which it
routed with one spacing violation left; step 5 on copies of base 1.2's GDS with
one cell moved and with single shapes added.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of releases 1.0 and 1.1, one module per file; `bde_pkg.sv` holds W and the derived constants; `rtl/rev1.2/` holds the six files that release 1.2 changes, `rtl/rev1.3/` the two that release 1.3 changes |
| `tb/` | self-checking testbench (`bde_tb`) and a quiet simulation model of the SRAM macro |
| `model/` | bit-exact reference model in Python, by release |
| `tests/` | case generator (`gen_cases.py`), generated cases of 1.0 and 1.1 in `tests/cases/`, of 1.2 in `tests/cases-1.2/` and of 1.3 in `tests/cases-1.3/`, bench runner, four-state and scan shift simulations |
| `flow/` | ORFS settings (release 1.0 in `config.mk`, 1.1 in `release-1.1.mk`, 1.2 in `release-1.2.mk`), the releases' aims, constraints by mode, floorplan, pins, power grid, scan, clock tree and hook scripts |
| `eco/` | the functional ECO stage of 1.2 and its spare cells, the metal-only routing of 1.3 and its estimate, the timing round, per-corner timing and extraction, shared procedures, make rules |
| `scripts/` | floorplan generation, floorplan and scan check, clock skew, functional ECO patch, spare-cell mapping, DEF splice, mask comparison, ECO touched share and frozen parts, weak drivers, repair buffer count, release aims, stage power estimate, hand-off views, pictures, timing triage |
| `signoff/` | sign-off configurations of both revisions (variants by release) with each release's own settings, their shared settings, the locked limits and the pending list |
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
on the RTL and cases of releases 1.2 and 1.3 and the four-state simulation of
both beside release 1.1's flow through detailed placement (releases 1.2 and 1.3
have no flow of its own), then the flow's checks in every mode, the floorplan and scan check
and the early sign-off on the legal placement side by side (runs/ci.rst).

The whole sign-off of release 1.2, from a clean checkout:

    make signoff

builds release 1.1's base to GDS (`build/flow/base-1.1`), synthesizes the 1.2
RTL and makes base 1.2 by the functional ECO (`build/flow/base-1.2`), runs the
ECO round at 12.5 ns on it (`build/flow/eco_base-1.2/round1`), runs `signoff
run signoff/bde.toml` and `signoff run signoff/bde_eco.toml` side by side as
the variants `bde-1.2` and `bde_eco-1.2`, and the project's own checks on each
revision: the scan shift simulation through every chain with a capture cycle
under the tester protocol (`tests/scan_shift.sh`), the clock skew script, the
floorplan check, the four-state simulation once, the functional ECO's touched
share against base 1.1 (at most 1%, removed cells included, spares apart) and
its unchanged parts with the new flops taken out of the chains, for the ECO
revision the touched share (at most 4%) and the unchanged parts against base
1.2, the repair buffer count of both, the ECO headroom of base 1.2 at 12.5 ns,
and the comparison of the figures with the release's aims. Any failure fails
the target. `make signoff REV=1.1` and `make signoff REV=1.0` do the same for
those releases in their own folders.

Other targets (each takes `REV=`): `make views` writes both revisions'
hand-off views under `build/views/REV/base` and `build/views/REV/eco` (GDS,
abstract LEF, netlist, SDC of each mode, SPEF and Liberty of each corner, one
corner a session); `make eco`; `make skew`; `make eco-headroom`;
`make layout-picture`; `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `report-place`, `picture`, `early`, `widths`. For release 1.3,
`make metal REV=1.3` runs the metal-only stage up to the mapping (where it
stops), `make metal-trial REV=1.3` maps with the slew limit lifted and times
that mapping with the flow's placement estimate, and `make metal-trial-route
REV=1.3 NUM_CORES=4` routes the trial; neither trial is a release.
`scripts/stage_power.tcl` estimates a stage database's power on the workload.
`tests/run_bench.sh` runs the bench outside sign-off (`--width 24` or
`--width 48` for the short benches at the other widths, `--random-start` from
random initial states).

## Open items

The pending list (`signoff/pending`) holds three aims of release 1.1 that
three attempts each missed and that release 1.2 leaves as they were: 1.1's
base standard-cell power (25.11 mW against 25.0; the best layout, 24.85 mW with
`clkbuf_8` chunk buffers, broke the 150 ps clock pin slew) and the standard-cell
area of both 1.1 revisions (274,242 um2 against 265,000 and 267,000; the
0.5 ns transition limit with the repair's 30% margin binds it). Release 1.2
has no open aim.

Release 1.3 is blocked at the mapping onto the spare cells: the spares within
reach of the chroma sample registers cannot carry the change within the
transition limit (runs/release_1.3.rst). It would take spare groups within
about 100 um of those registers, or a base-layer change as in release 1.2.
Its aims (`flow/aims-1.3.toml`) are not judged, and `bde-1.3` and `bde_eco-1.3`
have no sign-off. Also open for a metal-only change:

- The ECO revision's `frozen` settings for 1.3 (base 1.3's DEF with
  `base_layers` and the upper layers) are not written, since there is no base
  1.3.
- `eco/metal_route.tcl` reroutes a changed net whole, so the tie net of a used
  group moves the access vias of the spare pins that keep it; on the test edit
  that changed li1 at one pin (a 5 nm sliver), which the mask comparison would
  fail. Trimming such a net to the branches that still serve kept li1 on the
  test edit but left five routing violations beside the kept stubs on the 1.3
  trial (one with whole ties), so it is not in the project.
- The project's scan, floorplan, touched and unchanged-parts scripts fail where
  a `spare_` cell shares a net with another cell, so they cannot yet tell used
  from free spares.

Known weaknesses:

- rtl's equivalence rests on random cycles for 12 of 12,551 points (the
  vertical accumulator's column sums); the functional ECO's own simulation only
  finds the patch's cut points, and equiv carries the proof.
- The scan bench's capture is not compared with a model.
- The sign-off's `structure` check has nothing to list for the spare cells
  (their inputs are tied, their outputs have no net), and an `[[allow]]` entry
  for them fails as matching nothing; their reason stands in the `frozen`
  settings of base 1.2, where the spare flops are listed as added sinks.
- The 1.2 `enables` sweep catches a mix of settings sets in one direction only
  (verification notes), and near full-scale white
  the marker equals a clamped output, so the count tells the map apart there.
- The new registers' places and clock leaves come from simple rules (beside
  their data driver, on the nearest leaf of their unit); the sign-off's clock
  checks judged them, and no alternative was compared.
- The clock leaves of the line-3 macros land up to 0.4 ns after the mean of the
  flops (tree estimate), and the ECO round's setup repair has run only on a
  copy at 8.5 ns, never on a released revision.
- The locked `cells` limit of 74,000 is a ceiling for the size check at twice
  the first planned size.
