Bit-depth expansion engine: specification
==========================================

The bit-depth expansion engine (``bde``) sits between the scaler and the panel
output formatter of the monitor controller. It takes the scaler's 8-bit YCbCr
4:2:2 stream, two pixels per clock, and hands the formatter the same stream at
10 bits. Where a smooth gradient was quantized into flat bands separated by
single-LSB steps, each banded sample is replaced by a local five-line box
average, clamped to within half an input LSB of the original. Every other
sample leaves as its value times four. The block never stalls, and its latency
is fixed at two line periods plus K clocks, with K at most 30 (27 at W = 40).

Ports, registers and the observable behaviour at them are in the interface
description. This document covers the arithmetic, the units, the memories,
clocks and resets, the floorplan and the budgets. The design review table
lists the faults that were found in earlier versions of the plan and the test
or run that covers each.

Data format
-----------

Each clock carries one word of two pixels. ``vin_data`` is {Cr, Y1, Cb, Y0}
from bit 31 down, 8 bits each, and ``vout_data`` is the same order at 10 bits
each. Within a line the pixels are numbered from 0, so word x holds luma
samples 2x (Y0) and 2x+1 (Y1) and chroma sample x of Cb and of Cr. Each of the
three components is treated as its own sequence of samples along the line:
luma has two samples per word, chroma one.

The window width W is a package parameter (``bde_pkg::W``) and takes only the
values 24, 32, 40 and 48. It is 40: of the four widths, 40 gives the cell
count nearest the size first planned, about 37,000 cells, at the first
synthesis (the run record of the synthesis at the four widths has the counts).
That plan is corrected to the measured size: 25,805 cells at synthesis in
release 1.0 (32,233 logic instances in its layout) and 25,649 in release 1.1,
3,995 of them flip-flops. The reference model and the testbench read the same
parameter.

Input timing rules
------------------

The scaler must keep the following rules. The bench runs at every minimum.

* Syncs and data enable are active high and sampled on the rising edge of
  ``clk_pix``.
* A line starts at the hsync leading edge (``vin_hsync`` rising). The line
  period (hsync leading edge to hsync leading edge) is constant within a frame.
* The line period also holds for the two lines after the last active line of
  a frame, since the frame's last two lines leave during them.
* Each line has at most one contiguous data enable pulse. Its word count is the
  number of clocks that ``vin_de`` is high.
* On every active line of a frame, data enable rises the same number of clocks
  after the hsync leading edge (the data enable offset).
* Data enable rises at least one clock and at most 16,383 clocks after the
  hsync leading edge of its line. A line whose data enable is already high at its hsync leading edge is
  treated as a blank line: its words are neither stored nor output, and it
  counts as missing.
* Data enable stays low for at least 16 clocks between lines (horizontal
  blanking), and hsync leading edges fall inside the blanking.
* Vsync is sampled only at hsync leading edges, so a vsync edge between them
  takes effect at the next hsync leading edge. A frame starts at the line whose
  hsync leading edge sees vsync high after a line that saw it low.
* At least 2 lines with no data enable separate the last active line of a frame
  from the first active line of the next (vertical blanking), and hsync keeps
  running through them.

A line longer than 1920 pixels (960 words) is cut to 960 words. The words past
960 are dropped and the frame's overlong status bit is set. A line whose data
enable offset differs from that of the frame's first active line breaks the
rules above. Its frame's offset status bit is set, and the output of its frame
is undefined from two lines before it to the frame's end (see the line store),
but the block keeps running and the next frame is correct.

Output timing
-------------

Output line n-2 leaves during input line n, so every output signal is the
input delayed by two line periods plus K clocks:

* ``vout_hsync`` is ``vin_hsync`` delayed by K clocks.
* ``vout_vsync`` is the vsync level that input line n-2 saw at its hsync
  leading edge. It changes on output hsync leading edges.
* ``vout_de`` rises K clocks after the hsync leading edge of input line n plus
  the data enable offset of line n-2, and stays high for the word count of line
  n-2 (cut to 960), with no gap.
* ``vout_data`` is zero whenever ``vout_de`` is low.

The last two lines of each frame leave during the vertical blanking, from the
record of their line, with no input data.

Samples, missing marks and the five-line column
-----------------------------------------------

For output line c (the centre line) each sample column x (word x) takes the
five lines c-2 to c+2. A sample of line k at word x is missing when any of the
following holds:

* line k has no data enable (a blank line);
* line k belongs to another frame than line c, or was received before the
  first frame start after a pixel reset;
* x is not below the word count of line k.

For the centre line itself, samples outside the line (index below 0 or not
below its sample count) are missing; every other centre sample is present.

The column sum of a component sample is the sum of the five samples of that
column that are present (a missing sample counts as 0), which fits 11 bits.

