Release notes
=============

``bde`` is delivered in releases, each as two revisions from one routed
layout: the base revision signed off at 77 MHz (12.987 ns) and the ECO
revision signed off at 80 MHz (12.5 ns). Releases 1.0 and 1.1 run the whole
flow. Release 1.2 is a functional ECO on release 1.1's routed base, and
release 1.3 a functional ECO on base 1.2, after its first attempt as a
metal-only change stopped at the mapping onto the spare cells. Release 1.4
adds a third revision to release 1.3, the fast revision signed off at
100 MHz (10.0 ns) after a timing ECO round on base 1.3; it has no base of its
own. Release 1.5 is the first metal-only change: release 1.3's database with
the luma marker 1023 and version 4 made through met1 to met3 on its spare
cells, at the three grades. Release 1.6 repairs two faults of the register
file and the line timing and is a new run of the whole flow with release
1.1's settings, at the three grades. Release 1.6 is the latest release and the
default of ``make``.

Every release builds from the same tree in folders of its own, so an older
release can still be rebuilt after the default moves on. We rebuild the
previous release from a fresh clone after each switch and compare its
database byte for byte.

Building a release
------------------

``make`` takes the release as ``REV=`` (1.5 when it is not given). The base is
built in ``build/flow/base-REV`` (``build/flow/base`` for release 1.0) and the
ECO revision in ``build/flow/eco_base-REV`` (``build/flow/eco`` for release
1.0). For release 1.3 the whole sign-off from a clean checkout is::

    make signoff REV=1.3

It builds release 1.1's base to GDS (``build/flow/base-1.1``), makes base 1.2
by its functional ECO (``build/flow/base-1.2``) and checks that base 1.2's
database is the released one (``make check-start``, sha1 600744f3...). Only
then does it synthesize the 1.3 RTL, make base 1.3 by the functional ECO on
base 1.2 (``build/flow/base-1.3``) and run the ECO round at 12.5 ns on it
(``build/flow/eco_base-1.3/round1``). Then it runs ``signoff run
signoff/bde.toml`` and ``signoff run signoff/bde_eco.toml`` side by side as
the variants ``bde-1.3`` and ``bde_eco-1.3``, together with the project's own
checks on each revision:

- the scan shift simulation through every chain, with a capture cycle under
  the tester protocol (``tests/scan_shift.sh``)
- the clock skew script and the floorplan check against release 1.1's
  floorplan
- the four-state simulation, once
- for the base, the functional ECO's touched share against the base it started
  from (at most 1%, removed cells included, spares counted apart) and its
  unchanged parts with the new flops taken out of the chains
- for the ECO revision, the touched share (at most 4%) and the unchanged parts
  against its base
- the repair buffer count of both revisions, the ECO headroom of the base at
  12.5 ns, and the comparison of the figures with the release's aims
- from release 1.3 on, the spare capacity check on both revisions
  (``scripts/spare_capacity.py``), the mask comparison of the ECO revision's
  GDS against the base's (``scripts/mask_diff.py``), and the mask comparison
  of the base against the base it started from, which is written to
  ``build/masks/`` and gates nothing

Any failure fails the target. ``make signoff REV=1.2``, ``REV=1.1`` and
``REV=1.0`` do the same for those releases in their own folders. ``make
signoff`` (release 1.4) is described under Release 1.4 below.

A release with new variants is signed off in three steps, because the
sign-off's ``record`` check compares the figures with ``runs/signoff.csv`` and
a new variant has no rows there yet. The clean rebuild passes every check but
``record``. The same tree then records the figures, one full sign-off run for
each variant with ``--record``, and with the new rows committed the release
bars run with ``--release``. For release 1.3 the commands were::

    signoff run signoff/bde.toml -j 6 -D rev=1.3 -D run=base-1.3 -D design=design-1.3.json --record --out build/signoff/record_bde
    signoff run signoff/bde_eco.toml -j 6 -D rev=1.3 -D run=base-1.3 -D eco=eco_base-1.3 --record --out build/signoff/record_bde_eco
    signoff run signoff/bde.toml -j 6 -D rev=1.3 -D run=base-1.3 -D design=design-1.3.json --release
    signoff run signoff/bde_eco.toml -j 6 -D rev=1.3 -D run=base-1.3 -D eco=eco_base-1.3 --release

