Run eco_round1: first ECO round at clk_pix 12.5 ns
==================================================

Round 1 of the raised clock ran ``eco/round.tcl`` on the routed base (run base, ``6_final.odb``) with clk_pix at
12.5 ns, so the func mode's port budgets became 5.0 ns for video in and 6.0 ns for video out. Shift mode keeps its
40 ns. ``make -f Makefile -f eco/eco.mk -o finish eco NUM_CORES=4`` took 254 s, output in ``build/flow/eco/round1``.

Nothing fails at 12.5 ns in either mode at any corner, so the round made no change. It extracted the base at the
three corners, timed each mode and corner in a session of its own, found no failing endpoint, and wrote its database
as a copy of the start::

    eco: func ss_100C_1v60 wns 3.1736 tns 0.0000 hold 0.2602 hold_tns 0.0000 failing_setup 0 failing_hold 0
    eco: func ff_n40C_1v95 wns 5.0417 tns 0.0000 hold 0.0493 hold_tns 0.0000 failing_setup 0 failing_hold 0
    eco: before the round, 0 setup and 0 hold endpoints fail at clk_pix 12.5 ns
    eco: nothing fails at clk_pix 12.5 ns in either mode at any corner, so the round changes nothing: no repair,
    no re-route, and its database is a copy of the start

The base was closed at 12.987 ns with 0.5 ns of setup margin held through repair, and sign-off read +3.427 ns there.
The worst setup path ends at the ``scan_out[6]`` output, whose budget is 48% of the period, so it loses 52% of the
0.487 ns cut and reads +3.174 ns. Hold does not depend on the period: its worst is +0.049 ns at ff, at
``output_data[49]``.

================ ============== ============ ============ ============ ============ ============ ============
mode             corner         WNS before   TNS before   hold before  WNS after    TNS after    hold after
================ ============== ============ ============ ============ ============ ============ ============
func             ss_100C_1v60   +3.174       0            +0.260       +3.174       0            +0.260
func             ff_n40C_1v95   +5.042       0            +0.049       +5.042       0            +0.049
func             tt_025C_1v80   +4.493       0            +0.100       +4.493       0            +0.100
shift            ss_100C_1v60   +18.621      0            +0.260       +18.621      0            +0.260
shift            ff_n40C_1v95   +18.974      0            +0.049       +18.974      0            +0.049
shift            tt_025C_1v80   +18.887      0            +0.100       +18.887      0            +0.100
================ ============== ============ ============ ============ ============ ============ ============

Touched instances: none of the 32,233 logic cells were added, resized, moved or removed (``scripts/eco_touched.py``:
PASS, 0.000% against the limit of 4%), and ``scripts/eco_unchanged.py`` found the 4,003 scan links, 8 macros,
183 pins and the power grid as in the base.

The round's database equals the base in cells, places and wires. Its ``6_final.odb`` is byte for byte the base's,
and so are the netlist ``6_final.v`` and ``6_final.def``, which it writes from the loaded database as the ORFS final
stage does. Its ``6_final.gds``, streamed from the round's folder, holds the same shapes on every layer of every
cell and the same instances as the base's GDS (4,846 cell and layer digests compared, none differs). Only
``6_final.sdc`` is new: the func mode at 12.5 ns as the round's session wrote it.

Sign-off at 12.5 ns
-------------------

``signoff run signoff/bde_eco.toml`` on the round's database passed in the
working build (29 checks, with ``--record`` writing the bde_eco rows of
``runs/signoff.csv``) and in the clean rebuild of commit 97edbbd
(runs/release.rst)::

    SIGNOFF PASS bde_eco: 31 passed; not applicable: rebuilt, levels, faults

Its ``frozen`` check compares the round with the base's DEF, since the round's
database is the base's file and the check takes no start that is the final
layout itself. It found no change to ports, logic, clock tree, pins, pin order
or outline, and gave ``cells_added``, ``cells_removed``, ``cells_resized``,
``cells_moved`` and ``nets_rerouted`` all 0, as ``scripts/eco_touched.py``
counted. Equivalence with the base's synthesized netlist and with the RTL,
DRC and LVS all passed on it. The gate simulation of the round's final netlist
passed all its runs and printed ``FIGURE pixels_per_cycle 2.000`` in each of
the four workload runs (one from each start state) and
``FIGURE latency_over_two_lines 27`` in all 48 latency reports, so the ECO
revision sustains two pixels per clock with a latency of two lines plus 27
clocks.

What went unchecked
-------------------

* The round's own timing was compared with sign-off's once: with sign-off's parasitics of the base, at 12.987 ns,
  func at ss read +3.427 ns and +0.2605 ns, as sign-off did. The round's own extraction reads within 1 ps of
  sign-off's parasitics (run eco_trial).
* Paths into and out of the SRAMs, such as the ss and tt hold figure at ``addr0[6]``, rest on the macro's
  typical-only model and are estimates.
* The repair branch of the round did not run here. It ran on a copy at 8.5 ns in run eco_trial.