A column sample is blocked when any of its five samples is missing, or when any
present sample of the other four lines differs from the centre sample by more
than the flatness threshold (register ``FLATNESS``, in input LSBs). A blocked
sample inside the chosen box makes the pixel pass through.

Contour detection
-----------------

Detection runs on each component sequence separately. Let s[j] be the centre
line samples of one component and m[j] their missing marks. The reach R is W/2
samples for luma and W/4 samples for chroma, so the search covers W/2 pixels
on each side for every component.

The pair j joins samples j and j+1. It is a stop when m[j] or m[j+1] is set,
or when s[j] differs from s[j+1]. A stop's kind is

* missing, when m[j] or m[j+1] is set;
* single, when both are present and they differ by exactly 1;
* other, for any larger difference.

For sample i:

* The left distance dl is the smallest d in 1 to R for which pair i-d is a
  stop. When there is none, dl is R and the left kind is none.
* The right distance dr is the smallest d in 0 to R-1 for which pair i+d is a
  stop. When there is none, dr is R and the right kind is none.
* The spacing L = dl + dr is the length of the band of equal samples around
  i when both stops are found. In pixels it is L for luma and 2L for chroma.

The sample is a contour candidate when all of the following hold:

* the component is enabled (``CTRL.ENABLE`` and ``CTRL.LUMA_EN`` for luma,
  ``CTRL.ENABLE`` and ``CTRL.CHROMA_EN`` for chroma);
* neither kind is missing or other, and not both are none;
* the spacing in pixels is at least ``MIN_SPACING``.

Note that a search that meets a missing sample stops there, so a candidate's
search never reaches outside the line.

Reconstruction
--------------

The box width is chosen by the spacing in pixels: W/4 pixels when it is below
3W/8, W/2 pixels when it is below 3W/4, and W pixels otherwise. A box of B
pixels holds n = B luma samples or n = B/2 chroma samples, and for sample i it
covers the samples i - floor(n/2) to i - floor(n/2) + n - 1.

A candidate whose box holds a blocked sample passes through. Otherwise its
output is computed from the box sum S, the sum of the n column sums in the box:

* S is first scaled to the wide box, Sw = S x (nw / n), where nw is the wide
  box's sample count (W for luma, W/2 for chroma). The factor is 4, 2 or 1.
* The average in 10-bit units is A = (Sw x M + 2^19) >> 20, where
  M = round(2^22 / (5 nw)) with halves rounded up. For W = 40 this gives
  M = 20972 for luma and 41943 for chroma.
* The output is A clamped to the range 4v - 2 to 4v + 2, where v is the
  centre sample.

Every other sample, and every sample of a component that is disabled, leaves as
4v. A pixel counts as corrected when a sample that it owns left from the
reconstruction: pixel 2x owns Y0, Cb and Cr of word x, and pixel 2x+1 owns Y1,
Cb and Cr. So each word adds 0, 1 or 2 to the corrected-pixel count.

Example (W = 40, luma): a ramp that rises one input LSB every 20 pixels gives
bands of 20 equal samples. A sample 6 pixels right of a step has dl = 6,
dr = 14 and L = 20, so it takes the 20-pixel box (20 is at least 15 and below
30). Over flat columns the box holds samples of two bands, and the average lies
between them, clamped to within 2 of four times the sample.

Correction map
~~~~~~~~~~~~~~

Release 1.2 adds the correction map, ``CTRL.MAP``. While the map is applied,
every sample that leaves from the reconstruction leaves as the marker code
1018 in place of its clamped average. These are exactly the samples that make
a pixel count as corrected. Every other sample leaves as before, as 4v, which
is a multiple of four and so never 1018. With the map applied, a sample reads
1018 exactly when it was reconstructed, and the pixels that own such a sample
are the frame's corrected pixels. The formatter sees no new code, since 1018
is also a clamped output (4 x 254 + 2).

From release 1.3 a reconstructed chroma sample (Cb or Cr) leaves as 514 under
the map, and a reconstructed luma sample still leaves as 1018. 514 is
4 x 128 + 2, also not a multiple of four, so the rule holds for each component
with its own code: with the map applied, a luma sample reads 1018 and a chroma
sample reads 514 exactly when it was reconstructed. 514 is a clamped output
too, so the formatter still sees no new code.

From release 1.5 a reconstructed luma sample leaves as 1023 under the map,
and a reconstructed chroma sample still leaves as 514. No processed sample
exceeds 4 x 255 + 2 = 1022, so 1023 is a new code on ``vout_data`` that appears
only while the map is applied, and a luma sample reads 1023 exactly when it was
reconstructed, with no exception near white.

The map changes neither the corrected-pixel count nor the frame reports, the
latency or the throughput. A component that is disabled (``CTRL.ENABLE`` or
its own enable clear) has no reconstructed samples, so the map changes nothing
for it.

