Release 1.4: the 100 MHz speed grade
=====================================

Release 1.4 adds a third revision to release 1.3: the fast revision, signed off with ``clk_pix`` at 10.0 ns
(100 MHz, 200 Mpixel/s) for sources that drive 1920x1200 at 60 Hz with standard blanking (193.25 MHz of pixels,
96.6 MHz at two pixels a clock). It has release 1.3's function and netlist and is made by a timing ECO round on base
1.3's routed database under the specification's ECO rules. Release 1.3's base (77 MHz) and ECO revision (80 MHz)
stay as released and are rebuilt byte for byte in the 1.4 build.

The runs of the first three sections were made in the working build on base 1.3 as ``make finish REV=1.3`` builds
it (``6_final.odb`` sha1 17be4a5b..., the release database), from the scripts of commit 084e20f.

Expectation
~~~~~~~~~~~

Base 1.3 keeps +2.829 ns at 12.5 ns over every mode and corner. At 10.0 ns, register-to-register paths, the reset
bounds and the pclk-to-clk_pix bounds lose the whole 2.5 ns, video in 60% of it (its budget is 40% of the period),
video out 52%, the SRAM half-cycle read 50%, and the clk_pix-to-pclk bounds nothing. So every path should keep
about +0.33 ns at 10.0 ns and round 1 should find nothing to repair; at 9.5 ns about -0.17 ns.

Headroom of base 1.3
~~~~~~~~~~~~~~~~~~~~

``make headroom-table REV=1.4 NUM_CORES=4 HEADROOM_PERIODS="10.0 9.5 9.0 12.5 12.987"`` (2 minutes 11 seconds):
base 1.3's database with no change, extracted at the three corners as the ECO rounds extract
(``eco/extract.tcl``), then one session a mode and corner (``scripts/headroom_classes.tcl``, four side by side): for
every endpoint its worst setup and hold path, sorted by start and end into classes. A hold endpoint counts as failing
below +0.050 ns, the ECO rules' hold target. Setup in the functional mode, worst slack in ns at ss / tt / ff, and the
number of failing endpoints summed over the corners:

=============================================== ========================== ========================== ==========================
Class                                           10.0 ns                    9.5 ns                     9.0 ns
=============================================== ========================== ========================== ==========================
register to register                            +0.328 / +4.858 / +6.542   -0.172 / +4.358 / +6.042   -0.672 / +3.858 / +5.542
                                                0 failing                  20 failing                 44 failing
SRAM read data (half cycle after falling edge)  +3.620 / +3.891 / +3.977   +3.370 / +3.641 / +3.727   +3.120 / +3.391 / +3.477
SRAM inputs                                     +4.652 / +6.950 / +7.900   +4.152 / +6.450 / +7.400   +3.652 / +5.950 / +6.900
clock-gate enables                              +5.046 / +7.207 / +8.062   +4.546 / +6.707 / +7.562   +4.046 / +6.207 / +7.062
video in                                        +3.710 / +4.621 / +4.970   +3.410 / +4.321 / +4.670   +3.110 / +4.021 / +4.370
video out                                       +1.766 / +3.198 / +3.761   +1.506 / +2.938 / +3.501   +1.246 / +2.678 / +3.241
APB and crossings                               +6.561 / +8.573 / +9.329   +6.561 / +8.409 / +8.878   +6.561 / +7.909 / +8.378
reset bounds (recovery, removal, reset ports)   +0.709 / +4.644 / +6.310   +0.209 / +4.144 / +5.810   -0.291 / +3.644 / +5.310
                                                                                                      2 failing
other ports (scan and test inputs, outputs)     +2.141 / +3.612 / +4.147   +1.866 / +3.337 / +3.872   +1.591 / +3.062 / +3.597
=============================================== ========================== ========================== ==========================

