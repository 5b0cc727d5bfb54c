Run ci: the CI flow from a clean build folder
=============================================

``make ci-flow RUN=ci NUM_CORES=4`` ran synthesis (12.987 ns), the floorplan, the grid and global placement with the
scan stitching, then the checks: each mode's SDC read with its warnings counted as errors, check_setup without
unconstrained endpoints, loops, missing delays (the two resets aside, which a set_max_delay bounds) or clocks on one
register, the macros placed, inside the core, on the grid and apart, every supply pin on a supply net and
check_power_grid on VDD and VSS, and ``make check-floorplan``. It took 8 minutes and passed in flow, func and shift::

    ci_log_check: PASS (/work/main/build/flow/ci/ci_bde_flow.log)
    ci_log_check: PASS (/work/main/build/flow/ci/ci_bde_func.log)
    ci_log_check: PASS (/work/main/build/flow/ci/ci_bde_shift.log)
    check_floorplan: PASS

``signoff run signoff/bde.toml --early`` on the same global placement gave SIGNOFF PARTIAL, with lock, constrained,
sdc, exceptions and placement passed (27,759 of 27,901 cells already on a row).

Each check was seen to fail:

================================= ==================================================================================
input                             failure
================================= ==================================================================================
floorplan, scan not yet stitched  ``Warning: There are 3650 unconstrained endpoints. {input_data[0]$_DFF_P_/SCD} ...``
p125c before global_connect       ``supply pin u_vert_acc/place6980/VGND is not on a GROUND net`` (17,128 pins)
SDC copy naming ``pready_n``      ``ci_log_check: SDC warning: [WARNING STA-0366] port 'pready_n' not found.``
macro moved by 1 nm               ``macro u_line_store/g_buffer\[0\].g_parity\[0\].u_sram/u_macro at (980261, 449330)
                                  is off the manufacturing grid``
plan copy, first north macro R0   ``FAIL: plan's north row orientations ['R0', 'R0', 'MY', 'R0'] are [...]``
settings copy, top layer met5     ``FAIL: signal routing layers met1 to met5 are met1 to met4``
================================= ==================================================================================

The unclocked ``clk1`` pins of the eight SRAMs (tied low in the RTL) are printed as a note and do not fail the check;
sign-off's constrained check passed with them.

Commit 0620f80: ``.ci/run`` from a clean clone with an empty HOME, ``make ci`` through detailed placement (the early
sign-off now reads the legal placement, since on global placement its tap check failed on 60 cells in the south
pin-edge keep-out, clean clone of commit 83564bb)::

    4 passed, 0 failed
    real    24m24.887s

The machine was running other jobs at the time.

Trimmed CI
----------

Two changes cut the time. ``make ci`` now runs the sign-off groups (lock,
design, bench, coverage, mutants, on 4 threads) and the four-state simulation
in the background beside the flow, and once placement is done it runs the three
mode checks side by side (2 threads each) with the early sign-off beside them;
it fails when any part fails. The first run of that, from a clean clone of
commit a78b8c9, took 21 minutes 50 seconds. Its flow log showed about 40
seconds between steps that each ran for 1 to 3 seconds: the flow settings
exported two recursive make variables built by ``python3`` calls, so make ran
them, through the pyenv shims, for every command's environment, and parsing the
flow's makefiles took 17 s instead of 0.7 s. Commit 97edbbd makes both simple
variables, with the same values (the rebuilt base database is byte for byte the
same, runs/release.rst).

``.ci/run`` from a clean clone of commit 064f337 with an empty HOME, on an
otherwise idle machine::

    make ci: PASS
    4 passed, 0 failed
    real    9m50.411s

Every group of the earlier CI still runs: the sign-off groups, the four-state
simulation, the flow through detailed placement with its checks in flow, func
and shift mode and the floorplan and scan check, and the early sign-off on the
legal placement.

Release 1.1 in CI
-----------------

From commit 1dd7b2d CI builds release 1.1's flow (``CI_REV = 1.1``: placement without the timing-driven mode, the
weak drivers kept out, the scan enable groups and the chain ends); the sign-off groups run as the variant
``bde-1.1`` and read the same sources, bench, lock, coverage and mutants as release 1.0. ``.ci/run`` from a clean
clone of commit 6768f2a with an empty HOME, beside two sign-off runs of the release::

    make ci: PASS
    4 passed, 0 failed
    real    7m49.436s

The early sign-off on the legal placement passed lock, constrained, sdc, exceptions and placement (29,127 of 29,127
cells on a row). A first clean-clone run of commit 744bba5 failed its sign-off groups with "build/signoff/ci holds
files that signoff did not write": a killed earlier run in the same clone had left tracebacks there; the same groups
then passed in a clean folder.

Release 1.2 in CI
-----------------

From commit 849d596 the sign-off groups of CI run as the variant ``bde-1.2`` on ``design-1.2.json``: the 1.2 RTL and
its bench runs on ``tests/cases-1.2`` (``CI_BENCH_REV = 1.2``), with lock, design, bench, coverage and mutants, and
the four-state simulation runs the 1.2 RTL. Release 1.2 has no flow of its own, so the flow part still builds
release 1.1's through detailed placement (``CI_REV = 1.1``) with its checks and the early sign-off. ``.ci/run`` from
a clean clone of commit 849d596 with an empty HOME, beside the release 1.2 rebuild::

    SIGNOFF PARTIAL bde-1.2 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    FOUR-STATE PASS
    make ci: PASS
    4 passed, 0 failed
    real    8m45.743s