Note that up to release 1.3, near full-scale white a sample can leave as 1018
without the map too. A luma sample of 255 next to a band of 254 has a box
average between 1016 and 1020, which the clamp raises to at least 1018, and a
sample of 254 next to a band of 255 is clamped to at most 1018. Such a sample
looks the same with and without the map, and only the corrected-pixel count
of the frame shows whether it was reconstructed. Release 1.5's luma marker
removes this case. From release 1.3 the same can happen to chroma around 128,
and it still does in release 1.5: a sample of 128 whose box average is 514 or
more leaves as 514 (4 x 128 + 2), and so does a sample of 129 whose average is
514 or less (4 x 129 - 2).

Settings, frames and the corrected-pixel count
----------------------------------------------

The settings (``CTRL``, ``MIN_SPACING``, ``FLATNESS``) are double-buffered.
From release 1.2 they include ``CTRL.MAP``, which is staged, sent and applied
with the enables. Software writes the staging registers, then writes ``UPDATE``. The register
file copies the staging registers into a held copy and passes it to the pixel
domain with a four-phase request and acknowledge. The held copy has no reset
and does not change while a transfer is open. The pixel domain keeps the last
set it received and applies it whole at the next output frame start, so every
sample of one output frame is computed with one set.

The output frame start of the frame that starts on input line n is the hsync
leading edge of input line n+2. A set that reaches the pixel domain at least
one clock before that edge applies to the frame. While both domains run, a set
reaches the pixel domain under 1 us after its ``UPDATE`` write, also when it
waits behind an open transfer, so software that writes ``UPDATE`` at least one
line period and at least 1 us before the output frame start knows which frame
takes it. A later write applies to that frame or to the next, never to part of
one.

The register file sends a set in three cases:

* when software writes 1 to ``UPDATE[0]``: it reloads the held copy from the
  staging registers first;
* after its own reset is released: it loads the held copy with the reset
  values, so a staging write after the release is sent only by the next
  ``UPDATE``. An ``UPDATE`` written before this transfer starts makes it carry
  the staging registers instead;
* when it sees the pixel domain leave reset: it sends the held copy unchanged,
  so the pixel domain gets back the last committed set and not a partly written
  one.

A request that comes while a transfer is open is remembered and served when the
transfer closes, so requests are never lost, and several requests during one
transfer give one further transfer.

The pixel domain counts corrected pixels at the output. At each output frame
start it latches the count of the output frame that ended, together with a
frame sequence number and the frame's status bits, into a held register without
reset, clears the counter, and sends the report to the register file with a
second four-phase handshake. If the previous report is still in transfer at
that moment, the new report is dropped and the sequence number shows the gap. A
report reaches ``CORRECTED``, ``FRAME`` and ``STATUS`` under 1 us after its
output frame start, so while the APB domain runs a report is dropped only when
the output frame before it started less than 1 us earlier. Reports start after
the first output frame start following a pixel reset. A vsync already high on
the first line recorded after a pixel reset starts no frame, so the
``vout_vsync`` rise two lines later latches no report.

Clocks, resets and modes
------------------------

``clk_pix`` runs the datapath and the line store at one of three speed grades:
77 MHz (base revision), 80 MHz (ECO revision) or, from release 1.4 on, 100 MHz
(fast revision, 200 Mpixel/s, for 1920x1200 at 60 Hz with standard blanking,
96.6 MHz at two pixels per clock). The grade is the revision's sign-off clock,
not a setting: the netlist is the same, and ``PARAM`` does not show it.
``pclk`` runs the register file at 50 MHz and is
asynchronous to ``clk_pix``. The only crossings are the two handshakes, the
pixel domain's ready level and the resets. Each crossing goes through a
two-stage ``bde_sync``.

Each domain has its own active-low reset, asserted asynchronously and released
through ``bde_reset_sync`` (two stages) in its own clock.

========= ============================== ===================================
Reset     Minimum length                 Reason
========= ============================== ===================================
rst_pix_n 16 clk_pix cycles, and at      clears the reset synchronizer and
          least 4 pclk cycles (200 ns    the pixel side of both handshakes,
          at the nominal clocks)         and lets the register file see the
                                         ready level fall
presetn   8 pclk cycles, and at least    clears the reset synchronizer and
          4 clk_pix cycles (160 ns)      lets the pixel side see the request
                                         fall before the held copy reloads
========= ============================== ===================================

Both clocks must run during a reset. A shorter reset is not supported.

A pixel reset alone:

* holds ``vout_de``, ``vout_hsync`` and ``vout_vsync`` low and ``vout_data``
  at zero from its assertion, and clears the line records, so every stored line
  counts as missing;
* after release, ignores the input until the next hsync leading edge, and
  produces no output data enable until the lines of the first frame that starts
  after the release come out. The first line recorded after the release cannot
  start a frame, because a frame start needs a recorded line with vsync low
  before it;