Two sign-off runs side by side take about 17 GB of memory. Four at once ran
out of memory on this machine (47 GB), so we run no more than two.

``make views`` then writes both revisions' hand-off views under
``build/views/REV/base`` and ``build/views/REV/eco``: GDS, abstract LEF,
netlist, SDC of each mode, and SPEF and Liberty of each corner, one corner a
session.

ECO revision
~~~~~~~~~~~~

The ECO revision of each release is made by ``eco/round.tcl`` on that
release's routed base at 12.5 ns (``make eco``). A round times the design in
both modes at every corner with its own extraction, lists what fails (in
release 1.2, also hold below 0.05 ns), repairs only that with incremental
routing, and times it again. In every release so far round 1 found nothing
failing, so it changed nothing and its database is the base's. In release 1.2
the worst setup was +2.828 ns at ss and the worst hold +0.068 ns at ff
(runs/release_1.2.rst). The repair branch has run on a copy at 8.5 ns
(runs/eco_trial.rst), and its hold repair in the functional ECO of release
1.2. The sign-off's ``frozen`` check of an ECO revision starts from its base's
DEF, and that of base 1.2 from base 1.1's DEF.

Release 1.0
-----------

Release 1.0 is the block as specified, built by the whole flow with the
settings of ``flow/config.mk`` alone. Its figures come from commit 97edbbd
(runs/release.rst). The RTL froze at commit 0921089 (``rtl/``, W = 40) and the
outline with it: a core of 3,485.42 x 1,583.04 um and a die of 3,496.46 x
1,593.92 um (``flow/floorplan.toml``). The RTL, flow scripts and settings of
release 1.0 are frozen.

``make signoff`` from a fresh clone of 97edbbd built and signed off both
revisions, and the release bars then passed in the same tree as
``SIGNOFF PASS bde: 30 passed`` and ``SIGNOFF PASS bde_eco: 31 passed`` with
``--release``. After the switch to release 1.1, ``make signoff REV=1.0`` from a
fresh clone of commit 1dd7b2d gave the same database byte for byte and signed
it off again as ``bde-1.0`` (30 passed) and ``bde_eco-1.0`` (31 passed)
(runs/rebuild_1.0.rst). The layout picture is ``runs/base_layout.png``.

Release 1.1
-----------

Release 1.1 is the power and area recovery of release 1.0. It keeps the RTL,
outline, pins, power grid, macros, constraints, flow scripts and settings of
1.0, and reads ``flow/release-1.1.mk`` on top:

- placement without the timing-driven mode
- 28 weak drivers kept out of synthesis
- ``scan_en`` driven through one buffer for each group of pins
- the 300 um repeater pass held to the SRAM input nets
- each scan chain ending on the flop nearest its port
- a ``clkbuf_8`` clock tree without dummy loads

The specification's section Release 1.1: power and area recovery gives the
details, and runs/release_1.1.rst holds the candidates, judged at placement and
after the tree. ``scripts/stage_power.tcl`` estimates a stage database's power on the
workload for that comparison.

The figures come from the clean rebuild of commit 92b7936
(runs/release_1.1_signoff.rst). Both revisions passed with ``--release``,
``SIGNOFF PASS bde-1.1: 30 passed`` and ``SIGNOFF PASS bde_eco-1.1: 31
passed``. Three of its aims (``flow/aims-1.1.toml``) were missed after three
attempts each and stand in ``signoff/pending`` as
``aim_base_standard_cell_power_mw``, ``aim_base_cell_area_um2`` and
``aim_eco_cell_area_um2``. Release 1.2 leaves them as they were.

