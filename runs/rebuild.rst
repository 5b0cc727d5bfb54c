Clean rebuild of the base (commit cb40025)
==========================================

The base was rebuilt from a fresh clone of commit cb40025 in an empty build
folder, with the frozen outline written into the floorplan plan and the scan
bench's protocol assertion in place::

    git clone <main> main && cd main && make signoff NUM_CORES=8

It took 76 minutes 19 seconds on 8 threads (peak 8.2 GB), from synthesis to the
end of the own checks, and ended::

    SIGNOFF PASS bde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    PASS: scan shift
    FOUR-STATE PASS
    clock_skew: PASS
    check_floorplan: PASS
    make signoff: PASS

with these figures::

    figures: bench_latency_over_two_lines=27 bench_pixels_per_cycle=2 synth_cells=25805 die_area_um2=5.5731e+06
    core_area_um2=5.5176e+06 cell_area_um2=2.8797e+05 wire_length_um=1.3187e+06 power_mw=86.795 period_ns=12.987
    setup_slack_ns=3.427 hold_slack_ns=0.049725 timed_endpoints=18151 exceptions=12 excepted_endpoints=1476
    max_delays_ns=72.987

Every figure equals the working-build run (run base, flow of e12f2ad). The
``record`` check, which now runs because the pending list is empty and the run
was made without ``--record``, passed all 17 figures against
``runs/signoff.csv``. The databases were compared stage by stage with the
working build. ``1_synth`` to ``4_1_cts``, ``5_2_route``, ``5_3_fillcell``
and ``6_final.odb`` are byte for byte equal, and so are the final netlist and
DEF. ``5_1_grt.odb`` differs in its bytes while its cells, sizes and places
are the same (``scripts/eco_touched.py``: 0 added, removed, resized or moved)
and its log differs only in run times, so the difference is in the stored
global routes, which detailed routing replaces, since ``5_2_route.odb`` is
equal again. The two GDS files differ in their bytes (the stream header holds
the write date) and hold the same shapes on every layer of every cell and the
same instances (4,846 cell and layer digests compared with KLayout, none
differs).

The own checks on the rebuilt database gave the figures of run base: all eight
chains shift (552 to 554 flip-flops on ``clk_pix``, 127 on ``pclk``), the
capture cycle under the tester protocol shows no breach (256 of 3,995 unloaded
bits unknown, the SRAM read-data capture flops), ``clk_pix`` insertion 3.391 to
4.319 ns with 0.928 ns skew at ss, every SRAM's capture flops 0.067 to 0.001 ns
before its ``clk0`` (estimate), and the floorplan check at 46.1% and 2.202 with
the outline equal to the plan.

The floorplan check now also holds the floorplan and placed outlines to the
numbers of the plan and the plan's core to 2.2 to 1. On a copy of the plan
with the core 185.3 um narrower it failed as it should, with five misses (the
plan's aspect 2.085, and the core and die of both databases against the plan).

This database is the start of the ECO rounds. From this commit on, the base's
RTL, flow scripts and settings do not change.
