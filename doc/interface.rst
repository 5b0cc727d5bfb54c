Bit-depth expansion engine: interface
=====================================

The block has one video input, one video output, an APB3 slave and the scan
ports. This page gives what is seen at each of them, fully enough to verify
the block from. The arithmetic behind the output samples is in the
specification.

Ports
-----

============== ===== ===== ========== ============================================
Port           Width Dir   Clock      Meaning
============== ===== ===== ========== ============================================
clk_pix        1     in               pixel clock, 77, 80 or 100 MHz by revision
rst_pix_n      1     in    async      pixel domain reset, active low
vin_data       32    in    clk_pix    {Cr, Y1, Cb, Y0}, 8 bits each
vin_de         1     in    clk_pix    input data enable
vin_hsync      1     in    clk_pix    input hsync
vin_vsync      1     in    clk_pix    input vsync
vout_data      40    out   clk_pix    {Cr, Y1, Cb, Y0}, 10 bits each
vout_de        1     out   clk_pix    output data enable
vout_hsync     1     out   clk_pix    output hsync
vout_vsync     1     out   clk_pix    output vsync
pclk           1     in               APB clock, 50 MHz
presetn        1     in    async      APB domain reset, active low
paddr          12    in    pclk       byte address; bits 1 and 0 are ignored
psel           1     in    pclk       APB select
penable        1     in    pclk       APB enable
pwrite         1     in    pclk       APB write
pwdata         32    in    pclk       write data
prdata         32    out   pclk       read data
pready         1     out   pclk       transfer done
pslverr        1     out   pclk       transfer error
scan_en        1     in               scan shift enable, 0 in function
test_mode      1     in               test mode, 0 in function
scan_in        8     in    shift      scan chain inputs
scan_out       8     out   shift      scan chain outputs, low in the RTL
============== ===== ===== ========== ============================================

Video
-----

The input must keep the timing rules of the specification. The output is the
input delayed by two line periods plus K clocks, with K fixed and at most 30:

* ``vout_hsync`` is ``vin_hsync`` delayed by K clocks;
* ``vout_vsync`` is the vsync level that input line n-2 saw at its hsync
  leading edge, and it changes only on output hsync leading edges;
* ``vout_de`` is high for the word count of input line n-2 (at most 960),
  starting K clocks after that line's data enable offset from the hsync
  leading edge of input line n, with no gap;
* ``vout_data`` carries the processed words of line n-2 in order while
  ``vout_de`` is high, and is zero while it is low.

The throughput is two pixels per clock whenever ``vout_de`` is high, and the
output never waits. The first two and the last two lines of every frame always
pass through (every column of theirs is blocked), as does any sample whose
search meets the line's end.

After a pixel reset is released, the input is ignored up to the next hsync
leading edge, and ``vout_de`` stays low until the first frame that starts
after the release comes out. An hsync leading edge in the first three
``clk_pix`` cycles after ``rst_pix_n`` rises may be ignored too.
``vout_hsync`` is low for up to K + 3 clocks after the release and then
follows the input, and ``vout_vsync`` follows two line periods later.

APB
---

Transfers take no wait state. ``pready``, ``prdata`` and ``pslverr`` are
registered in the setup phase and valid in the access phase. The APB domain
leaves reset two ``pclk`` rising edges after ``presetn`` rises, through its
reset synchronizer. A transfer whose setup phase is sampled at or before that
edge waits one cycle in the access phase after it, and ``pready`` is low until
then. ``pslverr`` is high for an address that is not in the map below, and
such a read returns zero. Writes to read-only registers and to
reserved bits are ignored.

Registers
~~~~~~~~~

======= =========== ====== =========== ==================================================
Offset  Name        Access Reset       Fields
======= =========== ====== =========== ==================================================
0x000   CTRL        RW     0x00000007  [0] ENABLE, [1] LUMA_EN, [2] CHROMA_EN,
                                       [3] MAP (release 1.2; reserved before)
0x004   MIN_SPACING RW     0x00000004  [6:0] minimum spacing in pixels
0x008   FLATNESS    RW     0x00000002  [3:0] vertical flatness threshold in input LSBs
0x00C   UPDATE      RW     0x00000000  write [0] = 1: send the staged set; read [0]:
                                       a request is waiting or a transfer is open
                                       (also after an APB reset, for under 1 us,
                                       while the reset values are sent)
0x010   STATUS      RO     0x00000000  [0] PIX_READY: the pixel domain is out of reset
                                       (reads 0 in the first two cycles after the APB
                                       domain leaves reset); [1] OVERLONG and [2]
                                       OFFSET of the last reported frame; [3]
                                       REPORTED: a report has arrived since the APB
                                       reset
