# Release 1.1 of bde: power and area recovery at the RTL, outline, pins, grid and macros of release 1.0.
# flow/config.mk reads this file last when BDE_REV = 1.1; every setting here replaces one of release 1.0 or adds one.
# The reasons and the figures that support each are in the specification's section on release 1.1.

# Synthesis: no driver whose output cannot meet the repair's slew target (the 0.5 ns limit less SLEW_MARGIN) at the
# slow corner with one small buffer input as its load. Repair can only buffer behind such a driver, and in release 1.0
# it strung chains of up to 33 buffers behind them. The list is computed from the slow Liberty.
SLOW_DRIVER_LOAD_PF = 0.005
export BDE_SLOW_DRIVERS := $(shell python3 $(BDE_ROOT)/scripts/slow_drivers.py \
	--lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib --limit 0.5 --margin 30 --load $(SLOW_DRIVER_LOAD_PF))
export DONT_USE_CELLS = $(BDE_SLOW_DRIVERS)

# Placement without the timing-driven mode, whose repair keeps the buffers it places while the cells are still
# spreading (about 5,000 in runs c1, c5 and c7 against 3,400 in c2, c4 and c6); the resize step repairs the final
# placement instead.
export GPL_TIMING_DRIVEN = 0

# scan_en and test_mode: one buffer for each group of nearby enable pins after global placement, in place of the
# placer's repair buffers, and repair builds the rest of the tree (flow/scan_enable_tree.tcl)
export BDE_SCAN_ENABLE_TREE = 1

# The 300 um repeater pass only on the nets into an SRAM input, whose antenna rule it serves (flow/pre_detail_place.tcl)
export BDE_LONG_WIRE_NETS = macro

# Clock tree: clkbuf_8 in place of clkbuf_16, larger sink clusters and no dummy loads. The macro and port leaves,
# their chunk buffers and reach repeaters stay clkbuf_16 (flow/clock_leaves.tcl, flow/post_cts.tcl): in clkbuf_8 the
# video output leaf came 0.56 to 0.63 ns after the mean of the free flops and the line 3 leaves up to 1.41 ns (runs c1
# and c2), over the 0.5 ns port register skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
	-buf_list sky130_fd_sc_hd__clkbuf_8 -root_buf sky130_fd_sc_hd__clkbuf_16 \
	-sink_clustering_size 20 -sink_clustering_max_diameter 80
# The chunk buffers below each macro and port leaf stay clkbuf_16: in clkbuf_8 (run base-1.1 at commit 6a56e83) their
# 10 to 12 sinks read up to 157 ps of clock slew at the typical corner after routing, over the 150 ps limit.
# A register that the tree builder leaves on a branch net gets a buffer of its own (flow/post_cts.tcl).
export BDE_BRANCH_SINK_BUF = clkbuf_4

# No power recovery step (repair_timing -recover_power): on the tree database of run c1 it broke the 0.5 ns slew
# limit on about 10,000 pins, and the repair that mended them left more area and buffers than before (runs/release_1.1.rst).

# Each scan chain ends on the flop nearest its scan_out pin (flow/scan_stitch.tcl)
export BDE_SCAN_END_NEAR_PORT = 1
