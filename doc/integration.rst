Integration notes
=================

These notes are for the chip team that places ``bde`` between the scaler and
the panel output formatter. The block is delivered as a hardened macro with its
GDS, LEF abstract, Liberty views per corner, netlist, parasitics and
constraints (``make views``). Figures that rest on the SRAMs' typical-only
timing model are estimates.

Revisions
---------

Two revisions are delivered in each release. The base revision is signed off
at 77 MHz. The ECO revision is the routed base signed off again at 80 MHz after
ECO rounds at that clock; where a round finds nothing to repair, as in both
releases so far, its GDS, abstract, netlist and parasitics are the base's and
only its clock, constraints and timing views differ.

Release 1.1 is the power and area recovery of release 1.0: the same RTL,
outline, pins and pin order, power grid, macros and constraints, with a new
placement, clock tree and routing. Its pins and timing budgets are those of
release 1.0, so it replaces 1.0 in the chip without a change around it; its
clock insertion delay and the Liberty views differ and come with it.

Release 1.2 adds the correction map (``CTRL[3]``) and reads version 2 in
``PARAM``. Its layout is release 1.1's routed base with the patch, its buffers
and hold delay cells and the spare-cell groups added by a functional ECO, so
the pins, their order, the outline, the macros, the power grid and the clock
tree's buffers are release 1.1's and the chip around the block does not
change. The scan chains keep their ports and order, with five new flops in
chains 5 and 7, so the tester's chain lengths change to 557 and 129. The
variants are ``bde-1.2`` and ``bde_eco-1.2``.

Release 1.4 delivers release 1.3's base and ECO revisions unchanged and adds a
third, the fast revision, signed off with ``clk_pix`` at 100 MHz for sources
that drive 1920x1200 at 60 Hz with standard blanking. It is release 1.3's
routed base after timing ECO rounds at 10.0 ns; its first round found nothing
to repair, so its GDS, abstract, netlist and parasitics are base 1.3's and only
its clock, constraints, timing views and the SRAM power assumed (6.25 mW each)
differ. The function, the registers and ``PARAM`` are release 1.3's: the grade
is chosen by the clock that the chip gives the block, and software cannot read
it. The variant is ``bde_fast-1.4``.

Release 1.5 changes the luma marker of the correction map to 1023, a new code
on ``vout_data`` that appears only while ``CTRL.MAP`` is applied, and reads
version 4 in ``PARAM``. It is a metal-only change of release 1.3's database:
the cells, their places, the pins, the outline, the macros, the power grid,
the clock tree, the scan chains and met4 and met5 are release 1.3's, so its
abstract and the chip around the block do not change, and the three grades
are one GDS with the clocks of the table below. The variants are
``bde-1.5``, ``bde_eco-1.5`` and ``bde_fast-1.5``.

Release 1.6 sends the reset values after an APB reset, records data enable
offsets up to 16,383 clocks (the largest that the input timing rules now
allow) and reads version 5 in ``PARAM``. Its layout is a new run of the flow
with release 1.1's settings, so the pins, their order, the outline, the macro
places, the power grid and the clock roots are unchanged and the chip around
the block does not change, while the placement, the clock tree, the routing,
the abstract and every timing view are new and come with it. It holds no
spare cells. The scan chains keep their ports, and at W = 40 chains 0 to 6
hold 554 or 555 flip-flops and chain 7 holds 130, so the tester takes the
lengths from the release's ``scan_chains.txt``. The variants are ``bde-1.6``,
``bde_eco-1.6`` and ``bde_fast-1.6``.

How each release was built, signed off and rebuilt is in the release notes.

======== ===================== =========== ============ ====================================
Revision ``clk_pix``            ``pclk``    Shift mode   Sign-off configuration (variant)
======== ===================== =========== ============ ====================================
base     77 MHz (12.987 ns)    50 MHz      25 MHz       ``signoff/bde.toml`` (``bde-1.6``)
ECO      80 MHz (12.5 ns)      50 MHz      25 MHz       ``signoff/bde_eco.toml`` (``bde_eco-1.6``)
fast     100 MHz (10.0 ns)     50 MHz      25 MHz       ``signoff/bde_fast.toml`` (``bde_fast-1.6``)
======== ===================== =========== ============ ====================================

``make views`` writes each revision's hand-off views under
``build/views/REV/base`` and ``build/views/REV/eco`` (``make views REV=1.0``
for release 1.0), and for release 1.4 the fast revision's under
``build/views/1.4/fast``. Each Liberty view and its SPEF come from a session
with one corner loaded, so the fast view carries the fast clock-to-output.

=============================== ===============================================
File                            Contents
=============================== ===============================================
``bde.gds``                     layout with the SRAMs' cells
``bde.lef``                     abstract, pins on met2 (south) and met3 (west)
``bde.v``                       routed netlist
``bde_slow.spef`` and so on     parasitics at ss (max RC), tt, ff (min RC)
``bde_slow.lib`` and so on      timing model at each corner, written from the
                                functional mode at the revision's clock
``bde_func.sdc``                functional mode at the revision's clock
``bde_shift.sdc``               scan shift mode at 40 ns
=============================== ===============================================

Every timing figure of a path that starts or ends at an SRAM pin rests on the
macro's typical-only timing model, which both revisions apply at every corner
with a 10% derate. Those figures, the Liberty arcs through such paths and the
power figure (5 mW assumed for each SRAM, 6.25 mW at 100 MHz) are estimates. The ports' arcs are
register to port and port to register, and none of them passes through an
SRAM.

Placement and pins
------------------

