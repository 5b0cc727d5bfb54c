Verification
============

The block is checked at its ports against a bit-exact reference model. The
model (``model/bde_model.py``) follows the specification and knows nothing of
the RTL. The case generator (``tests/gen_cases.py``) builds the stimulus of
every bench run, runs the model on it, and writes the stimulus and the expected
output words into ``tests/cases``. The testbench (``tb/bde_tb.sv``) drives the
stimulus, compares every output word with the model's and checks the port
timing from the specification itself.

The model, the cases and the bench were written from the specification alone,
separately from the RTL. They follow one reading of the specification, so a
misreading common to them and the RTL would not show.

Bench runs
----------

Each run is named by its ``+test`` argument. Every run prints the latency
figure, and the workload run also the throughput.

============= ===================================================================
Run           What it covers
============= ===================================================================
workload      four frames of 1920-pixel lines with gradients, flat areas, edges
              and noise; the throughput figure and the activity for power
frame_edges   gradients touching every frame edge, every frame's last two lines
              and syncs at the minimum blanking, a line whose data enable is high
              at its hsync leading edge (DR-1, DR-7)
line_lengths  word counts changing between frames (1280, 1920, 1280) and within
              a frame, a 2050-pixel line and its ``OVERLONG`` bit (DR-2)
min_blanking  16 clocks of horizontal and 2 lines of vertical blanking, hsync at
              varied places in the blanking (DR-12)
settings      settings changed in mid-frame, the count and frame number read for
              every output frame (DR-9)
pixel_reset   pixel reset in mid-line and mid-frame at the minimum length, an
              access in the first cycle after it, the staging registers partly
              rewritten at the reset (DR-3, DR-11, R-2)
apb_reset     APB reset in mid-frame and during a settings transfer, readback of
              the reset values, the next frame with them (DR-3)
both_resets   both resets together at the minimum length (DR-3)
reset_phases  an update followed by a pixel reset, and another by an APB reset,
              at a sweep of 19 delays over the transfer (DR-3)
random        random images and settings, vsync edges away from the hsync edges
offset_rule   a data enable offset that breaks the input rule, its ``OFFSET``
              bit and the correct frame after it, a reset released in mid-line
              (R-1)
enables       ``ENABLE``, ``LUMA_EN`` and ``CHROMA_EN`` off in turn,
              ``MIN_SPACING`` at 0 and at large values
============= ===================================================================

Over all runs every box width of both components, both sides of the clamp and
each reason for a pass-through are taken; ``gen_cases.py`` prints the counts.
The checks that the bench makes from the specification are: zero data outside
data enable, output controls low and data zero from 1 ns after each pixel reset
assertion, ``pready`` low from 1 ns after each APB reset assertion, output hsync
the input hsync delayed by a constant K, output vsync the sampled level of line
n-2, one contiguous data enable of the recorded word count per line, K the same
on every line and at most 30, no wait state on APB outside a reset, and no
unknown output after the first reset release. A watchdog ends a hung run. Each
check was seen to fail once on a design with a planted fault.

Results
-------

On the RTL at W = 40 all twelve runs pass in about 2 s together, with
``latency_over_two_lines`` 27 and ``pixels_per_cycle`` 2.000. The sign-off
command's bench, coverage and mutant groups pass (``make ci-signoff``): 100% of
lines and 98.8% of branches, 28 of 30 mutants caught over all modules and 18 of
20 in control logic. Run from random initial values (``tests/run_bench.sh
--random-start``, three seeds) all 36 runs pass. At W = 24 and 48
(``--width``) all twelve runs pass, with K of 23 and 29.

Two mutants survive, and neither can be seen at the ports:

* the clock-gate enable held at 1. The window, its marks and its sums clear at
  every line start, and the output data enable is ungated, so extra clock edges
  in blanking change no port. Only power shows it. A run of the bench on a copy
  of the RTL with the enable tied high gave the same results as the RTL.
* ``record_below.start != 0`` held at 1 in the line timing's replay start. The
  term only matters for a line whose replay already starts at the edge, where
  the position counter cannot match a start of 0, so the term is redundant.

Other simulations
-----------------

``tests/four_state.sh`` simulates the RTL in Icarus with four-state values: a
few lines of video and APB accesses, with every control output (``vout_de``,
``vout_hsync``, ``vout_vsync``, ``pready``, ``pslverr``, ``scan_out``) known
from two clocks after each reset release, and the data known whenever its
strobe is high. It passes, and failed as it should on a copy with the reset
removed from ``pslverr``. Note that a four-state RTL simulation takes an
unknown condition as false, so it misses some unknown states.

The sign-off command's gate simulation runs every bench run on the synthesized
and the placed netlist from three random starts and from all ones.

``tests/scan_shift.sh`` writes the netlist of a stitched database, simulates
shift through every chain in Icarus at 40 ns with ``scan_en`` and
``test_mode`` high, and checks that a walking 1 and a random sequence leave
each ``scan_out`` after exactly the chain's listed length. On the routed base
(run base) all eight chains pass (552 to 554 flip-flops on chains 0 to 6, 127
on chain 7); on run base_a chain 4 did not shift, since a net inside the block
was named like the port ``scan_out[4]``, and that was the cause found there. It failed as it should on a netlist with one
link cut, on one with two flip-flops swapped, and on chain lists with wrong
lengths. It simulates no delays, so hold on the shift paths is left to timing
in the shift mode.

