Run base_c: the routed base revision and its whole sign-off
===========================================================

Commit 83564bb (RTL frozen at 0921089, W = 40), clk_pix at 12.987 ns, 8 threads. Synthesis, floorplan and placement are
those of run base_b (their inputs did not change); the clock tree and every later stage ran again with the leaves
reaching their nets through repeaters. Made as ``build/flow/base``, kept as ``build/flow/base_c`` once the next base run
started from global routing.

Flow
----

Outline from the floorplan script: 25,805 cells at synthesis (3,995 flip-flops), core 3,485.42 x 1,583.04 um, die
3,496.46 x 1,593.92 um, utilization 46.0%, aspect 2.202 (``make check-floorplan`` holds them).

Clock tree (``flow/clock_leaves.tcl``, ``flow/post_cts.tcl``): a trunk of 4 clkbuf_16 east along the channel; 39 heavy
tree nets split before the leaves and 18 after; ten leaf groups (eight macros with their 32 capture flops each, the
video input and output registers), each a clkbuf_16 driver over chunk buffers of at most 12 pins, reaching their nets
through 1 to 5 clkbuf_16 repeaters (estimates at placement, slow / fast, from the mean of the free flops: -0.164 to
+0.825 ns / -0.064 to +0.298 ns; the line-3 macros at the east end are the late ones). The gated branch needed no
delay (+0.098 / +0.080 ns). Hold repair inserted 58 buffers after the tree and 2 after global routing.

Global routing 0 overflow. Antennas: repair after global routing with a 30% margin (7 violations, then 1; 131 diodes),
two rounds after detailed routing (2, then none). Detailed routing 0 violations. Flow report: setup +3.495 ns, hold
+0.029 ns, TNS 0; 32,213 logic cells (6,019 repair buffers, 440 clock buffers, 273 clock inverters), 472 diodes,
utilization 47.4%.

Sign-off
--------

``signoff run signoff/bde.toml -j 8 --record`` (signoff 1.6d), which also wrote ``runs/signoff.csv``::

    SIGNOFF OPEN bde (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

    figures: synth_cells=25805 die_area_um2=5.5731e+06 core_area_um2=5.5176e+06 cell_area_um2=2.8782e+05
    wire_length_um=1.3183e+06 power_mw=86.788 period_ns=12.987 setup_slack_ns=3.4147 hold_slack_ns=0.054252

Passed: lock, design, size, structure, equiv, coverage, crossings, bench, placement, antenna, gatesim, grid,
parasitics, corners, slack (setup and hold at every corner in both modes), macros, power, rtl (13 of 12,536 compare
points rest on random cycles), constrained, clocks, exceptions, sdc, mutants, ir, routing, lvs, drc (kit deck, 1,212 s),
goals.

The one miss, in electrical: four SRAM address pins over the 0.5 ns slew limit at ss in both modes (worst
``g_buffer[2].g_parity[0]`` ``addr0[7]`` 0.620 ns, ``g_buffer[1].g_parity[0]`` ``addr0[8]`` 0.525 ns). Each of these
nets carries 31 to 38 antenna diodes, put there by the antenna repairs, and its buf_4 driver was sized before them. The
clock tree, the miss of base_b, is within the limit everywhere (worst 0.424 ns at ss). The planned repair is an ECO
round on this database that takes the diodes off those nets and puts a buffer at each pin; it was listed in
``signoff/pending``. The next base run repairs slew once more after the antenna repair instead (run base record).

Own checks
----------

* ``tests/scan_shift.sh``: all 8 chains shift (3,995 flops; 69 s).
* ``make skew`` (extracted, one corner and mode a session):

  ============= ========================= ===================== ==========================================
  corner        clk_pix insertion (ns)    clk_pix skew (ns)     capture flops minus their ``clk0`` (ns)
  ============= ========================= ===================== ==========================================
  slow          3.392 to 4.322            0.930                 -0.065 to -0.002 (estimate)
  typical       1.925 to 2.447            0.522                 -0.044 to -0.002 (estimate)
  fast          1.290 to 1.643            0.352                 -0.030 to -0.001 (estimate)
  ============= ========================= ===================== ==========================================

  Every capture flop sits under its macro's leaf driver and is clocked before its ``clk0``. Worst slew at a register
  or macro clock pin: 0.217 ns at ss, 0.143 ns at typical (the clocks check's 0.15 ns applies at typical). pclk: 127
  flops, insertion 0.887 to 0.909 ns at ss, skew 0.023 ns. The ``clk0`` figures rest on the SRAM's typical-only
  Liberty.
* ECO headroom (DR-6, ``make eco-headroom``): at 12.5 ns, ss, function mode, propagated clocks and the SDC's OCV, no
  endpoint fails; worst slack +3.163 ns; estimate 0 touched cells of 32,213 (limit 2%).

Clean rebuild
-------------

``make signoff NUM_CORES=6`` in a fresh clone of commit 83564bb (empty ``build/``) rebuilt the layout from synthesis to
GDS and ran the whole sign-off and the project's checks in 88 minutes on a shared machine. Every sign-off figure equals
this run's (record: 17 of 17 within bounds; setup 3.4147 ns, cell area 287,816 um2, power 86.788 mW), so the database
repeats exactly from the committed files, here at 6 threads as at 8. Verdict ``SIGNOFF OPEN``, 29 passed (record
included), open: electrical; then ``PASS: scan shift``, ``FOUR-STATE PASS``, ``clock_skew: PASS``,
``check_floorplan: PASS`` and ``make signoff: PASS``.
