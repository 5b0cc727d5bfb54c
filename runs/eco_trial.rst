Run eco_trial: timing repair on a copy of the routed base
=========================================================

A copy of the routed base (run base, ``6_final.odb``) was repaired at a clk_pix period of 8.5 ns, where a few
endpoints fail, to find why repair_timing had stopped on the routed database (``scripts/eco_headroom.tcl``) and to
try the incremental route of an ECO round. Nothing here changes the base. Work folder ``build/flow/eco_trial``,
4 threads, OpenROAD 26Q2.

Cause
-----

Three faults stop repair_timing on the routed database, each seen in short sessions that read the copy, the func SDC
at 8.5 ns and the slow and fast corners (15 to 36 s each).

Without the platform's dont_use list the resizer takes the probe cell, whose output pin lies only on met5, and the
global router refuses it at the next parasitic update. The cell at fault had become
``sky130_fd_sc_hd__probe_p_8``::

    [ERROR GRT-0029] Pin u_vert_acc/place10078/X does not have geometries below the max routing layer (met4).
    [WARNING EST-0165] Exception during parasitic update: GRT-0029.

Without ``global_route -start_incremental`` the first resize crashes in the global router's database callback. This
is the crash on placement parasitics; with the extracted parasitics it crashes the same way on the first buffering
move (``grt::GlobalRouter::getPinGridPositions``)::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

With the incremental global route open and the extracted (or placement) parasitics loaded, every buffering move
stops with RSZ-0074, after a run of RSZ-0075 warnings::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_line_timing/_1136_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_line_timing/place7992/X' and net
    'u_line_timing/net7991' at grid (1224750, 617550): found route to 1 pins, expected 6

The global route of that net, as ``grt::write_segments`` prints it, is complete and equals the one that a fresh
``global_route`` gives, and a fresh global route does not cure the error. The same repair runs to the end once
``estimate_parasitics -global_routing`` has been called in the session, so the resizer walks its buffered trees only
when its own global-route estimate is the parasitic source. Reading the extracted SPEF after the estimate keeps the
timing on extraction (10 failing endpoints, as sign-off's parasitics give) and lets buffering run (17 buffers, 10
resizes in that session). Sizing alone (``-sequence sizeup,swap``) needs no route walk and runs on the extracted
parasitics without the estimate.

ODB-0445 and GRT-0183 did not appear. None of the 10 nets with a non-default rule (the clock tree's, among them
``clk_pix``, ``clk_pix_regs``, ``clk_gated`` and ``pclk``) was changed in the trial sessions, and the round holds
every clock net and the cells on it with dont_touch, so no rule had to be taken off.

Fix in the round
----------------

``eco/round.tcl`` sets the dont_use list, opens the incremental global route, calls the global-route estimate and
then reads the extracted SPEF of each corner. It sizes first, then buffers, with the clock nets held. After the
change it locks every unchanged cell, legalizes, destroys the wires of the nets whose pins changed or moved, closes
the incremental global route, routes in detail, repairs antennas if needed, and places fillers and metal fill again.
Each mode and corner is timed in a session of its own on SPEF that the round extracts (rules
``rules.openrcx.sky130A.{max,min,nom}.calibre``). Its extraction gave the base's slack within 1 ps of sign-off's
parasitics (func, ss, 8.5 ns: -0.5623 ns against -0.5615 ns; hold at ff +0.0493 against +0.0497 ns).

A first trial also destroyed the wires of every net on the eight macros (786 nets rerouted), because the macros are
not in the round's list of standard cells. The round now skips them, and the trial below reroutes 58 nets.

Trial at 8.5 ns
---------------

Sizing pass, then the buffering pass (in-session figures, on the session's estimate of the changed nets)::

    [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 4 instances.
    [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove BufferMove SplitLoadMove
    [INFO RSZ-0040] Inserted 12 buffers.
    [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
    eco: 58 nets routed again
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    eco: 0 routing violations and 0 antenna violations after 0 antenna rounds

Timing with the re-extracted SPEF, func mode (no figure of shift mode moved by 1 ps or more):

============== ============ ============ ============ ============ ============ ============
corner         WNS before   TNS before   hold before  WNS after    TNS after    hold after
============== ============ ============ ============ ============ ============ ============
ss_100C_1v60   -0.562       -1.153       +0.260       -0.047       -0.047       +0.260
ff_n40C_1v95   +2.962       0            +0.049       +2.962       0            +0.049
tt_025C_1v80   +2.413       0            +0.100       +2.414       0            +0.100
============== ============ ============ ============ ============ ============ ============

Failing endpoints fell from 10 to 1. The change added 12 buffers and resized 32 cells and moved no other cell: 44 of
the 32,233 logic cells (0.137%, ``scripts/eco_touched.py``), or 44 of 75,312 standard-cell instances with taps and
diodes. The round took 511 s: 98 s to extract and time the copy, 4 minutes for repair, legalization and detailed
routing (68 s of it the routing iterations), 67 s for fillers, metal fill and the outputs, and 98 s to time the
result.

What failed or went unchecked
-----------------------------

* ``u_line_timing/column_present[3]`` still fails by 47 ps. Its path runs through a string of 32 clkbuf_1 and buf_1
  cells (about 4.8 ns), which the round may not remove, since buffer removal is off and hold was not judged for it.
* The resizer times each changed net on its global-route estimate, which reads slower than extraction: its own
  worst slack rose to -0.979 ns during the sizing pass and ended at -0.455 ns, against -0.047 ns once routed and
  extracted. A round therefore repairs more than it needs to, and one pass may leave endpoints that a second round
  would take.
* ODB-0445 and GRT-0183 were not reproduced, so a repair that must change a clock net is untried.
* The trial's layout was not signed off: no DRC, LVS or equivalence run on it. Its GDS was streamed as the round
  streams it, without a warning; compared shape for shape with the base, only the top cell's met1 to met4 wires, its
  cell and via instances (53 more) and the met2 and met3 fill differ.
