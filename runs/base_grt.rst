Run base, global routing: the south row's pin edge
==================================================

Global routing of the base run's first placement (``build/flow/base``, the clock tree of the cts_trials record)
stopped on congestion, as in p125d_route. Every overflowing routing cell lay in the row of cells from y = 448.5 to
455.4 um, which holds the pin edge of the south macro row (449.33 um), the first two placement rows of the channel and
the capture flops::

    met1            531443         74911           14.10%             1 /  0 /  1
    met2            525419         61376           11.68%             0 /  1 / 28
    met3            576574         39061            6.77%             1 /  0 /  9
    met4            363464         13832            3.81%             0 /  1 /  6
    Total          1996900        189180            9.47%             2 /  2 / 44
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

    violation type: Vertical congestion
        srcs: net:u_line_store/capture\[4\]\[15\] net:clock_leaf_line2_even
        comment: capacity:1 usage:2 overflow:1
        bbox = (2118.3000, 448.5000) - (2125.2000, 455.4000) on Layer -

The macro's read, write and address pins are met4 stubs on that edge, so every one of the row's 80 or so nets per
macro leaves through those cells, while the standard cells in the two rows there take the rest of their tracks.
The north row, whose pin edge is laid out the same way, had none; we have not found why.

================================================== ======== =========================================
Try                                                overflow result
================================================== ======== =========================================
capacity reductions 0.45, 0.35, 0.1, 0.1           44       GRT-0116
reductions 0.3, 0.1, 0.1, 0.05                     41       GRT-0116: the cells have 0 to 2 tracks
full capacity in that row of cells only            38       GRT-0114 underflow warnings, resources
(``set_global_routing_region_adjustment``)                  of met2 and met4 read as 26 million
``-allow_congestion``, stock repair after it       --       GRT-0232 in the incremental reroute
placement keep-out from the pin edge to 455.4 um   0        kept
================================================== ======== =========================================

The cause is the cells in those two rows, not the capacity reductions, so the floorplan now keeps the strip from the
south pin edge to the next routing cell boundary free of cells (``flow/macros.tcl``, a placement blockage, and
``flow/tapcell.tcl`` removes the 319 taps that fell in it). The capture flops sit in the rows just beyond it, about
6 um further from their ``dout0`` pins. The design was placed again from the floorplan with it (``build/flow/base2``,
which became ``build/flow/base``), and global routing, with the reductions of the second try, finished clean::

    met1            688244         88440           12.85%             0 /  0 /  0
    met2            746866         68532            9.18%             0 /  0 /  0
    met3            576574         26392            4.58%             0 /  0 /  0
    met4            363694          6347            1.75%             0 /  0 /  0
    Total          2375378        189711            7.99%             0 /  0 /  0

Antenna repair after global routing (``repair_antennas -iterations 5 -ratio_margin 30``) first stopped on a read net::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_line_store/read_data\[245\]

The read nets are dont_touch from global placement on so that repair leaves the capture flops at their pins; the hook
now clears it before the antenna repair, which found 407 violations, inserted 285 jumpers and 693 diodes over three
rounds, and ended with none::

    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Timing at global route, flow SDC at 12.987 ns, both corners, with the setup margin of 0.5 ns: setup +3.396 ns, hold
+0.051 ns, TNS 0, no slew or capacitance violation left by repair_design (1,118 slew violations repaired at a 30%
margin).