After the switch to release 1.2, ``make signoff REV=1.1`` from a fresh clone of
commit f1f8072 gave release 1.1's database byte for byte and signed it off
again with the locked cases, ``SIGNOFF PASS bde-1.1: 30 passed`` and
``SIGNOFF PASS bde_eco-1.1: 31 passed`` (runs/rebuild_1.1.rst). The layout
picture is ``runs/base-1.1_layout.png``.

Release 1.2
-----------

Release 1.2 adds the correction map (``CTRL[3]`` MAP) and version 2 in
``PARAM``. It is made as a functional ECO on release 1.1's routed base, with
61 spare-cell groups for later metal-only fixes, and it brings the worst hold
at ff back from +0.006 to +0.068 ns. The figures come from commit dd0644d
(runs/release_1.2.rst).

Sources
~~~~~~~

Release 1.2 has RTL of its own. The six files that the correction map changes
(``bde_pkg.sv`` with version 2, ``bde_regfile.sv``, ``bde_frame_ctrl.sv``,
``bde_recon.sv``, ``bde_recon_sample.sv`` and ``bde.sv``) stand whole in
``rtl/rev1.2/``, and ``design-1.2.json`` lists them with the thirteen unchanged
files of ``rtl/``. We keep full copies rather than one file set with a switch
to leave the RTL of 1.0 and 1.1 untouched, so that their databases still
rebuild byte for byte. The 1.2 bench reads its own cases, ``tests/cases-1.2``,
which the 1.2 model writes from the same stimuli with the map frames appended.
``tests/cases`` stays as locked and serves releases 1.0 and 1.1.

Functional ECO
~~~~~~~~~~~~~~

The base of release 1.2 is not a new run of the flow (``make finish
REV=1.2``, ``build/flow/base-1.2``):

1. The 1.2 RTL is synthesized with release 1.1's script
   (``flow/release-1.2.mk`` reads ``flow/release-1.1.mk``). That netlist is
   the sign-off's ``files.synth``.
2. ``scripts/eco_patch.py`` simulates that netlist and 1.1's routed database on
   the same random values of their registers and inputs, and finds the
   endpoints whose function changed: the 40 sample outputs of the
   reconstruction, three ``PARAM`` and ``CTRL`` read bits and the five new
   registers. It copies only what the database lacks, which is a select gate
   and one OR or AND gate behind each sample register, the read and staging
   logic, and the five registers as scan flops beside their siblings on
   existing clock leaves. Before it writes the patch, it checks the patched
   netlist against the new one on other random values.
3. ``eco/functional.tcl`` applies the patch to 1.1's database and legalizes the
   new cells with every other cell locked. It buffers the patch's long nets,
   adds the spare-cell groups (``eco/spares.tcl``), stitches the new flops into
   the chain of their clock next to their neighbour, and routes the changed
   nets incrementally with antenna repair and fill.
4. ``eco/round.tcl`` at 12.987 ns times the result in both modes at every
   corner on extracted parasitics and repairs hold up to 0.05 ns with delay
   cells.

The change with its repair touches 122 of base 1.1's 29,682 standard cells
(0.411%), and the 549 spare cells come on top (1.850%).

.. figure:: ../runs/base-1.2_layout.png

   The routed base layout of release 1.2 (run base-1.2). Met2 is red, met3
   green and met4 ochre, and the met4 supply stripes run upright across the
   die. The eight SRAMs sit in two rows with the datapath in the channel
   between them, the register file at the west mouth, and the video buses
   entering and leaving through the two spines on the south edge. The cells
   that the functional ECO added are marked as red squares (the correction
   map in the register file, the frame control and the reconstruction, with
   their buffers and hold delay cells) and the 61 spare-cell groups as blue
   squares, each square 12 um wide so that it shows at this scale.

Sign-off
~~~~~~~~

``make signoff`` from a fresh clone of dd0644d built and checked both
revisions. Every sign-off check and own check passed except the sign-off's
``record``, which had no 1.2 row yet, and the aims check, which needs passing
verdicts. The same tree then recorded the 1.2 figures (commit cde280b) and ran
the release bars on both revisions::

    SIGNOFF PASS bde-1.2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bde_eco-1.2: 31 passed; not applicable: rebuilt, levels, faults
    release aims: PASS

