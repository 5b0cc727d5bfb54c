Run base: repair buffers, clock power, stock synthesis and limiting paths
=========================================================================

These notes read the signed-off base (run base, commit e12f2ad, 12.987 ns, ``build/flow/base``) and the copy of its
sign-off in ``build/signoff_base_final``. Nothing in either was changed. The trials ran on copies in scratch folders,
repair_design on the base's global placement (``build/flow/q_repair``), the stock synthesis placed at W = 40 (run
area40, ``build/flow/area40``), and OpenSTA sessions on the signed-off database with the sign-off's parasitics
(``build/flow/q_signoff``). Buffer counts by stage and net come from the step databases of run base
(``3_3_place_gp.odb`` to ``6_final.odb``), read with the OpenROAD Python API. The base stays frozen, and these figures
plan the area and power recovery after the release.

Repair buffers
--------------

The flow report of run base counts 6,039 timing repair buffers among 32,233 logic cells. We traced each one through
its buffer tree to the driver of the net and to its sinks in ``6_final.odb``, and took its stage from the first step
database that holds it. No buffer named ``rebuffer*`` or ``split*`` is left in the final database.

================================================ ===== ====== ====== ====== ====== ==== =====
Nets (run base, ``6_final.odb``)                 nets  placer resize 300 um global hold total
                                                                     pass   route
================================================ ===== ====== ====== ====== ====== ==== =====
SRAM write data, address and control             120   617    115    169    62     0    963
``scan_en`` and ``test_mode`` ports              2     412    8      22     1      0    443
resets                                           4     66     0      7      0      0    73
nets of 1 mm or more along the channel           73    325    77     129    3      0    534
nets of 64 or more sinks inside a unit           8     85     4      2      0      0    91
line store read data and rotation, local         795   938    37     262    13     0    1,250
``u_window``, local                              771   769    17     0      4      0    790
``u_recon``, local                               738   687    40     4      20     0    751
``u_vert_acc``, local                            298   324    11     1      0      0    336
``u_line_timing``, local                         115   114    45     4      20     0    183
other units and top level, local                 242   287    49     25     6      0    367
input port nets                                  53    29     21     12     0      0    62
port buffers (``input*``, ``output*``)                 136    0      0      0      0    136
hold buffers                                           0      0      0      0      60   60
total                                            3,219 4,789  424    637    129    60   6,039
================================================ ===== ====== ====== ====== ====== ==== =====

The stages are the timing-driven global placement (``place*``, kept by the placer, and the port buffers), the resize
step (``wire*``, ``load_slew*``, ``max_cap*``), the 300 um repeaters before detailed placement
(``flow/pre_detail_place.tcl``, ``wire*`` and ``max_length*``), the repair after global routing and after the antenna
diodes (``flow/post_global_route.tcl``), and hold repair after the tree (58) and after global routing (2). The placer
repairs with no margin against the 0.5 ns limit and then rebuffers, and its last pass left 4,653 buffers
(``3_3_place_gp.log``)::

    [INFO RSZ-0038] Inserted 586 buffers in 703 nets.
        final |     -0.3% |    5145 |     4653 |         0
    repair_design -verbose -cap_margin 20 -slew_margin 30 -match_cell_footprint
    [INFO RSZ-0038] Inserted 424 buffers in 263 nets.
    [INFO RSZ-0037] Found 455 long wires.
    [INFO RSZ-0038] Inserted 637 buffers in 456 nets.

The 32 write data nets each run from ``u_line_store/write_data`` to ``din0`` of all eight macros, 3,321 um across the
field, and carry 20 to 29 buffers each (782 together). The 72 address nets carry 158. One net from ``scan_en`` reaches
3,996 scan enable pins through 436 buffers. The local nets in the window, reconstruction and vertical sums mostly get
one buffer on a net of two to six sinks within 200 um (median span 69 um in ``u_window``, 46 um in ``u_recon``). These
are slew repairs behind small drivers at the slow corner, and they go away without the 0.5 ns limit (trials below).
The line store's local nets carry the captured read data to the rotation multiplexers (median span 216 um).

