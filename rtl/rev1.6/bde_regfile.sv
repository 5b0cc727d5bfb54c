// APB3 register file in the pclk domain. An UPDATE write, the release of the
// APB reset and a rise of the pixel domain's ready level each ask for a
// settings transfer, which loads the held copy (from the staging registers,
// except for the resend after a pixel reset) and offers it with a four-phase
// request and acknowledge. The pixel domain offers each frame report with a
// second handshake, taken into CORRECTED, FRAME and STATUS in one cycle.
// Release 1.2 adds CTRL[3] MAP, staged and sent with the other settings.
// From release 1.6 the set that an APB reset asks for is the reset values,
// unless UPDATE is written before its transfer starts.
module bde_regfile (
  input  logic        pclk,
  input  logic        rst_apb_sync_n,

  // APB3 slave, wired as paddr[11:2] and pwdata[6:0]
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [6:0]  pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // settings transfer, to bde_frame_ctrl
  output logic        set_request,
  input  logic        set_acknowledge,
  output logic        held_luma_en,
  output logic        held_chroma_en,
  output logic [6:0]  held_min_spacing,
  output logic [3:0]  held_flatness,
  output logic        held_map,

  // report transfer, from bde_frame_ctrl
  input  logic        report_request,
  output logic        report_acknowledge,
  input  logic [31:0] report_corrected,
  input  logic [15:0] report_frame,
  input  logic        report_overlong,
  input  logic        report_offset,

  // pixel domain out of reset, from bde_frame_ctrl
  input  logic        pix_ready
);

  // register map, word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_MIN_SPACING = 10'h001;
  localparam logic [9:0] ADDR_FLATNESS = 10'h002;
  localparam logic [9:0] ADDR_UPDATE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_CORRECTED = 10'h005;
  localparam logic [9:0] ADDR_FRAME = 10'h006;
  localparam logic [9:0] ADDR_PARAM = 10'h007;

  // staging reset values
  localparam logic [3:0] CTRL_RESET = 4'h7;
  localparam logic [6:0] MIN_SPACING_RESET = 7'h04;
  localparam logic [3:0] FLATNESS_RESET = 4'h2;

  localparam logic [31:0] PARAM_VALUE = {16'h0000, 8'(bde_pkg::VERSION), 8'(bde_pkg::W)};

  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic [31:0] read_data;
  logic        address_mapped;
  logic        setup_cycle;
  logic        write_cycle;
  logic        update_write;

  logic [3:0]  ctrl_q;
  logic [6:0]  min_spacing_q;
  logic [3:0]  flatness_q;

  logic        settle_first;
  logic        synchronizers_settled;
  logic        set_acknowledge_sync;
  logic        pix_ready_sync;
  logic        pix_ready_seen;
  logic        pix_ready_rise;
  logic        send_pending;
  logic        reload_pending;
  logic        send_start;
  logic        send_reload;
  logic        reset_values_pending;
  logic        load_reset_values;
  logic        set_request_q;
  logic        transfer_busy;

  logic        report_request_sync;
  logic        report_acknowledge_q;
  logic        report_capture;
  logic [31:0] corrected_q;
  logic [15:0] frame_q;
  logic        overlong_q;
  logic        offset_q;
  logic        reported_q;

  // APB phases
  assign setup_cycle = psel & ~pready_q;
  assign write_cycle = psel & penable & pwrite & pready_q;
  assign update_write = write_cycle & (paddr == ADDR_UPDATE) & pwdata[0];
  assign address_mapped = (paddr[11:5] == 7'h00);

  // read multiplexer
  always_comb begin
    case (paddr)
      ADDR_CTRL: read_data = {28'h0, ctrl_q};
      ADDR_MIN_SPACING: read_data = {25'h0, min_spacing_q};
      ADDR_FLATNESS: read_data = {28'h0, flatness_q};
      ADDR_UPDATE: read_data = {31'h0, transfer_busy};
      ADDR_STATUS: read_data = {28'h0, reported_q, offset_q, overlong_q, pix_ready_sync};
      ADDR_CORRECTED: read_data = corrected_q;
      ADDR_FRAME: read_data = {16'h0000, frame_q};
      ADDR_PARAM: read_data = PARAM_VALUE;
      default: read_data = 32'h0;
    endcase
  end

  // response, registered in the setup phase
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      pready_q <= 1'b0;
      prdata_q <= 32'h0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= setup_cycle;
      if (setup_cycle) begin
        prdata_q <= read_data;
        pslverr_q <= ~address_mapped;
      end
    end
  end

  assign pready = pready_q;
  assign prdata = prdata_q;
  assign pslverr = pslverr_q;

  // staging registers
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      ctrl_q <= CTRL_RESET;
      min_spacing_q <= MIN_SPACING_RESET;
      flatness_q <= FLATNESS_RESET;
    end else if (write_cycle) begin
      if (paddr == ADDR_CTRL) begin
        ctrl_q <= pwdata[3:0];
      end
      if (paddr == ADDR_MIN_SPACING) begin
        min_spacing_q <= pwdata[6:0];
      end
      if (paddr == ADDR_FLATNESS) begin
        flatness_q <= pwdata[3:0];
      end
    end
  end

  // crossings from the pixel domain
  bde_sync u_set_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_apb_sync_n),
    .data_in  (set_acknowledge),
    .data_out (set_acknowledge_sync)
  );

  bde_sync u_pix_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_apb_sync_n),
    .data_in  (pix_ready),
    .data_out (pix_ready_sync)
  );

  bde_sync u_report_request_sync (
    .clk      (pclk),
    .rst_n    (rst_apb_sync_n),
    .data_in  (report_request),
    .data_out (report_request_sync)
  );

  // Synchronizers read 0 for two clocks after reset whatever their input, so
  // no transfer starts before they show the acknowledge that is really there.
  // This also keeps the held copy, which has no reset, from loading while the
  // reset is asserted and a request is pending.
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      settle_first <= 1'b0;
      synchronizers_settled <= 1'b0;
      pix_ready_seen <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      synchronizers_settled <= settle_first;
      pix_ready_seen <= pix_ready_sync;
    end
  end

  assign pix_ready_rise = pix_ready_sync & ~pix_ready_seen;

  // send requests
  // A request in the cycle that starts a transfer is served by it, so UPDATE
  // then forces the reload.
  assign send_start = send_pending & synchronizers_settled & ~set_request_q & ~set_acknowledge_sync;
  assign send_reload = reload_pending | update_write;

  // Reset leaves a reload pending, so the reset values are sent after release.
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      send_pending <= 1'b1;
      reload_pending <= 1'b1;
    end else begin
      send_pending <= ~send_start & (send_pending | update_write | pix_ready_rise);
      reload_pending <= ~send_start & send_reload;
    end
  end

  // Writes that complete between the release and the start of the reset's
  // send stay in the staging registers, so the send carries the reset values.
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      reset_values_pending <= 1'b1;
    end else if (send_start | update_write) begin
      reset_values_pending <= 1'b0;
    end
  end

  assign load_reset_values = reset_values_pending & ~update_write;

  // four-phase request
  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      set_request_q <= 1'b0;
    end else if (send_start) begin
      set_request_q <= 1'b1;
    end else if (set_acknowledge_sync) begin
      set_request_q <= 1'b0;
    end
  end

  assign set_request = set_request_q;
  assign transfer_busy = send_pending | set_request_q | set_acknowledge_sync;

  // Held copy has no reset, so an APB reset cannot change it under the
  // pixel domain's capture.
  always_ff @(posedge pclk) begin
    if (send_start & send_reload & load_reset_values) begin
      held_luma_en <= CTRL_RESET[0] & CTRL_RESET[1];
      held_chroma_en <= CTRL_RESET[0] & CTRL_RESET[2];
      held_min_spacing <= MIN_SPACING_RESET;
      held_flatness <= FLATNESS_RESET;
      held_map <= CTRL_RESET[3];
    end else if (send_start & send_reload) begin
      held_luma_en <= ctrl_q[0] & ctrl_q[1];
      held_chroma_en <= ctrl_q[0] & ctrl_q[2];
      held_min_spacing <= min_spacing_q;
      held_flatness <= flatness_q;
      held_map <= ctrl_q[3];
    end
  end

  // report capture
  assign report_capture = report_request_sync & ~report_acknowledge_q;

  always_ff @(posedge pclk or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      report_acknowledge_q <= 1'b0;
      corrected_q <= 32'h0;
      frame_q <= 16'h0000;
      overlong_q <= 1'b0;
      offset_q <= 1'b0;
      reported_q <= 1'b0;
    end else begin
      report_acknowledge_q <= report_request_sync;
      if (report_capture) begin
        corrected_q <= report_corrected;
        frame_q <= report_frame;
        overlong_q <= report_overlong;
        offset_q <= report_offset;
        reported_q <= 1'b1;
      end
    end
  end

  assign report_acknowledge = report_acknowledge_q;

endmodule