* returns the pixel settings to their reset values, which the register file's
  resend replaces before the first output frame start;
* is seen by software as ``STATUS.PIX_READY`` low. Registers, the staging and
  held copies and the last count keep their values.

An APB reset alone:

* completes no APB transfer while it lasts (``pready`` low) and returns every
  register to its reset value, the count to 0;
* leaves the video running. The pixel domain keeps its set until the next
  output frame start, from which it uses the reset values that the register
  file sends after release.

In test mode (``test_mode`` high) the clock gates are forced on and the
internal resets come directly from the reset ports, so that scan can control
them. The modes are:

====== ================================ ========== =============================
Mode   clk_pix                          pclk       Case analysis
====== ================================ ========== =============================
func   12.987 ns (base), 12.5 ns (ECO)  20 ns      scan_en = 0, test_mode = 0
       or 10.0 ns (fast, release 1.4)
shift  40 ns                            40 ns      scan_en = 1, test_mode = 1
====== ================================ ========== =============================

Scan is full. Every flip-flop is a scan flip-flop, no chain mixes the two
clocks, and no chain ends on the first stage of a synchronizer. The scan ports
stand in the RTL with the outputs tied low, and the chains are stitched in the
flow.

Timing exceptions
~~~~~~~~~~~~~~~~~

The two sign-off modes share the port and crossing constraints, so each of
their eight path exceptions appears in both. The flow's constraints add three
exceptions on the test ports, because the flow leaves ``scan_en`` and
``test_mode`` free so that repair also sees the shift paths. The endpoint
counts were taken on run base with OpenSTA (setup and hold paths together). In
the sign-off modes they add up to 1,476 excepted endpoints over 12 exceptions,
the four case analyses included.

===================================== ======= ============== ========================================
Exception                             Mode    Endpoints      Reason
===================================== ======= ============== ========================================
max_delay 20 ns clk_pix to pclk       func,   53, 53         crossing into a ``bde_sync`` or a
(pclk period), ignoring latency       shift,                 register loaded on a synchronized
                                      flow    292            request; one destination period bounds it
false_path -hold clk_pix to pclk      same    same           asynchronous clocks; the bound above
                                                             keeps the setup side
max_delay clk_pix period pclk to      func,   15, 15, 15     the same, in the other direction
clk_pix, ignoring latency             shift,
                                      flow
false_path -hold pclk to clk_pix      same    same           asynchronous clocks
max_delay from ``rst_pix_n`` (one     func,   3, 482, 482    asynchronous assertion, release through
period; 40 ns in flow)                shift,                 ``bde_reset_sync``; in shift and flow
                                      flow                   the port reaches every pixel register
false_path -hold from ``rst_pix_n``   same    same           assertion has no edge to hold against
max_delay from ``presetn``            func,   3, 114, 114    as ``rst_pix_n``, APB side
                                      shift,
                                      flow
false_path -hold from ``presetn``     same    same           as ``rst_pix_n``
case analysis ``scan_en`` = 0 / 1     func,   not counted    functional mode and shift mode
                                      shift
case analysis ``test_mode`` = 0 / 1   func,   not counted    clock gates and reset bypass per mode
                                      shift
multicycle -setup 3, -hold 2 from     flow    3,995 and 592  both change only in test under the
``scan_en`` and ``test_mode``                                tester protocol of the integration
                                                             notes; hold stays on the launch edge
false_path -hold from ``test_mode``   flow    592            set before the clocks start and held
===================================== ======= ============== ========================================

The flow's three exceptions rest on the tester protocol in the integration
notes (``test_mode`` static from before the first clock edge, ``scan_en``
changed at least 5 ns after the last edge and settled 38.961 ns before the
next). The scan shift simulation asserts that protocol around its capture
cycle and fails on a breach. Neither port
reaches the sign-off timing as a data path, since both modes hold them by case
analysis.

Units
-----

============== ==================================================== ==================
Unit           Job                                                  Module
============== ==================================================== ==================
Line timing    Records each input line (valid, active, data enable  bde_line_timing
               offset, word count, vsync, frame start, frame
               parity, status) and replays the record of line n-2
               two line periods later. Drives the centre-line
               reads, output data enable and syncs, the clock-gate
               enable and the missing marks.
Line store     Four line delays in eight SRAMs, two per line        bde_line_store
Vertical       Five-line column sums and blocked marks for each     bde_vert_acc
accumulator    column sample
Horizontal     Delays column sums, centre samples, step flags and   bde_window
window         marks across the window; keeps the sliding sums
Contour        Left and right search for each sample                bde_detector
detector
Reconstruction Box choice, average and clamp, output select         bde_recon
Register file  APB3 registers, staging registers, the held copy      bde_regfile
               and the APB ends of both handshakes