Release 1.3 in CI
-----------------

From commit 1bb9dcd the sign-off groups of CI run for each release with a design file of its own
(``CI_BENCH_REVS = 1.2 1.3``): the variants ``bde-1.2`` and ``bde-1.3`` one after the other, each with lock, design,
bench, coverage and mutants on its RTL and cases, and the four-state simulation of both RTLs. The flow part is
unchanged (release 1.1 through detailed placement). ``.ci/run`` from a clean clone of commit 1bb9dcd with an empty
HOME::

    SIGNOFF PARTIAL bde-1.1 (not signed off): 5 passed; not run: design, bench, ...
    FOUR-STATE PASS
    FOUR-STATE PASS
    SIGNOFF PARTIAL bde-1.2 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL bde-1.3 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    make ci: PASS
    4 passed, 0 failed
    real    7m47.220s

With release 1.3 signed off and the default of ``make``, CI runs the same groups: the 1.2 and 1.3 bench, coverage,
mutants and four-state, and release 1.1's flow through detailed placement with its checks. ``.ci/run`` from a clean
clone of commit e2c74d2 with an empty HOME passed in 8 minutes 28 seconds, beside the 1.2 rebuild's sign-off::

    SIGNOFF PARTIAL bde-1.3 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    make ci: PASS
    4 passed, 0 failed

Release 1.4 in CI
-----------------

From commit 084e20f CI also checks release 1.4's fast level: ``make ci`` writes its design file
(``make fast-design REV=1.4``, ``clk_pix`` at 10.0 ns) and runs ``signoff run signoff/bde_fast.toml --only
lock,design`` after the 1.2 and 1.3 groups. Nothing else changes. ``.ci/run`` from a clean clone of commit 084e20f
with an empty HOME passed in 8 minutes 11 seconds, beside the release 1.4 build::

    SIGNOFF PARTIAL bde-1.3 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    SIGNOFF PARTIAL bde_fast-1.4 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    make ci: PASS
    4 passed, 0 failed

With release 1.4 signed off and the default of ``make``, ``.ci/run`` from a clean clone of commit 76cb5b9 with an
empty HOME passed in 7 minutes 0 seconds (``make ci: PASS``, ``4 passed, 0 failed``).

Release 1.5 work
~~~~~~~~~~~~~~~~

``make ci`` now runs the bench, coverage and mutants of releases 1.3 and 1.5 (each on its own RTL and cases) and
their four-state simulations, and the ``lock`` and ``design`` checks of ``bde_fast-1.4``, ``bde_fast-1.5`` and
``bde_eco-1.5``, whose design files it writes. ``.ci/run`` from a clean clone of commit 8925b65 with an empty HOME
passed in 8 minutes 32 seconds, beside the working build's sign-off of 1.5::

    SIGNOFF PARTIAL bde-1.3 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL bde-1.5 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL bde_fast-1.4 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    SIGNOFF PARTIAL bde_fast-1.5 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    SIGNOFF PARTIAL bde_eco-1.5 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    make ci: PASS
    4 passed, 0 failed

A first attempt ran two copies of ``.ci/run`` in one clone by mistake, and the second failed on the sign-off's own
guard (``another run is using build/signoff/ci-1.5``); the clean run above is the one that counts.

``.ci/run`` from a clean clone of commit ff18fbc (the 1.5 records and the mask report names) with an empty HOME
passed in 9 minutes 8 seconds (``make ci: PASS``, ``4 passed, 0 failed``).

With release 1.5 signed off and the default of ``make``, ``.ci/run`` from a clean clone of commit ab2f26b with an
empty HOME passed in 9 minutes 12 seconds (``make ci: PASS``, ``4 passed, 0 failed``).

Release 1.6 work
~~~~~~~~~~~~~~~~

``make ci`` now runs the bench, coverage and mutants of releases 1.5 and 1.6 and their four-state simulations, the
``lock`` and ``design`` checks of ``bde_fast-1.5``, ``bde_fast-1.6`` and ``bde_eco-1.6``, and release 1.6's flow
through detailed placement (``CI_REV`` 1.6, the latest release that runs the flow) with its checks, the floorplan
check and the early sign-off on the legal placement (now given the release's design file). ``.ci/run`` from a clean
clone of commit 6e3b069 with an empty HOME passed in 11 minutes 8 seconds, beside the release runs of 1.6 in the
working build::

    SIGNOFF PARTIAL bde-1.6 (not signed off): 5 passed; not run: design, bench, ...   (the early run)
    SIGNOFF PARTIAL bde-1.5 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL bde-1.6 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL bde_fast-1.5 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    SIGNOFF PARTIAL bde_fast-1.6 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    SIGNOFF PARTIAL bde_eco-1.6 (not signed off): 2 passed; not run: bench, coverage, mutants, ...
    make ci: PASS
    4 passed, 0 failed