Some short nets carry chains. ``u_line_timing/_0003_`` has one sink 214 um away and 33 buffers, 22 from the resize step
and 10 from the repair after global routing. Its driver, an ``a2111oi_4``, has a rising slew of 0.457 ns at the slow
corner with 8 fF of load (base ``3_3_place_gp.odb``), above the 0.35 ns that a 30% slew margin leaves of 0.5 ns, so
no buffer fixes it and repair keeps adding them. In the sign-off's report the chain is 5.0 ns of the path from
``u_line_timing/hsync_prev`` to ``column_present[3]`` (6.434 to 11.398 ns), the fifth worst setup path of func at ss
(+3.926 ns). The nets ``_0893_`` of both chroma samples in ``u_recon`` carry 10 and 9 buffers within 22 and 6 um.

Margins and the transition limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial loads a copy of the base's ``3_3_place_gp.odb`` with the flow's slow and fast libraries,
``2_floorplan.sdc``, the platform's ``DONT_USE_CELLS`` and ``estimate_parasitics -placement``, then runs the resize
step's ``repair_design -match_cell_footprint`` and the 300 um pass of ``flow/pre_detail_place.tcl``, both with the
trial's margins. Series A starts from the placement as it is, with the placer's buffers. Series B first removes the
placer's 4,653 buffers and returns the 1,958 cells that it resized to their size in ``3_2_place_iop.odb``, so repair
starts from the synthesized netlist at the placer's positions. Without the design-wide limit, the standard cells keep
their Liberty limit (1.5 ns at ss) and the SRAM pins the 0.5 ns of the kit's Liberty copy. Slack is at ss with ideal
clocks and placement parasitics.

====== ============ ============== ========== ======= ====== ================
trial  margins      transition     first pass 300 um  total  WNS (ns)
                    limit                     pass
====== ============ ============== ========== ======= ====== ================
A (a)  30 / 20      0.5 ns         424        637     1,061  +3.45
A (b)  0 / 0        0.5 ns         163        760     923    +3.01
A (c)  0 / 0        Liberty        48         804     852    +3.54
A (d)  30 / 20      Liberty        64         802     866    +3.58
B (a)  30 / 20      0.5 ns         3,905      80      3,985  -13.49
B (b)  0 / 0        0.5 ns         2,380      980     3,360  +2.96
B (c)  0 / 0        Liberty        790        1,427   2,217  +1.72
B (d)  30 / 20      Liberty        1,067      1,162   2,229  +3.38
====== ============ ============== ========== ======= ====== ================

A (a) gives the flow's own counts (424 and 637, the logs above), so the trial repeats the flow. From the synthesized
netlist the flow's settings cost 3,985 design-rule buffers. Margins of 0 save 625 of them and the Liberty limit 1,143
more, 44% fewer in all. Without the 0.5 ns limit the margins cost 12 buffers, so it is the limit that drives the count
and the margins only tighten it to 0.35 ns. The -13.49 ns of B (a) is one chain of 143 buffers behind the same
``a2111oi_4``. In the flow's order (A) the placer has already repaired against 0.5 ns, so the margins add 138 and the
limit 71. The 300 um pass then adds 637 to 804 in series A whatever the slew rules, since it cuts every wire over
300 um, a rule set for the antennas of the SRAM inputs. In series B the first pass already leaves repeaters on most
long nets.

Hold buffers
~~~~~~~~~~~~

======================================================================== ======= ============
where (run base, ``6_final.odb``)                                        buffers stage
======================================================================== ======= ============
``output_data`` registers, ``D`` from the ``u_recon`` samples            37      clock tree
scan paths between leaves (``SCD`` pins, 9 of them in ``u_line_timing``) 14      clock tree
scan ports ``scan_en``, ``scan_in[3]`` to ``scan_in[5]``                 4       clock tree
line 0 even macro, ``din0[7]``, ``din0[10]``, ``web0``                   3       clock tree
line 0 even macro, ``addr0[4]``, ``addr0[8]``                            2       global route
======================================================================== ======= ============

None sits at the line 3 macros or at any capture flop. The line 0 even leaf lands 0.24 ns after the mean of the free
flops at ss, later than the registers that drive its inputs, so those inputs got the delay. Hold at the SRAM pins rests
on its typical-only view and is an estimate.

The clk_pix tree
----------------

