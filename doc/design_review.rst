Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument. Rows R-1 and R-2 come from a
second review of the plan, rows P-1 to P-5 from the review of the plan of
release 1.1 (power and area recovery), rows M-1 to M-5 from the review of
the plan of release 1.2 (the correction map as a functional ECO), rows N-1
to N-5 from the review of the plan of release 1.3 (the chroma marker as a
metal-only change on the spare cells), rows F-1 to F-5 from the review of
the plan that replaced it (the chroma marker as a functional ECO on base 1.2,
with spare groups placed for capacity), rows G-1 to G-5 from the review of
the plan of release 1.4 (a 100 MHz speed grade by a timing ECO round on base
1.3), and rows H-1 to H-5 from the review of the plan of release 1.5 (the
exact luma marker as a metal-only change on release 1.3's spares), with H-6 to
H-9 found while it was built. Rows I-1 and I-2 are faults of release 1.5's RTL
found at its ports, repaired in release 1.6. The metal-only attempt stopped at the
mapping onto the spares, so N-2 to N-5 are covered by runs on test inputs only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After the last active line of a 1920x1200 frame the input is blank, yet
       output lines 1198 and 1199 must still leave with data enable and vsync
       two lines late. Reads tied to the incoming word give those lines nothing.
     - serious
     - The line timing unit records every line and replays line n-2 two line
       periods later. The replay drives the centre-line reads, output data
       enable and vsync, and the clock-gate enable.
     - ``frame_edges``, ``min_blanking``: every frame's last two lines and
       syncs against the model, at the minimum vertical blanking, with the
       latency figure on every run.
   * - DR-2
     - A 1920-pixel line followed two lines later by a 1280-pixel line leaves
       640 pixels unread. The reverse order sends 320 words of stale data. A
       2050-pixel line wraps onto word 0 of its own buffer.
     - serious
     - Each buffer keeps its own word count, reads run over the centre line's
       count, words beyond a line's count are missing, the write address stops
       at word 959 and longer lines are cut to 960 words with a status bit.
     - ``line_lengths``: lengths changing between and within frames, one
       2050-pixel line, and the ``OVERLONG`` status read.
   * - DR-3
     - A snapshot taken once and sent with a toggle loses a write made during
       an open transfer, and a reset of one domain alone puts the toggles out
       of step. A held copy with a reset can change while the other clock
       samples it.
     - serious
     - Double-buffered settings with an update bit, a four-phase handshake,
       a held copy without reset that never changes while a transfer is open,
       and a resend after either domain leaves reset.
     - ``pixel_reset``, ``apb_reset``, ``both_resets``, ``reset_phases``:
       each reset alone in mid-frame and at a sweep of cycles of a transfer,
       both together, from random start states in gate simulation, then
       readback and output against the model, with an access in the first
       cycle after each reset.
   * - DR-4
     - Utilization counted over the area that the macros leave gives a core of
       about 2.46 to 1, and 83% utilization by the flow's own measure.
     - serious
     - Utilization counts cells, taps and macros over the core: 46% and 2.2 to
       1 give about 3.62 mm by 1.64 mm.
     - The floorplan script prints utilization and aspect; the CI floorplan
       check holds them.
   * - DR-5
     - Eight levels of 1.2 ns in a stage miss 12.5 ns at the slow corner by up
       to 0.9 ns, since a full adder or a mux4 takes 1.25 to 1.4 ns and a scan
       flip-flop costs 0.79 ns plus 0.48 ns.
     - serious
     - Budget 1.4 ns a level and seven levels a stage.
     - Placed timing at the slow corner at 12.5 ns with scan, clock gates, OCV
       and uncertainty, within about 5% of the period (run records).
   * - DR-6
     - A base repaired to zero slack at 12.987 ns leaves every endpoint
       between 0 and 0.487 ns to the ECO. The twelve sliding sums alone give
       about 190 such endpoints, 600 to 950 touched cells, against a cap near
       1,500.
     - serious
     - The base flow repairs with about 0.5 ns of setup margin while signing
       off at 12.987 ns. Before netlist freeze the endpoints failing 12.5 ns on
       the routed base are counted and their repair estimated under 2% of the
       instances.
     - ``make eco-headroom`` on the routed base (run base record): no
       endpoint fails 12.5 ns at ss with propagated clocks and OCV (worst
       +3.163 ns), so the estimate is 0 cells; the script fails above 2%
       (seen failing at a 6.5 ns period on run base_a: 2,691 cells, 8.51%).
       ECO round 1 (run eco_round1) timed the routed base at 12.5 ns in both
       modes at every corner and found nothing to repair (worst setup
       +3.174 ns at ss), so it touched no cell.
   * - DR-7
     - A pixel near the line start with steps 4 and 13 pixels away takes the
       16-pixel box, which reaches 3 columns beyond the line. Output lines 0,
       1, 1198 and 1199 always sum lines from outside the frame.
     - minor
     - Each box sum carries a count of blocked samples, and a candidate whose
       box holds one passes through. Missing lines and columns are blocked.
     - ``frame_edges``: gradients touching every frame edge, against the
       model.
   * - DR-8
     - W = 36 gives a narrow box of 4.5 chroma samples, and W = 34 gives 8.5
       clocks of look-ahead.
     - minor
     - W takes only 24, 32, 40 or 48, from one package parameter that the
       model and the bench also read.
     - Model and a short bench at W = 24 and 48 besides the chosen value
       (outside sign-off).
   * - DR-9
     - A count latched at the input's last line holds two lines of the
       previous frame. Two settings written 100 ns apart can straddle a
       snapshot and run one frame mixed.
     - minor
     - Settings apply as one set at the next output frame start after the
       update, and the count is latched at the output frame start that ends
       the frame.
     - ``settings``: settings changed in mid-frame, and the count read for
       every output frame against the model.
   * - DR-10
     - The macro's read data go invalid soon after the next rising edge and the
       Liberty has no arc for it, so a capture flip-flop clocked late against
       ``clk0`` passes timing and captures precharge data.
     - minor
     - Each macro's ``clk0`` and its capture flip-flops hang on one clock tree
       leaf driver, through equal chunk buffers of at most 12 pins (one buffer
       on all 33 pins broke the clock slew limit, run base_a), and a project
       script measures their skew on the routed tree.
     - ``make skew`` (``scripts/clock_skew.py``) on the routed base: fails
       where a capture flip-flop is clocked over 0.05 ns after its ``clk0`` or
       sits under another leaf driver; figures in the run records.
   * - DR-11
     - A reset in mid-line clears the sums but not the window, so samples that
       were never added are later subtracted, an offset that lasts until power
       down. Scan shift leaves the same state.
     - minor
     - The window, its marks, the step flags and the sums are cleared together
       at every line start.
     - ``pixel_reset``: reset in mid-line, then the next frame against the
       model; gate simulation from random starts.
   * - DR-12
     - A 1366-pixel line with no blank clock puts its lagged write on the macro
       that the next line's word 0 reads. A single blank line lets line 0 of
       the next frame enter the sums of the last line.
     - minor
     - The input must keep 16 clocks of horizontal and 2 lines of vertical
       blanking, and each line record carries its frame parity.
     - ``min_blanking``, ``frame_edges``: runs at both minimums.
   * - DR-13
     - Port 1's ``csb1``, ``clk1`` and ``addr1`` must be tied, but with the
       planned orientations they face the die edges and the back-to-back pair,
       where the plan left no room.
     - minor
     - Rows for tie cells between each macro row and its die edge, and a
       narrow gap between the back-to-back columns.
     - Routed layout: no unconnected macro input (sign-off structure and LVS,
       both passed on the routed trial p125d_route and on run base).
   * - R-1
     - Line 10's data enable starts 100 clocks after hsync and line 12's 101
       clocks after. Reads follow line 10's record and writes the incoming
       data, so word x-2 is written while word x is read, on the same macro.
       A pixel reset released in mid-line records a partial first line with a
       wrong offset and gives the same collision two lines later.
     - serious
     - The input rules require one data enable offset on every active line of
       a frame. A broken offset sets the frame's ``OFFSET`` status bit, the
       read wins any collision, and the next frame is correct. After a pixel
       reset the input is ignored until the next hsync leading edge, and no
       line before the first frame start is output.
     - ``offset_rule``: the broken offset and a pixel reset released in
       mid-line, with the status read and the following frame against the
       model.
   * - R-2
     - With spacing 8 and flatness 2 in use, software writes spacing 16 and the
       pixel domain is reset before flatness and the update follow. A resend
       that reloads the staging registers applies spacing 16 with flatness 2,
       a set that was never committed.
     - serious
     - After a pixel reset the register file sends the held copy unchanged.
       Only an update request or an APB reset reloads it.
     - ``pixel_reset``: the staging registers partly rewritten at the pixel
       reset, then the next frame against the model with the committed set.
   * - P-1
     - The aims of release 1.1 (standard-cell power, clock power, cell area,
       repair buffers against release 1.0) are the job's, not the
       specification's limits. Put as bounds in the sign-off configuration they
       would turn a job's aim into a sign-off limit, and left out nothing would
       compare them.
     - moderate
     - The sign-off records ``standard_cell_power_mw`` (``power_mw -
       macro_power_mw``) as a goal with no bound beside its own power figures;
       ``scripts/release_aims.py`` compares the figures of both revisions with
       ``flow/aims-1.1.toml`` in ``make signoff`` and fails on a miss.
     - ``scripts/release_aims.py`` in ``make signoff REV=1.1``; seen failing on
       release 1.0's figures (runs/release_1.1.rst).
   * - P-2
     - The buffer aim has no sign-off figure: the sign-off counts cells, not
       repair buffers.
     - moderate
     - ``scripts/repair_buffers.py`` counts them in the final database as the
       flow's cell report does (source type TIMING, non-inverting buffers off
       clock nets), plus the scan enable group buffers that replace repair
       buffers.
     - 6,039 on release 1.0's database, equal to the flow report; run on both
       revisions in ``make signoff``; seen failing with ``--max 4000`` on
       release 1.0.
   * - P-3
     - Dropping the design-wide 0.5 ns transition limit to save buffers would
       leave the SRAM's ``addr0`` and ``wmask0`` pins with no reachable bound,
       since OpenSTA takes no pin in ``set_max_transition``.
     - serious
     - The limit stays in the constraints of the flow and the sign-off; the
       savings come from the drivers, the placement mode, the enable groups,
       the long-wire pass and the clock tree.
     - Sign-off electrical on both revisions of release 1.1 (worst slew at the
       slow corner in the release record).
   * - P-4
     - The flow's power recovery passes no setup margin, so a recovered base
       could close 12.987 ns at zero slack and leave the 80 MHz revision many
       repairs.
     - serious
     - No power recovery step: on a tree database it broke the slew limit on
       10,142 pins and its repair ended above the start. ``make eco-headroom``
       runs on every routed candidate and in ``make signoff REV=1.1``, and fails
       above 2% of the standard cells.
     - ``scripts/trial_recover_power.tcl`` (runs/release_1.1.rst);
       ``make eco-headroom`` on run c4 (0 failing endpoints at 12.5 ns) and on
       the release.
   * - P-5
     - Both releases sign off under the same configuration names, so the
       ``record`` check of one would read the other's figures from
       ``runs/signoff.csv``.
     - moderate
     - The configurations are variants named by release, ``bde-$rev`` and
       ``bde_eco-$rev``, with their own rows (``bde-1.0``, ``bde-1.1`` and the
       ECO pair).
     - Sign-off ``record`` of the 1.0 rebuild and of the 1.1 release, each
       against its own rows.
   * - M-1
     - The locked cases read ``CTRL`` back as 0 after the write of
       ``fffffff8`` in ``enables`` and ``PARAM`` as version 1, so the 1.2 RTL
       fails them, and the locked cases cannot change.
     - serious
     - ``tests/cases`` stays as locked and serves releases 1.0 and 1.1. The
       1.2 model writes its own set into ``tests/cases-1.2`` from the same
       stimuli, and the 1.2 design file hands the bench that folder with
       ``+case_dir``. Every difference between the two sets is listed in the
       verification notes.
     - Sign-off ``lock`` and ``bench`` of ``bde-1.2`` (12 runs on
       ``tests/cases-1.2``); the 1.2 cases fail on the 1.1 RTL in exactly
       ``enables``, ``settings``, ``pixel_reset`` and ``apb_reset``.
   * - M-2
     - The bench holds twelve runs and all are taken, and an extra bench does
       not count at a release, so a new MAP case has no place.
     - moderate
     - The MAP frames are appended to ``enables``, ``settings``,
       ``pixel_reset`` and ``apb_reset`` (not the workload), each with the
       same frames without MAP for the count.
     - Sign-off ``bench``, ``coverage`` and ``mutants`` of ``bde-1.2``; the
       survivor in the received map bit is caught by the ``enables`` sweep.
   * - M-3
     - Spare scan flops are in no chain, so the project's scan and floorplan
       checks would fail on them, or pass a real flop left out of a chain if
       they were skipped by cell type.
     - serious
     - Spares carry the prefix ``spare_``. The scan, floorplan, touched and
       unchanged-parts scripts leave out only cells with the prefix, report
       their count, and fail where a prefixed cell shares a net with any
       other cell.
     - ``tests/scan_shift.sh`` and ``scripts/check_floorplan.py`` on base
       1.2; both seen failing on a copy with one spare flop renamed.
   * - M-4
     - The aims script holds every figure below the previous release's, so it
       cannot judge a release that adds cells, and it has no hold figure.
     - moderate
     - Each aim in ``flow/aims-1.2.toml`` carries its direction and the 1.1
       figure it is reported against; the worst hold slack is an aim.
     - ``scripts/release_aims.py flow/aims-1.2.toml`` in ``make signoff``;
       seen failing on a copy of 1.1's reports with the hold set to
       0.031 ns.
   * - M-5
     - The marker 1018 equals a clamped output of full-scale white
       (4 x 254 + 2), so on a white frame the map cannot be told from the
       picture by its code alone.
     - moderate
     - The specification says so, and the corrected-pixel count of a frame
       stays the figure that tells the two apart.
     - ``settings``: a frame of 255 everywhere under MAP, and bands of 254
       and 255 with and without MAP (473 samples leave at 1018 without MAP),
       each count compared with the frame without MAP.
   * - N-1
     - A spare group lies up to 150 um from a logic cell, and its cells are
       single-strength, so the spares nearest a sample may be too few or too
       far for the wires that the change adds, and a NAND2 or AOI21 at the end
       of a long net breaks the transition limit.
     - serious
     - Each bit ends in a mux2_1 or in an inverter after a NAND2 or AOI21.
       ``scripts/spare_map.py`` counts the free spares of each kind within
       reach of each sample, estimates every new or extended net at the slow
       corner before routing, and stops when either falls short.
     - ``make metal REV=1.3``: the mapping stops, since the Cr sample has one
       group within 150 um and no choice within 250 um keeps the estimates
       within the limit (runs/release_1.3.rst). The mapping's own check is
       seen failing on a mapping with one select of the wrong polarity.
   * - N-2
     - The incremental router re-lays neighbours and clock trunks, cannot
       lower the top layer of a routed database, and cannot connect a
       ``dont_touch`` spare, so the upper masks would change.
     - serious
     - ``dont_touch`` is cleared on the spares and tie nets used and set again
       after. ``eco/metal_route.tcl`` routes the changed nets in a scratch
       session from the DEF with every other net held as special wiring and
       met3 as the top layer, and ``scripts/def_splice.py`` splices their
       wiring into the patched DEF, failing on any other difference from the
       base and on wiring above met3.
     - A test edit of one spare inverter and buffer on base 1.2: every other
       net and via3 to met5 unchanged, GDS streamed without warnings; the
       splice seen failing on a met4 segment, a via3 and an edited other
       net. Rerouting a whole tie net moves the access vias of pins that keep
       it, which changed li1 at one pin (open). The trial mapping of 1.3,
       with the slew limit lifted, routed its 46 nets on met1 to met3 with one
       spacing violation left, so the stage stopped before the splice. Not
       run on a release.
   * - N-3
     - An aim of at most 1.2's wire length plus a few hundred um cannot hold
       a change whose new nets reach groups over 100 um away.
     - moderate
     - The wire-length aim of 1.3 is 1,353,600 um, 0.5% over 1.2's.
     - ``flow/aims-1.3.toml``: not judged for the metal-only attempt, which
       gave no layout. The functional 1.3 came to 1,347,416 um and passed
       (runs/release_1.3.rst).
   * - N-4
     - The aims script judges only figures of the sign-off report, and the
       masks that a metal-only change keeps are none of them.
     - moderate
     - ``scripts/mask_diff.py`` compares two GDS files layer by layer and
       fails on any change below mcon or above met3, and on any moved,
       added or removed cell.
     - Test inputs made from base 1.2's GDS: itself (pass), one cell moved,
       an added met4 and an added li1 shape (each fails), an added met2 shape
       (pass); base 1.2 against ECO 1.2 (pass). Not run on a release.
   * - N-5
     - The ECO revision's frozen check starts from its own base, so on its
       own it cannot show that ECO 1.3 is metal-only against ECO 1.2.
     - moderate
     - ``bde_eco-1.3`` is to be frozen against base 1.3's DEF with
       ``base_layers`` and the four upper layers; base 1.2 equals ECO 1.2 byte
       for byte, so with ``bde-1.3``'s check the chain holds.
     - Not run for a metal-only release, since the attempt gave no layout.
       Base 1.2 and ECO 1.2 carry the same database (sha1 600744f3...) in the
       1.2 build. The functional 1.3 freezes ``bde_eco-1.3`` against base
       1.3's DEF as ``bde_eco-1.2`` against base 1.2's, which passed.
   * - F-1
     - The patch's sweep of dead cells looks at the whole block, so it would
       remove all 549 spares of release 1.2 (their outputs are open), and a
       gate added behind each chroma bit would keep 1.2's OR gates in front.
     - serious
     - ``scripts/eco_patch.py --replace-gates`` replaces each OR by an
       ``and2b_1`` on the OR's own inputs, and ``--local-sweep`` removes only
       cells that the reconnected endpoints leave without loads, never a
       ``spare_`` cell.
     - The 1.3 patch report: 12 ORs replaced, 16 cells removed (the ORs and
       the four cells of 1.2's ``PARAM`` bit 8), 0 spares. The capacity check
       on base 1.3 finds all 61 groups of 1.2 free. Sign-off ``frozen`` of
       ``bde-1.3`` passes with only those 16 cells and the new spare flops
       listed.
   * - F-2
     - ``place_spare_groups`` stops on a block that already holds spares
       (FLW-964), and editing the scripts that base 1.2 is built from would
       build a different base 1.2 under release 1.3.
     - serious
     - New groups come from a new planner (``scripts/capacity_plan.py``,
       ``eco/capacity_groups.tcl``). Every edit to 1.2's inputs is an option
       whose default is 1.2's behaviour, and ``make finish REV=1.3`` stops
       unless base 1.2's database has the release hash.
     - The 1.2 stage run again with the edited scripts gave ``6_final.odb``
       sha1 600744f3... again. ``make check-start`` fails on a copy of base
       1.2 with one extra cell.
   * - F-3
     - Frozen settings with a kind that the check does not have, and removed
       cells under ``placement``, would fail the sign-off of base 1.3 or hide
       a removal.
     - moderate
     - ``signoff/base-1.3.toml`` keeps ports, pins, pin order, outline, clock
       tree and placement, and lists the 16 removed cells from the patch
       report and the 18 new spare flops under ``except`` with the reason.
     - ``signoff run ... --only frozen`` with ``u_regfile/eco12_70`` left
       out of the list: ``fail placement: 1 changes: u_regfile.eco12_70
       (removed)``.
   * - F-4
     - The make paths of the functional ECO were wired for release 1.2 on
       1.1: the start, the floorplan check and the touched and unchanged
       checks of 1.3 would have compared against the wrong base.
     - moderate
     - The start, the floorplan (base 1.1's for 1.2 and 1.3) and the checks
       of the change are set per release in the Makefile.
     - ``make signoff REV=1.3``: floorplan against 1.1's floorplan, touched
       and unchanged parts against base 1.2.
   * - F-5
     - Counted bank by bank, the spares near the two luma banks look
       sufficient, but the banks share the same groups, so one change of all
       banks at once finds too few.
     - moderate
     - ``scripts/spare_capacity.py`` solves one assignment of all 40 bits and
       four inverted selects to distinct cells.
     - On base 1.2 the luma banks have 6 and 9 free slots within 100 um, but
       the joint assignment finds 1 and 6 of 11 (they share groups g46 to
       g48), and the check fails on every bank. On base 1.3 it passes.
   * - G-1
     - The plan took the SRAMs' Liberty to lack a minimum period and pulse
       width. It has both (1.956 ns, 0.978 ns), and sign-off judges them; the
       gap at 100 MHz is the read access of a typical-only model: 0.434 ns in
       the Liberty path against 3 ns in the kit's behavioural model.
     - moderate
     - The integration notes give, for each grade, the longest access after
       the falling edge that the capture registers meet at ss and tt, beside
       the flip-flops' slowdown from tt to ss, as estimates, and the README
       lists the 100 MHz grade's reliance on the typical model.
     - ``make headroom-table REV=1.4 HEADROOM_PERIODS="10.0 9.5 9.0 12.5
       12.987"`` (access lines of the SRAM read class) and
       ``scripts/liberty_delay.py``; the sign-off's ``macros`` and ``slack``
       checks of ``bde_fast-1.4`` at 10.0 ns.
   * - G-2
     - ``REV=1.4`` would have taken the full-flow path into a new folder
       ``base-1.4`` and skipped the capacity and mask checks.
     - serious
     - ``BASE_REV`` maps 1.4 to base 1.3 (``RUN=base-1.3``,
       ``design-1.3.json``, 1.3's start check, base 1.1's floorplan for the
       floorplan check); every per-release switch that names 1.3 names 1.4,
       and ``make signoff REV=1.4`` runs the capacity check and the masks of
       base 1.3 against the fast revision on the fast revision.
     - ``make -n signoff REV=1.4`` in runs/release_1.4.rst; the clean
       rebuild gives base 1.3's and ECO 1.3's ``6_final.odb`` with the
       release hash 17be4a5b... and checks it.
   * - G-3
     - A clean build cannot pass the sign-off's ``record`` check for a new
       variant, which has no row in ``runs/signoff.csv`` yet.
     - moderate
     - The release steps are written out: the clean build passes every check
       but ``record``, then ``--record`` and the rows committed, then
       ``--release``.
     - The release 1.4 build in runs/release_1.4.rst, whose sign-off failed
       only ``record`` before the rows were committed.
   * - G-4
     - The fast level's design file (``clk_pix`` at 10.0 ns) would exist only
       under ``build/``, so CI's design check would fail in a clean clone.
     - moderate
     - ``make fast-design`` writes it from ``design-1.3.json``, and ``make
       ci`` makes it before ``signoff run signoff/bde_fast.toml --only
       lock,design``.
     - ``.ci/run`` from a clean clone (runs/ci.rst).
   * - G-5
     - The ECO headroom check that ``make signoff`` runs (``make
       eco-headroom``) times only the functional mode at the slow corner, so
       the fast revision's figure at 9.5 ns says nothing of hold or of the
       other corners.
     - minor
     - It stays a recorded figure that gates nothing; the headroom table
       times both modes at every corner by path class, setup and hold, with
       no change to the database.
     - ``make headroom-table REV=1.4``: at 9.5 ns 20 setup endpoints fail,
       all register to register at ss, and no hold endpoint fails at any
       corner (runs/release_1.4.rst).
   * - H-1
     - The spare mapping maps only "data AND NOT select" and always builds an
       inverted select, and a group has no tie-high net, so the OR of the four
       luma bits stops the mapping.
     - major
     - ``scripts/spare_map.py --direct`` maps each gate on its own select: an
       OR on an and2 select as an ``a21oi_1`` on the select's AND inputs or a
       ``nor2_1`` on the select, each into an inverter, an AND NOT as a
       ``mux2_1`` with A1 on the tie or an inverted data into a ``nor2_1``; no
       inverted select and no tie-high.
     - ``make metal REV=1.5``: 6 bits on 11 spares in 5 groups, the mapping's
       simulation against the 1.5 netlist finds 0 differing endpoints, and
       with ``--fault polarity`` (one OR's register input taken ahead of its
       inverter) it finds 1 and stops (runs/release_1.5.rst).
   * - H-2
     - New nets would be named from ``eco13_net0``, which base 1.3 already
       holds, so the first edit fails.
     - major
     - The prefix is an option (``eco15_`` for 1.5) and is checked free among
       the database's nets and instances before any edit.
     - ``make metal REV=1.5`` creates ``eco15_net0`` to ``eco15_net10``; with
       ``--prefix eco12_`` the mapping stops before any edit ("the prefix
       ``eco12_`` is taken").
   * - H-3
     - ``PARAM`` bit 10 has no PARAM decode in its cone, so the select search
       in the endpoint's fan-in stops there.
     - major
     - ``scripts/eco_patch.py --select-anywhere`` searches every database net
       by its simulated value where the fan-in has none, preferring a net
       that is exactly the difference, then the nearest driver.
     - The change of 1.5 (runs/release_1.5.rst): bits 10 and 8 and luma bit 0
       of both samples take their select from the database (``eco12_net74``,
       ``eco12_net37``, ``eco12_net48``); without the option the derivation
       stops on luma bit 0.
   * - H-4
     - ``bde_eco`` and ``bde_fast`` keep ``logic`` in frozen tables of their
       own, which an included file cannot override, and ``logic`` fails
       against base 1.3 once spares carry function.
     - major
     - ``bde-1.5`` is frozen against base 1.3's DEF keeping ports,
       base_layers, pins, pin order, outline and clock tree with via3, met4,
       via4 and met5 as layers (``signoff/base-1.5.toml``); ``bde_eco-1.5``
       and ``bde_fast-1.5`` keep their tables against base 1.5's DEF, whose
       rounds change nothing.
     - Sign-off ``frozen`` of the three 1.5 variants; the mask comparison of
       base 1.3 against each 1.5 revision's GDS in ``make signoff REV=1.5``.
   * - H-5
     - The capacity rule, which the specification runs on every release from
       1.3 on, fails on 1.5 once its slots are used, so it would be relaxed
       without saying so.
     - minor
     - The rule gates the base that a change starts from (base 1.3); on base
       1.5 the check is recorded with the free slots left for each bank. The
       specification (Release 1.5) and the README's spare-cell row say so.
     - ``make signoff REV=1.5``: capacity of base 1.3 gating, of base 1.5
       recorded (build/capacity).
   * - H-6
     - A tie net rerouted whole moves the access vias of the pins that keep
       it, and some li1 pads reach past their pin, so li1 changes; trimming it
       at the granularity of DEF statements left stubs over the freed pins.
     - major
     - ``scripts/wire_trim.py`` cuts the tie's wire back at segment level to
       the pins it keeps. Where kept wire runs over a freed pin's access, the
       tie is routed again whole with every pin it keeps held to its base
       access via (joining the cut pieces by branches left a same-net spacing
       violation in a trial).
     - ``make metal REV=1.5``: 4 tie nets trimmed and g79's routed whole with
       its pins held; masks of base 1.3 against base 1.5 PASS with li1 and
       every layer below mcon unchanged.
   * - H-7
     - A net that gains a pin, rerouted whole, must reach every old pin again;
       in the dense sample banks the router left shorts it could not mend.
     - major
     - Such a net keeps its base wiring and gains a branch from one anchor pin
       (its driver), routed with the wiring held by a net of its own; a via
       the branch lays on the kept one is left out, and every pin that changes
       net keeps its base access via (mcon blocked around it, snapped within
       30 nm).
     - ``make metal REV=1.5``: 0 routing violations, and sign-off ``routing``
       and ``parasitics`` of ``bde-1.5``.
   * - H-8
     - A database read back from the spliced DEF is flat, and the timer then
       finds no instance of a hierarchical name in the extracted parasitics,
       so the timing of that database was 2 ns too good.
     - major
     - ``scripts/wire_copy.py`` puts the changed wires into the patched
       database, which keeps base 1.3's hierarchy, and checks every instance,
       connection and wire against the DEF's.
     - The stage's own timing of base 1.5 (``make metal-timing``): worst setup
       +0.328 ns at 10.0 ns as base 1.3, and no parasitics warning.
   * - H-9
     - The route of the changed nets may take the space freed around an
       anchor, which the splice fills again with the extended net's wiring.
     - major
     - Only 0.5 um around each anchor's via is freed, wires are cut at its
       edge, and the scratch session counts any changed net within spacing of
       freed wiring as a violation.
     - ``make metal REV=1.5``: with 2 um freed the check reports two nets
       over freed wiring; with 0.5 um none.
   * - I-1
     - ``CTRL`` f, ``MIN_SPACING`` 3 and ``FLATNESS`` 3 are committed, then
       ``presetn`` is held low for 8 cycles and ``CTRL`` written to 1 in the
       first access after it, with no ``UPDATE``. The reset's send loads the
       held copy two or more edges after the release, so the next frame runs
       with ``CTRL`` 1 instead of the reset values.
     - serious
     - A register set by the reset and cleared by the send's start or an
       ``UPDATE`` makes that send load the reset values (rtl/rev1.6).
     - ``apb_reset`` of release 1.6: the first access, a reset that cuts an
       open transfer, an ``UPDATE`` right after a reset and the map staged
       across one; it fails on the 1.5 RTL.
   * - I-2
     - Three lines with a data enable offset of 4,096 clocks in lines of 5,000.
       The 12-bit position saturates at 4,095, so the output line starts one
       clock early, and an offset difference above 4,095 sets no ``OFFSET``.
     - serious
     - The position counts 14 bits, and the input timing rules state the
       largest offset, 16,383 clocks.
     - ``offset_rule`` of release 1.6: offsets 4,096, 16,383 and 4,095 and two
       frames with differences above 4,095; it fails on the 1.5 RTL.
