Release 1.0 rebuilt after the switch to release 1.1 (commit 1dd7b2d)
====================================================================

Commit 1dd7b2d makes ``make`` build release 1.1 by default and keeps release 1.0 behind ``REV=1.0``: its settings are
``flow/config.mk`` alone, and the hook scripts that release 1.1 extends take their release 1.0 paths whenever the
1.1 variables are unset. To show that this left release 1.0 as it was, ``make signoff REV=1.0 NUM_CORES=8
SIGNOFF_JOBS=4`` ran from a fresh clone of commit 1dd7b2d in an empty build folder, with an empty HOME, beside other
runs on the machine. It took 58 minutes.

The base's ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of release 1.0's clean rebuild
of commit 97edbbd (runs/release.rst) and of the working build::

    b277316fda8e21ba46c11cfa2a689a8a5c2c30d7  6_final.odb
    d8f485ee10e0bc3043dd46a51fa73351a3701713  6_final.v
    261fcafdb9076807fc70f6263fedce9a9627c1ab  6_final.def

ECO round 1 again changed nothing (0 of 32,233 cells), and every own check passed on both revisions: scan shift
through all eight chains with the capture under the tester protocol, clock skew, floorplan, four-state, the touched
share, the frozen parts, and the repair buffer count (6,039 on both). The base's sign-off run, now the variant
``bde-1.0``, passed every check except ``record``::

    SIGNOFF FAIL bde-1.0 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw

The one figure missing from the records is the goal ``standard_cell_power_mw`` that release 1.1 added to the shared
settings (``power_mw - macro_power_mw``). Every recorded figure of release 1.0 matched (16 of 17 items). The same
clone then recorded it with ``signoff run signoff/bde.toml -D rev=1.0 --only power,goals --record`` and the same for
``bde_eco.toml``, which wrote 29.6033 mW (base) and 30.7345 mW (ECO) to ``runs/signoff.csv``.

The ECO revision's sign-off run (``bde_eco-1.0``) did not finish in that run: the kernel's out-of-memory killer
stopped its Python process (7.8 GB resident) while the two sign-off runs shared the machine with release 1.1's
flow and other runs, and it left no verdict. With the new rows committed (commit 6768f2a) and nothing else running
but each other, both sign-off runs were made again in the same tree on the same databases, side by side with
``-j 6``::

    signoff run signoff/bde.toml -D rev=1.0 -D run=base
    SIGNOFF PASS bde-1.0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bde_eco.toml -D rev=1.0 -D run=base -D eco=eco
    SIGNOFF PASS bde_eco-1.0: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed against the 1.0 rows, so release 1.0 still builds and signs off from the tree that
builds release 1.1.
