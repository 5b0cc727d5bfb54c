// Reconstruction of one output sample. The spacing picks one of the three box
// sums, which is scaled to the wide box and multiplied by the reciprocal of
// five times the wide box's sample count: two partial products in one clock,
// their rounded sum in the next. The average is clamped to within 2 of four
// times the centre sample, and a sample that is no candidate, or whose box
// holds a blocked sample, leaves as four times itself. While the correction
// map is applied, a reconstructed sample leaves as the marker code of its
// component instead of its clamped average (release 1.3).
module bde_recon_sample #(
  parameter bit CHROMA = 1'b0,
  localparam int SPACING_BITS = $clog2(bde_pkg::W + 1),
  localparam int SUM_BITS = CHROMA ? bde_pkg::CHROMA_BOX_SUM_BITS : bde_pkg::LUMA_BOX_SUM_BITS,
  localparam int COUNT_BITS = $clog2((CHROMA ? bde_pkg::CHROMA_BOX_WIDE : bde_pkg::LUMA_BOX_WIDE) + 1)
) (
  input  logic                             clk,
  input  logic                             map,
  input  logic                             candidate,
  input  logic [SPACING_BITS-1:0]          spacing,
  input  logic [7:0]                       center,
  input  logic [2:0][SUM_BITS-1:0]         box_sum,
  input  logic [2:0][COUNT_BITS-1:0]       blocked_count,
  output logic [bde_pkg::OUT_BITS-1:0]     sample,
  output logic                             corrected
);

  localparam int RECIP = CHROMA ? bde_pkg::CHROMA_RECIP : bde_pkg::LUMA_RECIP;
  localparam int RECIP_BITS = $clog2(RECIP + 1);

  // the product is taken as two partial products split at bit 8
  localparam int SPLIT = 8;
  localparam int RECIP_LOW = RECIP % (1 << SPLIT);
  localparam int RECIP_HIGH = RECIP >> SPLIT;
  localparam int HIGH_BITS = SUM_BITS + RECIP_BITS - SPLIT;
  localparam int LOW_BITS = SUM_BITS + SPLIT;
  localparam int LOW_KEPT_BITS = LOW_BITS - SPLIT;
  localparam int ROUND_SHIFT = bde_pkg::RECIP_SHIFT - SPLIT;

  logic narrow;
  logic middle;
  logic [SUM_BITS-1:0] scaled_sum;
  logic box_clear;
  logic [LOW_KEPT_BITS-1:0] low_product;
  logic [HIGH_BITS-1:0] high_product;
  logic [bde_pkg::OUT_BITS-1:0] rounded;
  logic [SUM_BITS-1:0] scaled_stage;
  logic [HIGH_BITS-1:0] high_stage;
  logic [LOW_KEPT_BITS-1:0] low_stage;
  logic [bde_pkg::OUT_BITS-1:0] average;
  logic [bde_pkg::OUT_BITS-1:0] lower_bound;
  logic [bde_pkg::OUT_BITS-1:0] upper_bound;
  logic [1:0] use_stage;
  logic use_average;
  logic [7:0] center_stage [3];

  // box select by spacing in pixels
  assign narrow = spacing < SPACING_BITS'(bde_pkg::SPACING_MIDDLE);
  assign middle = spacing < SPACING_BITS'(bde_pkg::SPACING_WIDE);

  always_comb begin
    if (narrow) begin
      scaled_sum = box_sum[0] << 2;
      box_clear = blocked_count[0] == '0;
    end else if (middle) begin
      scaled_sum = box_sum[1] << 1;
      box_clear = blocked_count[1] == '0;
    end else begin
      scaled_sum = box_sum[2];
      box_clear = blocked_count[2] == '0;
    end
  end

  always_ff @(posedge clk) begin
    scaled_stage <= scaled_sum;
    use_stage[0] <= candidate & box_clear;
    center_stage[0] <= center;
  end

  // partial products; the low byte of the low one never carries into the sum
  assign low_product = LOW_KEPT_BITS'((LOW_BITS'(scaled_stage) * LOW_BITS'(RECIP_LOW)) >> SPLIT);
  assign high_product = HIGH_BITS'(scaled_stage) * HIGH_BITS'(RECIP_HIGH);

  always_ff @(posedge clk) begin
    high_stage <= high_product;
    low_stage <= low_product;
    use_stage[1] <= use_stage[0];
    center_stage[1] <= center_stage[0];
  end

  // rounded average in 10-bit units
  assign rounded = bde_pkg::OUT_BITS'((high_stage + HIGH_BITS'(low_stage) + HIGH_BITS'(1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT);

  always_ff @(posedge clk) begin
    average <= rounded;
    use_average <= use_stage[1];
    center_stage[2] <= center_stage[1];
  end

  // clamp to 4v-2 .. 4v+2 and select
  assign lower_bound = {center_stage[2], 2'b00} - 10'd2;
  assign upper_bound = {center_stage[2], 2'b10};

  always_ff @(posedge clk) begin
    if (!use_average) begin
      sample <= {center_stage[2], 2'b00};
    end else if (map) begin
      sample <= CHROMA ? bde_pkg::MAP_MARKER_CHROMA : bde_pkg::MAP_MARKER_LUMA;
    end else if ({1'b0, average} + 11'd2 < {1'b0, center_stage[2], 2'b00}) begin
      sample <= lower_bound;
    end else if (average > upper_bound) begin
      sample <= upper_bound;
    end else begin
      sample <= average;
    end
    corrected <= use_average;
  end

endmodule