Both reports mark the run as a release. The base is signed off at 77 MHz and
the ECO revision at 80 MHz, both from that one clean rebuild.

Aims against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The aims of release 1.2 are the job's, not the specification's. The sign-off
records the figures with no bound, and ``scripts/release_aims.py
flow/aims-1.2.toml`` in ``make signoff`` judges each one in its direction,
beside release 1.1's figure of the same revision. Power is taken on the
sign-off's workload at each revision's period with 5 mW assumed for each SRAM,
so the power figures are estimates. ``scripts/repair_buffers.py`` counts the
repair buffers as the flow report counts them.

=============================== ========= ========= ========= ========= =================
Figure                          1.1 base  1.2 base  1.1 ECO   1.2 ECO   1.2 aim
                                                                        (base / ECO)
=============================== ========= ========= ========= ========= =================
Worst hold at ff (ns)           +0.006    +0.068    +0.006    +0.068    at least +0.050
Standard-cell power (mW),       25.11     25.14     26.07     26.10     at most 25.5 /
``power_mw - macro_power_mw``                                           26.5
Clock power (mW),               8.43      8.44      8.75      8.76      at most 8.6 / 9.0
``clock_power_mw``
Standard-cell area (um2),       274,242   279,342   274,242   279,342   at most 282,000
``cell_area_um2``
Timing repair buffers           3,471     3,517     3,471     3,517     at most 3,600
=============================== ========= ========= ========= ========= =================

Every aim is met in both revisions (``scripts/release_aims.py
flow/aims-1.2.toml`` on the release). Hold at ff came back from +0.006 to
+0.068 ns with 27 delay cells on the extracted parasitics. The power, clock
power, area and buffer figures rise by the patch, its buffers and delay cells
and the 549 spare cells (about 5,100 um2), within their aims
(runs/release_1.2.rst).

Rebuild after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 stays buildable from the same tree after the 1.3 work. A clean run
of ``make signoff REV=1.2`` from a fresh clone of commit 1bb9dcd gave base
1.2's database byte for byte and signed both 1.2 variants off again,
``SIGNOFF PASS bde-1.2: 31 passed`` and ``SIGNOFF PASS bde_eco-1.2: 31
passed``, with every own check and the aims passing (runs/rebuild_1.2.rst).

Release 1.3
-----------

Release 1.3 gives chroma its own marker under the correction map. A
reconstructed chroma sample leaves as 514 in place of 1018, and ``PARAM``
reads W | 0x300. It is a functional ECO on base 1.2 with 18 spare groups
placed for capacity, signed off from one clean rebuild of commit dca7f84
(runs/release_1.3.rst), where every aim of ``flow/aims-1.3.toml`` passed. The
figures of its sources and of the metal-only attempt below come from commit
1bb9dcd. The specification's section Release 1.3: chroma marker gives the
change.

Sources
~~~~~~~

Release 1.3 changes two files, ``bde_pkg.sv`` (version 3, a marker for each
component) and ``bde_recon_sample.sv``. They stand in ``rtl/rev1.3/`` over
those of ``rtl/rev1.2/`` and ``rtl/``, and ``design-1.3.json`` lists them. Its
bench reads ``tests/cases-1.3``, which the 1.3 model writes from the 1.2
stimuli. Verification, in its section Release 1.3, lists every difference
from the 1.2 cases.

The 1.3 RTL passes the bench (12 of 12), coverage (lines 559 of 559, branches
168 of 170), mutants (29 of 30 over all modules, 19 of 20 in control logic) and
the four-state simulation, and CI runs them.

The metal-only attempt
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 was first planned as a metal-only change on base 1.2 (``make
metal REV=1.3``, ``build/flow/base-1.3``). Base 1.2's cells, fill included,
were to keep their masters and places, and the change's wires were to lie on
met3 and below. The stage has five steps:

1. The 1.3 RTL is synthesized with release 1.1's script.
2. ``scripts/eco_patch.py --metal-json`` finds the changed endpoints against
   base 1.2's database and writes each as a reconnection to an existing net or
   as an AND NOT of an existing select behind the present data.
3. ``scripts/spare_map.py`` maps those gates onto free spares within reach (a
   mux2_1, or a nand2_1 or a21oi_1 into an inverter), fed by one inverted
   select for each sample, made from the select's inputs. It counts the free
   spares of each kind within reach of each sample and estimates every new or
   extended net at the slow corner. It stops when either falls short, and it
   simulates the mapped database against the new netlist.
4. ``eco/metal_route.tcl`` routes the changed nets in a scratch session from
   the patched DEF, with every other net held as special wiring and met3 as
   the top layer. ``scripts/def_splice.py`` splices their wiring into the
   patched DEF and fails on any other difference from the base. The final
   session writes the database and streams the GDS.
5. ``scripts/mask_diff.py`` compares two GDS files layer by layer and fails on
   any change below mcon or above met3.

On base 1.2 the stage stops at step 3 (runs/release_1.3.rst, figures from
``make metal REV=1.3`` and ``make metal-trial REV=1.3``). Step 2 derives the change against base 1.2 as 12 sample bits and
one ``PARAM`` bit. The Cr sample has one spare group within 150 um for its six
bits. With the reach widened to 250 um, no choice keeps every new net within
the 0.5 ns transition limit at the slow corner by the mapping's estimate. A
trial with the limit lifted broke it on 7 of its 46 nets by the flow's own
placement estimate, up to 0.83 ns. The change would take spare groups within
about 100 um of the chroma sample registers, or a base-layer change as in
release 1.2.

Steps 4 and 5 have run on test inputs only. Step 4 ran on one spare inverter
and buffer joined on base 1.2, and on the 1.3 trial mapping with the slew
limit lifted, which it routed with one spacing violation left. Step 5 ran on
copies of base 1.2's GDS with one cell moved and with single shapes added.

The trial targets are not releases. ``make metal-trial REV=1.3`` maps with the
slew limit lifted and times that mapping with the flow's placement estimate,
and ``make metal-trial-route REV=1.3 NUM_CORES=4`` routes the trial.

The functional ECO
~~~~~~~~~~~~~~~~~~

Release 1.3 is made through every layer instead, as a functional ECO on base
1.2 in the same stage as release 1.2's (``make finish REV=1.3``), with new
spare groups placed for the next change:

1. Base 1.2 is built or kept, and ``make check-start`` stops the build unless
   its ``6_final.odb`` is the released database.