Frame control  Pixel ends of both handshakes: received, pending     bde_frame_ctrl
               and frame sets, the corrected-pixel counter, frame
               flags and reports
============== ==================================================== ==================

The wrappers are ``bde_sram`` (one SRAM macro), ``bde_clock_gate`` (one
``sky130_fd_sc_hd__sdlclkp``), ``bde_sync`` and ``bde_reset_sync``.

Line timing
~~~~~~~~~~~

A counter restarts at each hsync leading edge and stops at 16,383 (14 bits),
so every data enable offset that the input rules allow is recorded exactly and
compared whole with the frame's first. Each line's record
holds whether it is valid (received whole after the last pixel reset and
framed), whether it had data enable, its data enable offset, its word count
(at most 960), the vsync level at its leading edge, whether it starts a frame,
the frame parity (toggled at each frame start) and its status bits. Four
records are kept, one for each buffer of the line store, plus the incoming
line's.

At each hsync leading edge the records rotate, and the record of line n-2
starts its replay: reads of the four buffers run from the data enable offset of
line n-2 for its word count, and the output data enable, vsync and the
clock-gate enable follow at the pipeline's delay. The missing marks of each
column come from the five records.

Line store
~~~~~~~~~~

Each line delay is two SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``): even words
in one, odd words in the other, at address x/2. The four buffers rotate at
every line period, blank lines included: the buffer of line n-4 receives line
n. Every clock the four buffers are read at the replayed word x, and the
incoming word is written at word x-1 of the buffer being overwritten, one
clock after its read. So no macro is read and written in the same clock. The
write address stops at word 959.

When data enable offsets differ (a broken input rule) a write can fall on the
macro that is being read in the same clock. The read then wins and the write is
dropped, and the frame's offset status bit is set.

Only port 0 of each macro is used. Port 1 is tied off (``csb1`` high, ``clk1``
low, ``addr1`` low). The macros present read data after the falling edge of
``clk0``. The capture flip-flops sit at the ``dout0`` pins with no logic in
between, and each macro's ``clk0`` and its capture flip-flops hang on the same
leaf driver of the clock tree, through equal chunk buffers of at most 12 pins
each, so that no capture flip-flop is clocked more than 0.05 ns after its
``clk0``. One buffer cannot drive all 33 pins, spread along 680 um of macro
edge, within the clock slew limit.

Vertical accumulator and horizontal window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vertical accumulator forms, for each column, the four column sums (Y0, Y1,
Cb, Cr), their blocked marks, the four centre samples and the centre missing
mark, and hands them to the window as one column per clock. The stream carries
a line-start mark on the first column of each centre line.

The window holds the columns from W/4 before to W/4 after the output column,
so its look-ahead is W/4 clocks. Step flags (equal, up by one, down by one,
other, missing) are computed once for each adjacent pair as samples enter and
travel with them. Box sums slide: each clock the columns that enter are added
and those that leave are subtracted, and a count of blocked samples slides with
each sum. The window, its marks, the step flags, the sums and the counts are
cleared together at every line start, so no state from an earlier line, a reset
or scan shift can leave a sum out of step with its window. The clear needs the
last column of the previous line to have left the window, that is at least
W/4 + 1 blank columns between lines, which the 16 clocks of horizontal
blanking give for every allowed W.

Clock gating
~~~~~~~~~~~~

Clock gates idle the window, the detector and the reconstruction between
lines. The enable comes from the line timing unit and follows the replayed
centre line with its fill and drain: it rises before the first column enters
the window and falls after the last output sample of the line has left. The
delayed syncs, the line timing, the line store, the vertical accumulator and
the register file are never gated.

Latency
-------

K is fixed by the pipeline and measured by the bench on every run. At
W = 40, in clocks:

==================================================== ======
Stage                                                Clocks
==================================================== ======
Pin register and two stages across the south row     3
Macro input registers and capture at ``dout0``       2
Rotation select, then column sums and blocked marks  2
Window entry register                                1
Window look-ahead, W/4                               10
Contour detector                                     2
Reconstruction: select, two multiply stages, clamp   4
Two stages across the south row and output register  3
Total                                                27
==================================================== ======

At W = 24 K is 23, at W = 32 25, and at W = 48 the look-ahead is 12 clocks and
K is 29, within the bound of 30. A stage added later comes out of the remaining margin.

Floorplan
---------

All logic sits in one channel between two rows of four macros. Each line
buffer is a column: its even macro in the south row and its odd macro in the
north row, with the port 0 pins of both facing the channel. Neighbouring
columns are mirrored, so the side pins of two macros face one gap, and the
other two columns stand back to back with a narrow gap for the port 1 tie
cells. The two gaps of the south row that face each other's side pins are the
video spines. Pixels enter on the south edge under the west spine, cross the
south row, are processed along the channel from west to east, and cross back
to the south edge through the east spine. APB, clocks, resets and scan enter on
the west edge at the mouth of the channel, and the register file sits at the
channel's west end.