We ran OpenSTA's ``report_power`` on ``6_final.odb`` with the sign-off's typical SPEF, its SRAM power view and the
workload activity that its power check used (``build/flow/q_signoff/power_groups.log``). With no clock defined, as in
the sign-off, it gives 46.795 mW. The sign-off's 86.795 mW is that plus the 5 mW per macro of its configuration, so
57.19 mW of it is the macros' (estimate). With both clocks defined and propagated, every pin keeping its activity, the
clock group comes to 12.699 mW, equal to the sign-off's ``clock_power_mw``::

    Group                    Internal    Switching      Leakage        Total
    Sequential           1.057791e-02 6.175232e-04 4.028518e-08 1.119547e-02  23.7%
    Combinational        2.004976e-03 3.862641e-03 9.444570e-08 5.867712e-03  12.4%
    Clock                6.783416e-03 5.915855e-03 7.659382e-09 1.269928e-02  26.9%
    Macro                1.701197e-02 2.418243e-04 1.418080e-04 1.739560e-02  36.9%

==================================================== ====== ========== ===========================
clock cells (sign-off ``power/instances.tsv``)       cells  power (mW) share of 86.8 mW
==================================================== ====== ========== ===========================
tree builder's buffers of clk_pix (``clkbuf_16``)    369    7.37       8.5%
heavy net splits (``clock_split_*``)                 57     1.90       2.2%
dummy loads of the tree builder (``clkload*``)       327    1.13       1.3%
leaf drivers, chunk buffers and reach repeaters      65     1.84       2.1%
trunk                                                4      0.16       0.2%
clock gate                                           1      0.01       0.0%
pclk tree                                            17     0.30       0.3%
clock group                                          840    12.70      14.6%
flop clock pins (sequential, data held still)        3,995  10.02      11.5%
==================================================== ====== ========== ===========================

The tree is 14.6% of the workload power and 43% of the 29.6 mW that the standard cells draw. Holding every other
register pin still leaves 10.02 mW of sequential power, which is what the flops' clock pins draw, so the clock costs
about 22.7 mW in all. The 273 clock inverters of the flow report are all dummy loads, as are 54 of its 440 clock
buffers. The flow's own 126 ``clkbuf_16`` (trunk, splits, leaves, chunks, reach) count there as plain buffers.

Every clk_pix path starts with the four trunk repeaters, 1.57 ns at ss from the west pin to x = 1,553 um. Below them
come the root, the tree builder's levels and the splits, then the reach repeaters of a planned leaf, then the leaf
buffer (with its chunk buffer for a planned leaf). Levels counted from the database, insertion from ``make skew``
(``build/flow/base/clock_skew/func_slow.tsv``)

================================ ===== ====== ========== ========= ==== ==============
sinks                            count levels root, tree reach     leaf insertion, ss
                                              and splits repeaters      (ns)
================================ ===== ====== ========== ========= ==== ==============
free flops                       1,021 10     5          0         1    3.424 to 4.090
gated flops (and the clock gate) 2,513 11     5          0         1    3.530 to 3.764
video in registers               35    10     3          1         2    3.503 to 3.535
video out registers              43    12     2          4         2    4.142 to 4.147
line 0 even, macro and captures  33    11     3          2         2    3.880 to 3.925
line 0 odd                       33    10     2          2         2    3.511 to 3.556
line 1 even                      33    10     3          1         2    3.391 to 3.441
line 1 odd                       33    10     3          1         2    3.617 to 3.659
line 2 even                      33    10     3          1         2    3.683 to 3.733
line 2 odd                       33    11     2          3         2    3.734 to 3.796
line 3 even                      33    12     2          4         2    4.045 to 4.089
line 3 odd                       33    13     2          5         2    4.282 to 4.319
pclk flops (no trunk)            127   2      2          0         0    0.887 to 0.911
================================ ===== ====== ========== ========= ==== ==============

