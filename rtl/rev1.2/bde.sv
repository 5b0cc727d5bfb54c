// Bit-depth expansion engine. Video enters through the pin register and the
// west spine, the line store delays four lines that the line timing replays
// two lines late, and the back end reconstructs banded samples from the
// five-line column stream. Words leave through the east spine and the output
// register. The register file runs on pclk and exchanges settings and frame
// reports with the pixel domain through two handshakes.
module bde
  import bde_pkg::*;
(
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [31:0] vin_data,
  input  logic        vin_de,
  input  logic        vin_hsync,
  input  logic        vin_vsync,
  output logic [39:0] vout_data,
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SPACING_BITS = $clog2(W + 1);
  localparam int LUMA_COUNT_BITS = $clog2(LUMA_BOX_WIDE + 1);
  localparam int CHROMA_COUNT_BITS = $clog2(CHROMA_BOX_WIDE + 1);
  localparam int SPINE_STAGES = OUTPUT_STAGES - 1;

  // resets
  logic                          rst_pix_sync_n;
  logic                          rst_apb_sync_n;

  // input pipeline
  logic [INPUT_STAGES-1:0][31:0] input_data;
  logic [INPUT_STAGES-1:0]       input_de;
  logic [INPUT_STAGES-1:0]       input_hsync;
  logic [INPUT_STAGES-1:0]       input_vsync;

  // line timing and line store
  logic                          read_next_valid;
  logic [WORD_ADDR_BITS-1:0]     read_next_word;
  logic [1:0]                    read_next_rotation;
  logic                          write_next_valid;
  logic [WORD_ADDR_BITS-1:0]     write_next_word;
  logic [1:0]                    write_buffer;
  logic                          write_dropped;
  logic [31:0]                   write_data;
  logic [3:0][31:0]              line_data;
  logic                          column_valid;
  logic                          column_line_start;
  logic [3:0]                    column_present;
  logic                          gate_enable;
  logic                          clk_gated;
  logic                          frame_latch;
  logic                          frame_apply;
  logic                          out_de;
  logic                          out_hsync;
  logic                          out_vsync;
  logic [1:0]                    out_event;

  // column stream
  logic                          col_valid;
  logic                          col_line_start;
  logic [31:0]                   col_center;
  logic [COL_SUM_BITS-1:0]       col_sum_y0;
  logic [COL_SUM_BITS-1:0]       col_sum_y1;
  logic [COL_SUM_BITS-1:0]       col_sum_cb;
  logic [COL_SUM_BITS-1:0]       col_sum_cr;
  logic [3:0]                    col_blocked;

  // frame set
  logic                          set_luma_en;
  logic                          set_chroma_en;
  logic                          set_map;
  logic                          held_map;
  logic [6:0]                    set_min_spacing;
  logic [3:0]                    set_flatness;

  // window to detector and reconstruction
  logic [31:0]                   center;
  logic [W:0]                    luma_stop;
  logic [W:0]                    luma_single;
  logic [W/2-1:0]                cb_stop;
  logic [W/2-1:0]                cb_single;
  logic [W/2-1:0]                cr_stop;
  logic [W/2-1:0]                cr_single;
  logic [2:0][1:0][LUMA_BOX_SUM_BITS-1:0]   luma_box_sum;
  logic [2:0][1:0][LUMA_COUNT_BITS-1:0]     luma_blocked_count;
  logic [2:0][1:0][CHROMA_BOX_SUM_BITS-1:0] chroma_box_sum;
  logic [2:0][1:0][CHROMA_COUNT_BITS-1:0]   chroma_blocked_count;
  logic [31:0]                   detect_center;
  logic [3:0]                    candidate;
  logic [3:0][SPACING_BITS-1:0]  spacing;

  // output word stream
  logic [39:0]                   out_data;
  logic [3:0]                    out_corrected;
  logic                          corrected_even;
  logic                          corrected_odd;

  // output pipeline
  logic [SPINE_STAGES-1:0][39:0] output_data;
  logic [SPINE_STAGES-1:0]       output_de;
  logic [SPINE_STAGES-1:0]       output_hsync;
  logic [SPINE_STAGES-1:0]       output_vsync;
  logic [SPINE_STAGES-1:0][1:0]  output_event;
  logic [SPINE_STAGES-1:0][1:0]  output_corrected;
  logic                          out_frame_end;
  logic [1:0]                    out_corrected_pixels;
  logic                          line_overlong;
  logic                          line_offset;

  // settings and report handshakes
  logic                          set_request;
  logic                          set_acknowledge;
  logic                          held_luma_en;
  logic                          held_chroma_en;
  logic [6:0]                    held_min_spacing;
  logic [3:0]                    held_flatness;
  logic                          report_request;
  logic                          report_acknowledge;
  logic [31:0]                   report_corrected;
  logic [15:0]                   report_frame;
  logic                          report_overlong;
  logic                          report_offset;
  logic                          pix_ready;

  // scan chains are stitched in the flow
  assign scan_out = 8'h00;

  // resets
  bde_reset_sync u_reset_pix (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pix_sync_n)
  );

  bde_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // pin register and west spine
  always_ff @(posedge clk_pix) begin
    input_data <= {input_data[INPUT_STAGES-2:0], vin_data};
  end

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      input_de <= '0;
      input_hsync <= '0;
      input_vsync <= '0;
    end else begin
      input_de <= {input_de[INPUT_STAGES-2:0], vin_de};
      input_hsync <= {input_hsync[INPUT_STAGES-2:0], vin_hsync};
      input_vsync <= {input_vsync[INPUT_STAGES-2:0], vin_vsync};
    end
  end

  // line timing
  bde_line_timing u_line_timing (
    .clk_pix            (clk_pix),
    .rst_pix_sync_n     (rst_pix_sync_n),
    .in_de              (input_de[INPUT_STAGES-1]),
    .in_hsync           (input_hsync[INPUT_STAGES-1]),
    .in_vsync           (input_vsync[INPUT_STAGES-1]),
    .read_next_valid    (read_next_valid),
    .read_next_word     (read_next_word),
    .read_next_rotation (read_next_rotation),
    .write_next_valid   (write_next_valid),
    .write_next_word    (write_next_word),
    .write_buffer       (write_buffer),
    .write_dropped      (write_dropped),
    .column_valid       (column_valid),
    .column_line_start  (column_line_start),
    .column_present     (column_present),
    .col_valid          (col_valid),
    .gate_enable        (gate_enable),
    .frame_latch        (frame_latch),
    .frame_apply        (frame_apply),
    .out_de             (out_de),
    .out_hsync          (out_hsync),
    .out_vsync          (out_vsync),
    .out_event          (out_event)
  );

  // line store
  bde_line_store u_line_store (
    .clk_pix            (clk_pix),
    .rst_pix_sync_n     (rst_pix_sync_n),
    .read_next_valid    (read_next_valid),
    .read_next_word     (read_next_word),
    .read_next_rotation (read_next_rotation),
    .write_next_valid   (write_next_valid),
    .write_next_word    (write_next_word),
    .write_buffer       (write_buffer),
    .write_next_data    (input_data[INPUT_STAGES-1]),
    .write_dropped      (write_dropped),
    .write_data         (write_data),
    .line_data          (line_data)
  );

  // vertical accumulator
  bde_vert_acc u_vert_acc (
    .clk_pix            (clk_pix),
    .rst_pix_sync_n     (rst_pix_sync_n),
    .set_flatness       (set_flatness),
    .column_valid       (column_valid),
    .column_line_start  (column_line_start),
    .column_present     (column_present),
    .incoming_data      (write_data),
    .line_data          (line_data),
    .col_valid          (col_valid),
    .col_line_start     (col_line_start),
    .col_center         (col_center),
    .col_sum_y0         (col_sum_y0),
    .col_sum_y1         (col_sum_y1),
    .col_sum_cb         (col_sum_cb),
    .col_sum_cr         (col_sum_cr),
    .col_blocked        (col_blocked)
  );

  // back end clock
  bde_clock_gate u_clock_gate (
    .clk       (clk_pix),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .clk_gated (clk_gated)
  );

  // back end
  bde_window u_window (
    .clk_gated            (clk_gated),
    .rst_pix_sync_n       (rst_pix_sync_n),
    .col_valid            (col_valid),
    .col_line_start       (col_line_start),
    .col_center           (col_center),
    .col_sum_y0           (col_sum_y0),
    .col_sum_y1           (col_sum_y1),
    .col_sum_cb           (col_sum_cb),
    .col_sum_cr           (col_sum_cr),
    .col_blocked          (col_blocked),
    .center               (center),
    .luma_stop            (luma_stop),
    .luma_single          (luma_single),
    .cb_stop              (cb_stop),
    .cb_single            (cb_single),
    .cr_stop              (cr_stop),
    .cr_single            (cr_single),
    .luma_box_sum         (luma_box_sum),
    .luma_blocked_count   (luma_blocked_count),
    .chroma_box_sum       (chroma_box_sum),
    .chroma_blocked_count (chroma_blocked_count)
  );

  bde_detector u_detector (
    .clk_gated       (clk_gated),
    .set_luma_en     (set_luma_en),
    .set_chroma_en   (set_chroma_en),
    .set_min_spacing (set_min_spacing),
    .center          (center),
    .luma_stop       (luma_stop),
    .luma_single     (luma_single),
    .cb_stop         (cb_stop),
    .cb_single       (cb_single),
    .cr_stop         (cr_stop),
    .cr_single       (cr_single),
    .detect_center   (detect_center),
    .candidate       (candidate),
    .spacing         (spacing)
  );

  bde_recon u_recon (
    .clk_gated            (clk_gated),
    .map                  (set_map),
    .detect_center        (detect_center),
    .candidate            (candidate),
    .spacing              (spacing),
    .luma_box_sum         (luma_box_sum),
    .luma_blocked_count   (luma_blocked_count),
    .chroma_box_sum       (chroma_box_sum),
    .chroma_blocked_count (chroma_blocked_count),
    .out_data             (out_data),
    .out_corrected        (out_corrected)
  );

  // corrected pixels of the word
  // Pixel 2x owns Y0, Cb and Cr of word x, and pixel 2x+1 owns Y1, Cb and Cr.
  assign corrected_even = out_de & (out_corrected[0] | out_corrected[2] | out_corrected[3]);
  assign corrected_odd = out_de & (out_corrected[1] | out_corrected[2] | out_corrected[3]);

  // east spine
  always_ff @(posedge clk_pix) begin
    output_data <= {output_data[SPINE_STAGES-2:0], out_data};
  end

  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      output_de <= '0;
      output_hsync <= '0;
      output_vsync <= '0;
      output_event <= '0;
      output_corrected <= '0;
    end else begin
      output_de <= {output_de[SPINE_STAGES-2:0], out_de};
      output_hsync <= {output_hsync[SPINE_STAGES-2:0], out_hsync};
      output_vsync <= {output_vsync[SPINE_STAGES-2:0], out_vsync};
      output_event <= {output_event[SPINE_STAGES-2:0], out_event};
      output_corrected <= {output_corrected[SPINE_STAGES-2:0], {corrected_odd & corrected_even, corrected_odd ^ corrected_even}};
    end
  end

  // output register
  // Data flops of the spine have no reset, so the data are cleared here
  // while data enable is low.
  always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
    if (!rst_pix_sync_n) begin
      vout_de <= 1'b0;
      vout_hsync <= 1'b0;
      vout_vsync <= 1'b0;
      vout_data <= '0;
      out_frame_end <= 1'b0;
      line_overlong <= 1'b0;
      line_offset <= 1'b0;
      out_corrected_pixels <= '0;
    end else begin
      vout_de <= output_de[SPINE_STAGES-1];
      vout_hsync <= output_hsync[SPINE_STAGES-1];
      vout_vsync <= output_vsync[SPINE_STAGES-1];
      vout_data <= output_data[SPINE_STAGES-1] & {40{output_de[SPINE_STAGES-1]}};
      out_frame_end <= (output_event[SPINE_STAGES-1] == EVENT_FRAME_START);
      line_overlong <= (output_event[SPINE_STAGES-1] == EVENT_OVERLONG);
      line_offset <= (output_event[SPINE_STAGES-1] == EVENT_OFFSET);
      out_corrected_pixels <= output_corrected[SPINE_STAGES-1];
    end
  end

  // frame control, pixel domain
  bde_frame_ctrl u_frame_ctrl (
    .clk_pix              (clk_pix),
    .rst_pix_sync_n       (rst_pix_sync_n),
    .frame_latch          (frame_latch),
    .frame_apply          (frame_apply),
    .out_frame_end        (out_frame_end),
    .out_corrected_pixels (out_corrected_pixels),
    .line_overlong        (line_overlong),
    .line_offset          (line_offset),
    .set_luma_en          (set_luma_en),
    .set_chroma_en        (set_chroma_en),
    .set_min_spacing      (set_min_spacing),
    .set_flatness         (set_flatness),
    .set_map              (set_map),
    .set_request          (set_request),
    .set_acknowledge      (set_acknowledge),
    .held_luma_en         (held_luma_en),
    .held_chroma_en       (held_chroma_en),
    .held_min_spacing     (held_min_spacing),
    .held_flatness        (held_flatness),
    .held_map             (held_map),
    .report_request       (report_request),
    .report_acknowledge   (report_acknowledge),
    .report_corrected     (report_corrected),
    .report_frame         (report_frame),
    .report_overlong      (report_overlong),
    .report_offset        (report_offset),
    .pix_ready            (pix_ready)
  );

  // register file, APB domain
  bde_regfile u_regfile (
    .pclk               (pclk),
    .rst_apb_sync_n     (rst_apb_sync_n),
    .paddr              (paddr[11:2]),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata[6:0]),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .set_request        (set_request),
    .set_acknowledge    (set_acknowledge),
    .held_luma_en       (held_luma_en),
    .held_chroma_en     (held_chroma_en),
    .held_min_spacing   (held_min_spacing),
    .held_flatness      (held_flatness),
    .held_map           (held_map),
    .report_request     (report_request),
    .report_acknowledge (report_acknowledge),
    .report_corrected   (report_corrected),
    .report_frame       (report_frame),
    .report_overlong    (report_overlong),
    .report_offset      (report_offset),
    .pix_ready          (pix_ready)
  );

endmodule