The block is a rectangle of about 3.50 mm by 1.59 mm (frozen RTL, run base:
die 3,496.46 um by 1,593.92 um). Both video buses sit on the south edge, where the
video spine of the controller runs: ``vin_*`` under the west spine and
``vout_*`` under the east spine. Each bus is in the pin order of its neighbour,
given by ``flow/pins/vin.order`` (the scaler's output order) and
``flow/pins/vout.order`` (the formatter's input order). APB, both clocks, both
resets, scan and test pins are on the west edge at the mouth of the channel.
Signals use met1 to met4 inside the block. Its met5 carries only the supply
straps, at a pitch of 27.2 um across the whole die.

Clocks
------

``clk_pix`` must come from the scaler's pixel clock, 77 MHz for the base
revision, 80 MHz for the ECO revision and 100 MHz for the fast revision. ``pclk`` is the 50 MHz APB clock and
is asynchronous to ``clk_pix``; the block synchronizes every crossing itself.
In shift mode both clocks run at 25 MHz. The clock roots are the two clock
pins; the block's clock trees are built inside it. In release 1.1
``clk_pix`` reaches its flip-flops 3.27 to 4.01 ns after the pin at the slow
corner and 1.23 to 1.53 ns at the fast corner (``scripts/clock_skew.py`` in the release
rebuild of commit 92b7936; release 1.0: 3.3 to 4.1 ns and 1.3 to 1.6 ns, run
base_b), so a
chip-level tree that balances ``bde`` against other blocks takes this
insertion delay from the block's Liberty views, which are written one corner a
session (``make views``).

SRAM read margins at each grade
-------------------------------

Each SRAM is read on the falling edge of ``clk_pix`` and its data are captured
on the next rising edge, so a read has half a cycle. The macro has a typical
timing view only, which sign-off applies at every corner with a 10% derate:
its clock-to-``dout`` is 0.434 ns on the worst read path. The kit's
behavioural model and the bench's SRAM model present the data 3 ns after the
falling edge instead. The table gives, for each grade, the longest access
after the falling edge at the macro's clock pin that the capture registers
still meet, from the timing reports of base 1.3's database, which all three
revisions share (headroom table of the release 1.4 record). All are estimates.

======= ============ ===================== ===================== ===================
Grade   ``clk_pix``  Longest access at ss  Longest access at tt  Margin of 3 ns, tt
======= ============ ===================== ===================== ===================
77 MHz  12.987 ns    5.55 ns               5.83 ns               2.83 ns
80 MHz  12.5 ns      5.30 ns               5.59 ns               2.59 ns
100 MHz 10.0 ns      4.05 ns               4.34 ns               1.34 ns
======= ============ ===================== ===================== ===================

The kit's flip-flops are about twice as slow at ss as at tt (``dfxtp_1``
clock-to-output 0.269 ns at tt and 0.566 ns at ss at the smallest slew and
load, 1.86 to 2.10 times over its tables; ``scripts/liberty_delay.py``). Were
the macro's access slowed alike, a 3 ns typical access would take 5.6 to
6.3 ns at ss: beyond the 100 MHz grade's 4.05 ns, and about at the 80 and
77 MHz grades' 5.30 and 5.55 ns. So the read margin of every grade rests on
the macro's typical-only model, and most at 100 MHz, where the read meets at
ss only while the macro's slow-corner access stays under 4.05 ns (a typical
access of about 1.9 to 2.2 ns, scaled as the flip-flops are).

Resets
------

``rst_pix_n`` and ``presetn`` are active low and asynchronous on assertion.
Each must stay low for its minimum length with both clocks running: 16
``clk_pix`` cycles and at least 4 ``pclk`` cycles for ``rst_pix_n``, 8
``pclk`` cycles and at least 4 ``clk_pix`` cycles for ``presetn``. Either can
be reset alone. The specification's clocks and resets section says what the
other domain sees.

Input timing
------------

The scaler must keep the input rules of the specification: a constant line
period within a frame, one contiguous data enable per line at a fixed offset
from hsync, at least 16 clocks of horizontal and 2 lines of vertical blanking,
and lines of at most 1920 pixels (longer lines are cut and flagged). The port
budgets are 40% of the ``clk_pix`` period for the video inputs, 48% for the
video outputs and 45% of the ``pclk`` period for APB, as external delay
against the mean clock arrival at the block's port registers.

Latency
-------

The output is the input delayed by two line periods plus 27 clocks at W = 40.
The on-screen-display mixer downstream can take this as a fixed delay.

Test
----

Scan is full, with eight chains: chains 0 to 6 on ``clk_pix`` and chain 7 on
``pclk``, from ``scan_in[i]`` to ``scan_out[i]``. In function ``scan_en`` and
``test_mode`` must be held low. In shift mode both are high, the clock gates
are open and the internal resets follow the reset ports.

The tester must keep to this protocol, because the flow's constraints give
these two ports relaxed checks on that assumption:

- ``test_mode`` is set before the first rising edge of ``clk_pix`` or
  ``pclk`` and does not change while either clock runs.
- ``scan_en`` changes only while both clocks are stopped low, at least 5 ns
  after the last rising edge of either clock at the pins and at least
  38.961 ns (three ``clk_pix`` periods of the base revision) before the next.
  ``clk_pix`` reaches its flip-flops 3.3 to 4.3 ns after the pin at the slow
  corner, so a change closer behind an edge can reach some flip-flops before
  that edge does.

Capture is not at speed from ``scan_en``. The shift clock is 25 MHz on both
clocks.

Power
-----

The block's supply pins are its met5 straps (``VDD`` and ``VSS``), which the
chip grid must join. The static drop within the block is held to 3% of the
supply per rail with 5 mW assumed for each SRAM (6.25 mW for the fast
revision), so the chip-level drop must be budgeted on top of it.
