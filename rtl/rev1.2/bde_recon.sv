// Reconstruction of the four samples of the output column. Each sample takes
// the box sums and blocked counts of its component from the window, in step
// with its candidate bit and spacing from the detector, and leaves four clocks
// later in the 10-bit output word.
module bde_recon
  import bde_pkg::*;
#(
  localparam int SPACING_BITS = $clog2(W + 1),
  localparam int LUMA_COUNT_BITS = $clog2(LUMA_BOX_WIDE + 1),
  localparam int CHROMA_COUNT_BITS = $clog2(CHROMA_BOX_WIDE + 1)
) (
  input  logic                                     clk_gated,
  input  logic                                     map,
  input  logic [31:0]                              detect_center,
  input  logic [3:0]                               candidate,
  input  logic [3:0][SPACING_BITS-1:0]             spacing,
  input  logic [2:0][1:0][LUMA_BOX_SUM_BITS-1:0]   luma_box_sum,
  input  logic [2:0][1:0][LUMA_COUNT_BITS-1:0]     luma_blocked_count,
  input  logic [2:0][1:0][CHROMA_BOX_SUM_BITS-1:0] chroma_box_sum,
  input  logic [2:0][1:0][CHROMA_COUNT_BITS-1:0]   chroma_blocked_count,
  output logic [39:0]                              out_data,
  output logic [3:0]                               out_corrected
);

  // output word {Cr, Y1, Cb, Y0}; sample lanes 0 Y0, 1 Y1, 2 Cb, 3 Cr
  localparam logic [7:0] WORD_FIELD = 8'b11_01_10_00;

  for (genvar parity = 0; parity < 2; parity++) begin : g_luma
    logic [2:0][LUMA_BOX_SUM_BITS-1:0] box_sum;
    logic [2:0][LUMA_COUNT_BITS-1:0] blocked_count;

    for (genvar width = 0; width < 3; width++) begin : g_width
      assign box_sum[width] = luma_box_sum[width][parity];
      assign blocked_count[width] = luma_blocked_count[width][parity];
    end

    bde_recon_sample #(
      .CHROMA (1'b0)
    ) u_sample (
      .clk           (clk_gated),
      .map           (map),
      .candidate     (candidate[parity]),
      .spacing       (spacing[parity]),
      .center        (detect_center[8*WORD_FIELD[2*parity+:2]+:8]),
      .box_sum       (box_sum),
      .blocked_count (blocked_count),
      .sample        (out_data[OUT_BITS*WORD_FIELD[2*parity+:2]+:OUT_BITS]),
      .corrected     (out_corrected[parity])
    );
  end

  for (genvar component = 0; component < 2; component++) begin : g_chroma
    logic [2:0][CHROMA_BOX_SUM_BITS-1:0] box_sum;
    logic [2:0][CHROMA_COUNT_BITS-1:0] blocked_count;

    for (genvar width = 0; width < 3; width++) begin : g_width
      assign box_sum[width] = chroma_box_sum[width][component];
      assign blocked_count[width] = chroma_blocked_count[width][component];
    end

    bde_recon_sample #(
      .CHROMA (1'b1)
    ) u_sample (
      .clk           (clk_gated),
      .map           (map),
      .candidate     (candidate[component+2]),
      .spacing       (spacing[component+2]),
      .center        (detect_center[8*WORD_FIELD[2*(component+2)+:2]+:8]),
      .box_sum       (box_sum),
      .blocked_count (blocked_count),
      .sample        (out_data[OUT_BITS*WORD_FIELD[2*(component+2)+:2]+:OUT_BITS]),
      .corrected     (out_corrected[component+2])
    );
  end

endmodule
