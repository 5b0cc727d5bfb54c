Clean rebuild of both revisions and release 1.1 (commit 92b7936)
================================================================

``make signoff`` (release 1.1, the default) ran from a fresh clone of commit 92b7936 in an empty build folder, with
an empty HOME, on 8 threads (``NUM_CORES=8``, the two sign-off runs side by side with ``-j 6`` each), beside the
rebuild of release 1.0 for its first 40 minutes. It built the base to GDS (``build/flow/base-1.1``, 26 minutes for
the flow), ran ECO round 1 on it (``build/flow/eco_base-1.1/round1``), signed off both revisions and ran every own
check. It took 52 minutes 22 seconds. Both sign-off runs passed every check but ``record``, since
``runs/signoff.csv`` held no row of the 1.1 variants yet::

    SIGNOFF FAIL bde-1.1 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bde_eco-1.1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The same tree then recorded the 1.1 figures, one full sign-off run for each variant with ``--record`` (side by side,
``-j 6`` each, about 19 minutes), which wrote 16 figures each to ``runs/signoff.csv`` and passed::

    signoff run signoff/bde.toml -D rev=1.1 -D run=base-1.1 --record --out build/signoff/record_bde
    SIGNOFF PASS bde-1.1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/bde_eco.toml -D rev=1.1 -D run=base-1.1 -D eco=eco_base-1.1 --record --out build/signoff/record_bde_eco
    SIGNOFF PASS bde_eco-1.1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

From the sign-off runs (``power`` on the workload at each revision's period, 5 mW assumed for each SRAM) and
``scripts/repair_buffers.py``, against release 1.0 (commit 97edbbd):

=================================== ============ ============ ============ ============
figure                              1.0 base     1.1 base     1.0 ECO      1.1 ECO
=================================== ============ ============ ============ ============
standard-cell power (mW)            29.60        25.11        30.73        26.07
clock power (mW)                    12.70        8.43         13.18        8.75
sequential power (mW)               11.04        11.09
combinational power (mW)            5.87         5.59
total power (mW, estimate)          86.80        82.30        88.59        83.92
standard-cell area (um2)            287,974      274,242      287,974      274,242
timing repair buffers               6,039        3,471        6,039        3,471
logic instances                     32,233       29,682       32,233       29,682
cells at synthesis                  25,805       25,649
wire length (um)                    1,318,730    1,340,030
setup, worst at ss (ns)             +3.427       +3.317       +3.174       +2.830
hold, worst at ff (ns)              +0.050       +0.006       +0.050       +0.006
clock pin slew at tt (ps)           119          130
port register skew at ss (ns)       0.471        0.458
clk_pix mean insertion, skew (ns)   3.68, 0.93   3.73, 0.74
worst slew at ss (ns)               0.437        0.370
=================================== ============ ============ ============ ============

Aims (``scripts/release_aims.py flow/aims-1.1.toml``): base 25.11 mW against 25.0 (open, pending), clock 8.43 mW
against 9.0 (met), 274,242 um2 against 265,000 (open, pending), 3,471 buffers against 4,000 (met); ECO 26.07 mW
against 26.5 (met), 8.75 mW against 9.5 (met), 274,242 um2 against 267,000 (open, pending), 3,471 buffers (met).
Every figure is below release 1.0's in both revisions.

Worst paths
-----------

======== ======= =========== ========================================================= ==========================
mode     corner  check       path                                                      slack
======== ======= =========== ========================================================= ==========================
func     ss      setup       ``input_hsync[2]`` to ``u_line_store/address[65]``         +3.317 ns (ECO +2.830)
func     ss      output      ``vout_vsync`` register to its port                        +3.330 ns (ECO +3.076)
shift    ss      setup       line 3 odd macro ``dout0[19]`` to ``capture[7][19]``       +18.617 ns (estimate)
both     ff      hold        ``output_data[22]`` to ``center_stage[0][9]/SCD``          +0.006 ns
======== ======= =========== ========================================================= ==========================

The worst functional path is no longer a ``scan_out`` port (release 1.0: ``scan_out[6]`` at +3.427 ns through seven
repeaters): the chains now end next to their pins. The worst hold is a direct scan hop between a leaf of two sinks
and the gated branch; the flow's hold repair saw it above its 0.05 ns margin with placement parasitics.

Own checks
----------

Both revisions: scan shift through all eight chains (552 to 554 on ``clk_pix``, 127 on ``pclk``) and the capture
under the tester protocol, clock skew (``clock_skew: PASS``; capture flops 0.002 to 0.042 ns before their SRAM's
``clk0`` at tt, estimate), floorplan (outline equal to the plan, aspect 2.202), four-state once. ECO revision:
touched 0 of 29,682 standard cells (0.000%, the sign-off's ``frozen`` figures agree: 0 added, removed, resized,
moved), scan links, macros, pins and grid unchanged. ECO headroom of the base at 12.5 ns: 0 failing endpoints,
worst +2.829 ns, estimate 0 cells (limit 2%).

ECO round 1 of release 1.1
--------------------------

The round timed the routed base at clk_pix 12.5 ns in both modes at all three corners, each in a session of its own
with its own extraction, and found nothing failing, so it changed nothing and its database is the base's::

    mode   corner        WNS before TNS before hold before  WNS after  TNS after hold after
    func   ss_100C_1v60       2.829      0.000      0.242      2.829      0.000      0.242
    func   ff_n40C_1v95       5.064      0.000      0.006      5.064      0.000      0.006
    func   tt_025C_1v80       4.504      0.000      0.066      4.504      0.000      0.066
    shift  ss_100C_1v60      18.617      0.000      0.242     18.617      0.000      0.242
    shift  ff_n40C_1v95      18.977      0.000      0.006     18.977      0.000      0.006
    shift  tt_025C_1v80      18.890      0.000      0.066     18.890      0.000      0.066
    failing endpoints before: 0 setup, 0 hold; after: 0 setup, 0 hold

Its equivalence with the base's synthesized netlist and with the RTL is the sign-off's ``equiv`` and ``rtl`` of
``bde_eco-1.1``, both passed.

Release
-------

With the 1.1 rows committed (commit 6768f2a, which changes only records, documents, the aims check and the pending
list) and pulled into the same tree, the release bars ran side by side with ``-j 6`` each, about 19 minutes::

    signoff run signoff/bde.toml -D rev=1.1 -D run=base-1.1 --release
    SIGNOFF PASS bde-1.1: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bde_eco.toml -D rev=1.1 -D run=base-1.1 -D eco=eco_base-1.1 --release
    SIGNOFF PASS bde_eco-1.1: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release with nothing left out; ``record`` passed 18 of 18 figures against the 1.1
rows. The pending list holds only the project's three aim rows, which the sign-off does not judge. Then
``scripts/release_aims.py flow/aims-1.1.toml`` on the release reports::

    release aims: OPEN, 3 aims missed and listed as pending; every figure below the previous release

``make -o finish -o eco -o eco-round1 views NUM_CORES=3`` wrote both revisions' hand-off views under
``build/views/1.1/base`` and ``build/views/1.1/eco`` in the same tree (3 minutes 20 seconds): GDS, abstract LEF,
netlist, SPEF and Liberty at each corner (one corner a session), SDC of each mode. The two revisions' GDS, abstract
and netlist are the same layout; their SDC and Liberty views carry their own clk_pix period.

This is release 1.1 of ``bde``: the base revision at 77 MHz and the ECO revision at 80 MHz, with figures from commit
92b7936, signed off from this one clean rebuild.
