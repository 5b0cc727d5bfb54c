Release 1.5: exact luma marker, a metal-only change
===================================================

Release 1.5 makes a reconstructed luma sample leave as 1023 under the correction map, in place of 1018, and reads
version 4 in ``PARAM`` (0x428 at W = 40). Chroma keeps 514. The change is made through metal only, on the spare cells
of release 1.3's database (``6_final.odb`` sha1 17be4a5b..., the one file of base 1.3, ECO 1.3 and fast 1.4), and that
one changed database is signed off at the three grades: base 1.5 at 77 MHz, ECO 1.5 at 80 MHz and fast 1.5 at 100
MHz.

The stage's runs below were first made in the working build, on base 1.3 as ``make finish REV=1.3`` builds it, with
the scripts of commit 96148c4. The release build from a fresh clone of commit d78b57a (section Release build) made
the same databases byte for byte, and the sign-off figures, the verdicts and the aims are that build's.

The change by bit
~~~~~~~~~~~~~~~~~

The 1.5 RTL, synthesized with release 1.1's script, against base 1.3's database (``make metal-change REV=1.5``,
``scripts/eco_patch.py --metal-json --select-anywhere``): 4,000 registers matched, 7 endpoints changed.

=============================================== ============================================================
Endpoint                                        Change in base 1.3's gates
=============================================== ============================================================
luma 0 bit 0 (``_3176_``)                       OR ``eco12_net37`` (Y0's select, found in the database)
luma 0 bit 2 (``sample[2]``)                    OR ``eco12_net37`` (found in the fan-in)
luma 1 bit 0                                    OR ``eco12_net48`` (Y1's select, found in the database)
luma 1 bit 2                                    OR ``eco12_net48`` (found in the fan-in)
``prdata[10]``                                  OR ``eco12_net74`` (the PARAM-read select of 1.2, found in the database)
``prdata[8]``                                   AND NOT ``eco12_net74`` (found in the database)
``prdata[9]``                                   back to ``u_regfile/_057_``, its 1.1 net
=============================================== ============================================================

Bit 0 of each luma sample (``u_recon/g_luma[0].u_sample/_3176_`` and its twin in ``g_luma[1]``) is a register with a synchronous reset on ``use_average`` in 1.1's netlist, so its 1.2
gate takes ``set_map`` alone, and its fan-in holds no net equal to the bank's select; the search over every net by
value finds the select there, as it does for ``prdata[10]``, whose cone has no PARAM decode. Without
``--select-anywhere`` the derivation stops on luma bit 0.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_map.py --direct`` maps each gate on its own select, with no inverted select: an OR on an and2
select as an ``a21oi_1`` on the select's AND inputs or a ``nor2_1`` on the select (or a buffered copy of it), into an
inverter; an OR on another select as a ``nor2_1`` or an ``a21oi_1`` into an inverter; an AND NOT as a ``mux2_1`` with
A1 on the group's tie, or the data inverted into a ``nor2_1`` or an ``a21oi_1``. Every slot is within 150 um of its
register, every new or extended net is estimated at ss before routing (0.45 ns bar), and a slot whose group's tie
cannot be cut back clean is left out. The selects of the luma banks are ``and2_4`` and ``and2_2`` in base 1.3 (sized
up by 1.2's rounds), so the cheapest choice puts the ORs on the select itself; the ``a21oi_1`` form was a candidate in
every group within reach.

============================= ====== ================= ============ ================== =====================
Bit                           Group  Cells             To register  Data from          Estimates at ss (ns)
============================= ====== ================= ============ ================== =====================
luma 0 bit 0                  g48    nor2_1 + inv_1    79 um        ``_0001_`` (1.1)   data 0.368, output 0.319
luma 0 bit 2                  g69    nor2_1 + inv_1    21 um        ``eco12_net39``    data 0.158, output 0.171
luma 1 bit 0                  g74    nor2_1 + inv_1    27 um        ``eco12_net47``    data 0.155, output 0.184
luma 1 bit 2                  g78    nor2_1 + inv_1    45 um        ``eco12_net50``    data 0.250, output 0.230
``prdata[10]``                g79    nor2_1 + inv_1    10 um        ``_056_``          data 0.314, output 0.137
``prdata[8]``                 g79    mux2_1            27 um        ``_058_``          data 0.233, output 0.158
============================= ====== ================= ============ ================== =====================

Places of the used spares (lower-left corner in um, orientation; read from base 1.5's database): g48 ``nor2_1``
(2143.14, 470.56) and ``inv_1`` (2144.52, 470.56), MX; g69 ``nor2_1`` (2050.68, 492.32) and ``inv_1`` (2045.62,
497.76), MX; g74 ``nor2_1`` (2146.36, 538.56) and ``inv_1`` (2153.26, 544.00), R0; g78 ``nor2_1`` (2167.06, 538.56)
and ``inv_1`` (2137.62, 538.56), R0; g79 ``nor2_1`` (38.18, 775.20) and ``inv_1`` (29.90, 764.32), MX, and
``mux2_1`` (34.96, 772.48), R0. Each keeps the place and orientation it has in base 1.3.

Selects with their added loads: ``eco12_net37`` 0.411 ns, ``eco12_net48`` 0.406 ns, ``eco12_net74`` 0.338 ns. 11
spares in 5 groups are used and keep their names; 11 nets are created, ``eco15_net0`` to ``eco15_net10`` (the prefix
is checked free first), and 28 nets change. Free spares left: mux2_1 78, nand2_1 79, a21oi_1 79, inv_1 74, inv_2 79,
nor2_1 74, buf_2 79 and 79 spare flops (700 of 711). The mapped database is simulated against the 1.5 netlist: 0
endpoints differ. With ``--fault polarity`` (one OR's register input taken ahead of its inverter) 1 endpoint differs
and the mapping stops; with ``--prefix eco12_`` it stops before any edit.

Nets cut and joined
~~~~~~~~~~~~~~~~~~~

A metal-only change may not move an access via whose li1 pad reaches past its pin, since li1 would change. So no
changed net is routed again whole where it can be helped:

- Nets that only lost pins keep their wiring cut back to the pins they keep (``scripts/wire_trim.py``, at segment
  level, every kept shape exactly as before): the ties of g48, g69, g74 and g78, and the old register inputs
  ``eco12_net36``, ``eco12_net47``, ``eco12_net50`` and ``eco12_net75`` (a driver left alone keeps its via and one
  segment for the minimum area).
- Nets that gained pins keep their base wiring and get a branch from their driver, routed in a scratch session with
  that wiring held by a net of its own and freed within 0.5 um of the driver's via: the selects ``eco12_net37``,
  ``eco12_net48``, ``eco12_net74``, the data nets ``_0001_``, ``eco12_net39``, ``eco12_net47``, ``eco12_net50``,
  ``_056_``, ``_058_`` and ``_057_`` (``prdata[9]``). A via that the branch lays on the kept one is left out (twelve
  were), and another changed net within spacing of freed wiring counts as a violation.
- The tie of g79 would fall into three pieces, its remaining wire running over two freed pins, so it is routed again
  whole; every one of its kept pins, like every pin that changes net, is held to its base access via (mcon blocked
  around it, and a via the router lays within 30 nm moved onto it: four were, by 10 to 30 nm).

Route (``eco/metal_route.tcl``, met1 to met3, every other net held): 22 nets routed, 0 routing violations, 0 antenna
violations. The splice (``scripts/def_splice.py``) checks every trimmed net against its base wiring, every extended
net's kept wiring and pins, and every other net and everything outside NETS against base 1.3's DEF. A database read
back from DEF is flat, and the timer then annotates no parasitics on hierarchical names (1,001 warnings, and a
worst setup 2 ns too good at 10.0 ns), so ``scripts/wire_copy.py`` puts the routed wires into the mapped database,
which keeps base 1.3's hierarchy, and compares every instance, connection and wire with the DEF's (439,641 instances
and 30,244 nets equal). The stage takes about 2 minutes on 4 threads (``make metal-stage REV=1.5``).

Masks
~~~~~

``scripts/mask_diff.py`` of base 1.3's GDS against base 1.5's, mcon to met3 allowed: ``masks: PASS``, and the
same for ECO 1.5's and fast 1.5's GDS (``make signoff REV=1.5``; the two round reports shared a file name there,
since fixed in the Makefile). li1, licon1,
poly, diffusion, the wells and implants, via3, met4, via4 and met5 are the same; every cell instance keeps its name,
master and transformation. The layers that change (shape counts of base 1.3 and base 1.5, XOR polygons):

========= =========== =========== ======
Layer     Base 1.3    Base 1.5    XOR
========= =========== =========== ======
mcon      8,711,344   8,711,355   14
met1      6,515,717   6,515,809   82
via       1,984,310   1,984,358   90
met2      4,101,172   4,101,268   54
via2      223,468     223,476     8
met3      436,926     436,940     4
========= =========== =========== ======

li1 holds 11 more shapes in base 1.5's GDS (6,009,315 against 6,009,304) and its XOR is empty: the li1 pads of
the new mcon vias lie inside li1 that base 1.3 already has, so the li1 mask is the same. The first two routes of this stage changed li1 (8 and then 3 slivers of 0.6 to 9.4 nm at moved access vias); the
access holds above removed them.

Timing of the changed endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup slack in func at ss (ns): base 1.3 on its extraction (the headroom run of 1.4), the estimate after the mapping
(``make metal-slack``: base 1.3 plus the difference of pin-place estimates of base 1.3 and the mapped database), and
base 1.5 on its own extraction (``make metal-timing``) at each grade. ``prdata`` is clocked by ``pclk``, so its slack
does not depend on the grade.

======================= ======= ======= ======= ========== ======= ======= =======
Endpoint                1.3 at  1.3 at  1.3 at  estimate   1.5 at  1.5 at  1.5 at
                        12.987  12.5    10.0    at 10.0    12.987  12.5    10.0
======================= ======= ======= ======= ========== ======= ======= =======
luma 0 bit 0            +6.554  +6.067  +3.567  +3.257     +6.277  +5.790  +3.290
luma 0 bit 2            +6.900  +6.413  +3.913  +3.535     +6.544  +6.057  +3.557
luma 1 bit 0            +7.017  +6.530  +4.030  +3.755     +6.724  +6.237  +3.737
luma 1 bit 2            +6.837  +6.350  +3.850  +3.280     +6.264  +5.777  +3.277
``prdata[10]``          +7.663  +7.663  +7.663  +7.209     +7.035  +7.035  +7.035
``prdata[8]``           +7.470  +7.470  +7.470  +6.227     +6.075  +6.075  +6.075
``prdata[9]``           +7.040  +7.040  +7.040  +7.468     +7.425  +7.425  +7.425
======================= ======= ======= ======= ========== ======= ======= =======

Hold of these endpoints at ff is +0.40 ns or more. ``make metal-timing`` (both modes, every corner, each grade,
gating): worst setup +3.315 / +2.828 / +0.328 ns at 12.987 / 12.5 / 10.0 ns, all at base 1.3's worst endpoint
(``u_line_store/address[65]``), worst hold +0.068 ns at ff, no failing endpoint, no transition or capacitance
violation: ``headroom table: PASS``.

One database, three grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds run on base 1.5 as checks. At 12.5 ns (``make eco REV=1.5``) and at 10.0 ns (``make eco-fast
REV=1.5``) each found 0 failing setup and hold endpoints and changed nothing, so ECO 1.5 and fast 1.5 are base 1.5's
database file.

Sign-off in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff REV=1.5 NUM_CORES=4 -o finish`` (base 1.5 already made by ``make metal-stage``), 55 minutes: the
changed endpoints' slack, the stage's timing (``headroom table: PASS``), both check rounds, then ``bde-1.5`` and
``bde_eco-1.5`` side by side on 6 threads each with the own checks, then ``bde_fast-1.5``::

    release 1.5: .../base-1.3/.../6_final.odb is the released base 1.3
    release 1.5: .../eco_base-1.5/round1/6_final.odb is base 1.5's database
    release 1.5: .../eco_fast_base-1.5/round1/6_final.odb is base 1.5's database
    masks: PASS (three times)
    PASS: scan shift; SCAN capture unloaded 4000 bits, 254 unknown, protocol errors 0
    clock_skew: PASS (12.987, 12.5 and 10.0 ns); check_floorplan: PASS; FOUR-STATE PASS
    eco_touched: reconnected 18 of 30511 (0.059%), 11 of them spare cells
    eco_touched: PASS metal-only: 0 instances added, removed, resized or moved
    eco_unchanged: PASS (4008 scan links, 4017 clock pins, 8 macros, 183 pins, grid)
    capacity: PASS (base 1.3)
    capacity: FAIL (Y0 10 of 11 slots; Cb 10 of 11 slots; Y1 10 of 11 slots)   base 1.5, recorded
    repair buffers: 3517 of 30511 logic instances (each revision)
    SIGNOFF FAIL bde-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_eco-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_fast-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    release aims: FAIL   (every aim met; the verdicts are not a pass until the records are in)

Every check but ``record`` passed for the three variants; ``record`` waits for the rows of the release build. A first
sign-off of ``bde-1.5``, on a route that joined the cut pieces of g79's tie by branches, failed ``routing`` on one
same-net met1 spacing violation in that tie; routing g79's tie whole with its pins held removed it. Before that, a
sign-off of the flat database failed ``parasitics`` (two extended nets read as open) and ``routing`` (shorts where
other nets took space freed around an anchor), which the wire copy, the duplicate-via rule and the intrusion check
answer.

Release build
~~~~~~~~~~~~~

``make signoff REV=1.5 NUM_CORES=7`` ran from a fresh clone of commit d78b57a in an empty build folder with an empty
HOME, in 1 hour 54 minutes 49 seconds. It built release 1.1's base, base 1.2 and base 1.3 by their functional ECOs,
checked base 1.3's release hash, ran the metal-only stage (8 minutes 49 seconds from base 1.3's database to base 1.5's
GDS, the synthesis of the 1.5 RTL included), the changed endpoints' slack and the stage's timing (``headroom table:
PASS``), both check rounds, then the three sign-offs two at a time with the own checks. Every database is the
released one or the working build's, byte for byte::

    8fd6adbba025e6590df645612d8d1cf781963364  base-1.1 6_final.odb
    600744f302a899894fc49686da7f5f8177042cf7  base-1.2 6_final.odb
    17be4a5b2794e7b2884974d2e2d5fa2cbdc1b0b8  base-1.3 6_final.odb (release 1.3 and 1.4)
    ebb8625d0e87780413bda874b322c4fbab15f7ed  base-1.3 6_final.v
    bf6d8a3bafe28c1339428d90649a02eae1c0ff8b  base-1.3 6_final.def
    899dffe4dd7266983568fd45c62c1bbac423d80b  base-1.5 6_final.odb (on 7 threads; the working build's on 4)
    bf15cb2d2e768a62777b071cae7b99f601dfb6fe  base-1.5 6_final.v
    e738b52f8ab32dce9b22dc3bbbad892b28a84b76  base-1.5 6_final.def
    899dffe4dd7266983568fd45c62c1bbac423d80b  eco_base-1.5/round1 6_final.odb (ECO 1.5)
    899dffe4dd7266983568fd45c62c1bbac423d80b  eco_fast_base-1.5/round1 6_final.odb (fast 1.5)

The GDS files differ from the working build's only by their date stamps; the mask comparison reads them. The three
sign-offs passed every check but ``record``, since ``runs/signoff.csv`` held no row of them::

    SIGNOFF FAIL bde-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_eco-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_fast-1.5 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``frozen``: ``bde-1.5`` against base 1.3's DEF kept ports, base layers, pins, pin order, outline, clock tree and
via3 to met5 (10 items); ``bde_eco-1.5`` and ``bde_fast-1.5`` against base 1.5's DEF kept logic too. ``equiv`` and
``rtl`` passed against the 1.5 RTL. ``drc`` (about 21 minutes a run) and ``lvs`` clean. Every own check passed::

    release 1.5: .../base-1.3/.../6_final.odb is the released base 1.3
    release 1.5: .../eco_base-1.5/round1/6_final.odb is base 1.5's database
    release 1.5: .../eco_fast_base-1.5/round1/6_final.odb is base 1.5's database
    masks: PASS (base 1.3 against base 1.5, ECO 1.5 and fast 1.5; the same layer table as above in each)
    PASS: scan shift; SCAN capture unloaded 4000 bits, 254 unknown, protocol errors 0
    clock_skew: PASS (12.987, 12.5 and 10.0 ns); check_floorplan: PASS; FOUR-STATE PASS
    eco_touched: PASS metal-only: 0 instances added, removed, resized or moved, physical-only cells, spare cells and macros included
    eco_touched: PASS 0.059% reconnected, limit 1.000% (18 of 30,511, 11 of them spares used in the final, 0 in the base)
    eco_unchanged: PASS
    capacity: PASS (base 1.3)
    capacity: FAIL (Y0 10 of 11 slots; Cb 10 of 11 slots; Y1 10 of 11 slots)   base 1.5, recorded
    repair buffers: 3517 of 30511 logic instances (each revision)

The capacity of base 1.5, by bank (recorded, gates nothing): Y0 10 of 11 slots (the inverted select's only slot,
g64, over the limits), Cb 10 of 11 (g73 likewise), Y1 10 of 11 (no inverted select within reach), Cr 11 of 11, read
data 2 groups within 100 um of every bit (g79, 59.3 um, and g01, 90.7 um). Free spares left by kind: mux2_1 78,
inv_1 74, nor2_1 74, and 79 each of nand2_1, a21oi_1, inv_2, buf_2 and sdfxtp_1.

The same tree then recorded the figures, one sign-off run with ``--record`` for each variant (``bde-1.5`` and
``bde_eco-1.5`` side by side on 7 threads each, about 20 minutes; then ``bde_fast-1.5`` on 12 threads, 19 minutes)::

    signoff run signoff/bde.toml -j 7 -D rev=1.5 -D run=base-1.5 -D design=design-1.5.json --record --out build/signoff/record_bde
    SIGNOFF PASS bde-1.5: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/bde_eco.toml -j 7 -D rev=1.5 -D run=base-1.5 -D eco=eco_base-1.5 --record --out build/signoff/record_bde_eco
    SIGNOFF PASS bde_eco-1.5: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/bde_fast.toml -j 12 -D rev=1.5 -D run=base-1.5 -D eco=eco_fast_base-1.5 --record --out build/signoff/record_bde_fast
    SIGNOFF PASS bde_fast-1.5: 30 passed; not applicable: rebuilt, levels, faults, record

A first ``--record`` run of ``bde_fast-1.5`` failed in its first seconds when the machine's disk filled (the layout
export could not close its DEF; 27 checks ended in errors) and had written one row, ``synth_cells``; that row was taken
out, older build trees were deleted, and the run above repeated it. With the rows committed (commit 553a22c, which adds
only them) and pulled into the same tree, the release bar ran for each variant::

    signoff run signoff/bde.toml -j 7 -D rev=1.5 -D run=base-1.5 -D design=design-1.5.json --release
    SIGNOFF PASS bde-1.5: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/bde_eco.toml -j 7 -D rev=1.5 -D run=base-1.5 -D eco=eco_base-1.5 --release
    SIGNOFF PASS bde_eco-1.5: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/bde_fast.toml -j 10 -D rev=1.5 -D run=base-1.5 -D eco=eco_fast_base-1.5 --release
    SIGNOFF PASS bde_fast-1.5: 31 passed; not applicable: rebuilt, levels, faults

Each report marks its run as a release with no check left out. The first two ran side by side (about 21 minutes), the third after them (21 minutes 30 seconds, beside the views of
base and ECO 1.5). ``scripts/release_aims.py flow/aims-1.5.toml`` on the three release reports then passed
(``release aims: PASS``, table below). ``make -o finish -o eco -o eco-fast ... views-base views-eco views-fast
REV=1.5`` wrote the three revisions' hand-off views in the same tree: GDS, abstract LEF, netlist, SPEF and Liberty
at each corner (one corner a session), SDC of each mode with ``clk_pix`` at 12.987, 12.5 and 10.0 ns (base and ECO
side by side on 2 threads each in 1 minute 41 seconds, fast on 4 threads in about 1 minute 30 seconds). In the same
tree, ``make eco-fast REV=1.4`` ran release 1.4's fast round on base 1.3 again: 0 failing setup and hold
endpoints, nothing changed, database base 1.3's file (17be4a5b...) byte for byte.

This is release 1.5 of ``bde``: release 1.3's database changed through met1 to met3 on 11 of its spare cells, with
the luma marker 1023 and version 4, signed off at 77, 80 and 100 MHz as one database, with figures from commit
d78b57a and base 1.3 rebuilt byte for byte in the same clean build.

Aims of 1.5 (``flow/aims-1.5.toml``, ``scripts/release_aims.py`` on the release reports; each met, direction in
brackets):

=========================== ================= ================== =================== ==================
Figure                      1.3 / 1.4         base 1.5           ECO 1.5             fast 1.5
=========================== ================= ================== =================== ==================
worst hold at ff (>=)       +0.068 each       +0.068 (0.050)     +0.068 (0.050)      +0.068 (0.050)
worst setup at ss (>=)      +3.316 / +2.829   +3.316 (3.20)      +2.829 (2.72)       +0.329 (0.25)
                            / +0.329
standard-cell power (<=)    25.14 / 26.10 /   25.14 (25.3)       26.11 (26.3)        32.51 (32.8)
                            32.51 mW
clock power (<=)            8.44 / 8.76 /     8.44 (8.5)         8.76 (8.8)          10.90 (11.0)
                            10.90 mW
standard-cell area (<=)     280,528 um2       280,528            280,528             280,528
repair buffers (<=)         3,517             3,517              3,517               3,517
wire length (<=)            1,347,416 um      1,348,151 (1.351M) same                same
=========================== ================= ================== =================== ==================

Power rests on the SRAMs' typical-only model and is an estimate. The change adds 735 um of wire.

``make views REV=1.5 NUM_CORES=4`` in the working build wrote the three revisions' views under
``build/views/1.5/base``, ``eco`` and ``fast`` (GDS, abstract, netlist, SDC of each mode, SPEF and Liberty of each
corner, one corner a session) in 5 minutes 23 seconds.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A first release build, from commit 8925b65, was stopped during base 1.1's routing and never finished; the release
  build above started again from a fresh clone of d78b57a.
- The router's access vias are kept by blocking mcon around them and moving a via laid within 30 nm onto them; a
  via laid further off would change li1, which only the mask comparison catches.
- The luma ORs went onto the selects (``nor2_1``) rather than onto their AND inputs (``a21oi_1``), by cost; the
  selects' estimates with the added loads are 0.41 ns against the 0.45 ns bar, and sign-off's electrical check
  passed.
- The metal stage run again on 4 threads with the same inputs gave the same ``6_final.odb`` and ``6_final.def``
  byte for byte (sha1 899dffe4... and e738b52f..., 3 minutes 8 seconds), and the release build on 7 threads gave
  them too.
- ``make eco-fast REV=1.4``, run in the release tree after the sign-offs to rebuild release 1.4's fast round, also
  merged base 1.1's GDS again through the flow's finish step (a new file with new date stamps; base 1.1's database
  unchanged). Nothing of release 1.5 reads that file; whether its shapes equal the first merge's was not checked.
- Not run on 1.5: the random-start bench runs and the other window widths, and the ECO headroom of base 1.5 beyond
  the three grades.

