# bde: bit-depth expansion engine

`bde` is the decontouring block of the monitor controller. It takes the
scaler's 8-bit YCbCr 4:2:2 stream, two pixels per clock, and hands the panel
formatter the same stream at 10 bits. Where a smooth gradient was quantized into
flat bands with single-LSB steps, each banded sample is replaced by a five-line
box average clamped to within half an input LSB; every other sample leaves as
its value times four. The block holds four line delays in eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, runs at 77 MHz (base revision,
80 MHz planned by ECO) in sky130hd, never stalls, and has a fixed latency of two
lines plus 27 clocks.

![Routed layout (run base)](runs/base_layout.png)

The routed base layout (met2 red, met3 green, met4 ochre; the met4 supply
stripes run upright across the die): the eight SRAMs in two rows, the datapath
in the channel between them, the register file at the west mouth, and the video
buses entering and leaving through the two spines on the south edge.

## Status

The base revision is **signed off**: `signoff run signoff/bde.toml` on the
routed base (run base, commit e12f2ad, 12.987 ns) ends `SIGNOFF PASS`, 29
checks passed (function, logic, timing at every corner in both modes, layout,
DRC with the kit's deck and LVS). `make signoff` rebuilds the layout from a
clean checkout and repeats it with the project's own checks (a clean rebuild of
the previous base run gave every figure equal). The notes of that run, which
say what each check left out or estimated, are in `runs/base.rst`. The ECO to
80 MHz is not yet done.

## RTL freeze

The RTL is frozen at commit 0921089 (`rtl/`, W = 40). The outline that 46%
utilization at 2.2 to 1 fixes for it, from the floorplan script on its
synthesis (run base):

| | |
|---|---|
| Cells at synthesis | 25,805 (3,995 flip-flops), 186,802 um2 of cells |
| Core | 3,485.42 x 1,583.04 um |
| Die | 3,496.46 x 1,593.92 um, 5,573,078 um2 (5.573 mm2); core 5,517,559 um2 |
| Utilization, aspect | 46.0%, 2.202 |

Any later RTL change needs a reason from a report, a review or a failing test,
and is listed with it in the run records.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2 pixels per clock, no stall | 2.000 | bench `workload`, sign-off bench group |
| Latency beyond two lines | at most 30 clocks | 27 | every bench run |
| Window width W | 24, 32, 40 or 48, nearest 37,000 cells | 40 (25,805 cells) | runs/synth_widths.rst, run base |
| Cells at synthesis | about 37,000 (estimate) | 25,805, 3,995 flip-flops | run base |
| Starting utilization | 46% | 46.0% | run base, `make check-floorplan` |
| Aspect ratio | 2.2 to 1 | 2.202 (core 3,485.42 x 1,583.04 um) | run base |
| Bench runs | all pass | 12 of 12, and 24 of 24 on the netlists | sign-off bench and gatesim, run base |
| Line and branch coverage | 90% | 100% and 98.8% | sign-off coverage (also in CI) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% and 90% | sign-off mutants |
| Scan chains | full scan, 8 chains, no clock mixed | 3,995 scan flops; chains of 552 to 554 (clk_pix) and 127 (pclk) all shift | tests/scan_shift.sh on run base |
| Four-state simulation | no control output unknown after reset | pass | tests/four_state.sh |
| Equivalence, RTL match | proved | pass (13 of 12,536 RTL points by random cycles) | sign-off equiv, rtl, run base |
| Setup at 77 MHz, routed, every mode and corner | no violation | WNS +3.427 ns at ss | run base |
| Hold, routed, every mode and corner | no violation | +0.050 ns | run base |
| Slew, capacitance, fanout | within limits | pass (the clock tree's worst 0.432 ns at ss, limit 0.5) | run base |
| clk_pix insertion and skew | measured (no target) | 3.39 to 4.32 ns, skew 0.93 ns at ss; 1.29 to 1.64 ns, 0.35 ns at ff | `make skew`, run base |
| Capture flops against their `clk0` | no later than 0.05 ns after | 0.067 to 0.001 ns before (estimate) | `make skew`, run base |
| ECO headroom at 12.5 ns (DR-6) | repair under 2% of instances | 0 failing endpoints, worst +3.163 ns | `make eco-headroom`, run base |
| IR drop | 3% per rail | pass (supply fed over all met5 pins) | sign-off ir, run base |
| LVS, antennas, routing, DRC deck | clean | clean | run base |
| Power on the workload | | 86.8 mW (SRAM power as assumed, estimate) | sign-off power, run base |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bde_pkg.sv` holds W and the derived constants |
| `tb/` | self-checking testbench (`bde_tb`) and a quiet simulation model of the SRAM macro |
| `model/` | bit-exact reference model in Python |
| `tests/` | case generator (`gen_cases.py`), generated cases in `tests/cases/`, bench runner, four-state and scan shift simulations |
| `flow/` | ORFS settings, constraints by mode, floorplan, pins, power grid, scan, clock tree and hook scripts |
| `scripts/` | floorplan generation, floorplan and scan check, clock skew, ECO headroom, hand-off views, pictures, timing triage |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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

It runs `signoff run signoff/bde.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through detailed placement with its checks
in every mode and the floorplan and scan check, and the early sign-off on the
legal placement. From a clean clone of commit 0620f80 with an empty HOME it
took 24 minutes on 8 cores of a machine that was running other jobs.

The whole sign-off, from a clean checkout:

    make signoff

builds the layout to GDS (`build/flow/base`), runs `signoff run
signoff/bde.toml` on it, then the project's own checks: the scan shift
simulation through every chain (`tests/scan_shift.sh`), the four-state
simulation (`tests/four_state.sh`), the clock skew script (`make skew`) and
the floorplan check (starting utilization, aspect, macro places, scan chains).
Any failure fails the target.

Other targets: `make views` writes the hand-off views under `build/views`
(GDS, abstract LEF, netlist, SDC of each mode, SPEF and Liberty of each corner,
one corner a session); `make skew`; `make eco-headroom` counts the endpoints
that fail 12.5 ns on the routed base and estimates the cells their repair
would touch (DR-6); `make layout-picture`; `make synth`, `floorplan`, `place`,
`cts`, `route`, `finish`, `report-place`, `picture`, `early`, `widths`.
`tests/run_bench.sh` runs the bench outside sign-off (`--width 24` or
`--width 48` for the short benches at the other widths, `--random-start` from
random initial states).

## Open items

`signoff/pending` holds one row, `planned_cells`: the locked limits plan
74,000 cells where the specification estimates about 37,000; it fails no
check. Not yet done: the ECO rounds to 80 MHz on the routed base.
