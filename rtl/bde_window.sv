// Horizontal window of the column stream. Step flags of every adjacent pair are
// formed once as a column enters and travel with it, so the detector sees the
// pairs around the output column W/4 clocks after that column entered. Twelve
// sliding box sums with their blocked counts run two clocks behind the flags,
// aligned with the box select of the reconstruction. Every flag, mark, sum and
// count restarts on the line-start column, which is taken in the same clock.
module bde_window
  import bde_pkg::*;
#(
  localparam int LUMA_COUNT_BITS = $clog2(LUMA_BOX_WIDE + 1),
  localparam int CHROMA_COUNT_BITS = $clog2(CHROMA_BOX_WIDE + 1)
) (
  input  logic                         clk_gated,
  input  logic                         rst_pix_sync_n,
  input  logic                         col_valid,
  input  logic                         col_line_start,
  input  logic [31:0]                  col_center,
  input  logic [COL_SUM_BITS-1:0]      col_sum_y0,
  input  logic [COL_SUM_BITS-1:0]      col_sum_y1,
  input  logic [COL_SUM_BITS-1:0]      col_sum_cb,
  input  logic [COL_SUM_BITS-1:0]      col_sum_cr,
  input  logic [3:0]                   col_blocked,
  output logic [31:0]                  center,
  output logic [W:0]                   luma_stop,
  output logic [W:0]                   luma_single,
  output logic [W/2-1:0]               cb_stop,
  output logic [W/2-1:0]               cb_single,
  output logic [W/2-1:0]               cr_stop,
  output logic [W/2-1:0]               cr_single,
  output logic [2:0][1:0][LUMA_BOX_SUM_BITS-1:0]   luma_box_sum,
  output logic [2:0][1:0][LUMA_COUNT_BITS-1:0]     luma_blocked_count,
  output logic [2:0][1:0][CHROMA_BOX_SUM_BITS-1:0] chroma_box_sum,
  output logic [2:0][1:0][CHROMA_COUNT_BITS-1:0]   chroma_blocked_count
);

  // output column tap of the flags, and of the sums two clocks later
  localparam int CENTER_TAP = LOOK_AHEAD;
  localparam int SUM_CENTER_TAP = LOOK_AHEAD + 2;

  // tap counts
  localparam int INNER_TAPS = W / 2 + 1;
  localparam int CROSS_TAPS = W / 2;
  localparam int CHROMA_TAPS = W / 2;
  localparam int SUM_TAPS = W / 2 + 2;

  function automatic int floor_half(int value);
    return value >>> 1;
  endfunction

  logic [7:0] entry_y0;
  logic [7:0] entry_cb;
  logic [7:0] entry_y1;
  logic [7:0] entry_cr;
  logic       entry_missing;
  logic       link_missing;
  logic [3:0] entry_stop;
  logic [3:0] entry_single;

  logic       previous_valid;
  logic [31:0] center_tap [CENTER_TAP+1];
  logic       inner_stop_tap   [INNER_TAPS];
  logic       inner_single_tap [INNER_TAPS];
  logic       cross_stop_tap   [CROSS_TAPS];
  logic       cross_single_tap [CROSS_TAPS];
  // The multi-bit tap lines are packed, so that synthesis and every reader of the RTL name their flip-flops alike.
  logic [CHROMA_TAPS-1:0][1:0] chroma_stop_tap;
  logic [CHROMA_TAPS-1:0][1:0] chroma_single_tap;
  logic [SUM_TAPS-1:0][1:0][COL_SUM_BITS-1:0] luma_sum_tap;
  logic [SUM_TAPS-1:0][1:0][COL_SUM_BITS-1:0] chroma_sum_tap;
  logic [SUM_TAPS-1:0][3:0] blocked_tap;

  assign entry_y0 = col_center[7:0];
  assign entry_cb = col_center[15:8];
  assign entry_y1 = col_center[23:16];
  assign entry_cr = col_center[31:24];

  // pairs of the entering column: Y0-Y1 inside it, and with the previous column
  // Y1-Y0, Cb-Cb and Cr-Cr, which have no left sample at the line start
  assign entry_missing = ~col_valid;
  assign link_missing = ~col_valid | col_line_start | ~previous_valid;

  bde_pair_step u_inner_step (
    .first   (entry_y0),
    .second  (entry_y1),
    .missing (entry_missing),
    .stop    (entry_stop[0]),
    .single  (entry_single[0])
  );

  bde_pair_step u_cross_step (
    .first   (center_tap[0][23:16]),
    .second  (entry_y0),
    .missing (link_missing),
    .stop    (entry_stop[1]),
    .single  (entry_single[1])
  );

  bde_pair_step u_cb_step (
    .first   (center_tap[0][15:8]),
    .second  (entry_cb),
    .missing (link_missing),
    .stop    (entry_stop[2]),
    .single  (entry_single[2])
  );

  bde_pair_step u_cr_step (
    .first   (center_tap[0][31:24]),
    .second  (entry_cr),
    .missing (link_missing),
    .stop    (entry_stop[3]),
    .single  (entry_single[3])
  );

  // previous column mark for the pair across words
  always_ff @(posedge clk_gated or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= col_valid;
    end
  end

  // centre samples and column sums need no clear, because the cleared flags
  // and blocked marks stand for them
  always_ff @(posedge clk_gated) begin
    center_tap[0] <= col_center;
    for (int tap = 1; tap <= CENTER_TAP; tap++) begin
      center_tap[tap] <= center_tap[tap-1];
    end
  end

  always_ff @(posedge clk_gated) begin
    luma_sum_tap[0] <= {col_sum_y1, col_sum_y0};
    chroma_sum_tap[0] <= {col_sum_cr, col_sum_cb};
    for (int tap = 1; tap < SUM_TAPS; tap++) begin
      luma_sum_tap[tap] <= luma_sum_tap[tap-1];
      chroma_sum_tap[tap] <= chroma_sum_tap[tap-1];
    end
  end

  // flags and blocked marks, cleared to missing at the line start
  always_ff @(posedge clk_gated) begin
    inner_stop_tap[0] <= entry_stop[0];
    inner_single_tap[0] <= entry_single[0];
    cross_stop_tap[0] <= entry_stop[1];
    cross_single_tap[0] <= entry_single[1];
    chroma_stop_tap[0] <= entry_stop[3:2];
    chroma_single_tap[0] <= entry_single[3:2];
    blocked_tap[0] <= col_blocked;
    for (int tap = 1; tap < INNER_TAPS; tap++) begin
      inner_stop_tap[tap] <= col_line_start | inner_stop_tap[tap-1];
      inner_single_tap[tap] <= ~col_line_start & inner_single_tap[tap-1];
    end
    for (int tap = 1; tap < CROSS_TAPS; tap++) begin
      cross_stop_tap[tap] <= col_line_start | cross_stop_tap[tap-1];
      cross_single_tap[tap] <= ~col_line_start & cross_single_tap[tap-1];
    end
    for (int tap = 1; tap < CHROMA_TAPS; tap++) begin
      chroma_stop_tap[tap] <= {2{col_line_start}} | chroma_stop_tap[tap-1];
      chroma_single_tap[tap] <= {2{~col_line_start}} & chroma_single_tap[tap-1];
    end
    for (int tap = 1; tap < SUM_TAPS; tap++) begin
      blocked_tap[tap] <= {4{col_line_start}} | blocked_tap[tap-1];
    end
  end

  // centre column
  assign center = center_tap[CENTER_TAP];

  // luma pair q joins samples 2x+q and 2x+q+1 of output column x
  for (genvar q = -W / 2; q <= W / 2; q++) begin : g_luma_pair
    if (q % 2 == 0) begin : g_inner
      assign luma_stop[q+W/2] = inner_stop_tap[CENTER_TAP-q/2];
      assign luma_single[q+W/2] = inner_single_tap[CENTER_TAP-q/2];
    end else begin : g_cross
      assign luma_stop[q+W/2] = cross_stop_tap[CENTER_TAP-floor_half(q+1)];
      assign luma_single[q+W/2] = cross_single_tap[CENTER_TAP-floor_half(q+1)];
    end
  end

  // chroma pair q joins samples x+q and x+q+1, kept with column x+q+1
  for (genvar q = -W / 4; q < W / 4; q++) begin : g_chroma_pair
    assign cb_stop[q+W/4] = chroma_stop_tap[CENTER_TAP-q-1][0];
    assign cb_single[q+W/4] = chroma_single_tap[CENTER_TAP-q-1][0];
    assign cr_stop[q+W/4] = chroma_stop_tap[CENTER_TAP-q-1][1];
    assign cr_single[q+W/4] = chroma_single_tap[CENTER_TAP-q-1][1];
  end

  // luma boxes: n samples from 2x+p-n/2, sliding by two samples a clock
  for (genvar width = 0; width < 3; width++) begin : g_luma_width
    for (genvar parity = 0; parity < 2; parity++) begin : g_luma_box
      localparam int SAMPLES = LUMA_BOX_NARROW << width;
      localparam int FIRST = parity - SAMPLES / 2;
      localparam int LAST = parity + SAMPLES / 2 - 1;
      localparam int SUM_BITS = $clog2(5 * 255 * SAMPLES + 1);
      localparam int COUNT_BITS = $clog2(SAMPLES + 1);

      logic [1:0][COL_SUM_BITS-1:0] enter_sum;
      logic [1:0] enter_blocked;
      logic [1:0][COL_SUM_BITS-1:0] leave_sum;
      logic [1:0] leave_blocked;
      logic [SUM_BITS-1:0] box_sum;
      logic [COUNT_BITS-1:0] blocked_count;

      // taps one clock ahead of the entering and leaving samples
      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        localparam int ENTER = LAST + 1 + lane;
        localparam int LEAVE = FIRST + lane;
        localparam int ENTER_TAP = SUM_CENTER_TAP - 1 - floor_half(ENTER);
        localparam int LEAVE_TAP = SUM_CENTER_TAP - 1 - floor_half(LEAVE);
        assign enter_sum[lane] = luma_sum_tap[ENTER_TAP][ENTER & 1];
        assign enter_blocked[lane] = blocked_tap[ENTER_TAP][ENTER & 1];
        assign leave_sum[lane] = luma_sum_tap[LEAVE_TAP][LEAVE & 1];
        assign leave_blocked[lane] = blocked_tap[LEAVE_TAP][LEAVE & 1];
      end

      bde_box_sum #(
        .LANES   (2),
        .SAMPLES (SAMPLES)
      ) u_box (
        .clk           (clk_gated),
        .clear         (col_line_start),
        .enter_sum     (enter_sum),
        .enter_blocked (enter_blocked),
        .leave_sum     (leave_sum),
        .leave_blocked (leave_blocked),
        .box_sum       (box_sum),
        .blocked_count (blocked_count)
      );

      assign luma_box_sum[width][parity] = LUMA_BOX_SUM_BITS'(box_sum);
      assign luma_blocked_count[width][parity] = LUMA_COUNT_BITS'(blocked_count);
    end
  end

  // chroma boxes: n samples from x-floor(n/2), sliding by one sample a clock
  for (genvar width = 0; width < 3; width++) begin : g_chroma_width
    for (genvar component = 0; component < 2; component++) begin : g_chroma_box
      localparam int SAMPLES = CHROMA_BOX_NARROW << width;
      localparam int FIRST = -(SAMPLES / 2);
      localparam int ENTER_TAP = SUM_CENTER_TAP - 1 - (FIRST + SAMPLES);
      localparam int LEAVE_TAP = SUM_CENTER_TAP - 1 - FIRST;
      localparam int SUM_BITS = $clog2(5 * 255 * SAMPLES + 1);
      localparam int COUNT_BITS = $clog2(SAMPLES + 1);

      logic [SUM_BITS-1:0] box_sum;
      logic [COUNT_BITS-1:0] blocked_count;

      bde_box_sum #(
        .LANES   (1),
        .SAMPLES (SAMPLES)
      ) u_box (
        .clk           (clk_gated),
        .clear         (col_line_start),
        .enter_sum     (chroma_sum_tap[ENTER_TAP][component]),
        .enter_blocked (blocked_tap[ENTER_TAP][component+2]),
        .leave_sum     (chroma_sum_tap[LEAVE_TAP][component]),
        .leave_blocked (blocked_tap[LEAVE_TAP][component+2]),
        .box_sum       (box_sum),
        .blocked_count (blocked_count)
      );

      assign chroma_box_sum[width][component] = CHROMA_BOX_SUM_BITS'(box_sum);
      assign chroma_blocked_count[width][component] = CHROMA_COUNT_BITS'(blocked_count);
    end
  end

endmodule
