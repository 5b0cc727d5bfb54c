Release 1.1 rebuilt after the switch to release 1.2 (commit f1f8072)
====================================================================

Commit f1f8072 makes ``make`` build release 1.2 by default and keeps release 1.1 behind ``REV=1.1``. Release 1.2
added a design file of its own (``design-1.2.json``, read through ``BDE_DESIGN`` in ``flow/config.mk``), sign-off
settings by release (``signoff/release-REV.toml``, ``signoff/base-REV.toml``), the hold target of the ECO round
(zero for 1.0 and 1.1) and procedures that the round now shares with the functional ECO (``eco/common.tcl``). To show
that none of this changed release 1.1, ``make signoff REV=1.1 NUM_CORES=7`` ran from a fresh clone of commit f1f8072
in an empty build folder, with an empty HOME, beside the release 1.2 rebuild for most of its time. It took 53 minutes
19 seconds and passed.

The base's ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of release 1.1's clean rebuild
of commit 92b7936 (runs/release_1.1_signoff.rst)::

    8fd6adbba025e6590df645612d8d1cf781963364  6_final.odb
    f89faaf8769ab3b30bed2e66ee5666e7f28475c4  6_final.v
    59ec94e1ccac07a7024c4ed98de939288441da93  6_final.def

ECO round 1 again found nothing failing at 12.5 ns and changed nothing (0 of 29,682 cells). Both sign-off runs read
``design.json``, so the bench ran the locked cases of ``tests/cases``, and both passed every check, ``record``
included against the 1.1 rows of ``runs/signoff.csv``::

    SIGNOFF PASS bde-1.1: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bde_eco-1.1: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions: scan shift through all eight chains with the capture under the tester
protocol, clock skew, floorplan, four-state, the touched share (0.000%), the frozen parts, the repair buffer count
(3,471 on both) and the ECO headroom of the base at 12.5 ns (0 failing). ``scripts/release_aims.py
flow/aims-1.1.toml`` gave the same verdict as at the release::

    release aims: OPEN, 3 aims missed and listed as pending; every figure below the previous release
    make signoff: PASS
