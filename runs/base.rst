Run base: the routed base revision, signed off
==============================================

Commit e12f2ad (RTL frozen at 0921089, W = 40), clk_pix at 12.987 ns, 8 threads. Synthesis, floorplan, placement
and clock tree are those of run base_c (their inputs did not change); global routing and every later stage ran again
with slew repaired once more after the antenna repair (``flow/post_global_route.tcl``). ``build/flow/base``.

Flow
----

Outline from the floorplan script: 25,805 cells at synthesis (3,995 flip-flops), core 3,485.42 x 1,583.04 um, die
3,496.46 x 1,593.92 um, utilization 46.0%, aspect 2.202 (``make check-floorplan`` holds them).

Clock tree (``flow/clock_leaves.tcl``, ``flow/post_cts.tcl``), as in base_c: a trunk of 4 clkbuf_16 east along the
channel; 39 heavy tree nets split before the leaves and 18 after; ten leaf groups (eight macros with their 32 capture
flops each, the video input and output registers), each a clkbuf_16 driver over chunk buffers of at most 12 pins,
reaching their nets through 1 to 5 clkbuf_16 repeaters (estimates at placement, slow / fast, from the mean of the free
flops: -0.164 to +0.825 ns / -0.064 to +0.298 ns; the line-3 macros at the east end are the late ones). The gated
branch needed no delay (+0.098 / +0.080 ns). Hold repair inserted 58 buffers after the tree and 2 after global routing.

Global routing 0 overflow. Antennas after global routing with a 30% margin: 370 violations, then 7, 6, 1, 1 over five
rounds, 421 diodes. The repair of slew that follows found 23 violations, the nets that had piled up diodes among them,
resized 10 cells and put 20 buffers on 16 nets, which were routed again. Detailed routing 0 violations, two antenna
rounds after it (40, then 2, then none). Flow report: setup +3.502 ns, hold +0.030 ns, TNS 0, no slew, capacitance or
fanout violation; 32,233 logic cells (6,039 repair buffers, 440 clock buffers, 273 clock inverters), 463 diodes,
utilization 47.4%.

Sign-off
--------

``signoff run signoff/bde.toml -j 8 --record`` (signoff 1.6d), which also wrote ``runs/signoff.csv``::

    SIGNOFF PASS bde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: synth_cells=25805 die_area_um2=5.5731e+06 core_area_um2=5.5176e+06 cell_area_um2=2.8797e+05
    wire_length_um=1.3187e+06 power_mw=86.795 period_ns=12.987 setup_slack_ns=3.427 hold_slack_ns=0.049725
    timed_endpoints=18151 exceptions=12 excepted_endpoints=1476

Passed: lock, design, size, structure, equiv, bench, crossings, coverage, antenna, placement, gatesim, grid,
parasitics, corners, electrical, slack (setup +3.427 ns, hold +0.050 ns, every corner in both modes), power
(86.8 mW on the workload, SRAM power as assumed: estimate), macros, rtl, constrained, clocks, exceptions, sdc, mutants,
ir, routing, lvs, drc (kit deck, 1,058 s), goals. The notes it printed, which say what the checks left out:

* rtl: 13 of 12,536 compare points (the vertical accumulator's column sums) rest on 20,000 random cycles, not a proof;
  compared with ``scan_en`` and ``test_mode`` at 0; the ``scan_out`` ports are not compared.
* drc and lvs: the SRAM macros are black boxes (the kit's); density was not checked.
* power and ir: the SRAM power is what its Liberty and the configuration state, so both are estimates; static drop,
  fed over every met5 supply pin; activity from a run without cell delays (no glitch power).
* timing: paths that touch the SRAMs are estimates, their views being typical only.

The pending list holds only ``planned_cells`` (the locked plan's 74,000 cells against the specification's 37,000), which
fails no check.

The whole run was made before this record was committed: the pending row for the clock slew of base_c was removed
once the first sign-off of this layout showed nothing failing under it, and the sign-off was run again.

Own checks
----------

* ``tests/scan_shift.sh``: all 8 chains shift (3,995 flops; 43 s).
* ``make skew`` (extracted, one corner and mode a session):

  ============= ========================= ===================== ==========================================
  corner        clk_pix insertion (ns)    clk_pix skew (ns)     capture flops minus their ``clk0`` (ns)
  ============= ========================= ===================== ==========================================
  slow          3.391 to 4.319            0.928                 -0.067 to -0.002 (estimate)
  typical       1.924 to 2.445            0.521                 -0.045 to -0.001 (estimate)
  fast          1.290 to 1.642            0.352                 -0.030 to -0.001 (estimate)
  ============= ========================= ===================== ==========================================

  Every capture flop sits under its macro's leaf driver and is clocked before its ``clk0``. Worst slew anywhere in the
  clk_pix tree 0.432 ns at ss; at a register or macro clock pin 0.219 ns at ss, 0.144 ns at typical (the clocks
  check's 0.15 ns applies at typical). pclk: 127 flops, insertion 0.887 to 0.911 ns at ss, skew 0.024 ns. The ``clk0``
  figures rest on the SRAM's typical-only Liberty.
* ECO headroom (DR-6, ``make eco-headroom``): at 12.5 ns, ss, function mode, propagated clocks and
  the SDC's OCV, no endpoint fails; worst slack +3.163 ns (at ``scan_out[6]``); estimate 0 touched cells of 32,233
  logic instances (limit 2%).
