Run base_a: the first base layout to GDS, and its whole sign-off
================================================================

The base flow of commit 4090fa9 (planned clk_pix tree, south pin-edge keep-out, antenna repair after global routing,
metal fill off the SRAMs), RTL of commit 987f99a, W = 40, clk_pix at 12.987 ns, 8 threads, from synthesis to GDS.
The run was made as ``build/flow/base`` and kept as ``build/flow/base_a`` once the next base run started. The flow took
53 minutes (global placement 9, clock tree 13, global route 4, detailed route 21).

Flow figures
------------

From the flow's final report (both corners in one session, flow SDC): setup +3.765 ns, hold +0.005 ns, TNS 0, no slew
or capacitance violation; 31,635 logic cells (3,995 flip-flops, 5,403 repair buffers, 423 clock buffers, 281 clock
inverters, 853 diodes), utilization 47.2%. Global routing 0 overflow; detailed routing 0 violations; the router's
antenna repair left one net (below).

Sign-off
--------

``signoff run signoff/bde.toml -j 8`` on this layout (signoff 1.6d)::

    SIGNOFF FAIL bde (not signed off): 20 passed; failed: gatesim, equiv, structure, placement, antenna, slack;
    open: rtl, clocks, electrical, record

    figures: synth_cells=25933 die_area_um2=5.5833e+06 core_area_um2=5.5278e+06 cell_area_um2=2.8063e+05
    wire_length_um=1.3144e+06 power_mw=84.482 period_ns=12.987 setup_slack_ns=3.8127 hold_slack_ns=0.003091

Passed: lock, design, size, bench, crossings, coverage, grid, parasitics, corners, power, macros, constrained,
exceptions, sdc, mutants, routing, ir, lvs, drc (kit deck, 1,122 s, with the metal fill), goals. Setup and hold are met
at every corner in both modes (hold +0.003 ns); the slack check failed only because the pending row for the trial's
hold misses had nothing left to excuse.

Each miss and its cause, read from the reports and the database:

============ ======================================================== ==================================================
check        finding                                                  cause and change for the next run
============ ======================================================== ==================================================
structure,   a loop through ``scan_port_buffer_scan_out_4`` and two   The scan port buffer of an output moved the port
equiv,       drivers on ``scan_out[4]``; ``u_regfile.corrected_q[18]`` onto a new net and left the old net, still named
gatesim      differs from the synthesised netlist; every gate-level    ``scan_out[4]``, inside the block. The chain ends
             bench run reads APB register 0x014 with bit 18 set;      on ``report_corrected[18]``, which the register
             scan chain 4 does not shift (``tests/scan_shift.sh``)    file also reads, and a netlist reader merges the
                                                                      inner net with the port bit. The port now keeps
                                                                      its net and the flop moves
                                                                      (``flow/scan_port_buffers.tcl``).
placement    4 cells 23.46 um from a tap, at the east end of the      The taps removed from the keep-out served the
             west spine's row just below the pin-edge keep-out        row below it there. The row segments below the
                                                                      keep-out get a tap at each end farther than 14 um
                                                                      from one (``flow/tapcell.tcl``).
antenna      one net into ``din0[29]`` of the north macro of line 1   Its driver sat in the channel 670 um away and the
             breaks the met4 side-area ratio (17,217 against 15,145)  router reached the pin over 611 um of met4; 40
             although the router's repair put 40 diodes on it         diodes cannot lift the limit that far.
                                                                      Repeaters every 300 um before detailed placement
                                                                      (``flow/pre_detail_place.tcl``; 660 buffers on
                                                                      471 nets when tried on this placement).
electrical,  clock slew 0.25 to 0.66 ns at typical on the eight       One clkbuf_16 (or smaller: the leaf size was
clocks       ``clk0`` pins and 0.18 to 0.50 ns on the 256 capture     chosen for arrival only) drove 33 pins spread
             flops (limit 0.15 ns on flop clock pins, 0.5 ns on any   along 680 um of macro edge. Each leaf group now
             pin at ss); 123 pins over 0.5 ns at ss, among them       has a driver and chunk buffers of up to 12 pins
             leaf inputs hung on distant tree nets                    (``flow/clock_leaves.tcl``); a leaf is hung only
                                                                      where its input slew is estimated under 0.2 ns,
                                                                      and tree nets are split above 0.2 ns instead of
                                                                      0.3 ns (``flow/post_cts.tcl``).
rtl          505 of 3,611 registers differ or stay undecided against  The five multi-bit tap lines of the window were
             the RTL, all in or behind the window's tap lines         unpacked arrays, whose flip-flops synthesis names
             (``luma_sum_tap``, ``chroma_sum_tap``, ``blocked_tap``,  by 32-bit rows of the flattened array
             ``chroma_stop_tap``, ``chroma_single_tap``), and the     (``blocked_tap[1][2]`` is tap 8, bit 2) while the
             detector registers they feed; the equivalence of the     RTL reader names them by tap and bit, so
             final and synthesised netlists holds for all of them     registers were paired with the wrong partners.
                                                                      The arrays are packed now (RTL change; the bench
                                                                      passes 12 of 12 unchanged).
============ ======================================================== ==================================================

The clock skew script (``make skew``, extracted parasitics, one corner and mode a session) passed on this layout; it
does not judge slew, since the SDC sets no clock-path limit, so the slew misses above came from sign-off only:

============= ========================= ============================== ==========================================
corner        clk_pix insertion (ns)    clk_pix skew over 3,868 flops  capture flops minus their ``clk0`` (ns)
============= ========================= ============================== ==========================================
slow          3.240 to 4.134            0.895 ns                       -0.046 to -0.003 (estimate)
typical       1.839 to 2.359            0.519 ns                       (estimate)
fast          1.239 to 1.587            0.348 ns                       -0.022 to -0.001 (estimate)
============= ========================= ============================== ==========================================

pclk: 127 flops, insertion 0.906 to 0.929 ns at slow, skew 0.023 ns. The figures on ``clk0`` rest on the SRAM's
typical-only Liberty and are estimates.
