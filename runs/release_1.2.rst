Release 1.2: the correction map as a functional ECO on release 1.1 (commit dd0644d)
===================================================================================

``make signoff`` (release 1.2, the default) ran from a fresh clone of commit dd0644d in an empty build folder, with
an empty HOME, on 7 threads (``NUM_CORES=7``), beside the rebuild of release 1.1 (runs/rebuild_1.1.rst) for its first
44 minutes. It built release 1.1's base to GDS, synthesized the 1.2 RTL with release 1.1's script, made base 1.2 by the
functional ECO, ran ECO round 1 at 12.5 ns on it, signed off both revisions and ran every own check. It took 69 minutes 3 seconds, the first 32 of
them for release 1.1's flow and the 1.2 synthesis. Both sign-off runs passed every check but ``record``, since ``runs/signoff.csv`` held no row of
the 1.2 variants yet, and every own check passed::

    SIGNOFF FAIL bde-1.2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL bde_eco-1.2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The aims check then failed only on those verdicts, each figure within its aim (below).

The functional ECO
------------------

The stage starts from release 1.1's routed base (``build/flow/base-1.1``, byte for byte the release database, sha1
8fd6adbb...) and ends in ``build/flow/base-1.2``. Its steps and their figures in this run:

=================================== ===============================================================================
step                                result
=================================== ===============================================================================
synthesis of the 1.2 RTL            25,538 cells with release 1.1's script (1.1: 25,649). Hierarchical synthesis
                                    changes only the six modules that the map reaches; ABC remaps each of them whole
                                    (about 200 cell types differ in each reconstruction sample).
patch (``scripts/eco_patch.py``,    Both netlists simulated on 65,536 patterns in blocks of different bias, 3,995
19 s)                               registers matched by name, 5 new. 53 endpoints changed: the 40 sample output
                                    registers of the reconstruction, ``prdata[3]``, ``prdata[8]``, ``prdata[9]``,
                                    and 10 inputs of the new registers. Each changed endpoint of the database keeps
                                    its logic and takes one gate behind it on a select that covers every changed
                                    value: an OR for the marker's one bits, an AND with an inverted input for its
                                    zero bits, the select being the AND of the sample's ``use_average`` and
                                    ``set_map``. 76 cells added, 0 removed. The patched netlist then matched the new
                                    one at every endpoint on other random values.
placement of the patch              Each new gate at the median of the database pins on its nets, each new register
                                    beside the gate that drives it; legalized with every other cell locked (0 start
                                    cells moved).
long nets of the patch              ``rsz::repair_net_cmd`` on the nets the patch drives, 300 um and 20% margins:
                                    19 buffers.
spare cells (``eco/spares.tcl``)    61 groups of 9 cells, 549 instances, 1.85% of base 1.1's 29,682 standard cells;
                                    worst distance from a logic cell to a group's centre 143.6 um; placed in free
                                    sites with all cells locked, 133 of them under existing met1.
scan                                Each new flop on the clock leaf and scan enable of its nearest neighbour of the
                                    same unit, and into that neighbour's chain just ahead of it: chain 5 554 to 557
                                    flops (``set_map``, ``pending_map``, ``received_map``), chain 7 127 to 129
                                    (``held_map``, ``ctrl_q[3]``).
routing                             241 nets routed again incrementally; one antenna round; 0 violations, 0 antenna
                                    violations; fill.
time                                patch 19 s, placement and routing 337 s.
=================================== ===============================================================================

