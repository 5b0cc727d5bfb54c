Release 1.3: the chroma marker
==============================

Release 1.3 changes one code of the correction map (a reconstructed chroma sample leaves as 514 under the map, luma
stays 1018) and the version in ``PARAM`` (3). It was first to reach the block only through metal, on the 61
spare-cell groups of release 1.2's routed base. That attempt stopped at the mapping onto the spares, because the
spares within reach of the two chroma samples cannot carry the change within the 0.5 ns transition limit at the slow
corner. The first part below keeps its record as it was made. The change was then made through every layer, as a
functional ECO on base 1.2 like release 1.2's on base 1.1, with new spare groups placed for capacity beside the
register banks where late changes land. The second part records that.

The metal-only attempt
----------------------

The RTL, the model and the cases of 1.3 were done first and pass the bench, coverage and mutants. ``make metal
REV=1.3`` derives the change against base 1.2's database, and the mapping onto the spares stops, because the spares
within reach of the two chroma samples cannot carry the change within the 0.5 ns transition limit at the slow corner.
So this attempt gave no layout, no sign-off of ``bde-1.3`` or ``bde_eco-1.3`` and no aims judged.

The runs below were made in the working build on base 1.2 as ``make finish REV=1.2`` builds it (6_final.odb sha1
600744f3..., the release database). The figures of this part come from commit 1bb9dcd.

The change
~~~~~~~~~~

