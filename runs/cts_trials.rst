Runs ctsa to ctse: the clk_pix tree
===================================

These runs built the clock tree on the placement of the base run (``build/flow/base``, 12.987 ns, W = 40) in scratch
folders, each from a copy of ``3_place.odb``, to find how the tree of the plan is built: a trunk east along the channel
from the west pin, each macro's ``clk0`` on one leaf with its 32 capture flops, and the gated branch balanced with the
free one. Clock arrivals below are read with placement parasitics (clock wires as met3), the functional SDC and
propagated clocks, one corner per session, and are given as the spread of the clk_pix flops around their mean.
They are placement estimates; the routed figures are in the base run's record.

The stock tree
--------------

The CTS trial of p125d had put the eight macros on a tree of their own, 0.5 to 0.8 ns after their capture flops, and
the gated branch 0.36 ns before the free one at the fast corner while the two matched at the slow one::

    [INFO CTS-0033] Balancing latency for clock clk_pix
    [INFO CTS-0036]  inserted 21 delay buffers

The tree builder balances them with the slow corner's delays only, and the branches are built differently (the gated
one has the clock gate and four levels of short wires, the free one seven levels across the whole channel), so they
drift apart at the other corner. That was the cause of the 0.65 ns hold miss on ``test_mode`` in p125d: the reference
register of the port budget sat on the gated branch and the ``event_delay`` flops on the free one.

What was tried
--------------

``flow/clock_leaves.tcl`` moves each macro's ``clk0`` and capture flops, and the registers at the ``vin`` and ``vout``
pins, to leaf buffers of their own before the tree is built, with their inputs open. ``flow/post_cts.tcl`` then adds
the trunk, hangs those leaves on the finished tree and balances the gated branch against the free one at both corners.

===== ================================================================ =================== ======================
run   change                                                           spread, slow (ns)   result
===== ================================================================ =================== ======================
ctsa  leaves beside the nearest tree leaf                              --                  four macro leaves hung
                                                                                           on the gated branch
ctsa  leaves on the free tree only                                     -0.33 to +0.66      kept
ctsb  ``CTS_BUF_DISTANCE`` 150                                         -0.32 to +0.62      no better, slower
ctsc  ``CTS_BUF_DISTANCE`` 300                                         -0.31 to +0.65      no better
ctsd  ``-balance_levels``, buffers every 200 um                        -0.34 to +0.59      no better
ctsb  clusters of 30 within 100 um                                     -0.52 to +0.58      no better
ctsc  clusters of 20 within 80 um                                      -0.76 to +0.77      worse
ctsd  clusters of 40 within 150 um                                     -0.80 to +0.55      worse
ctsa  outlying leaves moved up the tree one by one                     -0.36 to +0.96      worse, dropped
base  leaves beside the nearest leaf only                              macro leaves +0.17  video out +0.70
                                                                       to +0.68
base  leaves on one of six nearest leaf nets                           video out +0.51     not enough
ctse  leaves also one level up, scored with every flop below the net   -0.43 to +0.25      kept, but level-2 nets
                                                                                           at 0.58 to 0.85 ns slew
base  as ctse, heavy nets split before and after the leaves            -0.45 to +0.35      kept
===== ================================================================ =================== ======================

The tree builder's own skew did not move with its settings: its upper nets across the 2.5 mm of free flops drive up
to 0.7 pF, with 0.4 to 0.55 ns of slew at the slow corner, and the branches behind them arrive late. Splitting each
net over 0.35 ns of slew between two drivers of the same size on the same input keeps the level count and brings both
halves in (16 nets split before the leaves, 5 after them). A macro leaf carries 33 sinks along 500 um of pin edge, so
beside a tree leaf it arrives 0.2 to 0.7 ns late; one level up, chosen by the arrival of every flop below the net, it
lands within 0.14 ns of the mean.

In the first ctsa run four macro leaves hung on leaves of the gated branch, which would have gated the line store.
The leaves now hang on the free branch only, and ``flow/clock_leaves.tcl`` stops with FLW-0948 on a sink that is not
clocked by ``clk_pix`` directly.

Result on the base placement
----------------------------

======================== ============= =============
Figure                   stock (ctsa)  base
======================== ============= =============
flops, slow (ns)         -0.33..+0.66  -0.45..+0.35
flops, fast (ns)         -0.12..+0.29  -0.13..+0.15
worst tree slew, slow    0.55 ns       0.34 ns
gated minus free, slow   +0.27         +0.10
gated minus free, fast   +0.08         -0.01
======================== ============= =============

With the tree balanced, the removal check of ``test_mode`` through the reset multiplexer still missed by 0.21 ns at the
slow corner before repair, against the mean arrival in the flow SDC, since the removal time of ``sdfrbp`` there is
close to the 0.6 ns of the reset path. Test mode is set before the clocks start and held, and sign-off holds it by
case analysis in both modes, so the flow SDC now takes its hold and removal checks out instead of letting repair pad
the port with a delay cell (which it did, ``hold12115``, before that line).