Utilization counts standard cells, taps and macros over the core. The outline
was derived once, at RTL freeze, from the synthesized netlist at W = 40 at 46%
and an aspect ratio of 2.2 to 1, and is fixed from then on:

====================================== ==============
Area at freeze                         um2
====================================== ==============
Standard cells (25,805)                186,802
Scan flip-flops over plain ones        25,043
Taps over the rows the macros leave    52,190
Eight macros                           2,276,308
Sum                                    2,540,343
Core at 46% (sum / 0.46)               5,522,485
====================================== ==============

A core of 2.2 to 1 with that area is 3,485.6 um by 1,584.4 um. Snapped to the
0.46 um site and the 2.72 um row it is 3,485.42 um by 1,583.04 um
(5,517,559 um2, 46.0%, aspect 2.202). A margin of 5.52 um on the sides and
5.44 um top and bottom gives the die, 3,496.46 um by 1,593.92 um
(5,573,078 um2). The floorplan plan holds these numbers, and the floorplan
check holds the placed design to them. The macros are 683.1 um by 416.5 um, so
the macro field is 2,892.02 um wide with two spines of 70 um, centred with
about 0.30 mm free at each end, and the channel is 695.26 um high.

Signals route on met1 to met4. The macros block all four, so nothing crosses a
macro. Power uses met1 rails, met4 straps in the channel, the gaps and the end
regions, and met5 straps across the die that also feed each macro's met4
supply pins. The block's supply pins are its met5 straps. The static drop must
stay within 3% per rail with 5 mW assumed for each macro.

Timing budgets
--------------

The RTL is pipelined for 12.5 ns at the slow corner (ss, 1.60 V, 100 C) with 5%
OCV, 0.4 ns setup and 50 ps hold uncertainty, scan flip-flops and clock gates.
A scan flip-flop's clock-to-output (0.79 ns) and setup (0.48 ns) leave about
10.3 ns, less derate. A full adder or a mux4 takes 1.25 to 1.4 ns there, so we
budget 1.4 ns a level and seven levels a stage, which leaves about 0.5 ns for
wire and clock derate.

Port budgets are shares of the period, as external delay at the port against
the mean clock arrival: video in 40%, video out 48%, APB 45% of ``pclk``.
Registers sit at the video pins, and the spines add pipeline stages, so the
crossing of the macro row never shares a cycle with logic. SRAM inputs get a
full cycle from registers. SRAM read data get half a cycle, 6.25 ns less the
access time (5.0 ns at the 100 MHz grade), and rest on the macros' typical-only timing with a 10% derate, so
those margins are estimates. The 0.04 ns slew limit of the SRAM's ``addr0`` and
``wmask0`` pins is out of reach for a driver at the end of a channel route, so
the constraints set a reachable limit on those pins and the sign-off
configuration lists them.

Release 1.1: power and area recovery
------------------------------------

Release 1.1 keeps the RTL, the outline, the pins and their order, the power
grid, the macros and the constraints of release 1.0, the design-wide 0.5 ns
transition limit with them, and changes only how the flow builds the layout
(``flow/release-1.1.mk``, read when ``REV=1.1``). Release 1.0 stays buildable
from the same tree with its own settings (``REV=1.0``). The candidates were
judged at placement and after the tree (the release 1.1 run record):

- no cell whose output cannot meet the repair's 0.35 ns target at the slow
  corner with 5 fF of load (28 cells, listed by ``scripts/slow_drivers.py``);
- placement without the timing-driven mode, so that the repair works on the
  final placement;
- ``scan_en`` and ``test_mode`` driven through one buffer for each group of at
  most 32 nearby pins;
- the 300 um repeater pass only on the nets into SRAM inputs;
- each scan chain ends on the flop nearest its ``scan_out`` pin;
- a clock tree of ``clkbuf_8`` with sink clusters of up to 20 within 80 um and
  no dummy loads; the macro and port leaves keep ``clkbuf_16`` drivers and
  repeaters over ``clkbuf_8`` chunk buffers, and a register left on a branch
  net gets a ``clkbuf_4`` of its own.

The utilization falls below the 46% that fixed the outline; it is reported,
not held. The slew and capacitance margins of the repair stay at 30% and 20%:
routing and the diodes of detailed routing took release 1.0's worst slew 0.087
ns over the repair's target. The flow has no power recovery step, since the
flow's step broke the slew limit wherever it downsized a driver of a long net.

Release 1.2: correction map
---------------------------

Release 1.2 adds one function, the correction map (``CTRL[3]`` MAP, reset 0).
Its output rule is under the reconstruction, and it is one of the
double-buffered settings. ``CTRL`` still resets to 0x7, and ``PARAM[15:8]``
reads 2 where releases 1.0 and 1.1 read 1. In those releases ``CTRL[3]`` is a
reserved bit: a write to it is ignored and it reads 0.

