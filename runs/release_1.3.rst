Release 1.3: the chroma marker as a metal-only change, stopped at the mapping onto the spares
=============================================================================================

Release 1.3 changes one code of the correction map (a reconstructed chroma sample leaves as 514 under the map, luma
stays 1018) and the version in ``PARAM`` (3). It was to reach the block only through metal, on the 61 spare-cell
groups of release 1.2's routed base. The RTL, the model and the cases of 1.3 are done and pass the bench, coverage
and mutants. The layout is not: ``make metal REV=1.3`` derives the change against base 1.2's database, and the
mapping onto the spares stops, because the spares within reach of the two chroma samples cannot carry the change
within the 0.5 ns transition limit at the slow corner. Release 1.3 therefore has no layout, no sign-off of ``bde-1.3``
or ``bde_eco-1.3`` and no aims judged. Release 1.2 stays the latest signed-off release and the default of ``make``.

The runs below were made in the working build on base 1.2 as ``make finish REV=1.2`` builds it (6_final.odb sha1
600744f3..., the release database). The figures come from the commit that adds this record.

The change
----------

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
-------------------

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
----------------------------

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
-----------------------------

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
---------------------------

The estimates say what the layout needs: groups within about 100 um of the chroma sample registers (one such group
carries three bits, so two a sample), or a stronger data source. A chip team would place a group or two beside each
output register bank in the next base-layer spin, or make release 1.3 a functional ECO like 1.2.

Route, splice and masks on test inputs
--------------------------------------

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

What ran and what did not
-------------------------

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
