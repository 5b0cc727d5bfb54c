Clean rebuild of both revisions and release 1.0 (commit 97edbbd)
================================================================

``make signoff`` ran from a fresh clone of commit 97edbbd in an empty build
folder on 8 threads (``NUM_CORES=8``, the two sign-off runs side by side with
``-j 6`` each). It built the base to GDS, ran ECO round 1 on it, signed off
both revisions and ran the own checks on each. It took 54 minutes 6 seconds
(peak 9.8 GB) and ended::

    SIGNOFF PASS bde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bde_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: PASS

The figures of the two sign-off runs::

    bde      period_ns=12.987 setup_slack_ns=3.427 hold_slack_ns=0.049725 power_mw=86.795
    bde_eco  period_ns=12.5 setup_slack_ns=3.1737 hold_slack_ns=0.049725 power_mw=88.592
    both     bench_pixels_per_cycle=2 bench_latency_over_two_lines=27 synth_cells=25805
             die_area_um2=5.5731e+06 cell_area_um2=2.8797e+05 wire_length_um=1.3187e+06
             timed_endpoints=18151 exceptions=12 excepted_endpoints=1476
    bde_eco  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Both ``record`` checks passed 17 of 17 figures against ``runs/signoff.csv``.
The power figures rest on 5 mW assumed for each SRAM and are estimates, as
are the slacks of paths at SRAM pins.

The own checks passed on both revisions:

=========================== ==================================================
Check                       Result on base and on ECO round 1
=========================== ==================================================
scan shift                  8 chains shift (552 to 554 on ``clk_pix``, 127 on
                            ``pclk``); capture under the tester protocol with
                            no breach, 256 of 3,995 bits unknown (SRAM read
                            data)
clock skew                  ``clk_pix`` 3.391 to 4.319 ns, skew 0.928 ns at
                            ss; 1.290 to 1.642 ns, 0.352 ns at ff; worst
                            clock-pin slew 0.219 ns at ss (an SRAM ``clk0``)
floorplan                   46.1% at the floorplan, aspect 2.202, outline
                            equal to the plan, macros, pins, layers and chains
four-state                  pass (RTL, once)
touched share (ECO)         0 of 32,233 standard cells added, resized or
                            moved, 0 removed: 0.000%, limit 4%
frozen parts (ECO)          0 of 4,003 scan links, 8 macros, 183 pins and
                            232,172 grid shapes differ from the base
=========================== ==================================================

The touched-share script and the sign-off's ``frozen`` figures agree: both
count 0 cells added, removed, resized and moved.

Every figure equals the working-build runs (run base and run eco_round1). The
base's ``6_final.odb``, netlist and DEF are byte for byte those of the working
build and of the rebuild of commit cb40025 (runs/rebuild.rst), so the flow
settings change of commit 97edbbd, which only makes two make variables
evaluate once, left the database as it was. The run took 54 minutes where the
rebuild of cb40025 took 76, since each flow step no longer spends about 40 s
parsing the flow's makefiles. Its ``5_1_grt.odb`` equals the working build's
byte for byte, where that of cb40025 differed only in its stored global routes,
so those bytes vary from run to run while every later database is the same.

With both revisions passing from this one clean rebuild and the pending list
empty, the release bars were run in the same tree, side by side with ``-j 6``
each (about 17 minutes, most of it the DRC deck)::

    signoff run signoff/bde.toml --release --out build/signoff/release_bde
    SIGNOFF PASS bde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bde_eco.toml --release --out build/signoff/release_bde_eco
    SIGNOFF PASS bde_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release with nothing left out. This is release
1.0 of ``bde``: the base revision at 77 MHz and the ECO revision at 80 MHz,
with figures from commit 97edbbd.

Not run in this rebuild: ``make views`` (run in the working build on the same
databases, 3 minutes on 4 threads; the two revisions' GDS, abstract, netlist
and parasitics are equal apart from write dates, and their Liberty views differ
by at most 0.00001 ns), and CI, which is recorded in runs/ci.rst.