2. The 1.3 RTL is synthesized with release 1.1's script, and
   ``scripts/eco_patch.py --replace-gates --prefer-nets --local-sweep`` derives
   the patch against base 1.2: each of the twelve ORs behind chroma bits 8 to
   3 is replaced by an ``and2b_1`` on its own inputs, ``PARAM`` bit 8 goes
   back to its 1.1 net, and only the cells that these reconnections leave
   without loads are removed (the ORs and four cells of 1.2's ``PARAM`` bit 8).
3. ``eco/functional.tcl`` places the patch with every other cell locked,
   buffers its nets where long, the nets on the new gates' inputs included
   (``ECO_REPAIR_INPUT_NETS``), and places the capacity groups that
   ``scripts/capacity_plan.py`` plans (``ECO_SPARE_PLANNER``,
   ``eco/capacity_groups.tcl``), numbered on from ``spare_g62``. It routes the
   changed nets incrementally with antenna repair and fill.
4. ``eco/round.tcl`` repairs timing and hold to +0.050 ns on extracted
   parasitics, as for 1.2.

Every new option of a script that base 1.2 is built from is off by default, so
``make finish REV=1.2`` still builds base 1.2 byte for byte
(runs/release_1.3.rst). The metal-only stage above stays in the tree for a
later change, with its open findings.

Release 1.4
-----------

Release 1.4 is a 100 MHz speed grade of release 1.3 for sources that drive
1920x1200 at 60 Hz with standard blanking (96.6 MHz at two pixels a clock). Its
function, RTL, netlist and registers are release 1.3's, and ``PARAM`` reads
W | 0x300 as in 1.3, so the grade is not visible to software. It holds three
revisions: release 1.3's base (77 MHz) and ECO revision (80 MHz) as released,
rebuilt byte for byte and not signed off again under new names, and the fast
revision ``bde_fast-1.4`` (100 MHz). The specification's section Release 1.4:
100 MHz speed grade gives the rules, and runs/release_1.4.rst the record.

``REV=1.4`` builds on base 1.3: ``RUN=base-1.3``, ``design-1.3.json``, 1.3's
start check and base 1.1's floorplan for the floorplan check. The fast round
has its own folder, ``build/flow/eco_fast_base-1.3/round1`` (``make eco-fast``,
``FAST_PERIOD`` 10.0), apart from the 12.5 ns round's. The fast level is
``signoff/bde_fast.toml`` with the locked limits of the 100 MHz grade
(``signoff/bde_fast.limits.toml``: ``clk_pix`` at 10.0 ns in ``func``, 6.25 mW
for each SRAM) and the design file ``build/eco/design-fast-1.4.json``, which
``make fast-design`` writes from ``design-1.3.json`` with ``clk_pix`` at
10.0 ns. ``bde_fast-1.4`` is frozen against base 1.3's routed DEF keeping
ports, logic, clock tree, pins, pin order and outline, as ``bde_eco``;
``equiv`` and ``rtl`` judge it against the 1.3 RTL.

``make signoff`` (``REV=1.4``) builds or keeps base 1.3 and ECO 1.3 as release
1.3 does, runs the fast round, and then:

- checks that base 1.3's and ECO 1.3's ``6_final.odb`` are the released
  database (sha1 17be4a5b..., one file for both, since ECO 1.3's round changed
  nothing)
- runs ``signoff run signoff/bde_fast.toml`` on 12 threads, with beside it the
  own checks of the fast revision: scan shift with capture, clock skew at
  10.0 ns, the floorplan check against release 1.1's floorplan, four-state on
  the 1.3 RTL, touched share (at most 4%) and unchanged parts against base
  1.3, the capacity check, the masks of base 1.3 against the fast revision
  (they gate where the round changed nothing, and must then be equal), the
  repair buffer count, and the ECO headroom of the fast revision at 9.5 ns
  (recorded, gates nothing)
- compares the fast revision's figures with ``flow/aims-1.4.toml``.

``make headroom-table REV=1.4`` times base 1.3 by path class at 10.0, 9.5 and
9.0 ns in both modes at every corner on its own extraction, with no change
(``scripts/headroom_classes.tcl``, ``scripts/headroom_table.py``). ``make views
REV=1.4`` writes the fast revision's hand-off views under
``build/views/1.4/fast``, and ``make layout-picture REV=1.4`` its picture,
``runs/bde_fast-1.4_layout.png``.

The release is signed off in the three steps above: the clean rebuild passes
every check but ``record``, then ``--record`` and the rows committed, then::

    signoff run signoff/bde_fast.toml -j 12 -D rev=1.4 -D run=base-1.3 -D eco=eco_fast_base-1.3 --release

Release 1.4 was signed off from one clean rebuild of commit 084e20f
(runs/release_1.4.rst): the databases of bases 1.1, 1.2 and 1.3 and of ECO
1.3 byte for byte release 1.3's, the fast round with nothing to repair at
10.0 ns (worst +0.328 ns at ss), so the fast revision's database is base
1.3's, and every aim of ``flow/aims-1.4.toml`` met. A trial round at 9.5 ns,
not signed off, closed the 20 endpoints that fail there by resizing 5 cells.

Files of the releases
---------------------

============ ==================================================================
Folder       Contents
============ ==================================================================
``rtl/``     SystemVerilog RTL of releases 1.0 and 1.1, one module per file.
             ``bde_pkg.sv`` holds W and the derived constants.
             ``rtl/rev1.2/`` holds the six files that release 1.2 changes and
             ``rtl/rev1.3/`` the two that release 1.3 changes. Release 1.4
             has release 1.3's RTL.
``tb/``      Self-checking testbench (``bde_tb``) and a quiet simulation model
             of the SRAM macro.
``model/``   Bit-exact reference model in Python, by release.
``tests/``   Case generator (``gen_cases.py``), the generated cases of 1.0 and
             1.1 in ``tests/cases/``, of 1.2 in ``tests/cases-1.2/`` and of
             1.3 in ``tests/cases-1.3/``, the bench runner, and the four-state
             and scan shift simulations.
``flow/``    ORFS settings (release 1.0 in ``config.mk``, 1.1 in
             ``release-1.1.mk``, 1.2 in ``release-1.2.mk``), the releases'
             aims, constraints by mode, floorplan, pins, power grid, scan,
             clock tree and hook scripts.
``eco/``     The functional ECO stage of 1.2 and its spare cells, the
             metal-only routing of 1.3 and its estimate, the timing round,
             per-corner timing and extraction, common procedures and make
             rules.
``scripts/`` Floorplan generation, floorplan and scan check, clock skew,
             functional ECO patch, spare-cell mapping, DEF splice, mask
             comparison, ECO touched share and frozen parts, weak drivers,
             repair buffer count, release aims, stage power estimate, hand-off
             views, pictures, timing triage, headroom by path class and a
             Liberty delay lookup.
``signoff/`` Sign-off configurations of the revisions (variants by release)
             with each release's own settings, the settings common to both,
             the locked limits and the pending list.
``doc/``     Specification, interface, design review, integration notes,
             verification, and this document.
``runs/``    Run table, sign-off figures (``signoff.csv``) and a record of
             each run that decided something.
============ ==================================================================

Release 1.5
-----------

Release 1.5 changes the luma marker of the correction map to 1023 and the
version to 4 (specification, Release 1.5: exact luma marker). Its RTL is 1.3's
with ``rtl/rev1.5/bde_pkg.sv`` (``design-1.5.json``), its cases
``tests/cases-1.5``.

``REV=1.5`` has a base of its own, ``build/flow/base-1.5``, made by the
metal-only stage from base 1.3 (``make metal-stage``, run by ``make finish``
after base 1.3 is built or kept and ``make check-start`` has matched its
release hash, 17be4a5b...):

- ``make metal-change`` synthesizes the 1.5 RTL with release 1.1's script and
  derives the change against base 1.3 (``scripts/eco_patch.py --metal-json
  --select-anywhere``),
- ``make metal`` maps it onto free spares (``scripts/spare_map.py --direct``,
  nets prefixed ``eco15_``), trims or extends the changed nets, routes them on
  met1 to met3 with every other net held (``eco/metal_route.tcl``), splices
  them into the patched DEF (``scripts/def_splice.py``), copies the wires into
  the patched database (``scripts/wire_copy.py``) and streams the GDS,
- ``make metal-slack`` records the changed endpoints' setup slack at 10.0 ns
  before and after the mapping, and ``make metal-timing`` times the stage's
  database on its own extraction at 12.987, 12.5 and 10.0 ns in both modes at
  every corner and fails on any violation.

The ECO rounds at 12.5 ns (``build/flow/eco_base-1.5``) and 10.0 ns
(``build/flow/eco_fast_base-1.5``) run on base 1.5 as checks and must leave
its database as it is. The variants are ``bde-1.5`` (``signoff/base-1.5.toml``:
frozen against base 1.3's DEF with ``base_layers`` and via3 to met5),
``bde_eco-1.5`` and ``bde_fast-1.5`` (their tables against base 1.5's DEF).
``make signoff REV=1.5`` runs the three sign-offs two at a time with the own
checks: the masks of base 1.3 against each revision's GDS (gating, mcon to
met3 alone), base 1.3's release hash, the rounds' databases against base
1.5's, scan shift with capture, skew at each grade, floorplan, four-state on
the 1.5 RTL, touched (``--metal-only``, reconnected instances against 1%) and
unchanged parts against base 1.3, the capacity of base 1.3 (gating) and of
base 1.5 (recorded), the repair buffers and the aims of ``flow/aims-1.5.toml``.

Release 1.5 was built from a fresh clone of commit d78b57a with an empty
build folder and HOME (``make signoff REV=1.5 NUM_CORES=7``). Bases 1.1, 1.2
and 1.3 came out byte for byte as released (``6_final.odb`` sha1 8fd6adbb...,
600744f3... and 17be4a5b...), and base 1.5 as in the working build (sha1
899dffe4...); the ECO rounds at 12.5 and 10.0 ns left it unchanged, so ECO 1.5
and fast 1.5 are the same file. ``--record`` of the three variants, the rows
committed, then ``--release`` of each passed (``SIGNOFF PASS``), and so did the
aims on the release reports. In the same tree, ``make eco-fast REV=1.4`` ran
release 1.4's fast round on base 1.3 again: 0 failing setup and hold
endpoints, nothing changed, and its database is base 1.3's file (sha1
17be4a5b...) byte for byte. That tree was at commit 553a22c; the switch of
the default to 1.5 after it changes only the ``REV ?=`` line of the Makefile,
which no stage's input hash reads. The record is
runs/release_1.5.rst.

Release 1.6
-----------

Release 1.6 sends the reset values after an APB reset, records data enable
offsets up to 16,383 clocks and reads version 5 (specification, Release 1.6:
reset send and offset range). Its RTL is 1.5's with ``rtl/rev1.6/bde_pkg.sv``
and ``rtl/rev1.6/bde_regfile.sv`` (``design-1.6.json``), its cases
``tests/cases-1.6``.

``REV=1.6`` runs the whole flow like release 1.1 (``flow/release-1.6.mk``
includes ``flow/release-1.1.mk``) in ``build/flow/base-1.6``, so it needs none
of the ECO stages of releases 1.2 to 1.5; they stay in the tree and rebuild
those releases (``make signoff REV=1.5`` at commit 7b41555 and after). The
ECO revision is round 1 at 12.5 ns (``build/flow/eco_base-1.6``) and the fast
revision round 2 at 10.0 ns (``build/flow/eco_fast_base-1.6/round2``), since
round 1's hold repair left one setup endpoint failing there. The variants are
``bde-1.6`` (``signoff/base-1.6.toml``: nothing frozen, a new run),
``bde_eco-1.6`` and ``bde_fast-1.6`` (their tables against base 1.6's DEF).
``make signoff REV=1.6`` runs the three sign-offs two at a time with the own
checks: scan shift with capture, skew and floorplan on each revision,
four-state on the 1.6 RTL, each round's touched share (4%) and unchanged parts
against base 1.6, the masks of base 1.6 against each round, the capacity of
base 1.6 (recorded, as the run holds no spare cells), the repair buffers, the
ECO headroom at 12.5 ns and the aims of ``flow/aims-1.6.toml``.

Release 1.6 was built in a build folder that started empty on this machine
at commit 7b41555: the chain of releases 1.1 to 1.5 first (byte for byte the
released databases, so release 1.5 still rebuilds), then ``make finish
REV=1.6 NUM_CORES=8`` and ``make signoff REV=1.6 NUM_CORES=7`` at commit
f82cd5f with ``--record`` given to the three sign-off runs on make's command
line. With the rows committed, ``--release`` of each variant passed
(``SIGNOFF PASS``), and so did the aims on the release reports. A fresh clone of commit f8ddb85 with an empty
build folder and HOME rebuilt base 1.6 (``make finish REV=1.6 NUM_CORES=8``)
byte for byte; its rounds and sign-off were not run there. The record is
runs/release_1.6.rst.