Where the cells went (place of each cell's origin):

================================= ===== ===================== ======================================================
unit                              cells x, y (um)               cells
================================= ===== ===================== ======================================================
``u_regfile``                     23    11 to 129, 781 to 881 ``ctrl_q[3]`` (sdfrbp_1), ``held_map`` (sedfxbp_1),
                                                              read and staging logic, the ``prdata`` patches
``u_frame_ctrl``                  9     153 to 1273, 846 to   ``received_map`` beside the received set, ``pending_map``
                                        876                   and ``set_map`` beside the pending and frame sets,
                                                              their capture multiplexers
``u_recon``, each of 4 samples    11    2039 to 2345, 473 to  one select AND and ten gates behind the sample register
                                        631
================================= ===== ===================== ======================================================

The timing repair of the same stage (``eco/round.tcl`` at 12.987 ns with a hold target of 0.05 ns) timed the patched
database in both modes at every corner on its own extraction. Setup passed everywhere (worst +3.315 ns at ss); hold
was below 0.05 ns on 12 endpoints at ff, the same in both modes:

======================================================================== =========== =======================
endpoint                                                                 ff before   delay cells added
======================================================================== =========== =======================
``u_recon/g_chroma[0].u_sample/center_stage[0][9]/SCD``                  +0.0084 ns  1
``u_recon/g_chroma[0].u_sample/center_stage[0][18]/SCD``                 +0.0190 ns  1
``u_recon/g_luma[0].u_sample/sample[8]/SCD``                             +0.0310 ns  1
``u_window/g_luma_width[2].g_luma_box[1].enter_sum[11]/D``               +0.0315 ns  1
``u_recon/g_chroma[0].u_sample/center_stage[0][2]/SCD``                  +0.0376 ns  1
``enter_sum[17]``, ``[18]``, ``[16]``, ``[13]``, ``[21]``, ``[15]`` /D   +0.0420 to  1 each (three of them
of the same box                                                          +0.0489 ns  also feed a scan input)
``u_recon/g_luma[0].u_sample/sample[5]/SCD``                             +0.0469 ns  1
======================================================================== =========== =======================

The repair works to 0.07 ns in its session (the target plus 0.02 ns), so it also took endpoints between 0.05 and
0.07 ns: in all 27 ``dlygate4sd3_1`` cells, 8 on the address pins of ``u_line_store/g_buffer[1].g_parity[0]``'s
macro, 8 on scan inputs in the reconstruction and 11 in ``u_window`` (``enter_sum`` and ``blocked_tap``). After it,
hold is +0.068 ns at ff in both modes and setup unchanged; 54 nets were routed again. The first try of this repair
stopped with RSZ-3009: the round held every cell on a clock net, registers included, so no buffer could go at a
register's input. The round now holds the clock buffers and gates and leaves the registers free.

The change with its repair touches 122 of base 1.1's 29,682 standard cells (0.411%, at most 1%): 76 patch cells, 19
buffers and 27 delay cells added, none removed, resized or moved. The 549 spare cells are counted apart (1.850%).
``scripts/eco_unchanged.py --new-flops`` against base 1.1: scan links 0 of 4,003 differ with the five new flops taken
out of their chains, macros, pins and power grid unchanged.

ECO revision
------------

ECO round 1 on base 1.2 at 12.5 ns, with the same hold target, found nothing failing in either mode at any corner
and changed nothing, so its database is base 1.2's::

    mode   corner        WNS before TNS before hold before  WNS after  TNS after hold after
    func   ss_100C_1v60       2.828      0.000      0.333      2.828      0.000      0.333
    func   ff_n40C_1v95       5.060      0.000      0.068      5.060      0.000      0.068
    func   tt_025C_1v80       4.497      0.000      0.142      4.497      0.000      0.142
    shift  ss_100C_1v60      18.620      0.000      0.333     18.620      0.000      0.333
    shift  ff_n40C_1v95      18.977      0.000      0.068     18.977      0.000      0.068
    shift  tt_025C_1v80      18.890      0.000      0.142     18.890      0.000      0.142
    failing endpoints before: 0 setup, 0 hold; after: 0 setup, 0 hold

Touched 0 of 30,353 (0.000%); scan links, macros, pins and grid equal to base 1.2's.

Figures
-------

From the sign-off runs (``power`` on the workload at each revision's period, 5 mW assumed for each SRAM, so power is
an estimate) and ``scripts/repair_buffers.py``, against release 1.1 (commit 92b7936, runs/release_1.1_signoff.rst):

=================================== ============ ============ ============ ============ =====================
figure                              1.1 base     1.2 base     1.1 ECO      1.2 ECO      1.2 aim (base / ECO)
=================================== ============ ============ ============ ============ =====================
hold, worst at ff (ns)              +0.006       +0.068       +0.006       +0.068       at least +0.050
standard-cell power (mW)            25.11        25.14        26.07        26.10        at most 25.5 / 26.5
clock power (mW)                    8.43         8.44         8.75         8.76         at most 8.6 / 9.0
standard-cell area (um2)            274,242      279,342      274,242      279,342      at most 282,000
timing repair buffers               3,471        3,517        3,471        3,517        at most 3,600
setup, worst at ss (ns)             +3.317       +3.316       +2.830       +2.829
wire length (um)                    1,340,030    1,346,863
cells at synthesis                  25,649       25,538
touched by the change                            122 (0.411%)              0 (0.000%)
spare cells                                      549 (1.850%)
total power (mW, estimate)          82.30        82.33        83.92        83.96
port register skew at ss (ns)       0.458        0.439
clock pin slew at tt (ps)           130          129
worst slew at ss (ns)               0.370        0.370
=================================== ============ ============ ============ ============ =====================

The 46 more repair buffers of 1.2 are the patch's 19 buffers and the 27 delay cells. ``scripts/release_aims.py flow/aims-1.2.toml``::

    aims 1.2 base: pass hold_slack_ns 0.067808 (aim at least 0.05; release 1.1 0.006143, +0.061665)
    aims 1.2 base: pass standard_cell_power_mw 25.1396 (aim at most 25.5; release 1.1 25.1074, +0.0322446)
    aims 1.2 base: pass clock_power_mw 8.43504 (aim at most 8.6; release 1.1 8.42544, +0.00960003)
    aims 1.2 base: pass cell_area_um2 279342 (aim at most 282000; release 1.1 274242, +5099.89)
    aims 1.2 base: pass repair_buffers 3517 (aim at most 3600; release 1.1 3471, +46)
    aims 1.2 eco: pass hold_slack_ns 0.067808 (aim at least 0.05; release 1.1 0.006143, +0.061665)
    aims 1.2 eco: pass standard_cell_power_mw 26.102 (aim at most 26.5; release 1.1 26.0687, +0.0332766)
    aims 1.2 eco: pass clock_power_mw 8.75709 (aim at most 9; release 1.1 8.74715, +0.00993567)
    aims 1.2 eco: pass cell_area_um2 279342 (aim at most 282000; release 1.1 274242, +5099.89)
    aims 1.2 eco: pass repair_buffers 3517 (aim at most 3600; release 1.1 3471, +46)

The sign-off's ``frozen`` check of ``bde-1.2`` against base 1.1's DEF passed ports, pins, pin order, outline, clock
tree (the five new flops and the 61 spare flops listed) and placement: 671 cells added (the 122 of the change and the
549 spares), 0 removed, resized or moved, 424 nets routed again.

Own checks
----------

Both revisions: scan shift through all eight chains (552 to 557 on ``clk_pix``, 129 on ``pclk``; the scripts left out
549 spare cells, 61 of them flops) and the capture under the tester protocol, clock skew (``clock_skew: PASS``),
floorplan against release 1.1's floorplan (``check_floorplan: PASS``), four-state on the 1.2 RTL once. Base 1.2
against base 1.1: touched 122 of 29,682 (0.411%, limit 1% with removed cells), unchanged parts with the five new flops
taken out of the chains. ECO revision against base 1.2: touched 0 (limit 4%), unchanged parts. ECO headroom of base
1.2 at 12.5 ns: 0 failing endpoints, worst +2.828 ns.

Release
-------

The same tree then recorded the 1.2 figures, one full sign-off run for each variant with ``--record`` (side by side,
``-j 6`` each, about 20 minutes), which wrote 16 figures each to ``runs/signoff.csv``::

    signoff run signoff/bde.toml -D rev=1.2 -D run=base-1.2 -D design=design-1.2.json --record --out build/signoff/record_bde
    SIGNOFF PASS bde-1.2: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/bde_eco.toml -D rev=1.2 -D run=base-1.2 -D eco=eco_base-1.2 --record --out build/signoff/record_bde_eco
    SIGNOFF PASS bde_eco-1.2: 30 passed; not applicable: rebuilt, levels, faults, record

With the 1.2 rows committed (commit cde280b, which changes only records and the layout picture) and pulled into the
same tree, the release bars ran side by side with ``-j 6`` each, about 19 minutes::

    signoff run signoff/bde.toml -D rev=1.2 -D run=base-1.2 -D design=design-1.2.json --release
    SIGNOFF PASS bde-1.2: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/bde_eco.toml -D rev=1.2 -D run=base-1.2 -D eco=eco_base-1.2 --release
    SIGNOFF PASS bde_eco-1.2: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release with nothing left out; ``record`` passed 18 of 18 figures against the 1.2 rows.
Then ``scripts/release_aims.py flow/aims-1.2.toml`` on the release reports::

    release aims: PASS

``make -o finish -o eco -o eco-round1 views NUM_CORES=3`` wrote both revisions' hand-off views under
``build/views/1.2/base`` and ``build/views/1.2/eco`` in the same tree (3 minutes 44 seconds): GDS, abstract LEF,
netlist, SPEF and Liberty at each corner (one corner a session), SDC of each mode.

This is release 1.2 of ``bde``: the base revision at 77 MHz and the ECO revision at 80 MHz, with figures from commit
dd0644d, signed off from this one clean rebuild.

What failed or went unchecked
-----------------------------

- The patch's simulation finds cut points but proves nothing; the sign-off's ``equiv`` (final netlist against the
  synthesized 1.2 RTL) and ``rtl`` (against the 1.2 RTL) carry the proof.
- The sign-off's ``structure`` check finds nothing to say about the spare cells (their inputs are driven by their
  group's tie cell and their outputs have no net), and an ``[[allow]]`` entry naming them fails as matching no
  finding, so the spares are not listed there; their reason stands in ``signoff/base-1.2.toml`` (``frozen``), where
  the spare flops are listed as added clock-tree sinks.
- An earlier run of the stage, before the patch's nets were repaired with margins, left a select net of ten loads at
  0.511 ns of slew at ss (limit 0.5); with the flow's 20% margins the same net is within the limit.
- The patch's register placement and clock choice are heuristics (a new register beside its data driver, on the
  nearest leaf of its unit); they were judged by the sign-off's clock checks, not by a comparison of alternatives.
- Not run: a second ECO round (round 1 found nothing to repair).