Hold does not depend on the period here: at every period the worst is +0.068 ns at ff (``u_window/g_luma_width[2].
g_luma_box[1].enter_sum[21]``, a scan input), +0.142 ns at tt and +0.333 ns at ss, and no class fails hold at any
corner. The shift mode (both clocks at 40 ns) keeps +18.620 ns of setup at ss at every period. The whole table of
each period, shift mode included, is in ``build/headroom/base-1.3/table.txt``.

Against the expectation, from the same run at 12.5 ns (worst +2.828 ns at ss, register to register): register to
register, the reset bounds, the SRAM inputs and the clock-gate enables lose the whole 2.5 ns; video in loses 1.500 ns
(60%), video out 1.300 ns (52%), the SRAM read 1.250 ns (50%); the APB and crossings class keeps +6.561 ns at ss,
whose worst path is a pclk path (``paddr[6]`` into ``u_regfile/prdata[3]``). The expectation holds: nothing fails at
10.0 ns, the worst is +0.328 ns (2 ps under the +0.33 ns expected, since the 12.5 ns worst of this run is +2.828 ns,
not +2.829 ns), and at 9.5 ns the worst is -0.172 ns on 20 register-to-register endpoints at ss.

The worst three paths at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three are register to register at ss, from ``input_hsync[2]`` (the third stage of the hsync input pipeline) to
bits 65, 68 and 69 of ``u_line_store/address`` (+0.328, +0.329 and +0.331 ns;
``build/headroom/base-1.3/10.0/func_ss_100C_1v60_paths.txt``). They share everything up to their last two gates:

- Launch at 4.486 ns (clock insertion about 3.63 ns, ``sdfrbp_2`` clock to output 0.85 ns) at (1267, 521) um, in
  the datapath channel between the two macro rows (y = 449 to 1,145 um), west of the die's centre.
- ``u_line_timing``: seven gates of the line-start decode (``nand2``/``nor2``, with three repeaters on the
  way) between (1260, 646) and (1286, 787) um, to 7.588 ns: 3.10 ns.
- ``u_line_store``: the write select of line buffer 3's odd-word macro (``write_odd_here``, which picks the write
  or the read word address), a ``nand2_2``, an ``inv_8`` and a ``nor2_4`` at (1264 to 1274, 785 to 787) um, to
  8.934 ns: 1.35 ns.
- Then the wire: ten repeaters (``wire401`` to ``wire410``, two ``buf_2`` and eight ``buf_6``) along the centre
  line at y = 787 um from x = 1,332 to 2,329 um, 93 to 127 um apart, to 11.590 ns (2.66 ns for about 1,100 um); a
  ``nand2_4`` at (2363, 790) um; and two ``buf_6`` north to (2451, 1171) um, into the 70 um spine between line
  buffers 2 and 3 in the north row, to 12.428 ns (0.84 ns for about 490 um).
- Two ``nand2_1`` at (2452 to 2464, 1277 to 1307) um and the ``sdfxtp_1`` address registers (``address[3][1]``,
  bits 63 to 71) beside line buffer 3's north, odd-word macro (x from 2,511 um), data arrival 12.674 to
  12.676 ns.

Of the 8.19 ns from launch to capture, 17 repeaters and their wires take about 4.3 ns, the 13 logic gates about
3.0 ns. The path crosses about 1,600 um of the die in one cycle, from the line timing in the channel west of centre
to the address registers of line buffer 3's north macro. At 9.5 ns (20 endpoints, -0.172 ns) the same cone fails: repair there
would size the ``buf_2`` repeaters up or need the address select registered nearer the macros (an RTL change, which
the ECO rules forbid).

Round 1 at 10.0 ns
~~~~~~~~~~~~~~~~~~

``make eco-fast REV=1.4 -o finish NUM_CORES=4`` (3 minutes 56 seconds): ``eco/round.tcl`` on base 1.3's database at
10.0 ns, hold target +0.050 ns, in ``build/flow/eco_fast_base-1.3/round1``. Before and after, per mode and corner:

====== ============= ========== ========== =========== ========== ========== ==========
Mode   Corner        WNS before TNS before hold before WNS after  TNS after  hold after
====== ============= ========== ========== =========== ========== ========== ==========
func   ss_100C_1v60  +0.328     0.000      +0.333      +0.328     0.000      +0.333
func   ff_n40C_1v95  +3.761     0.000      +0.068      +3.761     0.000      +0.068
func   tt_025C_1v80  +3.198     0.000      +0.142      +3.198     0.000      +0.142
shift  ss_100C_1v60  +18.620    0.000      +0.333      +18.620    0.000      +0.333
shift  ff_n40C_1v95  +18.977    0.000      +0.068      +18.977    0.000      +0.068
shift  tt_025C_1v80  +18.890    0.000      +0.142      +18.890    0.000      +0.142
====== ============= ========== ========== =========== ========== ========== ==========

0 setup and 0 hold endpoints failed before the round, so it changed nothing: no repair, no re-route, 0 cells added,
resized, moved or removed, 0 nets routed, and its database is a copy of base 1.3's (sha1 17be4a5b...). No second
round was run, since the first left nothing failing. The fast revision is base 1.3's database signed off at
10.0 ns.

SRAM margins at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM read starts at the falling edge of ``clk_pix`` at the macro's clock pin and is captured on the next rising
edge. The headroom run above reads, for the worst SRAM read path of each period and corner, the macro's access in
the path (clock pin to ``dout``, from the macro's typical-only Liberty with the 10% instance derate) and the path's
slack; their sum is the longest access after the falling edge that the capture registers still meet. Base 1.3's
database is the database of all three revisions, so this is each grade's figure. All are estimates:

======= ========= ================= ===================== ===================== =====================
Grade   Period    Access in path    Longest access, ss    Longest access, tt    Longest access, ff
======= ========= ================= ===================== ===================== =====================
77 MHz  12.987 ns 0.434 ns (ss)     5.548 ns              5.832 ns              5.916 ns
80 MHz  12.5 ns   0.434 ns          5.304 ns              5.589 ns              5.672 ns
100 MHz 10.0 ns   0.434 ns          4.054 ns              4.339 ns              4.422 ns
======= ========= ================= ===================== ===================== =====================

The worst path at ss ends at ``u_line_store/capture[7][19]`` from ``g_buffer[3].g_parity[1]``'s ``dout0[19]``
(0.448 and 0.445 ns of access at tt and ff, on ``g_buffer[2].g_parity[0]``'s ``dout0[15]``). The kit's behavioural
model and the bench's SRAM model present data 3 ns after the falling edge: at tt that leaves 2.83, 2.59 and 1.34 ns
at 77, 80 and 100 MHz. The plan estimated about 0.8 ns at 100 MHz and 2.1 ns at 80 MHz; the reports' window is
wider than that estimate assumed. At ss and 10.0 ns it is the half period less the macro clock's later arrival
against the capture register's, the setup uncertainty and the library setup, plus the common-path pessimism
removed: 5.000 - 0.487 - 0.400 - 0.424 + 0.365 = 4.054 ns.

The slowdown of the kit's flip-flops from tt to ss, from the Liberty tables (``python3 scripts/liberty_delay.py
--cell sky130_fd_sc_hd__dfxtp_1 --pin Q --slew 0.15 --load 0.005`` on the tt, ss and ff libraries)::

    tt_025C_1v80: rise 0.269 ns (first entry), 0.352 ns at 0.15 ns / 5 fF; fall 0.265, 0.337 ns
    ss_100C_1v60: rise 0.566 ns (first entry), 0.686 ns at 0.15 ns / 5 fF; fall 0.523, 0.629 ns; x 2.10 1.95 1.97 1.86
    ff_n40C_1v95: rise 0.166 ns (first entry), 0.224 ns at 0.15 ns / 5 fF; fall 0.169, 0.219 ns; x 0.62 0.64 0.64 0.65

Were the macro's access to slow alike (1.86 to 2.10 times), the behavioural model's 3 ns would take 5.6 to 6.3 ns
at ss: over the 100 MHz grade's 4.05 ns, and about at the 80 and 77 MHz grades' 5.30 and 5.55 ns. The grades' read
margins therefore rest on the macro's typical-only model, the 100 MHz grade's most: it meets at ss only while the
macro's slow-corner access stays under 4.05 ns, about 1.9 to 2.2 ns at typical if it scales as the flip-flops do.
The README lists this as a weakness. The macro's minimum period (1.956 ns) and pulse width (0.978 ns) are in its
Liberty, and sign-off's ``slack`` check judges them at 10.0 ns.

Trial at 9.5 ns (not a release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see whether the round's repair reaches the cone that fails at 9.5 ns, ``make eco-fast REV=1.4 FAST_PERIOD=9.5
FAST_WORK=build/flow/trial_fast_9.5 -o finish NUM_CORES=4`` ran ``eco/round.tcl`` on base 1.3 at 9.5 ns in a folder
of its own (9 minutes 24 seconds). Before: 20 setup endpoints failing at ss in ``func`` (-0.172 ns, TNS -1.731 ns),
none at tt or ff, none in ``shift``, no hold endpoint. Sizing alone repaired them: 5 cells resized in
``u_line_timing`` (``_0935_``, ``_0936_``, ``_0970_``, ``hsync_prev``, ``wire932``), three of them moved by the
legalization of the resized cells, 15 nets routed again, no cell added. After: 0 setup and 0 hold endpoints failing,
worst setup +0.048 ns at ss, hold +0.068 ns at ff unchanged; ``scripts/eco_touched.py`` against base 1.3: 5 of
30,511 (0.016%). The trial was not signed off and is not delivered; it shows that the repair branch of the round
runs on this design's routed base and reaches the cone of the worst paths.

Release build
~~~~~~~~~~~~~

``make signoff REV=1.4 NUM_CORES=7`` ran from a fresh clone of commit 084e20f in an empty build folder with an empty
HOME, in 84 minutes 56 seconds. It built release 1.1's base, base 1.2 by its functional ECO, checked base 1.2's hash,
synthesized the 1.3 RTL, made base 1.3 by the functional ECO on base 1.2, ran the ECO round at 12.5 ns and the fast
round at 10.0 ns, and signed the fast revision off. Every database is byte for byte release 1.3's::

    8fd6adbba025e6590df645612d8d1cf781963364  base-1.1 6_final.odb
    600744f302a899894fc49686da7f5f8177042cf7  base-1.2 6_final.odb
    17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8  base-1.3 6_final.odb
    ebb8625d0e87780413bda874b322c4fbab15f7ed  base-1.3 6_final.v
    bf6d8a3bafe28c1339428d90649a02eae1c0ff8b  base-1.3 6_final.def
    17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8  eco_base-1.3/round1 6_final.odb (ECO 1.3)
    17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8  eco_fast_base-1.3/round1 6_final.odb (the fast revision)

The fast round found 0 setup and 0 hold endpoints failing in either mode at any corner (the same figures as in the
working build above) and changed nothing. ``make signoff`` printed ``release 1.3: ... is the released database`` for
base 1.3 and ECO 1.3. The sign-off of ``bde_fast-1.4`` passed every check but ``record``, since
``runs/signoff.csv`` held no row of it::

    SIGNOFF FAIL bde_fast-1.4 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``frozen`` against base 1.3's DEF: 0 changes of ports, logic, clock tree, pins, pin order and outline. ``equiv``
proved the routed netlist equal to the resynthesized 1.3 RTL (77 outputs, 4,000 registers, 472 macro inputs), and
``rtl`` compared it with the 1.3 RTL (3,990 of 4,002 registers' next states proved, the rest by 64 random runs of
20,000 cycles, as in 1.3). ``slack`` at 10.0 ns: setup +0.329 ns at ss (``input_hsync[2]`` to
``u_line_store/address[65]``), recovery +0.710 ns, output setup +1.766 ns, hold +0.068 ns at ff, the SRAM's minimum
period met with 8.044 ns to spare. ``clocks``: port register skew 0.420 ns at ss (at most 0.5), clock pin slew 129
ps at tt. ``power``: 104.8 mW on the workload at 10 ns (estimate). ``ir``: 0.030% on each rail with 6.25 mW
assumed for each SRAM. ``drc`` (236 KLayout rules) and ``lvs`` clean.

Every own check passed on the fast revision: scan shift through all eight chains with the capture, clock skew at
10.0 ns, floorplan against release 1.1's floorplan, four-state on the 1.3 RTL, touched share against base 1.3 0 of
30,511 (0.000%, limit 4%), unchanged parts against base 1.3 (macros, grid, clock roots, pins, 4,008 scan links),
the capacity check (``capacity: PASS``, the same table as base 1.3's), the masks of base 1.3 against the fast
revision (the round changed nothing, so they gate, and ``masks: PASS``: every layer the same), and the repair
buffer count (3,517). The ECO headroom of the fast revision at 9.5 ns, recorded and gating nothing: 20 failing
endpoints, worst -0.172 ns, TNS -1.731 ns, 117 cells on their worst paths (0.38%). The aims failed only on the
sign-off verdict, every figure within its aim.

``make -n signoff REV=1.4 -o finish -o eco -o eco-fast`` in that tree lists each check once for the revision it
judges (paths relative to the tree, long lines cut)::

    signoff run signoff/bde_fast.toml -j 12 -D rev=1.4 -D run=base-1.3 -D eco=eco_fast_base-1.3 > build/signoff_bde_fast-1.4.log &
    for odb in build/flow/base-1.3/results/sky130hd/bde/base/6_final.odb build/flow/eco_base-1.3/round1/6_final.odb; do
        sha1sum --check of 17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8 ...  ("release 1.3: FAIL ..." and status=1 otherwise)
    tests/scan_shift.sh --chains build/flow/base-1.3/scan_chains.txt ... build/flow/eco_fast_base-1.3/round1/6_final.odb
    CLK_PIX_PERIOD=10.0 python3 scripts/clock_skew.py --odb build/flow/eco_fast_base-1.3/round1/6_final.odb ...
    openroad -python ... scripts/check_floorplan.py --floorplan build/flow/base-1.1/.../2_floorplan.odb --placed build/flow/eco_fast_base-1.3/round1/6_final.odb ...
    tests/four_state.sh --design design-1.3.json --out build/verif/four_state_1.4
    openroad -python ... scripts/eco_touched.py --base build/flow/base-1.3/.../6_final.odb --final build/flow/eco_fast_base-1.3/round1/6_final.odb --limit 0.04
    openroad -python ... scripts/eco_unchanged.py --base build/flow/base-1.3/.../6_final.odb --final build/flow/eco_fast_base-1.3/round1/6_final.odb
    openroad -python ... scripts/spare_capacity.py --lib ...ss_100C_1v60.lib --odb build/flow/eco_fast_base-1.3/round1/6_final.odb
    if cmp -s base-1.3 6_final.odb eco_fast_base-1.3/round1/6_final.odb: python3 scripts/mask_diff.py ... (gates)
        else: python3 scripts/mask_diff.py ... || echo "... differ, as a repairing round's do (recorded)"
    openroad -python ... scripts/repair_buffers.py --odb build/flow/eco_fast_base-1.3/round1/6_final.odb > build/aims/fast-1.4_buffers.txt
    HEADROOM_ODB=build/flow/eco_fast_base-1.3/round1/6_final.odb CLK_PIX_PERIOD=9.5 ... scripts/eco_headroom.tcl || echo "... recorded, gates nothing"
    wait; python3 scripts/release_aims.py flow/aims-1.4.toml

The same tree then recorded the fast revision's figures, one full sign-off run with ``--record`` on 12 threads
(18 minutes 46 seconds), which wrote 16 figures to ``runs/signoff.csv``::

    signoff run signoff/bde_fast.toml -j 12 -D rev=1.4 -D run=base-1.3 -D eco=eco_fast_base-1.3 --record --out build/signoff/record_bde_fast
    SIGNOFF PASS bde_fast-1.4: 30 passed; not applicable: rebuilt, levels, faults, record

With the rows committed (commit 210ba77, which adds only them and the layout picture) and pulled into the same
tree, the release bar ran on 12 threads (17 minutes 51 seconds)::

    signoff run signoff/bde_fast.toml -j 12 -D rev=1.4 -D run=base-1.3 -D eco=eco_fast_base-1.3 --release
    SIGNOFF PASS bde_fast-1.4: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release with nothing left out. ``scripts/release_aims.py flow/aims-1.4.toml`` on it
then passed (``release aims: PASS``, below). ``make -o finish -o eco-fast -o eco-fast-round1 views REV=1.4
NUM_CORES=3`` wrote the fast revision's hand-off views under ``build/views/1.4/fast`` in the same tree (1 minute 29
seconds): GDS, abstract LEF, netlist, SPEF and Liberty at each corner (one corner a session), SDC of each mode with
``clk_pix`` at 10.0 ns.

This is release 1.4 of ``bde``: release 1.3's base at 77 MHz and ECO revision at 80 MHz, rebuilt byte for byte, and
the fast revision at 100 MHz, with figures from commit 084e20f, signed off from this one clean rebuild.

Aims against ECO 1.3
~~~~~~~~~~~~~~~~~~~~

``scripts/release_aims.py flow/aims-1.4.toml`` on the release report of ``bde_fast-1.4``, every figure within its
aim:

=========================  ===================  ============================================  ===================
Figure                     ECO 1.3 at 12.5 ns   Aim                                           Fast revision
=========================  ===================  ============================================  ===================
Worst hold at ff           +0.068 ns            at least +0.050 ns                            +0.068 ns
Standard-cell power        26.10 mW             at most 33.3 mW (by the clock, plus 2%)       32.51 mW
Clock power                8.76 mW              at most 11.2 mW (likewise)                    10.90 mW
Standard-cell area         280,528 um2          at most 282,500 um2                           280,528 um2
Repair buffers             3,517                at most 3,700                                 3,517
Wire length                1,347,416 um         at most 1,355,000 um                          1,347,416 um
=========================  ===================  ============================================  ===================

The fast revision is ECO 1.3's layout, so area, buffers, wire and hold are ECO 1.3's. Standard-cell power grew by
24.5% and clock power by 24.5%, against 25% for the clock alone: leakage does not scale with the clock. Power rests
on the SRAM's typical-only model and is an estimate.

Layout
~~~~~~

.. image:: bde_fast-1.4_layout.png

``make layout-picture REV=1.4`` (``runs/bde_fast-1.4_layout.png``, the same file from the working build and the
release build): met2 to met4 and the eight SRAMs of the fast revision. The round changed nothing, so no cell is
marked, and the picture is base 1.3's layout (``runs/base-1.3_layout.png`` marks 1.3's changes and spares on it).

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The fast round had nothing to repair, so no repair was signed off in this release; the repair branch ran only in
  the 9.5 ns trial, which was not signed off.
- The SRAM read margins rest on the macro's typical-only view. The slowdown from tt to ss applied to the behavioural
  model's 3 ns is the flip-flops' (``dfxtp_1``), not the macro's, which the kit does not give.
- The headroom classes come from start and end points only. A class's worst is the worst path of its endpoints;
  paths through an SRAM pin that start at a register are classed by their end.
- The ECO headroom check of ``make signoff`` times the functional mode at ss only (review row G-5); the headroom
  table times the rest.
- Not run on 1.4: the random-start bench runs and the other window widths (the RTL is release 1.3's), and a sign-off
  of the 9.5 ns trial.