0x014   CORRECTED   RO     0x00000000  [31:0] corrected pixels of the last reported frame
0x018   FRAME       RO     0x00000000  [15:0] sequence number of the last reported frame
0x01C   PARAM       RO     W | 0x100,  [7:0] window width W, [15:8] version: 1 in releases
                           W | 0x200   1.0 and 1.1, 2 in release 1.2, 3 in releases 1.3
                           (1.2),      and 1.4, 4 in release 1.5, 5 in release 1.6
                           W | 0x300
                           (1.3),
                           W | 0x400
                           (1.5),
                           W | 0x500
                           (1.6)
======= =========== ====== =========== ==================================================

``CTRL``, ``MIN_SPACING`` and ``FLATNESS`` are staging registers. Reading one
returns what was last written to it, not the set in use. The set in use
changes only at an output frame start, as the specification describes.

``MAP`` (release 1.2) belongs to the set like the enables. While it is
applied, every sample that leaves from the reconstruction reads 1018 on
``vout_data`` in place of its clamped average, and every other sample leaves
as four times its input. So with the map applied, the samples at 1018 are
exactly the reconstructed ones, and the pixels that own them are the ones
that ``CORRECTED`` counts. The count, the reports, the timing at the video
ports and the throughput are the same as without the map.

From release 1.3 a reconstructed chroma sample (Cb or Cr) reads 514 under the
map, and a reconstructed luma sample still reads 1018. A pixel whose luma was
corrected then shows near white, and one whose chroma alone was corrected
shows neutral gray at its own brightness. Neither 514 nor 1018 is a multiple
of four, so each still marks exactly the reconstructed samples of its
component.

From release 1.5 a reconstructed luma sample reads 1023 under the map. 1023
is a new code on ``vout_data``: no processed sample exceeds 1022, so it appears
only while the map is applied and only on a reconstructed luma sample. A
capture can then tell a marked luma sample from video near full-scale white
without knowing the map setting. Chroma keeps 514, which a sample of 128 or
129 can also reach without the map.

``OVERLONG`` is set when a line of the frame was longer than 1920 pixels, and
``OFFSET`` when a line's data enable offset differed from that of the frame's
first active line. Frames are numbered from 1 after each pixel reset, and the
number wraps from 65535 to 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= =================================================
Requests                                      Outcome
============================================= =================================================
A staging write while a transfer is open      The held copy keeps the value it was loaded with;
                                              the write is sent by the next ``UPDATE``.
``UPDATE`` while a transfer is open           Remembered; one more transfer follows when the
                                              open one closes, with the held copy reloaded.
A set arriving and an output frame start in   The frame takes the set only if it arrived at
the same clock                                least one clock before the frame start; otherwise
                                              the next frame takes it. A frame never mixes sets.
A read of ``CORRECTED`` and a report arriving The read returns the value held in the setup
                                              phase's cycle: the whole old or the whole new
                                              count, never a mix. ``CORRECTED``, ``FRAME`` and
                                              the status bits change in one cycle.
A report while the previous one is in         The new report is dropped; ``FRAME`` shows the gap.
transfer
Pixel reset during a settings transfer        The request stays up; the pixel side takes the held
                                              copy after release, and the resend follows.
APB reset during a settings transfer          The held copy is not changed until the pixel side
                                              has seen the request fall; then the reset values
                                              are sent.
A staging write after an APB reset, before    The write stays in the staging register, the
the reset values are sent                     reset values are sent, and the write goes with
                                              the next ``UPDATE``.
``UPDATE`` after an APB reset, before the     The set sent carries the staging registers.
reset values are sent
Pixel reset in mid-line or mid-frame          Output control low at once; the frame in progress
                                              and the next lines until a new frame are lost.
APB reset during a report                     The report is taken after release if the request
                                              is still up; the count reads 0 until then.
An APB access in the first cycle after reset  Completes, with one wait state if its setup
                                              phase fell in the reset.
============================================= =================================================

Scan
----

``scan_en`` and ``test_mode`` are 0 in function. In test mode the clock gates
are forced on and the internal resets follow the reset ports directly. There
are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``clk_pix`` and chain 7 by ``pclk``. The flow writes each chain's
length and its first and last flip-flop with every run (``scan_chains.txt``);
at W = 40 chains 0 to 6 hold 552 to 557 flip-flops and chain 7 holds 129 in
releases 1.2 to 1.5, and in release 1.6 chains 0 to 6 hold 554 or 555 and
chain 7 holds 130.