For a macro group the insertion is that of its capture flops, and its ``clk0`` comes 0.002 to 0.067 ns after them
(estimate). Each level costs
about 0.3 to 0.45 ns at ss, so the ten levels of a flop make its 3.4 to 4.1 ns. The trunk alone is 1.57 ns, and the
root ``clkbuf_regs_0`` ends at 1.93 ns. The planned leaves add one ``clkbuf_16`` every 400 um from the net they hang on.
The line 3 odd macro at the east end of the field hangs on ``clock_split_53`` near the root and reaches its leaf through
five of them (1.45 ns, rising edge), which makes it the latest group, 0.64 ns after the mean of the free flops
(3.651 ns). The gated branch has the clock gate as its one extra level and needed no delay.

Stock synthesis at W = 40
-------------------------

Run area40 ran the flow toward placement with the platform's own synthesis settings on the command line (the
retries with ``NUM_CORES=1`` gave the same stop)::

    make place RUN=area40 NUM_CORES=2 ABC_AREA=0 'ADDER_MAP_FILE=$(PLATFORM_DIR)/cells_adders_hd.v' SYNTH_ARGS=

``ABC_AREA = 0`` is ORFS's default, whose script ORFS calls its speed script (``Using ABC speed script.`` in the log, as
in run stock32), and the other two are the platform's adder map and ORFS's empty default. The floorplan script kept the
frozen outline (core 3,485.42 x 1,583.04 um), which the smaller netlist fills to 45.6%.

===================================================== ===================== =====================
figure                                                run base              run area40
===================================================== ===================== =====================
cells at synthesis                                    25,805                13,674
flip-flops                                            3,995                 3,995
full adders, half adders                              0, 0                  696, 1,359
standard-cell area at synthesis                       186,802 um2           162,477 um2
logic cells after global placement                    30,138                16,554
of them repair buffers                                4,789                 3,163
standard-cell area after global placement, with taps  304,765 um2           266,571 um2
WNS, TNS at global placement (func, ss, 12.987 ns)    +2.234, 0 ns          -0.912, -8.471 ns
failing endpoints                                     0                     26
worst path between registers                          +3.566 ns             -0.912 ns
===================================================== ===================== =====================

The stock mapping gives about half the cells at W = 40 (a ratio of 1.89, and 1.98 at W = 32 in run stock32) but only
13% less area. At global placement it misses by 0.912 ns from ``u_line_store/line_data[4]`` to
``u_vert_acc/col_sum_y0[9]`` through 13 cells, and then in the window's box sums (``enter_sum`` to ``sum_delta``, 18 to
22 cells). The base has +3.566 ns on the same kind of
path at the same stage.

Run area40 did not reach detailed placement. The resize step stops in repair_design, three times (two threads twice,
one thread once) at the same net::

    repair_design -verbose -cap_margin 20 -slew_margin 30 -match_cell_footprint
         1000 |     +0.0% |      69 |      38 |            21 |     18973
    Command terminated by signal 11

A session on a copy of its global placement (``build/flow/q_crash``) stops the same way, with or without
``-match_cell_footprint``, while repairing ``u_vert_acc/_1992_/Y``. That ``a222oi_1`` has a rising slew of 0.438 ns at
3 fF at ss, above the 0.35 ns target, the mechanism of the chains above. With margins of 0 the same repair finishes
(598 buffers). The slack in the table is therefore from ``flow/report_place.tcl`` (the recipe of ``make
report-place``) on ``3_3_place_gp.odb`` of both runs, which the make target cannot read.

Limiting paths
--------------

The excerpts come from the sign-off's reports (``build/signoff_base_final/timing/MODE/CORNER/``), which hold full
clock-expanded paths. A session with the sign-off's SPEF and its written constraints (``effective.sdc``) gave the same
+3.427 ns in func at ss and the worst SRAM read path there (``build/flow/q_signoff``).

======== ======== ========= ============================================= ==============================================
check    mode     slack     path                                          bound
======== ======== ========= ============================================= ==============================================
setup ss func     +3.427    ``u_line_store/line_data[118]`` to            output budget of a port 1.5 mm from its flop
                            ``scan_out[6]``
setup ss func     +5.115    line 3 odd macro to ``capture[7][18]``        SRAM read after the falling edge (estimate)
setup ss shift    +18.621   line 3 odd macro to ``capture[7][18]``        SRAM read after the falling edge (estimate)
hold ff  both     +0.050    ``output_data[9]`` to ``output_data[49]``     skew of two leaves on a direct hop, at the
                                                                          hold margin of repair