After the shift checks the bench runs one capture cycle under the tester
protocol of the integration notes: the clocks stop low, ``scan_en`` falls, one
edge of each clock captures, and ``scan_en`` rises again before the chains are
unloaded. An assertion counts every clock edge that comes less than
38.961 ns after a ``scan_en`` change and every ``test_mode`` change after the
first clock edge, and the run fails on any. It failed as it should with
``--protocol-fault``, which drops ``scan_en`` 20 ns before an edge (two
errors, at 20 ns and 33 ns). The captured values are not compared with a
model, since no ATPG patterns exist; on run base the unload shows 256 of
3,995 bits unknown, the capture flops of the eight SRAMs' read data, whose
memories were never written.

Routed base
-----------

On the routed base (run base) the sign-off command's gate simulation passes
all 24 runs on the synthesized and the final netlist, and the scan shift
simulation passes on the final database. Not run: a gate simulation with
back-annotated delays (sign-off's runs have none), and a compared capture in
scan mode.

ECO revision
------------

The ECO revision is checked like the base, on its own database: the sign-off
command with ``signoff/bde_eco.toml`` (bench and gate simulation on its
netlist, equivalence with the base's synthesized netlist and with the RTL, and
its ``frozen`` check against the base), the scan shift simulation, the clock
skew script and the floorplan check. Two scripts compare it with the base.
``scripts/eco_touched.py`` counts the standard cells added, removed, resized
and moved, and fails when those added, resized or moved exceed 4% of the
base's. It failed as it should on run base_a against run base (97.9%), on a
missing, a truncated and an empty database, and on a 0.01% limit; on a copy
with three cells resized, two moved and one buffer added it counted exactly
those, as did the sign-off's ``frozen`` figures. ``scripts/eco_unchanged.py``
compares the scan links (the flip-flop or port that feeds each scan input and
``scan_out``), the macros, the pins and the power grid's special wires. It
failed as it should on a copy of the base with two scan inputs swapped and one
macro moved by 4.6 um.

In the clean rebuild of the release (runs/release.rst) every one of these
passed on ECO round 1, which changed nothing. The round's repair branch has
run only on a copy of the base at 8.5 ns (runs/eco_trial.rst), where its
hold repair and its error exits for an unclean route did not run.

Release 1.1
-----------

Release 1.1 changes only the flow, so every check above runs on its two
revisions as on release 1.0's, under the configuration variants ``bde-1.1``
and ``bde_eco-1.1``. Three scripts are new, and each was seen to fail:

- ``scripts/slow_drivers.py`` lists the cells that the flow keeps out. It
  stops with an error on a Liberty file without the transition template
  (a one-line file holding ``cell ("x") { }``) and on a transition table it
  cannot read; the three-state arcs' scalar tables of ``ebufn`` first stopped
  it that way, and it now reads those as the zero they hold.
- ``scripts/repair_buffers.py`` counts the repair buffers of a database. On
  release 1.0's final database it gives 6,039, the flow report's figure, and
  with ``--max 4000`` it fails there; it fails on a missing or empty file.
- ``scripts/release_aims.py`` compares each revision's sign-off figures and
  buffer count with ``flow/aims-1.1.toml``: every figure must fall below
  release 1.0's, and a missed aim fails unless ``signoff/pending`` lists it
  under ``aim_REVISION_FIGURE``. Pointed at release 1.0's base report and
  count it failed on every aim (12.70 mW of clock power, 287,974 um2, 6,039
  buffers) and on the standard-cell power figure, which 1.0's report did not
  hold. On release 1.1's reports before the 1.1 rows were recorded it failed
  on both verdicts; with a pending row added for the ECO clock power, an aim
  that is met, it failed on that row.

``make signoff REV=1.1`` runs the ECO headroom estimate on the base as well
(``make eco-headroom``, fails above 2% of the standard cells), since release
1.1 must leave the 80 MHz revision as few repairs as release 1.0 did.

Release 1.2
-----------

Release 1.2 adds the correction map (``CTRL.MAP``) and version 2. The model
and the case generator take the release as an option (``--revision 1.2``).
Their default follows releases 1.0 and 1.1, so ``tests/cases`` stays the case
set of those releases: regenerated with the default into a build folder, it
is identical to the committed files (``diff -r``). The model's self-test adds
the map to its sample-by-sample comparison and checks the marker, the
unchanged count, bit 3 of ``CTRL`` and the version in both releases.

``tests/gen_cases.py --revision 1.2`` writes ``tests/cases-1.2`` from the same
stimuli, and the bench runs of ``design-1.2.json`` read that folder. Four
cases get frames appended after their own:

============ ==================================================================
Case         Appended frames
============ ==================================================================
enables      The case's image with ``CTRL`` at f, 7, e, d, b, 9, then f and 7
             with ``MIN_SPACING`` 0, so the map is switched on and off and meets
             ``ENABLE`` clear and each component disabled. ``CTRL`` is read
             back after every write, and bit 3 is written alone and cleared
             again. Then 14 frames in which an ``UPDATE`` from 7 to e is
             written 1 to 14 clocks before the output frame start.
settings     The map on and off over one mixed image, a frame of 255 in every
             sample under the map, and bands of 254 and 255 with and without
             it. An ``UPDATE`` during an open transfer carries the map, a
             staging write of the map during an open transfer waits for the
             next ``UPDATE``, and the map with ``ENABLE`` clear passes through.
pixel_reset  The map committed, a pixel reset in the middle of an active line,
             the frame after it with the map from the resend, then the map off.
apb_reset    The map applied, an APB reset in the middle of the next frame,
             which keeps the map, ``CTRL`` read as 7 in the first cycle after,
             and a frame with the reset values.
============ ==================================================================

Each appended frame under the map is paired with a frame of the same image
without it, and generation stops unless the two give the same count and
status bits, and unless the count equals the number of pixels that own a
sample at 1018. Near white the count is what tells the two frames apart in
the words of the bands of 254 and 255 without the map: 473 samples of that
frame leave at 1018 from the clamp.

Either set is correct for a frame whose ``UPDATE`` reaches the pixel domain
around its output frame start. The model then runs the frame with the set of
each timing corner. Words on which the two differ are written as X records,
and the frame's count is read with a mask of 0. The image has bands of 29
luma samples and flat chroma, so in the middle of each band the box lies
inside the band, and both sets give four times the sample there. The map of
the new set with the enables of the old one would put the marker on those
words, which are compared.

Differences between the case sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list below was derived by ``diff -r tests/cases tests/cases-1.2`` and by
matching the lines of each pair of files with Python's ``difflib``. It is
complete:

- Line 1 of all 24 files names the option:
  ``# generated by tests/gen_cases.py --revision 1.2; do not edit``.
- ``enables.in``: the ``CTRL`` read at 0x001 after the write of ``fffffff8``
  expects 8 instead of 0, since bit 3 is now stored. The ``PARAM`` read
  expects 228 instead of 128.
- ``apb_reset.in``: the ``PARAM`` read in the first cycle after the APB reset
  expects 228 instead of 128.
- ``enables.in``, ``settings.in``, ``pixel_reset.in`` and ``apb_reset.in``: the
  idle record after the case's last hsync pulse (``I 0 0 0 0 196``) is cut
  where the case's last line period ends, and the appended lines with their
  APB records follow. The case's own last report reads keep their cycle. The
  closing idle record and ``END`` move behind the appended frames.
- ``enables.out``, ``settings.out``, ``pixel_reset.out`` and ``apb_reset.out``:
  the appended output frames follow the case's last output line, and no
  earlier record changes.
- The other eight cases differ only in line 1.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/bde.toml -D rev=1.2 -D
design=design-1.2.json --out build/signoff/h1_12 --only
design,bench,coverage,mutants -j 4`` on the RTL of ``design-1.2.json``:

==================== ============================================================
Check                Result
==================== ============================================================
design               pass
bench                12 of 12 runs pass, ``latency_over_two_lines`` 27,
                     ``pixels_per_cycle`` 2.000
coverage             100% of lines (559 of 559), 98.8% of branches (166 of 168);
                     not reached: the test-mode arm of ``bde_reset_sync`` and the
                     saturated count of ``bde_frame_ctrl``
mutants              29 of 30 caught over all modules, 19 of 20 in control logic
                     (one more proved equivalent and replaced)
==================== ============================================================

The two survivors are those of release 1.0 described above, the clock-gate
enable held at 1 and ``record_below.start != 0`` held at 1. Before the
``UPDATE`` sweep was added, a third survived: ``set_capture`` held at 1 for
the received map bit, which takes the map into the pixel domain ahead of the
handshake. A copy of the RTL with that change now fails the ``enables`` run
in the frame whose ``UPDATE`` comes 5 clocks before the output frame start
(luma expected 0x118, got 0x3fa). The 1.2 cases run on the release 1.1 RTL
fail in ``enables``, ``settings``, ``pixel_reset`` and ``apb_reset`` and pass
in the other eight, as the list above predicts. Release 1.1 still passes
``signoff run signoff/bde.toml -D rev=1.1 --out build/signoff/h1_11 --only
lock,design,bench -j 4`` (12 runs, K of 27, 2.000 pixels per cycle).

The sweep checks a mix in one direction only: the enables of the new set with
the map of the old one give four times the sample on the compared words, as
both sets do, so that mix would not show. The counts of all 14 sweep frames
are masked, although in 5 of them both corners take the old set. Not run for
release 1.2: the gate simulation, the random-start runs, the other window
widths. The gate simulation (24 runs on the synthesized and the final
netlist) and the four-state simulation run in ``make signoff`` on 1.2.

Checks of the functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layout is made by a functional ECO on release 1.1's routed base
(``eco/functional.tcl``), so the project's own checks gained these parts, each
seen failing once on a bad input:

============================ ==================================================
Check                        Seen failing
============================ ==================================================
``scripts/eco_patch.py``     After applying the patch, it simulates the patched
final check                  database against the new netlist on other random
                             values and fails on any endpoint that differs. With
                             ``--leave-out 'u_regfile/prdata[9]$_DFFE_PN0P_/D'``
                             it printed ``check: 1 endpoints of the patched
                             database differ`` and stopped.
``scripts/eco_touched.py``   Holds added, resized, moved and removed cells to
``--with-removed``           1% of base 1.1's and counts the spares apart. With
                             ``--limit 0.003`` on base 1.2 it printed ``FAIL
                             0.398% ... limit 0.300%``.
``scripts/eco_unchanged.py`` Takes the new flops out of the chains and then
``--new-flops``              compares every scan link with base 1.1. Without
                             the option it failed on base 1.2 with 10 of 4,003
                             links changed, the ten links around the five new
                             flops.
Spare cells in the scan and  ``tests/scan_chains.py`` (through
floorplan checks             ``tests/scan_shift.sh``) and
                             ``scripts/check_floorplan.py`` leave out cells
                             named ``spare_``, print their count and fail where
                             a spare shares a net with any other cell. On a copy
                             of the spares database with one spare flop renamed
                             ``stray_sdfxtp_1`` both failed: the chains held
                             3,995 flops against 3,996 in the netlist, and the
                             renamed flop shared the group's tie net. From
                             release 1.5 they tell used from free spares (see
                             the checks of the 1.5 metal-only change).
``scripts/release_aims.py``  Each aim has a direction and the 1.1 figure it is
with directions              reported against. On copies of 1.1's reports with
                             the base's hold set to 0.031 ns it printed
                             ``aims 1.2 base: FAIL hold_slack_ns 0.031 (aim at
                             least 0.05 ...)`` and ``release aims: FAIL``.
============================ ==================================================

The patch simulation only finds cut points and proves nothing; the sign-off's
``equiv`` proves the final netlist of base 1.2 equal to the synthesized 1.2 RTL,
and ``rtl`` compares it with the 1.2 RTL.

Release 1.3
-----------

Release 1.3 changes the chroma marker of the correction map to 514 and the
version to 3. The model and the case generator take ``--revision 1.3``, which
keeps release 1.2's registers and luma marker and gives the chroma components
their own marker. The other releases are untouched: ``tests/gen_cases.py``
with the default and with ``--revision 1.2`` rewrote ``tests/cases`` and
``tests/cases-1.2`` byte for byte (``git status`` showed neither folder
changed). The model's self-test adds release 1.3 to the map checks. Every
chroma 1018 of a marked line must become 514 and nothing else may change,
chroma bands of 128 and 129 must give 514 from the clamp without the map and
the same pixel count with it, the sample-by-sample comparison runs a sixth of
its trials with the 1.3 codes, and the frame test reads ``PARAM`` as 0x320
at W = 32.

``tests/gen_cases.py --revision 1.3`` writes ``tests/cases-1.3`` from the
stimuli of release 1.2, appended map frames included. No frame was added,
because those frames already reconstruct chroma under the map. For every
frame under the map the generator counts the luma samples at 1018 and the
chroma samples at 514 among the compared words, and it stops unless these
equal the frame's reconstructed samples of each component. It also stops when
the whole set holds no luma, Cb or Cr sample at its code under the map. The
same checks run for release 1.2, with 1018 for every component.

Marker samples of the cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below are printed by ``python3 tests/gen_cases.py --revision 1.3``.
They cover the compared words only, and a frame that may take either set
counts as under the map when one of its sets has it. The last column counts
chroma samples at 514 in frames without the map, which are averages that the
clamp or the rounding left at that code.

============ ========== ========== ====== ====== ===================
Case         Map frames Luma 1018  Cb 514 Cr 514 Chroma 514, no map
============ ========== ========== ====== ====== ===================
settings     6          1,303      605    882    0
pixel_reset  3          432        0      738    11
apb_reset    2          368        168    356    8
enables      15         1,360      1,236  852    0
workload     0          0          0      0      63
line_lengths 0          0          0      0      36
offset_rule  0          0          0      0      10
both_resets  0          0          0      0      9
frame_edges  0          0          0      0      8
random       0          0          0      0      4
min_blanking 0          0          0      0      0
reset_phases 0          0          0      0      0
Total        26         3,463      2,009  2,828  149
============ ========== ========== ====== ====== ===================

Nine of the 15 map frames of ``enables`` are ``UPDATE`` sweep frames that may
take ``CTRL`` e, which has ``ENABLE`` clear, so they hold no marker. None of
the 4,837 chroma samples at 514 under the map would have left at 514 without
it (the model's ``chroma marker over clamp 514`` is 0 in every case).

Each check was seen to fail once. The self-test stopped with the chroma marker
of release 1.3 set back to 1018 (the marked words differ from the expected
ones at ``CTRL`` 7) and with version 2 (``PARAM`` read as 0x220). With one Cb
sample of a map frame of ``settings`` changed from 514 to 512 the count check
stopped with ``settings: frame 9 under the map holds [340, 355] luma and
chroma samples at (1018, 514), reconstructs [340, 356]``. With the appended
map frames left out, the total check stopped with ``no luma, Cb or Cr sample
at its marker code (1018, 514) under the map in the case set``.

Differences from the cases of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list below was derived by ``diff -r tests/cases-1.2 tests/cases-1.3`` and
by comparing every changed output word field by field. Every file keeps its
number of lines, and the list is complete:

- Line 1 of all 24 files names the option:
  ``# generated by tests/gen_cases.py --revision 1.3; do not edit``.
- ``enables.in`` (line 6253) and ``apb_reset.in`` (line 686): the ``PARAM``
  read expects 328 instead of 228.
- ``settings.out`` (986 words in frames 9, 12, 14 and 16), ``pixel_reset.out``
  (738 words in frames 9, 10 and 11), ``apb_reset.out`` (440 words in frames 7
  and 8) and ``enables.out`` (1,276 words in frames 12, 15 and 18): every Cb or
  Cr field at 0x3fa becomes 0x202 in the frames under the map. No other field
  changes. The frame numbers are those of the comments in each file.
- The other eight cases differ only in line 1.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/bde.toml -j 4 -D rev=1.3 -D
design=design-1.3.json --out build/signoff/h_bench13 --only
lock,design,bench,coverage,mutants`` on the RTL of ``design-1.3.json``:

==================== ============================================================
Check                Result
==================== ============================================================
lock, design         pass
bench                12 of 12 runs pass, ``latency_over_two_lines`` 27,
                     ``pixels_per_cycle`` 2.000
coverage             100% of lines (559 of 559), 98.8% of branches (168 of 170);
                     not reached: the test-mode arm of ``bde_reset_sync`` and the
                     saturated count of ``bde_frame_ctrl``
mutants              29 of 30 caught over all modules, 19 of 20 in control logic
                     (one more proved equivalent and replaced)
==================== ============================================================

The survivors are the two of release 1.0, the clock-gate enable held at 1 and
``record_below.start != 0`` held at 1. The sign-off's draw held no mutant of
the marker select or the version, so we ran the twelve cases on copies of the
1.3 RTL with one change each, built with Verilator outside sign-off. Every
copy failed, and the unchanged copy passed all twelve:

===================================================== ===============================
Change                                                Runs that fail
===================================================== ===============================
luma marker for chroma (the 1.2 output)               settings, pixel_reset,
                                                      apb_reset, enables
chroma marker for luma                                the same four
markers swapped between luma and chroma               the same four
chroma marker 512 or 515 in place of 514              the same four
chroma not marked under the map                       the same four
version 2                                             apb_reset, enables
===================================================== ===============================

The cases of release 1.2 on the 1.3 RTL, and those of 1.3 on the 1.2 RTL, fail
in the same four runs and pass in the other eight, as the list of differences
predicts.

The four-state simulation of the 1.3 RTL passed (``tests/four_state.sh
--design design-1.3.json``). The gate simulation (24 runs on the synthesized
and the final netlist) runs in ``make signoff`` on 1.3. Not run for release
1.3: the random-start runs and the other window widths. The marker is checked on the
chroma of the appended map frames only, and no frame under the map has a
reconstructed chroma sample that the clamp would also have left at 514. The
``pixel_reset`` map frames reconstruct no Cb sample, so Cb under the map is
seen only in ``settings``, ``apb_reset`` and ``enables``.

Checks of the 1.3 functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout is a functional ECO on base 1.2 with spare groups placed
for capacity, so the project's own checks gained these parts, each seen
failing once on a bad input:

================================= ==================================================
Check                             Seen failing
================================= ==================================================
``make check-start``              Compares base 1.2's database with the release
                                  hash before any 1.3 step. On a copy of base 1.2
                                  with one extra inverter it printed ``is not the
                                  released base 1.2`` and stopped.
``scripts/spare_capacity.py``     Fails unless one assignment of the four sample
                                  banks finds every slot and inverted select within
                                  100 um under 0.45 ns at ss, and two groups lie by
                                  the read data register. It failed on base 1.2
                                  (every bank short), with ``--reach 20`` on the
                                  planned copy of base 1.2, and with a bank that
                                  does not exist.
Frozen settings of                ``bde-1.3`` lists the 16 removed cells and the 18
``bde-1.3``                       new spare flops under ``except``. With
                                  ``u_regfile/eco12_70`` left out, ``signoff run
                                  ... --only frozen`` failed: ``fail placement: 1
                                  changes: u_regfile.eco12_70 (removed)``.
================================= ==================================================

The patch's own check (the patc  hed database against the 1.3 netlist on other
random values, 0 endpoints diff  ering) ran with the new options as in 1.2. The
capacity check's estimates are   not compared with extracted parasitics, and its
search over the inverted select  s is not exhaustive: it can fail where a
choice exists, and it passes on  ly on an assignment whose cells are distinct and
whose estimates are all within   the limits.

Release 1.4
-----------

Release 1.4 changes no RTL, cas  e or bench: the fast revision has release
1.3's netlist. Its sign-off (``  bde_fast-1.4``) runs the bench and the gate
simulation on the 1.3 cases wit  h ``clk_pix`` at 10.0 ns, the period of its
design file, and ``equiv`` and   ``rtl`` against the 1.3 RTL. CI checks the fast
level's lock and design file, m  ade by ``make fast-design``.

The project's new checks of thi  s release, each seen failing on a bad input:

================================= ==================================================
Check                             Seen failing
================================= ==================================================
``scripts/headroom_table.py``     Fails on a missing session summary (a period
                                  that was not timed), on a line it cannot parse,
                                  and on a summary with an SRAM read class but no
                                  access line.
``scripts/headroom_classes.tcl``  Fails (``FLW-0971``) on a missing database,
                                  library or parasitics file.
``scripts/liberty_delay.py``      Fails on a cell that the library lacks and on a
                                  slew outside the table.
``make signoff REV=1.4`` hash     The test of ``make signoff REV=1.4``, run with
                                  the hash's last digit changed
                                  (``RELEASED_13_SHA1=...b9``), printed ``release
                                  1.3: FAIL: ... is not the released database``
                                  for both databases and set the failing status.
================================= ==================================================

The headroom classes sort paths by their start and end only; a path counted
in one class is not also counted in another, so a class's figure is its own
worst, not the worst of every path that touches it.

Release 1.5
-----------

Release 1.5 moves the luma marker of the correction map from 1018 to 1023
and reads version 4 in ``PARAM`` (0x428 at W = 40). Without the map a luma
sample near white can also leave at 1018, for example a 254 clamped up beside
a band of 255, so a capture whose map setting is not known could not tell the
two apart. No processed sample exceeds 4 x 255 + 2 = 1022, and in fact none
exceeds 1020, since a box average of 8-bit samples cannot, so 1023 is seen
only on a luma sample that was reconstructed under the map.

The model and the case generator take ``--revision 1.5``, which keeps
release 1.3's registers and chroma marker and gives luma the marker 1023. In
every release the model now stops with an error when a sample processed with
the map clear leaves at 1023 or above. The self-test adds release 1.5 to the
map checks. Every luma 1018 of a line marked by release 1.3 must become 1023
and nothing else may change, near white the marker must fall exactly where
release 1.2 put 1018 while the output without the map stays at or below 1022,
17 of the 200 trials of the sample-by-sample comparison run under the map
with the 1.5 codes, and the frame test reads ``PARAM`` as 0x420 at W = 32.
The default, ``--revision 1.2`` and ``--revision 1.3`` rewrote ``tests/cases``,
``tests/cases-1.2`` and ``tests/cases-1.3`` byte for byte (``git status``
showed none of them changed).

``tests/gen_cases.py --revision 1.5`` writes ``tests/cases-1.5`` from the
stimuli of release 1.3 and appends one frame to ``settings``, after its map
frames of release 1.2. The frame runs under ``CTRL`` f. Its luma has bands of
254 and 255 that are 12, 20 and 36 pixels wide and drift by two pixels a line,
behind a border of 24 samples at 255, and its Cb and Cr have bands near white
too. At W = 40 it reconstructs 884 luma samples with all three boxes (240 with
10, 506 with 20 and 138 with 40). The set for it is written on its first blank
line and ``CTRL`` is read back there, and its count (912) is read in the
closing blank frame. Note that the stimuli of release 1.3 already reconstruct
luma near white under the map, in the ``settings`` frame of 20-pixel bands
(905 samples), so the new frame adds the two other boxes near white.

For release 1.5 the generator also stops in three more cases:

- a luma sample at 1023 in a frame without the map,
- no luma sample at 1018, or any at 1023, in the frame of bands near white
  without the map,
- no frame under the map that holds both 1023 on an input of 254 or 255 and an
  unmarked luma sample at 1018 to 1022.

Under the map an unmarked sample leaves at four times its input, so the only
unmarked code in that range is 1020 (an input of 255). 1018 and 1019 are found
only without the map, and 1021 and 1022 in no case.

Marker samples of the cases of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below are printed by ``python3 tests/gen_cases.py --revision 1.5``
and are counted like those of release 1.3. "Near white" counts the markers on
inputs of 254 and 255, "unmarked" the luma samples at 1018 to 1022 under the
map, and "both" the frames under the map that hold both.

============= ====== ========= ===== ======== ==== ====== ====== =========== ==========
Case          Map    Luma 1023 Near  Unmarked Both Cb 514 Cr 514 Chroma 514, Luma 1023,
              frames           white                             no map      no map
============= ====== ========= ===== ======== ==== ====== ====== =========== ==========
settings      7      2,187     1,789 3,420    2    1,060  1,332  0           0
pixel_reset   3      432       0     0        0    0      738    11          0
apb_reset     2      368       0     0        0    168    356    8           0
enables       15     1,360     0     0        0    1,236  852    0           0
other eight   0      0         0     0        0    0      0      130         0
Total         27     4,347     1,789 3,420    2    2,464  3,278  149         0
============= ====== ========= ===== ======== ==== ====== ====== =========== ==========

The 3,420 unmarked samples are all at 1020: 2,048 in the white frame, 656 and
716 in the two frames of bands near white. The two frames counted under "both"
are the 20-pixel bands (905 markers near white) and the appended frame (884).

Each new check was seen to fail once. The self-test stopped with the luma
marker of release 1.5 set back to 1018 (the marked words differ from the
expected ones at ``CTRL`` 7) and with version 3 (``PARAM`` read as 0x320). It
also checks that the model's check raises on outputs of 1023 and 1024 and on an
input sample of 256. A copy of the model that expands a sample by bit
replication (255 leaves at 1023) stopped with ``luma sample 447 leaves as 1023
with CTRL.MAP clear``, and with the model's check removed as well, the
generator stopped with ``line_lengths: 756 luma samples at 1023 without the
map``. With every 254 and 255 of the near-white images lowered by two, the
generator stopped with ``settings: frame 13 holds 0 luma samples at 1018 and 0
at 1023``, and with that check left out, with ``no frame under the map holds
luma 1023 on a sample of 254 or 255 and an unmarked luma sample at 1018 to
1022``.

Differences from the cases of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list below was derived by ``diff -r tests/cases-1.3 tests/cases-1.5``, by
matching the lines of ``settings`` with Python's ``difflib`` and by comparing
every changed output word field by field. It is complete:

- Line 1 of all 24 files names the option:
  ``# generated by tests/gen_cases.py --revision 1.5; do not edit``.
- ``enables.in`` and ``apb_reset.in``: the ``PARAM`` read expects 428 instead
  of 328.
- ``settings.out`` (1,303 luma fields in 667 words of frames 9, 12, 14 and 16),
  ``pixel_reset.out`` (432 in 234 words of frames 9, 10 and 11),
  ``apb_reset.out`` (368 in 192 words of frames 7 and 8) and ``enables.out``
  (1,360 in 696 words of frames 12, 16 and 18): every Y0 or Y1 field at 0x3fa
  becomes 0x3ff in the frames under the map. No other field changes, and only
  ``settings.out`` gains lines, those of the appended frame below.
- ``settings.in``: the idle record after the case's last hsync pulse
  (``I 0 0 0 0 196``) is cut where the case's last line period ends, and the
  appended lines follow with the writes of ``CTRL`` f, ``MIN_SPACING`` 4,
  ``FLATNESS`` 2 and ``UPDATE`` and the read of ``CTRL``. The case's own last
  report reads keep their cycle. Two report reads follow (``CORRECTED`` 0
  with ``FRAME`` 13, then 390 with ``FRAME`` 14, in hexadecimal), and then the
  closing idle record and ``END``.
- ``settings.out``: the appended output frame (frame 19, eight lines of 128
  words, 912 corrected pixels) follows the case's last output line.
- The other eight cases differ only in line 1.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/bde.toml -j 4 -D rev=1.5 -D
design=design-1.5.json --out build/signoff/h_bench15 --only
lock,design,bench,coverage,mutants`` on the RTL of ``design-1.5.json``. They
equal release 1.3's:

==================== ============================================================
Check                Result
==================== ============================================================
lock, design         pass
bench                12 of 12 runs pass, ``latency_over_two_lines`` 27,
                     ``pixels_per_cycle`` 2.000
coverage             100% of lines (559 of 559), 98.8% of branches (168 of 170);
                     not reached: the test-mode arm of ``bde_reset_sync`` and the
                     saturated count of ``bde_frame_ctrl``
mutants              29 of 30 caught over all modules, 19 of 20 in control logic
                     (one more proved equivalent and replaced)
==================== ============================================================

The draw and every verdict are those of release 1.3's run, with the same two
survivors, the clock-gate enable held at 1 and ``record_below.start != 0``
held at 1. The draw holds no mutant of the marker select or the version, so we
ran the twelve cases on copies of the 1.5 RTL with one change each, built by
``tests/run_bench.sh --rtl`` and run on the cases of release 1.5 with
``+case_dir``. Every copy failed, and the unchanged copy passed all twelve:

================================================ ======================
Change                                           Runs that fail
================================================ ======================
luma marker 1018 (the 1.3 output)                settings, pixel_reset,
                                                 apb_reset, enables
luma marker bit 0 or 1 stuck at 0 (1022, 1021)   the same four
luma marker bit 2 or 9 stuck at 0 (1019, 511)    the same four
luma marker 1020, the code of white              the same four
luma marker 514, or chroma marker 1023           the same four
markers swapped between luma and chroma          the same four
luma left at its clamped average under the map   the same four
version 3 or 5                                   apb_reset, enables
================================================ ======================

A marker bit stuck at 1 leaves 1023 as it is, so it is no fault. The cases of
release 1.3 on the 1.5 RTL, and those of 1.5 on the 1.3 RTL, fail in the same
four runs and pass in the other eight, as the list of differences predicts.

The four-state simulation of the 1.5 RTL passed (``tests/four_state.sh
--design design-1.5.json``). Not run for release 1.5: the gate simulation, the
random-start runs and the other window widths. The bench stops at its first
mismatch, and every marker change above first shows in the earlier map frames
of ``settings``, so no run shows that the appended frame alone would catch
it. What that frame adds is checked in the model and the generator.

Checks of the 1.5 metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's layout is a metal-only change on base 1.3, so the own checks
gained these parts, each seen failing once on a bad input (the bad copies of
databases and DEF files were made under ``build/`` and are not kept):

=============================== ==================================================
Check                           Seen failing
=============================== ==================================================
Used and free spares            ``scripts/spare_cells.py`` tells a used spare
(``tests/scan_chains.py``,      from a free one by its connections, and the four
``scripts/check_floorplan.py``, checks count both by kind. Each failed on a spare
``scripts/eco_touched.py``,     driving logic with its inputs tied, a half-used
``scripts/eco_unchanged.py``)   spare, a used spare flop on a clock, a spare on
                                the clock network, a spare driving a scan pin, a
                                tie reaching logic and an open spare input; the
                                scan shift stopped at the chain list on the used
                                flop.
``eco_touched.py --metal-only`` Fails on any added, removed, resized or moved
and ``--reconnected-limit``     instance: one moved flop failed it. 200 pairs of
                                swapped D pins failed the 1% limit (1.357%).
``eco_unchanged.py``            Compares each clock pin's root and inversions. A
clock roots                     pclk flop moved to a clk_pix leaf failed it.
``scripts/spare_map.py``        The mapped database is simulated against the
``--direct``                    1.5 netlist. With ``--fault polarity`` (one OR's
                                register input taken ahead of its inverter) 1
                                endpoint differed and it stopped; with ``--prefix
                                eco12_`` it stopped before any edit, since base
                                1.3 holds that prefix.
``scripts/wire_trim.py``        Stops on a gained pin, a pin no longer reached,
                                kept wiring in pieces, an unread opcode, kept
                                shapes outside the old ones and the wrong list of
                                lost pins (17 bad inputs).
``scripts/def_splice.py``       Besides its earlier checks it compares trimmed
``--trimmed``, ``--extended``   nets with their base wiring and extended nets
                                with their pins and kept wiring; 20 bad inputs
                                failed it (pins gained or listed twice, segments
                                outside their base ones, a via moved 5 nm, and
                                others).
``scripts/wire_copy.py``        Copying half of the changed nets failed it (17
                                nets differ in wires), and so did a routed
                                database without the change (other connections).
``scripts/headroom_table.py``   On the flat database of the first route, whose
``--gate``                      parasitics did not annotate, 12 hold
                                endpoint-corner pairs failed and the table
                                failed.
``scripts/metal_slack.py``      Fails on a missing session; seen with the
                                mapped database's estimate left out.
``scripts/mask_diff.py``        The first two routes of the stage changed li1 by
                                8 and 3 slivers and failed: ``masks: FAIL
                                (changed: li1 67/20)``.
=============================== ==================================================

The mask comparison, the scan shift with capture, skew at each grade, the
floorplan, touched and unchanged parts against base 1.3, the capacity of base
1.3 and of base 1.5, and the three sign-offs run in ``make signoff REV=1.5``
(runs/release_1.5.rst). The equiv and rtl checks of the sign-off prove the
mapped gates against the 1.5 RTL; the spare mapping's own simulation only
checks the mapping before routing.

Release 1.6
-----------

Release 1.6 repairs two places where the RTL of release 1.5 did not meet the
specification, and reads version 5 in ``PARAM`` (0x528 at W = 40). After an
APB reset the register file now sends the reset values, so a staging write in
the first accesses after the release waits for the next ``UPDATE``. The line
timing now records data enable offsets up to 16,383 clocks, the largest that
the input timing rules allow.

The model and the case generator take ``--revision 1.6``. In the model the
send after an APB reset carries the reset values unless an ``UPDATE`` comes
first, also when the reset cut an open transfer, whose send then waits for
it to close (for release 1.5 that waiting send still takes the staging
registers, and the idle case already gave the reset values). A data enable
offset over 16,383 stops the model and the generator. The self-test covers
both: offsets of 5 to 16,383 are recorded exactly and 16,384 is refused, and
the reset send is checked with and without a cut transfer and an ``UPDATE`` in
both timing corners. The earlier cases regenerate byte for byte.

``tests/gen_cases.py --revision 1.6`` writes ``tests/cases-1.6`` from the
stimuli of release 1.5 and appends frames to two cases, since the bench takes
twelve runs at most:

- ``apb_reset`` (27,712 clocks) gets nine frames of ramps that the reset
  values reconstruct (952 corrected pixels a frame). A set of ``CTRL`` f,
  ``MIN_SPACING`` 3 and ``FLATNESS`` 3 is committed, ``presetn`` is held low for
  8 cycles, ``CTRL`` is written to 1 in the first access after it and read
  back, and no ``UPDATE`` follows, so the next frame must take the reset values.
  Then an ``UPDATE`` sends ``CTRL`` 1 (0 corrected), a reset cuts an open
  transfer and ``CTRL`` 3 is staged after it (the reset values again), an
  ``UPDATE`` right after a reset sends the staging registers, and the map is
  staged across a reset with no ``UPDATE`` (no marker) and then committed.
- ``offset_rule`` (208,500 clocks) gets five frames of three lines of 500
  words, with offsets of 4,096 at a line period of 5,000 clocks, 16,383 at
  17,000, and 4,095, and two frames whose offsets differ by more than 4,095
  (4,100, 4,300, 4,100 and 4,101, 4,301, 4,101), whose ``OFFSET`` status bit
  must read 1.

The generator checks that each listed frame takes its expected set and counts
or does not count corrections, and that four pairs of frames give equal
counts. Each of these checks, the offset limit and the model's reset rule was
seen to fail once on a bad input.

Results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/bde.toml -j 4 -D rev=1.6 -D
design=design-1.6.json --only lock,design,bench,coverage,mutants`` on the RTL
of ``design-1.6.json``:

==================== ============================================================
Check                Result
==================== ============================================================
lock, design         pass (12 bench runs)
bench                12 of 12 runs pass (3.3 s of simulation together),
                     ``latency_over_two_lines`` 27, ``pixels_per_cycle`` 2.000
coverage             100% of lines (570 of 570), 98.85% of branches (172 of
                     174); not reached: the test-mode arm of ``bde_reset_sync``
                     and the saturated count of ``bde_frame_ctrl``
mutants              29 of 30 caught over all modules, 18 of 20 in control logic
==================== ============================================================

The new register's lost reset (mutant 2) is caught by ``apb_reset``. Three
mutants survive. Two are release 1.3's, the clock-gate enable held at 1 and
``record_below.start != 0`` held at 1. The third is new in this draw:
``line_edge & record_below.valid`` held at 1 in the frame latch, which then
copies the received set into the pending set in every clock of the line after
a frame-start line instead of once at the output frame start. The pending set
is read only when the frame's first active line is applied, which comes after
the last of those copies, and the last copy is the one that the unchanged
latch makes (a frame start implies a valid record), so we see no input that
shows it at the ports. The proof that would replace it did not decide, and it
stays a survivor.

On the 1.5 RTL the cases of release 1.6 fail in three runs. ``enables`` fails
only on the version read (0x428 for 0x528), ``apb_reset`` on the version read
and then in the frame that must take the reset values after ``CTRL`` 1 was
written in the first access (``Y1 exp 07a got 07c``: the input passed through,
as under ``CTRL`` 1), and ``offset_rule`` in the frame at offset 4,096
(``vout_de`` one clock early, then wrong words). The bench stops after ten
mismatches, so these runs show only the first failing part of each case. Run
as separate cases with no limit on errors before they were folded in, the
same stimuli gave 1,312 mismatched words in the reset frames (the first
access, the cut transfer and the staged map), every long-offset frame early by
d - 4,095 clocks, and ``OFFSET`` not set in the frame of odd offsets. The
frame of offsets 4,100 and 4,300 sets ``OFFSET`` on the 1.5 RTL too, through
the line store writes that its early replay drops, which is why the case has
the second frame.

The four-state simulation of the 1.6 RTL passed (``tests/four_state.sh
--design design-1.6.json``). The long-offset frames have three lines, so they
correct nothing; they check the output timing, the words and the status bits,
not the reconstruction at long offsets. The model marks the output of a frame
with a broken offset undefined from two lines before the offending line to
four after it, inside the specification's bound (to the frame's end), and no
case breaks an offset early in a long frame. Not run for release 1.6: the
random-start runs and the other window widths.
