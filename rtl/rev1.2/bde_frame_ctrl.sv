// Pixel-domain end of the settings and report handshakes. A set offered by
// the register file is captured on the synchronized request's rise, moves to
// the pending set at the output frame start and to the frame set at the first
// active line. Corrected pixels are counted per output frame, and each frame's
// count, number and status bits are held and offered back at the frame end.
// Release 1.2 adds the correction map bit to each set.
module bde_frame_ctrl (
  input  logic        clk_pix,
  input  logic        rst_pix_sync_n,

  // frame events from the front end
  input  logic        frame_latch,
  input  logic        frame_apply,
  input  logic        out_frame_end,
  input  logic [1:0]  out_corrected_pixels,
  input  logic        line_overlong,
  input  logic        line_offset,

  // frame set
  output logic        set_luma_en,
  output logic        set_chroma_en,
  output logic [6:0]  set_min_spacing,
  output logic [3:0]  set_flatness,
  output logic        set_map,

  // settings transfer, from bde_regfile
  input  logic        set_request,
  output logic        set_acknowledge,
  input  logic        held_luma_en,
  input  logic        held_chroma_en,
  input  logic [6:0]  held_min_spacing,
  input  logic [3:0]  held_flatness,
  input  logic        held_map,

  // report transfer, to bde_regfile
  output logic        report_request,
  input  logic        report_acknowledge,
  output logic [31:0] report_corrected,
  output logic [15:0] report_frame,
  output logic        report_overlong,
  output logic        report_offset,

  // out of reset, to bde_regfile
  output logic        pix_ready
);

  // settings reset values
  localparam logic [6:0] MIN_SPACING_RESET = 7'h04;
  localparam logic [3:0] FLATNESS_RESET = 4'h2;

  logic        set_request_sync;
  logic        set_acknowledge_q;
  logic        set_capture;

  logic        received_luma_en;
  logic        received_chroma_en;
  logic [6:0]  received_min_spacing;
  logic [3:0]  received_flatness;
  logic        received_map;
  logic        pending_luma_en;
  logic        pending_chroma_en;
  logic [6:0]  pending_min_spacing;
  logic [3:0]  pending_flatness;
  logic        pending_map;

  logic [8:0]  low_sum;
  logic [24:0] high_sum;
  logic [7:0]  count_low_q;
  logic        carry_q;
  logic [23:0] count_high_q;
  logic        saturated_q;
  logic        count_saturated;
  logic [31:0] count_total;
  logic        overlong_q;
  logic        offset_q;
  logic        counting_q;
  logic [15:0] sequence_q;
  logic        frame_close;

  logic        report_acknowledge_sync;
  logic        report_request_q;
  logic        report_start;

  // crossings from the APB domain
  bde_sync u_set_request_sync (
    .clk      (clk_pix),
    .rst_n    (rst_pix_sync_n),
    .data_in  (set_request),
    .data_out (set_request_sync)
  );

  bde_sync u_report_acknowledge_sync (
    .clk      (clk_pix),
    .rst_n    (rst_pix_sync_n),
    .data_in  (report_acknowledge),
    .data_out (report_acknowledge_sync)
  );

  // settings acknowledge
  assign set_capture = set_request_sync & ~set_acknowledge_q;

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      set_acknowledge_q <= 1'b0;
    end else begin
      set_acknowledge_q <= set_request_sync;
    end
  end

  assign set_acknowledge = set_acknowledge_q;

  // received set
  // The held copy is stable while the request is up, and it is taken only
  // after the synchronized request has risen.
  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      received_luma_en <= 1'b1;
      received_chroma_en <= 1'b1;
      received_min_spacing <= MIN_SPACING_RESET;
      received_flatness <= FLATNESS_RESET;
      received_map <= 1'b0;
    end else if (set_capture) begin
      received_luma_en <= held_luma_en;
      received_chroma_en <= held_chroma_en;
      received_min_spacing <= held_min_spacing;
      received_flatness <= held_flatness;
      received_map <= held_map;
    end
  end

  // pending set, at the output frame start
  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      pending_luma_en <= 1'b1;
      pending_chroma_en <= 1'b1;
      pending_min_spacing <= MIN_SPACING_RESET;
      pending_flatness <= FLATNESS_RESET;
      pending_map <= 1'b0;
    end else if (frame_latch) begin
      pending_luma_en <= received_luma_en;
      pending_chroma_en <= received_chroma_en;
      pending_min_spacing <= received_min_spacing;
      pending_flatness <= received_flatness;
      pending_map <= received_map;
    end
  end

  // frame set, at the first active line
  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      set_luma_en <= 1'b1;
      set_chroma_en <= 1'b1;
      set_min_spacing <= MIN_SPACING_RESET;
      set_flatness <= FLATNESS_RESET;
      set_map <= 1'b0;
    end else if (frame_apply) begin
      set_luma_en <= pending_luma_en;
      set_chroma_en <= pending_chroma_en;
      set_min_spacing <= pending_min_spacing;
      set_flatness <= pending_flatness;
      set_map <= pending_map;
    end
  end

  // corrected-pixel counter, saturating
  // The count is split at bit 8 and the carry into the upper part is
  // registered, which keeps both adders short. The report adds a carry that
  // is still pending, and a sticky flag holds a saturated count.
  assign low_sum = {1'b0, count_low_q} + {7'h00, out_corrected_pixels};
  assign high_sum = {1'b0, count_high_q} + {24'h000000, carry_q};
  assign count_saturated = saturated_q | high_sum[24];
  assign count_total = count_saturated ? 32'hffff_ffff : {high_sum[23:0], count_low_q};

  // counter, flags and frame number
  // The word in the frame end's clock belongs to the new frame. The first
  // frame end after reset only starts the count, so no partial frame is
  // reported. Frames are numbered from 1.
  assign frame_close = out_frame_end & counting_q;

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      count_low_q <= 8'h00;
      carry_q <= 1'b0;
      count_high_q <= 24'h000000;
      saturated_q <= 1'b0;
    end else if (out_frame_end) begin
      count_low_q <= {6'h00, out_corrected_pixels};
      carry_q <= 1'b0;
      count_high_q <= 24'h000000;
      saturated_q <= 1'b0;
    end else begin
      count_low_q <= low_sum[7:0];
      carry_q <= low_sum[8];
      count_high_q <= high_sum[23:0];
      saturated_q <= count_saturated;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      overlong_q <= 1'b0;
      offset_q <= 1'b0;
      counting_q <= 1'b0;
      sequence_q <= 16'h0001;
    end else begin
      overlong_q <= line_overlong | (overlong_q & ~out_frame_end);
      offset_q <= line_offset | (offset_q & ~out_frame_end);
      counting_q <= counting_q | out_frame_end;
      if (frame_close) begin
        sequence_q <= sequence_q + 16'h0001;
      end
    end
  end

  // report handshake
  // A frame that closes while the previous report is still in transfer is
  // dropped, and its number is skipped.
  assign report_start = frame_close & ~report_request_q & ~report_acknowledge_sync;

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      report_request_q <= 1'b0;
    end else if (report_start) begin
      report_request_q <= 1'b1;
    end else if (report_acknowledge_sync) begin
      report_request_q <= 1'b0;
    end
  end

  assign report_request = report_request_q;

  // Held report has no reset, so a pixel reset cannot change it under the
  // register file's capture.
  always_ff @(posedge clk_pix) begin
    if (report_start) begin
      report_corrected <= count_total;
      report_frame <= sequence_q;
      report_overlong <= overlong_q;
      report_offset <= offset_q;
    end
  end

  // ready level
  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= 1'b1;
    end
  end

endmodule
