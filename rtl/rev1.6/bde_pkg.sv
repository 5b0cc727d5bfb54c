package bde_pkg;

  // window width in pixels: 24, 32, 40 or 48
  parameter int W = 40;

  // line geometry
  localparam int MAX_PIXELS = 1920;
  localparam int MAX_WORDS = MAX_PIXELS / 2;
  localparam int HALF_WORDS = MAX_WORDS / 2;
  localparam int WORD_ADDR_BITS = 10;
  localparam int MACRO_ADDR_BITS = 9;

  // samples and sums
  localparam int IN_BITS = 8;
  localparam int OUT_BITS = 10;
  localparam int COL_SUM_BITS = 11;

  // search reach on each side, in samples of the component
  localparam int LUMA_REACH = W / 2;
  localparam int CHROMA_REACH = W / 4;

  // box widths in samples of the component (narrow, middle, wide)
  localparam int LUMA_BOX_NARROW = W / 4;
  localparam int LUMA_BOX_MIDDLE = W / 2;
  localparam int LUMA_BOX_WIDE = W;
  localparam int CHROMA_BOX_NARROW = W / 8;
  localparam int CHROMA_BOX_MIDDLE = W / 4;
  localparam int CHROMA_BOX_WIDE = W / 2;

  // box choice thresholds on the spacing in pixels
  localparam int SPACING_MIDDLE = (3 * W) / 8;
  localparam int SPACING_WIDE = (3 * W) / 4;

  // window look-ahead in clocks (columns)
  localparam int LOOK_AHEAD = W / 4;

  // reciprocal of the five-line box average: out = (sum * RECIP + 2^(RECIP_SHIFT-1)) >> RECIP_SHIFT
  localparam int RECIP_SHIFT = 20;
  localparam int LUMA_RECIP = ((4 * (1 << RECIP_SHIFT)) + ((5 * LUMA_BOX_WIDE) / 2)) / (5 * LUMA_BOX_WIDE);
  localparam int CHROMA_RECIP = ((4 * (1 << RECIP_SHIFT)) + ((5 * CHROMA_BOX_WIDE) / 2)) / (5 * CHROMA_BOX_WIDE);
  localparam int LUMA_BOX_SUM_BITS = $clog2(5 * 255 * LUMA_BOX_WIDE + 1);
  localparam int CHROMA_BOX_SUM_BITS = $clog2(5 * 255 * CHROMA_BOX_WIDE + 1);

  // register file
  localparam int VERSION = 5;

  // output codes of a reconstructed sample while the correction map is applied
  localparam logic [9:0] MAP_MARKER_LUMA = 10'd1023;
  localparam logic [9:0] MAP_MARKER_CHROMA = 10'd514;

  // back-end latency: window look-ahead W/4 from the entry tap, then one clock
  // each for the search, the spacing test, the box select, the partial
  // products, their sum and the clamp at the output register
  localparam int BACK_LATENCY = LOOK_AHEAD + 6;

  // registers from the column stream to the back end's output word, which
  // are the window's entry register and BACK_LATENCY more
  localparam int BACK_REGISTERS = BACK_LATENCY + 1;

  // Front-end pipeline in clocks, from the pin register and two spine stages
  // through the line store read, the rotation select and the column sums to
  // two spine stages and the output register. LATENCY is K, the pin-to-pin
  // latency beyond two line periods (25 at W = 32, 29 at W = 48).
  localparam int INPUT_STAGES = 3;
  localparam int READ_STAGES = 2;
  localparam int COLUMN_STAGES = 2;
  localparam int OUTPUT_STAGES = 3;
  localparam int LATENCY = INPUT_STAGES + READ_STAGES + COLUMN_STAGES + BACK_REGISTERS + OUTPUT_STAGES;

  // line position counter of the line timing, saturating; it records data
  // enable offsets up to 2^POSITION_BITS - 1 clocks exactly
  localparam int POSITION_BITS = 14;

  // line events on the output control path
  localparam logic [1:0] EVENT_NONE = 2'b00;
  localparam logic [1:0] EVENT_FRAME_START = 2'b01;
  localparam logic [1:0] EVENT_OVERLONG = 2'b10;
  localparam logic [1:0] EVENT_OFFSET = 2'b11;

endpackage
