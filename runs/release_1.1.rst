Release 1.1: candidates at placement and after the tree
=======================================================

Release 1.1 recovers power and area at the RTL, outline, pins, grid and macros of release 1.0. Each idea of the plan
(runs/base_questions.rst) was judged at placement or after the tree, before any route. The runs below were made in the
working build with ``make place`` or ``make cts`` and ``REV=1.1``, at the commit named, with the settings of
``flow/release-1.1.mk`` at that commit and the overrides shown on the command line; c8, c9 and c10 took run c4's
placement folder and ran only the tree. Four threads each (c7: three), so the runs could go side by side.

Figures:

- repair buffers by ``scripts/repair_buffers.py`` (source type TIMING, non-inverting buffers off clock nets, and the
  scan enable group buffers); 5,850 on release 1.0's ``3_place.odb``, 6,039 on its final database, which equals the
  flow report's count;
- standard-cell area as the sign-off's ``cell_area_um2`` counts it (diodes in; taps, decap and fill out), read from
  the stage database;
- power by ``scripts/stage_power.tcl``: typical corner, placement parasitics, clocks defined and propagated, and the
  activity that release 1.0's sign-off simulated on its own netlist. Names of registers and of most synthesized nets
  are the same in 1.1's netlist, and the rest take OpenSTA's propagated activity, so the 1.1 figures are estimates.
  On release 1.0 the script gives 29.57 mW of standard-cell power and 12.70 mW of clock power with the sign-off's
  SPEF, equal to the sign-off, and 30.25 and 13.35 mW on the tree database with placement parasitics;
- WNS at placement from ``make report-place`` (func, ss, ideal clocks, 12.987 ns).

========= ====================================================== ======== ======== ======= ======= ======= ========
run       settings                                               buffers  area     WNS     std     clock   area
                                                                 placed   placed   placed  power   power   after
                                                                          (um2)    (ns)    tree    tree    tree
========= ====================================================== ======== ======== ======= ======= ======= ========
base      release 1.0                                            5,850    265,203  +2.234  30.25   13.35   282,327
c1        weak drivers off, enable groups, 300 um pass on SRAM   4,981    256,223          24.29   8.21    263,624
          nets, clkbuf_8 tree without dummy loads, clkbuf_8
          macro and port leaves; timing-driven placement
c2        c1 without timing-driven placement                     3,377    260,830  +1.896  25.28   8.41    268,444
c3        c2 with the stock ABC script and no adder map          4,706    273,596  +0.880
c4        c2, chains ending at their port, clkbuf_16 leaves      3,375    260,815  +3.346  25.91   9.05    268,675
c5        c4 with timing-driven placement                        4,991    256,290
c6        c4 at a placement density of 0.65 (0.55)               3,451    261,779          26.03   9.20    270,417
c7        c5 at a placement density of 0.65                      4,998    257,127
c8        c4's placement; tree in clkbuf_16, leaves clkbuf_8                                25.90   9.03    269,332
c9        c4's placement; clkbuf_8 chunk buffers                                           25.65   8.79    268,321
c10       c9 and a buffer for each register on a branch net
base-1.1  c10 (chunk buffers ``clkbuf_8``) from scratch          3,375    260,815          25.73   8.87    268,431
d1        base-1.1's placement, chunk buffers ``clkbuf_16``                                25.99   9.13    268,795
d2        d1 with sink clusters of 16 within 60 um                                         26.23   9.36    269,994
d3        d1 without ``buf_6`` in the resize step's repair       3,445    265,346
d4        d1 with sink clusters of 26 within 100 um                                        26.01   9.15    269,101
========= ====================================================== ======== ======== ======= ======= ======= ========