No port, clock, memory, mode, budget or limit changes. The register file, the
frame control and the reconstruction carry the bit, and the changed modules
stand in ``rtl/rev1.2`` beside the unchanged ones, which ``design-1.2.json``
lists. Its bench runs read the cases of release 1.2, ``tests/cases-1.2``.

The layout of release 1.2 is not a new run of the flow. It is a functional ECO
on the routed base of release 1.1: the 1.2 RTL is synthesized with 1.1's
script, and only the logic that the change reaches is added to 1.1's database
(``scripts/eco_patch.py``, ``eco/functional.tcl``). Five registers are new
(``ctrl_q[3]`` and ``held_map`` on ``pclk``, ``received_map``,
``pending_map`` and ``set_map`` on ``clk_pix``). Each is a scan flop on an
existing leaf net of its clock, next to the register of the same set, and is
stitched into the chain of its clock domain next to it, so chain 5 holds 557
flops and chain 7 holds 129. Every sample output register of the
reconstruction keeps its logic and gains one gate behind it, an OR for the
marker's one bits and an AND with an inverted input for its zero bits, driven
by the AND of the sample's ``use_average`` and ``set_map``.

The same stage places spare cells for later metal-only fixes: 61 groups, each
of one ``sdfxtp_1``, ``mux2_1``, ``a21oi_1``, ``buf_2``, ``inv_2``, ``inv_1``,
``nand2_1`` and ``nor2_1`` with every input on the group's own ``conb_1``
tie-low output and every output open. They lie over the datapath channel, the
register file and the two south spines, so that every logic cell is within
150 um of a group's centre, and every instance and net of them is named
``spare_gNN_...``. The spare flops are in no scan chain and their clock is tied
low.

Release 1.3: chroma marker
--------------------------

Release 1.3 changes one output code of the correction map. A reconstructed
chroma sample leaves as 514 instead of 1018 while the map is applied, and a
reconstructed luma sample keeps 1018 (see the correction map under the
reconstruction). ``PARAM[15:8]`` reads 3, so ``PARAM`` reads W | 0x300 (0x328
at W = 40).

Nothing else changes: the map's staging, reset and timing, the corrected-pixel
count, the frame reports, the latency, the throughput, the ports and the
clocks are those of release 1.2. The package and the reconstruction of one
sample carry the change, and the two changed files stand in ``rtl/rev1.3``
over those of ``rtl/rev1.2`` and ``rtl``, which ``design-1.3.json`` lists. Its
bench runs read the cases of release 1.3, ``tests/cases-1.3``.

The layout of release 1.3 is a functional ECO on the routed base of release
1.2, made as release 1.2's was. A metal-only change on 1.2's spare cells was
tried first and stopped at the mapping, because the spares near the chroma
sample registers could not carry the six bits of each sample within the
transition limit (the run record of release 1.3 has the figures). The 1.3 RTL
is synthesized with 1.1's script, and the patch is derived against 1.2's
database. Each of the twelve OR gates behind chroma bits 8 to 3 is replaced
by an AND with an inverted input (``and2b_1``) that takes the map select on its
inverted input and the OR's other input, the data of release 1.1, so the OR is
removed. ``PARAM`` bit 8 goes back to its 1.1 net and the four cells of its
1.2 logic are removed. Only cells left without loads behind the reconnected
endpoints are removed, and 1.2's 549 spare cells are neither used, moved nor
removed.

Spare capacity
~~~~~~~~~~~~~~

Release 1.2's groups were placed for coverage, so the places where late
changes land, the output registers of the reconstruction, got too few of
them. Release 1.3 adds groups of the same nine kinds, numbered on from
``spare_g62``, planned for capacity (``scripts/capacity_plan.py``) after the
patch. A slot is a free ``mux2_1``, or a free ``nand2_1`` or ``a21oi_1`` into a
free inverter of the same group. The rule is that a change of all four sample
banks of the reconstruction at once (luma 0 and 1, Cb and Cr, ten bits each)
finds distinct free slots, counting 1.2's groups too:

- one slot for every bit of every bank, whose gate goes behind the bit's
  present data net and drives the register's D pin,
- one inverted select for each bank, made in a group beside it from the
  bank's select net,
- every slot within 100 um of its bank's registers, and every new or extended
  net estimated under 0.45 ns at the slow corner (the 0.5 ns limit less 10%),
- two groups within 100 um of the read data register of the register file.

Banks share groups, because the Cb and Cr registers lie about 62 um apart, so
the slots are counted for one change of all banks together. At most 220 cells
are added for this. The capacity check (``scripts/spare_capacity.py``) finds
the groups by their cells' types and tie connections, not by name, and runs
on both revisions of every release from 1.3 on.

