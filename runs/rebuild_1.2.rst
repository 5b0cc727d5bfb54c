Release 1.2 rebuilt after the work on release 1.3 (commit 1bb9dcd)
===================================================================

Release 1.3 added its RTL (``rtl/rev1.3``), design file, model and cases, and the metal-only stage. Of release 1.2's
inputs it changed ``scripts/eco_patch.py`` (the register matching and the select search moved into functions of
their own, free spare flops left out of the matching, the ``--metal-json`` mode) and the ``functional`` recipe of the
Makefile (the Yosys flattening now a macro shared with 1.3, the same command). To show that release 1.2 is unchanged,
``make signoff REV=1.2 NUM_CORES=7`` ran from a fresh clone of commit 1bb9dcd in an empty build folder, with an
empty HOME. It built release 1.1's base, the functional ECO and the ECO round again, and took 69 minutes 10 seconds.

The base's ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of release 1.2's clean rebuild
of commit dd0644d (runs/release_1.2.rst), and the ECO revision's database is again the base's file::

    600744f302a899894fc49686da7f5f8177042cf7  base-1.2 6_final.odb (and eco_base-1.2/round1/6_final.odb)
    6583c90af87719658a13705f4e2cbbc28d6ec5fd  base-1.2 6_final.v
    dffa321f40b9468f17f15aecac90f9757da057c7  base-1.2 6_final.def
    8fd6adbba025e6590df645612d8d1cf781963364  base-1.1 6_final.odb

The GDS files differ only in their header dates: ``scripts/mask_diff.py`` found every layer and cell of the rebuilt
base's GDS the same as the release's (``masks: PASS``, 50 s). Both sign-off runs passed every check, ``record``
included against the 1.2 rows of ``runs/signoff.csv``::

    SIGNOFF PASS bde-1.2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bde_eco-1.2: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions: scan shift through every chain with the capture under the tester
protocol, clock skew, floorplan against 1.1's floorplan, four-state on the 1.2 RTL, the functional ECO's touched
share against base 1.1 (0.411%, limit 1%) and its unchanged parts, the ECO round's touched share (0.000%) and
unchanged parts, the repair buffer count (3,517 on both) and the ECO headroom of the base at 12.5 ns (0 failing).
``scripts/release_aims.py flow/aims-1.2.toml`` gave the release's figures again::

    aims 1.2 base: pass hold_slack_ns 0.067808 (aim at least 0.05; release 1.1 0.006143, +0.061665)
    aims 1.2 base: pass standard_cell_power_mw 25.1396 (aim at most 25.5; release 1.1 25.1074, +0.0322446)
    aims 1.2 eco: pass standard_cell_power_mw 26.102 (aim at most 26.5; release 1.1 26.0687, +0.0332766)
    release aims: PASS
    make signoff: PASS

Before this run, the changed ``scripts/eco_patch.py`` wrote release 1.2's ``patch.tcl``, ``patch.txt`` and
``patch_cells.txt`` byte for byte on the release build's inputs (sha1 d9a43456... for ``patch.tcl``).

Rebuild after the switch to release 1.3 (commit dca7f84)
--------------------------------------------------------

Release 1.3 added options to ``scripts/eco_patch.py`` and ``eco/functional.tcl``, each off by default, and made 1.3
the default of ``make``. ``make signoff REV=1.2 NUM_CORES=7`` ran from a fresh clone of commit dca7f84 in an empty
build folder with an empty HOME, beside the release build of 1.3. It built release 1.1's base, the functional ECO
and the ECO round in 70 minutes 31 seconds, and the databases are again byte for byte the release's::

    600744f302a899894fc49686da7f5f8177042cf7  base-1.2 6_final.odb (and eco_base-1.2/round1/6_final.odb)
    6583c90af87719658a13705f4e2cbbc28d6ec5fd  base-1.2 6_final.v
    dffa321f40b9468f17f15aecac90f9757da057c7  base-1.2 6_final.def
    8fd6adbba025e6590df645612d8d1cf781963364  base-1.1 6_final.odb

Its first sign-off did not finish: with four sign-off runs on the machine at once (this one's two and the 1.3
build's two), the kernel's out-of-memory handler killed the ``bde-1.2`` run, and the other was stopped. With the 1.3
runs done, ``make signoff REV=1.2 NUM_CORES=7`` ran again alone in the same tree (22 minutes 46 seconds). It kept the
built layouts (the functional stage's inputs were unchanged), ran the ECO round again, which changed nothing, and
signed both variants off with ``record`` against the 1.2 rows::

    SIGNOFF PASS bde-1.2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bde_eco-1.2: 31 passed; not applicable: rebuilt, levels, faults
    release aims: PASS
    make signoff: PASS

Every own check passed on both revisions, as in the rebuild above (touched 0.411% against base 1.1, 0.000% for the
ECO round, four-state on the 1.2 RTL, scan shift, clock skew, floorplan, ECO headroom).