Runs c1 to c3 ran from the working tree before the first commit of these settings (a3f27ac), which adds the chain
ends and the ``clkbuf_16`` leaves that c1 to c3 lack; c4 to c8 match a3f27ac, c9 ed2e9dd and c10 the commit that adds
the branch buffers (cbd35e7). Release 1.0's WNS is at global placement
(runs/base_questions.rst). Command lines, for example::

    make place REV=1.1 RUN=c2 NUM_CORES=4 GPL_TIMING_DRIVEN=0
    make place REV=1.1 RUN=c3 NUM_CORES=4 GPL_TIMING_DRIVEN=0 ABC_AREA=0 ADDER_MAP_FILE= SYNTH_ARGS=-noabc
    make place REV=1.1 RUN=c6 NUM_CORES=4 GPL_TIMING_DRIVEN=0 PLACE_DENSITY=0.65

What was taken
--------------

Weak drivers out of synthesis. ``scripts/slow_drivers.py`` lists the cells whose output transition at the slow
corner, with 5 fF of load and an input at the repair's target, exceeds that target (0.5 ns less the 30% margin,
0.35 ns): 28 cells, from ``a2111oi_0`` (0.887 ns) to ``a311oi_2`` (0.350 ns), among them the ``a2111oi_4`` and
``a222oi_1`` behind release 1.0's chains. ``flow/release-1.1.mk`` gives them to the flow as ``DONT_USE_CELLS``.
Synthesis then gives 25,649 cells and 183,868 um2 (release 1.0: 25,805 and 186,802).

No timing-driven placement. The placer's repair kept 4,518 buffers in c1 (4,559 in release 1.0), placed while the
cells were still spreading, and the resize step added 384 more. Without it (c2) the resize step's repair, on the
final placement, found 3,368 slew violations and mended them with 3,341 resizes and 3,012 buffers: 1,604 fewer
buffers at placement, for 4,600 um2 more area, since it sizes drivers up and uses larger buffers (``buf_6``) where
the placer's repair strung ``buf_2`` and ``buf_4``. The buffer aim decides: the timing-driven runs c1, c5 and c7
keep about 5,000.

scan_en and test_mode in groups (``flow/scan_enable_tree.tcl``). After global placement the placer's 413 buffers on
``scan_en`` come out, and its 3,995 pins are split in halves until a group has at most 32 pins within 150 um: 216 to
222 groups, a ``buf_8`` each at the group's middle, and the resize step's repair builds the tree above them.

The 300 um pass only on SRAM input nets (``flow/pre_detail_place.tcl``), whose antenna rule it serves: in c1 it
added 103 buffers on 64 nets (637 in release 1.0 over all nets); in c2 and c4 the slew repair had already cut those
nets, and it added 3.

Chains ending at their port (``flow/scan_stitch.tcl``). The unit nearest each ``scan_out`` pin goes last. At
placement the worst path of c2 was ``input_hsync[2]`` to ``scan_out[1]`` at +1.896 ns through 14 cells; in c4 the
worst is a register path at +3.346 ns, and no ``scan_out`` path is among the worst.

Clock tree: ``clkbuf_8`` in place of ``clkbuf_16``, no dummy loads, sink clusters of up to 20 sinks within 80 um
(``CTS_ARGS``), ``clkbuf_8`` chunk buffers under the macro and port leaves, and a ``clkbuf_4`` for each register that
the tree builder leaves on a branch net. In c4 the tree builder made 289 buffers (102, 170 and 17 by level, and 2 at
the roots; release 1.0: 369 ``clkbuf_16`` and 327 dummy loads). The clock power estimate after the tree falls from
13.35 to 9.05 mW (c4) and 8.79 mW (c9).

What was tried and not taken
----------------------------

Leaves, chunks and reach repeaters in ``clkbuf_8`` (c1, c2). The macro and port leaves then came late against the
mean of the free flops: the video output leaf by 0.56 to 0.63 ns at ss, over the 0.5 ns port register skew, and
the line 3 leaves by up to 1.41 ns. With the leaf drivers and reach repeaters back in ``clkbuf_16`` (c4) the latest
leaf is +0.43 ns and the video output leaf +0.23 ns. The chunk buffers alone in ``clkbuf_8`` (c9) keep them there.