``scripts/eco_patch.py --metal-json`` simulates the 1.3 netlist (release 1.1's synthesis script, 25,573 cells) and
base 1.2's database on the same random values and finds 13 changed endpoints, as the plan expects::

    registers: 4000 matched, 0 only in the new netlist, 0 only in the database
    changed endpoints: 13
      u_recon/g_chroma[0].u_sample/sample[3]$_DFF_P_/D: AND NOT eco12_net15 behind eco12_net18
      ... (bits 3 to 8 of both chroma samples, on eco12_net15 and eco12_net26)
      u_regfile/prdata[8]$_DFFE_PN0P_/D: eco12_net73 -> u_regfile/_058_ (an existing net)

``PARAM`` bit 8 goes back to release 1.1's net, a reconnection with no cell. Each of the twelve sample bits keeps
release 1.2's data behind an AND NOT of its sample's select (``use_average`` AND ``set_map``, the and2_1 that
release 1.2 added). The select itself comes from an and2_1 that already drives ten patch gates beside the registers,
so it can carry no wire to a group; ``scripts/spare_map.py`` builds the inverted select of each sample as a NAND of
the select's two inputs, which come from clkbuf_4 drivers. Each bit then needs one of three slots of a group: a
mux2_1 (select on S, data on A1, A0 on the tie), a nand2_1 into an inv_1, or an a21oi_1 into an inv_2 (B1 on the
tie). A bit's data is either release 1.2's OR output beside the register or the 1.1 net ahead of it; a search of the
database's nets by simulated value found no other net with the same value or its complement for sample Cb, and only
the buf_2 copies of bits 3 to 6 for sample Cr.

Spares within reach
~~~~~~~~~~~~~~~~~~~

Reach is the spare placement's own rule: a group's centre within 150 um of the centre of the sample's registers.

====================== ============================ ================ =============================================
sample (select net)    registers around             groups in 150 um groups in 250 um
====================== ============================ ================ =============================================
Cb (``eco12_net15``)   (2265.5, 532.2) um           3: g51 111 um,   6 (adds g47 188, g50 216, g55 226 um)
                                                    g48 132, g46 147
Cr (``eco12_net26``)   (2327.7, 528.1) um           1: g51 54 um     7 (adds g55 176, g48 189, g46 209, g50 213,
                                                                     g56 217, g47 246 um)
====================== ============================ ================ =============================================

Every group is whole (61 free cells of each kind). Six bits and the inverted select need at least seven slots a
sample, and the Cr sample has three within reach, so the mapping stops on the count (``make metal REV=1.3``)::

    spare_map:   short: eco12_net26: 3 bit slots within reach for 6 bits and the inverted select
    spare_map: ERROR eco12_net26: 3 bit slots within reach for 6 bits and the inverted select

Estimates at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new or extended net is estimated from the ss Liberty tables of its driver: the input transition at the 0.5 ns
limit, the load as the pins' capacitance plus the rectilinear spanning tree of its pins times 1.25 at 0.215 fF/um
(met3, the highest of met1 to met3), and a bar of 0.45 ns (10% under the limit) and 90% of the driver's capacitance
limit. With the reach widened to 250 um (``--reach 250``), 612 choices of the two inverted selects were tried and in
none could every bit take a slot within the bar. The best slot that any group gives each bit:

========================= ======================================= ====================
bit                       best data net (driver, group)           best output (inv_2)
========================= ======================================= ====================
Cb sample[3]              or2_1 to g51, 140 um, 0.480 ns          0.322 ns
Cb sample[4]              or2_1 to g51, 165 um, 0.554 ns          0.288 ns
Cb sample[5]              or2_1 to g51, 161 um, 0.542 ns          0.322 ns
Cb sample[6]              or2_1 to g51, 145 um, 0.495 ns          0.301 ns
Cb sample[7]              or2_1 to g51, 130 um, 0.449 ns          0.278 ns
Cb sample[8]              or2_1 to g51, 105 um, 0.373 ns          0.236 ns
Cr sample[3] to [6]       buf_2 copies to g51, 0.221 to 0.251 ns  0.244 to 0.268 ns
Cr sample[7]              or2_1 to g51, 164 um, 0.553 ns          0.287 ns
Cr sample[8]              or2_1 to g51, 169 um, 0.569 ns          0.245 ns
========================= ======================================= ====================

Only g51 is near enough for the Cb bits, and it has three slots. The data of nine of the twelve bits comes from an
or2_1 (release 1.2's patch gate) or from an a31oi or o21ai of the 1.1 logic, and none of these carries a net to a
group 130 um or more away within the limit. With the estimate at its most favourable (0.05 ns input transition,
0.136 fF/um, no detour, no margin) a bit could be placed for every register input, but the inverted selects then had
to span the chosen groups (360 and 972 um, 1.24 and 5.77 ns).

A trial with the limit lifted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not a release: ``make metal-trial REV=1.3`` maps the change with the slew limit lifted (``--max-slew 10``, reach
250 um), which minimizes the added wire alone, and times the mapping with the flow's placement estimate
(``eco/metal_estimate.tcl``: OpenSTA at ss with ``estimate_parasitics -placement``). The mapping uses 22 cells in six
groups (g46, g47, g48, g50, g51, g56) and changes 46 nets::

    spare_map: check: 0 endpoints of the mapped database differ from the new netlist
    metal_estimate: 7 of 46 changed nets over 0.50 ns at the slow corner, worst 0.828 ns

The seven are four or2_1 data nets (0.534 to 0.554 ns), the o21ai_1 data net of Cb bit 5 (0.828 ns), Cb's
inverted select (nand2_1, 0.799 ns), Cr's repeated select (buf_2, 0.708 ns) and one mux2_1 output (0.746 ns). The
placement estimate reads about two thirds of the spare_map estimate on the same nets, and still breaks the limit.
With ``--fault polarity`` (one mux given the select in place of its inverse) the mapping's check fails as it should::

    spare_map: check: 1 endpoints of the mapped database differ from the new netlist
    spare_map: ERROR the mapping does not match the new netlist

The trial's 46 nets were also routed by ``eco/metal_route.tcl`` in the scratch session from base 1.2's DEF, with
every other net held as special wiring and met3 as the top layer: 5,459 um (met1 2,550, met2 2,278, met3 630, none
above) in 8 min 34 s on 4 threads (9 min 49 s in a rerun beside another build, with the same result). One met1
spacing violation was left after 64 iterations, between the tie of g47 and ``u_window/center_tap[9][15]``, so the
stage stopped there (FLW-1002) and no splice, GDS or timing followed.

What would carry the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates say what the layout needs: groups within about 100 um of the chroma sample registers (one such group
carries three bits, so two a sample), or a stronger data source. A chip team would place a group or two beside each
output register bank in the next base-layer spin, or make release 1.3 a functional ECO like 1.2.

Route, splice and masks on test inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/metal_route.tcl`` and ``scripts/def_splice.py`` ran once on a test edit of base 1.2 (one spare inverter of
g33 joined to a signal 1.6 um away, driving the group's buffer): 3 nets, +4.0 um, 0 routing violations, 0 antenna
violations, 1 min 34 s on 4 threads. Every other net (30,213) and everything outside the DEF's NETS section came out
as in the base, via3 to met5 and every layer below li1 unchanged in the GDS, which streamed without warnings. The
splice was seen failing on a met4 segment, a via3, a missing net, an edited other net, a new net left off the list
and a listed net whose base wiring uses met4. One finding stays open: the tie net was rerouted whole, and one of its
access vias on a flop pin that kept the tie moved by 0.34 um; its li1 pad reaches 5 nm past the pin on both places,
so li1 changed by a sliver of 0.0017 um2. In base 1.2, 8,833 of 97,777 li1 pads of the access vias reach past their
pin, so rerouting whole nets will do this again. A version of the stage that trims a net which only lost pins (the
tie nets) to the branches that still serve, instead of rerouting it, kept li1 unchanged on the test edit (``masks:
PASS``, 15 of the tie's 61 wiring statements removed); on the trial mapping below it trimmed four of the six ties,
fell back to rerouting the other two, and the router then ended with five met1 violations beside the kept stubs
against one with whole ties. It is not in the project; the finding stays open.

``scripts/mask_diff.py`` compares two GDS files layer by layer (flat shape counts, hierarchical XOR, labels as text
and place, cell instances by name and transformation). Base 1.2 against ECO 1.2 of the release build passes in 55 s
(56 layers the same). On copies of base 1.2's GDS it passed an added met2 box, an added M1M2 via and a met2 fill box,
and failed, as it should, one nand2_1 moved by 0.46 um (20 base layers named with the instance), a nand2_1 swapped
for nand2_2, an added met4 box, an added li1 box, an li1-to-met1 via on bare area, a met1 pin box, a renamed label,
met4 fill, an empty top cell, a truncated file and a missing file. Metal fill on met1 to met3 may change with its
metal; met4 and met5 fill may not.

Base 1.2 and ECO 1.2 are the same database in the release build (6_final.odb sha1 600744f302a8..., for both), so the
ECO revision of a metal-only 1.3 frozen against base 1.3 would also be metal-only against ECO 1.2.

What ran and what did not in this attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Ran: the 1.3 synthesis, ``scripts/eco_patch.py --metal-json``, ``scripts/spare_map.py`` (stopped; ``make metal
  REV=1.3``), the trial mapping with its placement estimate (``make metal-trial REV=1.3``) and its scratch route
  (``make metal-trial-route REV=1.3 NUM_CORES=4``, stopped on one violation), the mapping check seen failing (the
  ``spare_map.py`` line of ``make metal-trial`` with ``--fault polarity``), the route-and-splice stage and the mask
  comparison on test inputs, the bench, coverage and mutants of the 1.3 RTL (``signoff run signoff/bde.toml -D
  rev=1.3 -D design=design-1.3.json --only lock,design,bench,coverage,mutants``: 12 of 12 runs, lines 559 of 559,
  branches 168 of 170, mutants 29 of 30 and 19 of 20), and the four-state simulation of the 1.3 RTL
  (``tests/four_state.sh --design design-1.3.json``: PASS).
- Not run: a 1.3 layout, its splice, GDS, extraction and timing, the mask comparison of 1.2 and 1.3, the ECO round
  on base 1.3, any sign-off check that needs a layout, the aims of 1.3, the views and the layout picture with the used
  spares marked. The project's scan, floorplan, touched and unchanged-parts scripts still fail where a prefixed cell
  shares a net with another cell, so telling used from free spares by their connections there is left for a layout
  that uses spares, and so are the ECO revision's frozen settings for 1.3.

The functional ECO on base 1.2
------------------------------

Base 1.3 is made from base 1.2's routed database as base 1.2 was made from 1.1's: the 1.3 RTL synthesized with
release 1.1's script, the patch derived against the database (``scripts/eco_patch.py``), placed, buffered and routed
by ``eco/functional.tcl``, and the timing round of ``eco/round.tcl`` with hold repaired to +0.050 ns at the fast
corner on extracted parasitics. The ECO revision is round 1 at 12.5 ns on base 1.3. ``make finish REV=1.3`` builds
or keeps base 1.2 first and then stops unless its ``6_final.odb`` has the release hash (600744f3...).

Base 1.2 as released
~~~~~~~~~~~~~~~~~~~~

The scripts that base 1.2 is built from took new options for 1.3, each off by default: ``eco_patch.py``
``--replace-gates``, ``--prefer-nets`` and ``--local-sweep``; in ``eco/functional.tcl`` ``ECO_REPAIR_INPUT_NETS``
and ``ECO_SPARE_PLANNER``. With the edited scripts, the 1.2 stage ran again (``make functional-stage REV=1.2
NUM_CORES=7`` in a copy of the tree, on release 1.1's base of the release build) before the first 1.3 run. The patch
files are byte for byte 1.2's (``patch.tcl`` sha1 d9a43456...), and so are the stage's databases::

    4b4c26fbd4649c19a1edc92422b5c936f44385a6  functional/patched.odb (the release build's too)
    600744f302a899894fc49686da7f5f8177042cf7  6_final.odb
    6583c90af87719658a13705f4e2cbbc28d6ec5fd  6_final.v
    dffa321f40b9468f17f15aecac90f9757da057c7  6_final.def

The release-hash check is seen failing on a copy of base 1.2 with one extra inverter::

    make check-start REV=1.3 START_ODB=.../extra.odb
    functional ECO: .../extra.odb is not the released base 1.2 (sha1 600744f302a899894fc49686da7f5f8177042cf7)

The patch
~~~~~~~~~

Against base 1.2 the patch finds the same 13 changed endpoints as the metal-only attempt. The twelve chroma bits
take ``--replace-gates``: each OR of release 1.2 is replaced by an ``and2b_1`` on the OR's own inputs, the map select
on ``A_N`` and the 1.1 data on ``B``, placed where the OR stood. ``PARAM`` bit 8 takes ``--prefer-nets`` and goes
back to its 1.1 net ``u_regfile/_058_``. ``--local-sweep`` then removes only what these reconnections leave without
loads::

    cells added: 12 (0 registers), cells removed: 16, endpoints reconnected: 13, 0 of them behind one gate on a select net
      replaced u_recon/g_chroma[0].u_sample/eco12_18 by u_recon/g_chroma[0].u_sample/eco13_0
      ... (eco12_18 to eco12_23 of Cb, eco12_29 to eco12_34 of Cr)
      reconnected u_regfile/prdata[8]$_DFFE_PN0P_/D: eco12_net73 -> u_regfile/_058_
      removed u_regfile/eco12_73 sky130_fd_sc_hd__and2b_1
      removed u_regfile/eco12_70 sky130_fd_sc_hd__and2_1
      removed u_regfile/eco12_71 sky130_fd_sc_hd__nand2_1
      removed u_regfile/eco12_72 sky130_fd_sc_hd__o21ai_1
    check: 0 endpoints of the patched database differ from the new netlist on other random values

=====================  ============================================================================
Cells                  Release 1.3 against base 1.2
=====================  ============================================================================
Added                  12 ``and2b_1`` (``eco13_0`` to ``eco13_11``), 162 spare cells in 18 groups
Removed                12 ``or2_1`` (``eco12_18`` to ``eco12_23``, ``eco12_29`` to ``eco12_34``), and
                       ``eco12_70`` to ``eco12_73`` (``and2_1``, ``nand2_1``, ``o21ai_1``, ``and2b_1``)
Replaced               the 12 ORs by the 12 AND gates, each at its OR's place
Resized or moved       none; 1.2's 549 spare cells neither used, moved nor removed
=====================  ============================================================================

No net of the patch needed a buffer (the repair looked at the nets on the new gates' inputs too, the two chroma
selects among them), legalization with every other cell locked moved nothing, and 50 nets were routed again with no
violation and no antenna left (266 s at 7 threads). The round found nothing to repair at 12.987 ns: worst setup
+3.315 ns at ss, worst hold +0.068 ns at ff, so base 1.3 is the stage's routed database. Round 1 at 12.5 ns on it
found nothing either, so the ECO revision's database is base 1.3's file (sha1 17be4a5b...).

Capacity spare groups
~~~~~~~~~~~~~~~~~~~~~

``scripts/capacity_plan.py`` places groups of release 1.2's nine kinds after the patch, in free sites, until the
capacity rule of the specification holds: one assignment of the four sample banks finds a slot within 100 um for
every bit and one inverted select per bank, with every new net estimated under 0.45 ns at ss, and two groups lie
within 100 um of the read data register. It placed 18 groups (``spare_g62`` to ``spare_g79``, 162 cells, 24 of them
under signal met1), ten for bits, seven for inverted selects and one by the read data register;
``eco/capacity_groups.tcl`` created them from the plan and its legalization check moved none. Four of the seven
select groups (g74, g76 to g78) stand at one target for Y1, because the planner added a group there each time the
Y1 select stayed over the estimate, until one assignment passed. A planner that moved a group instead of adding one would save cells there.

``scripts/spare_capacity.py`` (``make capacity``) on base 1.2 and on base 1.3:

=========  ===========  ==========================  ==========================  ===============================
Bank       Select       Base 1.2 slots, worst       Base 1.3 slots, worst       Base 1.3 worst estimate
                        distance                    distance
=========  ===========  ==========================  ==========================  ===============================
Y0         eco12_net37  1 of 11 (6 free within      11 of 11, 87.6 um           0.447 ns, data net of bit 9
                        100 um), 43.9 um
Cb         eco12_net15  1 of 11 (3), 83.1 um        11 of 11, 63.0 um           0.375 ns, inverted select (g70)
Y1         eco12_net48  6 of 11 (9), 79.1 um        11 of 11, 53.9 um           0.420 ns, select net
Cr         eco12_net26  2 of 11 (3), 79.4 um        11 of 11, 90.2 um           0.438 ns, select net
Read data  prdata       1 group (g01 at 90.7 um)    2 groups (g79 at 60.4 um,
                                                    g01 at 90.7 um)
=========  ===========  ==========================  ==========================  ===============================

Base 1.2 fails (``capacity: FAIL (Y0 1 of 11 slots; Cb 1 of 11 slots; Y1 6 of 11 slots; Cr 2 of 11 slots; 1 of 2
groups by the read data register)``) and base 1.3 passes (``capacity: PASS``). The plan expected the check to fail
base 1.2 on the two chroma banks with about 0 and 3 slots. It fails every bank: in one assignment the two luma banks
compete for groups g46 to g48 and the chroma banks for g51, and Cb has one slot within 100 um of some bit rather than
none. The check is also seen failing with ``--reach 20`` and with a bank that does not exist.

The metal-only stage still runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its scripts and commands stay in the tree for a later change. Run again at commit d353e29 on base 1.2's release
database, ``make metal REV=1.3`` stops as before (``spare_map: ERROR eco12_net26: 3 bit slots within reach for 6
bits and the inverted select``, 22 s), and ``make metal-trial REV=1.3 NUM_CORES=2`` maps 22 cells in six groups and
times them (``metal_estimate: 7 of 47 changed nets over 0.50 ns at the slow corner, worst 0.828 ns``, 52 s). The
first part counts 46 changed nets for the same trial. The 47 nets listed now are the trial's changed nets that
still exist after the mapping; the difference from the first part's count was not traced. The route trial was not
run again. The open findings of the stage stand: whole-net rerouting of tie nets (the li1 sliver on the test edit),
and the scan, floorplan, touched and unchanged-parts scripts that cannot yet tell used from free spares.

Release build
~~~~~~~~~~~~~

``make signoff NUM_CORES=7`` (release 1.3 by default) ran from a fresh clone of commit dca7f84 in an empty build
folder with an empty HOME, in 81 minutes 15 seconds. It built release 1.1's base, base 1.2 by its functional ECO,
checked base 1.2's hash, synthesized the 1.3 RTL, made base 1.3 and the ECO round, and signed both off. The
databases are byte for byte those of the working build, and base 1.2's is the release's::

    8fd6adbba025e6590df645612d8d1cf781963364  base-1.1 6_final.odb
    600744f302a899894fc49686da7f5f8177042cf7  base-1.2 6_final.odb
    17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8  base-1.3 6_final.odb (and eco_base-1.3/round1/6_final.odb)
    ebb8625d0e87780413bda874b322c4fbab15f7ed  base-1.3 6_final.v
    bf6d8a3bafe28c1339428d90649a02eae1c0ff8b  base-1.3 6_final.def

Both sign-off runs passed every check but ``record``, since ``runs/signoff.csv`` held no row of the 1.3 variants::

    SIGNOFF FAIL bde-1.3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_eco-1.3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The sign-off's ``frozen`` check of ``bde-1.3`` against base 1.2's DEF passed ports, pins, pin order, outline, clock
tree (the 18 new spare flops listed) and placement (the 16 removed cells listed): 174 cells added (the 12 AND gates
and the 162 spares), 16 removed, none resized or moved, 89 nets routed again. ``equiv`` proved the final netlist
equal to the resynthesized 1.3 RTL, and ``rtl`` compared it with the 1.3 RTL (12 of 12,551 points on random cycles,
as in 1.2).

Every own check passed on both revisions: scan shift through all eight chains with the capture (the scripts left
out 711 spare cells, 79 of them flops), clock skew, floorplan against release 1.1's floorplan, four-state on the 1.3
RTL, the capacity check on both, the mask comparison of ECO 1.3 against base 1.3 (``masks: PASS``), the ECO
headroom of base 1.3 at 12.5 ns (0 failing, worst +2.828 ns), and the repair buffer count (3,517 on both). Against
base 1.2 the change touched 28 of 30,353 cells (0.092%, removed cells included, limit 1%), and its unchanged parts
(macros, grid, clock roots, pins, 4,008 scan links) passed. The ECO revision touched nothing (limit 4%).

The same tree then recorded the 1.3 figures, one full sign-off run for each variant with ``--record`` (side by side,
``-j 6`` each, 18 minutes 51 seconds), which wrote 16 figures each to ``runs/signoff.csv``::

    signoff run signoff/bde.toml -j 6 -D rev=1.3 -D run=base-1.3 -D design=design-1.3.json --record --out build/signoff/record_bde
    SIGNOFF PASS bde-1.3: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/bde_eco.toml -j 6 -D rev=1.3 -D run=base-1.3 -D eco=eco_base-1.3 --record --out build/signoff/record_bde_eco
    SIGNOFF PASS bde_eco-1.3: 30 passed; not applicable: rebuilt, levels, faults, record

With the 1.3 rows committed (commit 2d7debc, which changes only records and the layout picture) and pulled into the
same tree, the release bars ran side by side with ``-j 6`` each, 19 minutes 20 seconds::

    signoff run signoff/bde.toml -j 6 -D rev=1.3 -D run=base-1.3 -D design=design-1.3.json --release
    SIGNOFF PASS bde-1.3: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/bde_eco.toml -j 6 -D rev=1.3 -D run=base-1.3 -D eco=eco_base-1.3 --release
    SIGNOFF PASS bde_eco-1.3: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release with nothing left out. ``make -o finish -o eco -o eco-round1 views
NUM_CORES=3`` wrote both revisions' hand-off views under ``build/views/1.3/base`` and ``build/views/1.3/eco`` in the
same tree (3 minutes 44 seconds): GDS, abstract LEF, netlist, SPEF and Liberty at each corner (one corner a session),
SDC of each mode.

This is release 1.3 of ``bde``: the base revision at 77 MHz and the ECO revision at 80 MHz, with figures from commit
dca7f84, signed off from this one clean rebuild.

Aims against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/release_aims.py flow/aims-1.3.toml`` on the release reports (``release aims: PASS``):

=========================  ===================  ==================  ==================  ===================
Figure                     1.2 base / ECO       Aim                 1.3 base            1.3 ECO revision
=========================  ===================  ==================  ==================  ===================
Worst hold at ff           +0.068 / +0.068 ns   at least +0.050 ns  +0.068 ns           +0.068 ns
Worst setup at ss          +3.316 / +2.829 ns   at least +3.20 /    +3.316 ns           +2.829 ns
                                                +2.72 ns
Standard-cell power        25.14 / 26.10 mW     at most 25.3 /      25.14 mW            26.10 mW
                                                26.3 mW
Clock power                8.44 / 8.76 mW       at most 8.5 / 8.8   8.44 mW             8.76 mW
Standard-cell area         279,342 um2          at most 281,500     280,528 um2         280,528 um2
Repair buffers             3,517                at most 3,600       3,517               3,517
Wire length                1,346,863 um         at most 1,353,600   1,347,416 um        1,347,416 um
=========================  ===================  ==================  ==================  ===================

Every aim passed. Hold is 26 fs below 1.2's, setup and power within a few ps and uW of it. Power rests on the SRAM's
typical-only model and is an estimate. The area grew by 1,186 um2, almost all of it the 162 new spare cells.

Masks of base 1.2 and base 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/mask_diff.py`` on the two bases' GDS is recorded and gates nothing, since a functional ECO changes base
layers (``build/masks/base-1.2_base-1.3.txt``). Of 780,580 and 781,042 top instances, 554 are only in base 1.2
and 1,016 only in base 1.3, most of them fillers and vias; the cells among them are the 12 ORs, the four cells of
1.2's ``PARAM`` bit 8, the 12 AND gates and the 162 spares. Layers that differ::

    diff 65/20      CHANGED  453 xor polygons   475.5 um2
    poly 66/20      CHANGED  786                357.4 um2
    licon1 66/44    CHANGED  3531               102.7 um2
    li1 67/20       CHANGED  1524               558.5 um2
    met1 68/20      changed  296                385.8 um2
    met2 69/20      changed  190                189.4 um2
    met3 70/20      changed  20                 170.6 um2
    met4.fill 51/28 CHANGED  65                 52.8 um2

    via3 70/44      CHANGED  5                  0.2 um2
    met4 71/20      CHANGED  5                  7.3 um2

and with them mcon, via and via2, psdm and npc, the pins and labels of li1, met1, nwell and pwell, the cell
boundaries, and the fill on met2 to met4. The patch's nets were routed on met1 to met4 as the flow routes, so met4
and via3 changed in five places each. met5, via4, met5 fill, nwell and the taps are the same.

Layout
~~~~~~

.. image:: base-1.3_layout.png

``make layout-picture REV=1.3`` (``runs/base-1.3_layout.png``): met2 to met4 and the eight SRAMs, the 12 AND gates
in red, release 1.2's 61 spare groups in blue and the 18 new groups in cyan, clustered by the four sample banks
right of the datapath's centre and one by the register file at the west edge.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The capacity check's estimates come from Liberty tables and spanning trees, not from extraction, and were not
  compared with routed parasitics. No capacity change was mapped or routed on base 1.3. Bank Y0's worst estimate is
  0.447 ns against the bar of 0.45 ns.
- The check's search over the inverted selects is not exhaustive (six choices a bank, two weights, at most 2,000
  assignments). It can fail where a choice exists, and it passes only on an assignment whose cells are distinct and
  whose estimates were all checked.
- The planner placed four groups at one target for Y1's inverted select and 24 of its 162 cells under signal met1.
  With 1.2's groups the block holds 711 spare cells (2.33% of its standard cells), over the 2% share that 1.2's
  groups were placed to. The plan bounds the new groups at 220 cells.
- On base 1.2 the check fails every bank, not only the two chroma banks as the plan expected, and finds one Cb slot
  where the plan expected none (see the capacity table).
- The patch's simulation finds cut points and proves nothing; ``equiv`` carries the proof.
- The first sign-off of the 1.2 rebuild beside this build was killed by the kernel's out-of-memory handler, with
  four sign-off runs at once on the machine; it was run again alone (runs/rebuild_1.2.rst).
- Not run on 1.3: the random-start bench runs, the other window widths, a route of the metal-only trial again.