======== ======== ========= ============================================= ==============================================

In func the flop of scan chain 6 launches from leaf 54 at 4.008 ns and reaches the west pin through seven repeaters.
The output delay is 48% of the period from the mean clock arrival (the reference register's 3.862 ns of latency,
``func/ss_100C_1v60/setup.rpt``)::

                    0.1073    0.0028    4.0084 ^ u_line_store/line_data[118]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
     2   24.5327    0.1380    0.8260    4.8344 ^ u_line_store/line_data[118]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     1   35.7659    0.1275    0.2700    5.1044 ^ wire12148/X (sky130_fd_sc_hd__buf_6)
     1   29.2113    0.0796    0.2811    5.3855 ^ wire12147/X (sky130_fd_sc_hd__clkbuf_16)
     1   23.0658    0.1212    0.2666    5.6521 ^ wire12650/X (sky130_fd_sc_hd__buf_4)
     1   51.3897    0.1735    0.2938    5.9459 ^ wire12649/X (sky130_fd_sc_hd__buf_6)
     1   40.2293    0.1191    0.2878    6.2337 ^ wire12648/X (sky130_fd_sc_hd__buf_8)
     1   42.1062    0.1234    0.2611    6.4948 ^ wire12647/X (sky130_fd_sc_hd__buf_8)
     1   50.5643    0.1421    0.2768    6.7716 ^ wire12646/X (sky130_fd_sc_hd__buf_8)
                    0.1450    0.0167    6.7883 ^ scan_out[6] (out)
                                        6.7883   data arrival time
                             12.9870   12.9870   clock clk_pix (rise edge)
    ...
                    0.0952    0.0005   16.8491 ^ u_recon/g_chroma[1].u_sample/average[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                             -0.4000   16.4491   clock uncertainty
                             -6.2338   10.2153   output external delay
                                       10.2153   data required time
                                       -6.7883   data arrival time
                                        3.4270   slack (MET)

In shift the line 3 odd macro is read on the falling edge at 20 ns through its five reach repeaters, and the capture
flop beside it takes the data at the next rising edge (``shift/ss_100C_1v60/setup.rpt``). The SRAM's arc is its
typical view with the SDC's 10%, so the figure is an estimate::

                             20.0000   20.0000   clock clk_pix (fall edge)
     4  158.7360    0.1875    0.4266   21.5429 v clock_trunk_3/X (sky130_fd_sc_hd__clkbuf_16)
     4   32.2730    0.0688    0.3581   21.9010 v clkbuf_regs_0_clk_pix/X (sky130_fd_sc_hd__clkbuf_16)
     2   82.2219    0.1138    0.3293   22.2302 v clock_split_53/X (sky130_fd_sc_hd__clkbuf_16)
     1   73.0699    0.1052    0.3518   22.5820 v clock_reach_line3_odd_1/X (sky130_fd_sc_hd__clkbuf_16)
     1   49.7702    0.0842    0.3146   23.8914 v clock_reach_line3_odd_5/X (sky130_fd_sc_hd__clkbuf_16)
     3   79.4136    0.1104    0.3398   24.2311 v clock_leaf_line3_odd/X (sky130_fd_sc_hd__clkbuf_16)
    11   68.2180    0.1008    0.3398   24.5709 v clock_chunk_line3_odd_0/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1373    0.0124   24.5833 v u_line_store/g_buffer[3].g_parity[1].u_sram/u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
     1    4.7392    0.0038    0.4399   25.0232 v u_line_store/g_buffer[3].g_parity[1].u_sram/u_macro/dout0[18] (sky130_sram_2kbyte_1rw1r_32x512_8)
                    0.0028    0.0002   25.0234 v u_line_store/capture[7][18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
                                       25.0234   data arrival time
                             40.0000   40.0000   clock clk_pix (rise edge)
    ...
                    0.0952    0.0002   44.0694 ^ u_line_store/capture[7][18]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                             -0.4000   43.6694   clock uncertainty
                              0.3995   44.0689   clock reconvergence pessimism
                             -0.4242   43.6447   library setup time
                                       43.6447   data required time
                                      -25.0234   data arrival time
                                       18.6213   slack (MET)

Shift's other groups have more: the reset bound 33.491 ns, pclk 19.784 ns. In func the same SRAM read keeps +5.115 ns
(half the period, estimate), and the writes into the macros +7.082 ns.

At ff the worst hold, the same in both modes, is a direct hop from one output register to the next whose clock comes
0.24 ns later through another split, and repair stopped at its 0.05 ns margin without a buffer
(``func/ff_n40C_1v95/hold.rpt``)::

     6  159.9158    0.1330    0.1561    0.8214 ^ clock_split_19/X (sky130_fd_sc_hd__clkbuf_16)
     5  112.9534    0.0993    0.1584    0.9798 ^ clock_split_31/X (sky130_fd_sc_hd__clkbuf_16)
     2   77.4481    0.0727    0.1337    1.1135 ^ clkbuf_2_2_0_clk_pix_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2   92.1128    0.0833    0.1332    1.2467 ^ clock_split_38/X (sky130_fd_sc_hd__clkbuf_16)
    11   49.8006    0.0524    0.1135    1.3601 ^ clkbuf_leaf_82_clk_pix_regs/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0525    0.0012    1.3613 ^ output_data[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     2    6.2469    0.0520    0.1982    1.5595 ^ output_data[9]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                    0.0520    0.0000    1.5595 ^ output_data[49]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
                                        1.5595   data arrival time
    ...
     5  112.9534    0.0993    0.1751    1.0830 ^ clock_split_31/X (sky130_fd_sc_hd__clkbuf_16)
     3   77.7408    0.0729    0.1479    1.2309 ^ clock_split_56/X (sky130_fd_sc_hd__clkbuf_16)
     7  243.6320    0.1968    0.2170    1.4478 ^ clock_split_35/X (sky130_fd_sc_hd__clkbuf_16)
    13   48.2400    0.0536    0.1547    1.6025 ^ clkbuf_leaf_83_clk_pix_regs/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0537    0.0011    1.6036 ^ output_data[49]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                              0.0500    1.6536   clock uncertainty
                             -0.1031    1.5505   clock reconvergence pessimism
                             -0.0407    1.5098   library hold time
                                        1.5098   data required time
                                       -1.5595   data arrival time
                                        0.0497   slack (MET)

Plan for the recovery
---------------------

After the release, and outside the frozen base, the recovery should start with the slew rules rather than the tree. The
design-wide 0.5 ns limit drives the buffer count, since the margins only tighten it to 0.35 ns. That target is out of
reach for an ``a2111oi_4`` or an ``a222oi_1`` at ss even unloaded, which is where the chains (33 cells and 5.0 ns on one
path in the base) and the resize crash of the stock netlist come from. Margins of 0 removed both in the trials, and a
dont_use on those drivers, not tried, would be the other way. A limit held on the SRAM inputs alone, which the kit's
Liberty copy already gives 0.5 ns, would leave the standard cells at their Liberty limit and 44% fewer design-rule
buffers in trial B (c), at the cost of 1.24 ns of placed slack against B (b). It has to be checked against the
sign-off's electrical limits first. In the ECO itself every removed buffer would count against the 4% of touched
instances (1,289 of 32,233), so the chains, the ``scan_en`` tree (436 buffers for a signal that changes only in test)
and the write data nets (782) are the targets worth their count. For power the clock tree is the lever. It and the
flops' clock pins draw about 22.7 mW of the 29.6 mW that the standard cells use, the tree builder uses ``clkbuf_16`` at
every level, and its 327 dummy loads draw 1.13 mW. Smaller leaf drivers where the skew allows are the first step. The
stock synthesis is no ECO step, as the netlist is frozen, and at W = 40 it misses placement by 0.9 ns in the box sums
and vertical sums, so it belongs to a later revision with the delay script kept for the adders. The SRAM power (57.19
mW) and every SRAM path here rest on the typical-only view and are estimates.

Not run or unchecked
--------------------

Series B measures repair_design alone and not the placer's timing-driven rebuffering, and its slacks are pre-tree
figures on unlegalized positions. Run area40 stopped at global placement, so its detailed placement, tree and routing
were not run and ``make report-place`` could not read it. The power figures carry the sign-off's activity, which has
no glitch power. No workaround for the crash was tried in the flow.