``clkbuf_16`` for the tree's upper levels with ``clkbuf_8`` leaves (c8): power and area equal to c4 within 0.2%, so
the tree stays in ``clkbuf_8``.

The stock ABC script without the adder map (c3): 18,198 cells at synthesis, 7,060 um2 less, but the resize step
then resized 5,153 cells and added 4,340 buffers behind its small drivers, ending 12,800 um2 above c2 with 1,300
more buffers, and the placed WNS fell to +0.880 ns in the vertical sums.

A denser placement (c6, c7 at 0.65): more area and power than at 0.55 in both placer modes.

Power recovery (``repair_timing -recover_power``, ORFS's ``RECOVER_POWER``). ``scripts/trial_recover_power.tcl`` on
c1's tree database with clk_pix at 12.0 ns (0.5 ns under the ECO clock): it resized 2,622 cells and took 10,424 um2,
with the worst slack still +1.341 ns at 12.0 ns, but left 10,142 pins over the 0.5 ns slew limit (15 before). The
repair that mends them (``repair_design``, the flow's margins) resized 2,057 cells and added 1,029 buffers, ending
4,820 um2 above the start. The flow keeps no power recovery step, so the ECO headroom needs no margin from it.

Lower slew margins. On release 1.0's routed database at the slow corner with the sign-off's SPEF, 228 pins exceed
the repair's 0.35 ns target and the worst reaches 0.437 ns (an SRAM address pin after the antenna diodes of detailed
routing): routing and diodes add up to 0.087 ns over the target. A 20% margin (0.40 ns) on c4's global placement
saves 331 buffers and 5,243 um2 in the resize step, but would leave about 13 ps under the limit by the same tail,
so the 30% and 20% margins stay.

Area mapping by unit, keeping the delay script for the vertical and box sums: ORFS runs one ABC script over the
whole design, so it needs a synthesis script of the project's own; not tried.

Routed candidates
-----------------

Two candidates went to GDS in the working build, each signed off with ``signoff run signoff/bde.toml -D rev=1.1``
and timed at 12.5 ns by ``make eco-headroom``:

=========================== ===================== ===================== =====================
figure                      release 1.0           c4                    base-1.1 (6a56e83)
=========================== ===================== ===================== =====================
standard-cell power         29.60 mW              25.06 mW              24.85 mW
clock power                 12.70 mW              8.38 mW               8.17 mW
standard-cell area          287,974 um2           274,143 um2           273,941 um2
repair buffers              6,039                 3,469                 3,480
setup, worst (ss)           +3.427 ns             +3.302 ns             +3.309 ns
hold, worst (ff)            +0.050 ns             +0.010 ns             +0.014 ns
ECO headroom at 12.5 ns     0 failing             0 failing, +2.926 ns  0 failing, +2.823 ns
sign-off                    PASS                  FAIL: clocks          FAIL: clocks
=========================== ===================== ===================== =====================

Both failed only the clock pin slew at the typical corner (``record`` aside, which has no 1.1 row before the
release). In c4, four pins at up to 204 ps, one register on a split's net that runs 540 um, which the branch buffers
of c10 now take. In base-1.1, 40 pins at up to 157 ps, all below ``clkbuf_8`` chunk buffers of the macro and video
input leaves, so the chunk buffers went back to ``clkbuf_16`` for the release. That costs about 0.26 mW of clock
power (c9 against c4, after the tree). The ECO round on base-1.1 found nothing failing at 12.5 ns (func ss +2.823 ns,
hold +0.015 ns at ff), and its ECO revision's figures were 25.80 mW and 8.48 mW.

The worst hold at ff, +0.010 to +0.015 ns where release 1.0 had +0.050, is one scan hop, ``output_data[62]`` to
``center_stage[0][18]/SCD`` in ``u_recon``, with no cell between them: the launch flop hangs on a leaf of two sinks
(1.246 ns at ff) and the capture flop on the gated branch (1.510 ns). The flow's hold repair, with its 0.05 ns margin,
saw the hop above the margin with placement parasitics and left it; the hold margin is release 1.0's.