Release 1.4: 100 MHz speed grade
--------------------------------

Release 1.4 adds a third revision to release 1.3, the fast revision, signed
off with ``clk_pix`` at 10.0 ns (100 MHz). Its function is release 1.3's: the
RTL, the netlist function, the registers and their reset values, ``PARAM``
(W | 0x300), the cases, the latency in clocks and the throughput of two pixels
a clock are unchanged, so software cannot tell the grade from the registers.
The ports, the pins, the outline, the macros, the power grid, the clock roots
and the scan chains are base 1.3's. The 100 MHz grade's limits are those of
the specification with ``clk_pix`` at 10.0 ns in the functional mode and
6.25 mW assumed for each SRAM (5 mW at 80 MHz scaled by the clock). The shift
mode stays at 40 ns.

The fast revision is made as the ECO revision is, by timing ECO rounds on
base 1.3's routed database at 10.0 ns under the ECO rules: sizing first, then
buffering, clock nets held, hold kept at +0.050 ns at the fast corner, at most
4% of standard-cell instances added, resized or moved against base 1.3 over
all rounds, and every round proved equivalent to the 1.3 RTL and signed off.
Where a round finds nothing to repair, the fast revision's database is base
1.3's, signed off at 10.0 ns. Release 1.3's base and ECO revisions are
delivered unchanged in release 1.4.

At 100 MHz the half-cycle SRAM read leaves the least margin that rests on the
macro's typical-only model; the integration notes give the longest access the
capture registers meet at each grade.

Release 1.5: exact luma marker
------------------------------

Release 1.5 changes one output code of the correction map and the version. A
reconstructed luma sample leaves as 1023 instead of 1018 while the map is
applied, and a reconstructed chroma sample keeps 514 (see the correction map
under the reconstruction). ``PARAM[15:8]`` reads 4, so ``PARAM`` reads
W | 0x400 (0x428 at W = 40). Nothing else changes: the map's staging, reset
and timing, the corrected-pixel count, the frame reports, the latency, the
throughput, the ports, the clocks, the modes, the budgets and the limits are
release 1.3's. The package carries the change (``rtl/rev1.5``, listed by
``design-1.5.json``), and the bench runs read ``tests/cases-1.5``.

Release 1.5 is the first metal-only change. Release 1.3's database (its base,
its ECO revision and release 1.4's fast revision are one file) is treated as
made below mcon: every cell, spare cells and fill included, keeps its master,
place and orientation, and the change reaches the block through met1 to met3
and their vias alone, on free spare cells that keep their names. In 1.3's
gates the four luma bits that the marker changes (bits 2 and 0 of both
samples) go from "data AND NOT select" to "data OR select", ``PARAM`` bit 9
goes back to its 1.1 net, bit 8 takes "data AND NOT read select" and bit 10
"data OR read select", where the read select is the net that release 1.2 built
for ``PARAM``. The one database is signed off at the three grades, 77, 80 and
100 MHz, as base 1.5, ECO 1.5 and fast 1.5, and the ECO rounds at 12.5 and 10.0
ns must find nothing to repair on it, since any repair would change the base
layers.

The capacity rule gates the base that a change starts from, base 1.3 here.
Release 1.5 uses slots of the luma banks and of the read data, so on its own
database the capacity check is recorded with the free slots left for each bank
and gates nothing.

Release 1.6: reset send and offset range
----------------------------------------

Release 1.6 makes the register file and the line timing meet this
specification in two places, with the version. After an APB reset the register
file sends the reset values, and a staging write that completes before that
transfer starts waits for the next ``UPDATE`` (see the settings). The line
timing records data enable offsets up to 16,383 clocks, the largest that the
input timing rules allow. ``PARAM[15:8]`` reads 5, so ``PARAM`` reads W | 0x500
(0x528 at W = 40). Everything else is release 1.5's: the markers, the
corrected-pixel count, the reports, the latency, the throughput, the ports,
the clocks, the modes, the budgets and the limits. The changed files stand in
``rtl/rev1.6`` (the package and the register file), which ``design-1.6.json``
lists, and the bench runs read ``tests/cases-1.6``.

The layout of release 1.6 is a new run of the whole flow on the 1.6 RTL with
release 1.1's settings, on the frozen outline, pins, macro places, power grid
and clock roots, since the wider position count changes the start of every
line store read, which is more than a patch of the routed database carries
within the 1% that the functional ECOs of releases 1.2 and 1.3 kept. The base
is signed off at 77 MHz, and the ECO and fast revisions are timing ECO rounds
on it at 12.5 and 10.0 ns under the ECO rules. The run places no spare cells,
so base 1.6 has none; the capacity check is recorded and gates nothing, and a
later metal-only change on release 1.6 needs spare groups placed first.
