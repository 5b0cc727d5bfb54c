Run base_b: the base layout with the fixes from base_a
=====================================================

Commit 0921089 (RTL with packed tap lines; leaf groups with chunk buffers, scan port nets, taps below the keep-out,
repeaters on wires over 300 um), W = 40, clk_pix at 12.987 ns, 8 threads. Synthesis, floorplan and global placement
ran once; detailed placement and every later stage ran again after the first try stopped in global routing with
GRT-0029 on a ``probe_p_8`` cell: the repair before detailed placement had no dont_use list (now set in
``flow/pre_detail_place.tcl``). The run was made as ``build/flow/base`` and kept as ``build/flow/base_b``.

Flow
----

Frozen-RTL outline from the floorplan script: 25,805 cells at synthesis (3,995 flip-flops), core 3,485.42 x 1,583.04 um,
die 3,496.46 x 1,593.92 um, utilization 46.0%, aspect 2.202. Repeaters on long wires: 660 buffers on 471 nets (measured
on the same placement in a scratch run). Global routing 0 overflow, antenna repair after it 7 violations to 0;
detailed routing 0 violations, two antenna repair rounds (49, then 3, then none). Flow report: setup +3.652 ns, hold
+0.030 ns, TNS 0, 32,173 logic cells (6,005 repair buffers, 440 clock buffers, 273 clock inverters, 423 diodes);
9 clock-tree pins over the 0.5 ns slew limit.

Sign-off
--------

``signoff run signoff/bde.toml -j 8 --record`` (signoff 1.6d)::

    SIGNOFF FAIL bde (not signed off): 25 passed; failed: rtl, slack, clocks, record; open: electrical

    figures: synth_cells=25805 die_area_um2=5.5731e+06 core_area_um2=5.5176e+06 cell_area_um2=2.8694e+05
    wire_length_um=1.3128e+06 power_mw=86.138 period_ns=12.987 setup_slack_ns=3.557 hold_slack_ns=0.029945

rtl, slack, clocks and record failed only because their pending rows had nothing left to excuse (the rows are gone
now); record wrote the first ``runs/signoff.csv`` from these figures. DRC (kit deck, 1,123 s) and LVS pass. Every
check that had failed on base_a passes: structure,
equiv, gatesim (24 of 24 netlist runs), placement, antenna, rtl (13 of 12,536 compare points rest on 20,000 random
cycles, in the vertical accumulator's column sums), clocks, slack (setup and hold met at every corner in both modes).
``tests/scan_shift.sh`` shifts all 8 chains.

One miss is left, in electrical: 12 clock-tree pins over 0.5 ns at ss in both modes (worst
``clock_leaf_video_out/A`` 0.652 ns, ``clock_leaf_line3_even/A`` 0.651 ns). All are loads of one net,
``clock_split_51_net``, whose clkbuf_16 at (1,827.6, 693.6) um drives 8 pins; the video output leaf hung on it from
(2,453.6, 16.3) um, 1.3 mm away, and the line-3 leaf from far too. The hook had rejected nets whose estimated input
slew was over 0.2 ns, but placement estimates read a third of the routed slew on such nets. The leaves now hang only
on nets whose driver lies within 400 um (``flow/post_cts.tcl``), and the base run is made again from the clock tree.

Clock figures (``make skew``, extracted, one corner and mode a session); the ``clk0`` figures are estimates (typical-only
SRAM model):

============= ========================= ===================== ==========================================
corner        clk_pix insertion (ns)    clk_pix skew (ns)     capture flops minus their ``clk0`` (ns)
============= ========================= ===================== ==========================================
slow          3.331 to 4.145            0.814                 -0.063 to -0.002
fast          1.271 to 1.564            0.292                 -0.029 to -0.001
============= ========================= ===================== ==========================================

Worst slew at a clock pin of a register or macro: 0.214 ns at ss, 0.141 ns at typical (the clocks check's limit is
0.15 ns at typical), against 0.664 ns at typical in base_a. pclk: 127 flops, skew 0.025 ns at ss.
